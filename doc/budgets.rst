Rates and budgets
=================

Every size in the design follows from the port rate, and the budgets below
give it in the clock cycles of the unit concerned. A core_clk cycle is
13.33 ns, and an rx_clk, tx_clk or SRAM cycle is 6.67 ns.

Port rate
---------

- 8 lanes at 600 Mb/s give 4.8 Gb/s, 600 MB/s, or one 32-bit word per
  150 MHz cycle.
- A 64-byte packet is 16 words. With no framing at all that would be
  9.375 Mpps, which is the figure every unit is sized for.
- Framing lowers the real rate. A minimum frame is 18 words (START, 16 DATA,
  END), and training takes 8 words in 512, so a saturated port carries
  150 M x (504 / 512) / 18 = 8.2 Mpps.
- The core moves one 128-bit beat per core_clk cycle, 1.2 GB/s, twice the
  port rate. A minimum packet is 4 beats and arrives at most every 8 core
  cycles.

Ledger pipeline
---------------

The ledger engine takes one operation every 2 core cycles, four per 8-cycle
packet slot. A packet uses one for its arrival and, if it is bad, one for its
cancel. A good end changes no ledger and is taken at the ordering point
without a slot. Grants will use one slot per opportunity (one per 8 cycles),
which leaves one slot in four to drain a backlog. A backlog of n operations
after a stall therefore drains in about 32 n core cycles at line rate, and
arrivals go first while it lasts.

SRAM load
---------

The SRAM moves 150 M words/s. We budget 70% of it, 105 M words/s, for
turnaround and arbitration losses.

==================================================  ==============
Traffic                                             M words/s
==================================================  ==============
Fetch of every packet, both ports, 18.75 Mpps x 2   37.5
Dirty write-back of every packet, 18.75 Mpps x 2    37.5
Worst case total                                    75.0
Left for grants to uncached senders                 30.0
==================================================  ==============

A grant to an uncached sender is a fetch and a write-back, 4 words, so the
spare 30 M words/s allows 7.5 M such grants per second for both ports. The
SRAM controller's unit test sustains 133 M words/s with both ports
saturated, so the 105 M budget holds with 28 M words/s to spare.

Initialization writes 262,144 words, one per SRAM cycle, in 1.75 ms
(131,076 core cycles in the unit test). No request is taken before it ends.

Latency
-------

The budget is 400 ns (30 core cycles) from the first header byte at the
receive pins to the first header byte at the transmit pins, and we aim at
380 ns (28.5 cycles) so that 20 ns are left. The segments below are in core
cycles. The receive and transmit ends are set by the links, and their
figures come from the top-level testbench's split of every packet.

===================================  ==========  ==========  ========================
Segment                              Hit         Miss        Source
===================================  ==========  ==========  ========================
Receive pins to operation taken      9.3 to      9.3 to      top-level split, 123.3
                                     10.3 cyc    10.3 cyc    to 136.7 ns, by the
                                                             frame's phase
Operation taken to fate              8 cyc       10 to 13    ledger engine unit test
                                                 cyc         (8 and 11), top-level
                                                             split (10 to 13)
Fate to transmit pins                5 cyc       5 cyc       top-level split, 66.7 ns
                                                             with an idle egress
Total                                23.3 cyc    28.3 cyc    311 ns and 377 ns
                                                             at most
===================================  ==========  ==========  ========================

A hit is never later than a miss from its own arrival at the ledger stage,
but packets leave in arrival order, and the egress carries the packets at
the ingress rate together with the grants, so it does not catch up. A burst
of back-to-back packets therefore leaves with the largest own latency
(receive to fate, plus 5 cycles) seen since the egress last ran dry, and the
hits of the burst inherit it. The worst miss of the table, 28.3 cycles,
leaves 0.2 cycles of the aim. These add cycles to the own latency:

- The SRAM. Both ports' fetches and the write-backs share the controller,
  so a fetch can take 9 or 10 cycles instead of 8. The one 13-cycle miss we
  saw was an arrival of a sender that a grant had read from SRAM 13 cycles
  before.
- An uncached grant ahead. The ledger stage is in order, so a hit right
  behind a grant that misses waits for the grant's fetch like a miss.
- A miss on the sender that the arrival ahead evicted dirty takes the
  written ledger at accept and 8 cycles like a hit. It used to wait for a
  void fetch issued again, 16 cycles, and the engine change that removed
  this took hit_latency from 421.2 to 392.3 ns.
- Operations of the parser ahead, a good end or a cancel in the same cycle,
  and the engine's four slots. Releases take a slot, so a release and a
  grant taken just before a header can leave the next good end, and the
  arrival behind it, one cycle late.

Grant, release and sweep requests no longer take a cycle that an arrival
needs. The event merge used to take a request when the parser was quiet
and offer it in the next cycle ahead of the parser. When a header was taken
in the same cycle, the arrival reached the engine just behind the grant's
lookup and was taken 2 cycles late, which set the worst hits. The merge now
offers a grant or release only in a cycle where the parser shows no
operation and takes no item between packets, and stamps it with the cycle
before. No header is taken in the offer cycle, and one taken in the next
reaches the engine after the blocked cycle. An offer in the cycle of a
packet's last beat, under a receive backlog, still leaves the next good end
and arrival one cycle late (design review R42).
A sweep keeps the old scheme, because it must not be passed by an arrival,
and it is taken only in such a cycle. It blocks no cycle of the engine.

Worst latency of a hit at the pins before and after this change, in the
working tree of the change (``TB_OUT=build/latency_tb TB_JOBS=4 python3
scripts/tb_check.py``, every scenario short, seed 1). Every scenario matches
the model on both sides. ``resets`` fails on both sides with a release count
that was never applied, the same message with and without the change.

=====================  =========  =========  ====================================
Scenario               Before     After      Setting packet, after
=====================  =========  =========  ====================================
hit_latency            392.3 ns   365.2 ns   miss, fetch of 9 cycles against
                                             the other port, 12 in the engine
sender_bursts          386.5 ns   374.1 ns   miss of a sender just granted from
                                             SRAM, 13 cycles in the engine
ecc_grants             375.9 ns   350.7 ns
incast_spread          375.6 ns   344.4 ns
incast_one_set         375.1 ns   361.8 ns   worst miss 395.1 to 376.3 ns
saturated_backlog      372.9 ns   350.3 ns
mixed_lengths          357.7 ns   344.4 ns
release_stalls         354.4 ns   351.0 ns
sweep_requeue          334.9 ns   309.9 ns   worst miss 378.8 to 351.6 ns
=====================  =========  =========  ====================================

Before the change, 486 arrivals per port in hit_latency were taken 2 cycles
late behind a grant, and after it none were, in runs with a probe outside
the testbench that logged every operation the engines took. In the 27
scenarios of those runs no operation left the merge out of stamp order, and
of 11,729 arrivals taken late before the change, 8,726 had a request taken
in their way. After it 379 were late, none of them behind a request. Most of
these follow a good end that waited for a free slot. Grants at the pins fell
by up to 5.4% (hit_latency 7,109 to 6,722), because a grant now waits for
its cycle. The new epochs taken changed by at most 4 per scenario, and the
incast fairness figures did not change. The worst hit of every other
scenario is at or below 364.4 ns (crc_retry, unchanged), and
reactive_senders rose from 337.3 to 344.4 ns because its senders react to
different grants.

Relock
------

The receiver note derives the relock time from the training spacing. Behind
frames of 4 kB, training bursts come up to 10.3 us apart. The trainer needs
one burst to find the first, five more for its six probes and one to verify,
and with 2.4 us for clock detection and the gearing sequence the worst case
is 74.3 us against the 100 us limit. The top-level testbench measured 24.5 us
behind 64-byte frames and 43.9 us behind 1 to 4 kB frames.
