# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

![Final layout of make signoff on commit 6cb2628, cells coloured by unit](runs/units_6cb2628.png)

*Final database of `make signoff` on a clean checkout of commit 6cb2628
(runs/closure.rst section 15), the database of release 1.0, cells coloured by unit: hit memories and
neighbour tables along the north edge, pixel buffers and segment stores
along the south edge, the hit loader, doublet former, angle-cut array, CA
updater (in its fence under the neighbour tables), projector and pixel
filter in the corridor between them. The capture registers stand in rows
along each macro's pin edge.*

## Targets and results

Layout and timing figures come from `make signoff` on a clean checkout of
commit 6cb2628 with an empty build folder, and from the release run of the
sign-off command on that database (`signoff run --release`, commit 0fcb0c0,
same flow inputs; runs/closure.rst section 15). Bench and cell figures come
from the same run. Each row names the run that gave it.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | met, setup +0.090 ns worst (func mode) | runs/closure.rst section 15 |
| Hold, every corner                        | met                    | met, +0.024 ns worst (fast corner) | runs/closure.rst section 15 |
| Cycles per full-occupancy event           | at most 1,400          | 837                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 10,044 (12 lanes)                | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,084 (workload), 1,284 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 123,940 after synthesis with buffers, about 62,000 without (specification section 9.1) | runs/signoff.csv |
| Die area                                  | at most 4,444,400 um2  | 4,444,373 um2 (4,703.04 x 945.0 um) | runs/signoff.csv |
| Utilisation                               | 48% at the start       | 47.8% at the start, 58.6% at the end | `make report-clocks` on this run |
| CA update loop, slow with OCV             | one cycle              | met (no path of the loop among the failing or worst paths) | runs/closure.rst sections 2 and 15 |
| Updater fence                             | 55% with padding       | 532 x 359 um at 55.0%            | runs/closure.rst |
| Clock trees                               | port registers within 3% or 500 ps of the mean arrival; clock pin slew 150 ps at typical; fanout 8 | met (sign-off clocks check, 16 of 16) | runs/closure.rst section 15 |
| Clock trunk on Metal5 and TopMetal1       | no trunk wire below Metal5 | not met on this run: 1,911 trunk nets with wires below Metal5; met on a trial routed database of the current flow (438 trunk nets, none below Metal5), not yet in a `make signoff` | `check_routed` on this run; runs/closure.rst section 16.3 |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 14,868 flops, 1,799 to 1,801 a chain on clk_core, 468 on clk_reg; every chain shifts | `make scan-shift` on this run |
| Global routing                            | no overflow            | none                             | runs/closure.rst section 15 |
| Detailed routing, antennas                | clean                  | no router violation; sign-off routing and antenna checks pass | runs/closure.rst section 15 |
| Electrical rules                          | Liberty limits, fanout 8 | met (19 of 19)                 | runs/closure.rst section 15 |
| DRC, LVS                                  | clean                  | DRC passes with the release's rule set (the kit's density rules are the chip's); LVS passes, the SRAMs as the kit's black boxes | runs/closure.rst section 15 |
| Static IR drop                            | 2% a rail              | 0.14% on VDD, 0.15% on VSS, fed over the TopMetal1 pins | runs/signoff.csv |
| Power                                     |                        | 77.6 mW at typical, workload activity | runs/signoff.csv |

## Status

Release 1.0 (tag `v1.0`) is made, and the design is **not signed off**.
The sign-off command passes on the release database (SIGNOFF PASS, 31
checks passed with the release bars), but the routed-database rule check,
which the requirements make part of the job, fails on the clock trunk's
layers: 1,911 trunk nets of the tree builder's H-tree have wires below
Metal5. Three attempts have not closed that rule (runs/closure.rst sections
10, 13 and 14), so it stays in signoff/pending with its figure and cause,
and release 1.0 is made from the best routed database with that row
pending.

`make signoff` ran from a clean checkout of commit 6cb2628 with an empty
build folder, ECO included, in 3 h 15 min on 12 threads (runs/closure.rst
section 15): synthesis and floorplan 3 min, placement 25, clock tree 6,
global routing 20, detailed routing 50, the ECO stage in three rounds 58,
fill, GDS, final report and views 10, the sign-off command 20 at `-j 8`,
the own checks 3. Its verdict was SIGNOFF PASS, 29 checks, with every
figure equal to that of the earlier clean runs of cec620e and b926f72; the
make target exits 2 because `check_routed` fails on the trunk rule. The
views it built were committed under views/, and the release bars
(`signoff run signoff/gemfish_roi.toml -j 12 --release --out
build/signoff_release`, commit 0fcb0c0, same flow inputs) passed on that
database: SIGNOFF PASS, 31 checks, the committed views equal to those
built.

The figures in this file come from that run: the database built by commit
6cb2628 and the release run of commit 0fcb0c0; release 1.0 is tagged
`v1.0`. **The design has changed since**, so none of the layout figures
above describes the current RTL and flow:

- The RTL mends four faults of release 1.0 (commits 9065f39, 19edbe5 and
  1316ec3): a core reset now clears the pixel filter's compare stage, which
  had kept a stale pixel pair; a header word is transferred only when its
  slot can open, and the event takes the set in force at that transfer, so
  a set committed later, or a long result stall, no longer reaches an
  event that waited for its slot; and a stopped angle-cut array keeps the
  stored segment count for the trailer. The testbench checks each in the
  run of its subject (`core_reset`, `commit`, `backpressure`, `worst`), and
  each check failed on the RTL of release 1.0. The bench gives 838 cycles
  per full-occupancy event (837 before) and unchanged window latency.
- The specifications state when an event takes its set, the first set
  after a core reset, the acknowledge release, the read data of a write,
  the snapshot age, the counters around resets and the sweeps of a
  truncated event.
- Commits 3b9f981 onwards add the clock trunk's fourth attempt
  (runs/closure.rst section 16). Its stages, tried on the placement of
  6cb2628 through detailed routing, gave the first routed database on
  which `check_routed` passed every rule (section 16.3). The ECO stage's
  loss of 2.2 ns in that trial is explained and fixed (section 16.4).
- Every `make signoff` of that flow so far stopped in the trunk route step
  with one to six shorts against reserved Metal5 tracks (section 16.5). The
  last one is a wrong-way Metal5 jog across a reserved track, and reroutes
  in the same session repeated it because the detailed router reads its
  settings only at its first run in a session. Since 383f58d the named nets
  are rerouted in a session of their own with Metal4 open at their pins,
  which cleared that short on the trial database (section 16.6).
- The `make signoff` of the four RTL mends (0d53e5c's placement, 383f58d's
  flow) stopped in the same step: three violations after the first route
  and three after two reroutes, wrong-way Metal5 jogs across reserved
  tracks away from the pins and two trunk nets crowding each other
  (section 16.7). Since bc1387e the reroutes keep Metal5 one-directional
  and the last one opens Metal4 to the named nets, which routed that
  database with no violation and 22 trunk wires on Metal4 on five nets.
  A run that needs it reaches the end of the flow with those nets reported
  by `check_routed`, where before it stopped. The run of bc1387e, resumed
  from the same placement, passed the trunk route step that way (24 trunk
  wires on Metal4 on four nets) and went on into global routing; its later
  stages are not recorded.
- No `make signoff` of the current RTL and flow has run through, so the
  layout figures above stay those of release 1.0.

CI runs the flow through global placement; its last clean run is the last
`ci` row of runs/runs.csv.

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
- The flow from synthesis to the hand-off views as one `make signoff`, with
  scan, clock gates, the floorplan, capture registers fixed at their
  macros' pin edges, the updater fence, timing repair on the global routes,
  detailed routing with antenna rounds that keep the padding, and an ECO
  stage that repairs and reroutes in up to three rounds.
- Setup and hold at every corner and mode, slew, capacitance, fanout and
  clock pin slew on the routed database; DRC and LVS; routing, antennas,
  grid, IR drop and power.
- The hand-off views (`make views`): an abstract that leaves every reserved
  Metal5 track open (checked by `make abstract-check`), Liberty at the slow
  and fast corners from the corner's extraction, GDS, netlist, SPEF, and
  the SDC of each mode. Those of release 1.0, but for the GDS, netlist and
  SPEF, are committed under views/ (views/README.md), and the sign-off
  command's `rebuilt` check compares them with every new build.
- Release 1.0 from the database of `make signoff` on 6cb2628: the release
  bars pass (runs/closure.rst section 15), with the trunk rule pending.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst). On the release database the four-state reset
  simulation, the scan shift simulation, the clock report, the rail report
  and the abstract check pass, and `check_routed` finds no padding
  encroachment, no shape on a reserved track and none on TopMetal2.

Open:
- The clock trunk rule of the routed-database check. On the last
  `make signoff` (6cb2628), 1,911 trunk nets (1,852 of `clk_core`, 59 of
  `clk_reg`) had wires below Metal5, after three attempts (runs/closure.rst
  sections 10, 13 and 14): 1,606 of them were buffer levels that the tree
  builder builds behind the 673 clock gates. The fourth attempt is in the
  flow (section 16): each clock gate is cloned once for each group of at
  most eight neighbouring registers (5,260 clones on the 6cb2628 placement),
  so that no gate drives a buffer tree; the trunk cells are moved to sites
  with a straight via stack to a free Metal5 track; the 438 trunk nets are
  routed alone on Metal5 and TopMetal1 in a step of their own and held
  while the other nets are routed, in the detailed route stage and the
  ECO; the clock pins sit on the middle free Metal5 track. On a trial
  database through detailed routing, `check_routed` passed (section 16.3).
  What is open: one `make signoff` of the current RTL and flow from a
  clean checkout, including the ECO stage, with its sign-off figures
  (timing, clock slew at the gated registers, power, DRC). The trunk route
  step stopped every run so far, the last one that of 383f58d with three
  violations after two reroutes in sessions of their own (sections 16.5
  to 16.7). The row stays in signoff/pending until such a run passes.
- The four RTL mends since release 1.0 are not yet in a layout: the next
  `make signoff` builds them, and the views under views/ are still those
  of release 1.0.
- The interface specification gives the counter snapshot an age of at
  most 40 `clk_reg` cycles while neither domain is in reset. After a
  register-port reset that was entered while a snapshot request was
  pending, the first copy can be older, by about the length of the reset
  (register port, snapshot handshake); it is replaced within about 11
  cycles. No test covers it.
- The design holds about 1.9 times the planned 32,000 cells, so the core is
  4.40 mm2 instead of the plan's 2.75 mm2 (specification section 9.1).
- The integration notes' figures (insertion delay, port-budget means, IR
  share, density, Liberty against flat timing) come from the databases of
  commits 972b3fc and 671b51f, as each section says; the final database
  differs from 972b3fc only by the third ECO round (50 nets rerouted).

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
| `views/`     | Hand-off views of release 1.0 (generated by `make views`)       |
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
| `make signoff`          | Everything above, then `signoff run signoff/gemfish_roi.toml --record` and the project's own checks; about 3 h 20 min from a clean checkout on 12 threads |
| `make unit`             | The unit testbenches (scripts/unit_tests.sh)                    |
| `make check-floorplan`  | Holds the placed design to the floorplan and scan targets      |
| `make early`            | `signoff run --early` on the placed database                   |
| `make model-test`       | Checks of the reference model                                   |
| `make cases-check`      | Regenerates the test cases into a scratch folder and fails if the committed ones differ |
| `make own-checks`       | The project's own checks (reset and scan simulations, routed rules, clock report, rails under reserved tracks, abstract against the reserved tracks and pins) |
| `make check-floorplan-global`, `make early-global` | The floorplan check and `signoff run --early` on the global placement, as CI runs them |
| `scripts/rtl_equiv.sh REV MODULE...` | Proves RTL modules of the working tree equal to those of git revision REV, for rewrites that keep the function |
