.. ----------------------------------------------------------------------
.. p1_p2_placement.rst
.. First placements of the full design
.. ----------------------------------------------------------------------

======================================
Runs p1 and p2: Placement at 1.0 GHz
======================================

1. Runs
=======

Both runs take the flat netlist at ``NUM_PRED`` = 3 through ``make place``:
floorplan, power grid, scan swap, timing- and routability-driven global
placement, electrical repair, setup repair with the placement margin of
``flow/margins.tcl`` and detailed placement, at four threads. Timing is the
flow's estimate at SS (setup) and FF (hold) with ``constraints/func.sdc``,
scan flip-flops in place, clock gates, 5% OCV and 10% on the SRAMs, and ideal
clocks.

2. Run p1
=========

The first placement used a netlist of the first complete RTL (95,882 cells).
Its report gave:

::

  clk    setup ss    -60.8 ps   hold ff    -14.3 ps
  hclk   setup ss    258.5 ps   hold ff      9.7 ps
  Startpoint: side_data[30] (input port clocked by clk)
  Endpoint: u_sched.table_need[0][2]_reg
     400.0  400.0 v input external delay
                 1002.7   data arrival time
                  -60.8   slack (VIOLATED)

The frame-start flag of the side-info port went through the block-position
logic (a 9-bit compare, the column need and its clamp) into the block table
in the cycle of the transfer, after 400 ps of external delay and a wire across
the die from the west edge. The acceptance of a side-info word is now
registered first in ``tnr_sched``, so that no port path reaches the position
counters. Global placement alone took over 20 minutes.

3. Run p2
=========

The second placement used the committed RTL (81,489 cells) and the committed
flow. Its report gave:

::

  cell_area_um2           12503.4   (scan flops 16790, +1224.0)
  core_um                 273.888 x 171.180
  utilization_pct           52.13
  clk    setup ss     22.4 ps   hold ff    -14.2 ps
  hclk   setup ss    255.8 ps   hold ff     10.6 ps
  tns max 0.00

Setup is met on both clocks. The worst hold paths are the bank write data
into the macros at FF, which hold repair after the clock tree is to fix, as
the platform's SRAMs need about 50 ps of hold on their inputs. Eleven nets
exceed the 320 ps slew limit by up to 60 ps after repair, which electrical
repair after the tree must clear.

The table below gives the figures before and after.

==========================  ===========  ===========
Figure                      p1           p2
==========================  ===========  ===========
Cells (synthesis)           95,882       81,489
Core                        278 x 174    274 x 171
WNS clk, SS                 -60.8 ps     +22.4 ps
TNS clk, SS                 -1,086 ps    0 ps
WNS hclk, SS                +258.5 ps    +255.8 ps
Worst hold clk, FF          -14.3 ps     -14.2 ps
Global placement            1,392 s      1,089 s
==========================  ===========  ===========

4. Not checked
==============

No clock tree, global or detailed route exists yet, so overflow, DRC, real
clock latencies and extracted timing are not known. The global placer's
timing-driven mode takes most of the placement time. CI therefore places
without it (``PLACE_TIMING_DRIVEN=0``), since the checks that it makes on the
placed database do not depend on the placement's timing.
