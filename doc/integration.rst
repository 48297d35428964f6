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

Every figure below comes from run r2 (commit ddf1168), the first routed block,
and names it. Run r2 is not signed off (section 10). The figures and views
will be replaced by those of the final run, which ``make views`` writes in the
same way. Figures that depend on the SRAM models are estimates, because those
models are typical only.

2. Hand-off views
=================

``make views`` writes the text views from the final database into
``build/views`` and copies them into ``views/``, where they are committed.
``make views-check`` writes them afresh and fails on any difference from the
committed copies. The table below lists the views of run r2.

==============================  ==================================================
View                            Content
==============================  ==================================================
``views/frevo_tnr.lef``         Abstract: size, pins with layers, obstructions,
                                ``VDD`` and ``VSS`` straps on M9
``views/frevo_tnr_ss.lib``      Timing model at SS (0.63 V, 100 C)
``views/frevo_tnr_tt.lib``      Timing model at TT (0.70 V, 0 C)
``views/frevo_tnr_ff.lib``      Timing model at FF (0.77 V, 25 C)
``views/frevo_tnr.sdc``         Integration constraints, port delays as numbers
``build/pnr/final.gds``         Layout
``build/pnr/final.def``         Placed and routed design
``build/pnr/final.v``           Netlist, without fillers and taps
``build/pnr/final.spef``        Extracted parasitics
==============================  ==================================================

The abstract blocks every layer from M1 to M9 over the whole block, so the chip
routes nothing across it and reaches the signal pins at the edges only. One
SPEF serves every corner, because the extraction rules of the ASAP7 platform
hold a single corner.

Each timing model is written by OpenROAD (``write_timing_model``) in a session
of its own with only its corner loaded, because the tool takes the
clock-to-output from every loaded corner, so a fast model would get the slow
corner's and hide hold misses at the chip. The models are written from the
functional constraints without their ``set_driving_cell``. The tool would
otherwise add the delay of the clock pin's driver to every arc, 13.6 ps at SS
in run r2. ``make views`` with the run's ``VIEWS_RUN``, ``PNR_DIR`` and
``PLATFORM_TCL`` writes the views of another run, and ``views/README.rst``
names the run of the committed ones.

3. Pins
=======

The signal pins are 0.48 um deep, on M4 at the west and east edges and on M5 at
the north and south edges. The table below gives each port's edge and layer,
and its span along the edge (y on the west and east edges, x on the north and
south), as placed in run r2.

================  =======  =====  ====  ===============
Port              Edge     Layer  Pins  Position (um)
================  =======  =====  ====  ===============
``blk_data``      West     M4     128   3.3 to 66.2
``blk_ready``     West     M4     1     66.7
``blk_valid``     West     M4     1     67.2
``side_data``     West     M4     32    69.7 to 85.0
``side_ready``    West     M4     1     85.5
``side_valid``    West     M4     1     86.0
``ref_data``      North    M5     256   3.5 to 205.9
``ref_valid``     North    M5     1     104.3
``ref_credit``    North    M5     1     105.1
``hclk``          North    M5     1     210.6
``hresetn``       North    M5     1     211.2
``hsel``          North    M5     1     214.2
``htrans``        North    M5     2     214.9 to 215.4
``hwrite``        North    M5     1     216.1
``hsize``         North    M5     3     216.7 to 217.9
``hburst``        North    M5     3     218.5 to 219.7
``hprot``         North    M5     4     220.3 to 222.2
``hready``        North    M5     1     222.8
``haddr``         North    M5     12    223.4 to 230.1
``hwdata``        North    M5     32    230.7 to 249.5
``hreadyout``     North    M5     1     252.6
``hresp``         North    M5     1     253.2
``hrdata``        North    M5     32    253.8 to 272.7
``out_data``      East     M4     128   3.7 to 167.1
``out_ready``     East     M4     1     168.3
``out_valid``     East     M4     1     169.6
``scan_en``       South    M5     1     5.9
``scan_mode``     South    M5     1     11.6
``scan_in``       South    M5     16    39.9 to 124.8
``clk``           South    M5     1     149.4
``rst_n``         South    M5     1     151.4
``scan_out``      South    M5     16    158.1 to 269.2
================  =======  =====  ====  ===============

``openroad -python -exit -no_init scripts/pin_table.py build/pnr/final.odb``
prints this table.

The logic reads no value from ``haddr[1:0]``, ``htrans[0]``, ``hsize``,
``hburst``, ``hprot``, ``hwdata[31:28]`` and ``side_data`` bits 0, 12, 29 and
31, so these inputs have no arc in the timing models. ``hreadyout`` is tied to
1 and ``hresp`` to 0, and neither has an arc.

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
and late. The table below gives it for run r2, from the flow's final report,
with a BUFx2 driving the clock pin as the functional constraints assume.

=========  ======  =====  ========  =========  ========  =========
Clock      Corner  Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=========  ======  =====  ========  =========  ========  =========
``clk``    SS      15842  280.6     309.9      339.0     58.4
``clk``    TT      15842  226.4     248.0      274.9     48.5
``clk``    FF      15842  197.1     216.8      243.9     46.8
``hclk``   SS      961    153.1     159.4      166.3     13.3
``hclk``   TT      961    120.5     124.9      134.2     13.6
``hclk``   FF      961    102.8     107.1      118.7     15.9
=========  ======  =====  ========  =========  ========  =========

The core clock meets its insertion limit of 350 ps at every corner in run r2.
At SS its latest register is at 337.3 ps, its latest gated register at 339.0 ps
and its latest SRAM clock pin at 334.6 ps.

Without the driver, as in the timing models and the integration constraints,
the mean arrival of ``clk`` is 296.3 ps at SS, 238.9 ps at TT and 210.4 ps at
FF, and that of ``hclk`` 145.8, 115.7 and 100.6 ps (run r2). The chip's tree
must balance the decoder, the fetcher and the scaler against these arrivals,
because the port budgets count from a register near the mean (section 6.1).
The models also give the tree's range at the clock pin, from the earliest to
the latest sink, in their ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs (rising edge, ``clk``: 260.2 to 332.7 ps at SS, 187.0 to 242.5 ps at FF).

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
setup and hold sign-off. The table below gives the delays of run r2 in ps.

=============================  =====  ======  =========  =========  ==========  ==========
Interface                      Clock  Budget  Input max  Input min  Output max  Output min
=============================  =====  ======  =========  =========  ==========  ==========
Block input and side-info      clk    400     719.3      195.2      80.7        -195.2
Reference fill and credit      clk    550     869.3      195.2      230.7       -195.2
Output stream                  clk    450     769.3      195.2      130.7       -195.2
Scan, idle in functional mode  clk    500     819.3      195.2      180.7       -195.2
AHB-Lite and ``hresetn``       hclk   1250    1407.0     93.1       1093.0      -93.1
=============================  =====  ======  =========  =========  ==========  ==========

The reference register of ``clk`` is reached 319.3 ps (late) after the clock
pin at SS and 195.2 ps (early) at FF, and that of ``hclk`` 157.0 and 93.1 ps
(run r2). Every input except the clocks is driven by a BUFx2_ASAP7_75t_R, and
every output drives 4 fF. Both test inputs are held at 0.

Timed flat on the routed block of run r2, the integration constraints give the
same worst slack on every interface as the functional constraints, within
4.3 ps for setup at SS and 2.1 ps for hold at FF. The integration constraints
are the optimistic side for inputs, by those amounts. At TT, and for setup at
FF or hold at SS, they do not stand for the functional constraints, because
their numbers belong to the sign-off corners.

6.2 Timing models
-----------------

The models give, for each input, its setup and hold against the rising edge
at the clock pin, and for each output its delay from that edge, as a table
over the load. Each figure is the worst over all paths of the port, with no
on-chip variation and no uncertainty. The table below gives the worst of each
interface in run r2, with clock-to-output at 4 fF.

=========================  ======  ==========  =========  ====================
Interface                  Corner  Setup (ps)  Hold (ps)  Clock to output (ps)
=========================  ======  ==========  =========  ====================
Block input and side-info  SS      167.9       178.1      583.6
Block input and side-info  TT      122.5       159.1      436.5
Block input and side-info  FF      95.4        155.8      359.5
Reference fill             SS      -12.9       195.5      511.5
Reference fill             TT      -17.8       170.6      390.0
Reference fill             FF      -20.5       161.4      325.4
Output stream              SS      123.9       195.1      523.6
Output stream              TT      64.6        168.0      397.8
Output stream              FF      28.0        159.0      332.1
AHB-Lite                   SS      440.2       50.0       978.6
AHB-Lite                   TT      299.1       53.6       675.6
AHB-Lite                   FF      229.8       58.7       507.8
Scan                       SS      -71.8       241.8      453.6
Scan                       TT      -84.3       192.9      361.5
Scan                       FF      -87.7       170.3      313.2
=========================  ======  ==========  =========  ====================

``python scripts/model_table.py views/frevo_tnr_*.lib`` prints this table.
The hold figures are large because the clock reaches the registers about
300 ps after the pin at SS, so an input must stay valid until then.

6.3 Model against flat timing
-----------------------------

``make views-compare`` times a few ports flat, with the SPEF, and through the
models, at each corner, with the ports at the clock edge, no drive, no
uncertainty and 4 fF on the outputs. The table below gives the model's figure
at SS and the model's figure less the flat one at each corner for run r2, in
ps, first without and then with the 5% on-chip variation of sign-off (OCV).
For setup, hold and the latest output a negative difference means that the
model is optimistic, and for the earliest output a positive one does.

=================  ================  ========  =====  ======  =====  ======  =====  ======
Port               Arc               Model SS  SS     SS OCV  TT     TT OCV  FF     FF OCV
=================  ================  ========  =====  ======  =====  ======  =====  ======
``blk_valid``      Setup             161.7     0.0    -29.6   0.0    -28.7   0.0    -24.2
``blk_valid``      Hold              178.1     0.0    -21.2   0.0    -16.4   0.0    -13.9
``ref_data[255]``  Setup             -135.4    0.0    -20.7   0.0    -15.7   0.0    -13.1
``ref_data[255]``  Hold              189.9     0.0    -19.8   0.0    -15.3   0.0    -13.5
``hsel``           Setup             30.2      0.0    -13.8   0.0    -10.3   0.0    -8.4
``hwdata[0]``      Hold              -44.2     0.0    -16.9   0.0    -12.2   0.0    -10.2
``blk_ready``      Output, latest    478.4     11.5   -11.9   7.5    -10.7   5.2    -10.3
``blk_ready``      Output, earliest  475.0     33.8   55.8    25.4   42.7    20.6   35.3
``out_data[0]``    Output, latest    446.1     10.3   -11.5   6.7    -10.1   4.7    -9.5
``out_data[0]``    Output, earliest  437.7     27.9   48.4    20.1   36.1    16.0   29.5
``hrdata[0]``      Output, latest    852.1     10.8   -31.3   6.2    -23.4   4.7    -18.4
``hrdata[0]``      Output, earliest  844.1     484.9  502.8   333.1  346.1   248.4  258.7
=================  ================  ========  =====  ======  =====  ======  =====  ======

Input setup and hold agree exactly without variation. The tool leaves the
derates out of the models, so against sign-off's timing they are optimistic by
8 to 33 ps on the inputs and by 9 to 31 ps on the latest outputs. The chip must
therefore derate the block's arcs or keep a matching margin at these ports.
The models give each output one delay, that of its latest path, for hold as
well as for setup. For hold they are optimistic by 15 to 34 ps without
variation, and 30 to 56 ps with it, on a registered output such as
``blk_ready``, and by up to 503 ps on ``hrdata``, whose read paths differ in
length. The chip must check hold at the block's outputs flat, with the
netlist and SPEF.

7. Power
========

7.1 Sign-off workload
---------------------

Power is computed by the sign-off command at TT in the functional mode, with
the switching activity of the testbench's sustained workload run (25.66 us,
fetch latency of two cycles, 16.35 cycles per block). The table below gives
the result of run r2.

===========================  ==========
Part                         Power (mW)
===========================  ==========
Clock network                16.7
Registers                    12.7
Logic                        16.6
SRAM macros (estimate)       62.6
Total                        108.6
===========================  ==========

Leakage makes up 1.7 mW of the total. The activity comes from a simulation
without cell delays, so glitch power is left out. The SRAM figure is the power
of the macros' typical-only Liberty views plus the allowance of the locked
limits, 4 mW for each 256x128 bank and 1 mW for each 256x32 macro, so it is an
estimate.

7.2 Grid and bumps
------------------

The block's grid uses the layers in the table below (``flow/pdn.tcl``). The
M5 straps run at half the platform's pitch, and each SRAM gets M5 straps of
its own across its M4 supply pins.

=====  ==========  ==========  ==========  ==============================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ==============================
M1     Horizontal  0.018       0.54        Rails along the cell rows
M2     Horizontal  0.018       0.54        Rails along the cell rows
M5     Vertical    0.120       2.70        Straps
M6     Horizontal  0.288       5.40        Straps
M7     Vertical    0.544       10.80       Straps
M8     Horizontal  1.600       10.80       Mesh
M9     Vertical    1.600       10.80       Mesh and supply pins
=====  ==========  ==========  ==========  ==============================

The supply pins are the full-height M9 straps, 1.6 um wide, 25 of ``VDD``
(centres from x = 6.7 to 265.9 um) and 26 of ``VSS`` (3.1 to 273.1 um). They
stand in pairs every 10.8 um, ``VDD`` 3.6 um east of ``VSS``. The chip
connects its bumps to these straps.

The sign-off drop analysis takes the bumps as 15 points a rail, in three rows
50 um apart at y = 36.67, 86.67 and 136.67 um, the rails alternating every
25 um along a row (``signoff/frevo_tnr.power.toml``). The table below gives
their x positions.

======  ==========  ===========================================
Rail    Row y (um)  Bump x (um)
======  ==========  ===========================================
VDD     36.67       28.28, 71.48, 125.48, 179.48, 222.68
VDD     86.67       49.88, 103.88, 147.08, 201.08, 255.08
VDD     136.67      28.28, 71.48, 125.48, 179.48, 222.68
VSS     36.67       46.28, 100.28, 154.28, 197.48, 251.48
VSS     86.67       24.68, 78.68, 121.88, 175.88, 229.88
VSS     136.67      46.28, 100.28, 154.28, 197.48, 251.48
======  ==========  ===========================================

With these bumps as ideal supplies, the static drop of run r2 is 2.57% on
``VDD``, at a vector SRAM, and 3.11% on ``VSS``, by the north-west corner,
against a limit of 3% per rail. The drop of the chip's bumps and package comes
on top, so the chip's share of the drop budget must allow for the block's.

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
length. The table below gives the chains of run r2, from
``build/pnr/scan_chains.txt``.

=======  ======  ==========  ===========  ======================================
Chains   Flops   ``clk``     ``hclk``     Polarity at ``scan_out``
=======  ======  ==========  ===========  ======================================
0 to 5   1050    1050        0            Equal to ``scan_in``
6 to 14  1049    1049        0            Inverted
15       1049    88          961          Inverted, one lockup latch
=======  ======  ==========  ===========  ======================================

Chain 15 passes from the core clock to the fabric clock through one lockup
latch (``scan_lockup_15_0``), which does not invert, and ends on a fabric
register. The chains hold 16,790 flops in all. ``make scan-sim`` shifts a
pattern through every chain of the netlist and passed on run r2.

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

Run r2 is not signed off. The table below lists what it misses, from the
sign-off command and the project's own checks.

========================================  ==================================================
Item                                      Run r2
========================================  ==================================================
Setup at SS, functional mode              -6.8 ps on 6 of 35,736 endpoints, inside the SAD
                                          engines, no repair after detailed routing
Hold in the shift mode                    -153 ps at SS on 443 endpoints, from fabric to
                                          core registers, at any shift frequency
Slew on clock gate enables                Up to 0.383 ns against 0.32 ns on the ``SE``
                                          pins of 28 to 33 clock gates, from ``scan_en``
Static drop on ``VSS``                    3.11% against 3%
Register match between RTL and netlist    229 RTL registers merged by synthesis, with
                                          outputs, clocks and resets proved equal
RC correlation and stage margins          Flow figures only, no effect at the ports
========================================  ==================================================

The views add their own limits. The timing models have no on-chip variation,
and their clock-to-output is the latest path's for hold too (section 6.3). The
models list ``VDD`` and ``VSS`` as plain input pins, with no power pin
attributes, while the netlist has no supply ports. The SRAM timing and power
rest on typical-only views, with 10% derates on their delays.
