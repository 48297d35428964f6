.. ----------------------------------------------------------------------
.. spec.rst
.. Frevo-TNR block specification
.. ----------------------------------------------------------------------

=====================================
Frevo-TNR Temporal Noise Reducer
=====================================

1. Design
=========

Frevo-TNR is the motion-compensated temporal noise reducer of the set-top
transcoder. One flat instance, ``frevo_tnr``, filters the 8-bit luma of up to
six 4K60 streams, which share it at frame boundaries. Each decoded 8x8 block is
compared with the previous filtered frame at up to ``NUM_PRED`` candidate
vectors, each refined over +/-1 pixel, and the best match is blended with the
block pixel by pixel. The result goes to the scaler and to writeback, and
writeback returns it as the next frame's reference.

The core runs on ``clk`` at 1.0 GHz. A block occupies the search for a slot of
16 cycles, and four pixels per cycle leave the blend, so the block rate is
62.5 Mblock/s (4.0 Gsample/s) at full rate. Host access is an AHB-Lite slave on
``hclk`` at 400 MHz, which is asynchronous to ``clk``.

The port list, the register map and the outcome of every collision of requests
are given in the Frevo-TNR Interface Specification. This document gives the
function, the pipeline and its schedule, the memories, the frame and reset
rules, the size and the floorplan.

2. Function
===========

2.1 Frame and block geometry
----------------------------

A frame is ``W`` pixels wide and ``H`` pixels high, with ``W`` a multiple of 32
from 64 to 3840 and ``H`` a multiple of 8 from 16 to 2160. It holds
``BW = W/8`` block columns and ``BH = H/8`` block rows, sent in raster order.
Block ``(bx, by)`` covers pixels ``x = 8*bx`` to ``8*bx+7`` and ``y = 8*by`` to
``8*by+7``. Pixel ``(r, c)`` of a block is the pixel in row ``r`` and column
``c``, both 0 to 7.

2.2 Decoded vector
------------------

The side-info word carries the decoded vector in quarter pixels, ``mvx`` (12
bits) and ``mvy`` (10 bits), both two's complement. It is rounded to integer
pixels by

``px = (mvx + 2) >>> 2`` and ``py = (mvy + 2) >>> 2``

where ``>>>`` is an arithmetic shift, so halves round upwards. A block whose
rounded vector has ``|px| > 64`` or ``|py| > 16`` is rejected.

2.3 Predictors and candidates
-----------------------------

A block has up to ``NUM_PRED`` predictors, taken in the order below. The order
is fixed for every ``NUM_PRED``, and the left predictor is always the last.

The following table lists the predictors by engine index ``k``.

=========  ======================  ======================  ======================
``k``      ``NUM_PRED`` = 2        ``NUM_PRED`` = 3        ``NUM_PRED`` = 4
=========  ======================  ======================  ======================
0          decoded                 decoded                 decoded
1          left ``(bx-1, by)``     upper ``(bx, by-1)``    upper ``(bx, by-1)``
2                                  left ``(bx-1, by)``     upper-right ``(bx+1, by-1)``
3                                                          left ``(bx-1, by)``
=========  ======================  ======================  ======================

The decoded predictor is the rounded vector of section 2.2. A neighbour
predictor is the validated vector (section 2.5) of that neighbour in the
current frame. A neighbour outside the frame, or one that left no validated
vector, gives no predictor, and its engine does nothing for that block. Two
predictors may be equal, and are then searched twice with the same result.

Predictor ``(px, py)`` has nine candidates ``(px+dx, py+dy)`` with ``dx`` and
``dy`` from -1 to +1. A candidate ``(vx, vy)`` is valid when all of these hold:

* ``|vx| <= 64`` and ``|vy| <= 16``.
* Its reference block lies inside the frame: ``0 <= 8*bx + vx <= W-8`` and
  ``0 <= 8*by + vy <= H-8``.

The SAD of a candidate is the sum over the 64 pixels of
``|cur(r, c) - ref(8*by + vy + r, 8*bx + vx + c)|``, where ``ref`` is the
reference frame. It is at most 16,320 and needs 14 bits.

2.4 Decision
------------

Within an engine, the valid candidates are visited in the order ``dy`` = -1, 0,
+1, and within each ``dy`` the order ``dx`` = -1, 0, +1. The engine's result is
the first candidate with the smallest SAD. Over the engines, taken in the order
``k`` = 0, 1, 2, 3, the block's best candidate is the first engine result with
the smallest SAD. Ties therefore always go to the earlier engine and the
earlier candidate.

A block is passed through unfiltered, and leaves no validated vector, when any
of these holds:

* its intra flag is set,
* it is rejected (section 2.2),
* no engine has a valid candidate,
* it lies outside a frame (section 4.3).

The skip flag has no effect on the filter. A skipped block is searched,
blended and leaves a validated vector like any other block, because the codec's
skip only says that the block has no residual, and such blocks are where
temporal noise reduction helps most.

2.5 Validated vector
--------------------

The validated vector of a filtered block is its best candidate. It always lies
within +/-64 horizontally and +/-16 vertically and inside the frame. It is the
left predictor of the block to the right and the upper and upper-right
predictor of the blocks below, within the same frame only.

2.6 Weight
----------

Every pixel of a filtered block gets a weight ``w`` from 0 to 16. With the
block's quantizer level ``qp`` (side info), the reference pixel
``ref`` of the best candidate and the current pixel ``cur``:

* ``s = STRENGTH[qp]``, 5 bits.
* ``e = min(r, 7-r, c, 7-c)``, the distance to the block edge, 0 to 3.
* ``d = |cur - ref|`` and the class ``q`` = 3 if ``d > T2``, else 2 if
  ``d > T1``, else 1 if ``d > T0``, else 0. The comparisons are made in this
  order, so thresholds that are not ascending still give one defined class.
* ``g = GAIN[4*e + q]``, 5 bits.
* ``w = min(16, (s * g + 16) >> 5)``.

A pixel of a block that is passed through has ``w = 0``.

2.7 Blend
---------

Each output pixel is

``out = cur + ((w * (ref - cur) + 8) >>> 4)``

with the product and sum in signed arithmetic and ``>>>`` an arithmetic shift.
The result lies between ``cur`` and ``ref``, so it needs no clamp. With
``w = 0`` it equals ``cur``, and with ``w = 16`` it equals ``ref``.

2.8 Vector signature
--------------------

For verification and field diagnosis, the core folds the decision of every
block of a frame into a 32-bit signature. It starts at 0 at the first block of
the frame. For each block in order, with ``V`` the 15-bit value
``{valid, vy[5:0], vx[7:0]}`` of its validated vector (``V = 0`` for a block
that leaves none),

``sig = {sig[30:0], sig[31]} ^ V``.

When a frame ends, its signature is published in the register
``VECTOR_SIGNATURE`` (Interface Specification, section 3).

3. Pipeline
===========

3.1 Units
---------

The core is a fixed slot schedule. The table below lists the units.

================  ==================================================================
Unit              Function
================  ==================================================================
``tnr_inbuf``     Three block buffers with their side-info words
``tnr_sched``     Frame and block position, slot start, frame boundary and drain
``tnr_pred``      Rounding, range check, neighbour vectors, window origins and clamp
``tnr_refwin``    Eight banks, fill buffer and credits, both interlocks, bank
                  schedule, row extractors and row rotator
``tnr_sad``       One engine per predictor: 10x10 window and nine SADs
``tnr_decide``    Engine minimum, running best, validated vector, best-block copies
``tnr_vecbuf``    Validated vectors of the block row above
``tnr_weight``    Per-pixel weight, four lanes
``tnr_blend``     Four blend lanes
``tnr_outbuf``    Output FIFO of six beats
``tnr_ahb``       AHB-Lite slave, register file and commit snapshot
``tnr_cfgsync``   Commit handshake, active parameter set, status snapshot
================  ==================================================================

3.2 Cycle convention
--------------------

Cycles are counted in one way throughout. A register written "in cycle n" is
written at the clock edge that ends cycle n. In the address cycle of a bank
access, the address and controls are held at the bank pins by registers
written in the cycle before, and the bank samples them at the edge that ends
the address cycle. Read data leaves the bank in the next cycle, passes the row
extractors and the rotator, and is written into a window register at the end
of that cycle.

3.3 Slot schedule
-----------------

A slot starts in cycle 0 and lasts 16 cycles. Window ``k`` has its address
cycles at ``A = 3k``, ``3k+1`` and ``3k+2`` (rows 0 to 3, 4 to 7 and 8 to 9 of
the window). The table below gives the stages of engine ``k``, counted from
``A``.

===========  ===================================================================
Cycle        Stage
===========  ===================================================================
A-1          Window origin, clamp and bank addresses written to the address
             registers
A to A+2     Address cycles, rows written to the window at the end of A+1 to A+3
A+2 to A+9   Absolute differences of current rows 0 to 7, one row a cycle
A+10         Adder tree, eight differences for each of nine offsets
A+11         Accumulation, last SAD sample written
A+12         Comparison of the nine offsets in pairs
A+13         Engine minimum written
A+14         Running best over the engines, best-block copy, validated vector
             register (left engine)
===========  ===================================================================

For the left engine, ``k = NUM_PRED - 1``, the validated vector is written at
the end of cycle ``A+14``. The successor's left window has its origin cycle at
``A+15``, which is the successor's cycle ``3k-1``, and its first address cycle
at ``A+16``. The path from the validated-vector register through the 12-bit
add, the clamp and the bank select to the address registers beside the banks
therefore has exactly one cycle. The successor's first left row leaves the
bank at ``A+17``, eight cycles after the last absolute difference at ``A+9``,
so the left predictor stalls nothing and 16 cycles per block hold for every
``NUM_PRED``. No register can be added in the bank read path, the SAD and
decision stages or the origin path without breaking that loop.

A block with no search (intra, rejected or outside a frame) still takes a slot
of 16 cycles and reads no bank. Its decision is made at the same cycle as a
searched block's.

3.4 Slot start
--------------

A new slot starts in a cycle in which all of these hold:

* At least 16 cycles have passed since the previous slot started.
* The block's four beats and its side-info word are in the input buffer.
* Every reference column that the block may read is written (section 5.3).
* The blend of the block two slots back has started at least three cycles
  before. This frees that block's copy buffer before the new block's first
  running-best write in its cycle 14, with one cycle for the registered
  check.
* The block's frame has an active parameter set (section 4.2).

The blend of a block starts when its decision is complete and the output FIFO
has room for all four of its beats besides those still in the blend pipeline,
so the blend never stops in mid-block. The FIFO holds six beats, because at
the end of one block's blend two of its beats are still in the five-cycle lane
pipeline, and four beats of room would then hold the next blend back. Under
no backpressure the blend of block ``n`` starts in cycle ``3*NUM_PRED + 12`` of
its slot and ends 16 cycles later.

3.5 Throughput
--------------

With input, fill and output never waiting, a block leaves every 16 cycles. The
sustained figure is measured by the testbench's workload run, which prints
``FIGURE cycles_per_block`` (limit: 20.0). Each frame boundary costs the drain
of section 4.2 and the fill of the first three reference columns, a few
hundred cycles.

4. Frames and parameter sets
============================

4.1 Parameter sets
------------------

A parameter set holds the frame size, the thresholds ``T0`` to ``T2``, the
``GAIN`` and ``STRENGTH`` tables and the repeat bit. The host writes the
shadow registers and then commits them. A commit copies the shadow registers
into the committed set and raises a request to the core. The core copies the
committed set into its one active set at a frame boundary and acknowledges.
The committed set has no reset, so a copy gives the old or the new set and
never a mix.

A commit is refused, and a sticky status bit is set, while a previous commit is
still in flight, while the core is in reset, or when the frame size is out of
range.

4.2 Frame boundary
------------------

A frame starts at a block whose frame-start flag is set. Before that block is
accepted, the core:

1. Stops accepting blocks and waits until every earlier block has left the
   blend (drain), because the weights of a block come from the active set.
2. Publishes the previous frame's signature if that frame was cut short
   (section 4.3).
3. Applies a parameter set. A committed set that is waiting is taken. Otherwise
   the active set is kept if its repeat bit is set. Otherwise the core waits
   for a commit, with ``blk_ready`` and ``side_ready`` low, so a late commit
   costs a stall and never the frame alignment.
4. Allows the reference fill of the new frame (section 5.4).

A set applies to one frame unless its repeat bit is set.

4.3 Frame alignment
-------------------

The core counts the blocks of a frame. The following table gives the outcome of
every case in which the frame-start flag and the count disagree. Each case but
the normal start sets the sticky bit ``FRAME_MISMATCH``.

==========================================  ===========================================
Case                                        Outcome
==========================================  ===========================================
Flag set before the count ends (early)      The frame is cut. Its remaining reference
                                            beats are discarded by count, and the new
                                            frame starts at this block (section 4.2).
Count ended, next block has no flag (late)  The block is outside a frame. It is passed
                                            through unfiltered, reads no reference,
                                            writes no vector and is not counted.
Flag on the first block after a reset       Normal start.
No flag on the first block after a reset    Outside a frame, as for a late flag.
==========================================  ===========================================

The fetcher always sends whole frames, so that the count of beats realigns the
reference stream in every case.

4.4 Status snapshot
-------------------

When a frame ends, either because its last block is decided or because it is
cut, the core publishes the frame count, the frame's vector signature and the
mismatch bit to the fabric domain through a four-phase handshake, whose two
halves a core reset returns to idle. The mismatch bit
reports every disagreement seen since the previous snapshot, so a late flag is
reported with the next frame that ends. The snapshot is held in the core until
the next one, so it is stable while the fabric copies it. A frame interrupted by a core
reset publishes nothing and is not counted. Blocks outside a frame enter no
signature. The core spaces snapshots at least 256 cycles apart, and holds a
cut frame's snapshot back when needed, because a frame cut after a few blocks
can end sooner.

5. Reference window
===================

5.1 Bands and rings
-------------------

The reference window holds 256 columns by 96 rows of the previous filtered
frame in eight banks of 256 words of 128 bits. It is split into two halves of
48 rows. Each reference band is numbered in the order of arrival since the core
reset, and band ``g`` goes into half ``g mod 2``. The band of block row ``by``
holds frame rows ``8*by - 20`` to ``8*by + 27`` as band rows 0 to 47. Each half
is a ring of eight double-words of 32 columns, and frame column ``x`` lies in
ring slot ``(x >> 5) mod 8``.

Every window that a block can read lies in its band. Its columns run from
``8*bx - 65`` to ``8*bx + 72``, and its rows from ``8*by - 17`` to
``8*by + 24``.

5.2 Bank mapping
----------------

A bank word holds 16 horizontally adjacent pixels, the pixel of column
``16*w + i`` in bits ``8*i+7`` to ``8*i``. The ring word is ``rw = w mod 16``.
The bank and address of band row ``br`` and ring word ``rw`` in half ``h`` are

* bank ``{br[1:0], rw[0]}``, so the four row phases form four bank pairs, with
  even and odd words side by side,
* address ``{h, br[5:2], rw[3:1]}``, eight bits, of which 192 values are used.

Because ``8*by - 20`` is a multiple of 4, ``br[1:0]`` equals the frame row's
two low bits. A span of 10 columns at any origin lies in one even and one odd
word, and four consecutive rows lie in four different pairs, so a row group of
a window reads every bank once.

5.3 Window reads and the read interlock
---------------------------------------

The window of engine ``k`` has its origin at column ``8*bx + px - 1`` and row
``8*by + py - 1``, clamped into ``[0, W-10]`` and ``[0, H-10]``. The origin is
a 12-bit sum in which 3968 to 4095 stand for -128 to -1, so the clamp sees
every negative sum as negative (the largest true origin is 3895 at
``W = 3840``). The clamped origin, not the true one, is carried with the window
to the engine and to the decision, and the vector of window offset ``(a, b)``
is ``(ox + a - 8*bx, oy + b - 8*by)`` with ``(ox, oy)`` the clamped origin.
Offsets whose vector is not one of the predictor's valid candidates are
excluded, so the clamp never changes a vector.

A row extractor takes the even and odd words of a row in column order and
selects the ten pixels from ``ox mod 16``. The rotator puts the four rows of a
group into window order by ``oy mod 4``.

Read interlock: a slot starts only when, in the block's band, every column up
to ``min(W-1, 8*bx + 72)`` has all 48 rows written. This is checked for every
block inside a frame, whether or not it searches.

5.4 Fill
--------

The fetcher sends each band as double-word columns from left to right, each as
48 beats from band row 0 to 47. A beat carries 32 pixels of one row, the pixel
of column ``32*j + i`` in ``ref_data`` bits ``8*i+7`` to ``8*i``. The beats of
rows and columns outside the frame may hold any value. A frame has
``BH * (W/32) * 48`` beats, 12 for each block.

Beats are written into a fill buffer of 12 entries. A beat goes to its row's
bank pair, the even word (``ref_data[127:0]``) to the even bank and the odd word
to the odd bank, in a cycle in which no slot is in its read cycles 0 to
``3*NUM_PRED - 1``. Up to four beats, one for each pair, are written in one
cycle. The beats of one pair are written in order.

Write interlock: the beat of column ``j`` of band ``g`` is written only when

* the band's frame has an active parameter set (section 4.2),
* half ``g mod 2`` is free, that is the latest block that has started a slot
  lies in band ``g`` or ``g - 1`` (before the first slot after a reset both
  halves are free, so bands 0 and 1 may be written), and
* for ``j >= 8``, the column ``j - 8`` that it replaces is released. Column
  ``c`` of band ``g`` is released when the latest block that has started a slot
  lies in band ``g`` at ``bx >= 4*c + 13``, which puts every column of
  ``c`` left of ``8*bx - 65`` for that block and every later one.

A beat that is discarded (section 4.3) is retired without a bank write.

5.5 Credits
-----------

The fetcher starts with no credits. The core holds ``ref_credit`` low during
its reset and for 64 cycles after it, so that a fetcher whose own reset ends a
few cycles later loses no credit. It then returns the full count of 12, one
credit each cycle, and afterwards one credit for each beat that leaves the
fill buffer, at most one a cycle. The fetcher must be out of reset within 64
cycles of the core, and answers credits as the Interface Specification,
section 2.4, requires, so that within a frame a beat's round trip is at most
four cycles. The fill buffer cannot overflow, because the fetcher sends one
beat for each credit.

5.6 Fill rate
-------------

The fill needs 12 beats each 16-cycle slot. It can write 4 beats in each of the
``16 - 3*NUM_PRED`` cycles that the windows leave free, and receive at most one
beat a cycle. At ``NUM_PRED`` = 4, beats that arrive during the 12 read cycles
wait in the 12-entry buffer, and the four free cycles write them. Whenever the
fill falls behind, the read interlock delays a slot, and the cycles without
reads let it catch up.

6. Vector line buffer
=====================

The validated vectors of the block row above are kept in two 256x32 macros,
word ``bx`` in macro ``bx[8]`` at address ``bx[7:0]``. A word holds
``{valid, vy[5:0], vx[7:0]}`` in bits 14 to 0, with bits 31 to 15 zero.

In the slot of block ``(bx, by)``, with ``by > 0``, the core reads word
``bx + 1`` in cycle 1 if ``bx + 1 < BW``, which is the block's upper-right and
the next block's upper predictor. The first block of a row also reads word 0
in cycle 0. The block's own word ``bx`` is written once it is decided, in the
first cycle in which its macro is not read. The row above is therefore read
before it is overwritten, because block ``(bx, by)`` writes word ``bx`` after
block ``(bx-1, by)`` has read it. With ``W >= 64`` the first block of a row
reads words that were written at least six blocks earlier.

Blocks outside a frame neither read nor write the buffer. The first row of a
frame reads nothing, so words left from an earlier frame are never used.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer (``tnr_rst_sync``), and then acts as the synchronous reset of the
whole core domain. It must stay low for at least eight ``hclk`` periods. The
decoder, the fetcher, the scaler and writeback share it, and after it every
stream restarts at the first block of a frame.

A core reset alone:

* empties the pipeline, the input and output buffers, the fill buffer, the
  interlocks and the credit count, and drops any disagreement that no
  snapshot has reported and any snapshot that has not reached the fabric,
* holds ``blk_ready``, ``side_ready``, ``out_valid`` and ``ref_credit`` low while
  it lasts, and ``ref_credit`` for 64 cycles after it,
* discards the active set and any pending commit, returns both halves of the
  commit handshake to idle and sets the sticky bit ``CORE_RESET``,
* leaves the register file and the committed set untouched.

After it the core waits for a new commit before it starts a frame, so a
stream never runs with a set meant for another. Blocks outside a frame need no
set and pass through at once.

7.2 Fabric reset
----------------

``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB-Lite
requires, and is the direct synchronous reset of the fabric domain. An access
in the first ``hclk`` cycle after it is accepted. A fabric reset alone returns
the register file and the status bits to their reset values and drops a
request that the core has not yet taken. The committed set, the active set and
the frame in progress are untouched.

7.3 Scan
--------

In scan shift (``scan_mode`` = 1) the core reset is taken from ``rst_n``
directly, bypassing its synchronizer, and ``scan_en`` opens every clock gate.

8. Size
=======

The first estimate at ``NUM_PRED`` = 3 was 52,500 cells. Synthesis of the full
RTL gives about 81,500 cells at ``NUM_PRED`` = 3, of which about 16,900 are
flip-flops and 4,800 are buffers, and that measured size replaces the estimate.
The table below gives the first estimate by part, and the README gives the
synthesized counts of each run.

=================================================  =======  ===========
Part                                               Cells    Flip-flops
=================================================  =======  ===========
Windows, SAD engines, adder and minimum stages     22,500   2,950
Best-candidate selection and two 8x8 copies        8,000    1,100
Row extractors and rotator                         6,000    0
Fill buffer (12 beats), interlocks, bank schedule  6,000    3,200
Input buffer, weights, blend, output               6,000    2,100
Predictors, vector buffer control                  1,500    200
AHB slave, register file, active set               2,500    1,000
Total (first estimate)                             52,500   10,550
=================================================  =======  ===========

9. Floorplan and clocking
=========================

9.1 Outline
-----------

The core is a rectangle 1.6 times as wide as it is high, sized at RTL freeze
for 52% starting utilization: the cell area of the synthesized netlist with
the scan flip-flops swapped in, plus the 11,938 um2 of the ten macros (eight
of 16.72 x 84.0 um and two of 8.36 x 42.0 um), divided by 0.52. The outline
is then fixed at a core of 273.888 x 171.180 um inside a 1.08 um margin, a die
of 276.048 x 173.340 um, and later synthesis changes only move the starting
utilization, which is reported.

9.2 Macros
----------

The eight banks stand upright in one row along the north edge, in four pairs.
Their pins are all on one long edge, so the two banks of a pair are mirrored to
face each other across a channel of about 18 um, in which the pair's row
extractor and write data registers are placed. Neighbouring pairs stand back to
back. The bank row takes 8 x 16.72 + 4 x 18 = 206 um of the width and 84 um of
the height, which leaves about 68 um below it for the logic. The two vector
macros stand on the south edge below the predictor unit.

9.3 Logic
---------

The logic below the bank row follows the data. The input buffer lies on the
west edge, the window registers and SAD engines in the middle under the banks,
the decision east of them, and the weights, blend and output FIFO on the east
edge. The AHB slave and the register file take the north-east corner beside the
bank row.

9.4 Pins
--------

The table below gives the pin edges.

===========================================  ======
Pins                                         Edge
===========================================  ======
``blk_*``, ``side_*``                         West
``out_*``                                    East
``ref_*``, AHB-Lite ``h*``                   North
``clk``, ``rst_n``, ``scan_*``               South
===========================================  ======

9.5 Power
---------

The power grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
that carries no signal. Each bank gets M5 straps over its M4 supply pins.
Static IR drop is at most 3% per rail, with 4 mW per bank and 1 mW per vector
macro at full rate, fed from flip-chip bumps 50 um apart for each rail.
Signals use M1 to M7.

9.6 Clocks
----------

The table below gives the clocks.

=========  ==========  =========  =============================
Clock      func        shift      Uncertainty setup / hold
=========  ==========  =========  =============================
``clk``    1.0 ns      10 ns      30 ps / 10 ps
``hclk``   2.5 ns      10 ns      75 ps / 10 ps
=========  ==========  =========  =============================

The core clock tree has one trunk from the south edge to the centre of the
die. Its insertion delay, the macro clock pins included, is at most 350 ps, to
balance with the decoder and the scaler. The bank clock pins are taken off
before the tree is built and joined to the register tree after it. Clock gates
with a test enable (``tnr_icg``) are placed with their registers, one for each
window row group, block buffer, copy buffer and register group.
