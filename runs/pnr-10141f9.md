# Full place and route, commit 10141f9

The first full run with the ledger engine's second timing pass (runs/ooc-ledger-engine.md), the scheduler that follows each event in one cycle (e333944) and the event merge that stamps a request with the cycle before, without a compare (b751169). It was placed and routed from the working tree of 10141f9 with the usual flow (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static`, seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option). Placement took about 10 minutes and routing 19 to 23 minutes per seed, with other jobs on the machine.

## Cause and fix

Every clock meets its target on all four seeds. core_clk reaches 81.30 to 82.67 MHz against 75 MHz, which is 8.4 to 10.2% to spare, up from 69.6 to 78.4 MHz on d6ac553 and 54.7 to 62.9 MHz on b4e6b24. The merge's stamp compare is gone from the worst paths, and so are the engine's pin look-ahead and `fetch_send`. The third of margin we aim for is still far off.

The worst core paths are now of two kinds, each about 12.2 ns with 80% of it routing:

- Seeds 1 and 2: the engine's event registers (`event_units`, `event_class`) into the scheduler's pool update. The path reads `released[class]` from LUT RAM, subtracts it from the count in one carry chain and adds the change to the pool with the cap test in a second chain. The pool arithmetic is being rebuilt with a carry-save layer so that the event cycle holds one chain.
- Seeds 3 and 4: the engine's `src_ptr` and `meter_stamp` into `meter_class`, the class and stamp shown to the meter for the next arrival (12.1 and 12.25 ns, 9.9 and 10.1 ns routing).

```
seed 1: clk-to-q 0.40 core.port_a.engine.event_units ... pool.0.9_DO ... CCU2C chain ... setup        12.30 ns
seed 3: clk-to-q 0.40 core.port_a.engine.src_ptr ... setup core.port_a.engine.meter_class.DI         12.10 ns, 2.19 ns logic, 9.90 ns routing
```

The placement (below) interleaves the two ports. Port B's packet path reaches into the left half of the die, so paths inside one port cross much of the device.

## Results

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 MHz | 81.33 | 81.30 | 82.67 | 81.61 |
| porta_rx_sclk | 150 MHz | 189.65 | 169.46 | 199.28 | 194.86 |
| porta_tx_sclk | 150 MHz | 182.45 | 181.82 | 158.13 | 168.41 |
| portb_rx_sclk | 150 MHz | 183.55 | 181.16 | 185.87 | 162.47 |
| portb_tx_sclk | 150 MHz | 189.83 | 170.21 | 172.77 | 189.61 |
| rel_clk | 150 MHz | 301.39 | 321.34 | 309.02 | 320.82 |

All four seeds exited 0.

| Resource | Used | Device | Estimate for the whole product |
|---|---|---|---|
| LUT4 after synthesis | 37,042 (52,002 logic cells with carry and LUT RAM) | 83,640 | 51,700 |
| DP16KD | 156 | 208 | 134 |
| MULT18X18D | 10 | 156 | 16 |
| flip-flops | 19,631 | 83,640 | |

![placement, seed 3](pnr-10141f9-seed3.png)

Port A's core is red and port B's green, the receivers yellow (A) and blue (B), the transmitters cyan (A) and purple (B), the SRAM controller orange and the counters magenta. Block RAMs and I/O are white.

## Hold and crossings

`scripts/hold.py` found no hold failure on any seed, worst slack 0.359, 0.317, 0.359 and 0.359 ns on seeds 1 to 4, on nextpnr's delay model with 0 ps for every clock-tree branch. It first stopped on 16 scheduler block RAMs whose unused port B has its clock mux at INV. The check now refuses an inverted clock only where the clock pin is connected, and still stops on a flip-flop whose CLKMUX was set to INV in a copy of the routed netlist.

`scripts/crossings.py` on seed 1 found three kinds of failure:

- The QSPI pins into `qspi.u_pin_sync`, a two-flop synchronizer per pin, were reported unsynchronized because the check took only flip-flops as launch points. An input pin into a two-flop chain is now a pin synchronizer.
- The release bus pins into `releases.bus_valid` and `bus_data`. These pins are launched on the rel_clk that the NIC engine forwards, so they are waived in constr/crossings.txt with the release bus timing budget as the reason.
- The left PLL's LOCK reached `rel_reset_sync` in 6.90 ns against the 6.67 ns rel_clk period, across the die. The release bus domain now resets from `core_reset` and the control register, both core_clk registers. This needs the next run to show it.

## Not checked

- The netlist smoke test was not run on this netlist.
- The event merge and scheduler changes made after 10141f9 are not in this run.
