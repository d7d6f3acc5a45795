# Trial place and route of the first integrated design

This run placed and routed the working tree of the first integration of every unit (tracker, meters, scheduler, grant insertion, release receiver, register port and counters), before the ledger engine's ledger stage was split into three cycles. It is not reproducible from a commit: the engine and scheduler files changed in the working tree while it ran. We kept it because it decided the next step. Flow as in the other runs (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static`, no allow-fail option), seeds 1 and 2 side by side.

## Cause and fix

Seed 2 routed after 35 minutes and missed core_clk at 70.58 MHz against 75 MHz. The critical path is the grant decision inside one ledger-stage cycle of port B's engine: the ledger's class selects the share and pool units, a carry chain compares them, and the result reaches the scheduler's `grant_pending` logic and comes back into the engine's next ledger (11.5 ns of logic and routing, about half of it routing between rows 24 and 62). Seed 1 was still resolving 30,000 overused wires after 25 minutes of routing and was stopped.

The fix is already in the engine that followed this run: the ledger stage takes three cycles (source, test, update) so that the grant size and the pool compare have a cycle of their own, and the out-of-context runs of the engine and the scheduler now aim at 100 MHz. The congestion on seed 1 comes with 152 block RAMs (73%) and 54% of the logic cells, twice the previous design.

## Results, seed 2

| Clock | Target | Seed 2 |
|---|---|---|
| core_clk | 75 MHz | 70.58 (fail) |
| porta_rx_sclk | 150 MHz | 180.73 |
| porta_tx_sclk | 150 MHz | 183.08 |
| portb_rx_sclk | 150 MHz | 179.92 |
| portb_tx_sclk | 150 MHz | 174.00 |
| rel_clk | 150 MHz | 349.77 |

```
DP16KD          152 /    208
MULT18X18D       10 /    156
TRELLIS_COMB  45612 /  83640
TRELLIS_FF    19563 /  83640
TRELLIS_RAMW    827 /  10455
```

![placement, seed 2](pnr-trial-integrated.png)

Port B's path is red and port A's green (parser, merge, engine, meters, scheduler and buffer of each port), the receivers yellow and blue, the SRAM controller orange, the transmitters purple and cyan, the counters magenta, the register file lime and pink, and block RAMs and I/O white.

## Not checked

- Seeds 3 and 4 were not run, and seed 1 did not finish routing.
- No crossing or hold check, and no bitstream.
