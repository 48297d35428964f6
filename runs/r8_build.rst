.. ----------------------------------------------------------------------
.. r8_build.rst
.. Run r8: late clock leaves fed one level up
.. ----------------------------------------------------------------------

==========================================
Run r8: Late Clock Leaves Fed One Level Up
==========================================

1. Run
======

Run r8 is run r6's routed block with a new ECO stage. Its stages up to
detailed routing are those of run r6 (commit 0c81075): the databases
``1_floorplan.odb`` to ``8_route.odb`` were copied from ``build/r6`` into
``build/r8``, and their content stamps were written again for the new
folder, whose name the stamps include. The ECO stage and finish are those
of commit 7a30500 (ECO rules of commits 2025257 and 5bbb817), and the
sign-off ran on commit 19a8c24, which adds the views of run r8. A build
from an empty folder at that commit runs the same stage files as run r6's
stages up to detailed routing, at the same thread counts. Run r7 was the trial of section 10 of the record of run r6, built
to global route only.

2. Cause and change
===================

On run r6 the twelve latest registers (``u_refwin.g_pair[1]`` selects,
352.6 ps at SS on the routed block) hung on ``clkbuf_leaf_19``, 108 um from
``clkbuf_reach_4``. The clock tree stage had put that reach buffer 0.3 um
from ``clkbuf_5_11_0``, so it added a buffer stage without covering any
distance. Run r6's ECO stage fed the leaf from a new buffer half-way to the
reach buffer, fed from ``clknet_5_11_0``. That gained only 8.2 ps (344.4 ps),
because the half-way wire then hung on a net of eight loads that reached
97 ps of slew at its far end.

The ECO stage now tells the two cases apart (``flow/eco.tcl``, flow
document, section 4.8). A late leaf whose driver stands within 10 um of its
own driver gets a ``BUFx16f`` SLVT beside that upper buffer, fed from the
net that feeds it, so that the path loses one stage and the long wire stays
as long. Any other late leaf keeps the half-way feed. A feed may also take
the leaf's launching hold under the 40 ps allowance, as long as a later pass
remains to repair it. The stage now runs up to six passes instead of four
(section 3).

The first pass fed ``clkbuf_leaf_19`` beside ``clkbuf_5_11_0`` from
``clknet_3_2_0``. Its registers went from 352.6 ps to about 313 ps. The new
pin made the router route ``clknet_3_2_0`` again, with 49 vias against 26
and 1,868 ohm against 1,384 (the SPEF of ``9_eco_pass1`` against that of
``8_route``). Its wire delay to ``clkbuf_5_11_0`` rose from 10.5 to
16.5 ps, which took ``clkbuf_leaf_18`` from 332.9 to 341.8 ps. That leaf
stands 106 um from ``clkbuf_reach_3``, a reach buffer beside
``clkbuf_5_10_0``, so the second pass fed it in the same way.

3. ECO stage
============

The stage ran on ``8_route.odb`` in 46 min 31 s (2,791 s) and ended after
its fifth pass. The table below gives each pass's figures from its own
OpenRCX extraction (``reports/eco*.rpt``).

=========================  ========  ========  ========  ========  ========  ========
Figure                     Before    Pass 1    Pass 2    Pass 3    Pass 4    Pass 5
=========================  ========  ========  ========  ========  ========  ========
``clk`` setup at SS        +3.5 ps   +14.9     +14.7     +14.7     +14.7     +14.7
``clk`` hold at FF         -25.5 ps  -5.8      -2.9      +1.8      +2.0      +2.0
``clk`` insertion at SS    352.6 ps  341.8     333.5     333.5     333.5     333.5
Hold endpoints under 0     41        27        29        0         0         0
Slew violators             4         0         0         0         0         0
Threshold-voltage swaps    -         277       39        55        2         0
Cells added                -         4         3         12        1         0
Nets routed again          -         25        27        34        19        6
Pairs near new wires       -         7         7         10        3         0
=========================  ========  ========  ========  ========  ========  ========

Pass 1 split ``net13933`` (slew), resized one driver, added two hold buffers
and fed ``clkbuf_leaf_19``. Pass 2 fed ``clkbuf_leaf_18`` and added two hold
buffers. Passes 3 and 4 added 12 and one hold buffers. Pass 5 routed the
three pairs that pass 4 had left and left none. No route left a violation in
the router's report or stopped on DRT-1231.

A first run of the same stage with at most four passes ended with three
pairs left after pass 4. ``signoff run ... --only routing`` on a copy of
that block failed on exactly those three pairs as corner-spacing markers
(one on M2, two on M3). The five-pass result above replaced it, and the
passes that the two runs share gave the same figures.

4. Sign-off
===========

``make signoff BUILD=build/r8 SIGNOFF_ARGS=--record VIEWS_RUN=r8`` from
the checkout, with the views of run r8 committed, ended **SIGNOFF PASS**:
30 checks pass, ``lock`` among them. The figures went to
``runs/signoff.csv``. An earlier run of the same command from a clone of
commit 7a30500 passed every other check but failed ``rebuilt``, because
the views of run r6 were still committed there.

=============================  ====================  ====================
Figure (sign-off command)      Run r6                Run r8
=============================  ====================  ====================
``clk`` setup at SS            +15.6 ps              +15.2 ps
Hold at FF, func and shift     +2.0 ps               +2.0 ps
Worst slew at SS               314.1 ps              314.1 ps
Port-register spread, SS       33.1 ps               38.9 ps
IR drop VDD / VSS              1.14% / 1.38%         1.14% / 1.38%
Power at TT on the workload    108.7 mW              108.7 mW
Cell area                      15,304.8 um2          15,306.4 um2
Wire length                    746,586 um            746,662 um
Routing, DRC markers           none                  none
=============================  ====================  ====================

The own checks (``make own-checks``, same database) pass 31 of 33 figures.
The register clock insertion is 333.5 ps at SS (gated 331.1, SRAM pins
327.7), 269.3 ps at TT and 238.2 ps at FF, so 16.5 ps of the 350 ps cap
are kept (run r6: 344.4 ps, 5.6 ps). The stage margins lie 13.8 ps (setup)
and 5.3 ps (hold) under the extracted slack, the SLVT share is 6.77%, and
the utilization 52.53% at the start and 58.11% at the end. The RC
correlation fails as before: worst path 9.86%, 7 of 1,000 paths outside
+/-5%, mean -0.52%.

.. image:: r8_ir_vdd.png

.. image:: r8_ir_vss.png

The drop maps, drawn by ``scripts/ir_map.py`` from the sign-off run's
``ir`` folder, show VDD at worst 7.96 mV at a vector SRAM and VSS 9.68 mV
at a reference bank, on a scale from no drop to the 3% limit, with the 15
bumps of each rail as rings. ``runs/r8_paths.txt`` gives the ten worst
setup paths at SS and hold paths at FF (``make records-paths``). The
placement, congestion and first-iteration pictures are run r6's, because
the two runs share every stage before the ECO stage.

5. Open
=======

- The RC table: worst path 9.86%, 7 of 1,000 paths outside +/-5%, in
  ``signoff/pending``. Three fits have missed.
- The ECO stage's pair list is a reroute trigger and not a rule check. On
  this block it again named exactly the sign-off markers of the four-pass
  run, and sign-off remains the judge of every route.
- The feed of a leaf routes the net above again, and that route moved a
  neighbouring leaf by 8.9 ps on this block. The stage feeds that leaf in a
  later pass, but a block whose leaves were all near the target could need
  more passes than six.
