=========================================
Run record: closure of the frozen design
=========================================

This record follows the routed database of commit 671b51f
(runs/route_repair.rst) through the changes made to close it, class by
class, and the run of the changed design. Figures of sign-off are from the
``signoff`` command; figures of the flow are its own estimates and are
named so.

1 Paths of the routed database of 671b51f
=========================================

Each worst path was split on the routed database of commit 671b51f with
sign-off's extraction, in function mode, before a fix was chosen. The
analysis reproduced sign-off's figures exactly (setup WNS -0.256179 ns with
the same 65 endpoints, hold -0.019714 ns, clock pin slew 218.24 ps). The
following table gives the split of the worst setup path of each class at
the slow corner. Launch and capture are the clock arrivals at the two
registers, cell and wire the sums of the cell arcs and the net delays, and
derate the share of the 5% derates in the slack. Times are in ns.

.. table:: Worst setup paths by class, func mode, slow corner, 671b51f

   ========================================= ====== ======= ====== ===== ===== ===== ====== ======
   Path                                      Launch Capture Skew   Cell  Wire  Setup Derate Slack
   ========================================= ====== ======= ====== ===== ===== ===== ====== ======
   CA loop, state_low[45] to state_high[53]  3.052  2.566   -0.487 6.298 0.095 0.447 0.444  -0.256
   CA loop, state_low[111] to state_high[53] 2.950  2.566   -0.384 6.263 0.096 0.447 0.437  -0.119
   SRAM read, u_hit_mem_1 to read_data[29]   2.602  2.571   -0.031 6.510 0.054 0.353 0.371  +0.183
   Hit loader, link_upper_read[39] to count  2.714  2.572   -0.142 6.499 0.067 0.362 0.480  -0.041
   Doublet former, plan_done to low[2]       2.964  2.539   -0.425 6.040 0.044 0.386 0.520  +0.080
   Angle-cut array, nbr_address[7]           2.899  2.489   -0.410 2.700 0.013 0.361 0.353  +3.490
   Pixel filter, into hit_checks[18]         2.905  2.564   -0.341 6.211 0.178 0.360 0.378  +0.039
   ========================================= ====== ======= ====== ===== ===== ===== ====== ======

Every class is set by cell delay, not by wire delay. The CA loop has 13
levels (8 gates and 5 buffers). The launching state flop drives 349 um of
wire (79 fF), and the computed state fans out to all 256 state registers
through four small repair buffers (buf_1 and buf_2, 142, 42, 15 and 8 pins
below them), which take 1.915 ns of the path. Its clock arrives 0.487 ns
later than the capture register's, because its branch has two more buf_16
stages. 64 of the 65 failing endpoints are state_high registers launched
by state_low[45], a pair 2-3 state that no neighbour entry can name
(section 2).

The failing hold endpoint (-0.020 ns, fast corner) is a 15 um scan
connection from ``u_angle_cut_array.nbr_data[31]`` to a ``lane_kept``
register behind a clock gate, whose clock arrives 0.214 ns after the
launching register's.

The register clock pin at 218 ps (typical corner) is
``u_hit_loader.g_layer[2].g_sector[1].second[4]`` on a leaf of seven sinks
driven by a buf_16 161 um away. The leaf's route reaches it last, after an
excursion of about 890 um, which leaves the pin behind 1,204 ohm and
136 fF. The driver's own output slew is 47.9 ps, so a larger driver would
not help. The other leaf of the same clock gate, 98 um away, has room.
The same pin reads 269 ps at the slow corner, 1.24 times its typical slew.

2 Neighbour decode
==================

The specification now states the rule that the angle-cut array always kept
(section 2.4): an entry of a pair 2-3 segment names only pair 3-4 segments
(86 to 170) or 0, and an entry of a pair 3-4 segment names only pair 4-5
segments (171 to 255) or 0. The CA updater decodes and reduces only the
addresses 86 to 255, so the AND-OR of the loop spans 170 states instead of
255, and the pair 2-3 states leave the loop's fan-in. Every segment keeps
its two-bit state.

The reference model refuses an entry that breaks the rule where it writes
the neighbour table, and a model test sees the check raise on a bad entry.
The updater's unit testbench asserts the rule on every entry read, with the
read pipeline's own copy of the requested address. Its random neighbour
tables now follow the rule, and a directed table whose entry at address 87
names 170 makes the assertion fire at both of its reads and nowhere else;
the bench fails if it does not. The top-level testbench carries no such
assertion, since a sign-off testbench does not reach inside the design.
With valid tables the fixed point comes in one sweep, so the unit bench no
longer reaches the three-sweep limit.

The following table compares the unit alone before and after, synthesised,
placed at 50% and repaired to 0.3 ns by scripts/unit_timing.sh. These are
estimates for comparing RTL versions only.

.. table:: CA updater alone, slow corner (estimate)

   ========================== ============= =============
   Figure                     75e58db       ffe28a9
   ========================== ============= =============
   Worst register path (ns)   +0.359        +0.540
   Area (um2)                 102,256       90,689
   ========================== ============= =============

At commit ffd9672 the top-level testbench passed all 16 bench items, and the
clean CI run passed lock, design, bench, coverage and mutants. Four mutants
survive, each with its verdict in runs/mutants.rst; mutant 29, which altered
the decode of addresses 16 to 31, is no longer among them.

3 Capture registers and neighbour-table inputs
==============================================

flow/capture_place.tcl runs after global placement. It finds each SRAM's
capture registers by query, as the single register on each read data net
in use, and places them in the four rows beyond the macro's halo, in pin
order, each as close under its pin as the cells before it allow, with the
room of its widest size and one free site on each side for the padding.
They stay fixed. Each neighbour-table data input gets its own buffer in the
same rows, since the write data of both tables come from one gate a bit.
A first try set the cells dont-touch as well, which stopped global
placement: a dont-touch cell takes neither its supply connection nor its
scan connection (ODB-0369).

.. code-block:: text

   [INFO FLW-0993] capture_place: 508 cells fixed at the pin edges of 10 macros, 43.1 um from their pins at most

4 Padding where diodes go
=========================

The antenna repair places its diodes without the cells' padding. At global
route the diodes are now legalised with the padding in force, and their
nets routed again, before the placement check. After detailed routing, the
stock antenna rounds are replaced by rounds in flow/detail_route_post.tcl
that do the same before each detailed route, and the ECO stage legalises its
diodes the same way.

5 ECO in rounds
===============

The ECO stage (flow/eco.tcl) now repeats repair and incremental routing in
up to three rounds (two in the run of section 8; section 11 gives the
third). Each round repairs slew and capacitance, then hold, then
setup on the extracted wires, legalises the changed cells with the others
locked, routes the changed nets again with antenna passes, writes its
database, extracts and times both corners again. The rounds stop when
nothing fails, or when a round gains less than 5 ps in the sum of the worst
setup and hold misses, and the best round's database is kept. Register
clock pins over 170 ps at the slow corner, a margin on the 150 ps typical
limit at the ratio of section 1, move to a sibling leaf of their clock
buffer with room under the fanout limit within 150 um, and both leaves are
routed again. On the 671b51f database this finds two pins and moves the
worse one to the other leaf of its clock gate.

6 DRC of the 671b51f GDS
========================

The kit's deck ran to completion on the filled GDS of the 671b51f database,
in a sign-off run of its own, with the rule set that a release judges
(``extra_rules = false``); the kit's density rules are no longer among the
block's limits.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1254 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

7 Run of the changed design
===========================

The design of commits ffe28a9 to ffd9672 ran from synthesis on 12 threads,
stage by stage in one build folder. The following table gives the flow's
own estimates by stage.

.. table:: Flow estimates by stage, both corners

   ================ ============== ============= ========================================
   Stage            Setup WNS (ns) Hold WNS (ns) Notes
   ================ ============== ============= ========================================
   Placement        -0.207         -0.501        CA loop +0.046 ns; 34 min
   Clock tree       +0.12          -0.53         1,165 hold buffers (6,331 before)
   Global route     -0.06          -0.25         no overflow after 62 extra iterations
   Detailed route                                0 violations; antenna rounds of 46, 2, 0 nets
   ================ ============== ============= ========================================

The clock tree took 8 min, global routing with its repair 24 min (37 min
before) and detailed routing with its antenna rounds 1 h 11 min (1 h 22 min
before). The diodes of every antenna round were legalised with the padding
in force, and every placement check passed.

At the clock tree, hold repair stopped at -0.544 ns on scan inputs of the
register port's ``clk_reg`` registers (RSZ-0064), whose clock arrives up to
0.76 ns after their scan predecessors' and whose hold uncertainty is
0.75 ns. The repair on the global routes then reached +0.050 ns with 68
more hold buffers; the stage's last estimate, after the diodes were
legalised, read -0.25 ns.

8 ECO stage of the run
======================

The ECO stage ran two rounds in 46 min, and the following table gives its
timing on the extracted wires at the start and after each round.

.. table:: ECO rounds, flow's extraction, worst of both corners

   ===== ============== ============ ============ =============== ============
   Round Setup WNS (ns) TNS (ns)     Hold WNS     Slew misses     Rerouted nets
   ===== ============== ============ ============ =============== ============
   0     -0.212         -3.629       -0.231       967             
   1     -0.431         -6.940       +0.036       158             1,652
   2     -0.234         -0.779       +0.036       57              184
   ===== ============== ============ ============ =============== ============

Round 1 repaired slew and capacitance (156 cells resized, 91 buffers), then
hold (105 buffers), then setup, to +0.060 ns at its estimate; its reroute
of 1,652 nets and 42 antenna diodes lost 0.49 ns of setup on long rerouted
nets whose slew rose again. Round 2 repaired the 43 slew misses it found (18
resized, 18 buffers), rerouted 184 nets and recovered to -0.234 ns. The
scores (the sum of the worst setup and hold misses) ran -0.442, -0.431 and
-0.234, so the stage kept round 2. No register clock pin read over 170 ps
at the slow corner, so no pin was moved.

A first run of the rounds stopped in round 1 with DRT-0206: legalising the
antenna diodes with the padding also moved a routed updater cell that had
stood against a padded neighbour, and its wires stayed behind. The antenna
passes now route the nets of every moved cell again.

9 Sign-off of the run
=====================

The sign-off command ran every check on the final database in 18 min on
12 cores (``signoff run signoff/gemfish_roi.toml -j 12 --record --out
build/signoff_closure``). It read SIGNOFF FAIL, but only because four
pending rows no longer matched a miss: electrical slew and capacitance,
clock pin slew and hold now pass. With the rows brought up to date, a run
of the slack, electrical and clocks checks on the same database
(build/so_closure_open) read electrical PASS, clocks PASS (16 of 16 items)
and slack OPEN. The worst paths are in
runs/paths_972b3fc.txt.

.. code-block:: text

   FAIL  slack        38 of 40 items passed, 473 s
           fail setup/func/slow_1p08V_125C: -0.23355 ns (at least 0), u_doublet_former.low[0]$_DFFE_PN0P_/Q
           to u_doublet_former.stream_count[4]$_DFFE_PP_/D; 4 of 30959 endpoints miss, by 0.7792 ns in all
   PASS  lvs          11 of 11 items passed, 982 s
   PASS  drc          3 of 3 items passed, 1066 s
   SIGNOFF FAIL gemfish_roi (not signed off): 26 passed; failed: slack, clocks, electrical

The remaining miss lies in the doublet former. ``low[0]`` fans out through
a tree of thirteen repair buffers, eight of them buf_1 or buf_2 at 0.41 to
0.73 ns a stage, which take 5.43 ns of the path. The cause is the sizing of
that tree, not its wire, so a sizing round on the routed database is the
next step.

The following table gives each class before and after, from the sign-off
runs on the database of 671b51f (build/signoff_main) and of 972b3fc
(build/signoff_closure).

.. table:: Closure classes, sign-off figures

   ================================= ==================================== ====================================
   Class                             671b51f                              972b3fc
   ================================= ==================================== ====================================
   Setup, func, slow                 -0.256 ns, 65 endpoints, CA loop     -0.234 ns, 4 endpoints, former
   Hold, fast                        -0.020 ns, one endpoint              +0.024 ns, met
   SRAM read data capacitance        10 pins over 64 fF, 76.3 fF worst    met
   Neighbour-table input slew        2 pins at 0.702 ns (0.595 limit)     met
   Register clock pin slew, typical  218 ps on one pin (150 limit)        met
   DRC                               not run, then PASS on its GDS        PASS
   LVS                               PASS                                 PASS
   check_routed, padding             diodes against padded cells          met
   check_routed, trunk layers        1,896 nets below Metal5              1,911 nets below Metal5
   ================================= ==================================== ====================================

The project's own checks ran on the final database (``make -k
own-checks``): the four-state reset simulation, the scan shift through all
nine chains, the clock report (47.8% utilisation at the start and 58.6% at
the end; insertion delay from the tree stage's database with placement
parasitics, 3.066 to 4.085 ns for ``clk_core`` at the slow corner), the rail
report and the abstract check pass; ``check_routed`` fails on the trunk
layers alone.

10 Designed clock trunk, first attempt
======================================

A script drew the ``clk_core`` and ``clk_reg`` trunks on a copy of the
placed database of 671b51f: a balanced binary spine of buf_16 along the
corridor centre with repeaters above 800 um, TopMetal1 ribs to 32 buf_8 taps
(three for ``clk_reg``), every buffer fixed with its via stacks on free
Metal5 tracks, and the tree builder given the tap nets and the gated clock
nets. The drawn trunk met the routed-database rule check (31 trunk nets, no
wire off Metal5 and TopMetal1, none on a reserved track) and the router's
own rule check, and global routing left it untouched while its nets were
held as special nets. Sign-off's extraction reads only ordinary wiring: the
same trunk left as special wiring in a routed database failed the
parasitics check (1,903 nets without parasitics), so the trunk must be
ordinary wiring that the routers are kept off.

The trunk reached its taps within 0.18 ns, but the clock as a whole was
worse than the tree builder's, as the following table gives (tree stage,
placement parasitics, slow corner unless named).

.. table:: Tree builder against the drawn trunk, clock tree stage (estimate)

   ============================== ========================== ==========================
   Figure                         Tree builder, 671b51f      Drawn trunk
   ============================== ========================== ==========================
   clk_core arrival, min to max   3.041 to 3.966 ns          2.478 to 4.452 ns
   clk_core skew, slow and fast   0.924, 0.702 ns            1.974, 1.161 ns
   clk_reg skew, slow and fast    0.602, 0.445 ns            1.057, 0.564 ns
   Hold buffers                   6,331                      9,873
   ============================== ========================== ==========================

The builder builds each gated clock net apart and does not balance it
against the ungated registers of the same tap, so registers behind clock
gates arrive 0.4 to 1.2 ns after the others. The 1,846 clock nets below the
taps that drive only buffers would still route below Metal5. The attempt
was therefore not taken into the flow. A second attempt needs the leaf
level drawn as well, from each tap to its leaf buffers and gates, and the
trunk's extracted resistance in the stage's timing, since the clock wire
model charges the drawn Metal5 wires at 2.49 ohm/um against their 0.68.

11 Third ECO round
==================

The ECO script of 972b3fc ran once more in a scratch build folder, with the
stage's result (the database of section 9) as its input, so its first round
there is the design's third. It repaired 26 slew misses (7 cells resized, 2
buffers) and one setup endpoint by sizing, rerouted 50 nets, and ended at
+0.052 ns setup and +0.036 ns hold on its own extraction; a further round
found nothing to reroute and gained nothing, so the stage kept that
database. The sign-off command then ran the slack, electrical and clocks
checks on it (``signoff run signoff/gemfish_roi.toml -D
results=build/eco3_check --only slack,electrical,clocks``, with that
database as 6_final.odb and the synthesised netlist of the run):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 231 s
   FAIL  slack        39 of 40 items passed, 231 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
           gemfish_roi:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  clocks       16 of 16 items passed, 356 s
   figures: setup_slack_ns=0.051809 hold_slack_ns=0.024591

Every setup and hold item passed (setup +0.052 ns at func/slow, hold
+0.025 ns at func/fast); the slack check failed only on its pending row.
The ECO stage now allows three rounds. That database was not streamed,
filled or checked by the other checks, and the flow has not been rebuilt
with three rounds, so the pending row stays until a whole ``make signoff``
gives the same result.

12 One make signoff from a clean checkout
=========================================

``make signoff`` ran on a fresh clone of commit cec620e with an empty
build folder, on 12 threads for the flow and ``-j 8`` for the sign-off
command, ECO included. Stage times, from the flow's logs:

.. table:: Stage times of make signoff, commit cec620e

   ================================ ========== =====================================
   Stage                            Minutes    Result
   ================================ ========== =====================================
   Synthesis and floorplan          3
   Placement                        21         repair 17 min
   Clock tree                       5
   Global routing                   15         no overflow; -0.06 ns setup, -0.25 ns hold (estimate)
   Detailed routing                 51         antenna rounds 46, 2, 0 nets; 0 violations
   ECO, three rounds                62         scores -0.442, -0.431, -0.234, 0.000; round 3 kept
   Fill, GDS, final report, views   10
   Sign-off command (``-j 8``)      25         SIGNOFF FAIL on a stale pending row only
   Own checks                       4          check_routed fails on the trunk layers
   Total                            196
   ================================ ========== =====================================

Every stage up to the second ECO round gave the figures of the
stage-by-stage run of 972b3fc (section 9) to the last digit, so the flow
repeats on a fixed thread count. The third round did what the same
script did on the copy (section 11): it repaired 26 slew misses (7 cells
resized, 2 buffers) and six setup endpoints with one resize, and rerouted
50 nets. Its own estimate was then +0.090 ns setup at slow and +0.036 ns
hold at fast, with 27 slew misses left by its own count, which sign-off's
electrical check does not find. The stage allows three rounds, so it
stopped there and kept the third.

The sign-off command passed 28 checks and failed one, slack, on one item:
the setup pending row, under which nothing failed any more (setup
+0.090 ns at func/slow, hold +0.024 ns at func/fast, electrical 19 of 19,
clocks 16 of 16, DRC 3 of 3, LVS 11 of 11). The row was removed (commit
de31424), and ``make signoff`` ran once more in the same checkout: the flow
stages stood, since none of their inputs had changed, and only the
sign-off command and the own checks ran.

.. code-block:: text

   make signoff (commit de31424, same checkout and build folder)
   SIGNOFF PASS gemfish_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.089809 hold_slack_ns=0.024139 power_mw=77.579
            cell_area_um2=1.9066e+06 wire_length_um=7.0337e+06 synth_cells=1.2394e+05

The run took 25 min for the sign-off command at ``-j 8``. Static drop is
0.14% on VDD and 0.15% on VSS, fed over the TopMetal1 pins; DRC (3 of 3,
the release's rule set) and LVS (11 of 11) pass; the figures were recorded
in runs/signoff.csv. The worst setup endpoints are still the doublet
former's ``stream_count`` registers behind ``low[0]``, now at +0.090 ns.

.. table:: Classes of the closure, before and after

   ================================= ================================== ==================================== ==========
   Class                             671b51f                            cec620e, make signoff                Section
   ================================= ================================== ==================================== ==========
   Setup, func, slow                 -0.256 ns, 65 endpoints            +0.090 ns                            2, 12
   Hold, fast                        -0.020 ns, one endpoint            +0.024 ns                            5, 12
   SRAM read data capacitance        10 pins over 64 fF, 76.3 fF worst  met                                  3, 12
   Neighbour-table input slew        2 pins at 0.702 ns (0.595 limit)   met                                  3, 12
   Register clock pin slew, typical  218 ps on one pin (150 limit)      met                                  3, 12
   DRC                               not run to completion              PASS                                 6, 12
   check_routed, padding             diodes against padded cells        met                                  4, 12
   check_routed, trunk layers        1,896 nets below Metal5            1,911 nets below Metal5              10, 13
   One make signoff, clean checkout  never run                          SIGNOFF PASS; check_routed fails     12
   ================================= ================================== ==================================== ==========

The release bars were then run on the same database, in a folder of
their own (``signoff run signoff/gemfish_roi.toml -j 12 --release --out
build/signoff_release``): SIGNOFF PASS, 30 checks passed, the recorded
figures among them. No release was made from it, since the routed-database
rule check still fails.

Own checks on this database: the four-state reset simulation, the scan
shift through all nine chains (14,868 flops), the clock report, the rail
report and the abstract check pass; ``check_routed`` fails on the trunk
layers alone (1,911 nets: 1,852 of ``clk_core``, 59 of ``clk_reg``) with no
padding encroachment, no shape on a reserved track and none on TopMetal2.
The worst paths are in runs/paths_cec620e.txt, and the layout picture with
the units coloured is runs/units_cec620e.png.

13 Clock trunk, second attempt: routing the tree builder's trunk nets
=====================================================================

The second attempt keeps the tree builder's tree, whose skew the first
attempt could not match, and asks only that its trunk nets be routed on
Metal5 and TopMetal1. Global routing already does so: it routes them in the
clock range Metal5 to TopMetal1 (flow/route_pre.tcl), and of the 41,736
guides of the 1,928 trunk nets in the global-routed database of 972b3fc,
27,623 are below Metal5: 26,120 of them over a pin of the net (the stack
in the pin's 7.2 um tile), 414 in a tile beside such a tile, and 1,089
elsewhere. The detailed router then breaks the rule in three
ways, read from the routed database: vertical steps on Metal4 between two
Metal5 tracks, also where the net has no Metal4 guide; Metal4 and Metal3 runs
from a pin to the Metal5 track over a neighbouring tile; and stubs from a
pin whose own Metal5 track is reserved or under a strap.

A trial script, flow/trials/trunk_route_trial.tcl, routes the trunk nets
alone on a copy of the global-routed database of 972b3fc: every other net
loses its guides, wires and pins, so the cells' pins stay as blockages.
It then counts, as scripts/check_routed.tcl does, the trunk nets with a
wire below Metal5 that is not wholly within 1 um of one of the net's pins.
Each mode ran on 4 threads.

.. table:: Trunk nets routed alone, 1,928 nets of the 972b3fc tree

   ============================== ========== ========================== ==================
   Mode                           Passes     Router violations          Nets failing rule
   ============================== ========== ========================== ==================
   free: Metal2 to TopMetal1      to clean   0, in 506 s                1,904
   top: Metal5 to TopMetal1       4          24,279 to 17,337, 1,445 s  0, not legal
   windows: Metal2 to Metal4 only 8          26,793 to 9,073, 3,231 s   1,330
   within 1 um of trunk pins
   ============================== ========== ========================== ==================

Alone, with no other net in the way, the router still puts 63,549 um of
the trunk's 329,808 um on Metal4 (free mode): it takes Metal4 for every
short vertical step, since a step on TopMetal1 costs two TopVia1 cuts.
Confined to Metal5 and TopMetal1 (top mode), it must stack vias straight
onto each pin, and no buf_16 input pin has a Via1 site under a Metal5
track: the pin spans 1.52 to 1.85 um above its row, and with nine tracks
to a 3.78 um row the tracks stand at the same height in every row. Every
wire then lies on the two layers, but the router does not converge: of
the 16,072 markers in the router's report after four passes, 6,861 are against the
reserved-track blockages, 2,303 against the grid and 5,656 between trunk
nets. With Metal2 to Metal4 open only within 1 um of each trunk pin (windows mode), it routes through the obstructions where it
finds no other way (6,671 of the 9,073 markers are against them) and
1,330 nets still fail.

Holding routed nets through detailed routing was tried on its own, with
flow/trials/trunk_hold_trial.tcl on the free-mode result: every second of
the 1,928 routed clock nets was held (its wire detached and kept, its
shapes made special wiring of the net), and the router rerouted the other
964 nets around them in 204 s on 8 threads, to 0 violations. A held net
that keeps its instance pins makes the router's writer crash after the
last pass (signal 11 in dbITerm::setAccessPoint, from
Writer::updateDbAccessPoints), so the trial disconnects the held nets'
pins for the routing and connects them again after it. No held shape
changed, every rerouted net had its wire, and every held net got its own
wire back with all its shapes. The trial does not extract or time the
released wires.

The stock router therefore cannot be held to the two layers. The third
attempt draws the trunk nets of the tree builder's tree by script, as the
first attempt drew its own spine: each trunk buffer moved to a site whose
pins reach a free Metal5 track within 1 um (Metal2 jog, then a via stack),
Metal5 runs along the tracks, TopMetal1 for every vertical step, the drawn
nets held through both routers and the ECO as in the hold trial, and
released as ordinary wiring before extraction. A track grid whose Metal5 tracks
cross the buf_16 input pins would remove the jogs; it moves the reserved
tracks and is a floorplan change.

14 Clock trunk, third attempt: trunk cells on sites with Metal5 access
======================================================================

Section 13 found the router confined to Metal5 and TopMetal1 unable to reach
the trunk pins. A reading of the track grid corrects its cause: the input
pin of a buffer (1.52 to 1.85 um above an R0 row, 1.93 to 2.26 um in an MX
row) does lie under a Metal5 track, the fifth or sixth of the row's nine,
but that track is reserved in one row of four and lies under or beside a
Metal5 strap in others, and the tree builder places its buffers without
regard to either. The third attempt therefore moves the cells, not the
wires.

flow/trials/trunk_site_trial.tcl reads the database after the clock tree
and moves every cell with a pin on a trunk net (as scripts/check_routed.tcl
defines one) to the nearest site where each such pin has a straight
Via1-to-Via4 stack under a free Metal5 track: not reserved, at least
0.34 um from a Metal5 strap, clear of the Metal4 straps, and 2 um (same
track) or 1 um (next track) from another trunk net's stack. Cells keep their
fence and row orientation; the legaliser then places the rest around them.
flow/trials/trunk_route_trial.tcl, now able to route a database without
global routes (TRIAL_GRT), then routes the trunk nets alone in top mode.

Both ran on the clock-tree database of the `make signoff` run of b926f72
(build folder of that clean clone, not committed):

.. table:: Third attempt, trial figures

   ================================== =============================================
   Item                               Figure
   ================================== =============================================
   Trunk nets / cells with a trunk    1,929 / 5,394
   pin
   Cells left in place / moved        1,764 / 3,606 (mean 7.97 um, worst 160.6 um)
   Cells without a site               24, all in the updater fence, where only
                                      about two rows in five give the input pin
                                      a free track and the trunk cells of the
                                      gated clocks fill them
   Other cells moved by the           17,912 (mean 6.30 um, worst 197.2 um)
   legaliser
   Trunk global routing (Metal5 and   0 overflow, 420,127 um, 24 s
   TopMetal1)
   Detailed routing, top mode, 13     16,575 after pass 0, 26,923 after pass 1,
   passes on 3 threads (5,340 s)      then falling to 12,041 after pass 12
                                      (7,466 shorts, 4,523 Metal5 spacing)
   Trunk nets breaking the rule       0 (every wire on Metal5 and TopMetal1),
                                      but not legal
   ================================== =============================================

The router still does not converge within 13 passes, though it falls
steadily. The site search succeeds for all but 24 cells, so pin access is
no longer the only cause; the remaining markers are shorts and spacing on
Metal5 between trunk nets and between trunk nets and the few nets that keep
shapes there. Not yet run: the route with all cells sited (relaxed stack
spacing in the fence), the full 64 passes, the timing of the moved
placement (skew, hold buffers) and the flow stage that would hold the
routed trunk through global and detailed routing (section 13's method).
The class stays open; section 13's sentence that no buf_16 input pin has a
Via1 site under a Metal5 track is wrong, as read above.

14.1 Second run of the trial, commit 6cb2628
--------------------------------------------

The trial was repeated on the clock-tree database of the ``make signoff``
run of commit 6cb2628 (section 15; stage inputs equal to those of b926f72),
with three changes, each for a cause read in the first run:

- Cells without a site get a second pass of the site search with half the
  stack spacing (1 um on the same track, 0.5 um on the next) and a wider
  search (24 rows and 500 sites either way).
- TopMetal1's track pitch in the technology LEF (2.28 um) is below its
  width plus spacing (1.64 + 1.64 um), so two neighbouring tracks can never
  both carry a wire. The trunk route gets every second track (4.56 um,
  ``TRIAL_TM1_PITCH``).
- The router's final report is read by flow/trials/drc_markers.py (counts
  by type and layer, by what a marker is between, by band of x, and the
  nets in most markers).

flow/trials/trunk_timing_trial.tcl times both databases at both corners
with wires estimated from the placement (estimates, not sign-off timing).

.. table:: Third attempt, second run (clock-tree database of 6cb2628)

   ================================== =============================================
   Item                               Figure
   ================================== =============================================
   Trunk nets / cells with a trunk    1,929 / 5,394; 6,626 access points
   pin
   Cells left in place / moved        1,764 / 3,628 (mean 9.04 um, worst 309.8 um)
   Cells sited in the second pass     22 of the 24 left by the first
   Cells without a site               2 leaf buffers in the updater fence
                                      (``clkbuf_leaf_138`` and ``_139`` of
                                      ``clk_core_regs``); the trial exits 1
   Other cells moved by the           17,925 (mean 6.36 um, worst 197.2 um)
   legaliser
   Clock tree before / after the      ``clk_core`` insertion 3.066 to 4.085 ns /
   moves, slow corner, placement      3.062 to 4.079 ns; ``clk_reg`` 1.872 to
   estimate                           3.061 ns / 1.875 to 3.059 ns
   Same, fast corner                  ``clk_core`` 1.694 to 2.473 ns / 1.688 to
                                      2.466 ns; ``clk_reg`` 0.981 to 1.954 ns /
                                      0.984 to 1.956 ns
   Worst slack before / after,        setup +0.122 / +0.121 ns; hold -0.526 /
   placement estimate, before repair  -0.514 ns, one failing endpoint in each
   Trunk global routing               0 overflow, 438,955 um, 162 s
   Detailed routing, top mode,        20,735 after pass 0, 28,090 after pass 1,
   7 passes on 3 threads (2,973 s)    then 26,631, 23,326, 20,815, 18,998 and
                                      17,985 (16,378 markers in the report)
   Trunk nets breaking the rule       0 (every wire on Metal5 and TopMetal1),
                                      but not legal
   ================================== =============================================

The moves leave the clock tree's insertion delay and spread within 7 ps of
the tree builder's placement at both corners, and the slack unchanged at
this estimate; the hold buffers that the flow would add were not counted,
since the moved placement did not go through the flow's repair.

The same route with ``TRIAL_END_ITER`` unset was stopped after nine
passes (16,661 violations, the same figures pass by pass as the run
above), since it fell more slowly than the first run of section 14 with the
stock TopMetal1 pitch (12,041 after 13 passes); the wider pitch did not
help. The markers of the seven-pass run (runs/trunk_markers_6cb2628.txt):

.. code-block:: text

   16378 markers
        9344  Short on Metal5
        4435  Metal Spacing on Metal5
        1756  Metal Spacing on TopMetal1
         656  Short on TopMetal1
         126  Cut Short on TopVia1
   between: 13741 two nets, 1478 a net and an obstruction, 1159 one net

Of the 16,378 markers, 6,780 (41%) lie inside the updater fence, which is
4% of the core area (532 x 359 um), and the next densest bands are the
corridor around x = 2,300, 2,900 and 3,500 um. The fence holds 1,555 of the
6,626 trunk access points and 585 of the 1,929 trunk nets: the clock gates
of the updater's state registers each start a small tree of their own, all
inside the fence, whose nets count as trunk nets since they drive only
buffers. On Metal5 alone (one horizontal layer, a quarter of its tracks
reserved and more under the straps) with TopMetal1 for every vertical step,
these nets have no room near their pins: each TopVia1 pad (0.62 um on a
0.42 um pitch) takes the tracks on both sides, and a stack's Metal5 pad
needs 0.72 um of track for its minimum area. Global routing on 7.2 um tiles
does not see this and reports no overflow.

flow/trials/trunk_gated_count.tcl counts the trunk nets of the same
clock-tree database by where they stand in the tree:

.. code-block:: text

   trunk_gated_count: 673 clock gates; 1929 trunk nets, 1606 behind a clock gate;
   573 driven in the updater fence, 533 of them behind a clock gate

So 1,606 of the 1,929 nets that the routed-database check counts as trunk
nets are buffer levels of the 673 clock gates' own subtrees, below the
spine and ribs that the specification (section 10) names the trunk, and
533 of the 573 trunk nets driven inside the fence are such nets.

The same route was then run on those 323 trunk nets alone, the spine, ribs
and buffer levels that no clock gate drives (``TRIAL_UNGATED``; sited
database, top mode, the stock TopMetal1 pitch, 61 passes to the router's own end, on 12
threads, 1,345 s): the router fell from 1,595 violations after the first
pass to 44 after 22 and 11 after the last, and no wire lies below Metal5.
The 11 markers are all on Metal5 (8 shorts, 3 spacing), 9 of them between a
trunk net and an obstruction or a strap: 5 at the two leaf buffers in the
fence that found no site (x = 4,134 and 4,238 um), 4 at the clock ports on
the west edge (x under 2 um), and 2 where ``clknet_6_13`` meets an
obstruction at y = 324.6 um. The part of the tree that the specification
calls the trunk therefore nearly routes on Metal5 and TopMetal1 once its
cells are sited; the subtrees behind the clock gates do not.

Result of the third attempt: with every trunk pin but two given a straight
via stack under a free Metal5 track, and the trunk nets routed alone, the
stock detailed router still leaves about 18,000 violations and does not
converge, mostly Metal5 shorts between trunk nets inside the updater
fence. The flow stage that would hold a routed trunk through routing and
the ECO (section 13's method) was not written, since there is no legal
trunk route to hold. Three attempts (sections 10, 13 and 14) have not
closed the class, so it stays in signoff/pending with its figure from
section 15 (1,911 nets) and this cause. A further attempt would route
the 323 ungated trunk nets on Metal5 and TopMetal1 after siting their
cells (the two fence cells and the port stacks still to be solved), and
take the clock gates' subtrees off the trunk layers, either by having each
gate drive its registers' leaf nets directly or by a decision, stated in
the specification and the check, that a gate's subtree is leaf level below
a rib tap.

15 Make signoff of commit 6cb2628 and release 1.0
=================================================

``make signoff`` ran on a fresh clone of commit 6cb2628 with an empty build
folder, on 12 threads for the flow and ``-j 8`` for the sign-off command,
ECO included. Its flow inputs are those of cec620e and b926f72.

.. table:: Stage times of make signoff, commit 6cb2628

   ================================ ========== =====================================
   Stage                            Minutes    Result
   ================================ ========== =====================================
   Synthesis and floorplan          3
   Placement                        25
   Clock tree                       6
   Global routing                   20
   Detailed routing                 50         0 violations
   ECO, three rounds                58         scores -0.442, -0.431, -0.234, 0.000; round 3 kept
   Fill, GDS, final report, views   10
   Sign-off command (``-j 8``)      20         SIGNOFF PASS, 29 checks
   Own checks                       3          check_routed fails on the trunk layers
   Total                            195
   ================================ ========== =====================================

Every figure of the sign-off command equals that of cec620e (section 12) to
the last digit, and ``--record`` left runs/signoff.csv unchanged:

.. code-block:: text

   SIGNOFF PASS gemfish_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.089809 hold_slack_ns=0.024139 power_mw=77.579
            cell_area_um2=1.9066e+06 wire_length_um=7.0337e+06 synth_cells=1.2394e+05

Own checks: the four-state reset simulation (4,707 samples, none unknown),
the scan shift through all nine chains (14,868 flops), the clock report,
the rail report and the abstract check pass. ``check_routed`` fails on the
trunk rule alone, 1,911 nets (1,852 of ``clk_core``, 59 of ``clk_reg``),
with no padding encroachment, no shape on a reserved track and none on
TopMetal2; ``make signoff`` exits 2 for that reason. Clock report
(``build/own/clocks.txt``; latencies from the clock-tree database with
placement parasitics and no derate):

.. code-block:: text

   Utilisation   start 2_floorplan.odb 47.8 %, end 6_final.odb 58.6 %
   clk_core  slow  insertion 3.066 to 4.085 ns  skew 1.020 ns
   clk_core  fast  insertion 1.694 to 2.473 ns  skew 0.779 ns
   clk_reg   slow  insertion 1.872 to 3.061 ns  skew 1.189 ns
   clk_reg   fast  insertion 0.981 to 1.954 ns  skew 0.973 ns

The worst paths are in runs/paths_6cb2628.txt, and the layout picture with
the units coloured is runs/units_6cb2628.png.

The hand-off views that this run built (abstract, Liberty at the slow and
fast corners, the constraints of each mode) were committed under views/,
and signoff/gemfish_roi.toml names them under ``[[rebuilt]]``, so that
every later run compares them with the views it builds. The GDS, netlist
and SPEF are rebuilt by ``make views``.

Release 1.0. The release bars ran on the same database from commit
0fcb0c0, which adds the committed views to commit 6cb2628 and changes no
flow input (``signoff run signoff/gemfish_roi.toml -j 12 --release --out
build/signoff_release``, 18 min):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gemfish_roi: 31 passed; not applicable: frozen, levels, faults

Release 1.0 is made from this database, with the trunk rule of the
routed-database check pending after three attempts (section 14): the
design is not signed off, since that check is part of the job.

.. table:: Classes of the closure at release 1.0

   ================================= ================================== ==================================== ==========
   Class                             671b51f                            6cb2628, make signoff                Section
   ================================= ================================== ==================================== ==========
   Setup, func, slow                 -0.256 ns, 65 endpoints            +0.090 ns                            2, 15
   Hold, fast                        -0.020 ns, one endpoint            +0.024 ns                            5, 15
   SRAM read data capacitance        10 pins over 64 fF, 76.3 fF worst  met                                  3, 15
   Neighbour-table input slew        2 pins at 0.702 ns (0.595 limit)   met                                  3, 15
   Register clock pin slew, typical  218 ps on one pin (150 limit)      met                                  3, 15
   DRC                               not run to completion              PASS (release rule set)              6, 15
   check_routed, padding             diodes against padded cells        met                                  4, 15
   check_routed, trunk layers        1,896 nets below Metal5            1,911 nets below Metal5; pending     10, 13, 14
                                                                        after three attempts
   One make signoff, clean checkout  never run                          SIGNOFF PASS; check_routed fails     15
   ================================= ================================== ==================================== ==========
