# Gemfish-ROI

Gemfish-ROI is the region-of-interest pixel reduction engine of a
vertex-detector readout ASIC. It pairs outer-layer hits into segments, joins
them into chains with a cellular automaton, projects every chain onto the two
inner layers as a phi-z window, and forwards only the inner-layer pixels that
fall inside a window. It runs at 140 MHz on IHP SG13G2 with ten single-port
SRAM macros.

LAYOUT_PICTURE

## Targets and results

TARGETS_TABLE

## Status

STATUS_TEXT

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
| `make cases`            | Regenerates the test cases from the model                      |
