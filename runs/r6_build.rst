.. ----------------------------------------------------------------------
.. r6_build.rst
.. Run r6: AO221 out of synthesis and a fanout limit at placement
.. ----------------------------------------------------------------------

==============================================================
Run r6: AO221 Out of Synthesis and a Fanout Limit at Placement
==============================================================

1. Run
======

Run r6 builds the block from an empty folder (``make views BUILD=build/r6``)
with the stages of commit 0c81075. It started at 07:49 on the day of this
record, and this record gives what it had reached when it was written
(section 4). It is no sign-off run yet: the figures of the README stay
those of run r5.

2. Changes and their reasons
============================

- ``AO221x1`` and ``AO221x2`` are kept out of synthesis (``flow/cells.py``).
  In the router's first iteration on run r3's block they carried 44% of the
  M2 violations on 4.1% of the cell area (record of run r4, section 6), and
  the first iteration of runs r4 and r5 left about 34,000 violations, over
  2 h 40 min of routing in all. This is the change aimed at the router.
- Placement repair takes a fanout limit of 40 (``MAX_FANOUT`` in the block's
  settings, ``set_max_fanout`` in ``flow/place.tcl`` before
  ``repair_design``). Run r5's one slew miss was a 63-load net that read
  220.2 ps on the global-route estimate and 322.9 ps extracted at FF, so no
  slew margin at a later stage short of about a third would have split it
  (record of the ECO trials on run r5's block). 433 nets of run r5's
  global-route database, clock nets included, have more than 40 loads.

3. Figures so far
=================

Synthesis mapped no ``AO221`` cell (4,230 in run r5) and gave 83,029 cells
and 23,155.8 um2 of cell area, against 82,177 cells and 23,047.5 um2 in
run r5 (+0.47% area). The starting utilization is 52.53% (r5: 52.30%).

The flow's own estimates at each stage, against run r5, are given below
(setup at SS and hold at FF of ``clk``, placement and global-route
parasitics).

=========================  =================  =================
Stage                      Run r5             Run r6
=========================  =================  =================
Global placement, setup    -73.2 ps           -81.3 ps
Detailed placement, setup  +12.9 ps           +14.7 ps
Detailed placement, hold   -14.2 ps           -14.2 ps
Design area after place    25,128 um2 (54%)   25,348 um2 (54%)
Detailed placement time    188 s              745 s
Clock tree, setup           +19.8 ps           +20.9 ps
Clock tree, hold            -18.9 ps           -2.3 ps
Hold buffers, clock tree    2,790 inserted     4,244 inserted
``clk`` insertion at SS     337.9 ps (max)     336.7 ps (max)
Global route, setup        +34.3 ps           +35.0 ps
Global route, hold         -14.3 ps           -3.9 ps
Slew pins over, estimate   0                  4
Design area, global route  27,160 um2 (58%)   27,418 um2 (58%)
Global route, M2 usage     45.88%             47.34%
Global route overflow      0                  0
=========================  =================  =================

The fanout limit acted in the detailed placement step only: its
``repair_design`` found 101 fanout violations and inserted 1,698 buffers in
109 nets, among them the scan enable, whose 16,946 loads it spread over a
tree of buffers with at most 40 loads each, ahead of the clock tree stage
that builds the scan enable's planned tree. In the global placement step the
same call reported no fanout violation, and 100 data nets of
``4_1_place_global.odb`` still had more than 40 loads, all driven by
buffers that its own slew repair had inserted. Why the limit was not
applied there was not looked into.

Global route left no overflow. After its repair, four pins stood over the
320 ps limit on the estimate, up to 325.3 ps, all loads of one four-load
net (``net13933``, driven by a ``BUFx10`` LVT buffer that placement repair
inserted); run r5 had none there. Since the estimate of a net's slew fell
short of its extracted slew by up to a third on run r5, this net is likely
to miss the limit at sign-off too. Why global-route repair left it was not
looked into.

4. State when this record was written
=====================================

The stages up to global route took: synthesis 79 s, floorplan and grid
81 s, global placement 544 s, detailed placement 745 s (188 s in run r5,
the time going to the fanout and timing repair), scan stitching 61 s, clock
tree 332 s and global route 560 s.

Detailed routing started at 08:33 with twelve threads. Its first iteration
took 31 min 41 s (r5: 35 min 44 s) and left 25,201 violations, against
34,002 in run r5 (-26%), with a peak of 39.5 GB. The M2 ones fell most, as
the table below gives.

========================  ===========  ===========
First iteration           Run r5       Run r6
========================  ===========  ===========
M2 end-of-line            1,852        814
M2 end-of-line keep-out   11,679       5,232
M2 spacing                784          545
M2 shorts                 1,949        1,679
M3 spacing                2,929        2,981
All layers                34,002       25,201
========================  ===========  ===========

Routing was still running when this record was written, so run r6 has no
routed database, ECO stage, views or sign-off yet. The next steps are
``make views BUILD=build/r6``, which continues from the last stage saved,
and ``make signoff BUILD=build/r6 SIGNOFF_ARGS="--record --release"``.
The four-load net over the slew limit on the estimate (section 3) is the
first thing to read once it is extracted.
