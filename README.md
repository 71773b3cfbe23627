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
the ECO stage, before the RTL timing rework. Bench, cell and utilisation
figures come from the frozen RTL (runs/rtl_freeze.rst). Each row names the
run that gave it.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | setup WNS -1.326 ns, 210 endpoints failing (func mode); scan mode met | runs/signoff.rst |
| Hold, both corners                        | met                    | met in both modes at every corner | runs/signoff.rst |
| Cycles per full-occupancy event           | at most 1,400          | 837                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 10,044 (12 lanes)                | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,084 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 61,823 after synthesis (buffers and ties aside) | synthesis report, runs/rtl_freeze.rst |
| Utilisation                               | 48% at the start       | 48.0% at the floorplan (frozen RTL); 59.8% routed on the first routed database (fillers aside) | `make check-floorplan`, runs/signoff.rst |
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

The design is not signed off. The RTL is frozen: the RTL timing rework of
the pixel filter, hit loader and doublet former (runs/rtl_freeze.rst) is
its last change, with the bench, coverage and mutant checks passing on it,
and the outline is set from it at 48% utilisation (core 4,693.44 x
937.44 um). The first full pass ran on the RTL before the rework: the full
design went through scan, clock tree, global and detailed routing, fill and
GDS, and the sign-off command ran on it in both modes. The layout figures in the
table above come from that run. On the new outline the frozen RTL has
been placed (48.1% at the start) and taken through the clock tree, where
the flow's estimate meets setup (+0.23 ns) and hold (+0.09 ns) at the slow
corner (runs/rtl_freeze.rst section 5); it has not yet been routed or
signed off. CI runs the flow through placement, and a clean run of it
passed on commit 481fe5f in 62 minutes (runs/runs.csv, row ``ci``).

Closed:
- The specification (doc/spec.rst), the interface (doc/interface.rst), the
  design review table (doc/design_review.rst) and the integration notes.
- Full RTL of every unit with all ten macros at `LANES` = 12, frozen; the
  reference model, the testbench with 12 runs, the unit testbenches, and
  the test cases with their generators. `signoff run --only
  lock,design,bench,coverage,mutants` passes, coverage included, in CI.
  Five mutants survive, each judged in runs/mutants.rst.
- The flow through placement at both corners, with scan, clock gates, the
  floorplan, pins, keep-outs, padding, reserved tracks, the grid and the
  updater fence at 55%. The floorplan check and `signoff run --early` pass
  on the placed database in CI.
- The flow from placement to GDS: clock tree with each SRAM clocked ahead
  of its capture registers, clock leaves split to the fanout limit and
  kept near their sinks, reset trees sized for recovery, 0.4 ns of setup
  margin in every repair, global and detailed routing with antenna repair,
  fill and GDS (runs/clock_tree.rst, runs/routing.rst,
  runs/rtl_freeze.rst section 6).
- Density fill drawn into the GDS by flow/fill.py: Activ and Metal1 to
  Metal4 and TopMetal1 meet the kit's density rules on the first routed
  database's GDS (runs/fill.rst).
- On the first routed database, signoff's bench, gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, antenna, power,
  ir, lvs, corners, parasitics, sdc, constrained and exceptions checks pass.
- The hand-off views (`make views`): LEF, Liberty at the slow and fast
  corners, GDS, netlist, SPEF and SDC.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst): the four-state reset simulation, the scan shift
  simulation and the clock report pass on the first routed database.

Open:
- Setup in func mode at the slow corner: -1.326 ns on 210 endpoints in the
  first sign-off run. On the frozen RTL and the new outline the flow's
  estimate after the clock tree is +0.23 ns, with 29 endpoints inside the
  0.4 ns margin; global routing reads about 0.6 ns worse than the tree,
  and sign-off's extraction was 0.4 ns worse than the flow's on the first
  routed database, so the margin is not yet shown after routing.
- The SRAM clock buffer is fed a fixed number of tree stages above the
  capture leaf, whatever the wire to it, and the read capture registers
  are placed towards their loads instead of at the macro.
- Global routing of the reworked RTL on the old outline needed 136 extra
  iterations and then stopped in the incremental routing after repair
  (GRT-0232); the new outline has 6.7% more core area.
- `make signoff` has not been run from a clean checkout, and the frozen
  RTL has no routed database or sign-off run yet.
- Clock pin slew (11 pins at 269 ps), SRAM pin slew and load, and the
  fanout of 16 clock gate subtree roots in the first sign-off run; the
  leaf splitting of the clock tree addresses the slew and fanout, not yet
  signed off.
- The routed-database rule check fails: the detailed router lays trunk
  wires below Metal5 inside the Metal5 guides (1,711 trunk nets on the
  first routed database), and 17 antenna diodes stand against padded cells.
- Metal5 density (M5.j, 22 M5Fil.h windows): no fill shape fits between
  the reserved tracks (0.64 um left, 1.0 um needed), so it needs more drawn
  Metal5 straps or the chip's lines. TopMetal2 is left to the chip's grid,
  so its density can only be met at the chip level.
- The ECO stage: extraction reorders the routed wires, which the detailed
  router then misread (DRT-1010), so the wires are now kept aside and put
  back before routing. On the first routed database its detailed routing
  then ended with no violation (2,911 nets, every net on a macro or port
  pin included, 74 minutes on 4 threads), but the run stopped during the
  reroute after the first antenna round, so no ECO database has been
  written yet.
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
| `make ci`               | The test command: the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, and `signoff run --early` on the placed database |
| `make place`            | Synthesis, floorplan, grid, scan and placement                  |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | Clock tree, global and detailed routing, the ECO on the routed database, fill, final report and GDS. The ECO has not yet written a database |
| `make views`            | Hand-off views: LEF, Liberty at each corner, GDS, netlist, SPEF and SDC under build/views |
| `make signoff`          | Everything above, then `signoff run signoff/gemfish_roi.toml` and the project's own checks (not yet run from a clean checkout) |
| `make unit`             | The unit testbenches (scripts/unit_tests.sh)                    |
| `make check-floorplan`  | Holds the placed design to the floorplan and scan targets      |
| `make early`            | `signoff run --early` on the placed database                   |
| `make model-test`       | Checks of the reference model                                   |
| `make cases-check`      | Regenerates the test cases into a scratch folder and fails if the committed ones differ |
| `make own-checks`       | The project's own checks (reset and scan simulations, routed rules, clock report) |
