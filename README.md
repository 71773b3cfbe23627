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

Layout figures come from the first full sign-off run (runs/signoff.rst), on
the database routed with the flow of commit 6f26838 (placement and
synthesis of commit 4cb6a4e, routing settings of commit fc767dc), without
the ECO stage. Bench figures come from the same run and equal those of
commit 7fa64ec. Each row names the run that gave it.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | setup WNS -1.326 ns, 210 endpoints failing (func mode); scan mode met | runs/signoff.rst |
| Hold, both corners                        | met                    | met in both modes at every corner | runs/signoff.rst |
| Cycles per full-occupancy event           | at most 1,400          | 830                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 9,960 (12 lanes)                 | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,060 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 59,111 after synthesis (buffers and ties aside), 80,292 placed | signoff `size`, runs/placement.rst |
| Utilisation                               | 48% at the start       | 48.8% at the floorplan, 59.8% routed (fillers aside) | `make report-clocks`, runs/signoff.rst |
| CA update loop, slow with OCV             | one cycle              | slack +0.76 ns at placement, -0.154 ns routed (4 endpoints) | runs/placement.rst, runs/signoff.rst |
| Updater fence                             | 55% with padding       | 585.6 x 359.1 um at 55.0%        | runs/placement.rst |
| Clock trees                               | port registers within 3% or 500 ps of the mean arrival; clock pin slew 150 ps at typical | port registers met; 11 clock pins over the slew limit (269 ps); clk_core slow 2.75 to 3.71 ns insertion | runs/signoff.rst, runs/clock_tree.rst |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 13,523 flops, 1,631 or 1,632 a chain, 468 on clk_reg; shift simulation passes on the final database | runs/signoff.rst, runs/own_checks.rst |
| Global routing                            | no overflow            | none (Metal2 49%, Metal3 53% of derated capacity) | runs/routing.rst |
| Detailed routing, antennas, LVS           | clean                  | router, opens, shorts and antennas clean; LVS passes | runs/routing.rst, runs/signoff.rst |
| DRC                                       | clean                  | density: 63 markers (Metal1 to Metal5 and Activ below 35% over the block, Metal2 to Metal5 below 25% in 800 um windows, TopMetal2 empty); every other rule set that finished found nothing; two had not finished at this commit | runs/signoff.rst |
| Electrical rules                          | Liberty limits, fanout 8 | SRAM pin slew (4 pins) and load (12 pins), 16 clock gate subtree roots with fanout 32 | runs/signoff.rst |
| Static IR drop                            | 2% a rail              | 0.14% on VDD, 0.16% on VSS, fed over the TopMetal1 pins | runs/signoff.rst |

## Status

The design is not signed off. The first full pass has run: the full design
went through scan, clock tree, global and detailed routing, fill and GDS,
and the sign-off command ran on it in both modes. Its checks fail on setup
in func mode, clock pin slew, electrical rules and the density rules of
DRC, each listed in signoff/pending with its figure. Two of the DRC rule
sets had not finished at this commit, so the run has no final verdict yet.
The ECO stage has not yet run on the signed-off database. CI runs the flow
through placement, and a clean run of it passed on commit 844ec4b.

Closed:
- The specification (doc/spec.rst), the interface (doc/interface.rst), the
  design review table (doc/design_review.rst) and the integration notes.
- Full RTL of every unit with all ten macros at `LANES` = 12, the reference
  model, the testbench with 12 runs, the unit testbenches, and the test
  cases with their generators. `signoff run --only
  lock,design,bench,coverage,mutants` passes, coverage included, in CI.
- The flow through placement at both corners, with scan, clock gates, the
  floorplan, pins, keep-outs, padding, reserved tracks, the grid and the
  updater fence at 55%. The floorplan check and `signoff run --early` pass
  on the placed database in CI.
- The flow from placement to GDS: clock tree with each SRAM clocked ahead
  of its capture registers, reset trees sized for recovery, global and
  detailed routing with antenna repair, fill and GDS (runs/clock_tree.rst,
  runs/routing.rst).
- On the final database, signoff's bench, gatesim, equiv, rtl, structure,
  crossings, placement, macros, grid, routing, antenna, power, ir, lvs,
  corners, parasitics, sdc, constrained and exceptions checks pass.
- The hand-off views (`make views`): LEF, Liberty at the slow and fast
  corners, GDS, netlist, SPEF and SDC.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst): the four-state reset simulation, the scan shift
  simulation and the clock report pass on the final database.

Open:
- Setup in func mode at the slow corner: 210 endpoints, the worst -1.326 ns
  in the pixel filter's window compare, where small cells drive long wires.
  The hit loader (-0.60 ns), the doublet former's serve decision
  (-0.58 ns), 19 clock gate enables (-0.73 ns) and 15 SRAM inputs
  (-0.44 ns, now clocked too early) follow (runs/signoff.rst section 3).
  Some of these need RTL changes, so RTL freeze has not been declared.
- The ECO stage has run only as a trial on a copy of the routed database
  (runs/signoff.rst section 6); `make signoff` from a clean checkout has not
  been run.
- Clock pin slew (11 pins at 269 ps), SRAM pin slew and load, and the
  fanout of 16 clock gate subtree roots (runs/signoff.rst).
- The routed-database rule check fails: clock trunk wires below Metal5, and
  17 antenna diodes against padded cells.
- Fill density: the kit's density rules fail on Activ and Metal1 to Metal5
  (63 markers). The flow's fill draws no Activ fill and too little on Metal1
  to Metal4, and every fill shape on Metal5 reached a reserved track, so the prune step removed
  all of them (57,369); fill must be drawn between the reserved tracks.
  TopMetal2 is left to the chip's grid, so its density can only be met at
  the chip level.
- The clock tree is the tree builder's H-tree with its buffers spaced for
  the Metal5 and TopMetal1 trunk, not yet the designed spine and ribs of the
  specification (section 9).
- A few signal nets have global-route guides on TopMetal1.
- The design holds about 1.8 times the planned 32,000 cells, so the outline
  is 4.12 mm2 of core instead of the plan's 2.75 mm2.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | Clock tree, global and detailed routing, the ECO on the routed database, fill, final report and GDS. The ECO has run only as a trial |
| `make views`            | Hand-off views: LEF, Liberty at each corner, GDS, netlist, SPEF and SDC under build/views |
| `make signoff`          | Everything above, then `signoff run signoff/gemfish_roi.toml` and the project's own checks (not yet run from a clean checkout) |
| `make unit`             | The unit testbenches (scripts/unit_tests.sh)                    |
| `make check-floorplan`  | Holds the placed design to the floorplan and scan targets      |
| `make early`            | `signoff run --early` on the placed database                   |
| `make model-test`       | Checks of the reference model                                   |
| `make cases-check`      | Regenerates the test cases into a scratch folder and fails if the committed ones differ |
| `make own-checks`       | The project's own checks (reset and scan simulations, routed rules, clock report) |
