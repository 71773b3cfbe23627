# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

![Final layout of make signoff on commit 35491bf, cells coloured by unit](runs/units_35491bf.png)

*Final database of `make signoff` on commit 35491bf (runs/closure.rst
section 16.9), cells coloured by unit: hit memories and neighbour tables
along the north edge, pixel buffers and segment stores along the south
edge, the hit loader, doublet former, angle-cut array, CA updater (in its
fence under the neighbour tables), projector and pixel filter in the
corridor between them. The capture registers stand in rows along each
macro's pin edge.*

## Targets and results

Layout and timing figures come from `make signoff` of commit 35491bf and
from the sign-off command on its database at commit 756eb7d, whose flow
inputs are the same (runs/closure.rst section 16.9). The run was made of
stages run at different commits with the same inputs, matched by their
content hashes (placement at 0d53e5c, clock tree and trunk at 35491bf,
detailed routing to views at 3e66835); it is not one run from a clean
checkout. Bench and cell figures come from the same sign-off run. Each row
names the run that gave it.

| Target                                   | Limit                  | Measured                         | Run |
|------------------------------------------|------------------------|----------------------------------|-----|
| Core clock, slow corner with OCV          | 7.14 ns                | met, setup +0.069 ns worst (func mode) | runs/closure.rst section 16.9 |
| Hold, every corner                        | met                    | met, +0.052 ns worst (fast corner) | runs/closure.rst section 16.9 |
| Cycles per full-occupancy event           | at most 1,400          | 838                              | bench `test=workload` |
| Lane-cycles per event                     | at most 16,000         | 10,056 (12 lanes)                | bench `test=workload` |
| Window latency                            | at most 1,800 cycles   | 1,084 (workload), 1,296 (worst)  | bench `test=workload`, `test=worst` |
| Cells                                     | about 32,000, synthesis at most 96,000 | 123,897 after synthesis with buffers, about 62,000 without (specification section 9.1) | runs/signoff.csv |
| Die area                                  | at most 4,444,400 um2  | 4,444,373 um2 (4,703.04 x 945.0 um) | runs/signoff.csv |
| Utilisation                               | 48% at the start       | 47.8% at the start, 58.9% at the end | `make report-clocks` on this run |
| CA update loop, slow with OCV             | one cycle              | met (no path of the loop among the worst setup paths) | runs/paths_35491bf.txt |
| Updater fence                             | 55% with padding       | 532 x 359 um at 55.0%            | runs/closure.rst |
| Clock trees                               | port registers within 3% or 500 ps of the mean arrival; clock pin slew 150 ps at typical; fanout 8 | met (sign-off clocks check, 16 of 16) | runs/closure.rst section 16.9 |
| Clock trunk on Metal5 and TopMetal1       | no trunk wire below Metal5 | **not met**: 4 of 573 trunk nets with 24 Metal4 wires, left by the trunk step's second reroute (1,911 nets on release 1.0) | `check_routed` on this run; runs/closure.rst section 16.9 |
| Scan                                      | 8 chains on clk_core, 1 on clk_reg | 14,874 flops, 1,800 to 1,801 a chain on clk_core, 468 on clk_reg; every chain shifts | `make scan-shift` on this run |
| Global routing                            | no overflow            | none                             | runs/closure.rst section 16.9 |
| Detailed routing, antennas                | clean                  | no router violation; sign-off routing and antenna checks pass | runs/closure.rst section 16.9 |
| Electrical rules                          | Liberty limits, fanout 8 | met (19 of 19)                 | runs/closure.rst section 16.9 |
| DRC, LVS                                  | clean                  | DRC passes with the rule set of the sign-off configuration (the kit's density rules are the chip's); LVS passes, the SRAMs as the kit's black boxes | runs/closure.rst section 16.9 |
| Static IR drop                            | 2% a rail              | 0.15% on VDD, 0.17% on VSS, fed over the TopMetal1 pins | sign-off `ir` on this run |
| Power                                     |                        | 128.0 mW at typical, workload activity (estimate) | runs/signoff.csv |

## Status

The sign-off command passes on the database of the current RTL and flow:
SIGNOFF PASS, 30 checks (runs/closure.rst section 16.9). One item stays
open in signoff/pending: the routed-database rule check, which the
requirements make part of the job, fails its clock trunk rule on 4 of 573
trunk nets. The release bars (`signoff run --release`, commit 53fba4f,
same flow inputs and views) pass on this database too: SIGNOFF PASS, 31
checks. No release tag has been made from it.

The run took, on 12 threads: detailed routing with its antenna rounds 34
min, the ECO stage in three rounds 34 min, fill, GDS, final report and
views 10 min, the sign-off command 26 min at `-j 8`, the own checks 20 min;
the clock tree and trunk step took 36 min and global routing about 6 min
in the session before (section 16.8). The views of this database are
committed under views/ (views/README.md), and the sign-off command's
`rebuilt` check passed on them.

Since release 1.0 (tag `v1.0`, the database of `make signoff` on 6cb2628
and the release run of commit 0fcb0c0, runs/closure.rst section 15):

- The RTL mends four faults of release 1.0 (commits 9065f39, 19edbe5 and
  1316ec3): a core reset now clears the pixel filter's compare stage, which
  had kept a stale pixel pair; a header word is transferred only when its
  slot can open, and the event takes the set in force at that transfer, so
  a set committed later, or a long result stall, no longer reaches an
  event that waited for its slot; and a stopped angle-cut array keeps the
  stored segment count for the trailer. The testbench checks each in the
  run of its subject (`core_reset`, `commit`, `backpressure`, `worst`), and
  each check failed on the RTL of release 1.0. The mends went into a new
  run of the whole flow, not an ECO on the release database; release 1.0
  had no ECO script or metal patch outside the flow, so none is kept aside
  for it.
- The specifications state when an event takes its set, the first set
  after a core reset, the acknowledge release, the read data of a write,
  the snapshot age, the counters around resets and the sweeps of a
  truncated event.
- The clock trunk's fourth attempt (runs/closure.rst section 16): clock
  gates cloned to the leaf level, trunk cells sited, the trunk routed alone
  on Metal5 and TopMetal1 and held, with the detailed router's patches, as
  routing obstructions while the other nets are routed and through the ECO.
  It brought the trunk rule from 1,911 failing nets to 4.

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
  scan, clock gates, the clock trunk, the floorplan, capture registers
  fixed at their macros' pin edges, the updater fence, timing repair on the
  global routes, detailed routing with antenna rounds that keep the
  padding, and an ECO stage that repairs and reroutes in up to three
  rounds.
- Sign-off of the current RTL and flow: setup and hold at every corner and
  mode, slew, capacitance, fanout and clock pin slew on the routed
  database; DRC and LVS; routing, antennas, grid, IR drop and power
  (SIGNOFF PASS, section 16.9), and the release bars on the same
  database (SIGNOFF PASS, 31 checks).
- The hand-off views (`make views`): an abstract that leaves every reserved
  Metal5 track open (checked by `make abstract-check`), Liberty at the slow
  and fast corners from the corner's extraction, GDS, netlist, SPEF, and
  the SDC of each mode. Those of the signed-off database, but for the GDS,
  netlist and SPEF, are committed under views/.
- Release 1.0 from the database of `make signoff` on 6cb2628: the release
  bars pass (runs/closure.rst section 15), with the trunk rule pending.
- The project's own checks, each seen to fail on a broken input
  (runs/own_checks.rst). On the signed-off database the four-state reset
  simulation, the scan shift simulation, the clock report, the rail report
  and the abstract check pass, and `check_routed` finds no padding
  encroachment, no shape on a reserved track and none on TopMetal2.

Open:
- The clock trunk rule of the routed-database check (signoff/pending): 4
  of 573 trunk nets have 24 Metal4 wires, left by the trunk step's second
  reroute, which opens Metal4 at the pins of the nets it reroutes
  (runs/closure.rst sections 16.7 and 16.9). The row stays until a run
  passes it.
- A `make signoff` from a clean checkout with an empty build folder has not
  yet been run on the current flow; the signed-off database comes from
  stages run at different commits with the same inputs (see above).
- Clock power: sign-off's estimate rose from 77.6 mW to 128.0 mW with the
  fourth trunk attempt; on the database of b4832ad, which has the same
  clock tree, 91.8 mW of it was in the clock network, whose 1,852 leaf
  buffers are nearly all sg13g2_buf_16 (section 16.8). No target is set; it
  is not yet worked on.
- The ECO stage keeps the round with the best setup and hold score and
  does not count the flow's slew violations in it (round 2 kept in the
  signed-off run, with 9 flow slew violations, while sign-off's electrical
  check passed).
- `check_routed` reads wires with the path iterator, so it does not see
  the router's patches; those at the trunk's pin via stacks are not
  counted as trunk wires below Metal5.
- The design holds about 1.9 times the planned 32,000 cells, so the core is
  4.40 mm2 instead of the plan's 2.75 mm2 (specification section 9.1).
- The integration notes' figures (insertion delay, port-budget means, IR
  share, density, Liberty against flat timing) come from the databases of
  commits 972b3fc and 671b51f, as each section says, not from the
  signed-off database.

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
