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

The block is **not signed off**. The repository holds the specification, the
reference model, the full RTL and its testbench, the constraints of both
modes and the whole flow to GDS, hand-off views and sign-off. The latest
sign-off ran on run r3's routed block before its ECO stage: equivalence, the
RTL match, LVS, DRC, the grid and the IR drop pass, while setup at SS
(-32.6 ps), hold at FF (-5.1 ps), one scan output's hold in shift mode, the
port registers' clock spread at FF and four unread-input entries stayed
open (`signoff/pending`). Run r4 rebuilt the block with the fixes for those
items and the block settings file, and routed it without a violation. On
the flow's own extraction of that routed block, setup at SS meets by
+16.8 ps and hold at FF misses by 8.0 ps before ECO repair. Its ECO stage
was stopped twice, because the detailed router, reloading the routed block
for a few new cells, took as long as a full route. The ECO stage now keeps
threshold-voltage swaps only, which need no new routing. The machine of run
r4 was then replaced with its build folder, and r4 was built again with the
same stages. The rebuild routed without a violation in 5 h 02 min (2 h
40 min on the first machine). Its ECO stage and sign-off have not run
(`runs/r4_closure.rst`).

![Placement of run r4 by RTL unit, with the ten SRAM macros and the pins](runs/r4_placement.png)

The picture is the placed block of run r4 (`make records`): 276.0 x 173.3 um,
the eight reference banks along the north edge in four facing pairs, the two
vector macros on the south edge, each standard cell coloured by the RTL unit
that it belongs to. The run records `runs/r4_closure.rst` and
`runs/r3_closure.rst` also show the global-route congestion, the router's
first-iteration violations and, for r3, the IR drop of each rail.

## RTL freeze

The RTL is frozen at commit fdbb148, the last one that changed `rtl/` or
`design.json`. From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. None has been needed: the
registers that the sign-off `rtl` check of run r2 found merged are now kept
by synthesis (commit 4b132b6). The outline is fixed at the die of run r2
(276.048 x 173.340 um), which the locked limits hold as a goal.

## Targets and results

Each figure names the commit and the run that made it (runs/README.rst).
Run r3's figures come from the sign-off command on its extracted routed
block before the ECO stage (`build/r3pre`, stages of commit 66af5d7), and
its insertion, margin and RC figures from the project's own checks on the
same database. Run r4 (stages of commit 003d1eb) is routed, and its figures
are the flow's own: stage reports, and OpenRCX extraction of the routed
block before ECO repair, in func mode. Where a row names r4, the sign-off
command has not yet judged it. Run r2 figures are kept where no later run
measured again. Nothing here is signed off.

| Target (requirements) | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained workload | 20.0 cycles/block or fewer | 16.35 cycles/block | facc163, CI run; same in r3's sign-off bench | met in simulation |
| Block time with a left predictor on every block | 16 cycles | 16 cycles at `NUM_PRED` 2, 3, 4 | 45bde7d, `make bench`, `make bench-np` | met in simulation |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | sign-off bench (16 items), coverage and mutants pass; 28 of 30 and 17 of 20 mutants caught | c65778a, run r3 | met |
| Size | the plan's estimate, corrected to the measured size of about 81,500 cells; 100,000 in the limits | 82,177 cells (77,355 logic), 16,887 flip-flops, 10 macros at `NUM_PRED` 3 (r3: 82,121, sign-off `size` passed) | a89e1e8, run r4 | met |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | r4: +16.8 ps on the flow's extraction of the routed block, before ECO repair; r3: -32.6 ps on 6 endpoints (sign-off, before its ECO stage) | 003d1eb, run r4 | open until signed off |
| Fabric clock | 400 MHz, 75 ps and 10 ps uncertainty | WNS +326.5 ps at SS, extracted (flow report) | 66af5d7, run r3 | met |
| Hold | every mode, every corner | r4: -8.0 ps at FF in func mode on the flow's extraction before ECO repair, 191 endpoints under the 2 ps route margin; r3 (sign-off): -5.1 ps on 46 endpoints, scan_out[15] -7.6 ps in shift mode, which the constraints of d76af60 time at +86.7 ps on r3's block | 003d1eb, run r4 | open |
| Port budgets | block and side 400 ps, reference 550, output 450, AHB 1.25 ns | sign-off sdc, constrained and exceptions pass; the port registers' clock spread is 51.3 ps at FF against 50 | facc163, run r3 | open: spread at FF |
| Outline | 1.6:1 at 52% starting utilization, fixed at RTL freeze | die 276.048 x 173.340 um (locked goal), 52.35% at the start, 57.70% routed | c04722c, run r3 | met |
| Pin edges | blocks west, output east, reference and AHB north | floorplan check passes | facc163, CI run | met |
| SLVT share | 25% of instances or fewer | 5.84% | 66af5d7, run r3 | met |
| Scan | 16 balanced chains, clock gating throughout | 16 chains of 1,058 or 1,059 cells, the lockup latch among them; shift simulation on the final netlist passes | 66af5d7, run r3 | met |
| Core insertion delay | 350 ps or less, macro clock pins included | r3: 345.8 ps at SS, 286.7 at TT, 258.9 at FF (SRAM pins 337.4 at SS), extracted; r4 tree-stage estimate 337.9 ps at SS, 235.7 at FF, skew at FF 48.8 ps against r3's 61.4 | 003d1eb, runs r3 and r4 | met in r3; the 10 ps reserve is not shown |
| Static IR drop | 3% per rail or less | VDD 1.13%, VSS 1.38% (3.77% and 2.38% in r2 with the bumps off centre) | 7fea2ed, run r3 | met |
| RC correlation | path delay within +/-5%, mean within 2% | worst 18.47%, 33 of 1,000 paths outside; mean -0.11% (on r2, where the table was fitted: +4.67%, 0 outside); a fit over r2 and r3 leaves 21 outside on r3 in-sample (flow document, section 5) | 35c4336, run r3 | open: the estimate cannot follow those nets |
| Stage margins | post-CTS slack less its margin never more optimistic than extracted, and within 30 ps | r3: setup 34.3 ps, hold 0.8 ps more optimistic; margins reset from r2 and r3 in d76af60, r4 not yet judged | d76af60, run r3 | open |
| DRC, LVS, antennas | no error | sign-off drc and lvs pass, routing passes; antenna n/a (the kit has no antenna rules) | 66af5d7, run r3 | met |
| Four-state reset | no control output unknown after reset | passes on RTL and the final netlist | 66af5d7, run r3 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the block before its ECO stage: 23 checks pass; slack, clocks and structure are open; rtl, ir and electrical failed only on pending rows of r2 that nothing fails any more, rebuilt on r2's committed views and record on r2's recorded figures, each renewed with this commit | facc163, run r3 | open |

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
from floorplan to GDS and hand-off views. Synthesis keeps every RTL register,
so the sign-off `rtl` check passes. The shift constraints except exactly the
fabric-to-core hold checks that cannot capture, with a netlist proof
(`make shift-proof`). The grid meets the IR limit on both rails. The scan
enable reaches the clock gates through a planned buffer level, and the slew
limit is met. Every review finding with a probe is planted by the sign-off
`faults` check and caught (18 of 18). CI runs the bench, the function checks,
global placement with `signoff --early`, the floorplan check and the
four-state reset simulation.

Open, each with its figure in `signoff/pending` (run r3): setup at SS
(-32.6 ps) and hold at FF (-5.1 ps) of r3's routed block; `scan_out[15]`'s
output hold in shift mode (-7.6 ps); the port registers' clock spread at FF
(51.3 ps against 50); four unread inputs that registers kept by synthesis
read. Run r4 carries a fix for each: hold repair keeps the stage's setup
margin, the margins come from r2 and r3, `scan_out[15]` counts from the
fabric clock, far clock leaves get a buffer of their own (spread at FF
48.8 ps on the tree's estimate), and synthesis drops dead registers. r4 is
routed with no violation and meets setup on the flow's extraction, but its
ECO stage did not finish: its router went over the whole block again and
left 5,185 violations after its first iteration with 198 new cells, and
5,423 with 13. The ECO stage therefore keeps threshold-voltage swaps only
(buffer repair is off unless `ECO_BUFFERS=1`), so a slew miss on a routed
wire goes to sign-off as it is: one 64-load net reached 347 ps at its far
loads against 320 on r4's first build. The rebuild of r4 on a new machine
is routed and has not yet run its ECO stage. Of the own checks, the RC table misses on r3
(worst path 18.5%, 33 outside), and no per-layer table fitted on both runs
meets the target; both stage margins were optimistic in r3. The router's
first iteration still leaves about 33,700 violations, 44% of the M2 ones on
AO221 cells, and routing takes 2 h 40 min at twelve threads on the first
machine of run r4 and 5 h 02 min on its second. Clock insertion is under 350 ps
without the 10 ps reserve.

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
The hand-off views and the integration notes give the figures of run r3's
block before its ECO stage, and the integration notes still quote run r2 in
places.

## Documents

- `doc/spec.rst`: the block specification (function, pipeline, memories,
  frames, resets, size, floorplan and clocking).
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: the review record, with the test or run that
  covers each finding.
- `doc/verification.rst`: the test plan of the twelve bench runs.
- `doc/integration.rst`: integration notes (pins, clocks, resets, port
  timing, power, bumps, scan and the parameter-set protocol).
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

It runs `make bench`, `signoff run signoff/frevo_tnr.toml --only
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
| `make eco` | Last setup, hold, slew and capacitance repair on extracted parasitics, then incremental route (12 threads for the router; run it alone) |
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
input and expect their check to fail. `make signoff BUILD=...` judges the
build folder given, which the sign-off configuration takes as a variable.

The block's own values (top, outline, macro and pin placement, grid
straps, test ports, constraints, margins and sign-off configuration) stand
in `blocks/frevo_tnr.mk` and its floorplan hook, and the stage scripts in
`flow/` read them from make. Another ASAP7 block supplies a settings file of
its own and names it as `BLOCK`.

`build/` holds every result. Stages are redone when the content of their
inputs changes. On a clean checkout `.ci/run` took 379 s at commit facc163
(function checks and the flow side by side). In run r3 the flow took about
3 h 20 min from an empty build folder to the routed block, 2 h 44 min of it
in detailed routing, and the sign-off command 36 minutes at ten jobs.
