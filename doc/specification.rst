.. ===========================================================================
.. specification.rst - Hornpipe-MUS block specification
.. ===========================================================================

==============================
Hornpipe-MUS Specification
==============================

Hornpipe-MUS selects up to 16 of 64 candidate users for one subband of a
64T64R massive-MIMO receiver. It factors the candidates' Gram matrix by
greedy incremental Cholesky decomposition and returns the selected users and
their factor rows. The block is a flat ASAP7 hard macro clocked at 1.1 GHz,
with about 80,000 placed cells and 18 SRAM macros, and has a 1.2 GHz speed
grade (section 12). Four instances stand in a
row in the baseband SoC, one for each component carrier, and the Gram stream
passes through all four from west to east.

The ports, the register map, the stream and packet formats and the outcome
of colliding requests are given in the Hornpipe-MUS Interface. This
document gives the function, the arithmetic, the micro-architecture, the
clocks and resets, and the physical plan.

1 Operation
===========

1.1 Jobs
--------

A job works on one Gram buffer, which holds the Hermitian Gram matrix ``G``
of one subband, and one weight buffer, which holds the 64 priority weights
``w(i)`` and the job parameters REG, THRESHOLD and MAX_USERS. Jobs take the
two Gram buffers in turn (0, 1, 0, ...) and the two weight buffers in the
same turn, so job ``k`` always pairs Gram buffer ``k mod 2`` with weight
buffer ``k mod 2`` and writes result buffer ``k mod 2``.

A job starts when all of the following hold: the next Gram buffer is full
(or holds a discarded frame), the next weight buffer has been released by a
READY write, the next result buffer is free, no other job runs, no flush of
the Gram buffers waits after a fabric reset (section 7.2), and the core's
copy of CTRL.ENABLE is 1.

1.2 Greedy selection
--------------------

The residual of candidate ``i`` starts as ``d(i) = Re G(i,i) + REG``. A
candidate is eligible while it has not been selected and its residual is
above zero. Step ``n`` (``n`` = 0, 1, ...) runs as follows.

1. If ``n`` equals the user limit ``M = min(MAX_USERS, 16)``, the job stops
   with reason MAX_USERS.
2. If no candidate is eligible, the job stops with reason NO_ELIGIBLE.
3. The gain of every eligible candidate is ``g(i) = w(i) * lg(d(i))``. The
   winner ``s`` has the largest gain, and ties go to the lowest index.
4. If ``g(s) < THRESHOLD``, the job stops with reason THRESHOLD.
5. ``s`` becomes user ``n``. The factor row ``n`` is ``L(n,j) = v(s)[j]``
   for ``j < n``, and ``r(n) = rsqrt(d(s))``. ``s`` is no longer eligible.
6. If ``n + 1 < M``, every eligible candidate ``i`` is updated:

   ::

      v(i)[n] = (G(s,i) - sum over j < n of conj(L(n,j)) * v(i)[j]) * r(n)
      d(i)    = d(i) - |v(i)[n]|^2

A candidate whose weight is 0 stays eligible with a gain of 0. A candidate
that is not eligible is not updated. The result of a job is its user count ``U``, the indices of users 0 to
``U - 1``, their factor rows and the stop reason. A job on a discarded frame
selects nothing and stops with reason FRAME_ERROR.

2 Arithmetic
============

The reference model (model/hornpipe_model.py) is the normative statement
of this section, and the RTL is bit-exact to it. Every value is an integer,
and the scale in the table below only names what the integer stands for.

2.1 Formats
-----------

The formats of the stored and computed values are listed in the table below.

=========================== ============= ===================== ==========
Value                       Width          Coding                Scale
=========================== ============= ===================== ==========
G(i,j), L(n,j), v(i)[j]     2 x 16         signed, re and im     2^-15
Weight w(i)                 16             unsigned              1
REG                         16             unsigned              2^-15
Residual d(i)               32             unsigned              2^-30
Accumulator                 2 x 40         signed                2^-30
r(n)                        16             unsigned              2^-12
lg(d)                       15             unsigned              2^-10
Gain g(i)                   31             unsigned              2^-10
THRESHOLD                   32             unsigned              2^-10
MAX_USERS                   5              unsigned              1
=========================== ============= ===================== ==========

A complex entry is packed into 32 bits with the real part in bits 15:0 and
the imaginary part in bits 31:16.

2.2 Rounding
------------

``rne(x, k)`` divides ``x`` by ``2^k`` and rounds to the nearest integer,
with ties to the even integer. ``sat16(x)`` clamps ``x`` to the range
-32768 to 32767, and ``satu16(x)`` to 0 to 65535. Every narrowing in the
datapath is a ``rne`` followed by a saturation.

2.3 Initial residual
--------------------

``d(i) = max(Re G(i,i) + REG, 0) * 2^15``. The sum is formed in 18 signed
bits, so it never wraps.

2.4 Logarithm
-------------

``lg(d)`` is defined for ``d >= 1``. Let ``p`` be the position of the
leading one of ``d`` (0 to 31) and ``k`` the six bits that follow it, filled
with zeros below bit 0 where ``p < 6``. Then

::

   lg(d)         = 1024 * p + LOG_TABLE[k]
   LOG_TABLE[k]  = floor(1024 * log2(1 + k / 64) + 0.5),   k = 0 .. 63

The gain ``g(i) = w(i) * lg(d(i))`` is exact in 31 bits.

2.5 Reciprocal square root
--------------------------

``rsqrt(d)`` is defined for ``d >= 1``. With ``p`` and ``k`` as in 2.4, let
``t = p mod 2`` and ``e = (30 - p + t) / 2``, an integer from 0 to 15 (for
``p = 31``, ``e`` is 0). Then

::

   T                  = RSQRT_TABLE[t][k]
   RSQRT_TABLE[t][k]  = floor(32768 / sqrt((1 + (k + 0.5) / 64) * 2^t) + 0.5)
   r                  = satu16(rne(T * 2^e, 3))

The table values lie between 16384 and 32768. ``r`` saturates at 65535
exactly for ``d < 2^22``.

2.6 Update
----------

The product ``conj(L) * v`` is formed from four 16 x 16 products. For
candidate ``i`` in step ``n``:

::

   acc_re = Re G(s,i) * 2^15 - sum over j < n of (Re L(n,j) * Re v(i)[j] + Im L(n,j) * Im v(i)[j])
   acc_im = Im G(s,i) * 2^15 - sum over j < n of (Re L(n,j) * Im v(i)[j] - Im L(n,j) * Re v(i)[j])
   a      = sat16(rne(acc, 15))                 for each part
   v(i)[n] = sat16(rne(a * r(n), 12))           for each part
   m      = (Re v(i)[n])^2 + (Im v(i)[n])^2
   d(i)   = max(d(i) - m, 0)

Each accumulator stays below ``2^35`` in magnitude (one Gram term and at
most 15 products of at most ``2^31``), so 40 bits never overflow. ``G(s,i)``
for ``s > i`` is ``conj(G(i,s))``, as the load port's mirror stores it.

3 Units
=======

The block contains the units below. The top module is ``hornpipe_mus`` with
the parameter LANES (4 or 8), which must divide 8 because each lane owns
whole Gram banks. Lane ``l`` owns the candidates ``c`` with
``c mod LANES = l``.

=============== ===============================================================
Unit            Contents
=============== ===============================================================
Load port       Input skid register (the only register stage of the
                feedthrough), carrier filter, Hermitian mirror assembly, one
                write queue for each Gram bank, frame control, east output
Gram banks      Eight Gram macros, each with its write queue's port and the
                lane read port, lane reads first
Lanes           One complex multiply-accumulate each cycle, the residuals and
                eligible flags of the lane's candidates in flip-flops, and the
                post-processing (narrowing, scale by ``r(n)``, squared
                magnitude, residual update)
Gain and argmax A gain pipeline beside each lane (log table, weight multiply,
                the lane's weights in flip-flops) and a pipelined compare tree
                across the lanes
Factor unit     Winner capture, ``rsqrt``, the factor-row register of 16
                entries and its broadcast, factor memory writes in pairs
Sequencer       Job and step control, AHB-Lite slave and register file on
                hclk, posted-write FIFO and read handshake into clk, static
                configuration copy, weight memory, result streamer
=============== ===============================================================

4 Memories
==========

4.1 Macros
----------

The 18 macros are listed in the table below. Each stands behind a wrapper
that also holds its own clock gate.

================================= ====================== ===== ==========================================
Role                              Macro                  Count Organization
================================= ====================== ===== ==========================================
Gram columns, two buffers          fakeram_256x128        8     bank ``b`` holds columns ``c mod 8 = b``
Partial solutions ``v(i)``         fakeregfile_64x64      8     one per bank, ``v(i)[0..15]`` of 8 candidates
Factor and reciprocal diagonals    fakeram7_256x32        1     two result buffers of 128 words
Weights and job parameters         fakeram7_128x64        1     two weight buffers of 64 words
================================= ====================== ===== ==========================================

4.2 Word layouts
----------------

A Gram word holds four consecutive rows of one column. Candidate ``c`` is
held in bank ``c mod 8`` at address ``{buffer, c / 8, q}`` (1, 3 and 4
bits), and slice ``j`` (bits ``32j+31`` to ``32j``) of that word is
``G(4q + j, c)``.

A vector word holds two entries of one candidate. Candidate ``c`` of bank
``c mod 8`` keeps ``v(c)[2h]`` in bits 31:0 and ``v(c)[2h+1]`` in bits
63:32 of address ``{c / 8, h}`` (3 and 3 bits). The write mask selects the
half that a step writes.

A result buffer ``b`` of the factor memory starts at address ``128b``. It
holds ``L(n,j)`` at offset ``n(n-1)/2 + j`` (offsets 0 to 119) and ``r(2k)``
in bits 15:0 and ``r(2k+1)`` in bits 31:16 of offset ``120 + k``. The
factor memory has no write mask, so ``r(2k)`` is held in a register and
written together with ``r(2k+1)``, or alone with zero in the upper half
when the job stops after user ``2k``.

The weight memory holds the weights of users ``4g`` to ``4g+3`` of buffer
``b`` at address ``64b + g``, user ``4g+u`` in bits ``16u+15`` to ``16u``.
The job parameters of buffer ``b`` are at address ``64b + 16``: REG in bits
15:0, MAX_USERS in bits 20:16 and THRESHOLD in bits 63:32. Bits 31:21 are
ignored, and the other words are plain storage.

5 Load stream and Hermitian mirror
==================================

A frame carries the upper triangle of one Gram matrix in 260 beats of eight
entries. The rows are sent in blocks of four. Block ``q`` (0 to 15) sends
the columns ``4q`` to 63 in order, and within column ``c`` the rows ``4q``
to ``min(4q+3, c)``. Block ``q`` therefore starts at entry
``250q - 8q(q-1)`` of the frame and holds ``250 - 16q`` entries.

For a column ``c >= 4q + 3`` the block sends one whole Gram word directly.
Each entry ``G(4q+j, c)`` of the block is also mirrored as
``G(c, 4q+j) = conj(G(4q+j, c))``, which is row ``c`` of column ``4q+j``.
Four consecutive columns ``4k`` to ``4k+3`` (``k > q``) complete one mirror
word for each of the four columns ``4q`` to ``4q+3``, so the mirror needs
four assembly words and no row buffer. The diagonal sub-block of columns
``4q`` to ``4q+3`` is completed from the same assembly words, its direct
entries above the diagonal and its mirrored entries below it. A diagonal
entry is stored as sent, and its imaginary part is never read. The
conjugate negates the imaginary part with saturation, so -32768 becomes
32767.

A beat can complete two direct words and a group of four mirror words at
once, so one beat gives at most six word writes and at most two to one
bank, and the average is 0.75 words a beat for each bank. Each bank
therefore has a write queue of four words that accepts two words a cycle
and retires one. Lane reads go first at a bank. The stream stalls only when
a queue cannot take a beat's words or when an own frame starts while no Gram
buffer is free or the buffers wait to be emptied after a fabric reset
(section 7.2). A Gram buffer is full when the frame's 260th beat has been
taken and every one of its words has been written.

6 Step schedule and throughput
==============================

The lanes run in lock-step without stalls. The sequencer issues a registered
step command, and every memory read that a lane depends on has a fixed
latency. Within a step each lane visits its candidates in index order, and a
visit of step ``n`` takes ``max(n, 1)`` slots: the Gram term is folded into
the first multiply-accumulate. The factor row is broadcast one entry a cycle
from the factor unit's register, through a repeater register for each row of
lane tiles, and each lane registers it on arrival. A vector memory read
gives two entries, so one read every other cycle feeds the
multiply-accumulate, and the winner's vector is read on the other cycles.

Each lane's best gain enters the compare tree with an eligible bit, and a
lane without an eligible candidate offers none. The step turnaround is the
time from the last residual update of a step to the first multiply of the
next. It must be 20 cycles or fewer, and the pipeline below gives 18 at
8 lanes (17 at 4, where the compare tree has one level less). A slot's
residual update comes 9 cycles after its first partial products, and the
next step's operands are loaded one cycle before its first partial
products, so step ``n`` of a job takes ``(64 / LANES) * max(n, 1) + 8 + T``
cycles, where ``T`` is the turnaround. A job that stops at MAX_USERS with
``U`` users ends ``max(0, U - 5)`` cycles later than its steps give,
because its last factor row (``U - 1`` entries) is written one entry a
cycle ahead of ``r(U - 1)``. A job of ``M + 1`` users therefore takes
``(64 / LANES) * max(M - 1, 1) + 8 + T`` cycles more than the same job of
``M`` users, and one more for ``M >= 5``, which gives ``T`` from the ports.
Cycles in the table below count from the edge that loads the operand
registers of a step's last slot.

=================================================================== ========
Stage                                                               Edges
=================================================================== ========
Partial products (two 8 x 16 a product), products, accumulate       1 to 3
Narrowing, scale by r(n) in two stages, rounded entry and vector    4 to 10
write, squared magnitude in two stages, residual update
Leading one, log table and weight, gain in two stages, lane best    11 to 15
Compare tree (three levels at 8 lanes), winner register             16 to 18
Step command, row repeater, lane command, winner vector read, lane  19 to 24
return, factor-row register
Broadcast source, row repeater, lane operand register               25 to 27
First partial products of the next step                             28
=================================================================== ========

With 8 lanes a 16-user job takes ``8 x 106`` slots for its 15 update steps
plus the step overhead of 27 cycles (last accumulate to the next first
accumulate) for each step, and the first winner comes 25 cycles after the
job starts. The compute core takes 1,286 cycles from job start to its end
for a 16-user job at 8 lanes, and 2,126 at 4 lanes. The weight copy adds
about 20 cycles where it cannot overlap the previous job.
The throughput limit is 1,500 cycles a job at 8 lanes, measured by the
testbench as the mean distance between job completions in its sustained
run. The chain of four instances needs 1,040 beats a round, or about 1,100
cycles at one beat a cycle.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed in the table below.

======== =========== ========================================================
Clock    Period       Domain
======== =========== ========================================================
clk      0.909 ns     everything but the AHB slave
hclk     2.5 ns       AHB slave, CTRL and CARRIER, write side of the FIFO
======== =========== ========================================================

The two clocks are asynchronous. Three schemes cross between them, and no
other signal does:

* the posted-write FIFO, with Gray-coded pointers synchronized by two
  stages, the words read only behind the synchronized pointer, and the
  four handshake bits of its reset (a request and an acknowledge each way);
* CTRL.ENABLE, synchronized into clk, whose rising edge copies CARRIER into
  the core (CARRIER is static whenever ENABLE is 1);
* the four-phase read handshake and the core's ready flag, each one bit
  synchronized by two stages, with the read data held stable from request
  to acknowledge.

7.2 Resets
----------

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. Each reset pin is synchronized by two stages in
its own domain and distributed through one register stage for each unit.
Only control state is reset. Both clocks must run while either reset is
asserted. A reset pin that is low for one period of its own clock resets its
domain completely. The port rules below count from the rising edge of the
pin and hold for pulses of at least the minimum low times in the
integration notes, section 4. A beat or an AHB access taken before the
internal reset has reached its port belongs to the traffic before the reset
and is dropped with it. Beats held in the input register when a core reset
acts are dropped too, forwarded ones included, so the east neighbor then
sees a frame cut short.

A core reset reaches the load and result ports up to 4 clk edges after rst_n
is sampled low. The AHB slave learns of it only from the core's ready flag,
which falls 2 clk edges after rst_n is sampled low and is taken into hclk by
two stages. The slave refuses core accesses from the third hclk edge after
the flag falls, counting the edge that samples it. When rst_n falls while
the core is still leaving an earlier reset, the flag may rise once more, up
to 1 clk edge after rst_n is sampled low, and it falls again only after the
acknowledge of the write FIFO's reset handshake has fallen. That takes 5
hclk edges and then 3 clk edges from the rise, counting each sampling edge.
Each of the four crossings on this path can wait up to one period of the
receiving clock for its sampling edge. So the slave refuses core accesses at
most 5 clk periods plus 8 hclk periods, plus four setup times, after rst_n
falls, and an access taken at the first hclk edge after rst_n rises is
refused when the pin was low for more than 5 clk periods plus 7 hclk periods
and those setup times. A fabric reset reaches the slave one hclk edge after
hresetn is sampled low, because the slave takes the synchronized pin without
a register stage.

The write FIFO is reset as a whole by either reset. A reset in one domain
holds that domain's side of the FIFO in reset and asks the other domain to
reset its side. The first domain leaves reset only after the other has
acknowledged, so the two pointers always restart equal and no write is ever
replayed. A core reset of a single clk cycle is stretched in this way for
at least two hclk cycles.

A core reset alone (rst_n):

* ends any job, empties both Gram buffers and both result buffers, drops a
  frame in progress (its remaining beats are stray beats if ENABLE is 1),
  clears the READY flags, the error counters and the job number, and returns
  the job order to buffer 0;
* holds ``ld_in_ready``, ``ld_out_valid`` and ``res_valid`` low, and keeps
  ``ld_in_ready`` low after it until CTRL.ENABLE has been copied into the
  core, and CARRIER with it when ENABLE is 1. With ENABLE 0, the core's copy
  of CARRIER reads 0 until ENABLE rises;
* flushes the write FIFO, and ends every AHB access to core state or the
  weight memory with an ERROR response while the core's ready flag is low.
  CTRL and CARRIER keep their values.

A fabric reset alone (hresetn):

* clears CTRL and CARRIER, the write FIFO and any read in progress;
* lets the core see ENABLE fall, so that no new job starts, and clears the
  READY flags at once, so that a READY write made after the reset is kept.
  The running job finishes and its result is streamed. The core then
  empties both Gram buffers (a frame in progress is dropped and not counted)
  and returns the job order to buffer 0, at once if no job runs, and the
  streamer still sends the older packet first. The error counters and the
  job number are kept;
* holds an own frame's first beat in the input register until the Gram
  buffers have been emptied, as when no Gram buffer is free. That frame then
  loads into Gram buffer 0 and becomes the next job, which takes weight
  buffer 0 once software has written it and released it with a READY write.
  A first beat that still waits when the buffers are emptied is not dropped.
  Beats of a dropped frame that wait in the input register are dropped too,
  and are counted as stray beats if ENABLE was 1 when they were taken. The
  dropped frame's later beats are stray beats if ENABLE is 1 and are
  forwarded if ENABLE is 0;
* holds ``hreadyout`` low for an access whose address phase comes while the
  slave's own reset is still active, and performs that access once the reset
  ends.

Note that the east neighbors stall while a core reset holds ``ld_in_ready``
low.

7.3 Modes
---------

The two modes are ``func`` and ``shift``. In ``func`` scan_en is 0 and the
clocks run as above. In ``shift`` both clocks run at 10 ns and scan_en is 1.

8 Clock gating
==============

Both clock pins are at the south edge center. The clk tree is a planned
trunk north to the center of the band and an H-tree on M6 and M7 to six
taps, with leaf trees below. The trunk's first buffer stands beside the
south center Gram pair, next to the pin, because the pin lies under that
pair. From the center of the band a bar runs west and east to the middle of
each lane column. At each end of the bar, arms run north and south to a tap
at the center of each lane tile's logic, and a third tap feeds that half of
the band. The trunk, bar and arms are routed at twice the width and spacing.

One clock gate stands at the head of the lane array. Its enable is true
while a job runs, during job-start initialization and the winner's vector
read, and while the core reset is asserted, so that no lane state misses its
reset. The load port, the factor unit and the result streamer have their own
gates, and synthesis infers gates on register groups below them. The layout
copies each of these four head gates at every tap whose region holds at
least 16 of its loads, with the enable and test enable shared, so that each
gated tree starts at its tap and not at the band center. Fewer loads in a
region go to the copy of the region that holds most of them. Each copy has
the function of its gate. No register is more than two gate levels from the
clock pin, and an inferred gate that drives 20 fF or more is at least an
ICGx4.

Each SRAM has its own gated branch. A Gram bank's clock runs while its lane
reads or its write queue holds a word, a vector macro's while its lane runs
or its vector is read for the factor row, and the factor and weight macros'
while a request is pending. The insertion delay budget of 380 ps at the SS
corner is about 200 ps of trunk and H-tree, 40 ps for the head gate, 60 ps
for an inferred gate and 80 ps for the leaves. Idle power (clock running, no
job) is set by the ungated trunk, the sequencer and leakage.

The tree builder builds and balances the trees below the taps, through the
gates, and may put buffers between a tap and a head gate's copy to balance
its branch. Its skew target is 30 ps. The hclk tree is built by the tree
builder from its pin. The gates of the skid register's main register take
their enable from ld_out_ready, within about 35% of the period. The tree is
built with a buffer ahead of each of them, which gives the enable about
25 ps more and delays their registers by as much. Releases 1.0 to 1.2 keep
these buffers within the insertion delay limit. In release 1.3's layout
they put the main registers at 381.5 ps on sign-off's extraction (run S23),
so the ECO stage of its flow (flow/grade_1g1.tcl) takes them out of the
routed layout, and the gates then take their clock from the net that fed
the buffers.

9 Timing budgets
================

The port budgets are given in the table below. They count from the mean
clock arrival at the registers, at the SS corner (0.63 V, 100 C) for setup
and at SS and FF for hold, with 5% OCV and an uncertainty of 30 ps for setup
and 10 ps for hold.

================= ====== ============== =============== =============================
Ports             Mode   Input delay    Output delay    Internal budget
================= ====== ============== =============== =============================
ld_in_*, ld_out_* func   65% of 909 ps  65% of 909 ps   about 270 ps to or from the
                                                        skid register
res_*, south      func   50%            50%             about 420 ps
AHB (h*)          func   1.25 ns        1.25 ns         about 1.2 ns
every port        shift  50% of 10 ns   50% of 10 ns
================= ====== ============== =============== =============================

An abutted path runs from one instance's skid register through its east pin
into the west pin and skid register of the neighbor. The specification's
35% of the period at each side would let each half take 65%, or 1,182 ps
for the whole path against the 909 ps available less uncertainty. The
constraints therefore set the west and east delays to 65% of the period,
and each half gets 35%, about 318 ps, less uncertainty and clock skew. The
skid register sits at the center of the band, about 91 um from either edge.

The longest internal paths are the lane multiply-accumulate, the broadcasts
(factor row and step command), the compare tree and the Gram read
multiplexer. Each is registered at its source and at its destination, so no
path spans more than half the die in one cycle.

10 Floorplan
============

10.1 Size
---------

The core is sized by the floorplan stage from the synthesized netlist of
run R3 (LANES = 4, 82,140 cells), with every flop counted at the size of its
scan twin and the tap cells estimated at six a row. The areas are given in
the table below.

=============================================== ===========
Item                                            Area (um2)
=============================================== ===========
8 fakeram_256x128 (16.72 x 84.0)                11,236
8 fakeregfile_64x64 (8.36 x 28.0)               1,873
fakeram7_256x32 (8.36 x 42.0)                   351
fakeram7_128x64 (16.72 x 21.6)                  361
Standard cells, synthesized with scan flops     14,287
Tap cells (estimate)                            155
Core at 62% utilization                         45,586
=============================================== ===========

The die height is 1.25 times the die width, with a core margin of 2.16 um
on every side. The core is then 190.512 um wide and 239.760 um tall
(45,677 um2), after its width is rounded to the 0.432 um pin pitch and its
height to whole sets of eight rows (2.16 um). The die is 194.832 um by
244.080 um.

10.2 Placement
--------------

The lane tiles stand in two rows of two, with the Gram macros flush with
the north and south core edges. Lanes 0 and 1 form the north row and lanes
2 and 3 the south row. In each row the order from west to east is a Gram
macro mirrored (pins east), the logic of one lane, a Gram macro in R0 (pins
west), a Gram macro mirrored (pins east), the logic of the other lane, and a
Gram macro in R0 (pins west). The two macros around a lane hold its own
banks, bank l on the west side of lane l and bank l + 4 on the east side, so
that both pin edges face the lane's logic. The lane's two vector macros (l
and l + 4) stand back to back at the middle of its tile on the band side,
with their pins facing out into the lane's logic. The cells of each lane and
its gain pipeline, with the logic of its two Gram banks, are held to the
tile by a placement region that reaches 5.4 um into the band.

A middle band of about 72 um carries the stream from west to east on M4 and
M6, with the load port and skid register at its center, the factor unit and
factor macro east of center, and the weight macro beside the gain compare
tree. The factor and weight macros stand 60 um east and west of the center,
clear of the load port's wiring to the four center Gram macros. The AHB
slave sits at the north edge center and the result streamer's output stage
at the south edge center. West and east pins lie within the band's height.
Every macro pin edge faces a channel of at least 10 um for hold buffers, and
the channels in front of the four center Gram macros go on through the band
at the same low cell density.

10.3 Power grid
---------------

The grid has rails on M1 and M2 and straps on M8 and M9, which carry the
macro's supply pins. Via stacks join them at a pitch chosen for a static
drop of at most 2.5% on each rail. A stack from a rail to an M9 strap is two
cuts wide, so that its pads on M4 and M6 leave the horizontal tracks under
the strap to the signals. Vias through V6 and V8 keep a cut pitch of
0.114 um. Each SRAM is joined from its M4 supply pins by a macro grid of
M5 straps 2.16 um apart, which run up to the M8 straps. The straps are
0.12 um wide, and 0.216 um over the vector macros, which draw the most
current for their area, so that each of their stacks to M8 holds two
columns of cuts.

The straps are given in the table below.

========= ========== =========== =========================================
Layer     Width (um) Pitch (um)  Role
========= ========== =========== =========================================
M1, M2    0.018      row         rails on every row
M5        0.12       2.16        macro grid over the Gram, factor and
                                 weight macros
M5        0.216      2.16        macro grid over the vector macros
M8        0.24       5.4         straps along the rails, joined to M9
M9        1.6        10.8        supply pins of the macro
========= ========== =========== =========================================

Signals stay on M1 to M7. With the sign-off command's IR analysis (supplies
at the M9 pins and the macro powers of the specification), the static drop
of run R11 is 1.99% on VDD and 1.36% on VSS.

10.4 Spare cells
----------------

Spare cell modules are added in the base layers of the routed layout, so
that a functional fix found after the base layers are made can be wired by
changing metal and via layers alone. A module is a small cluster of
tied-off cells. Its inputs can be freed from their tie nets and its outputs
joined to the logic by metal edits. Release 1.2 added them to release 1.1's
layout and kept its function, pins, abstract, clock trees and timing.
Release 1.3 adds them in the same way to its own routed layout of the ECO 2
source, with the settings below. The derivation below was made on release
1.1's layout, and release 1.3's figures stand in its run record ("Load port
fixes").

The functions of a module are those that metal fixes most often need,
taken from the cells that release 1.1's netlist and ECO 1's edits use most.
Inverters and buffers are the largest groups in both (30,792 of 98,567
cells in the netlist, and 123 of ECO 1's 372 added cells). ECO 1 also used
AND, OR, AND-OR and OR-AND gates, NAND2 and XOR2, and the netlist holds
1,547 NAND2, 1,238 NOR2 and 2,041 XOR2 and XNOR2 cells. The kit has no
multiplexer cell, so an AO22 with a spare inverter on one select input
serves as one. Every module cell is RVT, which holds the leakage low and
keeps release 1.0's abstract, since any SLVT cell adds implant
obstructions to it (trial G2 of the speed grade). The cells of one module
are given in the table below (widths from the kit's abstracts, rows
0.27 um high).

=============== ===== ========== =====================================
Cell            Count Width (um) Use
=============== ===== ========== =====================================
INVx2           4     0.216      inversion, select of a multiplexer
BUFx2           2     0.270      buffering, hold delay
NAND2x1         2     0.324
NOR2x1          2     0.324
AND2x2          1     0.324
OR2x2           1     0.324
AOI21x1         1     0.432
OAI21x1         1     0.432
AO21x1          1     0.324
OA21x2          1     0.378
AOI22x1         1     0.540
OAI22x1         1     0.540
AO22x1          1     0.486      multiplexer, with an inverter
XOR2x2          1     0.594
XNOR2x2         1     0.594
SDFHx1          2     1.350      scan flip-flop, as the design's own
ICGx4           1     1.134      clock gate, as the design's own
TIEHIx1         1     0.162      tie-high of the module
TIELOx1         1     0.162      tie-low of the module
=============== ===== ========== =====================================

A module has 26 cells, 11.826 um of row and 3.193 um2.

The amount is about 2% of the standard-cell area, which was 15,895 um2 in
run S5, so 280 to 360 um2, or 88 to 112 modules. The count follows from the
spread below, and a dry run of the site query on release 1.1's layout
(trial P1 of the run record "Spare cells") gives 104 modules: 10 from the
first pass, 94 from the second and none from the third. That is 2,704
cells and 332 um2 (2.1%). The sign-off of release 1.2 holds the cells
added to within 5% of 2,704.

The modules are spread so that no standard cell of the five units is more
than 30 um (Manhattan) from a module's center. The stage finds the sites
by query on release 1.1's layout, in three passes.

1. Two modules go to each unit where functional fixes are likeliest: the
   sequencer's job control, its register file, the load port's frame
   control (with ECO 1's cells), the factor unit with the step control, and
   the argmax tree. Their sites are the centers of the two halves into
   which that unit's cells divide (two-means on the cells' places).
2. A grid of 21.6 um squares, from the core's lower left corner, covers
   the core, and every square that holds cells of the units gets one
   module at the legal site nearest its center. Where a macro covers the
   center, that site can lie 10 um or more away, so the grid alone bounds
   no distance.
3. Any cell that is still more than 30 um from every module gets a module
   at the legal site outside the hot bins nearest to it within 30 um,
   farthest cell first. The stage reports the farthest cell from a
   module.

A site is legal where the module's rows are free of macros and their
halos, since the halos have no rows. A site is moved off the hottest bins
of release 1.1's global route: bins of 5.4 um that hold 8 or more gcell
edges over the routing reserve. In release 1.1's map 30 bins are that hot
(31 in release 1.0's global route), along the east band between 108 and
140 um from the south edge and in two spots of the west band. In the first
two passes the site moves to the nearest point up to 6.48 um away whose
bin is cooler. Where no such point exists, the module is left
out and the third pass covers its cells, or the stage reports the cells
that are then farther than 30 um, with their region.

Each cell of a module, widest first, takes the free place on the site grid
nearest the module's site. Fill is taken out for that step, put back in
its old places where no module cell stands, and new fill closes the gaps.
No cell of release 1.1 moves or goes, fill aside. A free place also keeps
0.1 um from every M1 and M2 wire and via of a clock net or a port net,
because a spare cell under such a wire needs its track for the tie net,
and the router would then move the clock or port wire (trial P3 of the run
record "Spare cells").

Every input of a module cell connects to a tie cell of its own module,
never straight to a rail, so that a metal edit can free it by cutting one
branch of a tie net. The inputs of the NAND, AND, AND-OR, AND-OR-invert,
XOR and XNOR gates go to the tie-high cell (24 pins), and all others to
the tie-low cell (33 pins). The flip-flops' clock, data, scan-in and
scan-enable pins and the clock gate's clock and enable pins are therefore
low. Spare flip-flops and clock gates join no clock tree and no scan
chain, and the 8 chains keep their 4,096 bits. The outputs of the spare
cells are left open.

The spare and tie cells are named ``spare_NNN_FUNCTION_K`` with the module
number NNN (``spare_017_nand2_1``, ``spare_017_tielo_0``), and their tie
nets ``spare_NNN_tie_high`` and ``spare_NNN_tie_low``. All of them are
dont_touch in the database, so that later repairs leave them alone and an
ECO finds them by the prefix ``spare_``. A table of the modules, with each
cell's place and its free pins, is delivered with release 1.2's views.

A module leaks about 3.85 nW at TT and 53 nW at SS (the kit's figures
averaged over the input states, of which the flip-flops and the clock gate
are 26%), so the modules together leak 0.40 uW at TT and 5.5 uW at SS.
Release 1.1's idle power was 3.50 mW against 34.92 mW of standard cells at
TT (10.0%, run S11), so the idle ratio moves by about 0.001 points. The
spare cells draw no switching current, and the static IR drop (1.18% and
1.09% in run S11) does not move measurably. The idle check and the IR
analysis of release 1.2's sign-off give the figures with the modules in.

The tie nets are new and short, and every other net keeps its wires unless
the router has to move a segment to make room. No port net and no clock
net is routed again, which ``make spares_layout_compare`` checks against
release 1.1's DEF. The bound on rerouted nets in the sign-off is taken from
the trials of the stage. The spare flip-flops' clock pins are tied low, so
they carry a constant and start no timing path.

A metal-only ECO that takes spare cells follows three rules.

1. A spare flip-flop that takes a function gets its scan enable from
   ``scan_en`` and its scan input spliced into the chain of its clock, or
   the ECO's sign-off gives the reason why it stays off the chains. The
   flip-flop has only an inverted output (QN), and the chain grows by one
   bit, which the scan shift test must then expect.
2. A spare clock gate takes its clock from the input of the leaf buffer
   that drives the group, not from a leaf net, and its test enable from
   ``scan_en``. At a leaf it would add about 50 ps at SS to the group's
   insertion delay.
3. A spare BUFx2 adds about 18 ps at FF, so a hold fix of more than one
   buffer takes buffers from several modules.

11 Test
=======

Full scan has 8 chains, stitched by placement after a first global
placement. Each chain stays in one clock domain, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage. Clock gates take
scan_en on their test enable. Scan shift runs at 10 ns.

12 Speed grade 1.2 GHz
======================

12.1 Scope
----------

The speed grade has the 1.1 GHz release's function, RTL, bench and
throughput in cycles, and is laid out afresh with the core clock at
0.833 ns (1.2 GHz), on release 1.0's die (194.832 x 244.080 um),
pins, pin order and abstract, so that the chip can place either grade in
its row of four. Every other target of the specification stands: the
uncertainty, the port budgets as shares of the period, AHB-Lite at 400 MHz
with its 1.25 ns budgets, scan shift at 100 MHz, 380 ps of insertion delay,
25% SLVT, 15% idle power, 2.5% static drop per rail, 8 scan chains and 2,600
cycles a selection at 4 lanes. The levers are the implementation's:
synthesis for the period, threshold flavours, sizing, placement and the
clock trees. The grade's settings stand in flow/grade_1g2.tcl. Release 2.0
is the grade of release 1.1's source, and release 2.1 that of release
1.3's.

12.2 Core clock budgets
-----------------------

The budgets below are derived at the SS corner with the constraints' 5%
derates. The OCV of the clock counts 10% of the clock path beyond the point
that launch and capture share, about 150 ps in a lane tile after the H-tree
tap and about 300 ps between tiles. Setup of a scan flop at SS is about
31 ps. The stream ports' 35% is the share inside the macro, since the
constraints give the outside 65% (section 9). The table gives each budget
at both clocks.

======================================================= ========= =========
Budget                                                  1.1 GHz   1.2 GHz
======================================================= ========= =========
Period (ps)                                             909       833
Less 30 ps of setup uncertainty                         879       803
Less clock OCV (15 ps) and setup (31 ps)                833       757
Register to register, data path at its nominal delay    793       721
Register to register between lane tiles (30 ps OCV)     779       707
Stream port inside share (35% of the period)            318.2     291.6
Stream port, less uncertainty and setup                 257.2     230.6
South port inside share (50%), less uncertainty         424.5     386.5
SRAM read, after 218 ps x 1.10, OCV and setup, nominal  565       492
======================================================= ========= =========

Every register-to-register path loses 72 ps of nominal delay, 9% of its
budget. Release 1.0's worst core paths (the lane's squares and products,
16 to 19 cells) met 909 ps with 16 to 30 ps to spare and no SLVT cell, so
they need about 7% more speed from synthesis for the period and from the
faster flavours.

The stream ports are the hardest class, since the outside keeps 65% of the
period. Release 1.0's worst west input (ld_in_data into the skid register)
used 301.9 ps of its 318.2 ps at sign-off (run S3, +16.3 ps), which is
10.3 ps more than the grade's 291.6 ps. On release 1.1's sign-off
extraction (run S11) that path holds the input buffer (62 ps) and three hold buffers
(132 ps), and its skid register's clock comes 45.7 ps before the register
from whose arrival the port delays count. Most of that lead is the
derates, since the port delay counts from that register's late arrival and
the capture clock counts early, 10% of about 300 ps of latency. At FF the
same derates put the skid registers after the reference register, and the
main register's clock, which the buffer ahead of its stream gate delays
(section 8), comes later still. Hold repair at FF therefore pads the west
inputs, and each pad counts again at SS, at about twice its FF delay.
The grade meets the port budgets with synthesis at high effort and LVT
cells on the port paths, and holds the east outputs to the same 291.6 ps.
The worst path of each class in each trial is given in the run record
"Speed grade 1.2 GHz trials".

An SRAM read starts 218 ps after the macro's clock, which the constraints'
10% derate on the SRAMs makes 240 ps, so the read data has 492 ps of
nominal logic and wire to its register at the grade against 565 ps at
1.1 GHz. The SRAM views are typical only, so these two figures are
estimates.

12.3 Threshold flavours and idle power
--------------------------------------

The grade uses LVT and RVT cells, as release 1.0 does, and no SLVT cell.
SLVT was planned for the paths that miss, within 25% of all standard
cells, and the first two trials took 7.8% to 8.7%. The abstract lists the
implant layers in use, so that any SLVT cell adds obstructions on SLVTN
and SLVTP, and the abstract no longer equals release 1.0's. Synthesis at
high effort met the period with LVT and RVT alone (trial G3), so the grade
keeps the SLVT lever for a faster grade. The flow still reports the SLVT
share at every stage and fails above 25%.

The leakage of a NAND2x1 at TT is 0.10 nW in RVT and 1.0 nW in LVT, so the
grade's larger LVT share (34% against 27%) adds little leakage. Release
1.0's idle power was 3.50 mW against 34.86 mW at 1.1 GHz (10.0%, run S3).
Its dynamic part scales by 1.09 at 1.2 GHz, which gives about 3.8 mW
against 38.0 mW, or about 10%, within the 15% limit. The idle check runs
the bench at 0.833 ns.

12.4 Hold
---------

Hold is repaired and checked at SS and FF, and binds at FF. Beyond the
constraints' 10 ps of hold uncertainty, the grade's flow repairs hold with
a margin of 7 ps. Flat timing in the chip reads hold inside a block 4 to
6 ps worse than the block alone, and the largest gap seen between the
flow's final hold and sign-off's was 0.9 ps (release 1.1, 10.6 ps in the
ECO stage against 9.7 ps at sign-off in run S5). Release 1.0's flow keeps
10 ps. The grade takes less because each ps of hold padding on a west input
at FF costs about two ps of setup at SS, on the class with the least
setup slack.

12.5 Clock trees
----------------

The clk tree keeps the planned trunk and H-tree of section 8, whose
buffers are LVT and whose insertion delay does not depend on the period.
Release 1.0's worst clk sink was at 366.5 ps at SS on the sign-off
extraction (run S3), within 380 ps. The hclk tree also gets a planned trunk in the
grade: a BUFx24 beside the south centre Gram pair next to the hclk pin, and
a second one at the centre of the hclk registers, with the tree builder
building only below it. In release 1.0 the builder sized the two trunk
levels itself, and its choice moved the hclk insertion delay by about
30 ps between two placements (run record "hclk insertion delay from R11 to
R12", section 1).

The buffer ahead of each stream gate (section 8) is left out in the grade.
The builder already balances the band's branches to the lane tiles'
latency, and with the buffer the skid's main registers came to 381.2 ps,
over the limit, with 26 ps of enable setup slack to spare at the gates
(trial G3). Without it the registers lie inside the balanced tree and the
enable keeps 7.5 ps at sign-off (run S12), the worst setup slack of the grade.

12.6 Static IR drop
-------------------

The macro powers for IR analysis scale with the clock, to 4.36, 2.18, 1.64
and 1.09 mW, 55.1 mW for the 18 macros against 50.5 mW at 1.1 GHz. The
standard cells' power scales alike. Release 1.0's drop of 1.18% on VDD and
1.09% on VSS (run S3) then becomes about 1.29% and 1.19%, within 2.5% per
rail, on the same grid.
