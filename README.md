# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

![Placed trial layout, 4,553 x 915 um](runs/placed_trial.png)

*Trial placement of commit 1bf0b8e (runs/trial_placement.rst): hit memories
and neighbour tables along the north edge, pixel buffers and segment stores
along the south edge, the updater's region at the east end of the corridor.*

## Targets and results

The figures below were measured at commit 1bf0b8e (flow) and 896e940
(bench); each names the run that gave it. Flow figures are from placement,
before the clock tree and routing, so they are not sign-off figures.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | WNS -1.333 ns at placement       | runs/trial_placement.rst |
| Register clock                            | 25 ns                  | worst slack +2.46 ns at placement | runs/trial_placement.rst |
| Cycles per full-occupancy event           | at most 1,400          | 830                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 9,960 (12 lanes)                 | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,060 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, ceiling 64,000 | 57,929 after synthesis, 77,030 placed with ties and repair | runs/first_synthesis.rst |
| Starting utilisation                      | 48%                    | 48.3% at global placement, 50.5% after repair | runs/trial_placement.rst |
| CA update loop, slow with OCV             | one cycle              | 5.25 ns, slack +1.25 ns          | runs/trial_placement.rst |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 13,449 flops, 1,622 or 1,623 a chain, 468 on clk_reg | runs/trial_placement.rst |
| Padding, reserved Metal5 tracks, TopMetal2 | clean                 | clean at placement               | `make check-floorplan` |
| Static IR drop                            | 2% a rail              | not run yet                      | |
| DRC, LVS, antennas                        | clean                  | not run yet                      | |

## Status

The design is not signed off. The figures above come from commit 1bf0b8e
for the flow and 896e940 for the bench.

Closed:
- The specification (doc/spec.rst), the interface (doc/interface.rst), the
  design review table (doc/design_review.rst) and the integration notes.
- Full RTL of every unit with all ten macros at `LANES` = 12, the reference
  model, the testbench with 12 runs, and the test cases with their generator.
  `signoff run --only lock,design,bench,coverage,mutants` passes.
- The flow through global placement at both corners, with scan, clock gates,
  the floorplan, pins, keep-outs, padding, reserved tracks and the grid, and
  the floorplan check; `signoff run --early` passes on the placed database.
- The project's own checks: the four-state reset simulation, the scan shift
  simulation, the rule check on the routed database and the clock report.

Open:
- Placed setup timing misses the target of -0.36 ns by one path family in
  the hit loader (-1.333 ns); all other paths are within -0.13 ns.
- Clock tree, routing, GDS, the ECO stage, the hand-off views and the full
  sign-off run have not been run. `make signoff` does not exist yet.
- The design holds about 1.8 times the planned 32,000 cells, so the outline
  is 4.12 mm2 of core instead of the plan's 2.75 mm2.
- RTL freeze has not been declared.

## Layout of the repository

| Folder       | Contents                                                        |
|--------------|-----------------------------------------------------------------|
| `rtl/`       | SystemVerilog RTL, one module per file                          |
| `tb/`        | Top-level testbench; `tb/unit/` holds the unit testbenches      |
| `model/`     | Reference model of the whole block (Python)                     |
| `tests/`     | Test cases and their generator                                  |
| `flow/`      | OpenROAD-flow-scripts settings, Tcl hooks, constraints, pin order |
| `scripts/`   | The project's own checks                                        |
| `signoff/`   | Sign-off configuration, locked limits and open items            |
| `doc/`       | Specification, interface, design review, integration notes     |
| `runs/`      | Table of runs, run records, layout pictures, report excerpts    |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3 runs the reference model and the case generator.

## Commands

| Command                 | What it does                                                  |
|-------------------------|---------------------------------------------------------------|
| `make ci`               | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan check, and `signoff run --early` on the placed database |
| `make place`            | Synthesis, floorplan, grid, scan and global placement          |
| `make check-floorplan`  | Holds the placed design to the floorplan and scan targets      |
| `make early`            | `signoff run --early` on the placed database                   |
| `make model-test`       | Checks of the reference model                                   |
| `make cases-check`      | Regenerates the test cases into a scratch folder and fails if the committed ones differ |
| `make own-checks`       | The project's own checks (reset and scan simulations, routed rules, clock report); fails until a routed database exists |
