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

===================================  ========  ========  =========================
Segment                              Hit       Miss      Source
===================================  ========  ========  =========================
Receive pins to operation taken      9.3 cyc   9.3 cyc   top-level split, 124 ns
                                                         with no operation ahead
Operation taken to fate              8 cyc     11 cyc    ledger engine unit test,
                                                         8-cycle fetch taken at
                                                         accept (10 to 12 at the
                                                         top level)
Fate to transmit pins                5 cyc     5 cyc     top-level split, 66.7 ns
                                                         with an idle egress
Total                                22.3 cyc  25.3 cyc  297 ns and 337 ns
===================================  ========  ========  =========================

A hit is never later than a miss from its own arrival at the ledger stage,
but packets leave in arrival order, and the egress carries the packets at
the ingress rate together with the grants, so it does not catch up. A burst
of back-to-back packets therefore leaves with the largest own latency
(receive to fate, plus 5 cycles) seen since the egress last ran dry, and the
hits of the burst inherit it. Three things add cycles to that own latency:

- An operation taken just ahead. The event merge puts a grant opportunity
  stamped before an arrival ahead of it, and a lookup blocks the next
  cycle, so the arrival is taken 2 cycles late. A good end, a release or a
  sweep uses no front stage and does not block the next cycle.
- The SRAM. Both ports' fetches and the write-backs share the controller,
  so a fetch can take 9 cycles instead of 8, and a miss then takes 12.
- A miss on the sender that the arrival ahead evicted dirty. Its fetch used
  to be marked void when the write-back was taken and issued again behind
  it, which made the miss 16 cycles. The slot now takes the written ledger,
  and that miss takes 8 cycles like a hit.

Worst hit latency at the pins, measured in one tree with the engine before
and after these changes (``tb/top/run.sh --grants --features
window,meter,scheduler``, short runs, seed 1):

=========================  ===========  ===========  ========================
Scenario                   Before       After        Setting packets, after
=========================  ===========  ===========  ========================
hit_latency                421.2 ns     392.3 ns     misses taken 2.5 cycles
                                                     late behind a grant
                                                     opportunity, 12 cycles
                                                     in the engine
r1_evict_contention        410.8 ns     344.1 ns     misses of 10 cycles
incast_one_set             441.8 ns     375.1 ns     misses of 11 to 12 cycles
r10_all_miss               375.8 ns     362.5 ns     misses of 10 cycles
=========================  ===========  ===========  ========================

hit_latency still misses the 380 ns aim by 12 ns, and stays under the
400 ns limit. Its packets come with a grant opportunity almost every slot,
so the arrival behind a grant is taken late and its fetch follows the
grant's. The reactive senders make each run's worst packet different, and
the same scenario with intermediate versions of the engine gave 392 to
403 ns.

Relock
------

The receiver note derives the relock time from the training spacing. Behind
frames of 4 kB, training bursts come up to 10.3 us apart. The trainer needs
one burst to find the first, five more for its six probes and one to verify,
and with 2.4 us for clock detection and the gearing sequence the worst case
is 74.3 us against the 100 us limit. The top-level testbench measured 24.5 us
behind 64-byte frames and 43.9 us behind 1 to 4 kB frames.
