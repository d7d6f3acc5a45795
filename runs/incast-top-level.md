# Incast fairness at the top level

The long top-level testbench of 10141f9 ran both incast scenarios for 1 ms. Its reactive senders send under the grants seen at the transmit pins after a 1 us network delay, and the fates and grants of the RTL matched the model on every line. The spread incast passed. The one-set incast (64 senders per port on set 5) missed the requirement's 5% criterion on both ports.

```
incast_spread: port A fairness over 1000 us: 64 senders, fair share 8101 bytes, min -2.83% (sender 129), max +3.49% (sender 103), 86.4% of line rate
incast_one_set: port A fairness over 1000 us: 64 senders, fair share 7701 bytes, min -10.25% (sender 15365), max +8.87% (sender 5), 82.1% of line rate
incast_one_set: port B fairness over 1000 us: 64 senders, fair share 7701 bytes, min -11.08% (sender 39941), max +12.19% (sender 30725), 82.1% of line rate
```

## Cause

We replayed both input traces through the model with a probe that logs, at every grant operation, the head, its outcome and why a head was only resent its grant (no packet under its newest epoch yet, the age gate, or its packet still open). Counting the arrivals stamped before 76,884 reproduces every sender's admitted packets in the testbench's fairness files, so the 1 ms window runs from stamp 1,884 to 76,884.

The first 500 us is a fair start-up. The 64 senders of a port send their 4,096-byte default credits at once, which is 262 kB or 16 pools, and the port needs about 490 us to carry them. Every sender has its first grant (1 unit) by stamp 11,700, but its packets under that grant wait behind the backlog for up to 36,400 cycles, so 1,091 of the 1,214 grant operations of port A in the first half resend a grant. Each sender admits 3,968 to 4,096 bytes in the first half. The random start within 2 us only sets the order in which the senders join the request queue.

The bias is a steady one in the second half. Over the last 500 us alone, port A deviates by -22.0% to +20.5% and port B by -23.8% to +25.8%. A sender's deviation follows its number of new grants (correlation 0.96), which is 12 to 18 per sender in the last 500 us. The counts of the third and fourth 250 us are nearly unrelated (correlation 0.17), so no sender is favoured for good. Each turn is won or missed nearly at random, and a miss is too large to average out over 18 turns.

The misses come from the rate of grant operations. In the one-set incast 95% of them read an uncached ledger, and the next operation follows 30 to 37 cycles later, mostly 32 to 34 (10 to 12 after a cached one). One turn of the 64-entry request queue then takes 2,080 cycles, or 5.5 age ticks, against 664 cycles in the spread incast. Before its next new grant a sender needs its first packet under the last one (176 cycles after the grant at the earliest and up to 1,200 in most turns, the rest being switch backlog) and then three age ticks (751 to 1,125 cycles). That is about one turn, so a sender that is not ready at its turn waits a whole turn and loses one grant, 7% of its bytes over the last 500 us.

Some misses are unavoidable, because 64 grants of 256 bytes per turn offer 7.9 bytes per cycle and the port carries 7.1 with link framing. The switch backlog grows until enough turns are missed, and which sender misses depends on where its turn falls against the backlog and the tick boundaries. The 3-bit age tick doubles some misses. A sender refused at age 2 ticks is next seen at a true age of about 8 ticks, which reads as 0, and is refused again. In the last 500 us of port A, 85 of the 201 refusals by the age gate were of this kind. The Credit rules document, section "Grants", expects such a wrap to delay a grant by three ticks at most. That holds only if the head comes round again within three ticks, and here a turn is 5.5 ticks.

No head waited for its pool inside the window, and no packet was trimmed, dropped or resent.

| Port A, 1 ms window | incast_spread | incast_one_set |
|---|---|---|
| Grant operations | 7,215 | 2,366 |
| Of them with the ledger from SRAM | 0 | 2,248 |
| Mean cycles to the next operation, after a cached / uncached grant | 10.4 / none | 11.4 / 32.7 |
| Turn of the request queue, last 500 us (cycles) | 664 | 2,083 |
| New epochs | 1,116 | 1,003 |
| Resent, no packet under the newest epoch | 4,378 | 1,103 |
| Resent, age gate | 1,683 | 169, and 87 after a tick wrap |
| Resent, open packet | 38 | 4 |
| New epochs per sender, last 500 us | 16 to 17 | 12 to 18 |
| Deviation over the last 500 us | -5.86% to +6.91% | -22.04% to +20.49% |

The grant scheduler holds its next request for 20 cycles after an uncached grant's event (Grant scheduler, section "Issue"), so these operations came every 30 cycles or more. The 7.5 M uncached grants per second for both ports in the Receive credit and admission policer architecture (section "Grants and the race with arrivals") would allow one every 20 cycles per port.

## Why the model's incast loop passed

The loop offered an opportunity every 8 cycles whatever the cache held, so its one-set runs gave the same fates and grants as its spread runs, with a turn of 512 cycles. It also fed the port a 64-byte packet in 8 cycles, where the link's start and end words make it 9. Its senders behave like the testbench's: they send the default credit at once at line rate, take only the next epoch, and see a grant one network delay after it is issued. The testbench's senders spend the rest of the previous grant first, which the loop's senders give up, but the loop reproduces the testbench's figures without that change (below). We found no behaviour of the testbench's senders that a real sender could not have.

The loop now takes four options. Their defaults leave the loop as it was, and the eight runs of `make -C model incast` with the loop's own timing gave the same traces and outputs as before, byte for byte.

| Option | Effect | Testbench value |
|---|---|---|
| `--grant-spacing C,U` | an opportunity only while a head or an unqueued sender is waiting, C cycles after a cached grant and U after an uncached one | 10,32 |
| `--framing N` | port cycles per packet beyond its bytes | 1 |
| `--start-spread N` | each sender starts at a random cycle from 0 to N | 150 (2 us) |
| `--grant-delay N` | cycles from grant issue to sender, the network delay if not given | 100 |

The grant delay gives about the testbench's shortest time from a grant to the first packet under it, 176 cycles. `make -C model incast` now runs the eight cases with both timings, and each log also reports the second half of the run alone.

```
tb timing, one reorder 0 fifo: deviation: min -9.10% (sender 2053), max +10.56% (sender 26629) result: FAIL
admitted 500160 bytes (83.4% of line rate), fair share 7815.0 bytes, switch backlog peak 257472 bytes
grants: NEW 1038, RESEND 1379, uncached 2308, waiting for the pool 0
second half: admitted 78.0% of line rate, deviation min -19.47%, max +22.54%
```

| Placement | Reordering (cycles) | Switch | Loop timing, seed 1 | Testbench timing, seed 1 | Testbench timing, seeds 1 to 3 |
|---|---|---|---|---|---|
| spread | 0 | fifo | -0.89%, +1.88%, PASS | -4.54%, +1.67%, PASS | -4.56%, +1.74%, 3 PASS |
| spread | 0 | rr | -3.27%, +2.26%, PASS | -2.31%, +2.34%, PASS | -2.31%, +2.39%, 3 PASS |
| spread | 0 to 64 | fifo | -1.47%, +1.99%, PASS | -4.34%, +1.88%, PASS | -4.57%, +4.74%, 3 PASS |
| spread | 0 to 64 | rr | -3.10%, +1.74%, PASS | -2.23%, +3.98%, PASS | -2.28%, +3.98%, 3 PASS |
| one set | 0 | fifo | -0.89%, +1.88%, PASS | -9.10%, +10.56%, FAIL | -9.33%, +10.56%, 3 FAIL |
| one set | 0 | rr | -3.27%, +2.26%, PASS | -5.77%, +6.90%, FAIL | -8.62%, +7.15%, 3 FAIL |
| one set | 0 to 64 | fifo | -1.47%, +1.99%, PASS | -8.95%, +10.74%, FAIL | -9.50%, +10.74%, 3 FAIL |
| one set | 0 to 64 | rr | -3.10%, +1.74%, PASS | -6.33%, +7.05%, FAIL | -9.59%, +8.05%, 3 FAIL |

The testbench gave 1,064 and 1,066 new epochs on its two ports and 82.1% of line rate in the one-set incast, and the loop with its timing 1,038 and 83.4%. Every run of `make -C model incast` was replayed through the plain model with `--check` and matched, and no granted packet was charged in any run. The spacing and the framing together make the miss.

| Options (one set, no reordering, fifo, seed 1) | Deviation | Result |
|---|---|---|
| none | -0.89%, +1.88% | PASS |
| `--grant-spacing 10,32` | -5.01%, +0.62% | FAIL |
| `--framing 1` | -4.30%, +1.92% | PASS |
| `--start-spread 150 --grant-delay 100` | -0.89%, +1.88% | PASS |
| `--grant-spacing 10,32 --framing 1` | -9.65%, +9.88% | FAIL |
| all four | -9.10%, +10.56% | FAIL |

## Rule change tried in a copy of the model

The cause is in the grant rules. A head that is refused goes to the tail, so every refusal costs a full turn, and the rules leave the length of a turn to the rate of grant operations. We tried four rule changes and one timing change in a scratch copy of the model, with the loop at its own timing and at the testbench's, each over seeds 1 to 6 (24 runs per placement and timing) unless noted.

| Rules | Loop timing, both placements | Testbench timing, spread | Testbench timing, one set |
|---|---|---|---|
| As committed | -3.27%, +2.39%, 48 pass | -4.57%, +4.92%, 24 pass | -9.59%, +10.74%, 0 pass |
| Age read from the true stamp, no wrap (seeds 1 to 3) | -2.82%, +2.37%, 24 pass | -4.57%, +4.74%, 12 pass | -5.81%, +7.50%, 5 of 12 pass |
| Grant size times one plus the turns missed (seeds 1 to 3) | -50.80%, +38.03%, 0 pass | -46.19%, +42.24%, 0 pass | -20.45%, +9.75%, 0 pass |
| Uncached operations every 21 cycles, rules as committed | not run | -4.57%, +4.92%, 24 pass | -7.29%, +5.95%, 18 pass |
| Waiting queue for the age gate and the open packet | -4.02%, +3.07%, 48 pass | -4.59%, +4.79%, 24 pass | -16.15%, +3.15%, 20 pass |
| Waiting queue also for pool waits | -4.65%, +3.07%, 48 pass | -4.48%, +4.79%, 24 pass | -3.38%, +3.15%, 24 pass |

The last row passes every run. Each port keeps a waiting queue beside the request queue, and each entry holds a sender and a due age tick. A served head that is still pending goes into it when it is resent its grant with `seen` set (due at `seen_tick + 3`, or at once if only its open packet held it back) or when it waits for its pool (due one tick later). Any other head goes back to the tail of the request queue, as does one that finds the waiting queue full. An opportunity serves the waiting queue's head if its tick has come, that is `(age tick - due) mod 8` is at most 4, and otherwise the request queue's head, or the waiting queue's head when the request queue is empty. Eligibility is still read from the ledger, so a wrap now costs at most three ticks instead of a turn. The two queues together hold at most 4,096 senders.

With seed 1, no reordering and the fifo switch the waiting queue peaked at 64 entries, the whole incast, in both placements at the loop's timing and in the spread incast at the testbench's, and at 25 in the one-set incast at the testbench's. Limited to 32 entries it still passed all 192 runs, and limited to 16 it failed 9 of them. With the testbench's timing it also passed with uncached operations every 21 cycles (one set -2.18% to +2.55%) and with a 150-cycle network delay (spread -3.87% to +2.69% and one set -3.33% to +2.16%, where the committed rules failed all 24 one-set runs and 2 spread runs). Each head that waits for its pool now takes up to one opportunity per tick from the request queue, so in the model case `grant_wait_other_class` the sender of the other class gets its grant one opportunity later.

## Not checked

- The rule change is only in a scratch copy of the model. The Credit rules, the model, the scheduler RTL and the testbench are unchanged, and nothing of it ran on the RTL.
- Under the change the 36 model self-test cases still pass and 5 of the 115 model cases give other grants (`grant_open_packet`, `grant_pool_wait`, `grant_sizes`, `grant_wait_other_class`, `grant_zero_size`). Their expected outputs were not reviewed.
- The probe and the scripts that counted the testbench's turns are not in the repository.
- The loop's grant spacing is two fixed figures. The RTL's spacing also depends on arrivals, which go first in the event merge.
- The loop drives one class into port A with 64-byte packets and 64 senders, so the waiting queue was never full in the proposal runs with its full size, and an incast of more senders than it holds was not run.
- A grant is 256 bytes, 3.1% to 3.3% of a sender's 1 ms share once the default credit is counted, so one grant more or less than the others is most of the 5% margin. The spread incast passes by less than 0.5% at worst with the testbench's timing, with or without the change.
