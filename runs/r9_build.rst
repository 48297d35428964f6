.. ----------------------------------------------------------------------
.. r9_build.rst
.. Run r9: release 1.1 built from an empty folder
.. ----------------------------------------------------------------------

==============================================
Run r9: Release 1.1 Built from an Empty Folder
==============================================

1. Run
======

Run r9 is the build of release 1.1: one build from an empty folder, on a
clean clone of the main branch, with ``build/`` linked to an empty folder
under ``/var/cache``. It was started at commit 7c7fb28 with::

  make signoff SIGNOFF_ARGS=--record

During detailed routing the clone was fast-forwarded to commit e3a65f2,
before make reached the views. The commits between the two change the
integration SDC writer (a doubled comma of commit f385a64 had left it with
a syntax error, which CI did not run), a CI test, the stamp test and
documents. No input of any stage before the views differs between them
(``git diff 7c7fb28 e3a65f2 --stat`` lists ``README.md``,
``doc/flow.rst``, ``flow/ci.mk``, ``flow/views.mk``,
``scripts/integration_sdc.py`` and ``tests/stamps/stamp_test.sh``), so
the content stamps of every stage are those of commit e3a65f2, and
``make`` at that commit redoes nothing of this build.

This record gives the build as far as it has run: through detailed
routing, which ended at 13:27 UTC. The ECO stage started then. The ECO
stage, finish, the views, ``make signoff SIGNOFF_ARGS=--record`` and the
release run (``signoff run signoff/frevo_tnr.toml --release`` with its own
``--out``) are still to run on this build folder (section 7).

2. Stage run times and memory
=============================

The table below gives each stage's run time from its ``.seconds`` report
and its peak resident memory. The memory was sampled every five seconds
from ``/proc`` by ``scripts/stage_memory.py`` (the largest ``VmHWM`` of the
processes writing the stage's log), so a stage's figure is a lower bound.

==================  ===============  ===========
Stage               Run time         Peak memory
==================  ===============  ===========
Technology set-up   about 15 s       not sampled
Synthesis           1 min 46 s       0.6 GB
Floorplan           4 s              0.3 GB
Power grid          2 min 9 s        1.6 GB
Scan swap           4 s              0.2 GB
Global placement    11 min 59 s      1.9 GB
Detailed placement  15 min 43 s      1.5 GB
Scan stitching      1 min 18 s       1.5 GB
Clock tree          6 min 55 s       2.2 GB
Global route        11 min 56 s      3.0 GB
Detailed route      3 h 27 min 6 s   42.7 GB
==================  ===============  ===========

The stages before detailed routing took 52 minutes, and detailed routing
3 h 27 min (the router's own count 3 h 22 min 29 s, peak 42,716 MB in its
log). The router ended with no violation after eight iterations, as in run
r6, with the same count in every iteration, each taking 15 to 60% longer
than there. The table below gives them.

=========  ==========  =========  ==========  =========
Iteration  Run r6                 Run r9
---------  ---------------------  ---------------------
           Violations  Time       Violations  Time
=========  ==========  =========  ==========  =========
0          25,201      33:38      25,201      41:18
1          3,735       56:28      3,735       64:49
2          2,424       40:12      2,424       47:04
3          48          21:07      48          27:15
4 to 7     13 to 0     14:52      13 to 0     21:56
=========  ==========  =========  ==========  =========

Detailed placement also took longer (943 s against 745 s). The stamp test
of section 6 and CI ran beside the build during placement and the first
two router iterations, but the later iterations ran alone and were slower
too, so this machine is slower than run r6's. The results are the same
to the digit (section 3), so the longer times are the machine's and not a
change of work.

3. Against run r8
=================

The build repeats run r8 to the digit up to detailed routing, at the same
thread counts: run r8's stages up to detailed routing are run r6's
(commit 0c81075), and this build's stage files are the same apart from
the paths that ``platform.tcl`` now finds from its own folder.

=================================  ==================  ==================
Figure                             Run r6 and r8       Run r9
=================================  ==================  ==================
Synthesized cells                  83,029              83,029
Placement buffers, taps            8,652, 6,057        8,652, 6,057
Design area after placement        25,348 um2 (54%)    25,348 um2 (54%)
Clock tree, setup and hold         +20.9, -2.3 ps      +20.9, -2.3 ps
Hold buffers, clock tree stage     4,244               4,244
Global route, setup and hold       +35.0, -3.9 ps      +35.0, -3.9 ps
Design area, global route          27,418 um2 (58%)    27,418 um2 (58%)
M2 mean usage, gcells over 90%     85%, 75,676         85%, 75,676
First-iteration violations         25,201              25,201
Router iterations to no violation  8                   8
=================================  ==================  ==================

The placement picture, the congestion map and the first-iteration
violation map below are byte for byte those of run r6
(``cmp runs/r6_placement.png runs/r9_placement.png``, and likewise for the
other two).

.. image:: r9_placement.png

.. image:: r9_congestion.png

.. image:: r9_drc_first.png

4. ECO stage so far
===================

The ECO stage started on ``8_route.odb`` at 13:27 UTC. By 14:05 it had
finished three passes and was routing its fourth, with run r8's figures in
every pass so far (``reports/eco*.rpt``), as the table below shows.

=========================  ========  ========  ========  ========
Figure                     Before    Pass 1    Pass 2    Pass 3
=========================  ========  ========  ========  ========
``clk`` setup at SS        +3.5 ps   +14.9     +14.7     +14.7
``clk`` hold at FF         -25.5 ps  -5.8      -2.9      +1.8
``clk`` insertion at SS    352.6 ps  341.8     333.5     333.5
Hold endpoints under 0     41        27        29        0
Slew violators             4         0         0         0
Threshold-voltage swaps    -         277       39        55
Pairs near new wires       -         7         7         10
=========================  ========  ========  ========  ========

5. Clock tree: delay buffers and reach buffers
==============================================

The tree builder's log (``pnr/logs/6_cts.log``) shows the clock gates
taken as macro sinks, with a tree of their own, and the latency of the two
trees balanced afterwards::

  [INFO CTS-0011]  Clock net "clk_root19379" for macros has 960 sinks.
  [INFO CTS-0011]  Clock net "clk_root19379_regs" for registers has 5356 sinks.
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 95 delay buffers

``scripts/clock_balance.tcl`` measured the built tree of ``6_cts.odb`` on
the stage's placement estimate, one corner a session. The 960 macro sinks
are exactly the clock gates' ``CLK`` pins, and the 5,356 register sinks
exactly the registers below buffers only. The table below gives the sink
classes at SS.

===========================  ======  ========  =========  ========
Class                        Sinks   Min       Mean       Max
===========================  ======  ========  =========  ========
Registers below buffers      5,356   212.8 ps  220.4 ps   236.0 ps
Registers below a gate       10,571  179.9 ps  217.2 ps   253.6 ps
SRAM clock pins              10      221.5 ps  222.6 ps   223.5 ps
Clock gate ``CLK`` pins      960     130.6 ps  167.8 ps   228.9 ps
===========================  ======  ========  =========  ========

Four delay buffers stand in a chain right below the root buffer on the
path of every ungated register and SRAM; the other 91 stand above clock
gates, zero to six on a gate's path (up to 96 ps at SS). The clock path of
the latest ungated register is given below.

::

  cell                               master                 in_ps  out_ps  delay_ps
  clk_root_buffer19379               BUFx24_ASAP7_75t_SL      7.6    30.8      23.1
  delaybuf_91_clk                    BUFx16f_ASAP7_75t_SL    30.8    47.3      16.5
  delaybuf_92_clk                    BUFx16f_ASAP7_75t_SL    47.3    62.8      15.6
  delaybuf_93_clk                    BUFx16f_ASAP7_75t_SL    62.8    78.4      15.5
  delaybuf_94_clk                    BUFx16f_ASAP7_75t_SL    78.4    93.9      15.5
  clkbuf_regs_0_clk                  BUFx16f_ASAP7_75t_SL    93.9   109.4      15.5
  ...
  clkbuf_5_11_0_clk_root19379_regs   BUFx16f_ASAP7_75t_SL   176.6   197.3      20.7
  clkbuf_reach_4                     BUFx16f_ASAP7_75t_SL   197.3   216.9      19.6
  clkbuf_leaf_4_clk_root19379_regs   BUFx16f_ASAP7_75t_SL   216.9   236.0      19.0
  side_words[54]_reg/CLK                                           236.0

The chain adds 63.1 ps at SS and 42.1 ps at FF. The paths between the two
classes, one path for each endpoint, are given below with the endpoints
whose slack is under that delay, which would fail if the ungated side were
clocked that much earlier.

=============================  ==========  ============  ================
Paths                          Endpoints   Worst slack   Under the chain
=============================  ==========  ============  ================
Gated to ungated, setup at SS  1,532       +27.3 ps      12
Ungated to gated, hold at FF   5,645       -0.4 ps       874
SRAM to gated, hold at FF      2,400       +272.3 ps     0
Gated to SRAM, setup at SS     1,024       +490.5 ps     0
=============================  ==========  ============  ================

The balance is therefore needed: without the chain 12 setup endpoints
fail and 874 hold endpoints need repair, on this estimate. The six reach
buffers, each placed beside its driver, are given below at SS (FF: 10.7 to
12.8 ps each).

==================  ===========  ========  ===========================
Reach buffer        From driver  Delay     Sinks behind it
==================  ===========  ========  ===========================
``clkbuf_reach_0``  2.9 um       16.2 ps   44 gated registers, 4 gates
``clkbuf_reach_1``  1.0 um       16.5 ps   49 gated registers, 4 gates
``clkbuf_reach_2``  0.3 um       17.6 ps   12 ungated registers
``clkbuf_reach_3``  0.9 um       17.2 ps   12 ungated registers
``clkbuf_reach_4``  0.3 um       19.6 ps   72 ungated registers
``clkbuf_reach_5``  0.5 um       17.9 ps   13 ungated registers
==================  ===========  ========  ===========================

Each adds a stage and shortens no wire. These figures come from the
placement estimate of the clock tree stage; the same measurement on the
routed, extracted block of this build is still to be made. The stage is
unchanged in this release.

6. Views, stamps and own checks
===============================

The views now name their source as the routed block's ``final.odb`` (and
``final.spef``) and no longer a run, so ``make views`` and ``make signoff``
need no ``VIEWS_RUN``, and a rebuild in any folder gives the same text. The
committed views of run r8 had their header lines rewritten to the new
generator's text (commit f385a64); ``views/README.rst`` was written by the
rule itself. The abstract step of ``flow/views.tcl``, run by hand on this
build's ``8_route.odb`` (the ECO stage moves no pin or obstruction), wrote
a LEF identical to the committed ``views/frevo_tnr.lef``, header line
included. The Liberty models and the SDC need the final database and
have not been written yet. ``make views-sdc-test`` (in CI) runs the SDC
writer on made-up arrivals and compares its text with the committed SDC.
That test fails on the writer of commit f385a64, which stopped on a syntax
error.

A content stamp now hashes its files' content and, for a folder, the names
relative to it, and no file of ``build/tech`` names its folder.
``tests/stamps/stamp_test.sh`` gave the lines below at commit f27e813
(placement without its timing-driven mode, into a scratch folder), and the
same script on commit 5d6df88, whose stamps hashed paths, failed at the
second step.

::

  stamp_test: step1_fresh ran 'cells tech synth 1_floorplan 2_pdn 3_scan_swap 4_1_place_global' as expected
  stamp_test: step2_moved ran 'no stage' as expected
  stamp_test: step3_changed ran '2_pdn 3_scan_swap 4_1_place_global' as expected

  (commit 5d6df88)
  stamp_test: step2_moved ran 'cells tech synth 1_floorplan 2_pdn 3_scan_swap 4_1_place_global', expected ''

The own checks read the own rows of ``signoff/pending``. A missed figure
under a row is OPEN and does not fail ``make signoff``.
``make own-checks-pending-test`` (in CI) gave::

  pending_test: as committed   ('OPEN', 'OPEN', False) (as expected)
  pending_test: row taken out  ('FAIL', 'OPEN') (as expected)
  pending_test: not computed   FAIL (as expected)
  pending_test: stale row      FAIL (as expected)
  pending_test: no reason      error (as expected)
  pending_test: missing list   error (as expected)

The ``pending`` case of ``make own-checks-test``, which takes the row out
on the routed block's own reports, needs the own checks of this build and
has not run yet.

7. Open
=======

- The rest of the ECO stage, finish, views, ``make signoff
  SIGNOFF_ARGS=--record`` and the release run on this build folder. The build folder keeps every
  finished stage, and its stamps do not depend on the checkout's path, so a
  new clone of commit e3a65f2 with ``build/`` linked to it redoes only the
  stage that was running.
- The clock tree measurements of section 5 on the routed, extracted block,
  the ten worst paths, the IR maps and the own checks of this build.
