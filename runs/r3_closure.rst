.. ----------------------------------------------------------------------
.. r3_closure.rst
.. Run r3: rebuild with the closure changes
.. ----------------------------------------------------------------------

=========================================
Run r3: Rebuild with the Closure Changes
=========================================

1. Run
======

Run r3 rebuilt the block from an empty build folder (``build/r3x``) with
``make finish BUILD=build/r3x`` and then ran ``make signoff`` on it. Its
stages are those of commit 66af5d7; the sign-off configuration is that of
the commit of this record, which adds only the fault entries and the pending
rows. Placement used four threads, the clock tree, global route and ECO
eight, detailed routing twelve and the sign-off command ten jobs. Each change
below was first measured on the databases of run r2, and the rebuild shows
them together. The stage run times are given in the table below.

==================  ========  ==================  ========
Stage               Time      Stage               Time
==================  ========  ==================  ========
Synthesis           82 s      Clock tree          342 s
Floorplan, grid     80 s      Global route        720 s
Global placement    581 s     Detailed route      10,081 s
Detailed placement  163 s     ECO                 not run
Scan stitching      67 s      Fill, views, RC     about 5 min
==================  ========  ==================  ========

2. Changes and their reasons
============================

The changes follow the open items of run r2, one cause each.

- Synthesis kept no namesake for 288 RTL registers: it merged equal
  registers (the address sets of each bank pair, an engine's phase register),
  made constant-next-state bits constants, merged equal bits of one register,
  recoded the slot pointer and drew it into the scheduler tables' read ports.
  Registers now carry keep, the steps of the synth script run with
  ``-keepdc``, without ``fsm`` and with ``memory -nordff``. Each bank of a
  pair keeps its own address set beside its own pins, 18 um across the
  channel, rather than one set in the channel for both. The netlist has
  82,121 cells and 16,938 flip-flops (81,489 and 16,792 in r2), and the
  starting utilization is 52.35% on the fixed outline.
- The clock tree stage's hold margin of 20 ps was 26 ps pessimistic against
  extraction, and put a buffer on almost every scan link. Each stage's margin
  now comes from the difference between its estimate and r2's extracted worst
  slack (``flow/margins.tcl``).
- The RC table was the platform's. It is now fitted to OpenRCX on r2 and
  calibrated on the delay of the 1,000 worst setup paths
  (``flow/rc_table.tcl``, ``scripts/rc_fit.py``).
- The clock gates' SE pins hung in groups of about 30 on BUFx24 buffers of
  the scan enable, and their slew failed once extracted. The clock tree stage
  now drives them from a planned level of BUFx4 buffers, at most eight gates
  within 30 um each, and repairs electrical violations after the tree.
- Shift mode timed hold from the fabric-clock registers into the core scan
  flops' D pins, which cannot capture while ``scan_en`` is high. The shift
  constraints now remove exactly that hold check, with a netlist proof
  (``make shift-proof``).
- The VSS drop (3.11%) sat mostly in M9 between bumps. M8 and M9 are now
  2.0 um wide on a 6.25 um pitch, and each bump feeds a crossing of an M8 and
  an M9 strap of its rail, still 50 um from the next bump of that rail.
- No stage repaired after routing. ``make eco`` now repairs slew,
  capacitance, setup and hold on OpenRCX parasitics of the routed block,
  routes the changed nets again and extracts once more.

3. Hold buffers by stage
========================

Hold buffers (HB4xp67) counted in each stage's database are given in the
table below.

============  ===========  ===========
Database      Run r2       Run r3
============  ===========  ===========
6_cts.odb     16,748       4,138
7_grt.odb     16,838       5,160
final.odb     16,838       5,159
Instances     110,801      100,412
============  ===========  ===========

The counts are read from the databases. The resizer's own message (RSZ-0032)
reported 2,285 buffers at the tree stage and 2 at global route, which does
not match the 4,138 and 1,022 cells added there; the table trusts the
databases. With no hold margin before routing, most scan links, which had
+5 to +20 ps of slack without a buffer in r2, keep none.

4. Clock tree and scan enable
=============================

The clock tree stage cloned the clock gates into 954 clones, took 10 SRAM
clock pins off the tree and hung them back beside their nearest register
leaf, and gave the 1,015 gate SE pins 149 BUFx4 buffers. The flow's
estimated insertion after tree repair is given in the table below, against
r2's.

==========================  ==========  ==========
Figure (estimate, clk)      Run r2      Run r3
==========================  ==========  ==========
Insertion max at SS         348.8 ps    339.3 ps
Insertion max at FF         248.9 ps    247.3 ps
Skew at SS                  63.0 ps     64.2 ps
Worst setup after repair    +16.0 ps    +16.6 ps
Worst hold after repair     -4.4 ps     -4.6 ps
==========================  ==========  ==========

5. Global route
===============

Global routing left no overflow. Its usage is given below from the router's
final report; M7 carries almost nothing and M2 most, which the congestion
map (``r3_congestion.png``) shows under the placement's dense rows.

::

  Layer         Resource        Demand        Usage (%)
  M2              593527        272167           45.86%
  M3             1095859        384341           35.07%
  M4              947407        282949           29.87%
  M5              984686         96460            9.80%
  M6              883468        184656           20.90%
  M7              892741          3934            0.44%

After repair on the global-route estimate the worst setup slack was +1.5 ps
at SS (the margin asked for 10), and the worst hold slack -31.7 ps at FF on
``copy_read_data[18]_reg``. That register's leaf buffer
(``clkbuf_leaf_8_clk_root*_regs``) shows 100 ps of delay on the estimate
for 12.7 fF of load, which points at a long input wire from the level above,
while the launching ``u_decide.copy_rows`` registers hang on the gated
branch of their copy half: 105 ps of skew. Hold repair could not add delay
there because the same D pin ends setup-critical paths from the scheduler.

.. image:: r3_congestion.png

6. Detailed route
=================

The router's first iteration left 33,734 violations in r3 (33,601 in r2),
although r3 has 10,400 fewer instances. The violations are therefore not
made by the hold buffers. The per-layer table of the log is given below.

::

  Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl       0      0      0      0    407      0    274      0
  EOL             0   1822      0    212      0    223      0     17
  Metal Spacing 154    726      0   2920      0    842      0    201
  Recheck        15   4278      0   2742      0    785      0    122
  Short           0   1985     57    680     39    795     42    163
  eolKeepOut      0  11943      0    786      0   1267      0     81

The map of the first iteration's report (``r3_drc_first.png``, from the
report that the router now writes after every iteration) places the M2
end-of-line violations, a third of the total, in two kinds of area: the
channels in which each bank pair's pins face each other, where the write data
and address registers of the pair stand packed against the macro pins, and
the dense rows of the input buffer in the south-west and of the window and
decision registers under the banks. Shorts and M3 spacing follow the same
rows. The cause is local density and pin access on M2 beside the bank pins,
not global congestion: global routing had no overflow and M2 averaged 46%.
The fix belongs to placement (a density screen or padding for the registers
in the bank channels and the input buffer), and is left for the next run;
its iterations and run time are given in the table below.

=================  ===========  ===========  ===========
Iteration          r2 left      r3 left      r3 time
=================  ===========  ===========  ===========
0                  33,601       33,734       31 min
1                  6,955        7,111        49 min
2                  5,675        5,661        43 min
3                  223          289          32 min
4                  7            17           6 min
5 to 7             0            0            3 min
Total, peak        2 h 24 min   2 h 44 min   41.5 GB
=================  ===========  ===========  ===========

Both runs used twelve threads. During r3's second to fourth iterations other
jobs shared the machine (picture scripts, flow runs of another work tree and
a CI run, up to six threads in all), so its longer time is not a property of the design. The
routed design area is 27,229 um2 (58%), against 28,046 um2 in r2.

.. image:: r3_drc_first.png

7. Sign-off of the routed block
===============================

The ECO stage and a sign-off of its result did not fit into this round: the
detailed route ended after 2 h 44 min. The routed block (``8_route.odb``)
was therefore finished as it was (fill, final views, extraction, GDS) in a
folder of its own, ``build/r3pre``, and the sign-off command ran on it with
``-D build=build/r3pre``, together with the own checks, the scan shift
simulation and the four-state reset simulation on its final netlist. The
ECO stage has not run on r3; ``make finish BUILD=build/r3x`` continues from
its routed database. The flow's extracted figures of that block are given
below (``reports/final.rpt``).

::

  clk    ss  setup    -32.7 ps   hold     11.7 ps
  clk    ff  setup    199.6 ps   hold     -5.4 ps
  clk    tt  setup    153.4 ps   hold      1.4 ps
  hclk   ss  setup    326.5 ps   hold     19.7 ps
  hclk   ff  setup    742.9 ps   hold     -0.5 ps

The sign-off command's results are given in the table below.

============  ======  ==========================================
Check         Result  Items
============  ======  ==========================================
lock          PASS    2 of 2 items passed
frozen        N/A     the configuration freezes nothing
rebuilt       FAIL    0 of 5 items passed
size          PASS    2 of 2 items passed
coverage      PASS    3 of 3 items passed
structure     FAIL    6 of 7 items passed
bench         PASS    16 of 16 items passed
antenna       N/A     the kit has no antenna rules
design        PASS    14 of 14 items passed
crossings     PASS    11 of 11 items passed
equiv         PASS    6 of 6 items passed
gatesim       PASS    24 of 24 items passed
mutants       PASS    2 of 2 items passed
lvs           PASS    7 of 7 items passed
rtl           FAIL    7 of 9 items passed
placement     PASS    4 of 4 items passed
grid          PASS    7 of 7 items passed
macros        PASS    11 of 11 items passed
power         PASS    4 of 4 items passed
drc           PASS    3 of 3 items passed
parasitics    PASS    3 of 3 items passed
electrical    FAIL    13 of 14 items passed
slack         FAIL    37 of 42 items passed
corners       PASS    11 of 11 items passed
ir            FAIL    2 of 3 items passed
exceptions    PASS    3 of 3 items passed
constrained   PASS    19 of 19 items passed
clocks        FAIL    15 of 16 items passed
sdc           PASS    23 of 23 items passed
routing       PASS    6 of 6 items passed
levels        N/A     no macro is a hardened block with a gds and no netlist
goals         PASS    3 of 3 items passed
faults        PASS    18 of 18 items passed
record        FAIL    13 of 18 items passed
============  ======  ==========================================

The command ended SIGNOFF FAIL after 2,148 s at ten jobs (-j 10): 23
checks passed, and rtl, structure, ir, slack, clocks, electrical, rebuilt
and record failed. rtl, ir and electrical failed only on pending rows of
r2 that nothing fails any more; record because r3's figures differ from
r2's recorded ones (setup and hold slack, cell area, exceptions).


The failed items, and what each comes from:

- setup/func/SS, -32.6 ps on 6 endpoints: every one starts at
  ``u_sched.sequence_busy`` and ends at ``blend_cur`` or ``copy_read_data``.
  The worst path runs through two HB4xp67 hold buffers of 112 ps each, which
  hold repair put on it before routing. Setup passed with +1.5 ps on the
  global-route estimate, so the 34 ps loss lies in the hold buffers' slew and
  in the capture register's leaf buffer, 73 ps extracted for 6.5 fF of load,
  which points at a long wire from the level above.
- hold/func/FF and hold/shift/FF, -5.1 ps on 46 endpoints: the skewed
  ``copy_read_data`` registers of section 5 and scan links of the SAD engines
  and the reference window at -3 to -4 ps, where no hold margin was kept
  before routing.
- output_hold/shift, ``scan_out[15]`` at -7.6 ps at FF: the chain that ends
  in the fabric domain, whose output is timed from ``u_ahb.signature[31]``
  only in shift mode, where the flow does not repair.
- clocks, port_skew/func/FF: 51.3 ps against 50; 31 of 2,064 port
  registers over, ``side_words[75]`` the latest. The cause is not yet traced.
- structure: four unread inputs listed under ``[[allow]]`` are read again,
  by registers that synthesis now keeps although nothing reads them.
- rebuilt: the committed views were still those of r2; the views of this
  block are committed with this record.
- Pending rows of r2 that nothing fails any more (rtl registers and macros,
  slew, VSS drop, shift hold from the fabric clock) made those checks fail
  until the rows were removed with this record.

8. Own checks
=============

The own checks on the same database (``make own-checks``) gave the figures
below.

============================  ============  ============  ==========
Figure                        Run r2        Run r3        Target
============================  ============  ============  ==========
Insertion clk SS, registers   337.3 ps      345.8 ps      350 ps
Insertion clk SS, SRAM pins   334.6 ps      337.4 ps      350 ps
Insertion clk FF, registers   243.9 ps      258.9 ps      350 ps
RC worst path error           11.00%        18.47%        5%
RC paths outside 5%           55            33            0
RC mean error                 -1.08%        -0.11%        2%
Stage margin, setup           -7.8 ps       -34.3 ps      0 to 30
Stage margin, hold            26.1 ps       -0.8 ps       0 to 30
SLVT share                    4.94%         5.84%         25%
Utilization, start / routed   52.13/59.82%  52.35/57.70%  52 +/- 1
============================  ============  ============  ==========

The RC table met its targets on r2's own paths (0 of 1,000 outside, worst
+4.67%), on which it was fitted and calibrated, and misses them on r3's.
The calibration factors (resistance 1.3 to 1.6 times the per-layer fit)
make up for the estimate's wire trees rather than for the wire itself, and
they did not carry over to a new placement; its worst paths are left for the
next fit, which needs paths of more than one run. The setup stage margin
misses because of the hold buffers of section 7, which the post-CTS
estimate does not see; the hold margin is 0.8 ps optimistic.

The scan shift simulation through all 16 chains and the four-state reset
simulation pass on the final netlist of this block (``SCAN PASS: 16 chains``; ``RESET-X PASS``).

9. Pictures
===========

The drop maps of the sign-off ``ir`` check (``scripts/ir_map.py``) are given
below: VDD 1.13% (7.9 mV) at worst, VSS 1.38% (9.7 mV), with the bumps as
rings.

.. image:: r3_ir_vdd.png

.. image:: r3_ir_vss.png

``r3_paths.txt`` lists the ten worst setup paths at SS and the ten worst
hold paths at FF of the same block, with the worst of each in full.

10. Not run and open
====================

- The ECO stage on r3, and the sign-off of its result.
- The placement fix for the first-iteration violations in the bank channels
  and the input buffer (section 6).
- A refit of the RC table on more than one run.
- Dead registers kept by synthesis (section 7, structure).
- The hold buffers that repair puts on setup-critical paths, and the skew of
  the ``copy_read_data`` leaf, which the next clock tree stage must address.
