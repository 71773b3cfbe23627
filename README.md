# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

![Placed layout, 4,553 x 915 um](runs/placed_da78a52.png)

*Placement at commit da78a52 (runs/placement.rst): hit memories and
neighbour tables along the north edge, pixel buffers and segment stores
along the south edge, the updater's fence at the east end of the corridor.*

## Targets and results

Flow figures come from placement at commit da78a52, the clock tree at
commit 4363996 and global routing at commit 2ceeecc; bench figures from
commit 7fa64ec. Each names the run that gave it. No detailed-routed or
extracted figure exists yet, so none of these is a sign-off figure.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | WNS -0.048 ns at placement, -0.22 ns at global route (flow estimates) | runs/placement.rst, runs/routing.rst |
| Hold, both corners                        | met                    | +0.08 ns at global route (flow estimate) | runs/routing.rst |
| Cycles per full-occupancy event           | at most 1,400          | 830                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 9,960 (12 lanes)                 | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,060 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 59,111 after synthesis (buffers and ties aside), 80,292 placed | `signoff --only size`, runs/placement.rst |
| Starting utilisation                      | 48%                    | 48.8% without flow buffers, 51.5% placed | runs/placement.rst |
| CA update loop, slow with OCV             | one cycle              | 5.74 ns, slack +0.76 ns at placement | runs/placement.rst |
| Updater fence                             | 55% with padding       | 585.6 x 359.1 um at 55.0%        | runs/placement.rst |
| clk_core clock tree, slow                 | port registers within 0.3 ns of the mean arrival | 2.89 to 3.72 ns insertion, 0.83 ns skew over all registers; port registers not measured yet | runs/clock_tree.rst |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 13,523 flops, 1,631 or 1,632 a chain, 468 on clk_reg; shift simulation passes on the placed database of 4cb6a4e | runs/placement.rst, runs/own_checks.rst |
| Global routing                            | no overflow            | none (Metal2 49%, Metal3 53% of derated capacity) | runs/routing.rst |
| Detailed routing, DRC, LVS, antennas      | clean                  | the router reached 0 violations in 99 min; the antenna repair after it could not place its diodes, so no routed database exists | runs/routing.rst |
| Static IR drop                            | 2% a rail              | not run yet                      | |

## Status

The design is not signed off. The flow runs through placement in CI. The
clock tree and global routing have run on the full design, and the first
detailed routing reached no violations, but its antenna repair found no
free site for its diodes among the filler cells placed before routing, so
the stage wrote no database. No ECO, GDS or full sign-off run exists.

Closed:
- The specification (doc/spec.rst), the interface (doc/interface.rst), the
  design review table (doc/design_review.rst) and the integration notes.
- Full RTL of every unit with all ten macros at `LANES` = 12, the reference
  model, the testbench with 12 runs, the unit testbenches, and the test
  cases with their generators. `signoff run --only
  lock,design,bench,coverage,mutants` passes, coverage included, in CI.
- The flow through placement at both corners, with scan, clock gates, the
  floorplan, pins, keep-outs, padding, reserved tracks, the grid and the
  updater fence at 55%; setup at placement meets the target of -0.36 ns.
  The floorplan check passes, and `signoff run --early` passes on the placed
  database.
- On the clock-tree database, signoff's crossings, structure, equiv and
  gatesim checks pass.
- The project's own checks: the four-state reset simulation, the scan shift
  simulation, the rule check on the routed database and the clock report.

Open:
- Detailed routing, the ECO stage, fill, GDS, the hand-off views, `make
  signoff` and the full sign-off run have not completed. Filler cells now
  go in after routing, which the next run must confirm (runs/routing.rst).
- signoff's rtl check failed on the clock-tree database because synthesis
  merged array ports into words and named registers by word. Synthesis now
  maps arrays one register per element (commit 447b609); the check passed
  on a synthesis with that change, and the layout has not been rebuilt
  from it.
- The clock tree is the tree builder's H-tree with its buffers spaced for
  the Metal5 and TopMetal1 trunk, not yet the designed spine and ribs of the
  specification (section 9), and its clock gates are clustered over up to
  1.6 mm.
- A few signal nets have global-route guides on TopMetal1.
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
| `make ci`               | The test command: the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, and `signoff run --early` on the placed database |
| `make place`            | Synthesis, floorplan, grid, scan and placement                  |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | Clock tree, global and detailed routing, the ECO on the routed database, fill, final report and GDS. The clock tree and global routing have run; the rest has not completed yet |
| `make views`            | Hand-off views: LEF, Liberty at each corner, GDS, netlist, SPEF and SDC under build/views (not run yet) |
| `make signoff`          | Everything above, then `signoff run signoff/gemfish_roi.toml` and the project's own checks (not run yet) |
| `make unit`             | The unit testbenches (scripts/unit_tests.sh)                    |
| `make check-floorplan`  | Holds the placed design to the floorplan and scan targets      |
| `make early`            | `signoff run --early` on the placed database                   |
| `make model-test`       | Checks of the reference model                                   |
| `make cases-check`      | Regenerates the test cases into a scratch folder and fails if the committed ones differ |
| `make own-checks`       | The project's own checks (reset and scan simulations, routed rules, clock report); fails until a routed database exists |
