.. ----------------------------------------------------------------------
.. r2_routed.rst
.. Run r2: first routed block and sign-off run
.. ----------------------------------------------------------------------

===========================================
Run r2: Routed Block and First Sign-off Run
===========================================

1. Run
======

Run r2 rebuilt the block from an empty build folder with ``make finish`` and
then ran ``make signoff``. The flow is that of commit 4dfd6f0, and the sign-off
configuration that of commit ddf1168, which adds the lockup latch and the
scan-out crossing (section 6). The second sign-off run (section 5) read the
pending rows committed with this record. Later commits up to it change no
stage of the flow. Every stage used eight threads, detailed
routing twelve, and the sign-off command eight. The stage run times are given
in the table below.

==================  ========  ==================  ========
Stage               Time      Stage               Time
==================  ========  ==================  ========
Synthesis           78 s      Clock tree          378 s
Floorplan, grid     75 s      Global route        257 s
Global placement    554 s     Detailed route      8,663 s
Detailed placement  138 s     Fill, views, RC     167 s
Scan stitching      62 s      GDS                 12 s
==================  ========  ==================  ========

The sign-off command took 1,736 s the first time and 1,571 s the second,
most of it in its routing check.

2. Clock tree
=============

Run r1 missed the 350 ps insertion limit by 13 ps at SS. Synthesis maps every
clock gate to ICGx1 RVT, and the tree builder padded the ungated registers
with about 120 ps of delay buffers to match the gated branches. The clock
tree stage now makes every gate and clone an ICGx4 SLVT cell. The flow's
latencies, midway between early and late, are given in the table below.

=========================  ===============  ===============  ===============
Report                     clk SS max ps    clk FF max ps    clk skew SS ps
=========================  ===============  ===============  ===============
r1, after tree repair      363.2            258.4            67.1
r2, after tree repair      348.8            248.9            63.0
r2, extracted (final)      339.0            243.9            58.4
=========================  ===============  ===============  ===============

The extracted figures come from the flow's own report with ``final.spef``,
which counts the register and SRAM clock pins. The sign-off ``clocks`` check,
which includes the port registers' arrivals, passes.

3. Hold buffers
===============

Hold repair after the tree inserted 16,748 buffers (16,838 HB4xp67 cells in the
routed block), 16% of the instances. Tracing each chain of them to the pins
it drives gave the following count.

========================================  ======
Pins driven                               Count
========================================  ======
Scan inputs (SI)                          15,021
INVx1 inputs, most ahead of SRAM data     1,949
Other logic and D pins                    about 1,300
SRAM pins directly                        about 100
========================================  ======

Eleven scan paths, timed at FF alone, had -16 to +20 ps of hold slack without
their buffer, most of them between +5 and +20 ps, short of the 20 ps hold
margin of the clock tree stage (``flow/margins.tcl``).
The margin, not the skew, puts one buffer on almost
every chain link. The margin stays until the extracted slack of this run has
been compared with the estimate at each stage.

4. Routing
==========

Global routing finished with no overflow at 22.82% usage. Detailed routing
converged in six iterations at twelve threads, peak memory 40.2 GB:

::

  iteration 0   33,601 violations   32 min
  iteration 1    6,955 violations   43 min
  iteration 2    5,675 violations   38 min
  iteration 3      223 violations   24 min
  iteration 4        7 violations    3 min
  iteration 5        0 violations

The violations of the first iterations were mostly M2 end-of-line keep-outs
and M3 spacing. ``check_antennas`` found no violation. Run r1 had been stopped
after 4.5 hours in its first iterations at eight threads, with other jobs on
the machine. This run had the machine to itself.

5. Sign-off
===========

The first ``make signoff`` reached SIGNOFF FAIL. Apart from the items below,
every failure was a row of ``signoff/pending`` under which nothing failed
any more, which the command reports as a failure of its own. The rows were
rewritten from this run, and a second ``make signoff SIGNOFF_ARGS=--record``
on the same database reached::

  SIGNOFF OPEN frevo_tnr (not signed off): 24 passed; open: rtl, ir, slack,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 1,571 s and wrote the run's figures to ``runs/signoff.csv``. The
results of the second run are listed in the table below.

The open items have these causes:

- ``rtl``: synthesis merges registers that always hold equal values. The two
  address registers of each bank pair share bits 7 to 3, and the pair's two
  enable and write bits are equal, so the odd bank is driven from the even
  bank's registers. Outputs, clocks and resets are proved equal, and gatesim
  and equiv pass.
- ``slack``, setup: six endpoints in one SAD engine, 6.8 ps short. No repair
  ran after detailed routing.
- ``slack``, hold in shift mode: shift mode times the fabric-domain registers
  and the core registers on one clock, and their trees differ by about 150 ps
  of latency. The flow repairs hold in functional mode, where these paths
  are false for hold.
- ``electrical``: the SE pins of the clock gates and clones of the SAD engines
  are fed from ``scan_en`` through BUFx24 repair buffers, 28 or so pins each.
  The larger ICGx4 inputs and the routed wires put them over the limit after
  the last electrical repair at global route.
- ``ir``: the worst VSS drop was at the vector line buffer SRAM on the south
  edge (26.4 mV, 3.77%), VDD 2.38%. ``scripts/power_sources.py`` started the
  VSS bump grid at (50, 50) um, half a pitch from the VDD grid in both
  directions, so no VSS bump row lay within 50 um of the south edge, where
  both vector SRAMs sit. It now centres the array on the core: rows 50 um
  apart at y = 36.67, 86.67 and 136.67 um, the rails alternating every 25 um
  along a row and each row starting on the other rail, 15 bumps a rail as
  before. ``signoff run --only ir`` on the same database then gave VSS 3.11%
  (21.8 mV at a clock leaf buffer by the north-west corner) and VDD 2.57%.
  VSS is still 0.11 points over.

6. Configuration changes
========================

A sign-off run of the structure and crossings checks on the global-route
database found two items that the configuration had to name. The lockup latch
where chain 15 passes from clk to hclk is now allowed under ``[[allow]]``, and
the crossing from the fabric-domain register that ends chain 15 to
``scan_out`` is listed for functional mode, where the port is not read.

7. Own checks
=============

``make signoff`` ran the own checks on ``final.odb`` with ``final.spef``, one
corner a session. Their results are given in the table below.

=======================================  ==========  ==========  ======
Figure                                   Value       Limit       Result
=======================================  ==========  ==========  ======
clk insertion at SS, registers            337.3 ps   350 ps      pass
clk insertion at SS, gated registers      339.0 ps   350 ps      pass
clk insertion at SS, SRAM clock pins      334.6 ps   350 ps      pass
clk insertion at TT, worst kind           274.9 ps   350 ps      pass
clk insertion at FF, worst kind           243.9 ps   350 ps      pass
clk port-register spread at SS            50.5 ps    none        info
RC correlation, worst path error          11.0%      +/-5%       fail
RC correlation, paths outside +/-5%       55         0           fail
RC correlation, mean error                -1.08%     +/-2%       pass
Stage margin, setup                       -7.8 ps    0 to 30     fail
Stage margin, hold                        26.1 ps    0 to 30     pass
Starting utilization                      52.13%     52 +/- 1    pass
SLVT share                                4.94%      25%         pass
=======================================  ==========  ==========  ======

The RC correlation compares the global-route estimate of ``flow/rc.tcl`` with
the extracted delay on the 1,000 worst setup endpoints. The stage margin
compares the post-CTS worst setup slack (+16.0 ps) less its 15 ps margin with
the extracted worst slack (-6.8 ps).

The scan shift simulation first failed on ``final.v``, since it had a model
for the ICGx1 clock gate only. ``scripts/scan_chains.py`` now maps every
clock gate drive onto that model, and the simulation passes through all 16
chains. The four-state reset simulation passes on the final netlist.

8. Not done
===========

No ECO stage exists yet, so none of the open timing and slew items was
repaired on the routed database. The hold margin, the clock tree stage's
setup margin and the layer RC of the estimate are not yet changed from this
run's figures. The broken-chain test of the scan simulation runs on the
stitched netlist, not on the final one.
