.. ----------------------------------------------------------------------
.. r5_closure.rst
.. Run r5: tie cells, global-route slew margin, ECO and sign-off
.. ----------------------------------------------------------------------

=====================================================================
Run r5: Tie Cells, Global-Route Slew Margin, ECO and Sign-Off
=====================================================================

1. Run
======

Run r5 built the block from an empty build folder with the stages of
commit 8efb743, which differ from run r4's by two changes at the clock
tree and global-route stages (section 2). The machine had been replaced
again and run r4's build folder was lost with it, so every stage ran from
synthesis on (``make views BUILD=build/r4``, then ``make signoff
BUILD=build/r4 SIGNOFF_ARGS=--record``; the folder name is r4's, the
stages are r5's). Synthesis, the floorplan, placement and scan stitching
are those of r4, with the same scripts.

The stage run times are given in the table below, against r4's first
build. Placement used four threads, the clock tree and global route
eight, detailed routing twelve and the ECO stage eight.

==================  ===============  ===========
Stage               r4, first build  r5
==================  ===============  ===========
Synthesis           89 s             98 s
Floorplan, grid     93 s             112 s
Global placement    600 s            667 s
Detailed placement  168 s            188 s
Scan stitching      63 s             80 s
Clock tree          432 s            388 s
Global route        627 s            636 s
Detailed route      9,807 s          10,660 s
ECO                 stopped          229 s
Fill, GDS           not run          166 s, 12 s
==================  ===============  ===========

2. Changes and their reasons
============================

- Synthesis maps each constant to one tie cell. On r4 the constant-0 net
  ran 156 um from its ``TIELOx1`` by the north-east corner to six
  ``u_decide.stage1_candidate`` flops on the south edge, two scheduler flops
  and the ``hresp`` port, and it left 332 ps of slew at the six D pins
  after global-route repair, which does not buffer a tie net. The clock
  tree stage now runs ``repair_tie_fanout`` for both tie cells before its
  first legalization: 6 ``TIEHIx1`` and 9 ``TIELOx1`` cells, one beside each
  constant pin. The tree stage then has no slew miss, and its slacks are
  r4's (+19.8 ps setup, -18.9 ps hold).
- Eight nets of r4's first build broke the 320 ps slew limit once
  extracted, the worst at 347 ps on its far loads with 52 ps at its
  driver, with a 10% slew margin at global route. The estimate falls short
  of the extracted slew on long wires, so global-route repair now takes a
  20% slew margin, as the tree stage does. The capacitance margin stays
  at 10%.

3. Clock tree and global route
==============================

The clock tree stage cloned the clock gates into 931 clones and gave the
992 gate SE pins 159 ``BUFx4`` buffers, as in r4. The estimated insertion
of ``clk`` after tree repair is 337.9 ps at SS and 235.7 ps at FF, with a
skew of 62.1 and 48.8 ps, and that of ``hclk`` 171.2 and 114.2 ps.

Global routing left no overflow. After repair the worst setup slack was
+34.3 ps at SS against the margin of 35, and the worst hold slack -14.3 ps
at FF (hold TNS -37.9 ps), with no slew or capacitance miss on the
estimate. The usage per layer is given below.

::

  Layer         Resource        Demand        Usage (%)
  M2              593609        272354           45.88%
  M3             1095859        393993           35.95%
  M4              947407        287596           30.36%
  M5              984686         88941            9.03%
  M6              883468        180002           20.37%
  M7              892741          2874            0.32%

Hold buffers (HB cells) and instances counted in each database are given
below, against r4's first build.

============  ===========  ===========
Database      r4           r5
============  ===========  ===========
6_cts.odb     4,210        4,210
7_grt.odb     4,846        4,820
Instances     100,125      100,118
============  ===========  ===========

4. Detailed route
=================

The router ended without a violation after 2 h 54 min at twelve threads,
with a peak of 41.9 GB. Its iterations are given in the table below,
against r4's first build on a machine of about the same speed.

=================  ===========  ===========  ===========  ===========
Iteration          r4 left      r4 time      r5 left      r5 time
=================  ===========  ===========  ===========  ===========
0                  33,713       38 min       34,002       36 min
1                  6,967        51 min       6,786        53 min
2                  5,272        37 min       5,397        42 min
3                  259          24 min       230          29 min
4                  9            4 min        10           4 min
5 to 7             0            6 min        0            9 min
Total, peak        2 h 40 min   41.5 GB      2 h 54 min   41.9 GB
=================  ===========  ===========  ===========  ===========

No change of this run was aimed at the router, and the first iteration
left about as many violations as before. The AO221 cause of the M2
end-of-line violations (record of run r4, section 6) is still in the
netlist. The map of the first iteration is ``r5_drc_first.png``.

.. image:: r5_drc_first.png

5. Extracted block and the ECO stage
====================================

The ECO stage extracted the routed block with OpenRCX, timed it at SS and
FF, and made 181 threshold-voltage swaps and no other change, so no net was
routed again. Its report (``reports/eco.rpt``) is excerpted below.

::

  figure                       before      after
  clk setup ss ps                18.6       18.6
  clk hold ff ps                -10.9        1.6
  hclk setup ss ps              273.8      273.8
  hclk hold ff ps                 1.0        2.2
  scan SI hold ff ps             -9.0        1.6
  setup endpoints ss < 0            0          0
  hold endpoints ff < 0            24          0
  max slew violators               12         12
  max cap violators                 0          0

Of the swaps, 173 took capturing scan flops from LVT to RVT
(``SDFHx1``), six took clock leaf buffers one step slower
(``BUFx16f``, four SLVT to LVT and two LVT to RVT), and two took data
buffers from LVT to RVT. Setup did not move. The finish stage's report of
``final.odb`` with ``final.spef`` gives, in func mode, the figures below.

===========  ==========  ==========  ==========
Clock        Corner      Setup       Hold
===========  ==========  ==========  ==========
``clk``      SS          +18.6 ps    +3.8 ps
``clk``      TT          +187.7 ps   +3.8 ps
``clk``      FF          +249.9 ps   +1.6 ps
``hclk``     SS          +273.7 ps   +23.0 ps
``hclk``     TT          +577.0 ps   +9.1 ps
``hclk``     FF          +736.0 ps   +2.2 ps
===========  ==========  ==========  ==========

The estimated insertion of ``clk`` on the extracted block is 332.1 ps at
SS, 270.4 at TT and 242.7 at FF, with skews of 60.3, 55.2 and 56.0 ps.
The ten worst setup paths at SS and hold paths at FF are in
``r5_paths.txt``.

The twelve slew misses are on one net, ``net15442``, whose ``BUFx10`` LVT
driver in the west drives 63 loads within 34 x 16 um. The driver's output
has 65 ps, and the far loads up to 327.9 ps against 320. Global-route
repair, at the new 20% margin, read this net under the limit on its
estimate, so the extracted wire is about a quarter slower than the
estimate. A threshold-voltage swap cannot mend a wire, and buffer repair,
which would reroute, is off in the ECO stage (flow document, section 4.8).
A fanout limit at placement, which would split this net before routing,
is the next change. It has not been built.

6. Sign-off
===========

``make signoff BUILD=build/r4 SIGNOFF_ARGS=--record`` ran on the final
database, with the views that commit 0d3664f holds, and wrote the figures
of ``runs/signoff.csv``. The sign-off command ended
SIGNOFF FAIL with 28 checks passed, ``electrical`` open and ``crossings``
failed. The crossing entry from the fabric registers to ``scan_out`` had no
crossing left to match, because both SDCs now time ``scan_out[15]`` from
``hclk``. The entry was removed, and ``--only crossings`` then passed 10 of
10 items. The sign-off figures of the run are given in the table below.

=====================================  =====================================
Figure                                 Run r5
=====================================  =====================================
Setup slack, func, SS / TT / FF        +19.6 / +188.0 / +250.4 ps
Hold slack, func, SS / TT / FF         +4.0 / +3.7 / +1.7 ps
Setup slack, shift, SS                 +365.7 ps
Hold slack, shift, FF                  +1.7 ps
Core clock arrival, SS / TT / FF       297.8 / 238.4 / 208.6 ps (mean)
Port-register spread of ``clk``, FF    32.9 ps (limit 50)
Clock slew at TT                       26.3 ps (limit 60)
Slew, worst, SS / TT / FF              305.2 / 307.0 / 322.9 ps (limit 320)
Power on the workload, TT              108.2 mW (62.6 mW in the SRAMs)
Static IR drop, VDD / VSS              1.13% / 1.38% (limit 3%)
DRC, LVS                               0 violations, clean
Cells                                  77,355 logic cells, 16,887 registers
=====================================  =====================================

The only miss is the slew at FF on seven loads of ``net15442`` (section 5),
in both modes. It stands in ``signoff/pending``. The scan shift simulation
of ``final.v`` passed on all 16 chains (1,055 or 1,056 cells each), as did
the four-state reset simulation and the comparison of the bump file with
the grid database.

On commit 0d3664f, with the crossing entry removed, the sign-off command ran
again on the same database, once plainly and once with ``--release``, six
jobs each. They ended as follows::

  SIGNOFF OPEN frevo_tnr (not signed off): 30 passed; open: electrical; not applicable: frozen, antenna, levels
  SIGNOFF FAIL frevo_tnr (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, levels

7. Own checks
=============

``make own-checks`` first stopped on a missing cell list, because it read
``build/tech`` whatever build folder it was given. With that mended it
passed 31 of 33 figures on ``final.odb`` and ``final.spef``, listed below.

=====================================  ==============  ==========  =======
Figure                                 Run r5          Limit       Result
=====================================  ==============  ==========  =======
``clk`` insertion at SS, register      332.1 ps        350         pass
``clk`` insertion at SS, gated         328.3 ps        350         pass
``clk`` insertion at SS, SRAM pins     324.1 ps        350         pass
``clk`` insertion at FF, TT (max)      242.7, 270.4    350         pass
RC, worst path error                   8.90%           5%          fail
RC, paths outside 5%                   12 of 1,000     0           fail
RC, mean error                         +0.13%          2%          pass
Stage margin, setup                    18.8 ps         0 to 30     pass
Stage margin, hold                     21.5 ps         0 to 30     pass
SLVT share                             6.77%           25%         pass
Starting utilization                   52.30%          52 +/- 1    pass
=====================================  ==============  ==========  =======

The insertion keeps 17.9 ps of the 350 ps limit at SS, more than the 10 ps
reserve, and more at TT and FF. The stage margins hold for the first time:
the clock tree stage's setup slack less its 20 ps margin lies 18.8 ps
under the extracted slack, and its hold slack less 1 ps lies 21.5 ps under
it, because the ECO swaps took hold from -10.9 to +1.6 ps. The RC table,
fitted on run r2, is closer than on r3 (18.47% and 33 outside) but still
misses. It stays open after the three attempts of the flow document,
section 5.

8. Not run or still open
========================

- The slew of ``net15442`` at FF (section 5) is open in
  ``signoff/pending``. A fanout limit before routing, which would split
  the net, has not been built.
- The RC table misses its target (section 7).
- The router's run time is unchanged, and the AO221 cells that cause most
  of its first-iteration M2 violations are still in the netlist.
- The IR drop maps of r5 were drawn afterwards by ``scripts/ir_map.py``
  from the ``ir`` folder of the sign-off run of section 6 (VDD 7.9 mV,
  1.13%; VSS 9.7 mV, 1.38%; scale 0 to 3%, bumps as rings). The highest
  VSS drop lies in the channels between the reference banks by the north
  edge.

.. image:: r5_ir_vdd.png

.. image:: r5_ir_vss.png
