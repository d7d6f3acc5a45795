# Grant scheduler out of context

The grant scheduler was placed and routed alone, before and after we took the pool update's second carry chain out of the event cycle. Every run used the same commands, with the netlist of that run's RTL in `build/sched_timing`:

```
TMPDIR=/tmp yosys -p "read_verilog rtl/grant_scheduler.v rtl/sched_*.v; synth_ecp5 -top grant_scheduler -nowidelut -json build/sched_timing/s.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/sched_timing/s.json --freq 100 --placer static --seed N
```

Out of context the ports are not timed, so the engine's event registers are not seen. A second set of runs put every input and output of the scheduler through a register in a wrapper of the build folder (not in the repository), so that the paths from the event inputs were timed as well. Those are the columns marked "registered ports".

## Cause

The full design at 10141f9 reached 81.33 and 81.30 MHz on core_clk (target 75 MHz) on seeds 1 and 2. Both worst paths ran from the ledger engine's event registers into the scheduler's pool update and held two carry chains in series:

```
seed 1  clk-to-q  0.40   0.40 core.port_a.engine.event_units_TRELLIS_FF_Q_7
        routing   1.17   1.57 core.port_a.event_units[0]
        chain     0.41   1.98 (discarded - 64 x units, 4 FCO)
        logic     0.18   4.89 core.port_a.scheduler.pool.0.2_DO_1_LUT4_Z_1
        chain     1.20   7.91 (cap, 31 FCO)
        setup     0.00  12.30 core.port_a.scheduler.pool_units[1]        total 12.30 ns
seed 2  clk-to-q  0.40   0.40 core.port_b.engine.event_class_TRELLIS_FF_Q
        logic     0.18   2.29 core.port_b.scheduler.released.0.0$DPRAM_COMB2
        chain     0.63   3.79 (event_count - released, 11 FCO)
        chain     1.08   8.16 (cap, 28 FCO)
        logic     0.18   9.50 core.port_b.scheduler.over_cap_LUT4_Z
        setup     0.00  12.30 core.port_b.scheduler.pool_units[0]        total 12.30 ns
```

The change of a release (`event_count` less the released count read from LUT RAM) and of a new grant (`event_discarded` less 64 x `event_units`) each took a subtraction chain, and the sum and the cap each took a second chain behind it. Both paths end in `class_pool` through the cap's chain. The scheduler alone showed the same path once its ports were registered (11.12 ns on seed 1, released LUT RAM, 10 FCO, two LUTs, 26 FCO, `over_cap`, two LUTs, pool write). With its ports untimed, the worst path went from the refresh's pick through the size selection and the cap's chain into the pool's LUT RAM (10.12 ns on seed 1).

## Fix

- The pool update is one module, `sched_pool`. Every event adds pool + a + b + carry, with a and b picked by the registered kind as the grant scheduler note lists them in its section "Pools". A carry-save layer and one chain give the sum, and a second carry-save layer with ~pool_size and a chain beside it give the cap.
- The release's difference is modulo 2^32, and a count below the last count adds 2^32. Our first version fed the compare into the chains at bit 32 (run 1), which put the compare's chain back in series. Both sums and both caps are now formed and the compare picks behind the chains. With the two subtractions gone that is 34 more CCU2C.
- The new pool is registered as the cap decision, the size and the uncapped sum and written to LUT RAM in the cycle after the event. Only the pool update reads it, and the next event comes two cycles later at the earliest, so `class_pool` and the shares still follow each event in the next cycle.
- `class_pool` takes its range test in kept groups of three and four bits, and the first fill shares the cap's last LUT. The mapper takes the chain outputs as early, so without the groups it built the test four or five LUTs deep.
- Reading the release count a cycle ahead was not possible. The early signals carry the kind and sender, and a release's class comes only with `event_class`.

Three other paths showed up once the pool was fixed, and each was cut:

- The new head from the queue RAM (DP16KD clock to output 4.26 ns) went through the pending bitmap's sender multiplexer and lane select into the RAM's write enable and reset, four LUTs. It now takes the last multiplexer, two LUTs.
- The queued bit went through three LUTs to the head's enable and the unqueued count's enable. Both enables now take the RAM bits in their last LUT.
- The sweep search of 64 bits was a tree of pairs, ten LUTs deep with its mask and select after mapping. It is now a tree of fours.

The pool arithmetic and the search were proved equal to the earlier forms for every input, the pool with a one-hot kind, by a miter in ABC (`iprove`, in the build folder, not in the repository). Each miter fails, as it must, on a copy with a planted fault (the floor without the wrap, the caps swapped, the carry in always set, a wrong priority in the search). The unit test passes all 16 runs, also with outputs checked 24 cycles after every reset and write, and catches all 7 planted faults.

## Runs

| Run | Change | Fmax, seeds 1, 2, 3 | Registered ports | LUT4 |
|---|---|---|---|---|
| start | a92c6e0 | 98.8, 101.6, 108.8 | 89.9, 93.5, 96.5 | 3,603 |
| 1 | one chain each, wrap into the chains at bit 32 | 95.0, 94.6, 95.4 | 88.7, 89.5, 93.9 | 3,826 |
| 2 | plain and wrapped sums and caps | 98.1, 96.2, 100.5 | 92.0, 91.1, 93.3 | 3,820 |
| 3 | pool written a cycle later, size by class multiplexer | 104.5, 106.4, 102.6 | 98.8, 100.6, 99.8 | 3,908 |
| 4 | range test in groups, first fill in the last LUT | 103.2, 103.2, 106.3 | 100.6, 98.9, 99.7 | 3,838 |
| 5 | head and lane select with the RAM bits last | 106.3, 100.5, 102.2 | 98.5, 97.5, 102.2 | 3,829 |
| 6 | shared size selection again | 97.5, 105.3, 99.8 | 97.5, 99.9, 96.1 | 3,840 |
| 7 | size term of `class_pool` kept | 102.5, 105.1, 104.4 | 99.4, 96.7, 94.6 | 3,823 |
| 8 | middle bits of the range test in fours | 106.8, 108.4, 101.6 | 99.8, 96.0, 100.0 | 3,853 |
| 9 | high groups joined with each bit | 100.2, 101.0, 103.5 | 101.4, 96.9, 99.0 | 3,846 |
| 10 | pool registered as the cap's choice | 103.3, 103.6, 106.2 | 102.7, 99.3, 101.7 | 3,799 |
| 11 | sweep search as a tree of fours | 106.9, 108.0, 105.7 | 99.3, 102.4, 100.4 | 3,844 |
| 12 | unqueued enable with the RAM bits last | 107.3, 108.2, 107.5 | 99.4, 105.3, 101.2 | 3,849 |

Run 6 went back from a multiplexer by `event_class` for the cap's size to the AND-OR shared with the share refresh, because the multiplexer added 148 LUT4 with eight classes. The spread between seeds of one netlist is up to 8 MHz, as large as most single steps.

## Before and after

| | Start | Run 12 |
|---|---|---|
| Fmax, seeds 1, 2, 3 | 98.84, 101.62, 108.84 MHz | 107.26, 108.23, 107.52 MHz |
| Fmax, registered ports | 89.94, 93.54, 96.49 MHz | 99.35, 105.26, 101.19 MHz |
| Worst path, seed 1 | refresh pick, size, cap chain, pool write, 10.12 ns | registered kind, sum chain, range test, `class_pool`, 9.32 ns |
| Worst path, registered ports, seed 1 | `event_class`, released, two chains, pool write, 11.12 ns | `event_class`, released, sum chain, range test, `class_pool`, 10.07 ns |
| Event inputs to `class_pool` | LUT RAM, 6 to 7 LUTs, 2 chains | LUT RAM, 6 to 7 LUTs, 1 chain |
| Event inputs to the pool | LUT RAM, 5 to 6 LUTs, 2 chains, LUT RAM write | LUT RAM, 4 to 5 LUTs, 1 chain, registers |
| LUT4 (Yosys) | 3,603 | 3,849 |
| CCU2C (Yosys) | 185 | 219 |
| TRELLIS_COMB (placed) | 4,511 | 4,829 |
| Flip-flops | 826 | 892 |
| LUT RAM (DPR16X4), DP16KD | 72, 20 | 72, 20 |
| Eight classes: LUT4, Fmax | 3,996, 102.10, 107.12, 103.71 MHz | 4,181, 97.39, 104.79, 103.87 MHz |

The levels from the event inputs were counted on the Yosys netlists from `event_class`, `event_count`, `event_units`, `event_discarded` and `event_unsolicited`. Every run of four classes now meets 100 MHz with its ports untimed, and two of three with its ports registered. The worst path is the range test of `class_pool` behind the sum chain (4 LUTs), and the sweep window's update at 9.24 ns on seed 2. Going to eight classes adds 8.6% of the LUT4s (10.9% at the start), and eight classes on seed 1 reach 97.4 MHz.

## Not checked

- The whole device was not placed and routed again, so the 81.3 MHz of core_clk and its route from the engine are the figures from before the change.
- The short top-level testbench was run through `scripts/tb_check.py` on a copy of a92c6e0 with the new scheduler files. Of its 27 scenarios 23 pass and 3 fail with known misses. `resets` fails (a release begun in the first cycle after a core reset is never applied), and it fails in the same way on a92c6e0 alone.
- The equality proofs of the pool arithmetic and the search are not part of the repository or CI. The unit test covers the wrap of the release count, because each run starts the release counts a little below 2^32.
- Hold and the registered-port runs with eight classes were not run.

## Taken out again

In the whole device, 742dd42 with this scheduler reached core_clk 71.41 MHz on seed 3, through the sweep window update behind the event decode (14.0 ns), and seeds 1, 2 and 4 did not finish routing (runs/pnr-742dd42.md). The design went back to the scheduler of cdc2922, whose pool update in two chains had met 75 MHz on all four seeds of 10141f9.
