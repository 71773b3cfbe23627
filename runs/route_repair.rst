==========================================================
Run record: the whole flow with repair at global route
==========================================================

1 Run
=====

The flow ran from an empty build folder to the hand-off views on 12
threads (``make views``). Synthesis, floorplan, placement and the clock
tree ran at commit fe49a22, whose RTL is that of the frozen design written
so that Icarus elaborates it (runs/own_checks.rst section 3). Global
routing ran at commit f10b373 and the ECO stage at commit 671b51f; the
commits between change only the routing hooks (flow/route_post.tcl) and the
ECO stage (flow/eco.tcl), which are inputs of those stages alone, so the
earlier stages' databases stand for the later commits. The flow's inputs,
RTL included, are the same at commit 671b51f.

Two runs stopped on the way, and each was started again from the stage
that changed:

- The first timing repair at global route stopped at once with EST-0104
  (inconsistent parasitics state). The flow's antenna repair edits the
  database after its last estimate, and an estimate from global routes does
  not clear the nets so marked; an estimate from placement does. The hook
  now makes one before the estimate from global routes (commit f10b373).
- The first ECO run crashed (signal 11) in OpenSTA's fanout count
  (``sta::max_fanout_violation_count``), called to decide whether the design
  needed repair. The stage now counts slew and capacitance misses only
  (commit 671b51f).

2 Placement and clock tree
==========================

.. code-block:: text

   slow  setup WNS   -0.145 ns  TNS     -0.168 ns  hold WNS   -0.512 ns
   fast  setup WNS    2.217 ns  TNS      0.000 ns  hold WNS   -0.653 ns
   CA loop: 513 state registers, arrival 6.388 ns, slack 0.104 ns at slow

Placement gave the figures above (flow estimate, hold not yet repaired), the
same as the clean CI run of commit fe49a22. The clock tree step repaired
658 setup endpoints with its 0.4 ns margin and inserted 6,331 hold
buffers, ending at +0.16 ns of setup and +0.09 ns of hold at its estimate.

3 Global routing
================

Global routing reached no overflow (186 extra iterations in rounds of
five, 23 min 22 s), with Metal2 at 51.1%, Metal3 at 54.8%, Metal4 at 11.8%
and Metal5 at 25.8% of the derated capacity, and 9,310,716 um of wire.

The new timing repair on the global routes (flow/route_post.tcl) found 124
setup endpoints failing and repaired them to +0.052 ns with 59 resized
cells, 10 buffers, 20 pin swaps and one buffer removed; it then found 243
hold endpoints and inserted 143 hold buffers. The antenna repair with a
30% margin found 14 nets and placed 9 diodes. After legalisation and
incremental routing of the changed nets the stage ended at:

.. code-block:: text

   worst slack max -0.17
   worst slack min 0.01

against -0.83 and -0.10 ns on the previous routing without repair
(runs/route_freeze.rst section 2). The stage took 36 min 47 s.

4 Detailed routing
==================

Detailed routing ended with no violation after six iterations (47,374,
12,232, 11,035, 211, 1, 0) in 50 minutes. The antenna check then found 49
nets, whose diodes took one more route, and one net after it, so two
rounds of repair; the stage took 1 h 22 min in all, at a peak of 9.2 GB,
against 3 h 2 min on 8 threads for the previous routing (1 h 54 min of
detailed routing and two antenna rounds of about half an hour each).

5 ECO stage
===========

The ECO stage's extraction of the routed database read:

.. code-block:: text

   [INFO FLW-0960] eco before  slow setup WNS  -0.160 ns TNS    -2.443 ns  hold WNS   0.033 ns TNS     0.000 ns
   [INFO FLW-0960] eco before  fast setup WNS   2.601 ns TNS     0.000 ns  hold WNS  -0.079 ns TNS    -0.525 ns
   [INFO FLW-0970] eco: 1150 slew and 13 capacitance violations

The repair of slew and capacitance resized 200 cells and inserted 89
buffers on 268 nets, leaving none; the hold repair inserted 87 buffers
(+0.050 ns at its estimate), and the setup repair by sizing and pin swaps
ended at +0.080 ns at its estimate. 2,094 nets of changed cells were
routed again.

After the reroute, three rounds of antenna repair (30 nets, then 1, then
none) and the last extraction, the stage read:

.. code-block:: text

   [INFO FLW-0960] eco after   slow setup WNS  -0.256 ns TNS    -7.619 ns  hold WNS   0.150 ns TNS     0.000 ns
   [INFO FLW-0960] eco after   fast setup WNS   2.610 ns TNS     0.000 ns  hold WNS  -0.020 ns TNS    -0.020 ns

The reroute of the changed nets cost 0.34 ns of setup against the
estimate on the old wires, so the stage ended worse in setup than it began
(-0.160 ns). The stage took 52 minutes; the final stage, GDS, fill and
views took 14 more.

6 Sign-off
==========

.. code-block:: text

   signoff run signoff/gemfish_roi.toml -j 10 --record --only (every check but drc and lvs) --out build/signoff_main
   signoff run signoff/gemfish_roi.toml -j 2 --only lvs --out build/so_lvs

DRC was left out: the kit's deck took over two hours on the first routed
GDS without finishing (runs/signoff.rst section 8), longer than was left.
The results:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, crossings, antenna,
         placement, equiv, mutants, gatesim, parasitics, corners, grid, power,
         macros, exceptions, constrained, sdc, ir
   N/A   frozen, rebuilt
   OPEN  slack        36 of 39 items passed
   OPEN  electrical   13 of 19 items passed
   FAIL  clocks       14 of 16 items passed

   fail setup/func/slow_1p08V_125C: -0.25618 ns (at least 0), u_ca_updater.state_low[45]$_DFFE_PN0P_/Q to u_ca_updater.state_high[53]$_DFFE_PN0P_/D; 65 of 31129 endpoints miss, by 7.619 ns in all
   fail hold/func/fast_1p32V_m40C: -0.019714 ns (at least 0), u_angle_cut_array.nbr_data[31]$_DFF_PN0_/Q to u_angle_cut_array.lane_kept[82]$_DFFE_PP_/SCD; 1 of 30703 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_nbr_mem_0.u_macro/A_DIN[24] 0.702 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_seg_mem_0.u_macro/A_DOUT[54] 76.31 fF (at most 64)
   fail slew/func/typ_1p20V_25C (clocks): 218.24 ps (at most 150), u_hit_loader.g_layer[2].g_sector[1].second[4]$_DFFE_PN0P_/CLK; 1 of 14953 pins over

The run ended ``SIGNOFF FAIL gemfish_roi (not signed off): 24 passed;
failed: clocks; open: slack, electrical``. The clocks check failed because
its one miss had no pending row when the run started (the earlier routing
passed every clock item); the row was added after it, and the check run
alone then read ``OPEN  clocks  14 of 16 items passed`` (``signoff run
signoff/gemfish_roi.toml -j 6 --only clocks --out build/so_clocks``). The run wrote its
figures to runs/signoff.csv (power 79.1 mW, wire 7,103,130 um, cell area
1,912,760 um2, 124,433 cells after synthesis with buffers). IR drop was
0.12% on VDD and 0.14% on VSS. LVS passed its 11 items in a run of its own,
with the SRAMs as the kit's black boxes. The scan-enable slew of the cloned clock gates, open on the
previous routing, passes. The slack equals the ECO stage's own estimate of
section 5 to the picosecond.

7 Own checks
============

On the final database: ``make reset-sim`` PASS (4,707 samples, none
unknown), ``make scan-shift`` PASS (9 chains), ``make report-clocks`` PASS
(58.7% utilisation at the end; clk_core insertion 3.041 to 3.966 ns at the
slow corner), ``make check-routed`` FAIL (1,837 clk_core and 59 clk_reg
trunk nets with wires below Metal5, and antenna diodes against padded
cells), as on the previous routing.
