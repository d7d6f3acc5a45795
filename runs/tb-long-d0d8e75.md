# Long top-level runs, commits 10141f9 and d0d8e75

`tb/top/run.sh --long` runs every scenario of the top-level testbench in its long form, with the grant path, window, meters and scheduler on, and compares every FATE, GRANT and ECC line with the reference model. We ran it twice, each time in an export of the commit with its own build folder: on 10141f9, before the event merge change, and on d0d8e75, with the merge of f481367, the scheduler of 742dd42, the release bus reset of 27773ba and the testbench of fb59bf6 and c5a9b9b.

## Results on d0d8e75

29 of 31 scenarios pass (30 plus the infrastructure self-test). Every scenario's fates, grants and ECC lines match the model, and every counter read through the QSPI pins matches. The two failures:

- incast_one_set misses the 5% fairness criterion on both ports (below).
- crc_retry has hits of up to 397.5 ns, within the 400 ns limit but over the 380 ns we keep. Its short form stays at 364.4 ns.

| Figure | Scenario | 10141f9 | d0d8e75 |
|---|---|---|---|
| Fairness, port A, 1 ms, 64 senders | incast_spread | -2.83%, +3.49% | -2.80%, +3.52% |
| Fairness, port B | incast_spread | -2.83%, +3.49% | -2.75%, +3.57% |
| Fairness, port A | incast_one_set | -10.25%, +8.87% | -4.49%, +5.14% |
| Fairness, port B | incast_one_set | -11.08%, +12.19% | -7.32%, +5.58% |
| Rate at the receive pins, both ports, every packet a miss | line_rate_all_miss | 8.20 Mpps | 8.20 Mpps |
| Packets lost or not forwarded, same run | line_rate_all_miss | 0 of 40,000 | 0 of 40,000 |
| Engine rate draining a 1 us stall | line_rate_all_miss | 19.12 Mpps | 19.12 Mpps |
| Header latency, first and last tenth, port B 100 ppm fast | saturated_backlog | 372.9, 338.3 ns | 350.3, 311.6 ns |
| Worst hit | all | 392.3 ns (hit_latency) | 397.5 ns (crc_retry), 374.1 ns elsewhere |

The link's framing limits a saturated port to 8.2 Mpps of 64-byte packets (doc/budgets.rst), below the 9.375 Mpps the units are sized for, so the line-rate run shows the engine's own rate by draining the backlog of a 1 us stall. The saturated ingress runs 5.3 ms and its latency falls from the first tenth to the last, so the egress backlog stays bounded (design review R9, R15).

## One-set incast

The event merge change made grant operations wait for a quiet parser, and the one-set incast moved from -11.08%/+12.19% to -7.32%/+5.58%, still outside 5%. The cause is in runs/incast-top-level.md: uncached grant operations are 30 or more cycles apart, a turn of the 64-entry request queue takes more than the three age ticks of the gate, and a sender that is not ready at its turn waits a whole turn. Design review R40 has the proposed waiting queue, which is not applied.

## crc_retry

Two things stacked up. The retry of a frame cut a few words after its header (port B tag 700) waited in the engine behind its own sender's miss and that miss's cancel, which itself waited for a result from `upd` that a cancel does not need, so the retry took 13 engine cycles and left at 381.9 ns. After it the port B egress never ran dry, because the testbench's link driver counted each IDLE that cut a frame as its one idle between frames in 4,096 words, so the ingress, 100 ppm fast, sent no idle between frames at all. With no spare egress word, every later hit inherited the 381.9 ns and crept up by 15.6 ns over 156 us, to 397.5 ns.

The link format guarantees idles between frames, and the egress margin of 144 ppm rests on them, so the driver was wrong. With the driver fixed (e4d6ae6) the long crc_retry passes with a worst hit of 367.6 ns, and the short form stays at 364.4 ns. The retry's own 13 cycles remain possible behind an early cut, and the engine change that removes the cancel's wait was tried only in a scratch copy.

## Runs on 10141f9

On 10141f9, 23 of 29 passed. Besides the one-set fairness, sender_bursts, ecc_grants, hit_latency and crc_retry had hits over 380 ns (up to 392.3 ns, behind grant operations), and reactive_senders failed on the testbench sender's own overrun passing a within-credit packet. The long hit_latency also ended at 689 us when its senders finished, with rounds still scheduled and its last frame in flight. Commits f481367, fb59bf6 and c5a9b9b fixed these, and on d0d8e75 hit_latency runs 5.15 ms.

## Not checked

- The long runs used seed 1 only.
- The netlist smoke test with the full 1.75 ms SRAM initialization was not run.
