.. ----------------------------------------------------------------------
.. design_review.rst
.. Findings against the Frevo-TNR plan and their fixes
.. ----------------------------------------------------------------------

==============================
Frevo-TNR Design Review Record
==============================

1. Scope
========

The plan of Frevo-TNR was reviewed before design work against the
requirements, by working concrete cases through it: area and pin counts,
timing budgets across boundaries and corners, the clock and power plans and
the design's own hazards. The plan was then fixed, and the Frevo-TNR Block
Specification is the fixed plan. A second reading of the plan added the cases
of section 3. Section 4 lists the changes made while the specification was
written, which had the same treatment.

Severity is Serious where the fault corrupts pixels, vectors or alignment or
misses a requirement, and Minor where it costs throughput or margin only.

2. First review
===============

The table below gives each finding, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With four predictors searched in the order decoded, upper, left,
       upper-right, the decision waited for the upper-right engine and the
       next block's left window could only start 10 cycles late, so a
       3840-wide row averaged about 20 cycles a block.
     - Serious
     - The left predictor is always searched last, for every ``NUM_PRED``
       (Block Specification, 2.3).
     - Left-hazard run at ``NUM_PRED`` 2, 3 and 4 (``make bench-np``), which
       asserts 16 cycles a block.
   * - DR-2
     - At a frame edge the window origin is clamped into the frame. Without
       the clamp's shift, the nine offsets stood for other vectors than the
       ones searched, and a zero-motion match at the top edge was reported as
       (0, -1).
     - Serious
     - The clamped origin goes with the window to the engine and the decision,
       each offset keeps its true vector, and candidates outside the frame
       are excluded. A block with no candidate left passes through (2.3, 5.3).
     - Edge run, vectors out of all four edges, compared pixel by pixel and by
       signature with the model.
   * - DR-3
     - The left loop was counted as 17 cycles with a 5-cycle gap, while the
       schedule gave 15 cycles and a gap of 8, so the stall figure had no
       basis and the margin against the 8-cycle limit was nil.
     - Serious
     - One cycle convention (3.2). The loop closes in 15 of 16 cycles and the
       gap is exactly 8, with no register to spare in the bank read path or
       the decision.
     - Left-hazard run (16 cycles a block), and placed timing of both
       one-cycle paths. The RTL assertion on the gap checks back-to-back slots
       only. The check that ``make bench`` binds into the scheduler holds
       every slot to a gap of 8 cycles plus the slot's own wait.
   * - DR-4
     - With 8 fill beats and a four-cycle round trip, four predictors reached
       12 beats a slot at best, against the 12 needed at width 3840.
     - Minor
     - Within a frame the fetcher answers a credit within two cycles
       (Interface Specification, section 2.4), and the fill buffer holds 12
       beats (5.4 to 5.6).
     - Workload run (cycles a block), the starvation run with the fetcher
       at its largest latency, and the bounded starvation run, whose pauses
       stay within two cycles and must keep 16 cycles a block.
   * - DR-5
     - The size limit of 100,000 cells lets synthesis pass up to 150,000
       against a plan of about 50,000.
     - Serious
     - Not adopted: the limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. ``NUM_PRED`` and the
       count that every synthesis reports hold the design near 50,000.
     - Cell count at first synthesis, in the README.
   * - DR-6
     - With ``hresetn`` released through a synchronizer, an AHB write in the
       first cycle after the reset completed while the registers were still
       in reset, and was lost.
     - Serious
     - ``hresetn`` is the direct synchronous reset of the fabric domain, timed
       with the AHB budget (7.2).
     - Fabric-reset run: a write in the first ``hclk`` cycle after the reset,
       read back.
   * - DR-7
     - A core reset after two beats of a block made the core take the third
       beat as the start of a new block, with no way to realign.
     - Serious
     - ``rst_n`` resets the whole core domain and its neighbours, and every
       stream restarts at the first block of a frame (7.1).
     - Core-reset run in mid-block with the bench's neighbour models reset by
       the same signal, and an access in the first cycle after it.
   * - DR-8
     - At width 4096 the origin of the last block with a vector of +64 wrapped
       in 12 bits to a legal column.
     - Serious
     - Frames are at most 3840 wide, and the clamp reads sums from 3968
       upwards as negative (5.3).
     - Wide run: 3840 wide with +/-64 at the first and last block. Every run
       also commits widths of 32 and 3872 and a height of 2168 and expects
       them refused.
   * - DR-9
     - Without a frame marker, a commit that arrived one block late made the
       core read a 1920-wide stream as 3840 wide for good.
     - Serious
     - A frame-start flag in the side info, sets that apply to one frame
       unless repeated, a stall until a set applies, and a reported
       realignment to the flag (4).
     - Switch run with a late commit and misplaced flags.
   * - DR-10
     - The core was sized from the synthesized area, before the scan swap, and
       the size table missed the pipeline and copy registers, so placement
       started above 52%.
     - Serious
     - The core is sized from the netlist with scan flip-flops counted, and
       the size table counts those registers (8, 9.1).
     - Utilization of the first placed run, from the floorplan check.

3. Second reading
=================

The table below gives the cases of the second reading. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - With frames of two streams back to back, the next frame's set became
       active while the last blocks of the previous frame were still being
       weighted, so they were blended with the wrong tables.
     - Serious
     - The core drains the pipeline before it applies a set (4.2), and the
       next frame's bank writes wait for that set.
     - Switch run, with different tables and no gap between the frames.
   * - DR-12
     - The fill could overwrite a ring slot as soon as no block in flight read
       it, although the next block, with a legal vector of -64, still needed
       it.
     - Serious
     - Columns are released by position against the latest started block
       (5.4), and a slot waits until its columns up to ``8*bx + 72`` are
       written (5.3).
     - Limits run: zero vectors followed by -64 with a fetcher at full speed,
       and the decoder holding each far-left block back 300 cycles so that the
       fill runs up to the release limit. A release one double-word early
       fails it.
   * - DR-13
     - Credits returned right after the core reset could reach a fetcher still
       in reset and be lost for good.
     - Serious
     - ``ref_credit`` stays low for 64 cycles after the core reset, and the
       fetcher must count credits by then (5.5).
     - Core-reset run with the fetcher released up to 10 cycles after the core,
       which checks that all 12 credits arrive.
   * - DR-14
     - After an early frame-start flag, the reference stream stayed on the
       old frame's bands, and every later frame was compared with wrong rows.
     - Serious
     - The fetcher sends whole frames, an early flag discards the rest of the
       old frame's beats by count, and blocks after a frame without a flag
       pass through without taking reference data (4.3).
     - Switch run with an early and a late flag.
   * - DR-15
     - The effect of a core reset on the active and pending sets was not
       defined, so a stream could restart with another stream's set.
     - Serious
     - A core reset discards both, returns the handshake to idle and sets
       ``CORE_RESET`` (7.1).
     - Core-reset run with a commit pending at the reset.
   * - DR-16
     - The skip flag had no defined effect, and two readings gave different
       pixels and vectors.
     - Minor
     - A skipped block is searched and blended like any other (2.4).
     - Static and limits runs with skipped blocks, compared with the model.

4. Changes during specification
===============================

The table below gives the changes that the specification made to the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Fill writes on the two bank pairs that a window's third address cycle
       leaves free put the left window's clamped origin row into the fill
       arbitration, lengthening the one-cycle origin path.
     - Minor
     - Fill writes only in cycles without window reads, up to four beats a
       cycle, one for each pair (5.4). The cost is measured by the workload
       and starvation runs.
     - Placed timing of the origin path. The change is not visible at the
       ports (the workload figure moves from 16.346 to 16.350 cycles a block).
   * - DR-18
     - With a two-beat skid buffer, output backpressure in mid-block stopped
       the blend while the search of the block two slots later wrote its copy
       buffer.
     - Serious
     - A six-beat output FIFO, a blend that starts only with room for a whole
       block beside the beats still in its lane pipeline, and a slot start
       that waits for the blend of the block two slots back (3.4). With four
       beats the workload measured 23.3 cycles a block, with five 19.3 and
       with six 16.4.
     - Left-hazard run (16 cycles a block) and the workload figure for the FIFO
       depth, backpressure run for the slot wait.
