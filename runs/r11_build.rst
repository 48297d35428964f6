.. ----------------------------------------------------------------------
.. r11_build.rst
.. Record of run r11
.. ----------------------------------------------------------------------

==========================
Run r11: Build of 5ba487d
==========================

1. Run
======

Run r11 builds the RTL, hold margins and corner conditions of run r10 with
the tree stage of commit 5ba487d, in which the clock gates drive their
registers without buffer levels below them and the ungated tree loses two
delay buffers at its root (flow document, section 4.6). Its stages through
scan stitching are run r10's: their databases, stamps, logs and reports
were copied with their dates into a new folder under ``/var/cache``, and
make found them current by their content stamps. ``make cts`` and ``make
grt`` then ran in the working tree, whose flow files equal those of
5ba487d, and ``make signoff SIGNOFF_ARGS=--record`` started at 09:25 UTC on
26 December in a clean clone of 5ba487d with ``build`` linked to that
folder, from detailed routing on.

A first tree stage required every load of the gate's buffer to be a leaf
buffer. It changed the same 936 gates, and was stopped in its repair and
redone with the rule of the commit, which also takes registers that hang
on that buffer directly.

2. Tree stage and global route
==============================

The tree stage ran in two parts, ``6_1_cts_tree`` (2 min 3 s) and
``6_cts`` (15 min 6 s), and global routing took 14 min 22 s, at eight
threads. The table below gives both runs' figures from
``reports/cts_insertion.rpt``, ``reports/cts.rpt``, ``reports/grt.rpt``,
the stage logs and a count of the instances and ``hold*`` instances of
each database.

==================================  ================  ================
Figure                              Run r10           Run r11
==================================  ================  ================
Gates that drive their registers    none              936 of ``clk``
Delay buffers at the ungated root   5                 3
``clk`` insertion at SS, max        355.0 ps          328.4 ps
``clk`` insertion at SS, mean       307.5 ps          281.0 ps
``clk`` skew at SS                  72.0 ps           70.9 ps
``clk`` insertion at FF, max        247.4 ps          227.9 ps
``hclk`` skew at SS                 10.6 ps           10.6 ps
Tree stage, setup and hold          +19.4, +24.4 ps   +19.2, +23.8 ps
Hold buffers, tree stage            18,215            18,100
Instances, tree stage               115,319           112,392
Global route, setup and hold        +35.0, +24.7 ps   +35.1, +6.3 ps
Hold buffers, both stages           18,863            18,683
Design area, global route           28,752 um2 (61%)  27,832 um2 (59%)
Global-route overflow               0                 0
M2 usage, global route              47.85%            48.38%
==================================  ================  ================

The tree stage's figures equal those of the trial on run r10 (record of
run r10, section 6), except ``hclk``, whose gates now keep their branches
since its register tree has no delay buffers at its root.

Global routing left hold at +6.3 ps at FF, under its 25 ps margin: it found
618 endpoints under the margin, inserted six buffers and stopped on
``copy_read_data[19]_reg/D`` (RSZ-0064). Run r10 ended that repair at
+24.7 ps. The ECO stage repairs hold on the extracted block.

3. Clock insertion estimate
===========================

An OpenSTA session outside the flow timed ``7_grt.odb`` with the
global-route estimate and the SDC helper's clock arrivals, as in run r10's
record (section 5). The latest ``clk`` pin reads 353.2 ps at SS (run r10:
365.4 ps), the mean 305.8 ps, and 121 pins lie over 335 ps (run r10:
4,156). The latest pins are given in the table below.

=============================================  =========  ============================================
Clock pin                                      At SS      Driven by
=============================================  =========  ============================================
``u_refwin.g_pair[0].coarse_select[3]_reg``    353.2 ps   ``clkbuf_leaf_17_clk_root18930_regs``
``u_refwin.beat_data[244]_reg``                351.6 ps   ``u_refwin.u_beat_icg.u_cell_clone_24``
``u_refwin.beat_data[188]_reg``                351.1 ps   ``u_refwin.u_beat_icg.u_cell_clone_16``
``u_refwin.g_pair[1].coarse_select[1]_reg``    350.4 ps   ``clkbuf_leaf_17_clk_root18930_regs``
=============================================  =========  ============================================

``clkbuf_leaf_17`` hangs behind ``clkbuf_reach_5``, which the tree stage
put beside ``clkbuf_5_11_0``, on the ungated tree behind its three delay
buffers. The two gate clones stand behind five delay buffers of the gated
tree (``delaybuf_47``, ``delaybuf_14``, ``delaybuf_7``, ``delaybuf_5`` and
``delaybuf_6``, 93.1 ps at SS on the capture path), which balance the gates
against one another. The estimate's maximum lies 24.8 ps over the tree
stage's (run r10: 10.4 ps). On the capture path of ``coarse_select[3]``
the same session on ``6_cts.odb`` with the placement estimate puts the
pin 24.3 ps earlier. Ten of its twelve buffers are slower on the
global-route estimate, by up to 8.9 ps on ``clkbuf_leaf_17`` (41.4 against
50.3 ps) and 4.3 ps on ``clkbuf_2_1_0``, so the difference is spread over
the tree's wires and lies in no single net. Whether the extracted block meets the 350 ps limit is
therefore still open.

The ECO stage's clock feed read every late leaf as a buffer, so a gate
among the late leaves would have stopped it. Since commit 08d3fc6 a late
gate whose driver is a delay buffer with no other load is fed from the net
above that buffer, which goes (flow document, section 4.8). The stage's
procedures were run in a timing session on ``7_grt.odb`` with the
global-route estimate and a 340 ps target, outside the flow: they fed six
gates and three leaf buffers behind reach buffers, all within the setup
and hold allowances, and left two gates at 345.1 and 346.4 ps whose delay
buffer also drives the other. The database of that session was not
saved, and no timing after the feeds was taken from it, since the new
wires have no estimate.

4. Detailed routing
===================

The router writes a snapshot database after each iteration, and the stage
resumes from the latest one when it is started again (flow document,
section 4.7). The resume was first run on the platform's own small example
design, outside the project: a route stopped after its second iteration
(9 violations) resumed from the snapshot of that iteration, found 13
violations, and ended with none after three more iterations (763 um of
wire, against 758 um for the same design routed in one piece).

Run r11's route started at 09:25 UTC. Beside it ran only the short
timing and picture sessions of sections 3 and 4, at one or two threads. Its first iteration took 1 h 39 min 38 s and
left 39,141 violations, against run r10's 26,759 in 1 h 22 min 14 s, at a
peak of 39.1 GB. The extra violations are M2 and M3 spacing, end-of-line
and shorts in the west half of the block, below the reference banks
(``runs/r11_drc_first.png``, from ``scripts/drc_png.py``
on ``reports/route_drc.rpt-0.rpt`` and ``4_place.odb``; its counts stop at
10,000 a type, as the report does). The table below gives both runs'
first iteration by type.

===============  ================  ================
Type             Run r10           Run r11
===============  ================  ================
End of line      7,736 keep-out,   10,000 keep-out,
                 1,326 spacing     1,542 spacing
Metal spacing    5,096             10,000
Short            3,616             5,926
Recheck          7,926             7,349
Cut spacing      865               922
Cut short        194               220
Total (router)   26,759            39,141
===============  ================  ================

The cause lies in the tree stage's change. The tree builder gives each
net that it builds above a buffer a non-default rule of twice the spacing
on every layer, M1 to M9 (``CTS_NDR_*``), and none to a net that drives
registers: on run r10's ``7_grt.odb`` 1,990 clock nets with the rule
drive buffers only, and none of the 2,294 nets that drive registers has
it. The gate outputs kept their rule when the registers moved onto them,
so 936 nets of up to 24 registers reach their clock pins on M1 to M3 at
twice the spacing. The route was kept, since its second iteration cut the
count at the same rate as run r10's (29,853 at 30%, against 20,074 of
26,759), and a new tree stage would have cost the block a route started
again from its first iteration. The wider spacing on these nets also
lowers their coupling, which the extraction will show.

The table below gives the router's iterations against run r10's (router's
own elapsed time and violation count at the end of each).

=========  ==========  ===============  ==========  ===============
Iteration  Run r11                      Run r10
---------  ---------------------------  ---------------------------
           Violations  Time             Violations  Time
=========  ==========  ===============  ==========  ===============
0          39,141      1 h 39 min 38 s  26,759      1 h 22 min 14 s
1          7,383       2 h 34 min 24 s  4,166       2 h 7 min 17 s
=========  ==========  ===============  ==========  ===============

The router's peak was 42.5 GB. Its snapshot of iteration 1
(``route_snapshots/part1/drt_iter1.odb``, 170 MB) was written at 13:48
UTC, and the route was stopped at 13:49, since its next iteration could
not end before this build's working window closed and CI needed the
memory. The stage was started again at once (part 2 in
``reports/route_parts.txt``) from that snapshot. A route resumed there
runs the router's first three iterations incrementally, so that nets
with wires keep them, and then its repair iterations. It therefore skips
the third rip-up iteration of a route in one piece, and the record of the
finished route will say how its database was made.

Part 2 read the snapshot, found its pin access in 9 min 11 s (CI ran
beside it) and began its first incremental iteration at 14:02 UTC. That
iteration routes nothing new, yet it reached only 10% of its work units
after 12 min 31 s, at 18.4 GB: it builds and checks every tile as a
routing iteration does. On the small example design the three incremental
iterations took 19, 18 and 12 s against 25 s for a routing iteration. A
resume therefore costs up to three such passes before the router repairs
anything, of which only the first is needed to find the violations. Part
2 was stopped at 14:17 UTC, before its first pass ended and before it
wrote a snapshot, so that this build could be recorded; the route resumes
from the snapshot of iteration 1 of part 1. A resume that checks once and
then repairs would need the router's single-step mode, which has not been
tried.

5. Open
=======

- Detailed routing, the ECO stage, finish, views, sign-off, own checks and
  the release run of run r11.
- The non-default rule that the 936 gate outputs keep down to their
  registers (section 4). A tree stage that clears it on nets that drive
  registers would match the tree builder's own leaf nets; it has not been
  made, since it needs a new route.
- The core clock insertion on the extracted block, which the global-route
  estimate puts at 353.2 ps.
- The 25 ps margin acts on every hold endpoint, while run r6's optimism was
  measured on scan inputs only, and the power of the hold buffers is not
  measured.
