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

The figures in the table above come from that run: the database built by
commit 6cb2628 and the release run of commit 0fcb0c0; release 1.0 is
tagged `v1.0`. **The design has changed since**, and the first
`make signoff` of the current RTL and flow to reach the sign-off command
failed it, so the table still describes release 1.0:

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
  The mends go into a new run of the whole flow, not an ECO on the
  release database; release 1.0 had no ECO script or metal patch outside
  the flow, so none is kept aside for it.
- The specifications state when an event takes its set, the first set
  after a core reset, the acknowledge release, the read data of a write,
  the snapshot age, the counters around resets and the sweeps of a
  truncated event.
- Commits 3b9f981 onwards add the clock trunk's fourth attempt
  (runs/closure.rst section 16): clock gates cloned to the leaf level,
  trunk cells sited, the trunk routed alone on Metal5 and TopMetal1 and
  held while the other nets are routed. Since bc1387e its route step
  passes on a clean placement, with two reroutes in sessions of their own
  (section 16.7).

The run of the mends (placement of 0d53e5c, the trunk step of bc1387e,
the later stages resumed at 0aa20e9, 30f13bd and b4832ad with the same
inputs by content hash; runs/closure.rst section 16.8) went through
detailed routing (32 min, no violation), the ECO stage (three rounds, 45
min, after two mends of its own: 30f13bd and b4832ad), the views and the
sign-off command. Its figures, for the database of b4832ad:

| Check                        | Result on the database of b4832ad                      |
|------------------------------|--------------------------------------------------------|
| Setup, slow corner with OCV  | met, +0.101 ns worst (sign-off `slack`, 39 of 39)      |
| Hold, every corner           | met, +0.052 ns worst                                   |
| Electrical, clocks, corners  | pass (19 of 19, 16 of 16, 12 of 12)                    |
| Bench, gate simulation, equivalence, mutants | pass                                   |
| Routing, DRC, LVS            | **fail**: 49 shorts and 231 spacing faults, each between a trunk net and another net |
| Clock trunk on Metal5 and TopMetal1 | 4 trunk nets with 24 Metal4 wires (`check_routed`)  |
| Scan shift, reset simulation | pass (9 chains, 14,874 flops)                          |
| Utilisation                  | 47.8% at the start, 58.9% at the end                   |
| Power, typical, workload     | 128.0 mW (estimate), 91.8 mW of it in the clock network |

The shorts have one cause: the held copy of the trunk left out the
detailed router's minimum-area patches on the trunk's pin via stacks, so
the router laid signal wires over them. Commit 2f7c9d0 holds the patches
as routing obstructions (section 16.8), and 35491bf keeps them out of the
trunk reroute's grid guard. A `make signoff` of 35491bf from the same
placement passed its trunk route step as before and went on into global
routing; its later stages had not ended when this file was written. Until
one passes, the design is not signed off.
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
  the SDC of each mode. Those of the database of b4832ad, but for the GDS,
  netlist and SPEF, are committed under views/ (views/README.md), and the
  sign-off command's `rebuilt` check compares them with every new build;
  that database fails routing, DRC and LVS, so they are not yet views of a
  signed-off design.
- Release 1.0 from the database of `make signoff` on 6cb2628: the release
  bars pass (runs/closure.rst section 15), with the trunk rule pending.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst). On the release database the four-state reset
  simulation, the scan shift simulation, the clock report, the rail report
  and the abstract check pass, and `check_routed` finds no padding
  encroachment, no shape on a reserved track and none on TopMetal2.

Open:
- Sign-off of the current RTL and flow. The `make signoff` of b4832ad
  passed every timing, electrical, bench and clock check and failed
  routing, DRC and LVS on shorts between signal nets and the trunk's
  patches (see above); 2f7c9d0 and 35491bf mend the cause, and the run of
  35491bf has not yet ended. The four RTL mends are therefore in a
  layout, but not yet in a signed-off one.
- The clock trunk rule of the routed-database check (signoff/pending). On
  release 1.0, 1,911 trunk nets had wires below Metal5; on the database of
  b4832ad, 4 of 573 trunk nets have 24 Metal4 wires, left by the second
  trunk reroute (runs/closure.rst sections 16.7 and 16.8). The row stays
  until a run passes it.
- Clock power: sign-off's estimate rose from 77.6 mW to 128.0 mW with the
  fourth trunk attempt, 91.8 mW of it in the clock network, whose 1,852
  leaf buffers are nearly all sg13g2_buf_16 (section 16.8). No target is
  set; it is not yet worked on.
- The ECO stage keeps the round with the best setup and hold score and
  does not count the flow's slew violations in it (round 2 of b4832ad, 9
  flow slew violations, while sign-off's electrical check passed).
- `check_routed` reads wires with the path iterator, so it does not see
  the router's patches; those at the trunk's pin via stacks are not
  counted as trunk wires below Metal5.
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
| `views/`     | Hand-off views (generated by `make views`)                      |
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
