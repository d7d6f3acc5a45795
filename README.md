# riohacha-nic receive credit and admission policer

Verilog for the receive credit and admission policer of a dual-port HPC NIC on a Lattice LFE5U-85F-8BG381. Each port receives packets over an 8-lane LVDS link at 4.8 Gb/s, looks up the sender's ledger (65,536 senders per port in an external 512K x 36 ZBT SRAM, 4,096 per port cached on chip), decides each packet's fate (forward, trim to header, drop) at its header, and passes the result to the NIC engine over a second LVDS link. A C++ reference model of the credit rules decides every packet's fate, and the RTL is checked against it packet for packet.

## Running the checks

```
make test
```

This is the command CI runs (`.ci/run`). It lints the whole design, checks the pin plan against the Trellis database, runs the reference model's self test and its unit tests, the unit testbenches of the link, datapath, SRAM controller, ledger engine, class meters, grant scheduler, release receiver, counters and register port, the short top-level testbench against the reference model, whole-design synthesis and packing, and the planted faults of `tests/mutants.tsv`. The checks run side by side (`CHECK_JOBS`, 8 by default) and the run ends with one line `N passed, M failed`. A check or testbench failure listed in `tests/known_misses.txt` is reported as a known miss. A clean-checkout run of commit e333944 took 24 minutes on 15 cores, most of it in the planted faults that rerun the top-level testbench, against the 20 we aim for.

Outside CI:

| Command | What it does |
|---|---|
| `make model` | model-checks `formal/` with rumur (Debian package `rumur`): the grant message model and its failing variants, the ledger pipeline model and its planted faults |
| `make tb-long` | full-length top-level testbench runs, including the 1.75 ms SRAM initialization |
| `make pnr` | synthesis, then place and route on seeds 1 to 4 side by side, summary in `build/pnr/` |
| `make cdc` | the clock crossing check on the routed seed 1 |
| `make hold` | hold check of every same-clock register path on the four routed seeds |
| `make netlist-smoke` | one packet through port A on the synthesized netlist (Icarus) |
| `make xstate` | four-state Icarus run of the whole top level, no unknown control output after reset |
| `make coverage` | line coverage of the RTL over the short top-level scenarios |
| `make -C model incast` | the reference model's 64-sender incast runs |
| `make release` | all of the above |

`build/` holds every generated file. Synthesis and packing rerun only when the content of their inputs changes (`scripts/stage.sh`).

## Design documents

| Document | Content |
|---|---|
| doc/link.rst | link format, header, grant field, idles and training, egress budget |
| doc/rules.rst | ledger layout, cache directory, window, credit, meter, cancel, grant and release rules |
| doc/trace.rst | trace format between the testbench and the reference model |
| doc/interface.rst | pins, release bus, register port, and the outcome where requests meet |
| doc/registers.rst | register map, QSPI transfers and the register port's timing budget |
| doc/counters.rst | every counter, its address and its time to wrap |
| doc/release.rst | release-bus receiver |
| doc/microarch.rst | signals between units |
| doc/budgets.rst | rates, SRAM load, latency and relock in clock cycles |
| doc/pins.rst | pin and bank plan with the bank arithmetic |
| doc/clocks.rst | clock and reset plan, every crossing, each domain's reset alone |
| doc/receiver.rst | link receiver and transmitter |
| doc/datapath.rst | parser and cut-through buffer with grant insertion |
| doc/ledger.rst | ledger engine with the reorder tracker, and its protocol model |
| doc/meter.rst | class meters |
| doc/scheduler.rst | grant scheduler |
| doc/sram.rst | SRAM controller, map, bandwidth and interface timing budget |
| doc/model.rst | reference model |
| doc/verification.rst | top-level testbench and its scenarios |
| doc/design_review.rst | review findings, fixes, and the test or run that covers each |

## Status

Built: link receiver and transmitter per port with grant insertion, header parser, event merge, ledger engine with its ECC-protected 4,096-entry cache, hazard forwarding and 64-packet reorder windows, class meters with trim and drop, grant scheduler with its request queue, cut-through buffer, shared SRAM controller with SECDED and initialization, release-bus receiver, QSPI register port, register file and RAM-based counters, and the top level with every pin, both PLLs and the I/O gearing. The base product has four traffic classes.

Not built: the eight-class upgrade. The meters, scheduler, counters, release receiver and parser take `CLASSES = 8` and their unit tests or lint run at eight classes, but the whole design has not been built or closed at eight.

Figures below come from the commit each row names.

| Target | Figure | Source | Met |
|---|---|---|---|
| Every clock meets its target on the committed seed and at least one other | core_clk 78.39 and 75.53 MHz on seeds 2 and 3, 73.59 and 69.64 MHz on seeds 1 and 4; link clocks 166.3 to 197.2 MHz and rel_clk 274 to 316 MHz against 150 on all four seeds | runs/pnr-d6ac553.md (commit d6ac553) | on seeds 2 and 3 only; see known issues |
| The same after the first event merge fix | core_clk 55.94, 54.68 and 62.87 MHz on seeds 1, 2 and 4 (seed 3 unfinished); link clocks 163.1 to 190.3 MHz | runs/pnr-b4e6b24.md (commit b4e6b24) | no; fixed in b751169, not yet placed and routed |
| Core clock margin of about a third | 4.5% on the best seed | runs/pnr-d6ac553.md | no |
| Hold met | not checked on the integrated design | | not checked |
| Every clock crossing synchronized and bounded in the routed delays | not checked on the integrated design; the last check passed on abbf185, before the release bus and register port existed | runs/pnr-abbf185.md | not checked |
| Incast fairness in the model, 64 senders, 1 ms, within 5% | worst -3.27% over eight cases and three seeds, no granted byte counted as unsolicited | runs/incast-model.md (commit 8160f21) | yes |
| RTL fates and grants equal to the model's | every FATE, GRANT and ECC line of the 27 short top-level scenarios matches, with window, meters and scheduler on | `make tb` (commit 28d3ae1) | yes |
| Counters equal to the model's counts | every counter read through the QSPI pins at the end of each scenario matches, some read during traffic against a range | `make tb` (commit 28d3ae1) | yes |
| Header latency at most 400 ns on a cache hit | worst 431.0 ns (sender_bursts), 422.4 ns (incast_one_set), 410.8 ns behind a same-set miss (r1_evict_contention) | `make tb` (commit 28d3ae1) | no |
| Relock within 100 us | 24.5 us behind 64-byte frames, 43.9 us behind 1 to 4 kB frames, 74.3 us worst case derived | top-level testbench, doc/receiver.rst (commit abbf185) | yes |
| Each domain's reset alone, with an access in the first cycle after it | receive A and B, transmit A and B, core, release bus and register port each pass in mid-traffic | `make tb` scenarios clock_loss, tx_resets, resets, release_resets, register_port (commit 28d3ae1) | yes |
| QSPI reads at 15 MHz with the budget's pin delays | 19,208 read nibbles, worst setup slack 9.8 ns against the budget's 9.7 ns margin | `make tb` register_port (commit 28d3ae1) | yes |
| Line coverage of the RTL by the testbench, 90% | 96.6% of Verilator's coverage points | `make coverage` on the testbench of 28d3ae1 with the RTL of d6ac553 | yes |
| Smoke test on the synthesized netlist | one packet through port A byte-exact, latency 356.0 ns | `make netlist-smoke`, testbench of 28d3ae1, RTL of d6ac553 | yes |
| No unknown control output after reset, four-state run | 40 watched outputs and handshakes stay known | `make xstate`, testbench of 28d3ae1, RTL of d6ac553 | yes |
| SRAM load within 105 M words/s | 75 M needed, 133 M sustained | SRAM unit test (commit 43ded79) | yes |
| Grant message protocol model-checked | 647,896 states, no error; four variants each fail | `make model` (commit c7dab8c) | yes |
| Ledger pipeline model-checked | 3,570,118 states, no error; seven planted faults caught | `make model` (commit b605c73) | yes, for the two-cycle ledger stage; see known issues |
| Resources (estimate 51,700 LUTs, 134 DP16KD, 16 multipliers) | 33,987 LUT4 (48,385 logic cells with carry and LUT RAM), 156 DP16KD, 10 MULT18X18D | runs/pnr-d6ac553.md | estimate only |

## Known issues

Missed targets, failing tests and parts not yet built:

1. The core clock meets 75 MHz on two of four seeds of d6ac553 with at most 4.5% to spare, against the third we aim for, and on no finished seed of b4e6b24 (50 to 63 MHz), whose event merge put a stamp compare in front of the engine's accept logic. The merge of b751169 has neither the compare nor the parser's push in its path, and the scheduler of e333944 reaches 98.3 to 104.7 MHz out of context, but neither has been placed and routed. Out of context the ledger engine reaches 82.6 to 85.2 MHz against 100 MHz. Other worst full-device paths run through the grant decision and between the two ports' SRAM handshakes.
2. Header latency on a hit reaches 431.0 ns against 400 ns. The ledger stage grew from two cycles to three for timing, and hits queued behind a same-set miss or behind a grant operation inherit its delay. Listed in `tests/known_misses.txt`.
3. The eight-class upgrade is not built or closed.
4. The requirements place the SRAM on the bottom and the release bus and QSPI on top, which CABGA381 cannot do: its bottom bonds only bank 8 with 13 pins (design review R27). The SRAM is on the top banks and bank 8, the release bus and QSPI on spare 2.5 V side pins.
5. Hold and the clock crossing check have not been run on the integrated design. nextpnr-ecp5 reports no hold analysis, and our own check gives every clock-tree branch 0 ps.
6. The Murphi model of the ledger pipeline describes the two-cycle ledger stage. The engine's third cycle, its pin hold and its look-ahead lookups are not in the model.
7. Long top-level runs with every feature on have not been run: the 1 ms incast at the top level, the both-ports line-rate run with every packet missing, and the saturated ingress 100 ppm fast with the egress backlog bound (design review R9, R15). The netlist smoke test with the full 1.75 ms SRAM initialization has not been run either.
8. Planted faults 11 (scheduler) and 12 (event merge) survive the top-level testbench, so the planted-fault check is a listed miss. CI takes 24 minutes against the 20 we aim for.
9. The reactive_senders scenario fails where the testbench's sender counts five packets as sent within credit that the model and the RTL both judge METER (port A sender 12554, seq 7, epoch 15, resent after a loss). Whether the sender model or the credit rules are wrong is not resolved. Listed in `tests/known_misses.txt`.
10. A configuration write under saturated ingress holds the port's ingress until the engine drains, after 1,024 cycles without a natural gap, and the packets held then can exceed the latency limit (design review R37).
11. The gearing reset order follows the ECP5 high-speed I/O application note as used in published ECP5 DDR designs. The note's own section text could not be read here, so the order is not checked against it.
12. The grant scheduler uses 20 DP16KD per port against the architecture's estimate of 8 for the scheduler, because the pending, queued and class bits of 65,536 senders alone take 256 kbit. The window and hole-horizon RAMs of the tracker have no ECC.
13. The grant scheduler clears its RAMs for 1,024 cycles after reset and ignores events meanwhile. The engine takes no operation in that time, but the scheduler's own event interface does not take an access in the first cycle after its reset, and the unit test's reset_first run fails on it (listed in `tests/known_misses.txt`).
14. The datapath unit test drives the transmitter's empty flag high, so the rule that a grant-only frame goes only into an empty egress is checked only at the top level.
15. Link, idle and training figures of the link chip and the NIC engine are assumed (doc/link.rst), as are the SRAM and board timing figures (doc/sram.rst), the QSPI host and board figures (doc/registers.rst) and the 10 us network delay bound (doc/rules.rst).
16. The receiver's trainer relies on 25 ps DELAYF taps and restarts if the failing zone around a bit boundary is wider than about 16 taps; the simulated channel never tests a wide zone.
17. The uncorrectable ECC path of the on-chip cache is tested in the ledger unit test only, because the reference model cannot see an error inside the cache.
18. The default credit gives every incast sender 4,096 bytes at the start, 44% of its 1 ms share. Counting granted bytes alone, the round-robin switch run deviates by -5.86% to +4.04% (runs/incast-model.md).
