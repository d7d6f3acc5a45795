# Eight classes, place and route of 10141f9

The field upgrade takes the meters and scheduler from four traffic classes to eight in the same device, pins and clocks. This run built the whole design of 10141f9 with `chparam -set CLASSES 8 policer_top` before `synth_ecp5 -nowidelut`, and placed and routed it with the usual flow on seeds 1 and 2 only, to see how far the upgrade is from closing. Nothing else was changed for eight classes.

## Result

core_clk misses 75 MHz on both seeds, at 68.01 and 67.58 MHz, where the four-class netlist of the same commit reached 81.33 and 81.30 MHz. The link clocks and rel_clk still pass with 9% or more to spare.

- Seed 1, 14.70 ns: the counters' read request through `forced`, the slot address, the `not_reached` carry chain and three more LUTs into the write enable of a `last_bytes` LUT RAM, with 11.5 ns of routing. Eight classes double the per-class counters.
- Seed 2, 14.80 ns: port B's held request in the event merge through `alloc_fetch`, `wb_fire` and `fetch_fire` into a slot's fetch state, the fetch that the engine offers at accept. The same path exists at four classes and is not critical there.

| Clock | Target | Seed 1 | Seed 2 | Four classes, seeds 1 and 2 |
|---|---|---|---|---|
| core_clk | 75 MHz | 68.01 (fail) | 67.58 (fail) | 81.33, 81.30 |
| porta_rx_sclk | 150 MHz | 177.40 | 184.54 | 189.65, 169.46 |
| porta_tx_sclk | 150 MHz | 175.81 | 179.08 | 182.45, 181.82 |
| portb_rx_sclk | 150 MHz | 180.25 | 186.19 | 183.55, 181.16 |
| portb_tx_sclk | 150 MHz | 179.69 | 163.53 | 189.83, 170.21 |
| rel_clk | 150 MHz | 337.38 | 350.88 | 301.39, 321.34 |

## Growth

| | Four classes | Eight classes | Growth |
|---|---|---|---|
| Whole design, LUT4 | 37,042 | 39,333 | +6.2% |
| Whole design, DP16KD | 156 | 164 | +5.1% |
| Whole design, flip-flops | 19,667 | 21,198 | +7.8% |
| Class meter alone, LUT4 | 628 | 932 | +48% |
| Grant scheduler alone, LUT4 | 3,693 | 3,998 | +8.3% |
| Grant scheduler alone, DP16KD | 20 | 24 | +20% |

The unit figures come from `synth_ecp5 -nowidelut` of each module alone at both sizes. The meter's tokens and stamps sit in LUT RAM indexed by class, but its rate and burst come as flat configuration vectors, so their class multiplexers and the reset copy of the burst double. The scheduler's four extra DP16KD hold the third class bit of each of the 65,536 senders. Together the two units grow by 14% in LUTs per port, against the tenth the requirements allow.

![placement, seed 1](pnr-classes8-10141f9-seed1.png)

## Not checked

- Seeds 3 and 4, hold and the crossing check were not run at eight classes.
- The scheduler's pool rework of 742dd42 (8.6% growth of the scheduler alone at eight classes) and the event merge of f481367 are not in this run.
- No testbench ran the whole design at eight classes.
