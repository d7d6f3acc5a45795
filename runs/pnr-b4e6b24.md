# Full place and route after the first event merge fix, commit b4e6b24

The run of d6ac553 (runs/pnr-d6ac553.md) showed the receive FIFO's read reaching the event merge's stamp registers through the parser's push decision. Commit b4e6b24 took the push out of the merge's test and instead compared the held request's stamp with the parser's operation before offering it. It was placed and routed from an export of b4e6b24 with the same flow (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static`, seeds 1 to 4 side by side, no allow-fail option).

## Cause and fix

core_clk got worse on every seed that finished: 55.94, 54.68 and 62.87 MHz on seeds 1, 2 and 4. The new worst path starts at the merge's held-request flag, runs through the 32-bit stamp compare into the operation mux and on into the engine's accept logic (`newest_valid`, `take_slot`) and the write-back queue's slot match (17.9 ns on seed 1, 13.7 ns of it routing). The fix in b751169 removes the compare: a request is stamped with the cycle before the one it is taken in, which no parser operation can carry, so it always goes first, and a grant is taken only when the port was running in that cycle too. That commit has not been placed and routed.

## Results

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 MHz | 55.94 (fail) | 54.68 (fail) | not finished | 62.87 (fail) |
| porta_rx_sclk | 150 MHz | 167.25 | 163.08 | | 177.62 |
| porta_tx_sclk | 150 MHz | 167.76 | 174.09 | | 171.29 |
| portb_rx_sclk | 150 MHz | 186.12 | 189.65 | | 185.36 |
| portb_tx_sclk | 150 MHz | 190.33 | 169.15 | | 165.98 |
| rel_clk | 150 MHz | 289.02 | 305.90 | | 289.18 |

Seed 3 was still routing when this record was written. Utilization is that of d6ac553 within a few cells, since only the merge changed.

![placement, seed 1](pnr-b4e6b24-seed1.png)

Port A's packet path is red and port B's green, the receivers yellow (A) and blue (B), the SRAM controller orange, the transmitters purple (B) and cyan (A), and the counters magenta. Block RAMs and I/O are white.

## Not checked

- Seed 3, hold, the crossing check and the netlist smoke test.
