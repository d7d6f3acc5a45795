Class meters
============

Each port has one ``class_meter`` in core_clk, which holds a token bucket for
every traffic class. The ledger engine shows it the class and stamp of the
arrival that will next enter its source stage (``src``), and the meter
answers with that bucket refilled to the stamp. The engine makes the token
test itself. It writes the bucket back with a commit, and a cancel of a
metered arrival gives the bytes back with a restore.

Bucket rule
-----------

The refill is the one of the credit rules (section "Configuration"). Tokens
are 1/256 byte in 32 bits, the rate is 16 bits and the burst 24 bits. We
evaluate it in this form, with ``cap = burst * 256``:

- The bucket becomes ``cap`` when ``elapsed`` is at least 2^18, when the
  bucket already holds ``cap`` or more, or when ``rate * elapsed`` is at least
  ``cap - tokens``.
- Otherwise it becomes ``tokens + rate * elapsed``.

Rate and burst are the configuration values of the refill's own cycle, so a
write to either applies from the next refill, and a bucket above a lowered
burst comes down to the new cap there. Stamps are 32 bits, so ``elapsed`` is
``stamp - last`` modulo 2^32 (see "Known limits").

A commit sets the bucket to ``meter_commit_tokens`` and its last refill to
``meter_commit_stamp``. A restore adds ``256 * meter_restore_bytes`` to the
tokens, without the cap, and leaves the stamp alone. At reset every bucket is
full, at ``burst * 256`` from the configuration of the last cycle with
``reset`` high, with a last refill at stamp 0. A burst written after that
reaches the bucket at its next refill, like any other burst write.

Class table
-----------

The state of every class lives in two LUT RAMs indexed by class, next to a
few flip-flops per class that stand in for the table after reset. Only the
class bits below log2(``CLASSES``) form the index, so class 4 of a
four-class meter is class 0.

=============  ===============  ============================================
State          Bits             Content
=============  ===============  ============================================
token_table    32 per class     tokens, 1/256 byte (LUT RAM)
stamp_table    32 per class     stamp of the last refill or commit (LUT RAM)
untouched      1 per class      no commit or restore since reset
reset_burst    24 per class     ``cfg_meter_burst`` of the reset cycle
=============  ===============  ============================================

Both tables are read at the shown class, and ``token_table`` a second time
at ``meter_restore_class`` for the restore's addition. They share one write
port. The RAM cells (TRELLIS_DPR16X4) are 16 deep, so four and eight classes
use the same 24 cells.

Every cycle with ``reset`` high sets all ``untouched`` flags and copies the
burst bus into ``reset_burst``. The tables are not written. While a class is
untouched, both of its reads are replaced by ``reset_burst * 256`` and stamp
0, so every bucket is full from the first cycle after reset and no fill
holds the write port. A commit clears the flag of its class, and a restore
clears it when no commit comes in the same cycle. The first restore of an
untouched class adds its bytes to ``reset_burst * 256`` and also writes stamp
0 into ``stamp_table``, which is read from then on. A commit or restore
while ``reset`` is high is lost, and one in the first cycle after reset is
taken.

The flags and ``reset_burst`` are selected by class like the configuration
buses, at the shown class and again at the restore class, so this part grows
with the class count.

Pipeline
--------

=====  ============================================================
Stage  Work
=====  ============================================================
1      Class index, rate and burst selected. Both tables read, or
       the reset values for an untouched class. A commit or restore
       of the shown class in this cycle replaces the read value
       (bypass). ``elapsed = stamp - last`` and the 2^18 clip.
       Registered with the inputs it used.
2      ``rate * elapsed`` in one MULT18X18D (16 by 18 bits), the
       signed deficit ``cap - tokens``, the compare and the choice
       between ``cap`` and ``tokens + rate * elapsed``. Registered as
       ``meter_tokens``.
=====  ============================================================

The bypass makes a write in cycle ``k`` visible to the stage 1 read of the
same cycle. Without it the refill after a commit would be current a cycle
later.

In stage 2 the clip and a negative deficit set the room ``cap - tokens`` to
zero before the product arrives. The bucket is then full exactly when the
34-bit product is at least the room, so the carry out of that one compare
drives the choice with no gate between them.

Timing
------

``meter_current`` is high in cycle ``k`` exactly when all of these hold:

- the class index, ``meter_stamp`` and the rate and burst of that class had
  the same values in cycles ``k - 2``, ``k - 1`` and ``k``,
- no commit or restore of that class came in cycle ``k - 1``,
- ``k`` is at least 2, counting the first cycle with ``reset`` low as
  cycle 0.

While it is high, ``meter_tokens`` is the bucket after every commit and
restore up to cycle ``k - 1``, refilled to ``meter_stamp``.

====================================================  ======================
Event in cycle k                                      ``meter_current``
====================================================  ======================
New class or stamp shown                              low in k and k + 1,
                                                      high in k + 2
Rate or burst of the shown class written              as for a new class
Commit or restore of the shown class                  low in k + 1, high in
                                                      k + 2
Commit or restore of another class                    unchanged
``reset`` high                                        low in k + 1
First cycle with ``reset`` low (k = 0)                low in k and k + 1,
                                                      high in k + 2
====================================================  ======================

Note that ``meter_current`` can be high in the cycle of a commit, and then
shows the bucket before that commit. The engine takes no arrival into its
source stage in that cycle or the next one, so it never uses that value.

The drop is combinational. ``meter_current`` compares the present class,
stamp, rate and burst with the values held in stage 1, so the engine must
not derive ``meter_class`` or ``meter_stamp`` from ``meter_current`` in the
same cycle. ``meter_tokens`` comes straight from a register.

A commit and a restore must not come in the same cycle. If they do, the
commit is taken and the restore is lost.

Interface
---------

=========================  ===  ==============================================
Signal                     Dir  Meaning
=========================  ===  ==============================================
clk                        in   core_clk
reset                      in   synchronous, active high
cfg_meter_rate             in   ``16 * CLASSES`` bits, 1/256 byte per cycle,
                                class 0 in 15:0
cfg_meter_burst            in   ``24 * CLASSES`` bits, bytes, class 0 in 23:0
meter_class[2:0]           in   class of the next arrival at the engine's
                                source stage
meter_stamp[31:0]          in   its stamp
meter_tokens[31:0]         out  that bucket refilled to that stamp,
                                1/256 byte
meter_current              out  ``meter_tokens`` is valid, as in "Timing"
meter_commit               in   write the bucket of ``meter_commit_class``
meter_commit_class[2:0]    in
meter_commit_stamp[31:0]   in   new last refill
meter_commit_tokens[31:0]  in   new tokens
meter_restore              in   add to the bucket of ``meter_restore_class``
meter_restore_class[2:0]   in
meter_restore_bytes[15:0]  in   bytes to return, added as ``256 *`` bytes
=========================  ===  ==============================================

``CLASSES`` is 4 in the base product and 8 after the upgrade. It must be a
power of two from 2 to 8.

Resources and timing
--------------------

We synthesized the unit alone with ``synth_ecp5 -nowidelut`` and placed it
out of context with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 100 --placer static`` on seeds 1, 2 and 3.

=======  =====  =====  ========  ===  ======  ===========  ===================
CLASSES  LUT4   CCU2C  DPR16X4   FF   MULT18  COMB (pnr)   Fmax (MHz)
=======  =====  =====  ========  ===  ======  ===========  ===================
4        622    78     24        260  1       944          118.2, 117.3, 116.6
8        932    78     24        361  1       1254         118.5, 117.6, 119.5
=======  =====  =====  ========  ===  ======  ===========  ===================

COMB is the TRELLIS_COMB count of nextpnr. Eight classes add 310 LUT4,
nearly all of it in the 8-to-1 selections of rate, burst and
``reset_burst``. At four classes the flags and ``reset_burst`` with their
two selections take 177 LUT4 and 97 flip-flops more than a fill of the
table after reset, and the single compare of stage 2 takes 20 LUT4 and one
CCU2C more than a compare followed by a gate. The restore's own selection
of ``reset_burst`` is 68 LUT4 at four classes and 160 at eight.

Out of context nextpnr times only register to register paths. With every
port of the unit registered in a wrapper, the four-class unit gives 117.3,
116.3 and 115.3 MHz with the same critical path, so the paths from the
ports, the combinational ``meter_current`` among them, are shorter.

The unit meets the 100 MHz at which units are timed alone, and so the 75 MHz
core with a third to spare. It misses the aim of 150 MHz. The critical path
(seed 1, four classes) runs from ``s1_rate`` through the multiplier and the
compare carry chain into the choice in front of ``s2_tokens``.

=====================================  ========
Step                                   ns
=====================================  ========
clock to output and route to the DSP   1.57
MULT18X18D, combinational              3.07
route to the compare                   1.15
compare chain                          1.52
route and choice                       1.15
Total                                  8.46
=====================================  ========

The multiplier and its two routes take 5.8 ns of the 6.67 ns at 150 MHz, so
the compare cannot follow it in the same cycle. A third register behind the
multiplier would cost a third cycle from stable inputs to ``meter_current``,
and the engine allows two.

Known limits
------------

- ``elapsed`` is taken modulo 2^32 cycles (57.3 s). A bucket left alone for
  more than that and refilled less than 2^18 cycles past a multiple of 2^32
  gets a partial refill, where the reference model, with 64-bit stamps,
  fills it.
- The 150 MHz aim is not met (see above).
