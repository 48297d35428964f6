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
the tree's wires and lies in no single net. Whether the extracted block meets the 350 ps limit, and whether
the ECO stage's clock feed (flow document, section 4.8) is needed, is
therefore still open.

4. Detailed routing
===================

The router writes a snapshot database after each iteration, and the stage
resumes from the latest one when it is started again (flow document,
section 4.7). The resume was first run on the platform's own small example
design, outside the project: a route stopped after its second iteration
(9 violations) resumed from the snapshot of that iteration, found 13
violations, and ended with none after three more iterations (763 um of
wire, against 758 um for the same design routed in one piece).

5. Open
=======

- Detailed routing, the ECO stage, finish, views, sign-off, own checks and
  the release run of run r11.
- The core clock insertion on the extracted block, which the global-route
  estimate puts at 353.2 ps.
- The 25 ps margin acts on every hold endpoint, while run r6's optimism was
  measured on scan inputs only, and the power of the hold buffers is not
  measured.
