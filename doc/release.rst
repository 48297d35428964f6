.. ----------------------------------------------------------------------
.. release.rst
.. Frevo-TNR release 1.0
.. ----------------------------------------------------------------------

==========================
Frevo-TNR Release 1.0
==========================

1. Release
==========

Release 1.0 of ``frevo_tnr`` is the commit on the main branch that adds
this note. It holds the RTL frozen at commit fdbb148, the flow whose stages
built run r5 (commit 8efb743), and the hand-off views and sign-off inputs
of run r5 (commit 0d3664f). The commits after 0d3664f change only the
records, the documents and the reasons in ``signoff/pending``.

The block is **not signed off**. One sign-off item and one item of the
project's own checks are open (section 3).

2. Sign-off run
===============

The sign-off runs below judged run r5's final database in ``build/r4``
(stages of commit 8efb743) with the configuration, views and pending list
of commit 0d3664f.

=========================================================  ==================
Command                                                    Verdict
=========================================================  ==================
``signoff run signoff/frevo_tnr.toml -D build=build/r4``   SIGNOFF OPEN
``signoff run ... -D build=build/r4 --release``            SIGNOFF FAIL
=========================================================  ==================

The run without release bars (six jobs beside the release run, about 45
minutes) ended with this line::

  SIGNOFF OPEN frevo_tnr (not signed off): 30 passed; open: electrical; not applicable: frozen, antenna, levels

The release run, in which an open item fails, ended with this line::

  SIGNOFF FAIL frevo_tnr (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, levels

In both runs the ``record`` check compared ``runs/signoff.csv`` with the
run's figures and passed.

``make signoff BUILD=build/r4 SIGNOFF_ARGS=--record`` on the same database
wrote ``runs/signoff.csv`` and ran the own checks, the scan shift
simulation of all 16 chains, the four-state reset simulation and the
comparison of the bump file with the grid database. All but the own
checks passed. The own checks stopped there on a wrong path to the cell
list, and ``make own-checks BUILD=build/r4`` with the path mended passes
31 of 33 figures (the record of run r5, section 7).

3. Open items
=============

The open items are listed in ``signoff/pending`` and in the table below.

========================================  ==================================================
Item                                      Figure and cause
========================================  ==================================================
Slew at FF, both modes (sign-off)         322.9 ps against 320 on 7 of the 63 loads of one
                                          net. Global-route repair read it as met on its
                                          estimate, and the ECO stage swaps threshold
                                          voltages only. A fanout limit before routing
                                          has not been built.
RC correlation (own check)                Worst path 8.90% against 5%, 12 of 1,000 paths
                                          outside +/-5%, mean +0.13%. Three fits of the
                                          table have missed (flow document, section 5).
========================================  ==================================================

4. Deliverables
===============

The hand-off views are in ``views/`` (abstract LEF, Liberty models at SS,
TT and FF, integration SDC), and the sign-off ``rebuilt`` check compares
each with a fresh build. GDS, DEF, netlist and SPEF are build results of
``make views``. The integration notes are the Frevo-TNR Integration Notes,
and the flow hand-off is the Frevo-TNR ASAP7 Flow.

5. Later runs
=============

The views in ``views/`` and the figures of the README now belong to run r8,
which the sign-off command passed (SIGNOFF PASS) after this release. No
release run has been made on run r8, so release 1.0 remains the last
release, with the items of section 3 open in it. Run r9, a build of
release 1.1 from an empty folder, was stopped in its ECO stage. Run r8 was
built from the RTL before commit 069c5da, whose change to the input buffer
after a core reset no layout has been signed off with yet. Run r10 builds
it, and its sign-off and release runs are still to come.
