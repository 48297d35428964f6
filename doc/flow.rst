.. ----------------------------------------------------------------------
.. flow.rst
.. ASAP7 OpenROAD flow of Frevo-TNR
.. ----------------------------------------------------------------------

====================
Frevo-TNR ASAP7 Flow
====================

1. Flow
=======

The flow takes ``frevo_tnr`` from SystemVerilog to GDS, hand-off views and
sign-off on the ASAP7 kit, as Yosys and OpenROAD stages under make with Python
on OpenDB for the floorplan, scan chains and bump feed points. The technology
set-up, cell list, RC table and stage margins are meant for the next ASAP7
blocks, and the floorplan, power grid, constraints and sign-off configuration
belong to this block (section 8).

The last signed-off block is run r8, run r6's route with the ECO stage of
commit 7a30500, built from the RTL before commit 069c5da. Run r11 builds
the present RTL with the present flow, in which the clock gates drive their
registers (section 4.6) and the route resumes from its snapshots (section
4.7); it had not ended its detailed routing when this was written. Each
figure below names the run that made it.

2. Technology set-up
====================

``make tech`` generates the set-up at build time from the installed platform in
``$FLOW_HOME/platforms/asap7``. ``flow/cells.py`` writes the cell lists
(section 3), then ``flow/tech.py`` reads the platform's ``config.mk`` and
writes into ``build/tech`` the Liberty of RVT, LVT and SLVT at SS, TT and FF
(unzipped), the SRAM Liberty, which is typical only and serves every corner,
the technology, cell and SRAM LEFs, ``platform.tcl`` for every Tcl and Python
stage and ``platform.mk`` for make. The main values of ``platform.tcl`` are
given in the table below.

======================  =================================================================
Setting                 Value
======================  =================================================================
Corners                 SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
Site                    ``asap7sc7p5t``
Signal layers           M1 to M7, routed from M2 (``min_signal_layer``)
Clock layers            M4 to M7 (``min_clock_layer``)
Grid layers             M8 and M9, never given to a router
Synthesis Liberty       LVT, then RVT, at SS
Cells placed by name    ``TIEHIx1``, ``TIELOx1``, ``BUFx2``, ``TAPCELL`` (LVT), fillers
Referenced, not copied  Cell GDS, OpenRCX rules, track script, KLayout technology and DRC
======================  =================================================================

``flow/tech.py`` stops when the technology LEF lacks a routing layer of M1 to
M9. Placement, routing and ECO keep signals on M2 to M7 and clocks on M4 to M7,
and the floorplan check (``scripts/check_floorplan.py``) fails when a flow
script lets a signal onto the grid layers.

3. Cell list
============

``flow/cells.py`` reads every Liberty of the platform at SS, checks that TT and
FF hold the same cells, and puts each cell into the first class that takes it.
A removed or named-only class goes into ``dont_use.txt`` and
``dont_use_synth.txt``, a flow-only class into ``dont_use_synth.txt`` alone.
The table below gives the classes and counts of
``build/tech/cells_report.txt``, which also names every cell.

==================================  ==========  =====  =============================================
Class                               Scope       Cells  Reason
==================================  ==========  =====  =============================================
SRAM flavour                        not loaded  202    Memory periphery, no LEF or GDS read
Multi-bit flops                     not loaded  27     Placeholder Liberty, no layout, no scan twin
Tap, filler, decap                  physical    30     No function, placed by name
Ties                                flow only   6      Placed by ``hilomap`` after mapping
Hold delay cells (``HB*``)          flow only   12     Slow by design, for hold repair only
Fractional drive (``xp``, ``x1p``)  removed     177    Weak at SS, dense pins crowd M1 and M2
``AO221``                           flow only   6      44% of the router's first M2 violations
Asynchronous set or reset flops     named only  3      Reset synchronizer only, no scan twin
Falling-edge flops                  removed     24     Registers and lockup latches use rising edges
Flops without scan twin             removed     3      ``DFFHQx4`` has Q, ``SDFHx4`` has QN
Lockup latches (``DLLx1``)          flow only   3      Inserted by scan stitching
Latches                             removed     15     No other latch in the design
Clock gates (``ICG*``)              flow only   30     From the ``tnr_icg`` wrapper only
Scan flops (``SDFH*``)              flow only   12     Swapped in on the database
SLVT                                flow only   105    Held to 25% of instances
Free                                -           210    105 LVT and 105 RVT
==================================  ==========  =====  =============================================

``dont_use.txt`` holds 222 cells and ``dont_use_synth.txt`` 396. The plain
flops ``DFFHQNx1`` to ``x3`` have the scan twins ``SDFHx1`` to ``x3`` in each
flavour (``scan_twins.txt``), and synthesis maps every flop but those of the
reset synchronizer onto the LVT and RVT ones.

``AO221x1`` and ``AO221x2`` are kept out of synthesis since run r6. Their
five input pins are short M1 shapes on adjacent tracks, and in the router's
first iteration on run r3's block they carried 44% of the M2 violations on
4.1% of the cell area (record of run r4, section 6).

SLVT is kept out of synthesis. Repair may add it, and the clock tree stage uses
it for its gates and buffers (section 4.6). The 25% cap is not enforced during
repair but measured on ``final.odb`` by ``scripts/vt_share.py`` in the own
checks, which fail above 0.25. Run r2 had 4.94% (its record, section 7). The
locked limits file holds no SLVT figure. The cap stands in
``scripts/own_checks.py``, in the default of ``scripts/vt_share.py`` and in
``slvt_share_limit`` of ``platform.tcl``, which no script reads.

4. Stages
=========

4.1 Order, stamps and threads
-----------------------------

The stages run in the order of the table below. From the floorplan on, each
writes its database and log into ``build/pnr``, and a failed stage leaves no
database.

==================  ================  ======================================  =============================  =======
Stage               Target            Script                                  Writes                         Threads
==================  ================  ======================================  =============================  =======
Technology set-up   ``tech``          ``flow/cells.py``, ``flow/tech.py``     ``build/tech``                 1
Synthesis           ``synth``         ``flow/synth.tcl``                      ``build/synth``                4
Floorplan           ``floorplan``     ``flow/floorplan.py``                   ``1_floorplan.odb``            4
Power grid          ``pdn``           ``flow/pdn.tcl``                        ``2_pdn.odb``                  4
Scan swap           ``scan_swap``     ``flow/scan_swap.py``                   ``3_scan_swap.odb``            4
Global placement    ``place_global``  ``flow/place.tcl``                      ``4_1_place_global.odb``       4
Detailed placement  ``place``         ``flow/place.tcl``                      ``4_place.odb``                4
Scan stitching      ``scan``          ``flow/scan_stitch.py``                 ``5_scan.odb``, ``5_scan.v``   8
Clock tree          ``cts_tree``      ``flow/cts.tcl``                        ``6_1_cts_tree.odb``           8
Post-tree repair    ``cts``           ``flow/cts_repair.tcl``                 ``6_cts.odb``                  8
Global route        ``grt``           ``flow/grt.tcl``                        ``7_grt.odb``                  8
Detailed route      ``route``         ``flow/route.tcl``                      ``8_route.odb``                12
ECO                 ``eco``           ``flow/eco.tcl``, ``flow/extract.tcl``  ``9_eco.odb``                  8
Finish              ``finish``        ``flow/finish.tcl``                     ``final.odb``, ``final.spef``  8
GDS                 ``finish``        ``flow/stream_gds.py``                  ``final.gds``                  1
Views               ``views``         ``flow/views.tcl``                      ``build/views``, ``views/``    3
Sign-off            ``signoff``       ``signoff``, ``scripts/own_checks.py``  ``build/signoff_checks``       8, 3
==================  ================  ======================================  =============================  =======

A stage is redone when the content of its inputs changes, never on dates alone.
``scripts/hashstamp.py`` writes a stamp as a SHA-256 over the content of every
file given, the names relative to the folder and the content of every file
below a folder given, and every ``=TEXT`` given, and rewrites it only when
that digest changes. No path goes into a stamp, and no file of
``build/tech`` names its folder (``platform.tcl`` finds it from the path it
is sourced by), so a build folder that is moved, or copied with its dates
(``cp -a``), redoes nothing. The platform stamp hashes the platform's
``config.mk``, ``lib`` and ``lef``, and synthesis its script, ``design.json``,
the RTL, ``platform.tcl``, ``NUM_PRED``, ``ABC_SCRIPT`` and the Yosys version.
Each later stage hashes its script and ``platform.tcl`` (both clock tree
stages also ``flow/cts_setup.tcl``), from placement on also
``constraints/func.sdc``, ``flow/rc.tcl``, ``flow/rc_table.tcl``,
``flow/margins.tcl`` and ``/opt/signoff/sdc.tcl``, and the detailed route and
ECO their thread count, on which their result depends. The views follow make's
dates.

4.2 Synthesis
-------------

Yosys reads the RTL of ``design.json`` with ``read_slang`` at ``NUM_PRED`` and
synthesizes flat at SS. The SRAMs and clock gates are kept, and every register
gets the keep attribute, so that registers holding equal values stay apart and
each RTL register keeps its namesake. The steps of Yosys's own script run one
by one with ``-keepdc``, without state machine recoding and without drawing
registers into memory read ports. Adders use the platform's Kogge-Stone carry
unit, flops map onto scan-twinned cells, and ABC maps the logic for delay
(``ABC_SCRIPT=area`` for area). The run stops on asynchronous reset or a latch
outside ``tnr_rst_sync``, a falling-edge register, a lost macro, a kept-out
cell that the RTL does not instantiate, or a miscount of asynchronous flops.

4.3 Floorplan and power grid
----------------------------

The outline is fixed at RTL freeze, a core of 273.888 x 171.180 um inside a
1.08 um margin, and the starting utilization is only reported. The eight banks
stand along the north edge in four facing pairs with an 18.36 um channel,
address pins south, and the two vector SRAMs back to back at the middle of the
south edge. Each macro moves by less than a track pitch so that its M4 pins lie
on M4 tracks, and gets a 2 um halo and placement blockage. Rows are cut around
the macros, taps stand every 25 um, and pins are spread by port group on M4 at
the west and east edges and on M5 at the north and south edges.

The grid has M1 and M2 rails, M5 straps at 2.7 um pitch, M6 at 5.4 um, M7 at
10.8 um, and an M8 and M9 mesh of 2 um straps at 6.25 um, a pitch that divides
the bump steps. Each SRAM, found by query, gets M5 straps over its M4 supply
pins. The V6 to V8 arrays take a wider cut pitch, since the default ones stand
closer than the rule deck allows. ``scripts/power_sources.py`` reads
``2_pdn.odb`` and writes the bump file ``signoff/frevo_tnr.power.toml``, rows
50 um apart with the rails alternating every 25 um, each bump on an M9 and M8
crossing of its net.

4.4 Scan swap and stitching
---------------------------

Before placement, ``flow/scan_swap.py`` replaces every plain flop by its scan
twin, ties SE to ``scan_en`` and loops SI to the flop's own QN. After
placement, ``flow/scan_stitch.py`` builds 16 chains whose lengths differ by one
flop at most. The clock with the most flops fills the chains from the south in
walks of 4.32 um columns, the other clock is packed into the northern chains,
and a ``DLLx1`` lockup latch joins the two clocks. A synchronizer's first stage
never ends a chain. Each chain gets a port buffer at both ends, and
``scan_chains.txt`` is written for the scan shift simulation.

4.5 Placement
-------------

Global placement removes the synthesis buffers, buffers every port and places
at density 0.60, routability-driven and, unless ``PLACE_TIMING_DRIVEN=0``,
timing-driven. Detailed placement repairs slew and capacitance (10% margins),
setup at SS with the place margin, then slew and capacitance again, on ideal
clocks. The SDC holds ``scan_en`` and ``scan_mode`` by case analysis, which
electrical repair would skip, so every electrical repair of the flow frees
them, and the SDC is read again for timing repair.

With ``MAX_FANOUT`` set (40 for this block since run r6), each repair of
this stage limits the loads of a net by ``set_max_fanout``. A wide net's
slew is estimated far too low before routing (run r5: a 63-load net read
220.2 ps at global route and 322.9 ps extracted), so it is split here. On
run r6 the limit acted in the detailed placement step (101 nets, the scan
enable among them) and not in the global placement step; the record of
run r6 gives the figures.

4.6 Clock tree
--------------

The SRAM clock pins are taken off their nets first, because the tree builder
would clock them on a macro tree of their own, well before the registers. Every
clock gate is made an ``ICGx4`` SLVT cell and cloned until no clone drives more
than 24 registers or spans more than 25 um, each clone at the centre of its
group. The gates' SE pins get a planned level (at most 8 gates within 30 um on
one ``BUFx4`` RVT). Each constant pin then gets a tie cell of its own
beside it (``repair_tie_fanout``), since synthesis maps each constant to one
tie cell and electrical repair does not buffer a tie net: on run r4 the
constant-0 net ran 156 um across the block, with 332 ps of slew at its far
loads after global-route repair. A ``BUFx24`` SLVT root buffer stands at the
``clk`` and ``hclk`` pins, and the tree is built from ``BUFx12`` and
``BUFx16f`` SLVT. Each
SRAM clock pin then gets a leaf buffer of its own, fed from the net above the
leaf buffer of the nearest register on its branch. Electrical repair (20% slew
margin) and setup and hold repair with the clock tree margins follow, with the
SDC read again on the built tree. Hold is repaired once more after the
repaired cells have been legalized and mirrored (section 6).

The tree builder takes every clock gate's ``CLK`` pin for a macro sink. On
``clk`` it builds one tree for the 960 gate pins (the gates and their
clones, net ``clk_root*`` "for macros") and one for the 5,356 registers
outside any gate (``clk_root*_regs``), and then balances the two trees'
latency with 95 delay buffers (three more on ``hclk``). Four of them,
``delaybuf_91_clk`` to ``delaybuf_94_clk``, stand in a chain right below
the root buffer, at the top of the ungated tree, which also clocks the ten
SRAMs. They delay those 5,366 sinks by 63.1 ps at SS and 42.1 ps at FF, on
the stage's placement estimate in run r9. The other 91 stand above clock
gates, zero to six on a gate's path, and balance the gates against one
another.

The chain is needed for the paths between gated and ungated registers, as
the table below shows for run r9's clock tree stage (placement estimate,
``scripts/clock_balance.tcl``). Without it the ungated registers and the
SRAMs would be clocked that much earlier. Every path from a gated register
into the ungated tree would lose that much setup slack, and every path out
of the ungated tree into a gated register that much hold slack.

=============================  ==========  ============  ==================
Paths                          Endpoints   Worst slack   Endpoints under
                                                         the chain's delay
=============================  ==========  ============  ==================
Gated to ungated, setup at SS  1,532       +27.3 ps      12
Ungated to gated, hold at FF   5,645       -0.4 ps       874
SRAM to gated, hold at FF      2,400       +272.3 ps     0
Gated to SRAM, setup at SS     1,024       +490.5 ps     0
=============================  ==========  ============  ==================

On that estimate twelve setup endpoints would fail, and 874 hold endpoints
would need hold buffers on top of the 4,244 that the stage inserts. The
chain also adds its delay to the ungated registers' insertion, and on the
routed block of run r8 the latest registers were ungated ones.

A reach buffer is meant to carry a far leaf's long wire off the net of
the near leaves, which that wire made 20 to 25 ps late. The stage puts it
at its driver's location, so it shortens no wire. In run r9 the six reach
buffers stand 0.3 to 2.9 um from their driver and add one stage of 16.2
to 19.6 ps at SS (10.7 to 12.8 ps at FF) to 109 ungated registers behind
four of them and to 93 gated registers and eight gates behind the other
two. The latest ungated register of the stage's estimate,
``side_words[54]_reg`` at 236.0 ps, hangs behind ``clkbuf_reach_4``
(19.6 ps), and on the routed block of run r8 the twelve latest registers
hung behind the same buffer until the ECO stage fed their leaf one level
up (section 4.8).

The tree builder hangs one buffer under most gate clones and one or two
leaf buffers under that, for at most 24 registers, and the delay buffers at
the top of the ungated tree match those levels. On run r10 this put the
latest ``clk`` register at 355.0 ps at SS on the stage's estimate, over the
350 ps requirement. The tree stage therefore connects the registers of each
such gate to the gate itself, removes the buffers between them, and takes
two delay buffers off the chain at the top of the ungated tree, so that
both trees lose about the same delay. A clock without such a chain
(``hclk``) keeps its gated branches. The stage then saves its database
(``6_1_cts_tree.odb``), and the repairs run in a session of their own,
because in a trial on run r10 the repair that followed the same change in
one session crashed (signal 11).

4.7 Routing
-----------

Global routing takes 50% of the capacity of M2, 30% of M3 and 20% of M4 to M7
off for pin access and rails. On propagated clocks and the global-route
estimate it repairs slew (20% margin) and capacitance (10%), then setup and
hold with the global-route margins, and routes again incrementally after each
repair. ``detailed_route`` runs at most 64 iterations with 12 threads and about
40 GB, so it runs alone. Run r2 converged in six iterations at a peak of 40.2 GB
(the record of run r2, section 4).

After each iteration the router writes a snapshot database into
``build/pnr/route_snapshots``, in a folder for each part of the route. When
the stage starts again on the same ``7_grt.odb`` with the same stamp, it
reads the latest snapshot and routes on from there. Nets that have wires
keep them, since the router's three rip-up iterations then pass them by,
and its repair iterations take over. A snapshot folder of other inputs is
removed, and the whole folder goes once ``8_route.odb`` is written.
``reports/route_parts.txt`` gives each part and where it started, and make
keeps the log of a stopped part beside the new one. A resumed route counts
its iterations from zero again and is not the same as a route in one piece,
so the run record says how its database was made. Its three incremental
iterations route nothing, yet each builds and checks every tile, at about
the cost of a routing iteration (record of run r11, section 4).

4.8 ECO
-------

``flow/eco.tcl`` extracts ``8_route.odb`` with OpenRCX in a session of its own
(``flow/extract.tcl``), because extraction rewrites the wires it measures. It
repairs when a worst slack is negative, a slew or capacitance limit is missed,
or a hold endpoint lies under the route margin, in three steps:

1. Threshold-voltage swaps (``flow/vt_swap.tcl``). The kit's RVT, LVT and SLVT
   cells of one function and size share their outline and pin shapes, so a
   swap keeps every wire. Each hold endpoint under the margin at FF takes the
   next slower flavour on its data path, launching cell first, one step at a
   time, then on its capturing register, and last on the clock leaf buffer
   that drives the launching register. A cell's swap stays only if every
   pin of the cell keeps the setup margin (or loses no setup slack where it
   had less) and no hold slack there falls under the hold margin. A clock
   buffer's swap moves registers behind clock gates and, through its input
   load, on the level above, so it stays only if the block's worst setup
   and hold slacks keep the same rule and no more hold endpoints lie under
   the margin. The swaps are listed in ``reports/eco_vt_swaps.txt``.
   Timing is updated correctly after a swap only on loaded parasitics
   (SPEF): on the placement estimate, which a swap invalidates, the same
   swaps read as kept and left the block worse when timed again.
2. Slew and capacitance repair, only with ``ECO_ELECTRICAL=1``, when a limit
   is missed after the swaps. A slew miss on a routed block comes from the
   wire and its loads, which a swap cannot change: on run r5 the one net
   that missed had 65 ps at its driver and 322.9 ps at its far loads, and
   321.1 ps with its driver in SLVT. ``repair_design`` runs with no margin,
   so that only the nets that miss are buffered. This session times with
   the extracted SPEF, which is no estimate, so ``repair_design`` sees no
   wire on the nets (EST-0027) and leaves a slew that the wire makes: on
   run r6 it left ``net13933`` (four loads 121 um from a ``BUFx10`` LVT,
   323.7 ps at SS) as it was. Each net that still misses on the SPEF
   therefore gets one ``BUFx10`` LVT half-way between its driver and the
   centre of its far loads (those beyond half the distance to the
   farthest), which drives those loads.
3. Setup and hold buffers, only for what the swaps leave and only with
   ``ECO_BUFFERS=1``.
4. Clock leaves, only with ``ECO_CLOCK=1``, when a register or SRAM clock
   pin of ``clk`` is clocked later than 340 ps at SS (midway between early
   and late, as the own checks read it): the requirements cap the
   insertion delay at 350 ps and the clock item keeps 10 ps of it. A leaf
   buffer of such a pin that stands farther than 60 um from its driver, a
   buffer, gets a ``BUFx16f`` SLVT of its own. If that driver stands within
   10 um of its own driver, it is a reach buffer that the clock tree stage
   put beside the level above, and the new buffer stands beside that
   upper buffer, fed from the net that feeds it, so that the path loses
   one buffer stage and its long wire stays as long. Otherwise the new
   buffer stands half-way to the driver, fed from the net that feeds the
   driver. On run r6 the twelve latest registers (352.6 ps) hung on a leaf
   buffer 108 um from a reach buffer 0.3 um from its level buffer. The
   half-way feed took them only to 344.4 ps, because its wire then hung on
   the level buffer's net of eight loads. Fed beside the level buffer (run
   r8) they came to about 313 ps. The leaf is left if its registers have
   less than 40 ps of setup at SS as capturing flops, or, in the last
   pass, of hold at FF as launching flops. In earlier passes the next pass
   repairs that hold. A late clock gate whose driver is a delay buffer that
   drives nothing else is fed from the net above that buffer, which goes,
   with the same allowances. The delay buffers above the gates balance
   them against one another, and on run r11's global-route estimate two
   gate clones behind five of them clocked the latest gated registers
   (351.6 ps, record of run r11, section 3).

Steps 2 to 4 are on by default (``ECO_ELECTRICAL``, ``ECO_BUFFERS`` and
``ECO_CLOCK`` in ``flow/route.mk``), since the route that they need ended
on run r6's block (below).

After steps 2 and 3, only new and resized cells are legalized, and the
wires of every net whose pins changed go. ``flow/eco_clear.py`` also takes
up every wire with an M1 or M2 shape within one M2 pitch of a new or moved
cell (``reports/eco_cleared.txt``). ``flow/eco_route.py`` then routes the
nets without a wire in a session of its own, and holds every other signal
net meanwhile as a special net: each shape of its wire (segments, vias and
the router's patch rectangles) becomes a special shape, its wire is
detached and kept in the block, and its guides go. The router takes
special shapes as fixed obstacles, computes no access point for their
pins, and routes only the regular nets, which are the nets without a
wire. The access points stored by the full route are removed first. After
the route each held net becomes a regular net again with its own wire,
and the stage fails if the router gave a held net a wire, changed its
special shapes, or left a net without a wire. A router stop on a pin
without an access point (DRT-1231) on a held net releases that net and
takes its wire up, at most three times.

The router does not keep every rule against a held net's shapes: on run
r6's block, in the first ECO route, a rerouted net ended within M3's
corner spacing (20 nm) of a held net's via with no violation in the
router's own report, and the sign-off ``routing`` check found it. After
the route, ``flow/eco_route.py`` therefore lists every pair of a held net
and a new net whose metal on one layer has corners diagonally within the
layer's corner spacing (``LEF58_CORNERSPACING`` of the technology LEF),
touching spans included, or lies nearer than the minimum spacing along a
side (``reports/eco_near.txt``). A box corner that the net's other boxes
cover or continue is no corner of its metal: counted at every box corner,
the list held 64 pairs where sign-off found 12 markers, and with that
rule it held exactly those 12 (the second ECO run on run r6's block,
record of run r6, section 8). Two ways to route a pair again in the same
session failed: a held net released with its guides copied back, its
wire kept or taken up, stopped the router on DRT-0218 (guide not
connected to the design), and obstructions over the held shapes, grown by
the corner spacing, left the same pairs after three routes. The pairs go
to the next pass instead.

The stage runs in passes, each a session of its own, at most
``ECO_PASSES`` (6). The first repairs ``8_route.odb``. When a pass's
extracted result still misses, when it fed a clock leaf (whose launching
registers lose hold that the pass cannot time, since the changed clock
wires have no parasitics in its session), or when its route left pairs,
the result becomes ``9_eco_passN.odb`` and the next pass repairs it on its
own extraction, with both nets of each pair taken up and routed again as
nets without a wire, so that the router judges them against each other.
Its reports are ``reports/eco_passN*``; the pairs that the last pass
leaves are only listed, for sign-off to judge. At the end of each route
the held nets get their global-route guides back from the database that
the route read, so that the own checks' correlation has its estimate.

With the stage of commit 44a8542 run r6's block took three passes (26
minutes): 21, 14 and 2 nets routed, 7, 1 and no pairs left, hold at FF
from -25.5 to +2.0 ps, the slew net split, the latest clock leaf fed from
the net above (352.6 to 344.4 ps at SS), and the sign-off command then
passed every check (record of run r6, section 9).

A feed routes the net above again. On run r8 the new pin on
``clknet_3_2_0`` gave that net 49 vias against 26, which took the leaf
behind the reach buffer beside ``clkbuf_5_10_0`` from 332.9 to 341.8 ps,
and the second pass fed that leaf in the same way. With the stage of
commit 7a30500 run r6's routed block took five passes (46 minutes): hold
at FF from -25.5 to +2.0 ps, 17 hold buffers, insertion 352.6 to 333.5 ps
at SS, and 3 pairs left by the fourth pass routed clean by the fifth
(record of run r8, section 3). With at most four passes those 3 pairs
stayed, and the sign-off ``routing`` check reported exactly them.

On run r6's block the first held route took about three minutes with twelve
threads: 98,543 nets held, ten routed (two hold buffers and a resized
driver), nine violations after the first iteration and none after the
fourth, and no antenna violation.

On run r5 the stage made 181 swaps (173 capturing scan flops, six clock
leaf buffers and two data buffers). Hold at FF went from -10.9 to +1.6 ps
with 24 endpoints mended, setup stayed at +18.6 ps, and no net was routed
again. The result is extracted again, and ``eco.rpt`` gives every figure
before and after. The ECO repairs functional mode only.

4.9 Finish, GDS and views
-------------------------

Finish places fillers only, since decaps placed after routing can break spacing
to wires, writes ``final.odb``, ``final.def`` and ``final.v``, then extracts
``final.spef`` and reports SS, TT and FF. ``flow/stream_gds.py`` merges the DEF
with the cells' GDS in KLayout, and the SRAMs, which have no layout in the
platform, stay empty. The views are described in the Frevo-TNR Integration
Notes.

4.10 Sign-off and own checks
----------------------------

``make signoff`` runs ``signoff run signoff/frevo_tnr.toml``, the own checks
(``scripts/own_checks.py``), the scan shift and four-state reset simulations on
``final.v``, and compares the bump file with a fresh one from ``2_pdn.odb``.
Every step runs whatever the verdict before it. The own checks measure the core
insertion delay of registers, gated registers and SRAM clock pins at every
corner, the port register spread (information only), the RC correlation, the
stage margin, the starting utilization and the SLVT share.
They read the own rows of ``signoff/pending`` (keys without a colon) as the
sign-off command reads its rows. A figure that misses its limit under a row
is reported OPEN and does not fail ``make signoff``. A figure that misses
without a row, a figure that could not be computed, a row under which no
figure misses and a row without a reason each fail it.
``make own-checks-test`` spoils one input of each, and judges the last run's
reports once more with the row of the RC worst error taken out, which must
fail. ``make own-checks-pending-test`` (in CI) judges made-up figures under
the pending list, with a row taken out, a stale row and a row without a
reason. ``make shift-proof`` proves
the shift-mode exceptions on the final netlist, outside ``make signoff``.

5. RC table
===========

Every stage from placement on, the own checks and the margin measurements take
one table, ``flow/rc_table.tcl``, through ``flow/rc.tcl``. ``make rc-fit`` runs
``scripts/rc_fit.py`` on ``final.odb`` and ``final.spef`` of ``RC_FIT_RUN``
(now r2) and writes ``build/rcfit/rc_table.tcl``. That file replaces the
committed table only by hand, because every stage after placement changes with
it, and ``make rc-fit-check`` fails when the two differ.

The base is a non-negative least-squares fit of the extracted totals of 57,496
routed nets of run r2, capacitance on the wire length per layer and resistance
on the length per layer and the vias per cut. M1, M8 and M9 carry no routed
signal wire and keep the resistance of the extraction rules, and V7 and V8 the
platform's. The calibration then scales the base on the data path delay of the
1,000 worst setup endpoints at SS, global-route estimate against extraction,
timed by ``scripts/rc_correlation.tcl`` as in the own check. Its factors are a
resistance factor for each of M2-M3, M4-M5 and M6-M7 and one capacitance
factor. Each is tried alone, a grid (R 1.00 to 1.60, C 0.85 to 1.05, steps of
0.025) is searched on a linear model of each path, and the best point is timed
and the search refined once on it. The choice goes by a mean within 2%, then
the fewest paths outside 5%, then the worst path. The table below gives the
figures of the table's header, and section 7 the path errors before and after
calibration.

==============================================================  ==========================
Figure                                                          Value
==============================================================  ==========================
Base capacitance of the nets, sum, rms, 95th percentile         +0.49%, 17.69%, 33.50%
Base resistance of the nets, sum, rms, 95th percentile          +0.06%, 0.25%, 0.58%
Chosen factors R M2-M3, R M4-M5, R M6-M7, C M2-M7               1.300, 1.600, 1.575, 0.925
Signal wire before routing, sum error of R and C (56,381 nets)  -27.23%, +2.38%
==============================================================  ==========================

The signal wire estimate before routing is fitted on the Steiner length of the
placement estimate and not calibrated. The clock wire does not take its fit,
because the clock tree stage times each sink's branch rather than a net's
total. It keeps the values on which the insertion delay was calibrated in run
r2, whose clock tree stage estimated 348.8 ps at SS against 339.0 ps extracted.

The table misses its target on run r3, the first run built with it (section
7). A fit over runs r2 and r3 together was tried with a fifth factor (the
capacitance split into M2-M3 and M4-M7) and a wider resistance search, and
is not in use. Its figures are given in the table below, as paths outside
5%, worst path and mean error; a run that took part in the fit is
in-sample, the other held out.

=============================  ========================  =========================
Fit on                         Run r2                    Run r3
=============================  ========================  =========================
r2, table in use (4 factors)   in-sample 0, +4.67%       held out 33, +18.47%
r2, 5 factors                  in-sample 0, -4.61%       held out 34, +19.50%
r3, 5 factors                  held out 3, +7.24%        in-sample 19, +22.25%
r2 and r3, 5 factors           in-sample 1, +5.73%       in-sample 21, +22.14%
=============================  ========================  =========================

No per-layer table meets the target on r3, even in-sample. The global-route
estimate turns each route segment into one resistor between gcell centres
and hangs every pin of a gcell on one node, and neither ``set_layer_rc`` nor
``set_wire_rc`` has a fanout- or length-dependent term. The paths left
outside are of three kinds: ``ref_valid`` and ``out_ready`` into clock gate
enables (up to 18.5% slow), where the extracted capacitance per um of long
M4 to M6 wires near the north and east edges is 30 to 50% below the table;
the SAD unit's ``coarse_select`` nets (87 sinks daisy-chained on M2 and M3,
up to 7.5% fast), whose far sinks see about 2.6 times the resistance of the
estimate's star; and SRAM read data on long M5 and M6 wires, in both
directions. The same layers thus need opposite corrections in different
places, so the target stays open with the table of run r2.

6. Stage margins
================

``flow/margins.tcl`` holds the setup and hold margin of every stage, which
repair adds to the SDC's uncertainty. Each comes from the worst slack of the
stage's estimate against the extracted routed block before its ECO stage.
``scripts/stage_slacks.tcl`` timed the stage databases of runs r2 and r3 again
(``STAGE_PARASITICS`` of ``placement``, ``global_routing`` or a SPEF), with
the present RC table. It has no make target. The hold figures of run r6 come
from its stage reports and its ECO stage's figures before repair. The table
below gives those slacks and the margins set from them, in ps.

=====  =======================  ===========  ==========  ===========  ==========  ==========  ======  ======
Stage  Estimate                 r2 setup SS  r2 hold FF  r3 setup SS  r3 hold FF  r6 hold FF  Setup   Hold
=====  =======================  ===========  ==========  ===========  ==========  ==========  ======  ======
place  placement, ideal clocks  +5.1         -14.2       +15.5        -14.2       -           15      0
cts    placement                -5.6         -1.5        +16.6        -4.6        -2.3        20      25
grt    global route             +1.1         -2.5        +1.5         -31.7       -3.9        35      25
route  extracted                -6.8         +2.1        -32.7        -5.4        -25.5       5       2
=====  =======================  ===========  ==========  ===========  ==========  ==========  ======  ======

In run r3 the global-route estimate was 34.2 ps optimistic, on the
high-fanout nets of the scheduler's ``sequence_busy`` (section 5 gives why the
estimate cannot follow them), and hold repair at that stage put two 112 ps
buffers on those paths, because it kept setup only down to zero. Every hold
repair now keeps its stage's setup margin (``-setup_margin``), and global
routing takes r3's optimism rounded up to the next 5 ps. The tree and
placement stages take their optimism up to the global-route estimate, 15.1
and 14.0 ps in r3 (1.2 and 11.9 ps against extraction in r2), likewise
rounded up.

Hold takes the largest optimism of the three runs, rounded up to the next
5 ps. In run r6 the tree stage's estimate was 23.2 ps optimistic and the
global-route estimate 21.6 ps, both on scan inputs (``scan_in[6]`` and
``scan_in[7]``) whose first flops the routed tree clocked about 46 ps after
the mean arrival that the port delays count from, while the estimates saw
less of that lag. Both stages therefore repair hold to 25 ps, on every
endpoint, which on run r10 took about 14,000 hold buffers more than the
former margins and three points of utilization (record of run r10, section
3). The tree stage repairs hold
a second time after legalizing and mirroring its cells, which had moved
repaired endpoints by up to 24 ps on its estimate. The route
margins cover the ECO's OpenRCX parasitics against the sign-off command's
own extraction, which read the worst hold 0.3 ps better than the flow's in
r3. Placement repairs no hold, and no stage reads the floorplan margins.

The own check judges the clock tree stage. The worst post-CTS slack of both
clocks (``reports/cts.rpt``) less its margin must be no better than the
worst slack of the routed block before its ECO stage (``8_route.odb``, timed
on ``8_route.spef``, the extraction that the ECO stage makes of it) and
within 30 ps of it. ``make own-checks-margin-test`` judges made-up reports
with run r6's slacks: at the former tree hold margin of 1 ps the check reads
-22.2 ps and fails, and it fails on a routed-block report timed on another
SPEF or database, or missing.

7. Correlation figures
======================

The table below gives the correlation figures of runs r2, r3 and r5 and the
file of each ("pending" is ``signoff/pending``). The RC rows give the worst
path error, the paths outside 5% and the mean error on the 1,000 worst setup
endpoints. The r5 figures come from ``build/checks/own_checks.txt`` of that
run (``rc_global_routing_*`` and ``margin_*``).

===========================================  ==========  ==================  =========================  ==================  =================
Figure                                       Limit       Run r2              Source                     Run r3              Run r5
===========================================  ==========  ==================  =========================  ==================  =================
RC, table of run r2                          5%, 0, 2%   11.0%, 55, -1.08%   record of run r2, pending  not used            not used
RC, base fit                                 5%, 0, 2%   -8.41%, 89, -2.12%  ``flow/rc_table.tcl``      not used            not used
RC, calibrated table                         5%, 0, 2%   +4.67%, 0, -0.65%   ``flow/rc_table.tcl``      18.47%, 33, -0.11%  8.90%, 12, +0.13%
Clock insertion at SS, estimated, extracted  -           348.8, 339.0 ps     ``flow/rc_table.tcl``      339.3, 345.8 ps     337.9, 332.1 ps
Stage margin, setup and hold                 0 to 30 ps  -7.8, 26.1 ps       record of run r2           -34.3, -0.8 ps      not measured
Post-CTS worst slack, setup and hold         -           -5.6, -1.5 ps       ``flow/margins.tcl``       +16.6, -4.6 ps      +19.8, -18.9 ps
Extracted worst slack, setup and hold        -           -6.8, +2.1 ps       ``flow/margins.tcl``       -32.7, -5.4 ps      after ECO only
===========================================  ==========  ==================  =========================  ==================  =================

The first row was measured by the own checks of run r2 with the estimate of
that time (``flow/rc.tcl`` of commit 4dfd6f0), and the stage margins of run r2
with 15 ps setup and 20 ps hold at the clock tree. The base and calibrated rows
were measured on the database that the table was fitted on, so they show the
fit, not a prediction. Run r3, the first run built with the table and the
present setup margins, misses both targets on its routed block before the ECO stage
(the record of run r3, section 8): the calibration did not carry over to a
new placement, and hold buffers on setup-critical paths cost 34 ps of setup
that the post-CTS estimate does not see. The r2 column of the last two rows
gives the re-timed slacks behind the present margins.

Run r5's tree stage gave +19.8 ps setup and -18.9 ps hold. Its routed block
was timed only after the ECO stage's threshold-voltage swaps, which repair
the hold that the margin has to predict, so r5 has no stage margin figure.
On run r6 (whose routed block run r8 reused) the tree stage gave -2.3 ps of
hold and the routed block before the ECO stage -25.5 ps, 22.2 ps under the
-3.3 ps that the former tree hold margin of 1 ps predicted, which misses the
target and set the present hold margins (section 6). Run r5's RC figures are
nearer than r3's and still miss, so the RC target stays open after the
three attempts of section 5 (``signoff/pending``).

8. Block and flow settings
==========================

A block reaches the flow through one make file, its settings file, which make
reads as ``BLOCK`` (``blocks/frevo_tnr.mk`` unless given). The ``Makefile``
includes it first. ``flow/settings.mk`` then sets the defaults, stops on a
missing required setting and hands each stage its settings in its
environment, and each stage hashes the values that it reads into its stamp,
so a changed setting redoes only the stages that read it. The settings are a
make file rather than TOML because make already passes every value to the
stage scripts and into the stamps, while the Tcl of Yosys and OpenROAD reads
no TOML.

8.1 Settings file
-----------------

The table below lists the settings, the stages that read them and the values
of ``frevo_tnr``. ``TOP``, ``DESIGN_JSON``, ``CLOCKS``, ``FUNC_SDC`` and
``MARGINS`` are required. The default is the one in ``flow/settings.mk``.

==================================  =====================  =======================================  ==========================
Setting                             Stages                 ``frevo_tnr``                            Default
==================================  =====================  =======================================  ==========================
``TOP``                             floorplan, views, GDS  ``frevo_tnr``                            required
``DESIGN_JSON``                     synthesis              ``design.json``                          required
``SYNTH_PARAMETERS``                synthesis              ``NUM_PRED=3``                           none
``RESET_SYNCHRONIZER``              synthesis              ``tnr_rst_sync*``                        none
``MACROS``                          set-up, synthesis      ``fakeram_256x128 fakeram7_256x32``      none
``CLOCKS``                          placement to views     ``clk hclk``                             required
``CORE_WIDTH``, ``CORE_HEIGHT``     floorplan              273.888, 171.180 um                      sized by utilization
``CORE_UTILIZATION``, ``_ASPECT``   floorplan              unused                                   50%, 1.0
``CORE_MARGIN``                     floorplan              1.08 um                                  1.08 um
``MACRO_HALO``                      floorplan, grid        2.0 um                                   2.0 um
``FLOORPLAN_HOOK``                  floorplan              ``blocks/frevo_tnr_floorplan.py``        none
``PINS_WEST`` to ``PINS_SOUTH``     floorplan              unused, the hook places the pins         none
``GRID_M5`` to ``GRID_MACRO_M5``    grid                   M5 to M7 2.7, 5.4, 10.8 um, mesh 6.25    as ``frevo_tnr``
``TEST_INPUTS``                     placement to ECO       ``scan_en scan_mode``                    none
``SCAN_ENABLE``                     scan swap, clock tree  ``scan_en``                              none
``SCAN_CHAINS``                     floorplan, scan        16                                       0
``SCAN_IN``, ``SCAN_OUT``           scan stitching         ``scan_in``, ``scan_out``                the same
``SYNC_FIRST_STAGE``                scan stitching         ``stage1``                               none
``FUNC_SDC``                        placement on           ``constraints/func.sdc``                 required
``SHIFT_SDC``                       scan, shift proof      ``constraints/shift.sdc``                none
``MARGINS``                         placement on           ``flow/margins.tcl``                     required
``SIGNOFF_CONFIG``, ``POWER_TOML``  sign-off, CI           ``signoff/frevo_tnr.toml``, bump file    none
==================================  =====================  =======================================  ==========================

A block with macros names a floorplan hook, a Python file with
``place_macros(floorplan)`` and, where the pins follow the macros,
``place_pins(floorplan)``. The flow's floorplan calls them with the core and
die edges and its helpers: ``place_macro`` fixes a macro with its pins on M4
tracks and its halo, ``group`` collects ports by name pattern in bit order,
and ``spread`` places groups evenly along part of an edge. Rows, keep-outs
and taps stay with the flow. The hook of ``frevo_tnr`` holds its bank pairs,
vector macros and pin edges. A block without a hook has no macros, and each
``PINS_`` list places its groups along the whole edge (a group is a
comma-separated list of port names, ``*`` as wildcard). A core sized by
utilization is rounded up to whole sites (0.432 um) and row pairs (0.54 um).
A block without scan leaves ``SCAN_CHAINS`` at 0, and both scan stages then
pass the database on unchanged.

A new block therefore supplies its settings file, its ``design.json`` (top,
files, include folders) and its SDC, in which each clock is named after its
port and port delays count from ``at_mean_arrival``. A block with macros adds
its floorplan hook, and a block that is signed off adds its sign-off
configuration and bump file. Its margins are measured on its first routed
run, whose RC correlation decides whether the RC table is fitted again.

8.2 What stays with the flow
----------------------------

The technology set-up, the cell list, the routing layers, the RC table, the
stage scripts and their repairs, the clock tree cells, the grid's M1 and M2
rails and via rules, rows and taps, the pin layers and the thread counts are
the flow's and serve every ASAP7 block. The project's own checks judge
``frevo_tnr`` alone: the floorplan check (utilization, aspect, macros, pin
sides), the own checks (insertion delay on ``clk``, utilization), the scan
shift simulation, the shift-mode proof, the stage slack script, the bump
pattern of ``scripts/power_sources.py`` and the four-state reset simulation.

8.3 Trial and what it left out
------------------------------

``frevo_tnr`` was built before and after the settings file, each from an
empty build folder with ``make place PLACE_TIMING_DRIVEN=0`` at three
threads. The netlist and the databases of floorplan, grid, scan swap and
global placement were byte-identical, and so was every placement report.
``4_place.odb`` differed in the orientation of three of about 26,500 cells
that ``optimize_mirroring`` flips, which depends on the process environment
and not on the scripts.

The settings file alone was also tried on the blend unit as a top of its own,
with a settings file and SDC written for that trial (no macros, no scan,
1.0 GHz, 400 ps port budgets). It ran through detailed routing in 204 s
(2,124 cells after synthesis, 239 violations at the router's start and none
after three passes, 1.5 GB peak) and through the ECO stage, where it found
two faults of that stage, both fixed since. The trial's files are not kept
and CI does not run it, because the repository holds one design.

9. Known limits
===============

The open items of ``signoff/pending`` and the open list of the README bear on
the flow as follows:

- The ECO stage routes its repairs with every untouched net held, and the
  router does not keep the corner spacing against held shapes, so the stage
  routes the near pairs again in further passes, up to six (section 4.8).
  It feeds only clock leaves farther than 60 um from their driver and
  clock gates behind a delay buffer of their own.
- Detailed routing took 2 h 46 min at twelve threads and 41.7 GB on run r6.
  On the machine of runs r10 and r11 each iteration takes about twice as
  long (first three iterations of run r10: 5 h 7 min), so a route can
  outlast a working window and resumes from its snapshots (section 4.7).
  Nothing that needs memory can run beside it. Its first iteration leaves
  25,201 violations on run r6 and 26,759 on run r10.
- The router's result is not repeated exactly on another machine at the same
  thread count (33,713 and 33,933 violations after the first iteration of the
  same database), so a run rebuilt there is a new run and is judged again.
- The RC table was fitted and calibrated on run r2 and misses on run r3
  (worst path 18.47%, 33 of 1,000 outside 5%). A fit over both runs leaves 21
  outside on r3 itself (section 5).
- Every hold repair, the ECO's included, reads the functional SDC only.
  Shift-mode hold is met by the constraints (``scan_out[15]`` from the fabric
  clock, the fabric-to-core exception) and not by repair.
- The swaps are judged only on loaded parasitics. On the placement estimate,
  which a swap invalidates, the timer reads swaps as kept that leave the block
  worse when timed again.
- CI places without the timing-driven mode, so the placement that CI checks is
  not the one that ``make place`` times.
- The SRAM Liberty is typical only, with 10% derating in the SDC, and the SRAMs
  are empty in the GDS. The extraction rules hold one corner, so one SPEF
  serves all three.
- No stamp hashes the kit's GDS, its extraction rules or the adder map that
  synthesis reads, so a change of these redoes no stage.
