.. ----------------------------------------------------------------------
.. r4_closure.rst
.. Run r4: rebuild with the settings file and the r3 fixes
.. ----------------------------------------------------------------------

==========================================================
Run r4: Rebuild with the Settings File and the r3 Fixes
==========================================================

1. Run
======

Run r4 rebuilt the block from an empty build folder (``build/r4``) with
``make finish BUILD=build/r4``, with the stages of commit 003d1eb. It was
routed without a violation, and its first two ECO attempts were stopped
(section 7). The machine was then replaced and the build folder lost, so
the stages up to detailed routing were built again from an empty folder with the same
commit's scripts and thread counts, and the ECO stage of commit d2dd35d is
to run on that build. The rebuild's stage reports up to global route repeat
the first build's figures (clock tree +19.8 and -18.9 ps, global route
+35.1 and -11.7 ps), but the router's first iteration left 33,933
violations against 33,713, so its routed block is not the first build's
and is judged on its own.

The stage run times of both builds are given in the table below.
Placement used four threads, the clock tree and global route eight, and
detailed routing twelve.

==================  ===========  ===========
Stage               First build  Rebuild
==================  ===========  ===========
Synthesis           89 s         148 s
Floorplan, grid     93 s         175 s
Global placement    600 s        909 s
Detailed placement  168 s        275 s
Scan stitching      63 s         155 s
Clock tree          432 s        653 s
Global route        627 s        874 s
Detailed route      9,807 s      18,553 s
ECO                 stopped (2)  not run
Fill, GDS           not run      not run
==================  ===========  ===========

The ECO stage of run r3 was started before this run on r3's routed
database, and the kernel stopped its router by an out-of-memory kill
at 30.7 GB, while other jobs ran beside it. Run r3 therefore stays at its
sign-off before the ECO stage, and this run's ECO stage ran alone.

2. Changes and their reasons
============================

Each change follows an open item of run r3, one cause each.

- The block's settings left the stage scripts for ``blocks/frevo_tnr.mk``
  and the floorplan hook ``blocks/frevo_tnr_floorplan.py`` (flow document,
  section 8). Every stamp changed with it, so it came with this rebuild.
- Registers carried keep through synthesis so that merges kept every RTL
  register's namesake, but keep also held 51 registers that nothing reads,
  four of them fed by the side-information bits that the structure check
  lists as unread. Synthesis now drops keep after the last merge, so dead
  registers go with their input logic: 16,887 flip-flops against 16,938.
- ``scan_out[15]`` ends the chain that holds the fabric clock's registers,
  but both SDCs timed it from the core clock, and its shift-mode output hold
  missed by 7.6 ps at FF. It now counts from the fabric clock; on r3's
  routed block that gives +86.7 ps.
- Hold repair at global route put two 112 ps buffers on scheduler paths
  that the estimate read as met by 1.5 ps, because it kept setup only down to
  zero; extracted, they missed by 32.6 ps. Every hold repair now keeps its
  stage's setup margin, and the margins come from the stage slacks of r2 and
  r3 (setup place 15, tree 20, global route 35, route 5 ps; hold tree 1,
  route 2 ps; ``flow/margins.tcl``).
- The tree builder hung the register clusters of the bank channels on three
  bottom-level nets about 100 um from their buffers, which made every other
  leaf on those nets 20 to 25 ps late: ``side_words`` (the port registers
  over the skew limit) and the ``copy_read_data`` flops of the hold misses.
  A leaf buffer farther than 60 um from its driver now gets a BUFx16f of its
  own beside that driver, unless every leaf of the net is that far.

3. Hold buffers by stage
========================

Hold buffers (HB cells) counted in each stage's database are given in the
table below.

============  ===========  ===========
Database      Run r3       Run r4
============  ===========  ===========
6_cts.odb     4,138        4,210
7_grt.odb     5,160        4,846
8_route.odb   5,159        4,846
Instances     100,412      100,125
============  ===========  ===========

With the setup margin kept by hold repair, the global-route database holds
636 more hold buffers than the tree's (1,022 in r3; the resizer's own
message reported 4), and the worst hold on its estimate is -11.7 ps, left
for the ECO stage to mend on extracted parasitics.

4. Clock tree
=============

The clock tree stage cloned the clock gates into 931 clones, gave the 992
gate SE pins 159 BUFx4 buffers, and split four bottom-level nets whose far
leaf buffers now hang on a buffer of their own beside the driver. The flow's
estimated insertion after tree repair is given in the table below.

==========================  ==========  ==========
Figure (estimate, clk)      Run r3      Run r4
==========================  ==========  ==========
Insertion max at SS         339.3 ps    337.9 ps
Insertion max at FF         247.3 ps    235.7 ps
Skew at SS                  64.2 ps     62.1 ps
Skew at FF                  61.4 ps     48.8 ps
Worst setup after repair    +16.6 ps    +19.8 ps
Worst hold after repair     -4.6 ps     -18.9 ps
==========================  ==========  ==========

Hold after the tree is worse than in r3 because hold repair now keeps the
stage's 20 ps setup margin and leaves the endpoints where both are tight.

5. Global route
===============

Global routing left no overflow. After repair the worst setup slack was
+35.1 ps at SS against the margin of 35, and the worst hold slack -11.7 ps at
FF (hold TNS -30.1 ps). The usage per layer, from the router's final report,
is given below.

::

  Layer         Resource        Demand        Usage (%)
  M2              593608        272211           45.86%
  M3             1095859        394339           35.98%
  M4              947407        288052           30.40%
  M5              984686         89081            9.05%
  M6              883468        179875           20.36%
  M7              892741          2874            0.32%

.. image:: r4_congestion.png

6. Detailed route
=================

The router's iterations are given in the table below, against r3, for
r4's first build and its rebuild on the second machine.

=================  ===========  ===========  ===========  ===========  ===========
Iteration          r3 left      r4 left      r4 time      Rebuild      Rebuild
                                                          left         time
=================  ===========  ===========  ===========  ===========  ===========
0                  33,734       33,713       38 min       33,933       54 min
1                  7,111        6,967        51 min       6,999        98 min
2                  5,661        5,272        37 min       5,678        82 min
3                  289          259          24 min       229          53 min
4                  17           9            4 min        4            8 min
5 to 7             0            0            6 min        0            8 min
Total, peak        2 h 44 min   2 h 40 min   41.5 GB      5 h 02 min   42.1 GB
=================  ===========  ===========  ===========  ===========  ===========

The first iteration is unchanged, as expected, because no change of this run
was aimed at it. Its map (``r4_drc_first.png``) shows the M2 end-of-line
violations in the bank channels and the dense rows, as in r3. Counted
against r3's first-iteration report and the placed database, the AO221x1
and AO221x2 cells (4.1% of the cell area) carry 44% of the M2 violations,
1.78 a cell against 0.23 for SDFHx1. Their five inputs are short M1 pins on
adjacent tracks, and padding does not help: cells with two free sites on
both sides have 1.84 a cell. A trial that split each AO221 into AOI221 and an
inverter before placement met global route without overflow and, at r3's
rates a cell type, would leave about 25,000 first-iteration violations; it
was not routed and is not in the flow. Removing AO221 from synthesis is the
next step.

.. image:: r4_drc_first.png

7. Extracted block and the ECO stage
====================================

The ECO stage extracted the routed block with OpenRCX and timed it at SS and
FF before any repair (``reports/eco_before_*.rpt``). Setup met at SS: the
worst path of ``clk`` has +16.8 ps, from ``g_engine[2].u_sad.phase[8]`` to
the difference registers, against -32.7 ps on r3's routed block, and
repair found no endpoint under the 5 ps route margin. Hold missed at FF by
8.0 ps at worst, on scan links between the SAD engines and on an SRAM
address, and 191 endpoints lay under the 2 ps route margin. Eight nets broke
the slew limit, at up to 347 ps against 320.

The stage took three attempts, listed in the table below.

=========  ==========================================  =====================================
Attempt    Repair                                      Result
=========  ==========================================  =====================================
1          Buffers: 10 slew buffers in 8 nets, 188     Router's first iteration left 5,185
           hold buffers, 196 nets rerouted             violations, second at 6,764 (40%)
                                                       when stopped; 41.5 GB beside 4.2 GB
2          191 threshold-voltage swaps, then 13        First iteration 5,423, second 4,769;
           buffers (11 nets), and 55 more nets taken   DRT-1231 in the third, restart from
           up around the new cells                     8,171 (60%), stopped
3          Threshold-voltage swaps only, with the      See below
           capturing register and the launch clock
           buffer as further steps
=========  ==========================================  =====================================

The router's count after its first iteration did not depend on the number
of new cells (198 against 13) nor on clearing the wires around them, so
the violations come from reloading the routed block, and an ECO route costs
about as much as the full route. The stage therefore keeps the swaps only
(``ECO_BUFFERS=0``, flow document, section 4.8).

The swaps of the second attempt, replayed on the routed database with its
SPEF, left setup at +16.8 ps and hold at -0.8 ps on one scan input,
``g_engine[0].u_sad.g_group[1].group_rows[56]_reg/SI``, whose launching
register was already at RVT, then 1.2 and 1.5 ps on two others. The third
attempt adds the capturing register (-0.42 ps for that endpoint) and the
launching register's clock leaf buffer, guarded by the block's worst slacks.

The third attempt has not run on a routed block. The rebuild's router
ended without a violation after 5 h 02 min, its ECO stage started at the
end of this record's session and did not finish within it, so the rebuilt
block has no extracted figures, final database or sign-off yet.

8. Not run or still open
========================

- The sign-off command, the own checks (RC correlation, stage margins,
  insertion), the scan shift simulation, the shift-mode proof and the
  four-state reset simulation have not run on r4's final netlist.
- The views in ``views/`` are still those of run r3's routed block.
- ``signoff/pending`` still gives run r3's open items. Two of them have a
  change in this run: the structure item (dead registers) and
  ``scan_out[15]``'s shift-mode output hold, which the new constraints time
  at +86.7 ps on r3's routed block.
- The RC table is still the one fitted on r2 (flow document, section 5, for
  the two-run fit that was tried).
- The third ECO attempt has run only as a trial on the clock tree database,
  with its placement estimate written to SPEF and read back, at a -10 ps
  hold margin: hold went from -18.9 to -9.2 ps with four register swaps and
  one leaf buffer (SLVT to LVT), setup stayed at +19.8 ps, and a fresh
  session on the saved database gave the same figures. It has not run on a
  routed block.
- The one 64-load net over the slew limit on the first build cannot be
  mended without buffers, so the sign-off electrical check is expected to
  fail on it unless the rebuild routes it otherwise.
- Removing AO221 from synthesis, the change aimed at the router's first
  iteration and run time, has not been built.
