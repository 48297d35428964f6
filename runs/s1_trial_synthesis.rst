.. ----------------------------------------------------------------------
.. s1_trial_synthesis.rst
.. Trial synthesis and the choice of NUM_PRED
.. ----------------------------------------------------------------------

=================================
Run s1: Trial Synthesis
=================================

1. Run
======

Flat Yosys synthesis (``make synth``, delay-driven ABC script, LVT then RVT at
SS) of the RTL at commit ``fdbb148``, once for each ``NUM_PRED``. The counts
are those of ``scripts/cell_count.py`` in ``build/synth/stat.txt``, with
buffers and ties counted apart as sign-off counts logic cells.

2. Result
=========

The table below gives the counts against the size estimate of the Block
Specification, section 8.

==========  ========  ===========  ========  ==============  ==========
NUM_PRED    Cells     Logic cells  Flops     Cell area um2   Macros
==========  ========  ===========  ========  ==============  ==========
estimate    52,500                 10,550    7,200           10
2           67,720    63,515       14,748    9,484.5         10
3           81,489    76,701       16,792    11,279.4        10
4           93,023    87,806       18,800    12,938.7        10
==========  ========  ===========  ========  ==============  ==========

An earlier synthesis of the first complete RTL, before the engines passed
current rows from one to the next and before the variable part-selects were
removed, gave 95,882 cells at ``NUM_PRED`` = 3 (90,072 logic cells, 15,733
flops, 12,067 um2). Those changes saved about 14,000 cells.

3. Diagnosis
============

The design is 1.55 times the estimate at three predictors. A hierarchical
trial put most of it in the three SAD engines (about 14,700 cells each, most
of it the 72 absolute-difference units and their adder trees), the reference
window (about 14,000 cells, 4,783 flops with the 1,024 write-data registers and
a 256-bit register at the reference port) and the input buffer. The size
table's 7,500 cells an engine was optimistic for ASAP7 with the delay-driven
mapping; the area script gave about 30% fewer cells on one engine, at about
30 ps of slack.

4. Decision
===========

``NUM_PRED`` = 2 comes nearest to 50,000 cells, but it drops the upper
predictor, which is the only reader of the vector line buffer. Its two macros
would then be written and never read, while the requirements fix the design at
ten SRAM macros, and a cell that serves no function has no place in it.
``NUM_PRED`` stays at 3, the planned value. The count lies under the
specification's ceiling (1.5 times 100,000 logic cells), and the floorplan is
sized from this netlist (section 9.1 of the Block Specification), so the core
grows from the planned 243 x 152 um to about 278 x 174 um.

Open: the count is 1.6 times the 50,000 of the requirements. An area pass on
the SAD engines (the ABC area script, shift-register windows) was not run.
