# Hand-off views

Generated files: do not edit. `make views` writes them (flow/views.tcl for
the Liberty views, one session a corner; flow/abstract.tcl for the
abstract; the Makefile's `views` target for the mode constraints) from the
final database of `make signoff` of commit 35491bf (resumed from the
placement of commit 0d53e5c and, at commit 3e66835, from its own global
route, the flow inputs being the same by their content hashes;
runs/closure.rst section 16.9). The sign-off command's
`rebuilt` check compares them with the views that each `make signoff`
builds under build/views.

| File                    | View                                                  |
|-------------------------|-------------------------------------------------------|
| `gemfish_roi.lef`       | Abstract: pins on their edges and layers, obstructions that leave every reserved Metal5 track open |
| `gemfish_roi_slow.lib`  | Timing view at the slow corner (1.08 V, 125 C), from that corner's extraction |
| `gemfish_roi_fast.lib`  | Timing view at the fast corner, from that corner's extraction |
| `gemfish_roi_func.sdc`  | Block constraints in functional mode                  |
| `gemfish_roi_scan.sdc`  | Block constraints in scan mode                        |

The GDS (174 MB), the netlist and the SPEF (117 MB) are too large for the
repository; `make views` rebuilds them under build/views from the same
commit, and the flow repeats on its fixed thread count (runs/closure.rst
section 12). The sign-off command passed on that database (SIGNOFF PASS);
the item still open is in the README's status.
