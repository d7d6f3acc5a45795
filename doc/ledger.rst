Ledger engine
=============

Each port has its own ledger engine in core_clk. It takes one operation at
most every second cycle, keeps up to four of them in flight, and decides
them strictly in order at its ledger stage. The stages before it only find
where the newest copy of the sender's ledger and reorder window lives. The
ledger stage itself is three cycles (``src``, ``tst``, ``upd``), and an
operation enters ``src`` while the one ahead of it is in ``upd``, so the
stage still takes one operation every two cycles.

The engine holds, per way of its 4,096-entry cache, the ledger, the 64-bit
reorder window and the window's ``hole_stamp``. It judges arrivals by the
window, credit and meter steps of the credit rules, decides grants, and
reports every operation to the scheduler and the class meters.

Pipeline
--------

An operation is taken into a slot of the operation table in cycle 0. A
release or a sweep goes straight to ``src``. Every other operation moves
through the stages below. The front stages (``acc`` to ``dir``) wait only in
stage 3, for the pin of a way (see "Victim choice"). The ledger stage waits
for its data.

=====  =======  ==============================================================
Cycle  Stage    Work
=====  =======  ==============================================================
0      acc      Operation written into the next slot. The set index addresses
                the directory, way, window and horizon RAMs. Sender and set
                are compared with every slot in use, which gives the
                older-operation masks. Arrivals and grants queue their fetch,
                which is offered to the SRAM controller at once when no
                older fetch waits.
1      ram      RAM words and the directory syndrome registered, and the two
                partial products of the age tick. Stamp less hole timeout,
                and whether the set's horizon is near the stamp.
2      tag      Directory word corrected and replaced by a newer directory
                write of the same set (``dw1``, ``dw2``). Tags compared, the
                lowest invalid way found, the youngest older operation on the
                sender and on each way found. Pins of the ways no older
                operation holds, from the RAM words.
3      way      Hit way or victim taken, with the pins of the ways older
                operations hold, scanned from the pseudo-LRU way (see
                "Victim choice"). New directory word
                (install, pseudo-LRU) into ``dw1``. The way the operation
                holds is written into its slot for younger lookups. The hole
                horizon of the set moved by an arrival miss.
4      dir      Directory and horizon words written. Way word checked and
                corrected and the window scanned into the slot. The slot is
                ready for the ledger stage.
5      src      Oldest ready slot takes its ledger and window by the
                newest-copy order and, on an install, the victim's. The meter
                tokens of an arrival are taken.
6      tst      Window offset, duplicate test, epoch, credit and meter tests
                of an arrival, and grant eligibility. A dirty or expired
                victim is pushed to the write-back queue. Snapshot of an
                arrival.
7      upd      Credit, window and grant rules. Result kept in the slot.
8      wr       Fate, grant, meter commit or restore, and the event to the
                scheduler presented. Way and window RAMs written. A ledger
                with no way is pushed to the write-back queue. Slot freed.
=====  =======  ==============================================================

``src`` takes an operation when ``tst`` is empty, so operations pass ``src``
every second cycle while the one ahead is in ``upd``. An operation that
takes its ledger or its victim from the operation in ``upd`` waits one cycle
for that result, so two operations on one sender pass the ledger stage three
cycles apart.

Operations
----------

==========  ==========================================================
Kind        Work
==========  ==========================================================
arrival     Lookup, install or the all-holes path, fetch, rules, fate
cancel      Lookup without install, restores the newest arrival
grant       Lookup without install and without pseudo-LRU, fetch, grant
            rules; a miss writes its ledger straight back
good end    Closes the newest arrival at accept, takes no slot
release     Slot only: no lookup, fetch or write; passes to the scheduler
sweep       As a release
==========  ==========================================================

A release and a sweep carry no sender, so they are never in an older
operation mask and never forwarded from.

Newest copy
-----------

In ``src`` the operation takes its sender's ledger from the first of these
that applies:

1. Cancel. The snapshot of the newest arrival.
2. Pipeline. The result of the youngest older operation on the same sender
   that was in a slot at the operation's ``acc``. Its way write may come after
   our RAM read, so the RAM copy cannot be trusted.
3. Cache. The way word of the hit, read in ``acc``.
4. Write-back queue. The youngest entry for the sender.
5. Fetch. The fetched ledger, or the written ledger that replaced it (see
   "Write-back queue and written copies"). ``src`` waits for it.

The window and ``hole_stamp`` follow the ledger: from the older result when
the operation hits, from the way word on a hit without a forward, and empty
on an install, the all-holes path and a grant miss, because an uncached
sender has no window.

Every operation produces the sender's full ledger and window, including
cancels and operations that change nothing, so the youngest older operation
on a sender always holds its newest value. The write-back queue is always at
least as new as the SRAM, because the SRAM is written only from it and in its
order.

The victim's ledger and window are found the same way. If an older operation
that was in flight at our ``acc`` holds the victim way, the youngest such
operation's result is the victim's copy. Otherwise the words read in ``acc``
are current.

We do not lock a victim way from its choice to its install. Pseudo-LRU can
name a way that an older operation still holds, and the reference model,
which keeps the same directory, evicts it there. Forwarding the older result
gives the model's choice.

Reorder tracker
---------------

Each way has a 96-bit window word beside its way word: the window in bits
63:0 (bit ``i`` is ``next_seq + i``) and ``hole_stamp`` in bits 95:64. It is
read with the set in ``acc`` and written with the way in ``wr``.

The window step, the marks of delivered packets, the shift on in-order
delivery and the hole stamp follow the credit rules. The ``tst`` and ``upd``
logic makes every candidate at once and picks at the end:

- ``tst`` takes the offset ``q - next_seq`` for a plain, an expired and a
  resynchronized ledger, and tests the window bit of the plain offset, whose
  low six bits come from a short subtraction.
- ``upd`` builds the result as if the packet were judged and picks the
  dropped result last when it was a duplicate.
- The highest set bit, the run of delivered numbers from ``next_seq`` and the
  hole flag of each window are known before ``src``. The highest bit of a
  result follows from the rules without a scan (down by the run on a shift,
  up to the new bit on a mark), and the run is scanned from the result
  register in parallel with the multiplexers of ``src``.

Holes expire lazily. An operation that reads a way with a hole expires it
at its own stamp, and a victim with a hole is chosen only when that hole has
expired, so its write-back carries the expiry (``next_seq`` past the highest
set bit) and the entry counts as dirty.

The rules expire every way of a set at each arrival miss, and a lazy expiry
agrees with that only while the hole timeout stays the same. A timeout raised
in traffic would keep holes that an earlier miss expired. Each set therefore
keeps a hole horizon in its own RAM word: the largest ``stamp -
hole_timeout`` of its arrival misses, written in ``dir``. A hole whose stamp
is not above the set's horizon counts as expired. The RAM word is enough,
because a miss still in flight used the reader's own timeout, and the
reader's age test already covers it. A horizon 2^25 cycles or more behind the
reader is ignored, which keeps the signed compare valid across the stamp
wrap, and a horizon that old covers no hole that the age test leaves.

Every age test of an operation (the pins of stages 2 and 3, the expiry of
its way in ``dir`` and of a forwarded result in ``src``) has the same form.
A hole stamped ``H`` is live at the operation's stamp ``S`` while ``H`` lies
in ``(S - hole_timeout, S]`` on the stamp circle and the horizon does not
cover it. Stage 1 registers ``S - hole_timeout``, whether that subtraction
wrapped, and whether the set's horizon is valid and near ``S``, so each test
is three compares side by side with no subtraction in front.

Victim choice
-------------

The victim is the lowest invalid way. In a full set it is the way that
pseudo-LRU names if unpinned, else the first unpinned way after it. A way is
pinned when its window has a hole that has not expired at the arrival's
stamp. With every way pinned the arrival takes the all-holes path: it is
judged without an install, its ledger comes and goes straight to SRAM, and an
in-window packet that is forwarded sets ``next_seq`` to ``q + 1``.

The pin of a way that an older operation still holds is only known once that
operation has passed ``upd``. Stage 3 therefore holds a full-set miss while
its scan meets such a way before an unpinned one. For the operation that
enters or stays in stage 3, each way's pin and whether it is still unknown
are registered a cycle ahead. Stage 3 scans those registers from every way
and the pseudo-LRU way, kept as one bit per way, picks one scan at the end.
A result that changes in the cycle of that register is taken a cycle later,
so a hold can last one cycle longer than the wait itself. The word
multiplexers of stage 3 take the way from their own copy of the scan, which
differs from the directory's only when every way is pinned and nothing is
installed, to keep their fanout off the directory word.

While stage 3 holds, the RAM read port rereads the held operation's set, so
that its way words, which stage 2 overwrites for the operation behind it, are
current when it leaves. A hold blocks new operations. The operation behind it
waits in stage 2 and leaves for stage 3 only when stage 3 is empty, so that
the held operation's directory word reaches ``dw1`` first.

Grants
------

A grant serves the sender that the scheduler named and looks up like an
arrival, but never installs and never touches pseudo-LRU. A hit rewrites its
way and window. A miss fetches at accept and writes the ledger straight back,
like the all-holes path. The engine notes at accept whether the grant's
sender is the sender of the port's open packet, that is of an arrival not
yet closed by a good end or a cancel.

In ``tst`` the grant's eligibility (``seen``, three age ticks since
``seen_tick``, no open packet) and ``2^grant_level`` are taken from the
ledger. In ``upd``, ``grant_pending``, ``class_share`` and ``class_pool`` of the
ledger's class are read, because the scheduler updates them one cycle after
each event:

==========  ============================================================
Outcome     Condition and effect
==========  ============================================================
PASS        ``grant_pending`` low; nothing is read, written or reported
NEW         eligible and ``G = min(2^grant_level, share)`` above zero and
            at most the pool; epoch + 1, ``credit_cur`` = 64 G
RESEND      not eligible; epoch E, ``max(1, credit_cur / 64)`` units
WAIT        eligible, but G is zero or above the pool; ledger unchanged
==========  ============================================================

A grant that is not a PASS applies the hole expiry of a cached sender, and
an uncached sender's ledger is written back in every case but PASS. The
fetched copy's ECC event is reported with the grant's event. A PASS keeps
the fetched error with its result, so that the next operation that takes the
result reports it, as the rules read that copy only then.

Meter and scheduler
-------------------

The engine shows the meter the class and stamp of the oldest arrival that
has not passed ``src`` (``meter_class``, ``meter_stamp``), picked for both
outcomes of ``src`` and selected last. An arrival passes ``src`` only with
``meter_current`` high, no commit or restore in that cycle or the one before,
and no arrival or cancel in ``upd`` whose commit or restore is still to come.
Its ``meter_tokens`` are taken in ``src``.

``tst`` tests ``256 u <= tokens`` as ``L <= credit + floor(tokens / 256)`` for
each epoch. In ``wr`` the engine commits the refilled tokens, less ``256 u``
when metered, for every arrival that reached the meter test, and restores
``256 u`` on the cancel of a metered arrival.

The scheduler sees every operation one cycle after ``upd``, on the ``event_*``
outputs of the unit interfaces. ``event_class`` is the packet class of an
arrival, the ledger class of a grant, the release class, and for a cancel the
class of the cancelled arrival, whose pool gets its bytes back.

Fate latency
------------

Cycles from the accept of the operation to ``fate_valid``, measured by the
unit testbench with an 8-cycle fetch that the controller takes at once.

==============================  =========  ================================
Case                            Cycles     Note
==============================  =========  ================================
Hit                             8          ``dir`` in 4, ``src`` in 5
Miss                            11         fetch taken at accept, data in
                                           8, ``src`` in 8
Miss 2 cycles behind a miss     12         ``src`` waits for ``tst``
Hit on the sender just ahead    9          from its own accept, 2 behind
Miss on the victim of the       8          written ledger taken at accept
arrival just ahead
==============================  =========  ================================

A returned fetch goes straight into ``src``. The top-level figures, with
the parser, the event merge and the SRAM arbitration between the ports, are
in the latency section of the rates and budgets note.

Rates
-----

A slot is held from ``acc`` to ``wr``, 9 cycles for a hit and 12 for a miss.
Four slots therefore take hits at four per 9 cycles and misses at four per 12
cycles, that is 3.5 and 2.7 operations per minimum packet slot of 8 cycles,
against the 2 that an arrival and a grant need.

The ledger stage passes one operation every two cycles. Two operations on one
sender directly after each other take three. Arrivals pass ``src`` at most
every third cycle, because the meter needs two cycles for the next arrival's
bucket, and every fifth cycle after one that reached the meter test.

Stalls
------

These are all the waits in the engine.

- ``op_ready`` is low in reset, in the cycle after a lookup (arrival,
  matching cancel, grant) was taken, while no slot is free, while the fetch
  table is full, while stage 3 holds a full-set miss or stage 2 waits behind
  stage 3, during the directory sweep after reset (1,024 cycles), and until
  ``init_done``. A good end, a release, a sweep and a dropped cancel use no
  front stage, so the operation after them can be taken in the next cycle.
- Stage 3 holds a full-set miss while its victim depends on the pin of a way
  that an older operation in flight has not yet settled. Stage 2 waits while
  stage 3 is full.
- ``src`` waits while ``tst`` is full, and while it needs the result of the
  operation in ``upd`` (sender or victim forward).
- ``src`` waits while its ledger comes from a fetch that has not returned.
- ``src`` waits while the operation may push to the write-back queue (it
  has a victim, clean or dirty, or no way) and either the queue has no room
  for it after the push made from ``wr`` in this cycle, or the operation in
  ``upd`` has no way. The second keeps a victim push from ``tst`` and a push
  from ``wr`` out of the same cycle. The test ignores whether the victim is
  dirty, so that it does not wait for the victim's forward.
- An arrival waits in ``src`` for the meter as described above.

Before the rule on the operation in ``upd``, a straight push still to come
was not counted, and a victim pushed right behind it could take a fifth
entry over the oldest one. ``queue_room_straight_push`` replays that case.

Bypasses
--------

- ``dw1`` and ``dw2`` hold the last two directory words written, with their
  set, and stage 2 takes the newest one of its set instead of the RAM word.
- The sender forward and the victim forward of ``src``. Both use masks
  captured in ``acc``. A result stays in its slot until the slot's next
  ``upd``.
- The fetch made at accept is offered in the same cycle when no older fetch
  waits, unless the queue offers a write of the same sender in that cycle.
- The returned fetch goes straight into ``src`` when its operation is waiting
  there. It is selected in the last level of the ``src`` multiplexer, because
  its tag arrives late.
- When the controller takes a write, every slot on that sender that wants
  its fetch takes the written ledger in its place, also a slot taken in
  that cycle (see "Write-back queue and written copies").
- Each slot's write-back queue lookup, and whether the queue head is its
  sender, are registered a cycle ahead with that cycle's push and pop taken
  into account. ``src`` keeps its own copy of the lookup, the stamp, the
  horizon and the hole age values of the slot at ``src_ptr``, read in every
  cycle. The copy is a cycle behind after ``src`` passes an operation, which
  does not matter, because ``tst`` is full in that cycle.
- The pins of stage 3 are registered a cycle ahead (see "Victim choice").
- A victim is pushed in ``tst``, so that an operation that passes ``src``
  behind it finds it in the queue. A ledger with no way is pushed in ``wr``;
  only an operation on the same sender can need it, and that one takes the
  result.

A read of a RAM word in the cycle of its write is never used, so the RAMs
are built without collision logic.

Tables
------

Directory word, one per set, 39 bits.

=======  =============  =========================================
Bits     Field          Meaning
=======  =============  =========================================
6:0      way 0          valid (bit 6) and tag ``sender[15:10]``
13:7     way 1          as way 0
20:14    way 2          as way 0
27:21    way 3          as way 0
30:28    plru           tree pseudo-LRU, as the credit rules give it
31       spare          zero
38:32    check          SECDED (39,32)
=======  =============  =========================================

The (39,32) code gives data bit ``i`` the ``i``-th weight-3 column of the seven
check bits in lexical order and check bit ``j`` the column ``1 << j``.

Way word, one per set and way, 74 bits: the ledger (63:0), its SECDED (72,64)
check bits (71:64), and the dirty flag twice (73:72). A mismatch of the two
copies reads as dirty, which costs at most one extra write-back.

Window word, one per set and way, 96 bits: window (63:0) and ``hole_stamp``
(95:64). Horizon word, one per set, 33 bits: valid (32) and the horizon
stamp (31:0), all zero after the reset sweep. Neither has a code.

Operation table, 4 slots, allocated and freed in order.

======================  ===================================================
Field                   Meaning
======================  ===================================================
op fields               kind, sender, class, epoch, seq, length, remaining
                        bytes or release count, stamp, tag, open packet
ready, srcdone          ``dir`` done, ``src`` passed
hit, way, has_way       directory result; ``has_way`` is clear for an
                        operation that writes no way (grant miss, all-holes
                        path, cancel of an all-holes arrival)
all_holes               the arrival found every way pinned
victim, sender          a valid way is evicted, and whose
fwd, slot               sender forward
vfwd, slot              victim forward
age_tick, horizon       age tick of the stamp, hole horizon of the set
low, wraps, near        stamp less hole timeout, whether it wrapped, and
                        whether the horizon is valid and near the stamp
cache, dirty, error     corrected way word (own on a hit, victim on a miss)
cache window            window, hole stamp, hole flag, highest bit, run and
                        expiry of that way
fstate, entry           fetch progress and its fetch table entry
fdata, ferror           returned or written ledger and ``rd_error``
result, dirty           ledger after ``upd``
result window           window, hole stamp, hole flag and highest bit after
                        ``upd``, and an SRAM error left by a passed grant
wbq head                the queue's oldest entry is the slot's sender, a
                        cycle ahead
======================  ===================================================

Fetch table, 8 entries used in order (``fetch_tag`` is the entry number):
slot, sender and a live flag that clears once the slot no longer wants the
data. A slot has at most one live entry, its own. A return for an entry that
is not live is dropped. A hit still sends its fetch.

Write-back queue, 4 entries used in order: sender and ledger. Snapshot
register: ledger, window, hole stamp, hole flag and highest bit of the newest
arrival as ``src`` found it, taken in ``tst``, and whether it was metered, its
unsolicited bytes and class, taken in ``upd``.

Write-back queue and written copies
-----------------------------------

An entry leaves the queue as soon as the controller takes its write. From
then on, a fetch of that sender returns the written ledger, because the
controller never starts a fetch ahead of a write it has already taken for
the same address, while a fetch it took earlier may return an older one.
When the controller takes a write for sender S, every valid slot on S that
wants its fetch (queued, taken or returned) therefore takes the written
ledger as its fetched data, marked clean, and its fetch entry stops being
live, so that the fetch is dropped when it returns. An operation accepted in
that cycle on S takes the written ledger at accept in the same way. A slot
in ``src`` in that cycle does not take its fetch, because the head entry of
the queue is its sender and the queue copy comes first.

The written ledger is exactly what a fetch issued after the write returns,
including its ECC state: the write has just stored clean check bits, and an
error injected into the SRAM afterwards needs an idle engine. The engine
first marked such a fetch void and issued it again, which cost the
operation a second SRAM round trip behind the write (16 engine cycles for a
miss in the evict-contention scenario instead of 8).

We first kept a written entry until every operation on its sender had passed
``src``. The pipeline model shows that this deadlocks
(``retention_until_passed``): an older operation that must push waits for
room, while the kept entry waits for a younger operation behind it.

Cancel and good end
-------------------

A cancel is checked at accept against the newest arrival's sender and tag.
If they differ, or the arrival was already closed, the cancel is dropped and
counted on ``count_dropped``. Otherwise its result is the snapshot: ledger,
window and hole stamp as the arrival found them after the lookup and before
its expiry. It is written into the sender's way, or straight back if the
arrival took the all-holes path, and marked dirty. A metered arrival's bytes
go back to the meter (``meter_restore``) and, through the event, to the pool.
A good end closes the newest arrival at accept and takes no slot.

Age tick
--------

``seen_tick`` and grant eligibility need ``floor(stamp / age_period) mod 8``.
Stage 1 multiplies the two 16-bit halves of the stamp by ``cfg_age_magic`` and
stage 2 adds them. Bits ``cfg_age_shift + 2`` to ``cfg_age_shift`` of the
product are the tick, exact for every 32-bit stamp with the register file's
magic number and shift. This takes four MULT18X18D.

ECC
---

A corrected way word marks its ledger dirty, and an uncorrectable one is
replaced by the default ledger, marked dirty. These are counted when the
word is used. A corrected directory word is written back corrected in
``dir``. An uncorrectable directory word is taken as four invalid ways, which
loses the set's dirty ledgers, and is counted. A fetched ledger with
``rd_error`` 1 is installed dirty, and with ``rd_error`` 2 the default ledger
is installed dirty. Both are reported on the ECC outputs with the fate of
the arrival or the event of the grant that read it.

Ports
-----

The ports of the unit interfaces, plus these.

==========================  ===  ==============================================
Signal                      Dir  Meaning
==========================  ===  ==============================================
clk, rst                    in   core_clk and its reset
backlog                     in   receive FIFO holds a backlog (no effect)
engine_idle                 out  no operation in the engine
fate_class, fate_length     out  with ``fate_valid``: class and length
grant_fresh                 out  with ``grant_valid``: a new epoch
grant_stamp[31:0]           out  with ``grant_valid``: the grant's stamp
count_proto                 out  with ``fate_valid``: a protocol error
count_cancel                out  a cancel passed the ledger stage
count_all_holes             out  with ``fate_valid``: the arrival found every
                                 way pinned
count_ecc_cor[1:0]          out  corrected errors this cycle
count_ecc_unc[1:0]          out  uncorrectable errors this cycle
count_dropped               out  orphan cancel, or an unknown kind
ecc_valid                   out  with a fate or a grant event: the ledger read
                                 from SRAM had an error
ecc_sender[15:0]            out  its sender
ecc_uncorrectable           out  the error was uncorrectable
==========================  ===  ==============================================

The configuration inputs are those of the unit interfaces that the engine
uses: ``cfg_default_credit``, ``cfg_hole_timeout``, ``cfg_trim_enable``,
``cfg_age_magic`` and ``cfg_age_shift``. They must change only while
``engine_idle`` is high. ``CLASSES`` (4) sizes ``cfg_trim_enable``,
``class_share``, ``class_pool`` and ``fate_class``.

Pipeline model
--------------

``formal/ledger_pipeline.m`` models the engine cycle by cycle with its
tables: the operation table with every stage from ``acc`` to ``wr``, the
directory with pseudo-LRU, the way RAM read in ``acc`` and written in
``wr``, the fetch table with its live flags, the write-back queue, the
snapshot and an SRAM controller. It has one set of two ways, three senders
of that set, a fourth sender of another set, four slots, a fetch table of
four entries and a write-back queue of two. A run has five operations, each
an arrival that changes its ledger or leaves it, a grant, a cancel of the
newest arrival or a release, in every order and timing that the engine
accepts.

The model follows the engine as it is now:

- The ledger stage is three cycles. ``src`` takes an operation while
  ``tst`` is empty, and waits while its sender or victim forward comes from
  the operation in ``upd``. A victim is pushed in ``tst`` and a ledger with
  no way in ``wr``.
- ``src`` holds an operation that may push while the queue has no room
  after the push from ``wr`` in that cycle, or while the operation in
  ``upd`` has no way. A push into a full queue and a victim push in the
  cycle of a push from ``wr`` are errors.
- The fetch goes to the controller at accept when no older fetch waits and
  the queue offers no write of the same sender.
- When the controller takes a write, every slot on that sender that wants
  its fetch takes the written ledger and its fetch stops being live, also
  an operation accepted in that cycle. A return for an entry that is not
  live is dropped.
- A lookup blocks the accept of the next cycle and a release does not, so
  a lookup can follow a release directly.

The controller takes a queued fetch while it holds fewer than two. Fetches
return in order, at any cycle once their operation has reached ``dir``,
with the SRAM value of their take or, if it has changed since, of their
return. A fetch that no slot wants returns at once. A write is taken at any
cycle up to four cycles after it is offered.

The model checks:

- ownership: one way per sender, a live fetch belongs to a slot that waits
  for it, and every waiting slot owns exactly one;
- data: the ledger of sender 0 in ``upd`` against a ghost copy, each cancel
  against the snapshot, and the cached or uncached copy of sender 0 while
  no operation holds it;
- order: operations pass the stages in order;
- deadlock: any state but the end of the run that cannot change.

Senders 1 and 2 are interchangeable, so each state is kept in the form in
which sender 1 comes first. The operation table is rotated to start at slot
0, and fields that no stage reads again are undefined.

``make -C formal ledger`` builds and runs it in ``build/formal``, with
``--threads 4``, and ``make -C formal ledger-mutants`` runs each planted
bug below.

==========================================  ==========  =====  ===============
Run                                         States      Time   Result
==========================================  ==========  =====  ===============
5 operations (twice)                        3,641,729   193 s  no error
5 operations, first version (once)          13,823,451  749 s  no error, over
                                                               300 s
==========================================  ==========  =====  ===============

The time is the checker's own and leaves out about 25 s to generate and
compile it. The first version let fetches return in any cycle after their
take, sent grants to every sender of the set and had no sender symmetry.
With only the three senders of one set the two room rules were never
reached, because a grant that misses and an arrival that evicts right
behind it need two uncached senders. The sender of another set was added
for that, and writes may wait 4 cycles, because the rule that counts the
push from ``wr`` needs an older entry still in the queue when the victim
arrives.

The model leaves out:

- windows, the all-holes path, the pin hold of stage 3 with the wait of
  stage 2 and the reread, meters with their guard on ``src``, grant
  outcomes (a passed grant writes nothing back), ECC, the reset sweep and
  the age tick. A good end is an idle cycle to the pipeline;
- a second set of the engine, so ``dw2`` and the directory RAM read are not
  checked, which the unit testbench covers with its hot sets. The sender of
  another set only takes grants, which never install, and stands for any
  uncached sender outside the modelled set;
- grants to senders 1 and 2, which would take the run over 300 s;
- the write-back queue lookup made a cycle ahead, which the model takes
  from the queue as it stands, so only the unit testbench covers it;
- sequences longer than 5 operations, writes that wait more than 4 cycles,
  fetches that return before their operation reaches ``dir`` (the
  controller takes about 8 cycles, and the unit testbench draws 1 to 8) and
  the sizes of the RTL (fetch table 8, queue 4).

The controller of the model is looser than the SRAM controller, which
always returns the SRAM value of the take, because it orders fetches and
writes of one sender as it takes them (a write first within one cycle).

Planted bugs in the model, each caught, and the directed test in
``tests/cases/ledger`` that replays the case.

==================================  ======================================  ==========================
Rule removed                        Caught as                               Test
==================================  ======================================  ==========================
write-back queue lookup             stale ledger in ``upd``                 fetch_passes_write_back
victim forward                      uncached copy not current               no_victim_forward
sender forward                      stale ledger in ``upd``                 no_sender_forward
dirty victim write-back             uncached copy not current               dirty_victim_dropped
entry leaves at write               deadlock (kept until passed)            retention_until_passed
written copy for waiting slots      stale ledger in ``upd``                 void_not_marked
drop of a later return              live fetch of a slot that moved on      return_after_written_copy
straight push counted for room      push into a full queue                  queue_room_straight_push
no pass while ``upd`` has no way    victim push meets a push from ``wr``    queue_room_straight_push
wait for a result in ``upd``        result read before ``upd`` made it      grant_paths
==================================  ======================================  ==========================

Each mutant is caught within 86 s. We planted the last five faults in
a copy of the RTL as well and ran every directed case:

- Without the written copy, ``void_not_marked`` and
  ``return_after_written_copy`` mismatch the reference model, and
  ``void_not_reissued`` and ``retention_until_passed`` fail only on their
  expected coverage.
- With the return left live, ``return_after_written_copy`` mismatches and
  ``void_not_reissued`` fails the testbench's check of the returning fetch.
  The model's trace takes the written ledger of a grant's sender while the
  grant's fetch is in flight, and ``return_after_written_copy`` replays it
  with an eviction and the return between the write and ``src``.
- Without either room rule, ``queue_room_straight_push`` fails, with five
  entries in the queue or with both pushes in one cycle.
- Without the wait for ``upd``, ``grant_paths`` mismatches.
  ``no_sender_forward`` still passes, because the meter already keeps an
  arrival out of ``src`` while an arrival is in ``upd``, so only a grant
  next to an arrival shows the fault in the RTL.

The model found no fault in the RTL's rules.

Unit testbench
--------------

``tb/unit/ledger/run.sh [seeds]`` builds the engine with Verilator, runs random
traffic for each seed and replays every case in ``tests/cases/ledger``, and
compares each run with the reference model, with the window, meters and
scheduler on. It also compares the all-holes, cancel, waiting-grant and
uncached-grant counts with the model's counters. It exits non-zero on a
mismatch, a testbench fault (hang, age tick, order, an event or grant that
does not follow its operation, a case's expected coverage not reached) or a
missing model. It also checks in every cycle that the write-back queue holds
at most four entries, that no victim push and push from ``wr`` meet, that
``src`` recognizes the returning fetch of its slot exactly when the slot
owns the live entry, and that the ``src`` copies of the stamp, horizon and
hole age values equal the slot's when ``src`` passes an operation. ``run.sh
--mutants`` plants bugs in copies of the RTL and fails unless each run fails.
``LEDGER_BUILD`` moves its build folder.

The testbench plays the event merge, the class meters and the scheduler:

- The meter stand-in keeps each class's bucket by the refill rule, shows the
  refilled bucket once the shown class and stamp have held for its latency
  (1 to 3 cycles), shows noise otherwise, and in the cycle of a commit or
  restore and the next still shows the old bucket.
- The scheduler stand-in keeps pending and queued bits, class counts, pools,
  release counts, the request queue and the sweep pointer by the rules,
  updated from the engine's events. It presents ``grant_pending``,
  ``class_share`` and ``class_pool`` from the next cycle, and names the queue
  head in each grant. A sweep is requested only with the queue empty and the
  engine idle. Each grant or sweep is a GOPP line of the trace.
- Random traffic puts ten senders on set 5, six on set 6 and 24 elsewhere,
  half of them loaded with synchronized ledgers. Sequence numbers run in
  order with gaps, fills, duplicates, numbers far ahead and late copies.
  Epochs follow the new grants seen at the outputs. Each seed draws its
  default credit, hole timeout, age period, meter rates and bursts, trim
  enables and pool sizes, and writes configuration registers, injects bit
  errors into pending uncached senders and sends sweeps while the engine is
  empty. Releases carry repeated, lost and wrapping counts.

=========================  =====================================================
Run                        Result
=========================  =====================================================
30 seeds, 6,000 ops each   match, 3,827 to 4,133 fate, grant and ECC lines each
18 directed cases          match, each reaches its expected coverage
12 RTL mutants             each caught (mismatch, hang, counter or coverage)
=========================  =====================================================

Seed 17 once showed that lazy expiry disagrees with the rules after a hole
timeout is raised in traffic; the hole horizon above fixes it, and
``hole_timeout_raised`` replays the case. A typical seed passes about 1,500
sender forwards, 1,450 hits, 900 fetched ledgers, 250 to 420 dirty
evictions, 550 to 850 all-holes arrivals, 1,100 cycles of pin wait, 60
cancels that restore a window, 25 victims with an expired hole, 60 to 130
grants (one to four of them forwarded to or from an arrival), 25 to 760
written ledgers that replace a fetch already taken and 2 to 63 taken at
accept, about 1,300 operations taken in the cycle after another, and a few
configuration writes and injected errors read by a grant. The stand-in does
not throttle uncached grants, and a sweep that finds a sender needs more than
4,096 pending senders, which the random traffic never has, so sweeps are only
passed through.

Timing and resources
--------------------

``ledger_engine`` alone, ``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --freq 100 --placer static``.

===========================  ==============================
Figure                       Value
===========================  ==============================
Fmax, seeds 1 to 3           92.1, 100.3, 98.8 MHz
Fmax, seeds 4 and 5          98.9, 98.0 MHz
LUT4                         8,338
CCU2C                        1,154
LUT RAM (TRELLIS_DPR16X4)    174
Flip-flops                   4,114
DP16KD                       49
MULT18X18D                   4
===========================  ==============================

The RAMs are the directory (3), four ways of 74 bits (5 each), four windows
of 96 bits (6 each) and the horizon (2). The engine clears the 75 MHz of
core_clk, and the 100 MHz goal is met on one seed of five. The worst paths
left are 10.1 to 10.9 ns, 75 to 85% of it routing, and none dominates:
``src_proceed`` and its fanout, the accept through ``take_slot``, the SECDED
decode of ``dir``, the run scan of a forwarded window and the grant decision.
The 32-bit compares of the hole age tests are built in LUTs, which is most of
the 1,341 LUT4 added to reach these figures from 84 to 86 MHz. The run
record "Ledger engine out of context" lists every run and change.

With the window logic in a ledger stage of two cycles the engine reached
only 33 MHz. The changes that brought it up were the third ledger stage
(``tst``), results made for every case and picked last, scans without serial
chains, the highest window bit kept without a scan, the write-back queue
lookup and the stage 3 pins a cycle ahead, ``src_proceed`` selecting
precomputed values in the last level instead of enabling registers, the hole
age tests as compares against values of stage 1, the stage 3 scan from
registered pins, the grant tests made per class, the straight push moved to
``wr``, and ``src`` copies read from the slot in every cycle.
