Grant scheduler
===============

Each port has one grant scheduler in core_clk. It keeps every sender's
``pending`` and ``queued`` bits and the class its pending count is held in,
the request queue of 4,096 senders, and per class the pending count
``n_c``, the pool and the last cumulative release count. It learns of every
operation that passes the ledger stage from the engine's events, and it asks
the event merge for grants and sweeps. The rules it follows are those of the
credit rules, sections "Grants" and "Releases", and of the reference model,
which it must match bit for bit. Its signals are those of the unit
interfaces note, sections "Ledger stage to scheduler", "Scheduler to engine"
and "Scheduler to event merge", with the cycle timing given below.

The design is split into six files. ``grant_scheduler`` holds the event
handling, the queue, the sweep, the class tables and the pools.
``sched_bitmap`` is a per-sender bitmap, ``sched_ram`` a block RAM with two
read-write ports, ``sched_log`` and ``sched_share`` the two halves of a share
unit, and ``sched_first`` the search for the lowest set bit of a word.

State
-----

=====================  =======================================  ==========================
State                  Organization                             Storage
=====================  =======================================  ==========================
pending bits           65,536 x 1, four lanes                   4 DP16KD
queued bits            65,536 x 1, four lanes                   4 DP16KD
counted class          65,536 x 1 per class bit                 4 DP16KD per bit
request queue          4,096 x 16, head and tail indices        4 DP16KD
sweep window           two bitmap words of pending and queued   256 registers
n_c and n_c - 1        per class, 17 bits each                  LUT RAM
pool size copy         per class, 24 bits                       LUT RAM
pool                   per class, 40 bits, signed bytes         LUT RAM
last release count     per class, 32 bits                       LUT RAM
share, share at n - 1  per class, 10 bits each                  registers
class_pool             per class, 11 bits                       registers
=====================  =======================================  ==========================

With four classes the scheduler takes 20 DP16KD, and with eight classes 24.
The counted class is only read while the sender is pending, so it needs no
clear.

A bitmap is four lanes, and lane ``k`` holds the senders whose two low bits
are ``k``. Each lane is one DP16KD, 16K x 1 on port A and 1K x 16 on port B.
Port A reads and writes one sender's bit, so an arrival needs no
read-modify-write. Port B reads the word of 64 senders ``64w`` to ``64w +
63`` in one cycle, 16 bits from each lane.

Class state lives in LUT RAM or in registers written from shared buses,
and the arithmetic is shared between classes. Going from four to eight
classes adds one counted-class RAM and the wider tables.

Event handling
--------------

Events come at most every 2 cycles. Each is applied in the cycle after
``event_valid`` (the update), and everything that the next event or the next
request reads is current two cycles after ``event_valid``. Cycle E below is
the cycle in which ``event_valid`` is high.

=====  =====================================================================
Cycle  Work
=====  =====================================================================
E      The sender's pending, queued and counted-class bits are read at
       ``event_sender``, and the queue entry behind the head is read. The
       event unit takes the count of ``event_class`` and forms its shift
       terms. The pool change and the room below pool_size are formed. The
       sweep search result is registered. An arrival of the head sets
       ``grant_pending``.
E+1    Update. Bits arrive from the RAMs and are written back. The queue is
       pushed and popped, and the head, depth, unqueued count and sweep
       pointer change. The count and share of the arrival's class are
       written, and the share of a class that a move leaves. The pool and
       ``class_pool`` of the event's class are written.
E+2    The count of a class that a move leaves is written, and forwarded to
       the event unit in this cycle. The second share unit renews the share
       at ``n - 1`` of a class that lost a sender. The new head's pending bit
       is read when the head came from the queue RAM.
=====  =====================================================================

============================  ================================================
Output                        Current from
============================  ================================================
class_share, class_pool       E+2
grant_pending                 E+1 after an arrival of the head, E+2 after a
                              head pushed into an empty queue, E+3 after a
                              head taken from the queue RAM
queue_depth, unqueued_count   E+2
sched_valid                   E+2 at the earliest after a grant or sweep event
============================  ================================================

Note that the unit interfaces note asks for ``class_share`` and
``class_pool`` to be current at the next ledger stage, which can be E+1. The
pending bit and counted class of ``event_sender`` come from block RAM a cycle
after ``event_valid``, so a change of ``n_c`` is known only in E+1. The
engine must therefore take ``class_share`` and ``class_pool`` two cycles or
more after the previous event. We made the pool follow the same timing,
which gives its add and cap a full cycle.

Events by kind:

==========  ==================================================================
Kind        Effect
==========  ==================================================================
arrival     If ``event_judged``: a pending sender whose counted class differs
            from ``event_class`` moves its count there. Then
            ``event_request`` sets ``pending``, counts a new sender in
            ``event_class`` and pushes it if it is not queued and the queue
            has room, and ``event_withdraw`` clears ``pending`` and
            uncounts it. In every case ``event_unsolicited`` bytes leave the
            pool of ``event_class``, with no lower cap.
cancel      ``event_unsolicited`` bytes return to the pool of ``event_class``,
            capped at its pool_size. Nothing happens when it is zero.
grant       The head is popped. PASS clears its ``queued`` bit. NEW, RESEND
            and WAIT push it back at the tail, and NEW takes ``64 x
            event_units`` from the pool of ``event_class`` and gives back
            ``event_discarded``, capped. Then the sweep runs if senders are
            unqueued and the queue has room. The grant is then no longer in
            flight.
sweep       The sweep alone, under the same condition.
release     The pool of ``event_class`` gains ``event_count`` less the last
            count, modulo 2^32, capped, and the count is kept.
==========  ==================================================================

Class bits above the table index alias lower classes. ``event_old_class`` is
not used, because a cancel or an uncorrectable ECC error can leave the
ledger's class different from the class the count is held in.

Sweep
-----

The sweep examines the 64 senders from its pointer, which span the window
word ``pointer / 64`` from bit ``pointer mod 64`` up and the next word below
that bit. Both words of pending and queued bits are kept in registers, so
the search for the first pending sender that is not queued is two 64-bit
searches on registers, done in every cycle and used in the update of a grant
or sweep. The swept sender is pushed behind a requeued head, its queued bit
is set through port B, and the pointer moves to the sender after it, or on
by 64 if none was found.

Every port A write to a window word is also made in the registers. When the
pointer leaves the window, the next word slides into the first slot and the
missing words are read through port B, 2 cycles each. A port A write to the
same word in the cycle of that read spoils it, and the read runs again. No
grant or sweep is requested until the window is complete, so a sweep never
waits for it.

A head cleared by PASS in the same lane word as the swept sender is written
through port B with it, so that the two ports never write one RAM word in
one cycle.

In our runs the sweep was never requested alone. The sweep that follows
each grant found the unqueued senders before the queue ran empty.

Shares and pools
----------------

The share of class c is ``min(1,023, (pool_size_c / 64) >>
ceil(log2(max(1, n_c))))``. With ``m`` the highest set bit of ``n``,
``ceil(log2(x))`` for ``x`` in ``n - 1``, ``n``, ``n + 1`` is ``m`` or ``m +
1``, so one shift by ``m`` and a shift by one more give all three shares.
The event unit forms them for the arrival's class: the highest bit in E, the
shift in E+1, so the update only chooses. The class that a move leaves is
known only in E+1, so each class keeps its share at ``n - 1`` in a
register, and the second unit renews it in E+2 after every decrement.

The pool is 40 bits signed. A loss that would take it below -2^39 holds it
there, which the model does not do. At the port's 600 MB/s that needs more
than 900 s of metered bytes with no release. The cap compares the change
with the room below pool_size, formed in E beside the change, so the add and
the compare run side by side in E+1. ``class_pool`` is ``floor(pool / 64)``
limited to 0 to 1,024.

A change of ``cfg_pool_size`` is found by comparing each class's size with
a registered copy. The changed class is refreshed through the event unit in
a cycle without events: its share, its share at ``n - 1`` and its size copy
for the cap. ``class_share`` follows a change from the third cycle after it
when no event is being applied, and up to two cycles later otherwise. The
event merge applies a write only while the engine is empty, and the first
operation after it reaches the ledger stage at least 6 cycles later. The
pool itself does not change with pool_size.

Issue
-----

``sched_valid`` is high when all of these hold:

- The clear after reset is over.
- No grant or sweep is in flight. One is in flight from ``sched_ready``
  until the update of its event.
- ``frozen`` is low and ``grant_room`` is high.
- At least 20 cycles have passed since a grant event with
  ``event_uncached``, so the first request can be in cycle E+21.
- The sweep window is complete.
- The queue holds a sender, for a grant to the head (``sched_sender``). Or
  the queue is empty, senders are unqueued, ``engine_idle`` is high and no
  event is in its cycle E or E+1, for a sweep.

``sched_sweep`` is high when the queue is empty. ``sched_valid`` can fall
before it is taken, when ``frozen`` rises, ``grant_room`` falls, or for a
sweep when an event comes or the engine takes an operation. The head
named by a grant stays the head until its event, because only grants and
sweeps pop the queue and one is in flight at a time.

Reset
-----

``reset`` is synchronous. For 1,024 cycles after it the scheduler clears the
pending and queued bitmaps through port B, ignores events and requests
nothing. In the same period it zeroes the counts and loads every pool with
its pool_size and every last release count with zero. The engine takes no
operation for the first 1,024 cycles after reset either.

Interface
---------

=========================  ===  ===============================================
Signal                     Dir  Meaning
=========================  ===  ===============================================
clk                        in   core_clk
reset                      in   synchronous reset
event_*                    in   as "Ledger stage to scheduler", at most one
                                every 2 cycles
grant_pending              out  pending bit of the head
class_share[11C-1:0]       out  per class, as "Scheduler to engine", class 0
                                in the low bits
class_pool[11C-1:0]        out  per class, as "Scheduler to engine"
sched_valid                out  a grant or sweep is requested
sched_ready                in   the merge takes it
sched_sweep                out  a sweep rather than a grant
sched_sender[15:0]         out  the head, for a grant
frozen                     in   port frozen, synchronized
grant_room                 in   the grant FIFO has room for one more
engine_idle                in   no operation in the engine
cfg_pool_size[24C-1:0]     in   per class, bytes
queue_depth[12:0]          out  senders in the queue, 0 to 4,096
unqueued_count[16:0]       out  pending senders not queued
=========================  ===  ===============================================

C is the parameter ``CLASSES`` (4, or 8 for the upgrade).

Results
-------

Out of context on the LFE5U-85F, speed 8: Yosys ``synth_ecp5 -nowidelut``,
then nextpnr-ecp5 with the static placer at 100 MHz on seeds 1 to 3.

=====================  ==============  ==============
Figure                 4 classes       8 classes
=====================  ==============  ==============
LUT4 (Yosys)           3,378           3,681
CCU2C (Yosys)          206             206
TRELLIS_COMB (placed)  4,146           4,449
TRELLIS_FF             1,018           1,251
LUT RAM (DPR16X4)      44              44
DP16KD                 20              24
MULT18X18D             0               0
Fmax, seeds 1, 2, 3    76.6, 84.6,     80.2, 72.8,
                       79.9 MHz        77.6 MHz
=====================  ==============  ==============

Going to eight classes adds 7.3% of the placed logic cells and 9.0% of the
LUT4s. Every run meets the 75 MHz core clock except seed 2 with eight
classes, and none meets the 100 MHz we aimed at. Every worst path starts at
a DP16KD read, whose clock-to-output is 4.26 ns in nextpnr's model, and ends
in the update that must finish in E+1 to keep the outputs current by E+2.
Most of the rest is routing.

The architecture estimate was 4,500 LUTs, 8 block RAMs and 12 multipliers
per scheduler. The pending, queued and counted-class bits of 65,536 senders
are 256 Kbit, which alone fill 16 DP16KD, so the scheduler needs 20 of them.
The shares need no multiplier.
