# Frevo-TNR

Frevo-TNR is the motion-compensated temporal noise reducer of a set-top
transcoder: one flat block, `frevo_tnr`, that filters the 8-bit luma of up to
six 4K60 streams at 16 cycles per 8x8 block on a 1.0 GHz core clock. Each
decoded block is compared with the previous filtered frame at up to
`NUM_PRED` candidate vectors refined over +/-1 pixel, and the best match is
blended pixel by pixel with per-pixel weights. The reference window lives in
eight 256x128 single-port SRAMs and the vectors of the block row above in two
256x32 SRAMs. The block is implemented on ASAP7 with the project's own
OpenROAD flow, which is meant to be reused by the next ASAP7 blocks.

Run r8 is **signed off** (estimate: typical-only SRAM views, see the
integration notes, section 10): `make signoff` on its final database ends
SIGNOFF PASS, lock included. It was built from the RTL before commit
069c5da, and the present RTL is not signed off (run r11, below). Run r8 is run r6's routed block
(stages of commit 0c81075) with the ECO stage of commit 7a30500. Setup
meets at SS by +15.2 ps and hold at FF by +2.0 ps, in both modes and at
every corner; slew, capacitance, DRC, LVS, routing, equivalence, the
clocks and the IR drop pass, and the workload takes 108.7 mW at TT
(`runs/r8_build.rst`). The ECO stage split the one slew net, fed the two
latest clock leaves one level up the tree, beside the level buffer that
their reach buffers stood next to, repaired hold with 17 buffers, and
routed its changes with every other net held, in five passes until no new
wire lay within a corner spacing of a held one.

Run r9 was the build of release 1.1 from an empty folder (e3a65f2).
Through detailed routing it repeated run r6, and so run r8, to the digit
(`runs/r9_build.rst`); it was stopped in its ECO stage, and its build folder
did not survive. Run r10 built the present RTL from an empty folder:
blocks without a frame-start flag pass at once after a core reset (commit
069c5da, Block Specification, section 7.1), with hold margins of 25 ps at
the tree and global-route stages (flow document, section 6) and corner
conditions read from the cells' Liberty (`runs/r10_build.rst`). Its tree
stage put the latest register at 355.0 ps at SS, over the 350 ps limit, and
none of its routes ended. Run r11 builds the same with the tree stage of
commit 5ba487d, in which 936 clock gates drive their registers without the
two buffer levels below them and the ungated tree loses two of the five
delay buffers at its root (flow document, section 4.6): the tree stage puts
the latest register at 328.4 ps and the global-route estimate at 353.2 ps
(run r10: 365.4 ps), with no overflow, setup +35.1 ps and hold +6.3 ps on
the estimate (`runs/r11_build.rst`). Its detailed routing, which takes about
seven hours on this machine, now writes a snapshot after every iteration and
resumes from the latest one when started again (flow document, section 4.7).
It started at 09:25 UTC on 26 December, and its first two iterations
ended with 39,141 and 7,383 violations (run r10: 26,759 and 4,166); it
was stopped after the snapshot of the second and resumes from there
(section 4 of that record). The route, its ECO stage and sign-off have not
run to their end, so the layout figures below are still run r8's, of the
earlier RTL.

The register clock insertion is 333.5 ps at SS (238.2 at FF, 269.3 at TT),
which keeps 16.5 ps of the 350 ps cap, more than the 10 ps of the clock
item. Of the project's own checks only the RC table misses its target
(worst path 9.86%, 7 of 1,000 outside +/-5%; three fits have missed,
listed in `signoff/pending`). The figures of the table below are those of
run r8 where a row names it, and of earlier runs elsewhere.

![Placement of run r6 by RTL unit, with the ten SRAM macros and the pins](runs/r6_placement.png)

The picture is the placed block of run r6, which run r8 shares
(`make records`): 276.0 x 173.3 um,
the eight reference banks along the north edge in four facing pairs, the two
vector macros on the south edge, each standard cell coloured by the RTL unit
that it belongs to. The run record `runs/r6_build.rst` also shows the
global-route congestion and the router's first-iteration violations, and
`runs/r8_build.rst` the IR drop of each rail of the signed-off block.

## RTL freeze

The RTL was frozen at commit fdbb148. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
has been made: commit 069c5da lets side words without a frame-start flag in
after a core reset before any commit, as the Block Specification, section
7.1, requires, which the testbench's `core_reset` run shows (it fails on the
RTL before). The registers that the sign-off `rtl` check of run r2 found
merged are kept by synthesis (commit 4b132b6). The outline is fixed at the die of run r2
(276.048 x 173.340 um), which the locked limits hold as a goal.

## Targets and results

Each figure names the commit and the run that made it (runs/README.rst).
Run r8's figures come from the sign-off command on its final database
(stages of commit 0c81075, built in `build/r6` and copied to `build/r8`;
ECO stage of commit 7a30500; views and sign-off inputs of commit 19a8c24), and its
insertion, margin and RC figures from the project's own checks on the same
database. Run r6, r5, r3 and r2 figures are kept where no later run
measured again.

| Target (requirements) | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained workload | 20.0 cycles/block or fewer | 16.35 cycles/block | facc163, CI run; same in r3's sign-off bench | met in simulation |
| Block time with a left predictor on every block | 16 cycles | 16 cycles at `NUM_PRED` 2, 3, 4 | 45bde7d, `make bench`, `make bench-np` | met in simulation |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | sign-off bench 16 of 16 items, 99.8% lines, 98.6% branches, 28 of 30 and 17 of 20 mutants caught (`signoff --only lock,design,bench,coverage,mutants` in CI) | aa60916, CI run | met |
| Size | the plan's estimate, corrected to the measured size of about 81,500 cells; 100,000 in the limits | 82,177 cells (77,355 logic), 16,887 flip-flops, 10 macros at `NUM_PRED` 3, sign-off `size` passes | 8efb743, run r5 | met |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | setup +15.2 ps at SS (sign-off `slack`, 42 of 42 items, both modes, every corner; estimate: typical-only SRAM views, see the integration notes, section 10) | 7a30500, run r8 | met |
| Fabric clock | 400 MHz, 75 ps and 10 ps uncertainty | setup +273.7 ps at SS, hold +2.2 ps at FF (flow's final report); sign-off `slack` passes | 8efb743, run r5 | met |
| Hold | every mode, every corner | +2.0 ps at FF in func and shift mode (sign-off), after the ECO stage's swaps and 17 hold buffers in five passes (estimate: typical-only SRAM views, see the integration notes, section 10) | 7a30500, run r8 | met |
| Port budgets | block and side 400 ps, reference 550, output 450, AHB 1.25 ns | sign-off sdc, constrained and exceptions pass; the port registers' clock spread is 32.9 ps at FF against 50 | 8efb743, run r5 | met |
| Outline | 1.6:1 at 52% starting utilization, fixed at RTL freeze | die 276.048 x 173.340 um (locked goal, sign-off `goals` passes), 52.53% at the start, 58.11% final | 7a30500, run r8 | met |
| Pin edges | blocks west, output east, reference and AHB north | floorplan check passes | facc163, CI run | met |
| SLVT share | 25% of instances or fewer | 6.77% | 7a30500, run r8 | met |
| Scan | 16 balanced chains, clock gating throughout | 16 chains of 1,055 or 1,056 flops, the lockup latch among them; shift simulation on the final netlist passes | 8efb743, run r5 | met |
| Core insertion delay | 350 ps or less, macro clock pins included; the clock item keeps 10 ps | 333.5 ps at SS (gated 331.1, SRAM pins 327.7), 269.3 at TT, 238.2 at FF, extracted; 16.5 ps of reserve (run r6: 344.4, 5.6 ps) | 7a30500, run r8 | met |
| Static IR drop | 3% per rail or less | VDD 1.14%, VSS 1.38% (sign-off `ir`; maps in `runs/r8_build.rst`) | 7a30500, run r8 | met |
| RC correlation | path delay within +/-5%, mean within 2% | worst 9.86%, 7 of 1,000 paths outside; mean -0.52% (r6: 9.86%, 8 outside; r5: 8.90%, 12 outside; r3: 18.47%; on r2, where the table was fitted: +4.67%, 0 outside) | 7a30500, run r8 | open after three attempts: the estimate cannot follow those nets |
| Stage margins | post-CTS slack less its margin never more optimistic than extracted, and within 30 ps | against the routed block before its ECO stage: setup 2.6 ps under it (+20.9 less 20 against +3.5 ps), hold 22.2 ps over it (-2.3 less 1 against -25.5 ps) | run r6's routed block, reused by run r8 (7a30500) | setup met; hold missed (`signoff/pending`); the tree and global-route hold margins are now 25 ps, and run r11, built with them, is not yet routed |
| DRC, LVS, antennas | no error | sign-off drc, lvs and routing pass; antenna n/a (the kit has no antenna rules) | 7a30500, run r8 | met |
| Four-state reset | no control output unknown after reset | passes on RTL and the final netlist | 8efb743, run r5 | met |
| Slew and capacitance | 320 ps and the cells' limits | sign-off `electrical` passes 13 of 13: worst slew 314.1 ps at SS after the ECO stage split the one net over the limit | 7a30500, run r8 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, `lock` included | 7a30500, run r8 | met |
| Sign-off, run r6 | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (lock from the checkout); setup +15.6 ps, hold +2.0 ps, insertion 344.4 ps at SS | 44a8542, run r6 | superseded by run r8 |
| Sign-off, run r6 before the ECO repair | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; hold -17.2 ps at FF on the heads of scan chains 6 and 7, electrical open (321.1 ps at SS) | stages of 0c81075, run at db9ac7f, run r6 | superseded |
| Sign-off, run r6 after the earlier ECO repairs | SIGNOFF PASS | first ECO repair: SIGNOFF FAIL, routing 1 corner-spacing marker, electrical open; two-pass ECO: SIGNOFF FAIL, routing 12 and drc 3 corner-spacing markers, all else passes (`runs/r6_build.rst`, sections 7 and 8) | 1d70795 and an uncommitted two-pass stage, run r6 | superseded |

`NUM_PRED` is 3. At 2 the design comes nearest to the first 50,000-cell
estimate (67,720), but the upper predictor, the only reader of the vector
line buffer, is dropped, and its two macros would hold data that nothing
reads (runs/s1_trial_synthesis.rst). The specification's size section now
gives the measured size.

### Closed and open

Closed: the specification and interface, the review record with a covering
test for each finding, the bit-exact reference model, the full RTL at full
size, the self-checking testbench, coverage and mutants, the constraints of
both modes, the technology set-up, cell list, synthesis, and every flow stage
from floorplan through the ECO stage to GDS and hand-off views. On run r8
the sign-off command passes every check (SIGNOFF PASS): timing in both
modes at every corner, slew and capacitance, the clock limits and the
port-register spread, equivalence, the RTL match, the structure and
crossings, DRC, LVS, routing, the grid, the IR drop and the power run. The
ECO stage mends the last misses on extracted parasitics with
threshold-voltage swaps, hold buffers, a slew split and late clock leaves
fed one level up, routed with every untouched net held (run r8).
The shift constraints except exactly the fabric-to-core hold
checks that cannot capture, with a netlist proof (`make shift-proof`). Every
review finding with a probe is planted by the sign-off `faults` check and
caught (18 of 18). The own checks' insertion with the clock item's 10 ps
reserve (16.5 ps kept on run r8), the setup stage margin, SLVT share and
utilization pass. CI runs the bench, the function checks, global placement
with `signoff --early`, the floorplan check and the four-state reset
simulation.

Open, each in `signoff/pending`: the RC table (r8: worst path 9.86%, 7 of
1,000 paths outside +/-5%; r6: 9.86%, 8 outside; r5: 8.90%, 12 outside),
which three fits have missed, and the hold stage margin: on run r6's routed
block before its ECO stage, hold at FF read -25.5 ps against the -3.3 ps
that the tree stage predicted, 22.2 ps optimistic (flow document, section
6). Run r8 is no full rebuild: it shares run r6's
stages up to detailed routing, and its ECO stage feeds two clock leaves
that the clock tree stage left late behind reach buffers; the tree stage
itself is unchanged. The router's first iteration leaves
25,201 violations on run r6 (34,002 on r5, with AO221 cells). Routing took
2 h 46 min at twelve threads and 42 GB on run r6, and its first three
iterations took about five hours on the machine of runs r10 and r11, so
the route stage resumes from a snapshot of its last iteration when it is
started again. The ECO stage routes its repairs with
every untouched net held; the router does not keep the corner spacing
against held shapes, so the stage lists the pairs that come within it and
routes them again in a further pass, up to six passes (flow document,
section 4.8). A feed of a clock leaf routes the net above again, which on
run r8 moved a neighbouring leaf by 8.9 ps before the next pass fed it
too.

Known weaknesses: bit 14 of the status snapshot's 16-bit frame counter is
reached only by `make bench-counter` (about two minutes, outside CI), and bit
15 and the wrap never; CI places without the timing-driven mode, so the
placement that CI checks is not the one that `make place` times; the
port-register spread is reported by the own checks for information only,
since the limits give it no bar of their own (the sign-off `clocks` check
judges it). The fill-arbitration change of DR-17 is not visible at the ports
and rests on placed timing, so it has no sign-off fault. The left-loop gap is
checked in every slot by a check that `make bench` binds into the scheduler;
the sign-off bench must not reach inside the design and does not hold it. Of
the thirty drawn mutants the sign-off check leaves two: a lost reset of the
vector buffer's read flag, which no input can show because the synchronized
core reset lasts at least two clock edges and the flag only matters in the
first, and bit 14 of the frame counter, which the counter run kills. The RC
table was calibrated on the same 1,000 paths on which it was first judged.
The ECO stage repairs hold in functional mode only, and shift mode is met
on r5 because its hold paths are the same scan links. The 25 ps hold margins
of the tree and global-route stages apply to every endpoint, though run r6's
optimism was measured on scan-input paths, and cost about 14,000 hold
buffers and three points of utilization on run r10 (`runs/r10_build.rst`),
whose power has not been measured. On run r11 the global-route estimate puts the
latest register at 353.2 ps at SS, over the 350 ps limit, on a leaf behind
a reach buffer and on two gate clones behind five delay buffers; the
extracted figure is not yet measured. The 936 gate outputs that drive
their registers on run r11 keep the tree builder's non-default rule of
twice the spacing down to the registers' clock pins, which the builder
gives none of its own register nets; its router's first iteration left
39,141 violations against run r10's 26,759. A resumed route first runs
three incremental iterations that route nothing but cost about as much as
routing ones (`runs/r11_build.rst`, section 4).

## Documents

- `doc/spec.rst`: the block specification (function, pipeline, memories,
  frames, resets, size, floorplan and clocking).
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: the review record, with the test or run that
  covers each finding.
- `doc/verification.rst`: the test plan of the twelve bench runs.
- `doc/integration.rst`: integration notes (pins, clocks, resets, port
  timing, power, bumps, scan and the parameter-set protocol).
- `doc/release.rst`: the note of release 1.0, its commit, its sign-off run
  and its open items.
- `doc/flow.rst`: the flow hand-off (technology set-up, cell list, stages,
  RC table, margins and correlation figures).
- `views/`: the hand-off LEF, Liberty models at SS, TT and FF, and the
  integration SDC, generated by `make views`.
- `runs/`: the run table and the record of each run that decided something.

## Tools

The project needs the machine's installed tools and kit, and nothing from
outside the repository:

- `signoff` (installed at /opt/signoff), the project's sign-off. Only its
  verdict SIGNOFF PASS counts as signed off.
- Yosys with `read_slang` built in, OpenROAD and OpenSTA, Verilator 5,
  Icarus Verilog, KLayout, Python 3 with NumPy.
- The ASAP7 kit in `$PDK_ROOT/asap7` and its OpenROAD platform in
  `$FLOW_HOME/platforms/asap7`, from which `make tech` generates the
  technology set-up at build time. No kit file is copied into the
  repository.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `make bench`, the own checks' verdicts under the pending list
(`make own-checks-pending-test`), the stage margin check on made-up reports
(`make own-checks-margin-test`), the integration SDC writer on made-up
arrivals (`make views-sdc-test`), the corner conditions of the hand-off
tables against the models (`make views-conditions-test`), `signoff run signoff/frevo_tnr.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed database, the project's floorplan check
and the four-state reset simulation with its failure test. Other targets:

| Target | What it does |
|---|---|
| `make bench` | The twelve testbench runs and the bounded starvation run under Verilator, with the left-loop gap check bound in |
| `make bench-counter` | The counter run, 16,400 frames, until `FRAME_COUNT` has passed bit 14 (about two minutes) |
| `make bench-np` | The left-hazard run at `NUM_PRED` 2 and 4 |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model-check` | The reference model's own checks |
| `make synth` | Technology set-up, cell list and synthesis |
| `make place` | Floorplan, power grid, scan swap, global and detailed placement |
| `make place-check` | The floorplan check on the placed database |
| `make grt` | Scan stitching, clock tree and global route |
| `make route` | Detailed route (12 threads, about 40 GB; run it alone) |
| `make eco` | Threshold-voltage swaps on extracted parasitics, slew and capacitance repair (`ECO_ELECTRICAL`), setup and hold buffers (`ECO_BUFFERS`) and feeds of late clock leaves (`ECO_CLOCK`), all on by default, each pass routed with every untouched net held, up to six passes (8 threads, 12 router threads; run it alone) |
| `make finish` | Fill, final database, DEF, netlist, SPEF and GDS |
| `make signoff` | Everything above, then the sign-off command and the own checks |
| `make own-checks` | Insertion delay, port registers, SLVT share, RC correlation, stage margin, utilization |
| `make scan-sim` | Scan shift simulation through every chain (`SCAN_SIM_NETLIST`) |
| `make reset-x` | Four-state reset simulation (`RESET_X_NETLIST`) |
| `make views` | Hand-off LEF, Liberty at SS, TT and FF, and integration SDC from the final database |
| `make shift-proof` | Netlist proof of the shift mode's false hold paths |
| `make rc-fit` | Refits the RC table to a routed block (`make rc-fit-check` compares it with the committed one) |
| `make records RUN=...` | Placement, congestion and first-iteration violation pictures, and the worst paths, into `runs/` |

The failure tests `place-check-test`, `scan-sim-test`, `reset-x-test`,
`own-checks-test`, `shift-proof-test` and `views-check-test` each spoil an
input and expect their check to fail. `tests/stamps/stamp_test.sh WORK`
builds through global placement in a scratch clone, moves the build folder
and expects no stage to run again, then changes `flow/pdn.tcl` and expects
the grid and every later stage to run (about ten minutes, outside CI). `make signoff BUILD=...` judges the
build folder given, which the sign-off configuration takes as a variable.

The block's own values (top, outline, macro and pin placement, grid
straps, test ports, constraints, margins and sign-off configuration) stand
in `blocks/frevo_tnr.mk` and its floorplan hook, and the stage scripts in
`flow/` read them from make. Another ASAP7 block supplies a settings file of
its own and names it as `BLOCK`.

`build/` holds every result. Stages are redone when the content of their
inputs changes. On a clean checkout `.ci/run` took 910 s at commit 9cdc676
(function checks and the flow side by side). In run r5 the flow took about
4 h from an empty build folder to the final database, 2 h 54 min of it in
detailed routing, and the sign-off command about 40 minutes at eight jobs.
