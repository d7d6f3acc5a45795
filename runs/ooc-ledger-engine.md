# Ledger engine out of context

The ledger engine was placed and routed alone to find how far it is from 100 MHz, which gives core_clk (75 MHz) the third of margin that the project keeps out of context. Every run used the same commands, with the synthesized netlist of that run's RTL in `build/engine2/runN`:

```
TMPDIR=/tmp yosys -p "read_verilog rtl/ledger_*.v rtl/grant_rules.v rtl/secded72.v; synth_ecp5 -top ledger_engine -nowidelut -json build/engine2/e.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/engine2/e.json --freq 100 --placer static --seed N
```

## Cause

At the start the engine reached 84.0, 86.0 and 84.0 MHz on seeds 1 to 3. All three critical paths were the pin look-ahead of stage 3, about 12 LUT levels and two carry chains, two thirds of it routing:

```
clk-to-q  0.40   0.40 p3_stamp_TRELLIS_FF_Q_4
logic     0.33   4.67 $nextpnr_CCU2C_69$CCU2_COMB0           (stamp - hole_stamp, then < timeout)
logic     0.18   8.92 next_pinned_LUT4_Z_C_LUT4_D_Z_LUT4_Z    (pick by holding slot)
logic     0.18  11.39 rotation_wait_TRELLIS_FF_Q_1_LSR_LUT4_Z (scan of four rotations)
setup     0.29  11.90 rotation_wait_TRELLIS_FF_Q_1           total 11.90 ns, routing 7.87 ns
```

Each hole age test was a subtraction followed by a compare, the horizon test was a second subtraction, the result was picked by the slot that held the way, and the scans of all four rotations followed in the same cycle. Once that path was cut, the next ones were of the same kind: the stage 3 way feeding 170 bits of word multiplexers, the write-back queue lookup through a serial priority chain, the grant decision through a class multiplexer in front of its compares, the straight push of `upd` into the queue's LUT RAM, and `src_proceed` with its fanout.

## Fix

- Every hole age test is three compares side by side. Stage 1 registers the stamp less the timeout, whether it wrapped, and whether the set's horizon is valid and near the stamp, and the pins, the expiry in `dir` and the expiry of a forwarded result in `src` all use them. A first try that found the cut of the horizon in stage 1 was slower, because the horizon RAM's clock to output is 4.26 ns.
- The pins and their unknown flags are registered a cycle ahead, and stage 3 scans them itself, from every way, with the pseudo-LRU way held as one bit per way and picked last. The word multiplexers take the way from their own copy, which differs only when nothing is installed.
- The queue lookup compares the queue as it stands and adds the push and pop of the cycle afterwards.
- The grant tests are made for every class and the ledger's class, one bit per class from `tst`, picks at the end.
- A ledger with no way is pushed from `wr` instead of `upd`. An operation that may push never passes `src` while the one in `upd` has no way, which keeps a victim push and a push from `wr` apart. That rule also closed a fault found on the way: a straight push still to come was not counted for room, and a victim right behind it could overwrite the oldest entry (`queue_room_straight_push`, which fails on the old engine with a lost write-back).
- `src` keeps its copies of the slot's stamp, horizon, hole age values and queue lookup by reading the slot at `src_ptr` in every cycle, which takes them off `src_proceed`. They lag a cycle after a pass, when `tst` is full anyway.
- The operation's fields are written into the free tail slot in every cycle, which takes them off the accept.

## Runs

| Run | Change | Fmax, seeds 1, 2, 3 (4, 5) | Worst path |
|---|---|---|---|
| base | engine at the start | 84.0, 86.0, 84.0 | pin look-ahead, 11.9 ns |
| 1 | hole ages as interval compares, queue lookup without serial chain | 90.2, 86.0, 85.6 | result hole compares in the pin look-ahead, 11.7 ns |
| 2 | horizon cut in stage 1, scan in stage 3 | 94.8, 90.8, 92.9 | victim forward select to `src_proceed` and its picks, 11.0 ns |
| 3 | nearness registered in stage 1, room test on registers | 94.9, 93.8, 94.9 | stage 3 scan to `dw1`, 10.7 ns |
| 4 | scan from stop and unknown vectors | 100.8, 91.4, 97.6 | stage 3 way to the word multiplexers, 10.9 ns |
| 5 | grant tests per class, two-level word multiplexers | 100.6, 101.1, 95.3 | stage 3 way to `dw1`, 10.5 ns |
| 6 | one-hot pseudo-LRU, own way for the word multiplexers | 99.4, 95.3, 103.6 | `upd` rules into the queue's LUT RAM, 10.5 ns |
| 7 | straight push from `wr`, head match on the offered sender | 101.9, 104.1, 98.7 | `src` multiplexer, 10.1 ns |
| 8 | `src` copies of the lookup picked by `src_proceed` | 92.4, 92.5, 87.6 | `wb_fire` to `src_proceed` to the copies, 11.4 ns |
| 9 | written copy instead of void and reissue | 96.6, 92.1, 87.2 | returning fetch tag to `src_proceed` to the meter pick, 11.5 ns |
| 10 | returning fetch found from the slot's own entry | 89.4, 101.7, 102.1 | `src_proceed` to the stamp copy, 11.2 ns |
| 11 | `src` copies read in every cycle | 94.3, 97.9, 98.1 | grant decision into `slot_result`, 10.6 ns |
| 12 | grant class one-hot, epoch increment ahead | 93.4, 96.4, 98.0 (93.3, 98.5) | expiry of a forwarded result in `src`, 10.7 ns |
| 13 | expiry in `src` and `dir` as compares, fetch offered at accept | 95.8, 96.1, 98.2 (92.3, 88.3) | accept to the `src` stamp copy, 11.3 ns |
| 14 | operation fields into the free tail slot, written ledger at accept | 92.1, 100.3, 98.8 (98.9, 98.0) | `src_proceed` to the fetch table, 10.9 ns |
| 15 | `src_proceed` terms of the slot at `src_ptr` registered a cycle ahead | 96.8, 101.7, 102.0 (95.8, 99.1) | write-back queue lookup into the found term `src_known`, 10.4 ns |
| 16 | and the fetch entry freed by a pass kept one-hot | 94.7, 99.6, 100.0 (94.5, 94.8) | SECDED decode of stage 4, 10.6 ns |
| 17 | and the meter picks on their own copy of `src_proceed` | 91.5, 95.7, 100.4 | grant decision into `slot_result`, 10.9 ns |
| 18 | and the accept kept off the new registers but the ready flag | 96.5, 96.7, 97.1 (95.9, 91.0) | expiry of a forwarded result into `tst_expired`, 11.0 ns |
| 19 | run 15 with the queue lookup in its own register | 92.8, 102.0, 95.2 (90.7, 98.1) | write-back queue head match into `slot_wbq_head`, 11.0 ns |
| 20 | run 19 with the accept kept off the new registers but the ready flag | 99.1, 94.9, 94.4 (102.8, 101.0) | expiry of a forwarded result into `tst_expired`, 10.6 ns |

Runs 9 to 14 also carry the latency changes of the ledger note: from run 9 the written copy, from run 11 the accept in the cycle after an operation that uses no front stage, from run 13 the fetch offered at accept, and in run 14 the written ledger taken at accept. The spread between seeds of one netlist is 8 MHz, about as much as most single changes, so a change was kept when it removed the path it aimed at and passed the unit test, not for its figure alone.

Runs 15 to 20 took the slot lookups off `src_proceed`. In run 14 it was still made through the slot at `src_ptr`, and on seed 1 the worst path ran from `src_ptr` through the slot's hit and fetch state to `src_proceed` and on through its loads:

```
clk-to-q  0.40   0.40 src_ptr_TRELLIS_FF_Q_1
logic     0.18   7.46 src_proceed_LUT4_Z                     (slot terms picked by src_ptr)
routing   1.14   8.60 src_proceed
setup     0.00  10.86 fetch_live_TRELLIS_FF_Q_7              total 10.86 ns, routing 8.66 ns
```

The slot terms of the decision (ready, a result awaited from `upd`, ledger found, push and room, arrival, shown to the meter) are now registered a cycle ahead from the slot at `src_ptr` and its writes of that cycle, like the `src` copies of run 11, so `src_proceed` is a few gates on registers, the returning tag and the meter inputs. No run from 15 on has `src_proceed` on its worst path. The new registers brought two inputs of their own onto worst paths, the queue lookup (run 15, seed 4) and the accept (run 17, seed 2, into the meter copy, 10.5 ns), and run 20 removes both. The fanout split of runs 16 to 18 was dropped, because none of their worst paths went through the fanout and run 18 reached a median of 96.7 MHz on seeds 1 to 7 against 99.2 MHz for run 15. On seeds 1 to 7 run 14 reaches 92.1 to 100.6 MHz (median 98.8, seeds 6 and 7 placed for this comparison) and run 20 reaches 94.4 to 102.8 MHz (median 99.1), with 55 LUT4 fewer and 8 flip-flops more. Runs 15 to 20 gave the same input trace, fates and coverage counts as run 14 on 30 random seeds and the 19 directed cases, byte for byte, and a copy of the RTL that computes the old `src_proceed` beside the new one found them equal in every cycle. The whole device was not placed again.

Run 20 was not taken into the design. Its gain lies within the spread between seeds, and the whole device, where the `src_proceed` path was worst on two seeds of 10141f9, was not placed and routed with it. The engine stays at run 14.

## Before and after

| | Start | Run 14 |
|---|---|---|
| Fmax seed 1 | 84.0 MHz | 92.1 MHz |
| Fmax seed 2 | 86.0 MHz | 100.3 MHz |
| Fmax seed 3 | 84.0 MHz | 98.8 MHz |
| Fmax seeds 4, 5 | not run | 98.9, 98.0 MHz |
| Worst path | pin look-ahead, 11.9 ns | `src_proceed` to the fetch table, 10.9 ns |
| LUT4 | 6,997 | 8,338 |
| CCU2C | 1,144 | 1,154 |
| LUT RAM (TRELLIS_DPR16X4) | 175 | 174 |
| Flip-flops | 4,060 | 4,114 |
| DP16KD, MULT18X18D | 49, 4 | 49, 4 |

The 100 MHz aim is met on one seed of five, and the median is 98.8 MHz. What is left is a set of paths of 10.1 to 10.9 ns with 75 to 85% routing, none dominant: `src_proceed` (the per-slot selects, the fetch and meter tests, then about 150 loads), the accept through `take_slot` to the slot state, the SECDED decode of stage 4, the run scan of a forwarded window, and the grant decision. The 32-bit compares of the hole tests are built in LUTs, which is most of the 1,341 LUT4 added.

## Not checked

- The whole device: these runs say nothing about core_clk in the full design, hold, or the paths between units. The fetch is now offered combinationally from `op_valid` and `op_sender` in the cycle of the accept, which makes a path from the event merge through the engine into the SRAM controller that only a full run times.
- The pipeline model was not run again. It still describes void fetches and reissue, not the written copy.
