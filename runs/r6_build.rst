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
record. Detailed routing was cut off once by the end of a working session
and ran again from ``7_grt.odb`` (section 4). The sign-off command ran on
its final database with the ECO stage of that commit, which makes
threshold-voltage swaps only (section 5); the ECO stage's repair with a held
route then ran on the routed database (section 6).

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
limit was not applied, and 100 data nets of ``4_1_place_global.odb`` still
had more than 40 loads, all driven by buffers that the slew repair inside
timing-driven global placement had inserted. The cause is the order in
``flow/place.tcl``: ``set_max_fanout`` is called in the electrical repair of
the detailed step only, so the placer's own repair ran without it. The
detailed step then split those nets, so the placed block has no net over
40 loads other than the clock.

Global route left no overflow. After its repair, four pins stood over the
320 ps limit on the estimate, up to 325.3 ps, all loads of one four-load
net (``net13933``, driven by a ``BUFx10`` LVT buffer that placement repair
inserted); run r5 had none there. Since the estimate of a net's slew fell
short of its extracted slew by up to a third on run r5, this net is likely
to miss the limit at sign-off too. Why global-route repair left it was not
looked into.

4. Detailed routing
===================

The first start of detailed routing (08:33) was cut off in the router's
second iteration by the end of a working session. ``make views
BUILD=build/r6`` started it again at 09:18 from ``7_grt.odb``, with twelve
threads; the first iteration gave the same 25,201 violations, so the route
repeats at a fixed thread count. It ended with no violation after eight
iterations in 2 h 46 min 23 s (r5: 2 h 54 min), at a peak of 41.7 GB. The
first iteration fell by 26%, the whole route by 4%: the later iterations
took most of the time.

=========================  ==========  =========  ==========  =========
Iteration                  Run r5                 Run r6
-------------------------  ---------------------  ---------------------
                           Violations  Time       Violations  Time
=========================  ==========  =========  ==========  =========
0                          34,002      35:44      25,201      33:38
1                          6,786       53:22      3,735       56:28
2                          5,397       41:45      2,424       40:12
3                          230         29:26      48          21:07
4 to 7                     10 to 0     13:19      13 to 0     14:52
=========================  ==========  =========  ==========  =========

The first-iteration violations by class are given below.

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

5. Sign-off before the ECO repair
=================================

The ECO stage of commit 0c81075 made 277 threshold-voltage swaps and no
other change (hold at FF from -25.5 to -18.0 ps on its extracted timing,
41 hold endpoints under zero down to 2, setup +3.5 ps at SS). ``make signoff
BUILD=build/r6 SIGNOFF_ARGS=--record`` then ran at commit db9ac7f; the
figures went to ``runs/signoff.csv``. The verdict is SIGNOFF FAIL: 28
checks pass, ``slack`` fails and ``electrical`` is open.

- Hold: two endpoints miss, in both modes: ``scan_in[6]`` to the SI pin of
  ``g_engine[1].u_sad.g_group[0].group_rows[101]_reg`` (-17.2 ps at FF,
  -10.8 at TT, -0.04 at SS) and ``scan_in[7]`` to the head of chain 7.
  The input delay counts from the mean clock arrival (190.3 ps at FF), and
  these two flops are clocked at 236.8 and 238.1 ps, while the port reaches
  them through its input buffer in 35 ps. On the global-route estimate the
  worst hold was -3.9 ps, on SRAM pins; these paths were not among the
  worst there, so the estimate of their clock arrival fell short.
- Slew: ``net13933`` at SS, 321.1 ps on two loads against 320 (315.9 at FF).
  Its driver, ``place13933``, a ``BUFx10`` LVT buffer that timing repair
  inserted at placement, stands at (59.7, 74.0) um and its four loads at
  x = 170 to 181 um, so the net is about 121 um long. Global-route repair
  had left it at 325.3 ps on the estimate: ``flow/grt.tcl`` repairs slew
  before its timing repair and not after, while ``flow/place.tcl`` repairs
  after both.
- Setup: +4.4 ps at SS (r5: +19.6).
- Own checks: register clock insertion 352.6 ps at SS against 350 (r5:
  332.1), so the 10 ps reserve of the clock item is lost; the stage hold
  margin check reads -14.3 ps against 0 to 30; RC worst path 9.89% and 12
  of 1,000 outside +/-5%, mean -0.64%. The others pass: setup margin
  2.6 ps, SLVT share 6.78%, starting utilization 52.53%.
- Passed as on r5: DRC, LVS, routing, the IR drop, equivalence, the grid,
  the macros, the clocks, constraints and exceptions; scan shift
  simulation, the four-state reset and the power sources compare pass.
- Design figures: 83,019 cells in synthesis, cell area 15,303.8 um2
  (r5: 15,045.7), wire length 746,667 um (r5: 717,949, +4.0%), power
  108.7 mW (r5: 108.2).

Run r6 is thus worse than run r5 on sign-off: the fanout limit did not
mend the slew item (another long net broke the limit), the wire length grew
by 4%, and setup, hold and the clock insertion lost margin. Why the clock
insertion grew from 336.7 ps at the clock tree stage to 352.6 extracted
was not looked into.

6. ECO repair with a held route
===============================

With the repairs of the ECO stage on (``ECO_ELECTRICAL=1``,
``ECO_BUFFERS=1``), ``repair_design`` on the extracted parasitics found
one slew violation and resized its driver to another threshold-voltage
flavour, and hold repair inserted two hold buffers. ``flow/eco_route.py``
held 98,543 nets as special nets and routed the ten nets without a wire:
nine violations after the first iteration, none after the fourth, in
about three minutes with twelve threads, and no antenna violation. Three
trials came first on a copy of the routed database: with the held nets'
guides in the database the router stopped on DRT-0218 (guide not connected
to the design); with them gone it routed and crashed writing its access
points back; with ``-no_pin_access`` after a pin access pass it stopped on
DRT-1231 at a pin of a net to route. Removing the 18,412 access points
stored by the full route before the route ended the crash.

The ECO stage's report (``reports/eco.rpt``, extracted again after the
route, func mode, SS setup and FF hold) gives:

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
``clk`` setup at SS        +3.5 ps     +14.9 ps
``clk`` hold at FF         -25.5 ps    +2.0 ps
``hclk`` hold at FF        +0.2 ps     +2.0 ps
Hold endpoints under 0     41          0
Slew violators             4           4
Capacitance violators      0           0
=========================  ==========  ==========

The two scan-chain heads are mended on the flow's figures. The slew of
``net13933`` is not: the four loads read 322.1 to 323.7 ps on the flow's
extracted parasitics after the repair as before it, so the resize that
``repair_design`` chose did not act on this net, and why was not looked
into. On the repaired block (final database and views of commit c6a1fd0),
``signoff run signoff/frevo_tnr.toml -D build=build/r6 --only
slack,electrical --out build/r6/signoff_eco -j 8`` ended SIGNOFF PARTIAL:
``slack`` passes 42 of 42 items (setup +15.6 ps at SS, hold +2.0 ps, both
modes, every corner), and ``electrical`` is open on the same two slew pins
(321.1 ps at SS). The other checks were not run on it; the full sign-off
run on the repaired block is next.

7. Open
=======

- The full sign-off run of run r6 after the ECO repair (only slack and
  electrical were run).
- The slew of ``net13933``: a slew repair after timing repair at global
  route, as at placement, would have caught it on the estimate (325.3 ps).
- The clock insertion growth from the clock tree stage to extraction
  (336.7 to 352.6 ps at SS).
- Hold at the scan-chain heads: the flow's estimate of their clock arrival
  at global route fell short of the extracted one.
