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
reference model, the full RTL and its testbench, the constraints and the
whole flow to GDS. The routed block of run r2 has no DRC, LVS or antenna
fault in the sign-off run, but misses setup by 6.8 ps on six endpoints, hold
in shift mode, a slew limit on clock gate enables, the VSS drop limit and the
register match between RTL and netlist; each stands in `signoff/pending`.

![Routed layout of run r2: M4 red, M5 green, M6 blue, M7 yellow](runs/r2_routed.png)

The picture is the routed block of run r2 (commit ddf1168), drawn from its
GDS with M4 to M7 only: 276.0 x 173.3 um, the eight reference banks along the
north edge, the two vector macros on the south edge, M7 grid straps at
10.8 um. The placed layout of run p2 is `runs/layout.png`.

## RTL freeze

The RTL is frozen at commit fdbb148, the last one that changed `rtl/` or
`design.json`, and run r2 was built from it. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The first such change is called for already: the sign-off `rtl`
check of run r2 finds registers that synthesis merged (see below).

## Targets and results

Each figure names the commit and the run that made it (runs/README.rst).
Run r2 is the first routed block: its timing, clock, IR and layout figures
come from the sign-off command on the extracted database (`make signoff`),
and the insertion, margin and RC figures from the project's own checks in
the same target, on the same database. Nothing here is signed off.

| Target (requirements) | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained workload | 20.0 cycles/block or fewer | 16.35 cycles/block | ddf1168, run r2 | met in simulation |
| Block time with a left predictor on every block | 16 cycles | 16 cycles at `NUM_PRED` 2, 3, 4 | 45bde7d, `make bench`, `make bench-np` | met in simulation |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | sign-off bench, coverage and mutants pass; 99.8% lines, 98.6% branches, 27 of 30 and 17 of 20 at a029320 | ddf1168, run r2 | met |
| Size | about 50,000 cells, ten SRAM macros | 81,489 cells (76,701 logic), 10 macros at `NUM_PRED` 3 | fdbb148, run s1; same in r2 | open: 1.6 times the target |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | WNS -6.8 ps on 6 of 35,736 endpoints, extracted | ddf1168, run r2 | open: no repair after routing |
| Fabric clock | 400 MHz, 75 ps and 10 ps uncertainty | WNS +317.8 ps at SS, extracted (flow report) | ddf1168, run r2 | met |
| Hold | every mode, every corner | functional mode met at SS, TT, FF; shift mode -153 ps on 443 endpoints | ddf1168, run r2 | open: shift mode |
| Port budgets | block and side 400 ps, reference 550, output 450, AHB 1.25 ns | sign-off sdc, constrained, exceptions and clocks pass | ddf1168, run r2 | met |
| Outline | 1.6:1 at 52% starting utilization | 276.0 x 173.3 um die, 52.13% at the start, 59.82% routed | ddf1168, run r2 | met |
| Pin edges | blocks west, output east, reference and AHB north | floorplan check passes | ddf1168, CI run | met |
| SLVT share | 25% of instances or fewer | 4.94% | ddf1168, run r2 | met |
| Scan | 16 balanced chains, clock gating throughout | 16 chains of 1,049 or 1,050 flops, one lockup latch; shift simulation passes on the final netlist | ddf1168, run r2 | met |
| Core insertion delay | 350 ps or less, macro clock pins included | 339.0 ps at SS, 274.9 at TT, 243.9 at FF (SRAM pins 334.6 at SS), extracted | ddf1168, run r2 | met |
| Static IR drop | 3% per rail or less | VSS 3.11% by the north-west corner, VDD 2.57% at a vector SRAM, bumps centred on the core (3.77% and 2.38% before) | a46eae6, run r2 database, `signoff --only ir` | open: VSS |
| RC correlation | path delay within +/-5%, mean within 2% | worst 11.0%, 55 of 1,000 paths outside; mean -1.08% | ddf1168, run r2 | open: path error |
| Stage margins | post-CTS slack less its margin never more optimistic than extracted, and within 30 ps | setup 7.8 ps more optimistic; hold 26.1 ps less optimistic | ddf1168, run r2 | open: setup |
| DRC, LVS, antennas | no error | sign-off drc, lvs, routing pass; antenna n/a (the kit has no antenna rules), check_antennas finds none | ddf1168, run r2 | met |
| Four-state reset | no control output unknown after reset | passes on RTL and the final netlist | ddf1168, run r2 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; rtl, ir, slack and electrical open, each in `signoff/pending` | ddf1168, run r2 | open |

`NUM_PRED` is 3. At 2 the design comes nearest to 50,000 cells (67,720), but
the upper predictor, the only reader of the vector line buffer, is dropped,
and its two macros would hold data that nothing reads (runs/s1_trial_synthesis.rst).

### Closed and open

Closed: the specification and interface, the review record with a covering
test for each finding, the bit-exact reference model, the full RTL at full
size, the self-checking testbench with its twelve runs, coverage and mutants,
the constraints of both modes, the technology set-up, cell list, synthesis,
and every flow stage from floorplan to GDS. `make signoff` runs the sign-off
command and the project's own checks on the final views. The routed block
passes DRC, LVS, routing, grid, placement, equivalence, gate-level
simulation, crossings, structure and the clock checks, and meets the
insertion-delay limit at every corner. CI runs the function checks, global
placement with `signoff --early`, the floorplan check and the four-state
reset simulation.

Open, each with its figure in `signoff/pending`: setup at SS (-6.8 ps) and
hold in shift mode (-153 ps), because no repair has run after detailed
routing and the flow repairs hold in functional mode only; the slew limit on
clock gate enables; VSS drop (3.11%); the RTL-to-netlist register match,
which fails where synthesis merged equal registers; the RC correlation's
worst path (11.0%); the setup stage margin (7.8 ps). No ECO stage exists yet.
The design is 1.6 times the planned cell count. Known weaknesses: hold repair
after the tree puts a buffer on almost every scan link (16,748 in all)
because its 20 ps margin exceeds the slack that those links have; bit 14
of the status snapshot's 16-bit frame counter is reached only by
`make bench-counter` (about two minutes, outside CI), and bit 15 and the wrap
never; CI places without the timing-driven mode, so the
placement that CI checks is not the one that `make place` times; the
port-register spread is reported by the own checks for
information only, since the limits give it no bar of its own (the sign-off
`clocks` check judges it). Fault probes of the review findings (one fault
put back into a copy of the RTL for each finding) were caught by the named
runs, except the fill-arbitration change of DR-17, which is not visible at
the ports and rests on placed timing. The left-loop gap is checked in every
slot, back to back or not, by a check that `make bench` binds into the
scheduler; the sign-off bench must not reach inside the design and does not
hold it. Of the thirty drawn mutants, the sign-off check leaves two: a lost
reset of the vector buffer's read flag, which no input can show because the
synchronized core reset always lasts at least two clock edges and the flag
only matters in the first, and bit 14 of the frame counter, which the
counter run of `make bench-counter` kills.

## Documents

- `doc/spec.rst`: the block specification (function, pipeline, memories,
  frames, resets, size, floorplan and clocking).
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: the review record, with the test or run that
  covers each finding.
- `doc/verification.rst`: the test plan of the twelve bench runs.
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
| `make eco` | Last setup, hold, slew and capacitance repair on extracted parasitics, then incremental route (8 threads; run it alone) |
| `make finish` | Fill, final database, DEF, netlist, SPEF and GDS |
| `make signoff` | Everything above, then the sign-off command and the own checks |
| `make own-checks` | Insertion delay, port registers, SLVT share, RC correlation, stage margin, utilization |
| `make scan-sim` | Scan shift simulation through every chain (`SCAN_SIM_NETLIST`) |
| `make reset-x` | Four-state reset simulation (`RESET_X_NETLIST`) |

The failure tests `place-check-test`, `scan-sim-test`, `reset-x-test` and
`own-checks-test` each spoil an input and expect their check to fail.

`build/` holds every result. Stages are redone when the content of their
inputs changes. On a clean checkout `make ci` took 398 s at commit ddf1168
(function checks and the flow side by side). In run r2, `make finish` took
about 3 hours from an empty build folder, 2 h 24 min of it in detailed
routing, and the sign-off command 29 minutes.
