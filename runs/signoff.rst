=========================================
Run record: first full sign-off
=========================================

1 Run
=====

The database is the second routing run (runs/routing.rst section 4): the
placement and synthesis of commit 4cb6a4e, the clock tree of commit 6f26838
and the routing settings of commit fc767dc, taken straight from detailed
routing to fill, final report and GDS without the ECO stage. The sign-off
command ran on it with ``signoff run signoff/gemfish_roi.toml -j 8 --record``
in one session, both modes and all corners. The project's own checks ran
with ``make own-checks`` and the hand-off views with ``make views``.

2 Results
=========

The following table gives each check's verdict, from the command's own
summary lines. Checks whose line had not been printed at this commit are
marked as not done.

.. table:: Sign-off checks

   ============ ======== =========================================================
   Check        Verdict  Detail
   ============ ======== =========================================================
   lock         PASS
   design       PASS
   bench        PASS     16 items; figures as in the README
   coverage     PASS
   mutants      PASS
   gatesim      PASS     24 items, synthesised and final netlists
   size         PASS
   equiv        PASS     compared with scan_en = 0 and test_mode = 0
   rtl          PASS     7 items
   structure    PASS
   crossings    PASS
   placement    PASS
   macros       PASS
   grid         PASS
   routing      PASS     router's check, opens, shorts, layers
   antenna      PASS
   power        PASS
   ir           PASS     0.14% on VDD, 0.16% on VSS, fed over the TopMetal1 pins
   drc          not done density markers in the finished rule sets (section 8)
   lvs          PASS     11 items
   corners      PASS
   parasitics   PASS
   slack        FAIL     setup at the slow corner, func mode (section 3)
   clocks       FAIL     clock pin slew at the typical corner (section 4)
   electrical   FAIL     SRAM pin slew and load, clock gate fanout (section 5)
   sdc          PASS
   constrained  PASS
   exceptions   PASS
   frozen       N/A      nothing frozen
   rebuilt      N/A      no committed view
   goals        not done
   levels       not done
   faults       not done
   record       not done
   ============ ======== =========================================================

3 Setup
=======

Hold passes in both modes at every corner, and so does setup in scan mode.
In func mode at the slow corner 210 of 28,257 endpoints miss setup, by
47.78 ns in all, and the worst by 1.326 ns:

.. code-block:: text

   u_pix_mem_0.read_data[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)      3.2515
   _119220_/Y (sg13g2_inv_2)        184 fF  slew 0.477         3.6501
   _119222_/Y (sg13g2_o21ai_1)       70 fF  slew 1.070         4.7698
   ...
   _184948_/Y (sg13g2_nand4_1)       50 fF  slew 0.929         7.7086
   ...
   u_pixel_filter.compare_match[0]$_SDFFCE_PP0P_/D             10.4715
   slack (VIOLATED)                                            -1.3260

The path is the pixel filter's window compare, from an SRAM read register.
Small cells drive long wires on it (an o21ai_1 with 70 fF takes 1.12 ns,
a nand4_1 with 50 fF 0.93 ns), which timing repair at global routing did not
see at these lengths. The flow's own extraction before any ECO gave
-0.905 ns (TNS -3.98 ns) where sign-off's gives -1.326 ns.

The failing endpoints fall into the groups of the following table, from
the command's slack table at the slow corner in func mode.

.. table:: Failing setup endpoints by unit, func mode, slow corner

   ============================== ========= ============ ====================================
   Unit or kind                   Endpoints Worst slack  Worst endpoint
   ============================== ========= ============ ====================================
   Pixel filter                   45        -1.326 ns    compare_match[0]
   Clock gate enables             19        -0.728 ns    gate of the hit loader's pixel count
   Hit loader                     67        -0.601 ns    push_lower_entry[4]
   Doublet former                 60        -0.585 ns    empty_34
   SRAM address and data inputs   15        -0.443 ns    u_pix_mem_0 A_ADDR[7]
   CA updater                     4         -0.154 ns    state_high[113]
   ============================== ========= ============ ====================================

The SRAM input misses follow from the clock tree change of commit 6f26838,
which clocks each SRAM about two buffer stages ahead of its capture
registers: the read paths gained, and the address paths lost more than
the several nanoseconds of margin expected. Fewer stages ahead would
balance the two. The clock gate enables see their gate clocked up to
1.3 ns before the registers below it.

A trial of the ECO stage on a copy of the routed database (section 6)
resized 41 cells and swapped pins on 25 and took the flow's estimate from
-0.905 to -0.647 ns before legalisation.

4 Clock pin slew
================

Eleven clock pins see edges of up to 269 ps at the typical corner, against
the limit of 150 ps, the worst at ``u_reg_reset.first_stage``. The port
register checks of the same item pass, at both corners and in both modes.

5 Electrical
============

Three kinds of miss are reported, the same in both modes:

* slew at four SRAM address pins of ``u_hit_mem_3`` (up to 0.644 ns, the
  SRAM view's table ends at 0.595 ns);
* load on twelve SRAM read data pins (up to 86 fF at the slow corner, the
  SRAM view allows 64 fF), where the capture register stands far from the
  macro;
* fanout at sixteen root buffers of clock gate subtrees (32 loads, against
  the kit's limit of 8). The tree builder takes CTS_CLUSTER_SIZE for the
  leaves but built these roots with 32 sinks.

6 ECO trial
===========

The ECO stage (flow/eco.tcl) was tried on a copy of the routed database,
beside the sign-off run. Its first attempt stopped in setup repair with
RSZ-0074: rebuffering needs global routes in memory, and a routed database
read from disk has none. Setup is now repaired by sizing and pin swaps
only. The second attempt then stopped at check_placement, on the padding of
17 antenna diodes that the router's antenna repair had placed against
padded cells. The diodes are now left free for the ECO's legaliser.

The third and fourth attempts legalised cleanly and handed 94, then 192,
nets to the router (the fourth also counts cells whose pins changed nets,
as pin swaps do). Both stopped as the detailed router read the existing
wiring, on 37 wires that it takes for non-orthogonal:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4136.64, 734.16)
                    end=(4138.08, 792.33), layer Metal2 on net _086768_

The same nets appear in both attempts, so the cause lies in the routed
database or in how it is read back, and not in the ECO's own edits.
Decoded from the routed database, the wire of ``_086768_`` holds only a
horizontal and a vertical Metal2 segment, the second ending with an
extension (a POINT_EXT record), and a via, so the wiring itself is
orthogonal. The detailed router appears to join the last point of one path
to the first of the next when it reads such wiring back. The cause is not
confirmed yet. Until it is, the ECO stage cannot finish, and its setup
gain (-0.905 to -0.647 ns at the flow's estimate) is not in any database.

7 Own checks
============

``make own-checks`` ran on the final database. The reset simulation, the
scan shift simulation (nine chains, 13,523 flops) and the clock report pass.
The routed-database rule check fails two of its rules:

* 2,490 clock trunk nets (2,435 on clk_core, 55 of 56 on clk_reg) have
  wires below Metal5, 16,837 wires in all;
* 17 antenna diodes stand against padded cells, as in section 6.

The check then counted as trunk every clock net that drives a buffer, leaf
nets with the tree builder's dummy loads included. The specification puts
only the nets from the root to the leaf-level buffers on Metal5 and
TopMetal1, and the check now counts only clock nets whose loads are all
buffers or inverters (commit 851d827). On the same database it then finds
1,679 of 1,699 trunk nets on clk_core and 32 of 33 on clk_reg with wires
below Metal5. The global router gave those nets Metal5 and TopMetal1
guides with pin stubs, and the detailed router laid Metal4 and lower wires
inside the Metal5 guides, so the layer range is not enforced at detailed
routing.

The clock report gives 59.8% utilisation of the core at the end (48.8% at
the floorplan), without filler cells.

8 DRC
=====

The kit's deck runs in several rule sets. At this commit the density set,
the front-end, well and back-end tables and four of the six further sets
had finished, and the other two were still running after two hours each.
Only the density set found anything, with the markers of the following
table.

.. table:: Density markers

   ========== ======= ===============================================================
   Rule       Markers Requirement
   ========== ======= ===============================================================
   M5Fil.h    22      Metal5 with fill at least 25% in every 800 x 800 um window
   M2Fil.h    18      the same for Metal2
   M3Fil.h    13      the same for Metal3
   M4Fil.h    3       the same for Metal4
   M1.j       1       Metal1 at least 35% over the block
   M2.j       1       the same for Metal2
   M3.j       1       the same for Metal3
   M4.j       1       the same for Metal4
   M5.j       1       the same for Metal5
   AFil.g     1       Activ at least 35% over the block
   TM2.c      1       TopMetal2 at least 25% over the block
   ========== ======= ===============================================================

The flow's density fill draws no Activ fill and too little on Metal1
to Metal4, and its Metal5 fill was removed whole by the prune step,
because every shape reached a reserved track. TopMetal2 is kept free for
the chip's grid, so TM2.c can only be met at the chip level.
