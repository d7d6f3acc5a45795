# Incast fairness in the reference model

We ran the model's closed incast loop for 1 ms (75,000 core cycles) with 64 senders into port A. Each run used 64-byte packets, a 75-cycle (1 us) one-way network delay, a GOPP every 8 cycles, releases every 75 cycles and the reset configuration (`pool_size` 16,384 bytes, `age_period` 375 cycles, `default_credit` 4,096 bytes, four classes). The sender, network and NIC engine models are described in the Reference model document, section "Incast closed loop".

A run passes when every sender's admitted bytes are within 5% of the fair share (total admitted / 64), which is the requirement's criterion, and no packet sent within a grant is charged as unsolicited. Every incast packet is sent within its sender's credit, so any protocol error, METER fate or OVER fate fails the run.

The four required cases (senders spread over sets or all on set 5, with and without reordering) were each run with the `fifo` and the `rr` switch. The `fifo` switch serves packets in arrival order, so each sender's share follows the credit it was given and fairness must come from the grants. The `rr` switch gives each sender its own input queue and serves them round robin, so it sets the shares itself while every sender has a backlog.

```
make -C model incast
build/model/policer_model incast --placement one --reorder 64 --switch fifo --seed 1 \
    --trace build/model/incast/one-64-fifo.trace --output build/model/incast/one-64-fifo.out
```

## Rerun after the scheduler and meter rule changes

The latest runs are from the working tree on top of 0ec6bb4. The model now serves the head of the request queue before the sweep, sends a head that waits for its pool to the tail, sweeps only the first unqueued sender it finds, sizes the fair share with a shift (`min(1,023, (pool_size / 64) >> ceil(log2(n)))`), refills a meter to its burst after 2^18 idle cycles, and takes class modulo 4 with stamped CFG lines accepted. Before is the model of d33d504. Both used seed 1.

| Placement | Reordering (cycles) | Switch | Before: admitted, min, max | After: admitted, min, max | Granted packets charged | After |
|---|---|---|---|---|---|---|
| spread | 0 | fifo | 98.5%, -0.89%, +1.88% | 98.5%, -0.89%, +1.88% | 0 | PASS |
| spread | 0 | rr | 98.8%, -3.27%, +2.26% | 98.8%, -3.27%, +2.26% | 0 | PASS |
| spread | 0 to 64 | fifo | 98.4%, -1.47%, +1.99% | 98.4%, -1.47%, +1.99% | 0 | PASS |
| spread | 0 to 64 | rr | 98.6%, -3.10%, +1.74% | 98.6%, -3.10%, +1.74% | 0 | PASS |
| one set | 0 | fifo | 98.5%, -0.89%, +1.88% | 98.5%, -0.89%, +1.88% | 0 | PASS |
| one set | 0 | rr | 98.8%, -3.27%, +2.26% | 98.8%, -3.27%, +2.26% | 0 | PASS |
| one set | 0 to 64 | fifo | 98.4%, -1.47%, +1.99% | 98.4%, -1.47%, +1.99% | 0 | PASS |
| one set | 0 to 64 | rr | 98.6%, -3.10%, +1.74% | 98.6%, -3.10%, +1.74% | 0 | PASS |

Admitted is the share of line rate, and min and max are the deviations of the lowest and highest sender from the fair share. Granted packets charged counts protocol errors and METER or OVER fates of incast packets. The worst deviation is -3.27% (sender 21, and sender 21509 in the one-set run). Seeds 2 and 3 also pass all eight cases with no charged packet, with deviations from -3.27% to +2.39%.

Six of the eight output traces are identical to those of d33d504, line for line. The senders double their grants from one unit, and none reached a level where the share limits it while the pending count was between powers of two, so the shift never changed a grant size. No head waited for the pool in those runs either. The two `rr` runs with reordering differ in 8,929 lines, because heads that waited for the pool (27 times before, 10 after) now go to the tail:

```
spread-64-rr before: grants: NEW 1414, RESEND 7924, uncached 0, waiting for the pool 27
spread-64-rr after:  grants: NEW 1415, RESEND 7940, uncached 0, waiting for the pool 10
spread-64-rr after:  deviation: min -3.10% (sender 36), max +1.74% (sender 23)
one-64-fifo after:   cache: installs 2442, write-backs 2438, hole expiries 0, all-holes arrivals 3666 (1825 unwindowed)
```

Every generated trace was replayed through the plain model with `--check` and compared with the loop's own output. All eight matched (18,590 to 18,629 lines) and no internal check failed, including the new check that the queue is never empty while a pending sender is unqueued.

## Earlier misses and their causes

The first model, with the first credit rules, failed five of the eight cases (spread `fifo` down to -40.55% and up to +1,114%, one set with reordering at 8.5% of line rate). The revised rules of d33d504 fixed three causes.

- Grant size at the start of an incast. The first rule sized a grant from the pending count alone, so the first sender received the 2,047-unit maximum before the others were counted. Every sender now starts at one unit and doubles its grant at each new epoch up to the fair share. With 64 senders the grants settle at 4 units (256 bytes) from the third epoch on, and every sender completes 21 to 23 new grants in 1 ms.
- One cache set with reordering. Out-of-order packets on the all-holes path were dropped, and trimmed packets set window bits, so holes were reopened faster than they closed. Such packets are now judged for credit and move `next_seq` to `q + 1`, and only delivered packets mark the window.
- Protocol error under steady reordering. The first rules issued a new epoch whenever the window held no hole, so two epochs could be issued while a packet under epoch 0 was still in flight. Eligibility now depends on `seen` and three age ticks, which is at least 751 cycles and covers the assumed 10 us network delay bound. With reordering of 0 to 2,000 cycles (27 us, beyond the bound) the spread `fifo` run had 178 protocol errors and failed, which shows that the count of charged packets can fail.

## Margin

The default credit gives every sender the same 4,096 bytes at the start of the run, which is 44% of the fair share of about 9,230 bytes. Counting only the bytes admitted after the default credit, the d33d504 runs deviated by -1.60% to +3.39% with `fifo` and -5.86% to +4.04% with `rr` (spread, reordering 0). The rerun left those two outputs unchanged, so these figures stand. A 3 ms run of d33d504 narrowed the deviation of the whole share to -1.07% to +0.75%, and was not repeated.

## Not checked

- The traces were not run on the RTL, which does not yet have the reorder tracker, meters or scheduler.
- Only one traffic class was used, so the fix for a head waiting on its own class's pool is covered by the model's unit cases and not by an incast run. Only one network delay, 64-byte packets and reordering of 0 and 0 to 64 cycles were recorded. Link framing, idles and training words are not modelled, and port B was idle.
- No configuration register was written during the runs.
- The network never duplicates a packet, and no packet was trimmed or dropped, so the resend path was not exercised.
