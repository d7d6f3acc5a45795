# Full place and route, commit ce9846f

This run places the design of this release: the event merge of f481367, the scheduler of cdc2922 with `early_ready`, and the release bus reset from `core_reset` of 27773ba. It is the design of 742dd42 with the scheduler taken back to cdc2922 after 742dd42 failed (runs/pnr-742dd42.md). It used the usual flow on seeds 1 to 4 side by side, with a CI run sharing the machine for its first 15 minutes.

## State when the release was cut

Placement took about 7 minutes per seed. Routing had run for 40 minutes on every seed and had not finished, which 10141f9 did in 19 to 23 minutes. The router's state at that point:

| Seed | Routing time (s) | Arcs left | Of the last 1,000 arcs, routed with rip-up |
|---|---|---|---|
| 1 | 1293 | 141,152 | 448 |
| 2 | 1431 | 45,190 | 294 |
| 3 | 1293 | 127,999 | 223 |
| 4 | 1295 | 45,503 | 298 |

Synthesis gave 36,976 LUT4 (51,936 logic cells with carry and LUT RAM), 19,665 flip-flops, 156 DP16KD and 10 MULT18X18D.

## Not checked

- No Fmax, hold or crossing figure exists for this design. Every figure of the README's timing rows comes from 10141f9 or 742dd42.
- Why this design and 742dd42 route so much slower than 10141f9 was not found. The event merge of f481367 is the one change they share that 10141f9 lacks, and it adds the parser's `ahead` into `op_valid`, which reaches the engine's accept and the SRAM controller's fetch request.
