.. ----------------------------------------------------------------------
.. r10_build.rst
.. Record of run r10
.. ----------------------------------------------------------------------

==========================
Run r10: Build of 80e05a4
==========================

1. Run
======

Run r10 builds from an empty folder the RTL in which blocks without a
frame-start flag pass at once after a core reset (commit 069c5da), with
corner conditions read from the cells' Liberty (9edd6fe), hold margins of
25 ps at the clock tree and global-route stages (b287747) and a second hold
repair at the tree stage after legalization (80e05a4). It ran in a clean
clone with ``build`` linked to an empty folder under ``/var/cache``:
``make grt`` at b287747 from synthesis, then ``make grt`` at 80e05a4, which
ran the tree and global-route stages again, and ``make signoff
SIGNOFF_ARGS=--record`` from detailed routing on, started at 22:01 UTC.
The flow files of the present commit equal those of 80e05a4.

A second clean clone at 9edd6fe, with the former hold margins of 1 ps at
the tree and 0 at global routing, ran ``make grt`` beside it from
synthesis (r10b below), and later its detailed routing. The two builds'
placements are the same (97,104 cells other than hold buffers after the
tree stage in both).

2. Stage times
==============

The table below gives the stage times at four threads, each build's
placement running beside the other's, against run r9.

==================  ==============  ==============  ==============
Stage               Run r10         r10b            Run r9
==================  ==============  ==============  ==============
Synthesis           2 min 36 s      2 min 32 s      1 min 46 s
Power grid          2 min 15 s      2 min 11 s      2 min 9 s
Global placement    16 min 51 s     16 min 43 s     11 min 59 s
Detailed placement  25 min 12 s     25 min 8 s      15 min 43 s
Scan stitching      2 min 16 s      2 min 27 s      1 min 18 s
Clock tree          20 min 36 s     11 min 18 s     6 min 55 s
Global route        16 min 25 s     18 min 34 s     11 min 56 s
==================  ==============  ==============  ==============

3. Hold margins of 25 ps
========================

Run r6's routed block before its ECO stage read -25.5 ps of hold at FF,
against -2.3 ps after the tree stage and -3.9 ps after global routing, so
both estimates were more than 20 ps optimistic and the stage margin check
missed by 22.2 ps (flow document, section 6). The margins were raised to
that optimism rounded up to 25 ps. The table below gives the stage figures
of r10b, of the first tree stage at 25 ps (b287747) and of run r10, from
``reports/cts.rpt``, ``reports/grt.rpt``, the stage logs and a count of the
``hold*`` instances of each database.

============================  ================  =================  ================
Figure                        r10b, 1 and 0 ps  25 ps, one repair  Run r10
============================  ================  =================  ================
Synthesized cells             81,969            81,969             81,969
Design area, placement        25,278 um2 (54%)  25,278 um2 (54%)   25,278 um2 (54%)
Tree endpoints under margin   4,668             21,575             21,575, then 196
Hold buffers, tree stage      4,250             not counted        18,215
Tree stage, setup and hold    +18.7, -3.9 ps    +18.7, -6.1 ps     +19.4, +24.4 ps
Hold buffers, both stages     4,875             18,846             18,863
Global route, setup and hold  +35.1, -0.9 ps    +33.9, +25.0 ps    +35.0, +24.7 ps
Design area, global route     27,324 um2 (58%)  28,750 um2 (61%)   28,752 um2 (61%)
Global-route overflow         0                 0                  0
M2 usage, global route        47.14%            47.23%             47.85%
============================  ================  =================  ================

The margin costs about 14,000 hold buffers (``HB4xp67``, every one of
them) and 1,430 um2, three points of utilization, with no overflow and the
same setup. The tree stage's repair reports fewer insertions than the
database holds (6,628 reported against 18,215 counted with the second
repair's 196), so the count of instances stands in the table.

With one repair, the tree stage ended its repair with a shift path
(``u_refwin.g_pair[1].coarse_select[0]_reg/SI``, launched at a clock
arrival of 188.3 ps and captured at 255.0 ps) at +17.4 ps, and its report
read it at -6.1 ps after detailed placement and mirroring. With the former
margins the repair left every endpoint at +2.0 ps or more, and the report
read an input path (``ref_data[204]``) at -3.9 ps the same way. The stage
margin check reads that report, so the post-CTS figure that it judges could
lie under the slack that the repair had reached. The tree stage now repairs
hold once more on its final placement (80e05a4): 196 endpoints, and the
report reads +24.4 ps.

With these margins the check predicts +24.4 less 25 = -0.6 ps of hold for
the routed block before its ECO stage, and passes if that block reads -0.6
to +29.4 ps at FF.

4. Detailed routing
===================

Run r10's router reached 90% of its first iteration after 1 h 30 min, with
15,466 violations and 37.7 GB, where run r9 had ended its whole first
iteration in 41 min. Taking that for the cost of the margin, the route was
stopped at 23:45 UTC, and r10b's route was started at 23:46 to compare.
The comparison showed the machine, not the margin: the table below gives
the router's own elapsed time at each tenth of the first iteration, the
first half of each with CI running beside it.

=========  ===============  ==============
Completed  Run r10          r10b
=========  ===============  ==============
10%        5 min 29 s       3 min 8 s
30%        16 min 40 s      11 min 7 s
50%        29 min 43 s      21 min 48 s
70%        54 min 20 s      48 min 46 s
80%        1 h 10 min 29 s  1 h 4 min 54 s
=========  ===============  ==============

At 80% run r10 had taken 9% longer than r10b, and both ran far slower than
run r9 on a machine of the same kind. The margin was therefore kept
(commit a81d4a5 had withdrawn it on the first comparison, and the present
commit restores it). Neither of those routes ended.

A third route of run r10 started at 02:34 UTC on 26 December in a new clean
clone of commit 3f798b8, whose flow files equal those of 80e05a4: ``make
signoff SIGNOFF_ARGS=--record`` found every stage through global routing
current by its content stamps and began at detailed routing. Beside it
ran only the timing sessions of section 5 and the trial of section 6, at
two or three threads. The table below gives its iterations against run r9's
(router's own elapsed time and violation count at the end of each).

=========  ==========  ===============  ==========  =========
Iteration  Run r10                      Run r9
---------  ---------------------------  ---------------------
           Violations  Time             Violations  Time
=========  ==========  ===============  ==========  =========
0          26,759      1 h 22 min 14 s  25,201      41:18
1          4,166       2 h 7 min 17 s   3,735       64:49
2          2,658       1 h 37 min 35 s  2,424       47:04
=========  ==========  ===============  ==========  =========

Each iteration took about twice as long as run r9's, on similar counts, and
the router's peak was 43.3 GB. When this record was written (07:55 UTC), the
router had begun iteration 3. Run r9 needed 49 minutes more from there,
about 1 h 40 min at this pace, which is more than the time left to this
build on this machine. The route was therefore stopped at 08:00 UTC, in
iteration 3, so that CI could run on the records. The router writes
nothing before its last iteration, so the three iterations are lost and
no routed database of run r10 exists.

5. Clock insertion estimate
===========================

The tree stage's report (``reports/cts_insertion.rpt``) puts the latest
``clk`` register at 355.0 ps at SS (mean 307.5 ps, skew 72.0 ps), and that
of r10b at 349.6 ps, against 336.7 ps on run r6, whose routed block then
read 352.6 ps extracted before its ECO stage, 15.9 ps later. The
requirements cap the core insertion at 350 ps, and the clock item keeps
10 ps of it (340 ps).

An OpenSTA session outside the flow timed run r10's ``7_grt.odb`` at SS with
the global-route estimate and the SDC helper's clock arrivals, midway
between early and late, which are the figures that the own checks and the
ECO stage read. It found 4,156 ``clk`` pins later than 335 ps, the latest at
365.4 ps. The latest lie on the register tree (``clk_root18930_regs``),
whose root the tree builder padded with five delay buffers
(``delaybuf_91_clk`` to ``delaybuf_95_clk``, about 100 ps at SS) to match
the gated branches:

=======================================  ==========  ========================
Leaf buffer                              Latest pin  Distance from its driver
=======================================  ==========  ========================
``clkbuf_leaf_2_clk_root18930_regs``     365.4 ps    53.9 um
``clkbuf_leaf_14_clk_root18930_regs``    364.8 ps    50.3 um
``clkbuf_leaf_3_clk_root18930_regs``     362.4 ps    48.9 um
``clkbuf_leaf_15_clk_root18930_regs``    361.6 ps    57.9 um
``clkbuf_leaf_4_clk_root18930_regs``     357.6 ps    36.9 um
``clkbuf_leaf_13_clk_root18930_regs``    356.2 ps    38.3 um
=======================================  ==========  ========================

All six hang on ``clkbuf_5_10_0_clk_root18930_regs``, which drives ten
leaves. The latest gated pins, behind the write clock gates of the reference
bank pairs, read up to 349.3 ps. The ECO stage feeds only a leaf buffer
farther than 60 um from its driver (flow document, section 4.8), so it would
feed none of these. If extraction adds to this tree what it added on run r6,
the routed block misses the 350 ps limit by about 21 ps before its ECO stage
(355.0 ps and 15.9), and the ECO stage as it stands does not mend that. The
measurement on the extracted block is still to come.

The padding follows from the gated branches. Of the 995 clock gates,
clones included, 982 drive a single buffer that drives two leaf buffers,
for 24 registers at most (a count on ``7_grt.odb``), so each gated
branch has two buffer levels below its gate, and the register tree's root
is padded to match; 99 delay buffers stand in the tree.

6. Trial: the clock gates drive their registers
===============================================

One change to the tree stage was tried on run r10's ``5_scan.odb``, on a
copy of the stage in a folder of its own at three threads, beside the
route; it is not in the flow. After the tree builder and the reach
buffers, each clock gate that drives a single buffer (982 of 995) drives
its registers itself: that buffer and the two leaf buffers below it go
(2,946 buffers), and two of the five delay buffers at the register tree's
root go with them, so that the ungated registers move as far as the gated
ones. The rest of the stage ran unchanged. Made in the same session as the
repairs, the change stopped ``repair_design`` with a segmentation fault, so
the trial saved the database after the change and ran the rest of the
stage in a second session. The table below gives the stage's own reports.

================================  ================  ================
Figure (tree stage, estimate)     Run r10           Trial
================================  ================  ================
``clk`` insertion at SS, max      355.0 ps          328.4 ps
``clk`` insertion at SS, mean     307.5 ps          281.0 ps
``clk`` skew at SS                72.0 ps           70.9 ps
``clk`` insertion at FF, max      247.4 ps          227.9 ps
``hclk`` skew at SS               10.6 ps           25.6 ps
Before repair, setup and hold     -187.3, -60.8 ps  -157.4, -61.7 ps
After repair, setup and hold      +19.4, +24.4 ps   +19.2, +23.8 ps
Hold buffers in the database      18,215            18,144
Instances                         115,319           112,298
================================  ================  ================

The change takes 26.6 ps off the latest register at SS with the same
setup, hold and hold buffers, and no slew or capacitance violation in the
stage's report. The ``hclk`` gates lost their levels too, while the
``hclk`` register tree kept its padding, so its skew grew from 10.6 to
25.6 ps; a change for the flow would trim each clock's register tree by
the levels that its own gates lose. The clock slew at TT, which sign-off
bounds at 60 ps with up to 24 registers on a gate, was not measured.
Global routing of the trial was started twice beside the route and
stopped both times by a memory guard, which ends such side jobs when less
than 1.8 GB is free, so the trial has no global-route figures.

7. Open
=======

- Detailed routing, the ECO stage, finish, views, sign-off, own checks and
  the release run of run r10. The folder holds its databases through
  global routing. On this machine the route alone takes about seven hours
  and writes nothing until it ends.
- The core clock insertion on the extracted block, which the estimates of
  section 5 put over the 350 ps limit, on leaves that the ECO stage does
  not feed. The trial of section 6 is the candidate for the tree stage; it
  needs a new route.
- The 25 ps margin acts on every hold endpoint, while run r6's optimism was
  measured on scan inputs only: a margin on the port paths alone would need
  far fewer than the 14,000 extra buffers, and their power is not measured.
