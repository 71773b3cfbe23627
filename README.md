# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

![Final layout of commit 972b3fc, cells coloured by unit](runs/units_972b3fc.png)

*Final database made by the flow of commit 972b3fc (runs/closure.rst), cells
coloured by unit: hit memories and neighbour tables along the north edge,
pixel buffers and segment stores along the south edge, the hit loader,
doublet former, angle-cut array, CA updater (in its fence under the
neighbour tables), projector and pixel filter in the corridor between them.
The capture registers stand in rows along each macro's pin edge.*

## Targets and results

Layout and timing figures come from the sign-off command run on the
database that the flow of commit 972b3fc built (runs/closure.rst), with
every check, unless a row names another run. Bench and cell figures come
from the same run. Each row names the run that gave it.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | setup WNS -0.234 ns, 4 endpoints failing (doublet former), TNS -0.779 ns (func mode) | runs/closure.rst section 9 |
| Hold, every corner                        | met                    | met, +0.024 ns worst (fast corner) | runs/closure.rst section 9 |
| Cycles per full-occupancy event           | at most 1,400          | 837                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 10,044 (12 lanes)                | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,084 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 123,940 after synthesis with buffers, about 62,000 without (specification section 9.1) | runs/signoff.csv |
| Die area                                  | at most 4,444,400 um2  | 4,444,373 um2 (4,703.04 x 945.0 um) | runs/signoff.csv |
| Utilisation                               | 48% at the start       | 47.8% at the start, 58.6% at the end | `make report-clocks` on this run |
| CA update loop, slow with OCV             | one cycle              | met after routing (no longer among the failing endpoints); +0.046 ns at placement | runs/closure.rst |
| Updater fence                             | 55% with padding       | 532 x 359 um at 55.0%            | runs/closure.rst |
| Clock trees                               | port registers within 3% or 500 ps of the mean arrival; clock pin slew 150 ps at typical; fanout 8 | met (sign-off clocks check) | runs/closure.rst section 9 |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 14,868 flops, 1,799 to 1,801 a chain, 468 on clk_reg; every chain shifts | `make scan-shift` on this run |
| Global routing                            | no overflow            | none after 62 extra iterations   | runs/closure.rst |
| Detailed routing, antennas                | clean                  | no router violation; sign-off routing and antenna checks pass | runs/closure.rst |
| Electrical rules                          | Liberty limits, fanout 8 | met                            | runs/closure.rst section 9 |
| DRC, LVS                                  | clean                  | DRC passes with the release's rule set (the kit's density rules are the chip's); LVS passes, the SRAMs as the kit's black boxes | runs/closure.rst section 9 |
| Static IR drop                            | 2% a rail              | 0.14% on VDD, 0.15% on VSS, fed over the TopMetal1 pins | doc/integration.rst section 3 |
| Power                                     |                        | 77.6 mW at typical, workload activity | runs/signoff.csv |

## Status

The design is not signed off. The only sign-off miss of the last run is
setup in func mode at the slow corner, -0.234 ns on four endpoints of the
doublet former, and the routed-database rule check fails on the clock
trunk's layers.

The RTL is frozen (runs/rtl_freeze.rst) with one change after the freeze:
the CA updater decodes only the neighbour addresses that an entry can name
(specification section 2.4), which took the CA loop out of the failing
paths (runs/closure.rst section 2). The flow of commit 972b3fc ran from
synthesis to the views stage by stage on 12 threads: placement 34 min, clock
tree 8 min, global routing 24 min, detailed routing 1 h 11 min, the ECO stage
in two rounds 46 min, fill, GDS and views 6 min. The sign-off command then
ran every check in 18 min. Its verdict was SIGNOFF FAIL, because four
pending rows no longer matched a miss (electrical, clock pin slew and hold
now pass); with the rows brought up to date, the slack check reads OPEN and
the electrical check PASS on the same database. DRC and LVS pass.

The figures in this file come from commit 972b3fc and its parent commits.
Later commits change documents and records, one message number of the ECO
script and its limit of rounds, from two to three. CI runs the flow through global placement, and a clean run of it
passed on commit aee2dcb in 9 minutes (runs/runs.csv, last row ``ci``).

Closed:
- The specification (doc/spec.rst, with the floorplan as built), the
  interface (doc/interface.rst), the design review (doc/design_review.rst,
  sixteen findings with their tests) and the integration notes
  (doc/integration.rst, with the pin list doc/pins.rst).
- Full RTL of every unit with all ten macros at `LANES` = 12; the reference
  model, the testbench with 12 runs, the unit testbenches, and the test
  cases with their generators. Sign-off's bench, coverage, mutant, gate
  simulation and equivalence checks pass. Four mutants survive, each judged
  in runs/mutants.rst.
- The flow from synthesis to the hand-off views, with scan, clock gates,
  the floorplan, capture registers fixed at their macros' pin edges, the
  updater fence, timing repair on the global routes, detailed routing with
  antenna rounds that keep the padding, and an ECO stage that repairs and
  reroutes in rounds (runs/closure.rst).
- Hold, slew, capacitance, fanout and clock pin slew on the routed
  database; DRC and LVS; routing, antennas, grid, IR drop and power.
- The hand-off views (`make views`): an abstract that leaves every reserved
  Metal5 track open (checked by `make abstract-check`), Liberty at the slow
  and fast corners from the corner's extraction, GDS, netlist, SPEF, and
  the SDC of each mode.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst). On this run's database the four-state reset
  simulation, the scan shift simulation, the clock report, the rail report
  and the abstract check pass.

Open:
- Setup in func mode at the slow corner: -0.234 ns on four endpoints, all
  from `u_doublet_former.low[0]`, whose fanout tree of small repair buffers
  takes 5.4 ns. A third ECO round on a copy of that database brought
  sign-off's setup to +0.052 ns and hold to +0.025 ns, with the electrical
  and clocks checks passing (runs/closure.rst section 11), so the ECO stage
  now allows three rounds; the flow has not yet been rebuilt with them.
- The routed-database rule check: 1,911 clock trunk nets have wires below
  Metal5. The clock is the tree builder's H-tree; a drawn Metal5 and
  TopMetal1 trunk met the rule for its own nets on a copy of the placement
  but doubled the skew (runs/closure.rst section 10), so it is not in the
  flow yet.
- `make signoff` has not been run as one command from a clean checkout;
  this run went stage by stage from synthesis in a build folder that kept
  the platform copy.
- The design holds about 1.9 times the planned 32,000 cells, so the core is
  4.40 mm2 instead of the plan's 2.75 mm2 (specification section 9.1).
- No release has been made.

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
| `make ci`               | The test command: the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks, the four-state reset simulation, the flow through global placement, the floorplan check and `signoff run --early` on the global placement |
| `make gplace`, `make place` | Synthesis, floorplan, grid and scan, then global placement; `make place` goes on to timing repair and legal placement |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | Clock tree, global and detailed routing, the ECO on the routed database, fill, final report and GDS |
| `make views`            | Hand-off views: LEF, Liberty at each corner, GDS, netlist, SPEF and SDC under build/views |
| `make signoff`          | Everything above, then `signoff run signoff/gemfish_roi.toml --record` and the project's own checks (not yet run as one command from a clean checkout) |
| `make unit`             | The unit testbenches (scripts/unit_tests.sh)                    |
| `make check-floorplan`  | Holds the placed design to the floorplan and scan targets      |
| `make early`            | `signoff run --early` on the placed database                   |
| `make model-test`       | Checks of the reference model                                   |
| `make cases-check`      | Regenerates the test cases into a scratch folder and fails if the committed ones differ |
| `make own-checks`       | The project's own checks (reset and scan simulations, routed rules, clock report, rails under reserved tracks, abstract against the reserved tracks and pins) |
| `make check-floorplan-global`, `make early-global` | The floorplan check and `signoff run --early` on the global placement, as CI runs them |
| `scripts/rtl_equiv.sh REV MODULE...` | Proves RTL modules of the working tree equal to those of git revision REV, for rewrites that keep the function |
