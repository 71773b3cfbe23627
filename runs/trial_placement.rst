=========================================
Run record: trial placement
=========================================

1 Run
=====

``make ci`` on a clean checkout of commit 1bf0b8e, with the flow through
global placement at both corners: synthesis with inferred clock gates, the
floorplan at the outline derived below, scan replacement, the grid, global
placement, scan stitching by placement, timing repair and legalisation, then
the floorplan check and ``signoff run --early`` on ``3_place.odb``. The whole
CI run took 37 minutes on 8 threads.

2 Outline
=========

The first floorplan on the plan's 3,710 x 741 um core reached 75% utilisation,
because the design holds about 1.8 times the planned cells. The outline was
therefore derived again from the floorplan's 1,311,500 um2 of cells (scan
flip-flops and tie cells included) and 669,653 um2 of macros at 48%, as a 5:1
strip: a core of 4,543.2 x 907.2 um (4.12 mm2). The macro offsets of the plan
stretch with the core's width.

3 Result
========

The figures in the following table come from the flow's reports of this run
(``3_place_timing.rpt``, the stage metrics and ``3_8_check_floorplan.log``).

.. table:: Trial placement, commit 1bf0b8e

   =========================================== ===================
   Figure                                      Value
   =========================================== ===================
   Standard cells placed                       77,030
   Standard-cell area                          1,412,890 um2
   Utilisation, cells and macros over core     50.5%
   Scan flip-flops                             13,449 in 9 chains
   Slow setup WNS / TNS                        -1.333 / -5.343 ns
   Fast setup WNS                              +2.456 ns
   Hold WNS at fast, ideal clocks              -0.656 ns
   CA update loop, slow                        5.248 ns, +1.249 ns
   Global placement overflow estimate          218.8 (15% of tiles)
   Floorplan check                             29 passed, 0 failed
   signoff --early                             lock, sdc, constrained, exceptions pass
   =========================================== ===================

The setup target at placement (no worse than -0.36 ns, 5% of the period) is
missed by one path family inside the hit loader, listed below from the
timing report. Every other path is within -0.13 ns.

::

   -1.333 u_hit_loader.link_lower_layer_select[2] -> u_hit_loader.push_upper_entry[4]
   -0.837 u_hit_loader.link_lower_sector_select[0] -> u_hit_loader.push_upper_entry[1]
   -0.737 u_hit_loader.link_lower_layer_select[2] -> u_hit_loader.push_upper_entry[7]
   -0.129 u_doublet_former.slot -> u_doublet_former.flight_1_index[3]
   -0.131 u_doublet_former.seg_data[51] -> u_seg_mem_0.u_macro

The failing paths run from the link stage's layer and sector select
registers through the table read of the word's upper hit into the push
stage's entry register. They are the next RTL fix.

The CA update loop, which the plan estimated at 6.8 to 8.1 ns (design review,
finding 9), closes with 1.25 ns of slack at the slow corner with OCV on this
netlist, helped by the merged neighbour select.

4 Not covered
=============

Hold is not repaired before the clock tree, so the hold figure is for ideal
clocks only. The overflow figure is the global placer's estimate, not a
global route.
