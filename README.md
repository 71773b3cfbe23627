# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

![Routed layout, 4,703 x 945 um](runs/routed_671b51f.png)

*Routed layout after the ECO stage, made by the flow of commit 671b51f
(runs/route_repair.rst): hit memories and neighbour tables along the north
edge, pixel buffers and segment stores along the south edge, the logic in
the corridor between them.*

## Targets and results

Layout and timing figures come from the sign-off command run on the
database that the flow of commit 671b51f built from an empty build folder,
ECO stage included (runs/route_repair.rst), unless a row names another run.
Bench, cell and utilisation figures come from the same run or from the
frozen RTL (runs/rtl_freeze.rst). Each row names the run that gave it.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | setup WNS -0.256 ns, 65 endpoints failing, TNS -7.62 ns (func mode) | runs/route_repair.rst |
| Hold, every corner                        | met                    | fast corner -0.020 ns on one endpoint; slow corner met | runs/route_repair.rst |
| Cycles per full-occupancy event           | at most 1,400          | 837                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 10,044 (12 lanes)                | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,084 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 61,823 after synthesis (buffers and ties aside) | synthesis report, runs/rtl_freeze.rst |
| Utilisation                               | 48% at the start       | 48.1% at the start of placement, 58.7% at the end | `make check-floorplan`, `make report-clocks` |
| CA update loop, slow with OCV             | one cycle              | slack +0.104 ns at placement; the worst setup endpoints after routing (-0.256 ns) | runs/route_repair.rst |
| Updater fence                             | 55% with padding       | 585.6 x 359.1 um at 55.0%        | runs/placement.rst |
| Clock trees                               | port registers within 3% or 500 ps of the mean arrival; clock pin slew 150 ps at typical; fanout 8 | one register clock pin at 218 ps; every other item of the sign-off clocks check passes | runs/route_repair.rst |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 14,953 flops, 1,810 or 1,811 a chain, 468 on clk_reg; every chain shifts | `make check-floorplan`, `make scan-shift` |
| Global routing                            | no overflow            | none after 186 extra iterations (Metal2 51.1%, Metal3 54.8% of derated capacity) | runs/route_repair.rst |
| Detailed routing, antennas                | clean                  | no router violation; sign-off routing and antenna checks pass | runs/route_repair.rst |
| Electrical rules                          | Liberty limits, fanout 8 | fanout met; 10 SRAM read data pins over 64 fF (76.3 fF worst); 2 SRAM data input pins over the slew limit | runs/route_repair.rst |
| DRC, LVS                                  | clean                  | LVS passes (11 items, the SRAMs as the kit's black boxes); DRC not run on this GDS (the deck takes over two hours); density fails on Metal5 and TopMetal2 on the first routed database (runs/signoff.rst) | runs/route_repair.rst, runs/signoff.rst |
| Static IR drop                            | 2% a rail              | 0.12% on VDD, 0.14% on VSS, fed over the TopMetal1 pins | runs/route_repair.rst |

## Status

The design is not signed off. The RTL is frozen (runs/rtl_freeze.rst); it
was since written in a form that Icarus elaborates, proven equal to the
frozen RTL module by module (runs/own_checks.rst section 3). The outline is
set from it at 48% utilisation (core 4,693.44 x 937.44 um).

The flow of commit 671b51f ran from an empty build folder to the hand-off
views on 12 threads in about 3 h 45 min of stage time (runs/route_repair.rst): timing
repair on the global routes, detailed routing with no violation in 50
minutes, antenna diodes, and the ECO stage's repair of slew, capacitance,
hold and setup on extracted wires. Sign-off on its database: setup misses
by 0.256 ns on 65 endpoints (against 0.675 ns on 33 on the previous
routing), hold by 0.020 ns on one endpoint, ten SRAM read data pins carry up
to 76.3 fF, two SRAM data inputs and one register clock pin exceed their
slew limits; the function, logic, placement, routing, antenna, grid,
power, IR, corners, parasitics, constraint and LVS checks pass. The
verdict of that run was SIGNOFF FAIL, on the clock pin, which had no pending
row when it started; with the row, the clocks check alone reads OPEN
(runs/route_repair.rst section 6). runs/signoff.csv holds the run's
figures (`--record`).

A second review of the plan gave six cases (doc/design_review.rst,
findings 11 to 16). The frozen RTL already handles every one of them, as
directed tests show (runs/review_cases.rst), so the RTL stayed as it was.

The figures in this file come from commit 671b51f and its parent commits.
CI runs the flow through placement, and a clean run of it passed on commit
6344195 in 37 minutes (runs/runs.csv, last row ``ci``).

Closed:
- The specification (doc/spec.rst), the interface (doc/interface.rst), the
  design review (doc/design_review.rst, sixteen findings with their tests)
  and the integration notes.
- Full RTL of every unit with all ten macros at `LANES` = 12, frozen; the
  reference model, the testbench with 12 runs, the unit testbenches, and
  the test cases with their generators. `signoff run --only
  lock,design,bench,coverage,mutants` passes, coverage included, in CI.
  Five mutants survive, each judged in runs/mutants.rst.
- The flow through placement at both corners, with scan, clock gates, the
  floorplan, pins, keep-outs, padding, reserved tracks, the grid and the
  updater fence at 55%. The floorplan check and `signoff run --early` pass
  on the placed database in CI.
- The flow from placement to the hand-off views, run whole from an empty
  build folder: clock tree with each SRAM clocked ahead of its capture
  registers, timing repair on the global routes, detailed routing with no
  violation, antenna repair, the ECO stage, fill, GDS and views
  (runs/route_repair.rst).
- Density fill drawn into the GDS by flow/fill.py: Activ and Metal1 to
  Metal4 and TopMetal1 meet the kit's density rules on the first routed
  database's GDS (runs/fill.rst).
- The hand-off views (`make views`): LEF, Liberty at the slow and fast
  corners, GDS, netlist, SPEF and SDC.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst). On this run's database the four-state reset
  simulation (now in CI), the scan shift simulation and the clock report
  pass.

Open:
- Setup in func mode at the slow corner: -0.256 ns on 65 endpoints, the
  worst in the CA loop. The routed database read -0.160 ns before the ECO
  stage, whose reroute of 2,094 nets lost the +0.080 ns of its estimate; a
  second ECO round on the routed database has not been run.
- Hold: -0.020 ns at the fast corner on one endpoint.
- SRAM read data pins over 64 fF (ten, 76.3 fF worst): the read capture
  registers are placed towards their loads instead of at the macro. Two
  SRAM data input pins exceed the slew limit (0.702 ns against 0.595 ns).
- One register clock pin at 218 ps against 150 ps at the typical corner.
- DRC has not been run on this GDS. Metal5 density (M5.j, 22 M5Fil.h
  windows) fails on the first routed database: no fill shape fits between
  the reserved tracks (0.64 um left, 1.0 um needed), so it needs more drawn
  Metal5 straps or the chip's lines. TopMetal2 is left to the chip's grid,
  so its density can only be met at the chip level.
- The routed-database rule check fails: the detailed router lays trunk
  wires below Metal5 inside the Metal5 guides (1,896 trunk nets), and
  antenna diodes stand against padded cells.
- `make signoff` has not been run as one command from a clean checkout; its
  parts ran in this run (the flow from an empty build, then the sign-off
  command and the own checks).
- The clock tree is the tree builder's H-tree with its buffers spaced for
  the Metal5 and TopMetal1 trunk, not yet the designed spine and ribs of the
  specification (section 9).
- The design holds about 1.9 times the planned 32,000 cells (61,823 after
  synthesis, buffers and ties aside), so the core is 4.40 mm2 instead of
  the plan's 2.75 mm2.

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
| `make ci`               | The test command: the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks, the four-state reset simulation, the flow through placement, the floorplan check, and `signoff run --early` on the placed database |
| `make place`            | Synthesis, floorplan, grid, scan and placement                  |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | Clock tree, global and detailed routing, the ECO on the routed database, fill, final report and GDS |
| `make views`            | Hand-off views: LEF, Liberty at each corner, GDS, netlist, SPEF and SDC under build/views |
| `make signoff`          | Everything above, then `signoff run signoff/gemfish_roi.toml` and the project's own checks (not yet run from a clean checkout) |
| `make unit`             | The unit testbenches (scripts/unit_tests.sh)                    |
| `make check-floorplan`  | Holds the placed design to the floorplan and scan targets      |
| `make early`            | `signoff run --early` on the placed database                   |
| `make model-test`       | Checks of the reference model                                   |
| `make cases-check`      | Regenerates the test cases into a scratch folder and fails if the committed ones differ |
| `make own-checks`       | The project's own checks (reset and scan simulations, routed rules, clock report, rails under reserved tracks) |
| `scripts/rtl_equiv.sh REV MODULE...` | Proves RTL modules of the working tree equal to those of git revision REV, for rewrites that keep the function |
