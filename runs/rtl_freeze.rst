=========================================
Run record: RTL timing rework and freeze
=========================================

1 Cause
=======

The first sign-off run (runs/signoff.rst) failed setup in func mode at the
slow corner on 210 endpoints. Besides the flow's own share (small cells on
long wires that timing repair did not size, clock skew, early SRAM clocks),
three units had paths with too many logic levels or too much fanout for the
7.14 ns cycle once the wires of the 4.5 mm strip were added:

* pixel filter: both pixels against all 16 windows and the OR in one stage
  (-1.326 ns), and the frame word mux from ``window_present`` (-0.968 ns);
* hit loader: the 64-way link table read into the queue entries (-0.601 ns),
  clock gate enables from ``pixel_count`` and ``link_upper_valid`` (up to
  -0.728 ns), and ``head_frame`` into the pixel word (-0.325 ns);
* doublet former: the serve decision from the window edges (-0.585 ns), the
  walkers' 16-way table select into the SRAM address and ``walk_take``
  (-0.560 ns), and the priority pick into ``picked_lane`` (-0.352 ns).

2 Changes
=========

* Pixel filter: the compare is split in two stages (``hit_checks`` holds the
  128 bound checks, the next stage forms the match), window words are
  registered before the window flops, the frame word keeps its window and
  loads the next one from flops, and flags and high-fanout controls are
  formed a cycle ahead or copied. The pixel path from buffer read to result
  port is six cycles, the specification's limit.
* Hit loader: one-hot read selects are registered, and each layer gathers
  only its own 16 tables; table writes are qualified by a strobe for each
  half layer, so the late take decision reaches 16 flops; the pixel word is
  loaded from registered selects; ``pixel_hold`` loads on every taken word.
* Doublet former: the walkers hold their sector's table entries in flops,
  the lane compares are registered ahead of the match vectors, the serve
  flags, the stream move and the lane swap are registered a cycle ahead, and
  the pick registers and window edges are copied (with different polarity or
  reset, since synthesis merges equal registers even with a keep attribute).

* Doublet former intake: the loader's descriptor, its windows and the slot
  flags are registered in the former before acceptance. At the clock tree of
  the first run of the reworked RTL (section 5), acceptance from the
  loader's ``event_out`` registers across the block into ``lanes_hold`` and
  ``swap`` missed by 0.47 ns, with the loader clocked 0.84 ns after the
  former.

* Doublet former acceptance: an inverted copy of the output valid flag
  (``out_free``) serves acceptance. At the clock tree of the second run
  (section 5) the flag, placed towards the angle-cut array, reached
  ``lanes_hold`` and twelve clock gate enables through a hold buffer and
  long wires, -0.50 ns.

The hit loader and pixel filter keep their cycle behaviour apart from one
cycle of pixel path; the doublet former drains each block one cycle later
and starts each event one cycle after its handshake.

3 Bench and mutants
===================

The sign-off command's function checks pass on the reworked RTL (lock,
design, bench, coverage, mutants), with the bench figures of the following
table.

.. table:: Bench figures before and after

   ============================= ============ ============
   Figure                        7688f89      Frozen RTL
   ============================= ============ ============
   ``event_cycles``              830          837
   ``lane_cycles``               9,960        10,044
   ``window_latency`` workload   1,060        1,084
   ``window_latency`` worst      1,284        1,284
   ``samelayer_event_cycles``    1,033        1,029
   ============================= ============ ============

The mutant check left six survivors; the sector run now sends same-sector
pairs on every layer and sector and kills one, and the verdicts on the other
five are in runs/mutants.rst.

4 Unit estimates
================

Each unit was synthesised alone at 12 lanes and placed and repaired by
scripts/unit_timing.sh, before (7688f89) and after the rework. The script
repairs to 0.3 ns of slack, so the worst slack shows little; the count of
endpoints with little slack shows the change. A unit alone is more compact
than in the block, where about 1 to 2 ns more is lost to wires, clock skew
and clock gates, so these figures are estimates. Register enables are timed
as muxes here, which makes the hit loader's reworked enables (about 375
flops behind ``head_valid``) its worst path in this estimate only.

.. table:: Endpoints with little slack, unit alone (estimate)

   =============== ============= ====================== ======================
   Unit            Worst (ns)    Below +1.0 ns          Below +1.8 ns
   =============== ============= ====================== ======================
   Pixel filter    +0.09, +0.33  38, 16                 300, 100
   Hit loader      -0.06, -0.16  979, 687               2,285, 1,895
   Doublet former  +0.25, +0.31  492, 423               1,252, 856
   =============== ============= ====================== ======================

Each cell gives the figure before, then after. Register-to-register paths
alone improved more: below +1.8 ns, 289 to 8 in the pixel filter, 845 to 546
in the hit loader and 1,178 to 801 in the doublet former.

5 Runs of the reworked RTL
=========================

Two runs of the reworked RTL went through placement and the clock tree with
the flow changes of section 6, on the outline of 4,543.2 x 907.2 um.

.. table:: Flow estimates at placement and after the clock tree, slow corner

   ============================ ================ ================ ==========================
   Run                          Placement WNS    Tree WNS         Worst after the tree
   ============================ ================ ================ ==========================
   f7b58da, 8 threads           -0.093 ns        -0.47 ns         ``lanes_hold`` from the
                                                                  loader's ``event_out``
   c16d541 (intake), 4 threads  -0.035 ns        -0.72 ns         ``u_hit_mem_1`` read
                                                                  capture, 29 endpoints
   ============================ ================ ================ ==========================

In the second run the remaining misses after the tree were the read capture
of ``u_hit_mem_1`` (-0.72 ns: the macro clocked at 4.19 ns against 2.93 to
3.11 ns at the capture registers, which stand four wire buffers from the
macro), ``lanes_hold`` and twelve clock gate enables (-0.50 ns, fixed in
the RTL as in section 2), the address of ``u_hit_mem_1`` (-0.40 ns), the
former's walker queues (-0.35 ns) and the angle-cut array's ``slope_z_3``
(-0.33 ns). The CA loop had +0.158 ns at placement.

Global routing of the first run reached no overflow after 136 extra
iterations (41 on the first routed database), with 9.35 m of wire against
8.62 m, and then stopped in the incremental routing after repair at global
route with GRT-0232 (congestion too high). Routed again without that
repair, it again reached no overflow, with setup WNS -1.21 ns and hold WNS
-0.08 ns at the flow's estimate. The floorplan was then set again
for the frozen RTL at 48% (the old outline gave 51.2% at the floorplan), so
the next run has 6.7% more core area.

The frozen RTL (commit 481fe5f) on the new outline gave the figures of the
following table, on 4 threads; the placement gave the same figures on 8
threads in the CI run.

.. table:: Frozen RTL on the new outline, flow estimates at the slow corner

   ============================= ============ ============ ======================
   Stage                         Setup WNS    Setup TNS    Hold WNS
   ============================= ============ ============ ======================
   Placement (ideal clocks)      -0.120 ns    -0.217 ns    -0.516 ns (before
                                                           the tree)
   Clock tree and its repair     +0.23 ns     0            +0.09 ns
   ============================= ============ ============ ======================

At placement the utilisation was 48.1% without the flow's buffers (50.7%
with them), and the CA loop had +0.109 ns. After the tree 29 endpoints stay
inside the 0.4 ns repair margin, the worst the read capture of
``u_hit_mem_1`` at +0.218 ns; the tree split 218 leaves behind 306 buffers,
and hold repair inserted 6,761 buffers (4.5% of the area). The picture
runs/cts_481fe5f.png shows this database. Its global route reached no
overflow after 131 extra iterations (26 minutes; Metal2 at 48.2% and
Metal3 at 52.0% of the derated capacity, 8953934 um of wire); the repair at
global route that follows and detailed routing have not finished yet.

6 Flow changes with it
======================

The flow changes that go with the freeze were tried on the old placement
(commit 3dba25e, 4 threads) up to the clock tree:

* the SRAM clock buffers are fed two stages above the capture leaf, not
  three;
* clock leaves with more than eight sinks, or with sinks more than 200 um
  from their buffer, are split into groups behind buffers of their own
  (253 buffers on 183 nets, among them the 16 gated-tree roots with 16 or 32
  sinks and the reset synchroniser 1.4 mm from its leaf buffer);
* every repair keeps 0.4 ns of setup margin (SETUP_SLACK_MARGIN);
* the platform copy's wire capacitance is 1.12 times the stock model, since
  sign-off's slow-corner extraction of the first routed database gave
  12.0% more capacitance than the flow's on every net above 50 fF, with the
  same resistance.

After the tree and its repair, the flow's estimate gave setup WNS -0.40 ns
(57 endpoints, the worst in the old pixel filter compare) and hold +0.09 ns,
against -0.54 and -0.18 ns for commit 6f26838; the repair inserted 7,109
hold buffers.

7 Open
======

* The SRAM clock buffer is fed a fixed number of stages above the capture
  leaf, whatever the length of the wire to it; the read capture registers
  are placed towards their loads rather than at the macro.
* Congestion after repair at global route (GRT-0232) on the old outline.

In the unit estimates several paths stay below the +1.8 ns aimed at: the
pixel filter's ``hit_checks`` inputs (each pixel bit drives 32 comparators),
the doublet former's lane swap look-ahead, pick copies and walker table
loads, and the hit loader's table reads at +1.7 ns with clock gates. Their
margin in the routed design is shown by the full run of the frozen RTL
(runs/runs.csv).
