Grant scheduler
===============

Each port has one grant scheduler in core_clk. It keeps every sender's
``pending`` and ``queued`` bits and the class its pending count is held in,
the request queue of 4,096 senders, and per class the pending count
``n_c``, the pool and the last cumulative release count. It learns of every
operation that passes the ledger stage from the engine's events, which the
engine announces a cycle ahead, and it asks the event merge for grants and
sweeps. The rules it follows are those of the credit rules, sections
"Grants" and "Releases", and of the reference model, which it must match
bit for bit. Its signals are those of the unit interfaces note, sections
"Ledger stage to scheduler", "Scheduler to engine" and "Scheduler to event
merge", with the early inputs and the cycle timing given below.

The design is split into six files. ``grant_scheduler`` holds the event
handling, the queue, the sweep, the class state and the pools.
``sched_bitmap`` is a per-sender bitmap with a bit port and a word port,
``sched_lanes`` a per-sender field on one port, ``sched_ram`` a block RAM
with two read-write ports, ``sched_step`` the step of one class's state by
one sender, and ``sched_first`` the search for the lowest set bit of a word.

State
-----

=====================  =======================================  ==========================
State                  Organization                             Storage
=====================  =======================================  ==========================
pending bits           65,536 x 1, four lanes                   4 DP16KD
queued bits            65,536 x 1, four lanes                   4 DP16KD
counted class          65,536 x 1 per class bit, four lanes     4 DP16KD per bit
request queue          4,096 x 16, head and tail indices        4 DP16KD
sweep window           two bitmap words of pending and queued   256 registers
class table            per class: n, shift, spans, base,        LUT RAM, three read ports
                       flags, share at n + 1
share, share at n - 1  per class, 10 bits each                  registers
pool, release count    per class, 40 and 32 bits                LUT RAM
class_pool             per class, 11 bits                       registers
size copy              per class, pool_size / 64 at the last    registers
                       refresh
=====================  =======================================  ==========================

With four classes the scheduler takes 20 DP16KD, and with eight classes 24.
The counted class is only read while the sender is pending, so it needs no
clear.

A bitmap is four lanes, and lane ``k`` holds the senders whose two low bits
are ``k``. Each lane is one DP16KD, 16K x 1 on port A and 1K x 16 on port B.
Port B reads the word of 64 senders ``64w`` to ``64w + 63`` in one cycle, 16
bits from each lane. On port A the lanes that are not addressed reset their
read register, so a sender's bit is the OR of the four lanes and needs no
multiplexer behind the RAM. The counted class uses the same lanes.

Event timing
------------

The engine shows the kind and sender of each event in the cycle before the
event (the early cycle), at its ledger stage. The scheduler starts the reads
of the sender's bits there, so the bits arrive with the event and every
output that the event changes is current in the cycle after it. Cycle E
below is the cycle in which ``event_valid`` is high.

=====  =====================================================================
Cycle  Work
=====  =====================================================================
E-1    Port A of the pending, queued and counted-class RAMs reads at
       ``early_sender``. The queue RAM reads the entry behind the head, as
       it does in every cycle without a push. The kind is registered.
E      The bits arrive. The event is applied at the end of the cycle: the
       bitmap writes, pushes and pops, the head, depth, unqueued count,
       sweep window and pointer, the share registers of the classes whose
       count changes, the pool and ``class_pool``. A grant reads the new
       head's pending bit.
E+1    The step units renew the class state and the shares at n + 1 and
       n - 1 of the classes whose count changed. The own class goes into the
       class table here, the class that a move leaves in E+2.
       ``grant_pending`` takes the new head's pending bit.
=====  =====================================================================

============================  ================================================
Output                        Current from
============================  ================================================
class_share, class_pool       E+1
queue_depth, unqueued_count   E+1
grant_pending                 E+1 after an arrival of the head or a push into
                              an empty queue, E+2 after a head taken from the
                              queue RAM
sched_valid                   E+1 at the earliest after a grant or sweep event
============================  ================================================

A grant taken in E+1 reaches the ledger stage in E+2 at the earliest,
because the merge registers it, so it sees the pending bit of a head taken
from the queue RAM.

The engine must keep to these rules:

- ``early_valid`` is high in exactly the cycle before each ``event_valid``,
  and ``early_kind`` and ``early_sender`` are the event's kind and sender.
  The kind is taken from ``early_kind``, and ``event_kind`` is not used.
- Events come at most every 2 cycles, so an early cycle never holds an
  event.
- ``early_valid`` is high only while ``early_ready`` is high. An event is
  applied only if both were high in its early cycle (see "Reset").

The RAM outputs cannot be registered before use. Their address is taken at
the end of the early cycle, so the data is present in E and could only be
registered at the end of E, the edge at which the outputs must change.
Instead every write that an event makes is formed from the event alone, and
the bits from the RAMs decide only what is counted: the queue push, the
unqueued count and the class moves. Behind the RAMs there is the lane OR and
two or three LUT levels to the enables, and no worst path in our runs starts
at a block RAM. The terms from the event are kept as nets, because the
mapper takes every input as early and would otherwise place the late RAM
bits deepest.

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
searches on registers, done in every cycle. A grant or sweep event has no
event in the cycle before it, so the result registered there is current.
The swept sender is pushed behind a requeued head, its queued bit is set
through port B, and the pointer moves to the sender after it, or on by 64 if
none was found.

Every port A write to a window word is also made in the registers. When the
pointer leaves the window, the next word slides into the first slot and the
missing words are read through port B, 2 cycles each. A port A write to the
same word in the cycle of that read spoils it, and the read runs again. No
grant or sweep is requested until the window is complete, so a sweep never
waits for it. Whether the window slides or reloads follows from the search
(found in which word, at bit 63 or not), not from the pointer's sum.

A head cleared by PASS in the same lane word as the swept sender is written
through port B with it, so that the two ports never write one RAM word in
one cycle.

Shares
------

The share of class c is ``min(1,023, (pool_size_c / 64) >>
ceil(log2(max(1, n_c))))``. A step of n by one moves the shift ``k =
ceil(log2(max(1, n)))`` by at most one, so each class keeps its pool size in
units shifted by k and by k - 1, and a step only shifts these by one bit.
No step needs a barrel shifter. The shift grows at n + 1 when n is a power
of two, and shrinks at n - 1 when n - 1 is one. Flags for these cases are
kept with the count, and those for the next step come from bit patterns of
n, so they do not wait for the count's carry chain.

In the event cycle the share register of each changed class takes its share
at n + 1 or n - 1, and which of the two is known from the event alone. Only
the event's own class can rise, so its share at n + 1 is read from the
class table by ``event_class``. A class that a move leaves can be any
class, so every class keeps its share at n - 1 in a register. In E+1 two
step units renew the state of the own class and of the left class, which
are never the same. The table has one write port, so the left class is
written in E+2, and an event of that class in E+2 takes its share at n + 1
from the step.

Pools
-----

The pool change is formed and added in the event cycle, and ``class_pool``
is ``floor(pool / 64)`` limited to 0 to 1,024. The cap compares pool +
change with pool_size through a carry-save layer and a carry chain beside
the sum, and it reads ``cfg_pool_size`` itself, so a change of pool_size
caps the next event of its class. The pool is 40 bits signed. A loss that
would take it below -2^39 holds it there, which the model does not do. At
the port's 600 MB/s that needs more than 900 s of metered bytes with no
release.

pool_size changes
-----------------

A change of ``cfg_pool_size`` is found by comparing each class's
pool_size / 64 with a copy. The changed class's spans are shifted again from
the new size at the class's present shift (the capture) and written, with
its shares, in the first later cycle that has the table port free and no
event (the commit). A step of that class in between makes the shift stale,
so the capture is dropped and taken again. One class is refreshed at a
time. Its size is taken through the cap's selection in a cycle without an
event.

- With the engine idle a class's shares follow its pool_size from the
  fourth cycle after the change. Each further class changed at once adds
  about 4 cycles.
- ``sched_valid`` stays low from the cycle after the change until every
  class is refreshed, so no grant requested meanwhile sees an old share.
- A grant that the merge takes in the cycle where it applies the write is
  not held, and reaches the ledger stage 6 cycles after the change. It sees
  a current share if its class is the first one refreshed. With more than
  one class changed in one write, a later class can give it the old share.

Issue
-----

``sched_valid`` is high when all of these hold:

- ``early_ready`` is high, so reset and the clear after it are over.
- No grant or sweep is in flight. One is in flight from ``sched_ready``
  until its event.
- ``frozen`` is low and ``grant_room`` is high.
- At least 20 cycles have passed since a grant event with
  ``event_uncached``, so the first request can be in cycle E+21.
- The sweep window is complete and no class's shares are being refreshed.
- The queue holds a sender, for a grant to the head (``sched_sender``). Or
  the queue is empty, senders are unqueued, ``engine_idle`` is high and no
  event is in its cycle E, for a sweep.

``sched_sweep`` is high when the queue is empty. ``sched_valid`` can fall
before it is taken, when ``frozen`` rises, ``grant_room`` falls, or for a
sweep when an event comes or the engine takes an operation. The head named
by a grant stays the head until its event, because only grants and sweeps
pop the queue and one is in flight at a time.

Reset
-----

``reset`` is synchronous. For 1,024 cycles after it falls the scheduler
clears the pending and queued bitmaps through port B and requests nothing.
``early_ready`` is low while ``reset`` is high and during the clear, and it
rises in the 1,025th cycle after the last reset cycle. The first event can
have its early cycle there and its ``event_valid`` in the cycle after.

An event whose early cycle has ``early_ready`` low is ignored. That holds
for an event offered in reset, in the clear, and in the clear's last cycle
with its ``event_valid`` in the first cycle with ``early_ready`` high. It
changes no bit, queue entry, count, pool or output. Its ``event_valid``
only holds off the share refresh for a cycle, which still ends well inside
the clear. ``sched_valid`` is low while ``early_ready`` is low, so the merge
cannot take a grant or sweep then.

In the port the engine never offers such an event, so ``early_ready`` is
left unconnected there. Both units take the same ``reset``. The engine's
directory sweep also runs for 1,024 cycles after reset, and its
``op_ready`` stays low until the sweep is over and ``init_done`` is high::

    wire init_ok = !sweeping && init_done;
    assign op_ready = !rst && init_ok && !accepted_last && !slot_valid[tail] && !fetch_full && !front_busy;

Its ``early_valid`` is a pipeline register behind the accept, so the first
early cycle after reset comes after ``early_ready`` has risen. In
simulation the scheduler stops with ``$fatal`` at an event offered while
``early_ready`` is low outside reset. Defining ``SCHEDULER_CLEAR_EVENTS``
removes this check, for the unit test that offers such events on purpose.

In the clear's first cycles the class table is set up, and every class is
then refreshed in turn, which loads its pool with its pool_size and its
release count with zero. ``class_share`` and ``class_pool`` are zero until
their class is refreshed, and all of them are right from cycle 5C after
reset (C the number of classes).

Interface
---------

=========================  ===  ===============================================
Signal                     Dir  Meaning
=========================  ===  ===============================================
clk                        in   core_clk
reset                      in   synchronous reset
early_valid                in   an event comes in the next cycle
early_kind[2:0]            in   its kind, as ``op_kind``
early_sender[15:0]         in   its sender
early_ready                out  events are taken, low in reset and the
                                clear after it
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
then nextpnr-ecp5 with the static placer at 100 MHz on seeds 1 to 3. The
earlier design updated its outputs in E+1 from block RAM reads started in E,
so they were current only in E+2.

=====================  ==============  ==============  ==============  ==============
Figure                 Earlier, 4      Earlier, 8      Now, 4          Now, 8
=====================  ==============  ==============  ==============  ==============
LUT4 (Yosys)           3,378           3,681           3,693           3,998
CCU2C (Yosys)          206             206             185             185
TRELLIS_COMB (placed)  4,146           4,449           4,601           4,906
TRELLIS_FF             1,018           1,251           826             1,041
LUT RAM (DPR16X4)      44              44              72              72
DP16KD                 20              24              20              24
MULT18X18D             0               0               0               0
Fmax, seeds 1, 2, 3    76.6, 84.6,     80.2, 72.8,     104.6, 104.5,   102.8, 98.3,
                       79.9 MHz        77.6 MHz        100.3 MHz       101.0 MHz
=====================  ==============  ==============  ==============  ==============

Going to eight classes adds 8.3% of the LUT4s and 6.6% of the placed logic
cells. Five of the six runs meet 100 MHz, and eight classes on seed 2 reach
98.3 MHz. The worst path of every run starts at a register, the share
refresh's pick or the registered event kind, and ends in the pool update:
the class's pool_size or the change, the carry-save layer and carry chain of
the cap, and the new pool or ``class_pool``. No worst path starts at a block
RAM any more.

Out-of-context timing does not time paths from the module's inputs. With
every input and output registered in a wrapper, the worst path is a release
(``event_class`` to the release count in LUT RAM, the subtraction, the cap
and the new pool), at 96.2, 91.4 and 93.5 MHz with four classes and 90.2,
90.8 and 91.5 MHz with eight. That is above the 75 MHz core clock, but below
the 100 MHz we aimed at.

The figures move with small changes of the source. Versions with the same
logic and another order of statements gave between 8.3% and 11.6% more
LUT4s for eight classes, and Fmax between 96 and 108 MHz for one seed.

With ``early_ready`` added, four classes gave 98.8, 101.6 and 108.8 MHz
on seeds 1 to 3, with 3,603 LUT4 and 826 flip-flops. The source just
before, run with the same commands, gave 104.9, 107.0 and 98.9 MHz and
3,604 LUT4, so the change is within the spread between seeds. The worst
path of seed 1 is again the refresh's pick through the cap's carry chain
into the pool. Eight classes were not run again.

The architecture estimate was 4,500 LUTs, 8 block RAMs and 12 multipliers
per scheduler. The pending, queued and counted-class bits of 65,536 senders
are 256 Kbit, which alone fill 16 DP16KD, so the scheduler needs 20 of them.
The shares need no multiplier.

Verification
------------

The unit testbench drives ``early_*`` a cycle before each event and checks
the outputs at the contract timing (``SCHEDULER_DELAY=1``). ``class_share``,
``class_pool``, ``queue_depth`` and ``unqueued_count`` are compared with the
reference model, ``grant_pending`` at each grant's ledger stage, and
``early_ready`` in every cycle with the 1,024-cycle clear. The bench also
checks the request rules, and it fails if it would itself offer an event
while ``early_ready`` is low, other than the strays of ``reset_clear``.

The three reset runs differ in what they do around each reset:

=============  ==========================================  ===================================
Run            Stimulus                                    Checked
=============  ==========================================  ===================================
reset          three resets in mid-traffic, first event    outputs against the model
               2,048 cycles after each
reset_first    as ``reset``, but the first event after     the event is taken: in its E+1
               each reset, the one at the start too, has   ``queue_depth`` and
               its early cycle in the first cycle with     ``unqueued_count`` match the model,
               ``early_ready`` high                        whose queue it must have changed
reset_clear    as ``reset_first`` with the first event a   no stray is applied: the queue,
               cycle later, and strays: events whose       ``unqueued_count`` and
               fields would change the state, offered in   ``grant_pending`` stay zero in the
               the cycle where a reset is asserted, in     clear, and later outputs match a
               its last cycle, in the clear's last cycle   model that never saw them
               and at random in the clear, built without
               the RTL check
=============  ==========================================  ===================================

A reset that falls in the clear of the one before is counted, and no first
event is required for the earlier one. ``reset_first`` and ``reset_clear``
fail unless every other reset had its first event checked, and
``reset_clear`` unless every clear had its stray in the last cycle. A
further run of ``reset_clear`` with the RTL check on must stop with the
scheduler's message.

With ``SCHEDULER_SETTLE=1024`` all 15 runs and the check run pass, and with
``SCHEDULER_SETTLE=24``, so that outputs are also checked 24 cycles after
every reset and register write, they pass as well. The planted faults of
``run.sh --faults`` are caught as follows:

=========================  ====================================================
Fault                      Runs that fail
=========================  ====================================================
withdrawals_lost           all 15
frozen_ignored             all 15
release_wrong_class        all 15
uncached_not_reported      all 15
reference_divides          all 15
clear_events_taken         ``reset_clear`` (in the clear ``queue_depth`` is 1)
first_event_dropped        ``reset_first`` (first event after the reset not
                           taken)
=========================  ====================================================

An ``early_ready`` that rises a cycle early, planted by hand, fails all 15
runs at the ``early_ready`` check. With the earlier 12 runs, planted faults
(reads at ``event_sender`` instead of ``early_sender``, ``class_pool`` a
cycle late, the own class's share chosen the wrong way) failed all 12. The
fault with ``class_pool`` a cycle late passed 11 runs when outputs were
checked a cycle later, so the check at E+1 is what catches it.
