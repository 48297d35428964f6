.. ----------------------------------------------------------------------
.. integration.rst
.. Frevo-TNR hand-off views and chip integration
.. ----------------------------------------------------------------------

==============================
Frevo-TNR Integration Notes
==============================

1. Design
=========

``frevo_tnr`` is a flat hard block of 276.048 x 173.340 um on ASAP7. It holds
eight 256x128 and two 256x32 SRAM macros, runs the core on ``clk`` at 1.0 GHz
and the AHB-Lite slave on ``hclk`` at 400 MHz, and has one supply pair, ``VDD``
and ``VSS``, fed from flip-chip bumps on its M9 straps. Signals use M1 to M7,
and M8 and M9 carry only the power grid. The function, the registers and the
port protocols are specified in the Frevo-TNR Block Specification and the
Frevo-TNR Interface Specification. These notes give what the chip needs to
place, connect, time, power and test the block.

Every figure below comes from run r4, the final routed block, built in
``build/r4``. Each table and figure names its run and its source, which is a
report of the flow, a view, the sign-off report or a command. A figure that
was not measured on run r4 is marked so. Run r4 is not signed off
(section 10). Figures that depend on the SRAM models are estimates, because
those models are typical only.

2. Hand-off views
=================

``make views`` writes the text views from the final database into the build
folder's ``views`` (``build/r4/views`` for run r4) and copies them into
``views/``, where they are committed. ``make views-check`` writes them afresh
and fails on any difference from the committed copies. The first line of
every view names the run that wrote it. The table below lists the views of
run r4.

==================================  ==================================================
View                                Content
==================================  ==================================================
``views/frevo_tnr.lef``             Abstract: size, pins with layers, obstructions,
                                    ``VDD`` and ``VSS`` straps on M9
``views/frevo_tnr_ss.lib``          Timing model at SS (0.63 V, 100 C)
``views/frevo_tnr_tt.lib``          Timing model at TT (0.70 V, 0 C)
``views/frevo_tnr_ff.lib``          Timing model at FF (0.77 V, 25 C)
``views/frevo_tnr.sdc``             Integration constraints, port delays as numbers
``build/r4/pnr/final.gds``          Layout
``build/r4/pnr/final.def``          Placed and routed design
``build/r4/pnr/final.v``            Netlist, without fillers and taps
``build/r4/pnr/final.spef``         Extracted parasitics
==================================  ==================================================

The abstract blocks every layer from M1 to M9 over the whole block, so the chip
routes nothing across it and reaches the signal pins at the edges only. One
SPEF serves every corner, because the extraction rules of the ASAP7 platform
hold a single corner.

Each timing model is written by OpenROAD (``write_timing_model``) in a session
of its own with only its corner loaded. The tool takes the clock-to-output
from every loaded corner, so a fast model would otherwise get the slow
corner's and hide hold misses at the chip. The models are written from the
functional constraints without their ``set_driving_cell``, because the tool
would otherwise add the delay of the clock pin's driver to every arc. That
delay is not measured on run r4. ``make views`` with the run's
``VIEWS_RUN``, ``PNR_DIR`` and ``PLATFORM_TCL`` writes the views of another
run.

3. Pins
=======

The signal pins of run r4 are not measured on run r4 yet.

4. Clocks
=========

The two clocks are asynchronous in the functional mode. The table below gives
their constraints.

=========  ==========  ===========  ========================  =====
Clock      Pin         Period       Uncertainty setup / hold  Edge
=========  ==========  ===========  ========================  =====
``clk``    ``clk``     1.0 ns       30 ps / 10 ps             South
``hclk``   ``hclk``    2.5 ns       75 ps / 10 ps             North
=========  ==========  ===========  ========================  =====

Insertion delay counts from the clock pin to the clock pins of the registers
and the SRAMs, extracted and with 5% on-chip variation, midway between early
and late. It is not measured on run r4.

5. Resets
=========

Each clock domain has its own reset, and either can be asserted alone. The
table below gives the rules at the pins. Their effect on the logic is given in
the Frevo-TNR Block Specification, section 7.

==================  ==========================================  ==========================================
Rule                ``rst_n`` (core)                            ``hresetn`` (fabric)
==================  ==========================================  ==========================================
Assertion           Asynchronous, active low                    Synchronous to ``hclk``, active low
Release             Asynchronous, through a two-stage           Synchronous to ``hclk`` by the fabric,
                    synchronizer on ``clk``                     as AHB-Lite requires
Length              At least eight ``hclk`` periods (20 ns)     No limit of its own
Shared with         Decoder, fetcher, scaler and writeback      The AHB-Lite fabric
Timing              Bounded to 1 ns from the pin to the         AHB-Lite input budget of 1.25 ns
                    synchronizers, with no hold check
First access        The core holds its readies low until its    Accepted in the first ``hclk`` cycle
                    synchronized reset ends                     after release
==================  ==========================================  ==========================================

No port accepts a transfer while the logic behind it is in reset.
``blk_ready``, ``side_ready``, ``out_valid`` and ``ref_credit`` are 0 from the
first ``clk`` edge at which the synchronized core reset is seen. After the core
reset ends, ``ref_credit`` stays low for another 64 ``clk`` cycles, so that a
fetcher whose own reset ends a few cycles later loses no credit. The core then
returns its 12 credits, one a cycle. The fetcher must be out of reset within
those 64 cycles, and must answer each credit with a beat no later than two
cycles after ``ref_credit`` is high.

A core reset discards the active parameter set and any pending commit and
sets ``STATUS.CORE_RESET``. The host must therefore commit a set again before
the core starts a frame (section 9). A fabric reset leaves the core, the
committed set and the frame in progress untouched. After a fabric reset that
dropped a commit request, ``STATUS.BUSY`` stays 1 for up to eight ``hclk``
cycles. ``CORE_RESET`` reads 1 after power-up when the fabric leaves its reset
before the core.

The timing models give ``rst_n`` setup arcs to both clocks. They come from the
1 ns bound of the functional constraints and carry no synchronous
requirement. The chip must bound ``rst_n`` in the same way.

6. Port timing
==============

6.1 Budgets
-----------

The functional constraints give each interface an external budget against the
clock arrival at one reference register, the register nearest the mean
arrival. The integration constraints (``views/frevo_tnr.sdc``, generated by
``scripts/integration_sdc.py``) give the same budgets as numbers against the
clock pin. An input delay is the budget plus the reference register's arrival,
and an output delay is the budget less it. The ``-max`` delays take the late
arrival at SS and the ``-min`` delays the early arrival at FF, the corners of
setup and hold sign-off. ``scan_out[15]`` ends the chain that holds the fabric
registers (section 8.2), so it is timed against ``hclk`` with the AHB-Lite
budget. The delays of run r4 are not measured on run r4 yet.

6.2 Timing models
-----------------

The models give, for each input, its setup and hold against the rising edge
at the clock pin, and for each output its delay from that edge, as a table
over the load. Each figure is the worst over all paths of the port, with no
on-chip variation and no uncertainty. The figures of run r4 are not measured
on run r4 yet.

6.3 Model against flat timing
-----------------------------

``make views-compare`` times a few ports flat, with the SPEF, and through the
models, at each corner, with the ports at the clock edge, no drive, no
uncertainty and 4 fF on the outputs. It has not run on run r4.

7. Power
========

7.1 Sign-off workload
---------------------

Power is computed by the sign-off command at TT in the functional mode, with
the switching activity of the testbench's sustained workload run (fetch
latency of two cycles). It is not measured on run r4 yet.

7.2 Grid and bumps
------------------

The block's grid uses the layers in the table below, as set for run r4 by the
block's settings (``GRID_`` values in ``blocks/frevo_tnr.mk``, applied by
``flow/pdn.tcl``). The M5 straps run at half the platform's pitch, each SRAM
gets M5 straps of its own across its M4 supply pins (0.120 um on a 2.16 um
pitch), and M8 and M9 are at the rule deck's largest width.

=====  ==========  ==========  ==========  ==============================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ==============================
M1     Horizontal  0.018       0.54        Rails along the cell rows
M2     Horizontal  0.018       0.54        Rails along the cell rows
M5     Vertical    0.120       2.70        Straps
M6     Horizontal  0.288       5.40        Straps
M7     Vertical    0.544       10.80       Straps
M8     Horizontal  2.000       6.25        Mesh
M9     Vertical    2.000       6.25        Mesh and supply pins
=====  ==========  ==========  ==========  ==============================

The supply pins are the full-height M9 straps. The chip connects its bumps to
these straps.

The sign-off drop analysis takes the bumps as 15 points a rail, in three rows
50 um apart, with the rails alternating every 25 um along a row. Each bump
stands on a crossing of an M9 and an M8 strap of its rail, where the via
array takes its current down. ``scripts/power_sources.py`` places them on the
grid database and writes them to ``signoff/frevo_tnr.power.toml``. The table
below gives their positions.

======  ==========  ===============================================
Rail    Row y (um)  Bump x (um)
======  ==========  ===============================================
VDD     37.455      24.955, 74.955, 124.955, 174.955, 224.955
VDD     87.455      49.955, 99.955, 149.955, 199.955, 249.955
VDD     137.455     24.955, 74.955, 124.955, 174.955, 224.955
VSS     34.330      53.080, 103.080, 153.080, 203.080, 253.080
VSS     84.330      28.080, 78.080, 128.080, 178.080, 228.080
VSS     134.330     53.080, 103.080, 153.080, 203.080, 253.080
======  ==========  ===============================================

The static drop of run r4 is not measured on run r4 yet. The drop of the
chip's bumps and package comes on top of the block's, so the chip's share of
the drop budget must allow for the block's.

8. Test
=======

8.1 Modes
---------

The block has two modes, selected by the two test inputs. The table below
gives their set-up.

===========  ===========  =============  ==================================================
Mode         ``scan_en``  ``scan_mode``  Set-up
===========  ===========  =============  ==================================================
Functional   0            0              ``clk`` at 1.0 GHz and ``hclk`` at 400 MHz,
                                         asynchronous
Shift        1            1              Both clocks from the tester at 100 MHz, in
                                         phase, with ``rst_n`` held high
===========  ===========  =============  ==================================================

In the shift mode every scan flop takes its scan input, ``scan_en`` opens every
clock gate, and ``scan_mode`` takes the core reset straight from ``rst_n``
around its synchronizer. Only these two modes are timed. A capture with
``scan_en`` at 0 and ``scan_mode`` at 1 has not been timed.

8.2 Scan chains
---------------

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location on the placed database. The scan flops (``SDFH``) have only an
inverted output, so every flop inverts, and the chain's polarity is that of its
number of flops. The table below gives the chains of run r4, counted from the
stitching report ``build/r4/pnr/scan_chains.txt``. A chain's length in shift
cycles is its number of cells.

=======  ======  ======  ========  =========  ======================================
Chains   Cells   Flops   ``clk``   ``hclk``   Polarity at ``scan_out``
=======  ======  ======  ========  =========  ======================================
0 to 4   1056    1056    1056      0          Equal to ``scan_in``
5 to 14  1055    1055    1055      0          Inverted
15       1056    1055    94        961        Inverted, one lockup latch
=======  ======  ======  ========  =========  ======================================

Chain 15 passes from the core clock to the fabric clock through one lockup
latch (``scan_lockup_15_0``), which does not invert, and ends on a fabric
register. The chains hold 16,885 flops in all. ``make scan-sim`` shifts a
pattern through every chain of the netlist. It has not run on run r4's final
netlist yet.

9. Parameter sets
=================

The host programs the core through a parameter set, which the core takes at
the first block of a frame. The register map is given in the Frevo-TNR
Interface Specification, section 3, and the rules in the Frevo-TNR Block
Specification, section 4. A set is applied in the following steps:

1. Write the shadow registers ``FRAME_SIZE``, ``THRESHOLDS``, ``SET_CONTROL``,
   ``GAIN`` and ``STRENGTH``.
2. Write 1 to ``CONTROL.COMMIT``. The shadow values of that cycle go to the
   committed set, and later shadow writes do not reach the core.
3. Read ``STATUS``. ``COMMIT_REFUSED`` means that a commit was still in flight,
   the core was in reset, or the frame size was outside 64 to 3840 by 16 to
   2160. ``PENDING`` stays 1 until the core takes the set.
4. The core takes the set before the next block with the frame-start flag,
   after the earlier blocks have left the blend.

A set applies to one frame unless ``SET_CONTROL.REPEAT`` is 1. When no set
applies at a frame start, the core holds ``blk_ready`` and ``side_ready`` low
until a commit arrives, so a late commit costs a stall and never the frame
alignment. After a core reset the host must commit again. Frames are up to
3840 pixels wide in multiples of 32, and up to 2160 high in multiples of 8.

10. Known limits
================

The sign-off command has not run on run r4 yet.

The views add their own limits. The timing models have no on-chip variation,
and their clock-to-output is the latest path's for hold too (section 6.3). The
models list ``VDD`` and ``VSS`` as plain input pins, with no power pin
attributes, while the netlist has no supply ports. The SRAM timing and power
rest on typical-only views, with 10% derates on their delays.
