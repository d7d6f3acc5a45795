# Full place and route of the integrated design, commit d6ac553

The first full run with every unit built: reorder tracker, class meters, grant scheduler, grant insertion, event merge, release receiver, register port and counters, with the ledger engine's three-cycle ledger stage. It was placed and routed from an export of d6ac553 with the usual flow (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static`, seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option). Placement took about 10 minutes and routing 18 to 25 minutes per seed.

## Cause and fix

core_clk meets 75 MHz on seeds 2 and 3 only, with 4.5% and 0.7% to spare, far short of the third we aim for. The worst paths on the four seeds are of three kinds:

- Seeds 1 and 2: the receive FIFO's block RAM read (4.26 ns clock to out), the parser's push decision, the event merge's quiet test and the enable of its stamp registers (13.6 ns, 7.7 ns of it routing). The merge no longer puts the parser's push in its test (commit b4e6b24): a request is stamped whenever the parser holds no operation, and an operation stamped in the same cycle goes first.
- Seed 3: the scheduler's share of one class, the engine's grant decision, the scheduler's `grant_pending` and back into the engine's next ledger (13.2 ns, 10.5 ns routing). The scheduler is being changed to read its block RAMs a cycle earlier from the engine's early event signals.
- Seed 4: port A's write-back handshake into port B's accept logic through the shared SRAM controller (14.4 ns, 12.2 ns routing).

The transmit, receive and release clocks keep 10% or more on every seed.

## Results

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 MHz | 73.59 (fail) | 78.39 | 75.53 | 69.64 (fail) |
| porta_rx_sclk | 150 MHz | 196.54 | 197.20 | 178.99 | 187.69 |
| porta_tx_sclk | 150 MHz | 172.80 | 166.31 | 176.37 | 169.20 |
| portb_rx_sclk | 150 MHz | 175.78 | 185.22 | 171.00 | 174.61 |
| portb_tx_sclk | 150 MHz | 171.20 | 181.46 | 169.49 | 175.78 |
| rel_clk | 150 MHz | 316.16 | 278.55 | 307.50 | 274.27 |

Seeds 2 and 3 exited 0 and packed with ecppack; seeds 1 and 4 routed but failed timing.

| Resource | Used | Device | Estimate for the whole product |
|---|---|---|---|
| LUT4 after synthesis | 33,987 (48,385 logic cells with carry and LUT RAM) | 83,640 | 51,700 |
| DP16KD | 156 | 208 | 134, or 156 with the crossing FIFOs and request queues |
| MULT18X18D | 10 | 156 | 16 |
| flip-flops | 19,507 | 83,640 | |

![placement, seed 3](pnr-d6ac553-seed3.png)

Port A's packet path is red and port B's green, the receivers yellow (A) and blue (B), the transmitters orange (A) and purple (B), the SRAM controller cyan and the counters magenta. Block RAMs and I/O are white.

## Not checked

- Hold, the crossing check and the netlist smoke test were not run on this netlist.
- The 300 MHz edge clocks and sram_clk drive only I/O primitives and have no fabric path, so nextpnr reports no Fmax for them.
