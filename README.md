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
reference model, the full RTL and its testbench, the constraints and the flow
through placement. Clock tree, routing, GDS and the full sign-off run are not
done yet.

![Placed layout of run p2: eight banks in four facing pairs along the north edge, the vector macros on the south edge](runs/layout.png)

The picture is the placed layout of run p2 (commit 5386854): 273.9 x 171.2 um
core, the eight reference banks along the north edge in four facing pairs
with their extractors and write registers in the channels, the two vector
macros on the south edge.

## Targets and results

Each figure names the commit and the run that made it (runs/README.rst).
Figures from placement are the flow's own estimates with placement
parasitics and ideal clocks; no figure comes from a routed or extracted
database yet, and nothing here is signed off.

| Target (requirements) | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained workload | 20.0 cycles/block or fewer | 16.35 cycles/block | a029320, CI run on a clean checkout | met in simulation |
| Block time with a left predictor on every block | 16 cycles | 16 cycles at `NUM_PRED` 2, 3, 4 | 45bde7d, `make bench`, `make bench-np` | met in simulation |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.8% lines, 98.6% branches; 27 of 30 and 17 of 20 | a029320, CI run on a clean checkout | met |
| Size | about 50,000 cells, ten SRAM macros | 81,489 cells (76,701 logic), 10 macros at `NUM_PRED` 3 | fdbb148, run s1 | open: 1.6 times the target |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps and hold 10 ps uncertainty | WNS +22.4 ps, TNS 0, placed | 5386854, run p2 | open: no routed timing |
| Fabric clock | 400 MHz, 75 ps and 10 ps uncertainty | WNS +255.8 ps, placed | 5386854, run p2 | open: no routed timing |
| Hold at FF | met | clk +15.0 ps at global route, 12,043 hold buffers | 94fa80a, run r1 | open: no routed timing |
| Port budgets | block and side 400 ps, reference 550, output 450, AHB 1.25 ns | constrained; `signoff --early` passes sdc, constrained, exceptions on 69,925 endpoints | a029320, CI run on a clean checkout | open: judged on the routed block |
| Outline | 1.6:1 at 52% starting utilization | 273.9 x 171.2 um, 52.13% | 5386854, run p2 | met at placement |
| Pin edges | blocks west, output east, reference and AHB north | floorplan check passes | 5386854, run p2 | met at placement |
| SLVT share | 25% of instances or fewer | 0.2% | 5386854, run p2 | met at placement |
| Scan | 16 balanced chains, clock gating throughout | 16 chains of 1,049 or 1,050 flops, one lockup latch; shift simulation passes on the stitched netlist | 94fa80a, run r1 | open: not simulated on a final netlist |
| Core insertion delay | 350 ps or less, macro clock pins included | 363.2 ps at SS, 258.4 ps at FF, placement parasitics | 94fa80a, run r1 | open: 13 ps over at SS |
| Static IR drop | 3% per rail or less | not analysed | | open |
| RC correlation | path delay within +/-5%, mean within 2% | not run | | open |
| Stage margins | post-CTS slack less its margin within 30 ps of extracted | margins in `flow/margins.tcl`; not checked | | open |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants pass; the rest needs a routed database (`signoff/pending`) | a029320, CI run | open |

`NUM_PRED` is 3. At 2 the design comes nearest to 50,000 cells (67,720), but
the upper predictor, the only reader of the vector line buffer, is dropped,
and its two macros would hold data that nothing reads (runs/s1_trial_synthesis.rst).

### Closed and open

Closed: the specification and interface, the review record with a covering
test for each finding, the bit-exact reference model, the full RTL at full
size, the self-checking testbench with its twelve runs, coverage and mutants,
the constraints of both modes, the technology set-up, cell list, synthesis,
floorplan, power grid, scan swap and placement stages, and CI through global
placement with `signoff --early` and the floorplan check.

Open: the design is 1.6 times the planned cell count; scan stitching, the
clock tree and global routing run (run r1, no overflow), but detailed routing
was stopped unfinished in its first iteration after 4.5 hours, so GDS and the
full sign-off run are not done, `make signoff` does not exist yet, and RTL
freeze is not declared; so timing, IR drop,
DRC, LVS, the RC correlation and the stage-margin check have no figure yet.
Every open sign-off item stands in `signoff/pending` with its reason. Known
weaknesses: the status snapshot's frame counter is 16 bits and its top bits
are never exercised by a test; CI places without the timing-driven mode, so
the placement that CI checks is not the one that `make place` times. Fault
probes of the review findings (one fault put back into a copy of the RTL for
each finding) were caught by the named runs, except the fill-arbitration
change of DR-17, which is not visible at the ports and rests on placed timing.
The RTL assertion on the left-loop gap checks back-to-back slots only; a loop
that stretches the slot is caught by the left-hazard run instead. Three of
the thirty drawn mutants survive: an inverted clock on one register-file
clock gate, a lost reset of the vector buffer's read flag, and bit 14 of the
frame counter.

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

It runs `signoff run signoff/frevo_tnr.toml --only lock,design,bench`, the
flow through global placement, `signoff run --early` on the placed database
and the project's floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | All twelve testbench runs under Verilator |
| `make bench-np` | The left-hazard run at `NUM_PRED` 2 and 4 |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model-check` | The reference model's own checks |
| `make synth` | Technology set-up, cell list and synthesis |
| `make place` | Floorplan, power grid, scan swap, global and detailed placement |
| `make place-check` | The floorplan check on the placed database |

`build/` holds every result. Stages are redone when the content of their
inputs changes. On a clean checkout `make ci` took 13 minutes at commit
a029320 (function checks and the flow side by side).
