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

Every figure below comes from run r8, the final routed block, which was
built in the build folder ``build/r8``. Run r8 is run r6's routed block. Its
stages up to detailed routing are those of commit 0c81075, and their
databases were copied from ``build/r6``. The ECO stage and finish are
those of commit 7a30500, and the views and sign-off inputs those of commit
19a8c24. The ECO stage fed two late clock leaves one level up the tree. Each table and figure names its run and its
source, which is a report of the flow, a view, the sign-off report or a
command. A figure that was not measured on run r8 is marked so. Run r8 is
signed off, because the sign-off command ended SIGNOFF PASS on it
(section 10). Figures that depend on the SRAM models are estimates, because
those models are typical only.

2. Hand-off views
=================

``make views`` writes the text views from the final database into the build
folder's ``views`` (``build/r8/views`` for run r8) and copies them into
``views/``, where they are committed. ``make views-check`` writes them afresh
and fails on any difference from the committed copies. The first line of
every view names its generator and its source. The table below lists the
views of run r8, with each corner's voltage and temperature as the cells'
Liberty operating conditions give them.

==================================  ==================================================
View                                Content
==================================  ==================================================
``views/frevo_tnr.lef``             Abstract: size, pins with layers, obstructions,
                                    ``VDD`` and ``VSS`` straps on M9
``views/frevo_tnr_ss.lib``          Timing model at SS (0.63 V, 100 C)
``views/frevo_tnr_tt.lib``          Timing model at TT (0.70 V, 25 C)
``views/frevo_tnr_ff.lib``          Timing model at FF (0.77 V, 0 C)
``views/frevo_tnr.sdc``             Integration constraints, port delays as numbers
``build/r8/pnr/final.gds``          Layout
``build/r8/pnr/final.def``          Placed and routed design
``build/r8/pnr/final.v``            Netlist, without fillers and taps
``build/r8/pnr/final.spef``         Extracted parasitics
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
would otherwise add the delay of the clock pin's driver to every arc, 13.5 ps
at SS in run r8 (the mean ``clk`` arrival of 294.4 ps in
``build/r8/pnr/reports/final.rpt``, with the driver, less the 280.9 ps of
``build/r8/views/arrival_ss.txt``, without it). ``make views`` with another
``BUILD`` (or ``PNR_DIR`` and ``PLATFORM_TCL``) writes the views of another
build. A view names its source as the routed block's ``final.odb`` (and
``final.spef``), never a run or a folder, so the same routed block gives the
same views in any build folder.

3. Pins
=======

The signal pins are 0.48 um deep, on M4 at the west and east edges and on M5 at
the north and south edges. The table below gives each port's edge and layer,
and its span along the edge (y on the west and east edges, x on the north and
south), as placed in run r8. It is the output of ``openroad -python -exit
-no_init scripts/pin_table.py build/r8/pnr/final.odb``, without the supply
rows (section 7.2).

================  =======  =======  ======  ================
Port              Edge     Layer    Pins    Position (um)
================  =======  =======  ======  ================
``blk_data``      West     M4       128     3.3 to 66.2
``blk_ready``     West     M4       1       66.7
``blk_valid``     West     M4       1       67.2
``side_data``     West     M4       32      69.7 to 85.0
``side_ready``    West     M4       1       85.5
``side_valid``    West     M4       1       86.0
``haddr``         North    M5       12      223.4 to 230.1
``hburst``        North    M5       3       218.5 to 219.7
``hclk``          North    M5       1       210.6
``hprot``         North    M5       4       220.3 to 222.2
``hrdata``        North    M5       32      253.8 to 272.7
``hready``        North    M5       1       222.8
``hreadyout``     North    M5       1       252.6
``hresetn``       North    M5       1       211.2
``hresp``         North    M5       1       253.2
``hsel``          North    M5       1       214.2
``hsize``         North    M5       3       216.7 to 217.9
``htrans``        North    M5       2       214.9 to 215.4
``hwdata``        North    M5       32      230.7 to 249.5
``hwrite``        North    M5       1       216.1
``ref_credit``    North    M5       1       105.1
``ref_data``      North    M5       256     3.5 to 205.9
``ref_valid``     North    M5       1       104.3
``out_data``      East     M4       128     3.7 to 167.1
``out_ready``     East     M4       1       168.3
``out_valid``     East     M4       1       169.6
``clk``           South    M5       1       149.4
``rst_n``         South    M5       1       151.4
``scan_en``       South    M5       1       5.9
``scan_in``       South    M5       16      39.9 to 124.8
``scan_mode``     South    M5       1       11.6
``scan_out``      South    M5       16      158.1 to 269.2
================  =======  =======  ======  ================

The logic reads no value from ``haddr[1:0]``, ``htrans[0]``, ``hsize``,
``hburst``, ``hprot``, ``hwdata[31:28]`` and ``side_data`` bits 0, 12, 29 and
31, so these inputs have no arc in the timing models of run r8. ``scan_en``
and ``scan_mode`` have no arc either, because the functional constraints hold
them at 0. ``hreadyout`` is tied to 1 and ``hresp`` to 0, and neither has an
arc.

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
and late. The table below gives it for run r8, from the flow's final report
(``build/r8/pnr/reports/final.rpt``), with a BUFx2 driving the clock pin as
the functional constraints assume.

=========  ======  =====  ========  =========  ========  =========
Clock      Corner  Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=========  ======  =====  ========  =========  ========  =========
``clk``    SS      15937  271.1     294.4      333.5     62.4
``clk``    TT      15937  214.9     235.7      269.3     54.4
``clk``    FF      15937  186.2     206.2      238.2     52.0
``hclk``   SS      961    147.9     160.7      166.7     18.8
``hclk``   TT      961    115.1     125.9      131.4     16.3
``hclk``   FF      961    98.5      108.1      113.5     15.0
=========  ======  =====  ========  =========  ========  =========

The core clock meets its insertion limit of 350 ps at every corner in run r8,
at SS by 16.5 ps. At SS its latest register is at 333.5 ps, its latest gated
register at 331.1 ps and its latest SRAM clock pin at 327.7 ps, from
``scripts/clock_report.tcl`` run on the final database and SPEF at SS
(``build/r8/checks/clock_ss.rpt``).

Without the driver, as in the timing models and the integration constraints,
the mean arrival of ``clk`` is 280.9 ps at SS, 226.7 ps at TT and 199.8 ps at
FF, and that of ``hclk`` 147.1, 116.8 and 101.7 ps (run r8,
``build/r8/views/arrival_*.txt``). The chip's tree must balance the decoder,
the fetcher and the scaler against these arrivals, because the port budgets
count from a register near the mean (section 6.1). The models also give the
tree's range at the clock pin, from the earliest to the latest sink, in their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge,
``clk``: 251.1 to 327.9 ps at SS, 176.0 to 237.7 ps at FF, run r8). The
registers at the ``clk`` ports lie within 38.9 ps of the mean arrival at SS
and 31.8 ps at FF, against 50 ps, and those at the ``hclk`` ports within
12.8 ps at SS, from the ``clocks`` check of the sign-off report
(``build/r8/signoff/frevo_tnr/report.json``).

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
those 64 cycles, and must answer credits as the Frevo-TNR Interface
Specification, section 2.4, requires.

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
budget. The table below gives the delays of run r8 in ps, from the
``set_input_delay`` and ``set_output_delay`` lines of
``build/r8/views/frevo_tnr.sdc``.

==================================  =====  ======  =========  =========  ==========  ==========
Interface                           Clock  Budget  Input max  Input min  Output max  Output min
==================================  =====  ======  =========  =========  ==========  ==========
Block input and side-info           clk    400     702.1      185.0      97.9        -185.0
Reference fill and credit           clk    550     852.1      185.0      247.9       -185.0
Output stream                       clk    450     752.1      185.0      147.9       -185.0
Test inputs and ``scan_out[14:0]``  clk    500     802.1      185.0      197.9       -185.0
AHB-Lite and ``hresetn``            hclk   1250    1408.4     94.1       1091.6      -94.1
``scan_out[15]``                    hclk   1250    none       none       1091.6      -94.1
==================================  =====  ======  =========  =========  ==========  ==========

The reference register of ``clk`` is reached 302.1 ps (late) after the clock
pin at SS and 185.0 ps (early) at FF, and that of ``hclk`` 158.4 and 94.1 ps
(run r8, ``build/r8/views/arrival_ss.txt`` and ``arrival_ff.txt``). Every
input except the clocks is driven by a BUFx2_ASAP7_75t_R, and every output
drives 4 fF. Both test inputs are held at 0, and the scan ports are idle in
the functional mode.

Timed flat on the routed block of run r8, the integration constraints give the
same worst slack on every interface as the functional constraints, within
4.2 ps for setup at SS and 1.8 ps for hold at FF (``scripts/compare_views.py``,
the command of ``make views-compare``, written to
``build/r8/views/compare.txt``). The integration constraints are the
optimistic side for inputs, by those amounts. At TT, and for setup at FF or
hold at SS, they do not stand for the functional constraints, because their
numbers belong to the sign-off corners.

6.2 Timing models
-----------------

The models give, for each input, its setup and hold against the rising edge
at the clock pin, and for each output its delay from that edge, as a table
over the load. Each figure is the worst over all paths of the port, with no
on-chip variation and no uncertainty. The table below gives the worst of each
interface in run r8, with clock-to-output at 4 fF.

=========================  ======  ==========  =========  ====================
Interface                  Corner  Setup (ps)  Hold (ps)  Clock to output (ps)
=========================  ======  ==========  =========  ====================
Block input and side-info  SS      167.8       180.9      638.8
Block input and side-info  TT      94.3        163.4      480.8
Block input and side-info  FF      57.0        161.9      393.1
Reference fill             SS      -3.9        194.7      473.8
Reference fill             TT      -31.4       171.1      362.1
Reference fill             FF      -46.1       161.5      302.9
Output stream              SS      103.3       181.4      472.1
Output stream              TT      55.9        155.0      354.7
Output stream              FF      27.0        145.3      297.7
AHB-Lite                   SS      502.7       98.5       1028.9
AHB-Lite                   TT      328.6       83.7       711.5
AHB-Lite                   FF      240.4       80.4       540.9
Scan                       SS      -57.3       202.6      468.0
Scan                       TT      -70.3       168.8      366.1
Scan                       FF      -82.8       159.5      314.1
=========================  ======  ==========  =========  ====================

``python3 scripts/model_table.py build/r8/views/frevo_tnr_ss.lib
build/r8/views/frevo_tnr_tt.lib build/r8/views/frevo_tnr_ff.lib`` prints this
table. The hold figures are large because the clock reaches the registers
about 281 ps after the pin at SS, so an input must stay valid until then.

6.3 Model against flat timing
-----------------------------

``make views-compare`` times a few ports flat, with the SPEF, and through the
models, at each corner, with the ports at the clock edge, no drive, no
uncertainty and 4 fF on the outputs. The table below gives the model's figure
at SS and the model's figure less the flat one at each corner for run r8, in
ps, first without and then with the 5% on-chip variation of sign-off (OCV).
The figures come from ``python3 scripts/compare_views.py --pnr build/r8/pnr
--views build/r8/views --platform build/r8/tech/platform.tcl --sdc
constraints/func.sdc --out build/r8/views/compare.txt``, the command of
``make views-compare``. For setup, hold
and the latest output a negative difference means that the model is
optimistic, and for the earliest output a positive one does.

=================  ================  ========  =====  ======  =====  ======  =====  ======
Port               Arc               Model SS  SS     SS OCV  TT     TT OCV  FF     FF OCV
=================  ================  ========  =====  ======  =====  ======  =====  ======
``blk_valid``      Setup             167.8     0.0    -28.0   0.0    -24.1   0.0    -20.0
``blk_valid``      Hold              180.9     0.0    -21.0   0.0    -16.3   0.0    -13.9
``ref_data[255]``  Setup             -117.7    0.0    -21.4   0.0    -16.1   0.0    -13.4
``ref_data[255]``  Hold              170.4     0.0    -20.5   0.0    -15.8   0.0    -13.7
``hsel``           Setup             35.2      0.0    -13.6   0.0    -10.0   0.0    -8.2
``hwdata[0]``      Hold              81.5      0.0    -11.1   0.0    -8.6    0.0    -7.1
``blk_ready``      Output, latest    645.6     10.8   -20.9   7.1    -16.9   5.0    -14.6
``blk_ready``      Output, earliest  637.4     29.2   59.6    21.9   44.5    17.3   35.8
``out_data[0]``    Output, latest    439.1     11.5   -9.9    7.5    -8.7    5.2    -8.3
``out_data[0]``    Output, earliest  429.7     27.3   47.4    19.9   35.4    15.6   28.6
``hrdata[0]``      Output, latest    974.5     12.2   -35.9   7.6    -25.6   5.5    -19.9
``hrdata[0]``      Output, earliest  952.7     562.6  582.1   387.4  401.6   281.9  293.0
=================  ================  ========  =====  ======  =====  ======  =====  ======

Input setup and hold agree exactly without variation. The tool leaves the
derates out of the models, so against sign-off's timing they are optimistic
by 7 to 30 ps on the inputs and by 8 to 36 ps on the latest outputs, over the
ten ports that the command probes. The chip must therefore derate the block's
arcs or keep a matching margin at these ports. The models give each output
one delay, that of its latest path, for hold as well as for setup. For hold
they are optimistic by 16 to 29 ps without variation, and 29 to 60 ps with it,
on a registered output such as ``blk_ready``, and by up to 582 ps on
``hrdata``, whose read paths differ in length. The chip must check hold at the
block's outputs flat, with the netlist and SPEF.

7. Power
========

7.1 Sign-off workload
---------------------

Power is computed by the sign-off command at TT in the functional mode, with
the switching activity of the testbench's sustained workload run (25.66 us,
fetch latency of two cycles, 16.35 cycles per block). The table below gives
the result of run r8, from the figures of the sign-off report
(``build/r8/signoff/frevo_tnr/report.json``).

===========================  ==========
Part                         Power (mW)
===========================  ==========
Clock network                16.4
Registers                    12.8
Logic                        16.9
SRAM macros (estimate)       62.6
Total                        108.7
===========================  ==========

Leakage makes up 1.8 mW of the total. The activity comes from a simulation
without cell delays, so glitch power is left out. The SRAM figure is the power
of the macros' typical-only Liberty views plus the allowance of the locked
limits, 4 mW for each 256x128 bank and 1 mW for each 256x32 macro, so it is an
estimate.

7.2 Grid and bumps
------------------

The block's grid uses the layers in the table below, as set for run r8 by the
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

The supply pins are the full-height M9 straps, 2.0 um wide, 44 of ``VDD``
(centres from x = 6.205 to 274.955 um) and 44 of ``VSS`` (3.080 to
271.830 um), as placed in run r8 (``scripts/pin_table.py`` on the final
database, and the abstract). They stand in pairs every 6.25 um, ``VDD``
3.125 um east of ``VSS``. The chip connects its bumps to these straps.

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

``make signoff`` placed the bumps afresh on run r8's grid database and found
them equal to the file. With these bumps as ideal supplies, the static drop
of run r8 is 1.14% (8.0 mV) on ``VDD``, at the vector SRAM
``u_vecbuf.g_macro[1]`` on the south edge, and 1.38% (9.7 mV) on ``VSS``, at
the reference bank ``u_refwin.g_bank[0]`` by the north-west corner, against a
limit of 3% per rail (``ir`` check of the sign-off report). The drop of the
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
number of flops. The table below gives the chains of run r8, counted from the
stitching report ``build/r8/pnr/scan_chains.txt``. A chain's length in shift
cycles is its number of flops, because the lockup latch adds no cycle.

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
pattern through every chain of the netlist at those lengths. It passed on run
r8's final netlist in ``make signoff`` (``SCAN PASS: 16 chains``).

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

Run r8 is signed off. The sign-off command ended SIGNOFF PASS on it, with
30 checks passed, a worst setup slack of +15.2 ps at SS and a worst hold
slack of +2.0 ps at FF in both modes, and a worst slew of 314.1 ps at SS
against 320 ps (``build/r8/signoff/frevo_tnr/report.json``). The table below
lists what the project's own checks leave open on run r8, from
``signoff/pending`` and ``build/r8/checks/own_checks.txt``.

========================================  ==================================================
Item                                      Run r8
========================================  ==================================================
RC correlation (own check)                Worst path 9.86% against 5%, 7 of 1,000 paths
                                          outside; mean -0.52% against 2%
========================================  ==================================================

The RC correlation compares the flow's global-route estimate with extraction,
while the views and the sign-off timing rest on extracted parasitics. The
latest register of the core clock is at 333.5 ps at SS, 16.5 ps under the
350 ps limit (section 4). The project's reserve of 10 ps below that limit
therefore holds on run r8, with 6.5 ps to spare. The stage margins, the
insertion delay, the SLVT share and the utilization of the own checks pass.
The scan shift simulation, the four-state reset simulation and the
comparison of the bump file with the grid database passed on run r8.

The views add their own limits. The timing models have no on-chip variation,
and their clock-to-output is the latest path's for hold too (section 6.3). The
models list ``VDD`` and ``VSS`` as plain input pins, with no power pin
attributes, while the netlist has no supply ports.

The SRAM timing and power rest on typical-only views, so the setup and hold
figures of the core clock are estimates. The platform has one Liberty view of
each macro (``fakeram_256x128`` and ``fakeram7_256x32``), at TT (0.7 V,
25 C), and timing uses it at every corner. The functional constraints derate
the macros' delays by 10% each way (``set_timing_derate -cell_delay``) and
leave their setup and hold as the views give them. The table below gives the
macro timing that the sign-off of run r8 (commit 7a30500) assumed, which is
the same for both macros.

=====================================  =========  ==========
Arc                                    View (ps)  Timed (ps)
=====================================  =========  ==========
``clk`` to ``rd_out``, late (setup)    218        239.8
``clk`` to ``rd_out``, early (hold)    218        196.2
Setup at every input pin               50         50
Hold at every input pin                50         50
=====================================  =========  ==========

The views give the clock-to-output as one value for every slew and load.
Eight of the ten worst setup endpoints at SS in run r8 (commit 7a30500)
start at a bank's ``rd_out``, the worst at +14.7 ps with 239.8 ps from the
bank's ``clk`` to ``rd_out[46]`` (``runs/r8_paths.txt``, the flow's path
report on the final database and SPEF, where the sign-off command gives
+15.2 ps). Run r8 therefore still meets 1.0 GHz at SS with a bank
clock-to-output of up to 254.5 ps as timed, derate included (239.8 ps plus
the 14.7 ps of slack). Among its hold endpoints at +2.0 ps at FF is a bank's
write data pin (``u_refwin.g_bank[5]``, ``wd_in[79]``), checked against the
view's 50 ps hold.
