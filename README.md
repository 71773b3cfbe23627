# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

![Routed layout, 4,703 x 945 um](runs/routed_481fe5f.png)

*Routed layout of the frozen RTL (runs/route_freeze.rst): hit memories and
neighbour tables along the north edge, pixel buffers and segment stores
along the south edge, the logic in the corridor between them.*

## Targets and results

Layout and timing figures come from the sign-off command run on the frozen
RTL's routed database before its ECO stage (runs/route_freeze.rst), routed
with the flow of commit 0eed2eb, unless a row names another run. Bench,
cell and utilisation figures come from the frozen RTL (runs/rtl_freeze.rst).
Each row names the run that gave it.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | setup WNS -0.675 ns, 33 endpoints failing, TNS -4.21 ns (func mode) | runs/route_freeze.rst |
| Hold, every corner                        | met                    | fast corner -0.205 ns on 145 endpoints (register-port inputs), slow corner -0.046 ns on one SRAM data pin | runs/route_freeze.rst |
| Cycles per full-occupancy event           | at most 1,400          | 837                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 10,044 (12 lanes)                | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,084 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 61,823 after synthesis (buffers and ties aside) | synthesis report, runs/rtl_freeze.rst |
| Utilisation                               | 48% at the start       | 48.0% at the floorplan, 48.1% at the start of placement | `make check-floorplan`, runs/rtl_freeze.rst |
| CA update loop, slow with OCV             | one cycle              | slack +0.109 ns at placement, -0.039 ns routed (13 state endpoints) | runs/rtl_freeze.rst, runs/route_freeze.rst |
| Updater fence                             | 55% with padding       | 585.6 x 359.1 um at 55.0%        | runs/placement.rst |
| Clock trees                               | port registers within 3% or 500 ps of the mean arrival; clock pin slew 150 ps at typical; fanout 8 | met (every item of the sign-off clocks check) | runs/route_freeze.rst |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 13,523 flops, 1,631 or 1,632 a chain, 468 on clk_reg (first routed database) | runs/signoff.rst, runs/own_checks.rst |
| Global routing                            | no overflow            | none after 131 extra iterations (Metal2 48.2%, Metal3 52.0% of derated capacity) | runs/route_freeze.rst |
| Detailed routing, antennas                | clean                  | no router violation; sign-off routing and antenna checks pass (106 diodes) | runs/route_freeze.rst |
| Electrical rules                          | Liberty limits, fanout 8 | fanout met; 11 SRAM read data pins over 64 fF (88.5 fF worst); 20 cloned clock gates' scan-enable pins over the slew limit | runs/route_freeze.rst |
| DRC, LVS                                  | clean                  | first routed database: LVS passes; density fails on Metal5 and TopMetal2 (runs/signoff.rst); not finished on the frozen RTL's GDS | runs/signoff.rst |
| Static IR drop                            | 2% a rail              | 0.14% on VDD, 0.16% on VSS on the first routed database | runs/signoff.rst |

## Status

The design is not signed off. The RTL is frozen (runs/rtl_freeze.rst), and
the outline is set from it at 48% utilisation (core 4,693.44 x 937.44 um).
The frozen RTL has been placed, taken through the clock tree, routed
globally and in detail with no router violation and clean antennas, and
streamed to a filled GDS (runs/route_freeze.rst). The sign-off command's
timing, layout and electrical checks ran on that database before its ECO
stage: setup misses by 0.675 ns on 33 endpoints, hold by 0.205 ns at the
fast corner, and eleven SRAM read data pins carry more than 64 fF; clocks,
fanout, placement, routing, antennas, grid, corners and parasitics pass. The ECO
stage, whose extraction gives sign-off's slack exactly, repairs the hold
misses and sizes the setup paths; it has not yet written a database that
sign-off has judged.

A second review of the plan gave six cases (doc/design_review.rst,
findings 11 to 16). The frozen RTL already handles every one of them, as
directed tests show (runs/review_cases.rst), so the RTL stayed as it was.

The figures in this file come from commit 0100fd6 and its parent commits,
on the database routed with the flow of commit 0eed2eb. CI runs the flow
through placement, and a clean run of it passed on commit d6139f7 in 54
minutes (runs/runs.csv, row ``ci``).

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
- The flow from placement to GDS on the frozen RTL: clock tree with each
  SRAM clocked ahead of its capture registers, clock leaves split to the
  fanout limit and kept near their sinks, 0.4 ns of setup margin in every
  repair, global routing with no overflow, detailed routing with no
  violation and antenna repair, fill and GDS (runs/route_freeze.rst).
- Clock trees: every item of the sign-off clocks check passes on the
  frozen RTL's routed database, clock pin slew and fanout included.
- Density fill drawn into the GDS by flow/fill.py: Activ and Metal1 to
  Metal4 and TopMetal1 meet the kit's density rules on the first routed
  database's GDS (runs/fill.rst).
- The hand-off views (`make views`): LEF, Liberty at the slow and fast
  corners, GDS, netlist, SPEF and SDC.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst): the four-state reset simulation, the scan shift
  simulation and the clock report passed on the first routed database.

Open:
- Setup in func mode at the slow corner: -0.675 ns on 33 endpoints, the
  worst the hit loader's sector counts and second entries of layer 2
  (fed from ``link_pair_read``), then 13 endpoints of the CA loop at up to
  -0.039 ns. The ECO stage's sizing has not been signed off.
- Hold: -0.205 ns at the fast corner on 145 endpoints, mostly register-port
  inputs, and -0.046 ns at the slow corner into one SRAM data pin. The ECO
  stage repairs them to +0.050 ns at its estimate, not yet signed off.
- SRAM read data pins over 64 fF (eleven, 88.5 fF worst): the read capture
  registers are placed towards their loads instead of at the macro, and
  the SRAM clock buffer is fed a fixed number of tree stages above the
  capture leaf.
- Scan-enable pins of 20 clock gates cloned after placement exceed the slew
  limit (3.75 ns against 2.51 ns), since their net is not repaired again.
- DRC and LVS have not finished on the frozen RTL's GDS. Metal5 density
  (M5.j, 22 M5Fil.h windows) fails on the first routed database: no fill
  shape fits between the reserved tracks (0.64 um left, 1.0 um needed), so
  it needs more drawn Metal5 straps or the chip's lines. TopMetal2 is left
  to the chip's grid, so its density can only be met at the chip level.
- The routed-database rule check fails: the detailed router lays trunk
  wires below Metal5 inside the Metal5 guides, and antenna diodes stand
  against padded cells.
- `make signoff` has not been run from a clean checkout.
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
