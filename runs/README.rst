.. ----------------------------------------------------------------------
.. README.rst
.. Run table of Frevo-TNR
.. ----------------------------------------------------------------------

==============
Frevo-TNR Runs
==============

1. Table
========

Every run that decided something is listed below with its record. Slacks are
at SS for setup and FF for hold, in func mode, with 5% OCV and 10% on the
SRAMs, from the flow's own estimate at the stage reached (placement
parasitics, ideal clocks). Run r1 gives global-route estimates with the built
tree. Runs r2 and r3 give the sign-off command's figures on the extracted routed
block, hold in functional mode and, after the slash, in shift mode; r3's are
those of the routed block before its ECO stage. Run r4 gives the flow's own
OpenRCX figures of the routed block before ECO repair, func mode only. Run r5
gives the sign-off command's figures on its final database, after the ECO
stage. Run r6 gives the sign-off command's figures on its final database
with an ECO stage that made swaps only (commit db9ac7f), and then with the
ECO stage of commit 44a8542 (SIGNOFF PASS); the design area is the flow's
final report. Run r8 is run r6's routed block with the ECO stage of commit
7a30500 and gives the sign-off command's figures. Run r9, the build of
release 1.1, gives the flow's global-route estimates and the router's
result; it was stopped in its ECO stage. Runs r10, r10b (with the former
hold margins) and r11 give the flow's global-route estimates.

======  ==========  ==================  =========  =========  ===========  ========  =====  =============
Run     Commit      Stage reached       WNS clk    TNS clk    Hold clk     Overflow  DRC    Area um2
======  ==========  ==================  =========  =========  ===========  ========  =====  =============
s1      fdbb148     synthesis           n/a        n/a        n/a          n/a       n/a    11,279 cells
p1      before      detailed placement  -60.8 ps   -1,086 ps  -14.3 ps     n/a       n/a    25,152 (52.0%)
        ba8123e
p2      5386854     detailed placement  +22.4 ps   0 ps       -14.2 ps     n/a       n/a    24,976 (52.1%)
r1      94fa80a     global route        +10.0 ps   0 ps       +15.0 ps     0         n/a    28,204 (60%)
r2      ddf1168     sign-off            -6.8 ps    -14.1 ps   met /        0         0      28,046 (59.8%)
                                                              -153 ps
r3      66af5d7     sign-off before     -32.6 ps   -107.5 ps  -5.1 ps /    0         0      27,229 (57.7%)
                    the ECO stage                             -5.1 ps
r4      003d1eb     detailed route,     +16.8 ps   0 ps       -8.0 ps      0         0      27,161 (58%)
                    ECO stopped
r5      8efb743     sign-off            +19.6 ps   0 ps       +1.7 ps /    0         0      26,984 (57.9%)
                                                              +1.7 ps
r6      0c81075     sign-off before     +4.4 ps    0 ps       -17.2 ps /   0         0      27,418 (58%)
                    the ECO repair                            -17.2 ps
r6      44a8542     sign-off after      +15.6 ps   0 ps       +2.0 ps /    0         0      27,420 (58%)
                    the ECO stage                             +2.0 ps
r8      7a30500     sign-off, ECO       +15.2 ps   0 ps       +2.0 ps /    0         0      27,421 (58%)
                    on r6's route                             +2.0 ps
r9      e3a65f2     detailed route,     +35.0 ps   0 ps       -3.9 ps      0         0      27,418 (58%)
                    ECO stopped
r10     80e05a4     global route        +35.0 ps   0 ps       +24.7 ps     0         n/a    28,752 (61%)
r10b    9edd6fe     global route        +35.1 ps   0 ps       -0.9 ps      0         n/a    27,324 (58%)
r11     5ba487d     global route        +35.1 ps   0 ps       +6.3 ps      0         n/a    27,832 (59%)
======  ==========  ==================  =========  =========  ===========  ========  =====  =============

The area column gives the cell area for synthesis and the design area
(cells and macros) with the starting utilization for placement. Run p1 used a
working tree whose RTL was later committed with changes, so its commit is
given as the one it preceded.

2. Records
==========

- ``s1_trial_synthesis.rst``: cell counts at ``NUM_PRED`` 2, 3 and 4, and the
  choice of 3.
- ``p1_p2_placement.rst``: the first placement's input path and its fix, the
  placer's run time, and the placed timing.
- ``r1_first_pass.rst``: scan chains, clock tree latencies, global route,
  and the detailed route that was stopped.
- ``r2_routed.rst``: the first routed block and sign-off run, the clock gate
  change that met the insertion limit, the hold buffers, the router's
  iterations and the open sign-off items.
- ``r3_closure.rst``: the rebuild with the closure changes (registers kept
  by synthesis, measured margins, the fitted RC table, the scan enable level,
  the shift exception, the strengthened grid), the router's first-iteration
  map, and the sign-off of the routed block before its ECO stage.
- ``r4_closure.rst``: the rebuild with the block settings file, dead
  registers removed, ``scan_out[15]`` timed from the fabric clock, hold
  repair that keeps the setup margin, the margins of r2 and r3 and the
  split far clock leaves; the AO221 cause of the router's first iteration;
  the extracted block before the ECO stage.
- ``r5_closure.rst``: the build with a tie cell beside each constant pin and
  a 20% slew margin at global route, the ECO stage's threshold-voltage swaps
  on the routed block, the sign-off run and the own checks.
- ``r6_build.rst``: the build with AO221 kept out of synthesis and a fanout
  limit of 40 at placement repair; the detailed route, the sign-off run
  before the ECO repair (SIGNOFF FAIL), the ECO repairs with a route that
  holds every untouched net as a special net, the sign-off run after the
  ECO stage of commit 44a8542 (SIGNOFF PASS), the drop maps, and a trial of
  three stage changes to global route.
- ``r8_build.rst``: run r6's routed block with the ECO stage that feeds a
  late clock leaf behind a reach buffer one level up, in up to six passes;
  the sign-off run (SIGNOFF PASS), the own checks and the drop maps.
- ``r9_build.rst``: the build of release 1.1 from an empty folder, through
  detailed routing and the first three ECO passes, after which it was
  stopped; its stage times and memory, the figures that repeat run r6 and
  r8, the clock tree's delay and reach buffers, and the tests of the views,
  stamps and own-check verdicts.
- ``r10_build.rst``: the build of the RTL that lets blocks outside a frame
  pass after a core reset, with 25 ps hold margins at the tree and
  global-route stages, against the former margins (r10b), through global
  route; the routes of both, the third of which had ended three iterations
  when the record was written; the clock insertion estimate over the
  350 ps limit, and a trial of the tree stage in which the clock gates
  drive their registers.
- ``r11_build.rst``: the build with the tree stage in which the clock gates
  drive their registers, from run r10's scan-stitched database; the tree
  stage and global-route figures against run r10, the insertion estimate of
  the global route, the ECO stage's feed of late clock gates, and the
  detailed route that resumes from its snapshots, with the gate outputs'
  non-default rule behind its first iteration's violations.
- ``r11_drc_first.png``: the first-iteration violations of run r11
  (``scripts/drc_png.py``).
- ``r9_placement.png``, ``r9_congestion.png`` and ``r9_drc_first.png``: the
  pictures of run r9 (``make records``), byte for byte those of run r6.
- ``r8_ir_vdd.png``, ``r8_ir_vss.png`` and ``r8_paths.txt``: the drop maps
  and path excerpts of run r8. Its placement, congestion and first-iteration
  pictures are run r6's, since the two runs share every stage up to
  detailed routing.
- ``r5_eco_trials.rst``: the ECO trials on run r5's routed block that split
  the slew-missing net with a buffer and routed it again, with and without
  the other nets held; none ended, and the repair is off by default.
- ``r5_placement.png``, ``r5_congestion.png``, ``r5_drc_first.png`` and
  ``r5_paths.txt``: the pictures and path excerpts of run r5
  (``make records``); ``r5_ir_vdd.png`` and ``r5_ir_vss.png``: its IR drop
  maps (``scripts/ir_map.py``).
- ``r4_placement.png``, ``r4_congestion.png`` and ``r4_drc_first.png``: the
  pictures of run r4 (``make records``).
- ``r3_placement.png``, ``r3_congestion.png``, ``r3_drc_first.png``,
  ``r3_ir_vdd.png``, ``r3_ir_vss.png`` and ``r3_paths.txt``: the pictures and
  path excerpts of run r3 (``make records``, ``scripts/ir_map.py``).
- ``layout.png``: the placed layout of run p2.
- ``r2_routed.png``: the routed layout of run r2, M4 to M7, from its GDS
  (``scripts/routed_png.py``).
