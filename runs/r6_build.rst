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
route then ran on the routed database (sections 6 to 9). With the ECO stage
of commit 44a8542 (section 9) the block signs off: SIGNOFF PASS.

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

7. Full sign-off after the first ECO repair
===========================================

``make signoff BUILD=build/r6`` on the block of section 6 (ECO stage of
commit 1d70795), without ``--record``, ended SIGNOFF FAIL: 29 checks pass,
``routing`` fails on one marker and ``electrical`` is open on the slew of
``net13933`` (321.1 ps at SS). The routing marker is a corner spacing on
M3 at (88.407, 70.405) um between ``net16396``, which the ECO routed again
because its load ``place16395`` was resized, and the held net
``u_decide.best_block[134]``: the rerouted M3 shape ends on the track next
to the held net's via, 18 nm across and a few nm along, against a corner
spacing of 20 nm, and the router's own report had no violation. Slack
passes 42 of 42 items (setup +15.6 ps, hold +2.0 ps). Of the own checks,
the stage hold margin now passes (+5.3 ps: post-CTS -2.3 ps less 1 ps
against +2.0 ps extracted), the register clock insertion still reads
352.6 ps at SS, and the RC correlation could not run: the held route had
left the held nets without their global-route guides, so ``final.odb``
held no global routes for the estimate (the check failed, as a check that
cannot run must).

Three causes were taken from this run into the ECO stage (flow document,
section 4.8):

- ``repair_design`` in the ECO session sees no wire on the nets, since the
  SPEF loaded there is no estimate (EST-0027), so it found the slew miss
  and did nothing to it. A probe session confirmed it: ``repair_design``
  reported one slew violation and no buffer or resize, and after
  ``estimate_parasitics -global_routing`` the same pins read 325.3 ps.
  Each net that still misses on the SPEF now gets one buffer half-way to
  its far loads.
- The latest registers of the block, the twelve select registers of
  ``u_refwin.g_pair[1]`` at 352.6 ps at SS (the next latest 335.5 ps),
  hang on ``clkbuf_leaf_19``, 108 um from ``clkbuf_reach_4``. The clock
  tree stage puts one such reach buffer beside a bottom-level net for all
  of its far leaf buffers; this one drives four, 61 to 109 um off in
  different directions, through 39.4 fF, with 106.6 ps of slew and 31.2 ps
  of wire delay at ``clkbuf_leaf_19``. The estimate at the clock tree
  stage had the latest register at 336.7 ps. The ECO stage now feeds such
  a leaf from the net above through a buffer half-way along.
- The router does not keep the corner spacing against held shapes. The
  stage now lists every held shape within a layer's corner spacing of a
  new wire and routes both nets again in a second pass, and gives the held
  nets their guides back at the end.

8. Second ECO repair: slew split, clock leaf and two passes
===========================================================

A two-pass version of the ECO stage (not committed: it counted a pair
at every box corner and ran two passes at most) ran on ``8_route.odb``
of run r6 in 21 min 32 s (eight threads, twelve for the router). Its two reports
(``reports/eco.rpt`` and ``reports/eco_pass2.rpt``, func mode, extracted
again after each route) give:

=========================  ==========  ============  ============
Figure                     Before      After pass 1  After pass 2
=========================  ==========  ============  ============
``clk`` setup at SS        +3.5 ps     +14.9 ps      +14.9 ps
``clk`` hold at FF         -25.5 ps    -5.2 ps       +2.0 ps
``hclk`` hold at FF        +0.2 ps     +2.0 ps       +2.0 ps
Scan SI hold at FF         -25.5 ps    -0.4 ps       +2.0 ps
``clk`` insertion at SS    352.6 ps    344.4 ps      344.4 ps
Hold endpoints under 0     41          12            0
Slew violators             4           0             0
=========================  ==========  ============  ============

Pass 1 made the 277 swaps of the earlier runs, split ``net13933`` with
``eco_slew_1_124462`` at (118.0, 69.1) um driving all four loads, resized
``place16395`` and added two hold buffers, and fed ``clkbuf_leaf_19``
from ``clknet_5_11_0_clk_root19379_regs`` through ``eco_clock_1_0``
half-way along (its registers had 382.9 ps of setup and 12.1 ps of hold
as launching flops). It routed 25 nets with 98,530 held, and listed 34
held shapes near new wires, among them the via of
``u_decide.best_block[134]`` next to ``net16396`` again. The fed leaf
moved its registers from 352.6 to 344.4 ps, less than the buffer and half
the wire saved, and their launches lost hold: 12 endpoints under zero,
-5.2 ps at worst. Pass 2 made 21 swaps and three hold buffers, routed the
39 nets of the near pairs and of its own changes again with 98,519 held, and
listed 64 near pairs of its own route. Neither route left a violation in
the router's report, and neither stopped on DRT-1231.

``make signoff BUILD=build/r6 SIGNOFF_ARGS=--record`` on that block (ECO
stage of the two-pass version, with the pair list counted at every box
corner) ended SIGNOFF FAIL: 28 checks pass, ``routing`` fails on 12
corner-spacing markers (10 on M3, 2 on M2) and ``drc`` on three of the
same places (M3.S.6, corner to corner 20 nm). Every marker lies between a
net that one of the two ECO routes made and a net held meanwhile. Slack
passes 42 of 42 items (setup +15.6 ps at SS, hold +2.0 ps), and
``electrical`` passes 13 of 13: the slew item is closed on this block.
The clocks, IR drop, LVS, equivalence and the rest pass as before. The
own checks: register clock insertion 344.4 ps at SS (pass, 5.6 ps under
350, so the 10 ps reserve of the clock item is not kept), stage margins
setup 14.0 ps and hold 5.3 ps (pass), SLVT share 6.78%, utilization
52.53% at the start and 58.11% final; the RC correlation ran again (the
guides are back) and misses as before: worst path 9.86%, 10 of 1,000
outside +/-5%, mean -0.55%. Cell area 15,305 um2, wire length 746,590 um,
power 108.7 mW. The figures went to ``runs/signoff.csv`` and were
replaced by the run of section 9.

The second pass had listed 64 pairs. Counted only where both boxes'
corners are corners of their nets' metal (a box corner that the net's
other boxes cover or continue is none), with touching spans taken as
corners, and taken on the final block with the nets that the second pass
routed as new and every other net near them as held, the list gives
exactly the 12 pairs that the ``routing`` check reported, net for net. The listing now counts so, and
the stage runs up to four passes, each routing both nets of every pair
of the pass before again.

9. Third ECO run: passes until no pair is left
==============================================

The ECO stage of commit 44a8542 ran on ``8_route.odb`` of run r6 in
26 min 12 s and ended after its third pass:

=========================  ==========  ============  ============  ============
Figure                     Before      After pass 1  After pass 2  After pass 3
=========================  ==========  ============  ============  ============
``clk`` setup at SS        +3.5 ps     +14.9 ps      +14.9 ps      +14.9 ps
``clk`` hold at FF         -25.5 ps    -5.2 ps       +2.0 ps       +2.0 ps
``clk`` insertion at SS    352.6 ps    344.4 ps      344.4 ps      344.4 ps
Hold endpoints under 0     41          12            0             0
Slew violators             4           0             0             0
Nets rerouted              -           21            14            2
Pairs near new wires       -           7             1             0
=========================  ==========  ============  ============  ============

Pass 1 made the same changes as in section 8 (277 swaps, the split of
``net13933``, one resize, two hold buffers, the fed clock leaf) and listed
7 pairs, the via of ``u_decide.best_block[134]`` next to ``net16396``
among them; pass 2 made 21 swaps and three hold buffers and routed the
pairs' nets again, leaving one pair (``_005735_`` and ``net11732`` on
M3); pass 3 routed those two nets again and left none. No route left a
violation in the router's report or stopped on DRT-1231.

``make signoff BUILD=build/r6 SIGNOFF_ARGS=--record`` on that block ran
from a clone of commit 44a8542 (the same files; the clone stood in the
build cache, so that the checkout stayed free for the records) and ended
**SIGNOFF PASS**: 29 checks pass; ``lock`` was not applicable there,
since the lock folder lies beside the checkout only, and
``signoff run signoff/frevo_tnr.toml -D build=build/r6 --only lock`` from
the checkout passes it (2 of 2). The figures went to ``runs/signoff.csv``.

- Timing: setup +15.6 ps at SS, hold +2.0 ps at FF (+16.1 ps at SS), in
  both modes and at every corner (``slack``, 42 of 42).
- Electrical: no slew or capacitance miss; the worst slew is 314.1 ps at
  SS against 320.
- Routing and DRC: no marker (``routing`` 6 of 6, ``drc`` 3 of 3); LVS,
  the grid, the macros and the antenna rules' absence as before.
- Clocks: ``clocks`` 16 of 16; the port registers' spread at SS is
  33.1 ps against 50.
- IR drop: VDD 1.14%, VSS 1.38% (maps below).
- Power 108.7 mW at TT on the workload; cell area 15,304.8 um2; wire
  length 746,586 um; 83,019 cells in synthesis.
- Own checks (``make own-checks``, on the same database): 31 pass and the
  two RC figures fail. Register clock insertion 344.4 ps at SS (gated
  331.1, SRAM pins 326.6; 250.1 at FF, 281.2 at TT), under 350 but 5.6 ps
  from it, so the clock item's 10 ps reserve is not kept; stage margins
  setup 14.0 ps and hold 5.3 ps under the extracted slack (window 0 to
  30); SLVT share 6.78%; utilization 52.53% at the start, 58.11% final;
  RC worst path 9.86%, 8 of 1,000 paths outside +/-5%, mean -0.52%.

.. image:: r6_ir_vdd.png

.. image:: r6_ir_vss.png

The drop maps of the signed-off block, drawn by ``scripts/ir_map.py`` from
the sign-off run's ``ir`` folder: VDD worst 7.96 mV at a vector SRAM,
VSS 9.68 mV at a reference bank, each on a scale from no drop to the 3%
limit, with the 15 bumps of each rail as rings. ``runs/r6_paths.txt``
gives the ten worst setup paths at SS and hold paths at FF of this block
(``make records-paths``), and ``runs/r6_placement.png``,
``runs/r6_congestion.png`` and ``runs/r6_drc_first.png`` the placement by
unit, the global-route congestion on M2 and M3 and the router's
first-iteration violations (``make records``).


10. Trial of three stage changes, to global route
=================================================

Three changes to the stages before routing were tried on a copy of the
flow at commit 51b9db2, built to global route in its own folder (four
threads) and judged there; they are not in the flow:

- ``set_max_fanout`` before global placement, so that the timing-driven
  placer's own repair splits wide nets (it found 225 fanout violations
  there, against none on run r6);
- at the clock tree stage, one reach buffer for each far leaf, half-way
  to it, in place of one beside the driver for all far leaves of a net;
- at global route, a second slew and capacitance repair after timing
  repair.

=============================  ==============  ==============
Figure (flow's estimate)       Run r6          Trial
=============================  ==============  ==============
Placement step                 745 s           1,180 s
``clk`` setup at SS, placed    +14.7 ps        +14.9 ps
Clock insertion at SS, CTS     336.7 ps max,   357.7 ps max,
                               292.8 mean      307.2 mean
Buffers root to leaf, fewest   6               7
``clk`` setup, global route    +35.0 ps        +34.2 ps
``clk`` hold, global route     -3.9 ps         -3.0 ps
Slew misses, global route      4 pins          none
=============================  ==============  ==============

The slew repair after timing repair does what it was meant to. The tree,
though, came out one buffer deeper from root to leaf, and the insertion
estimate 21 ps later at its worst and 14 ps later on the mean, so the
trial was not routed: with the clock item's reserve already short on run
r6, a rebuild needs the tree's depth understood first. Which of the first
two changes made the tree deeper was not separated.

11. Open
========

- The RC table: worst path 9.86%, 8 of 1,000 outside +/-5% (mean -0.52%
  meets its 2%), in ``signoff/pending``.
- The clock item's reserve: 344.4 ps at SS against the 340 ps that keeps
  10 ps of the 350 ps cap; the clock tree stage's reach buffers (section
  7) are the cause, and the trial of section 10 made the tree deeper.
- The ECO stage's pair list is a reroute trigger, not a rule check; on
  this block it named exactly the sign-off markers, and sign-off is the
  judge of every route.
