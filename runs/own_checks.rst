=========================================
Run record: project checks on bad inputs
=========================================

1 Runs
======

Each of the project's own checks was run once on the good input and once on
an input broken on purpose, to see that it fails. The broken inputs were
made in scratch folders and are not kept. The following table gives the
results.

.. table:: Checks on good and broken inputs

   ====================== =========================================== ====================================== ======================================
   Check                  Broken input                                On the good input                      On the broken input
   ====================== =========================================== ====================================== ======================================
   ``make reset-sim``     RTL copy with ``res_valid`` reset to X      PASS, 4,707 samples, none unknown      FAIL, 54 of 4,707 samples unknown
   ``make scan-shift``    placed database (commit 4cb6a4e) with the   PASS, 9 chains, 23 to 39 ones in each  FAIL, chain 4 with 33 of 65 bits wrong
                          scan enable of one flop on chain 4 tied low 65-bit window
   ``make check-routed``  final database (runs/signoff.rst) with one  FAIL, 2 rules broken (runs/signoff.rst FAIL, 3 rules broken, 1 shape on
                          TopMetal2 stripe added on VDD               section 7), none on TopMetal2          TopMetal2
   ``make report-clocks`` build folder without the final database     PASS with the final database           FAIL, no end database
   ``rtl_equiv.sh``       hit loader copy with the read positions of  PASS, 8,566 and 5,584 equivalence      FAIL, 80 of 8,566 cells unproven
                          queues 2 and 3 swapped                      cells proven (loader, former)
   ====================== =========================================== ====================================== ======================================

2 Scan shift bench
==================

The first broken-input run of the scan shift check passed. The bench kept
its patterns in dynamic arrays inside an unpacked array, which Verilator
left empty, so every chain shifted only zeros and a flop that never shifted
still matched. The probe showed it directly: no ``scan_out`` bit toggled in
the whole run.

The pattern table now has a fixed size (4,096 bits a chain, checked against
the traced lengths), and a chain also fails when its output window shows
only one value. With that change the check passes the placed database and
fails the broken one, as the table gives. The earlier scan shift result on the clock-tree database rests on the old
bench and shows only that the chains are connected, as traced from the
database.

3 Reset simulation after the RTL timing rework
===============================================

The timing rework of the hit loader and the doublet former (runs/rtl_freeze.rst)
selected parts of packed arrays through a variable index, such as
``layer_hits[upper_layer][6:0]``. Verilator and Yosys accept this, but Icarus
Verilog 13 stops on it in elaboration (28 errors), so ``make reset-sim``
failed to compile on the frozen RTL. CI did not run the reset simulation, so
the failure showed only in the own checks of the routed database.

Commit fe49a22 writes these selects through named wires (the layer's count,
the full flags, the queues' read positions as one vector, the planned
sector's table entries) and builds the memory entries by concatenation. The
new ``scripts/rtl_equiv.sh`` proves both modules equal to those of commit
1ba4e40, register by register:

.. code-block:: text

   rtl_equiv: hit_loader: 8566 equivalence cells proven against 1ba4e40
   rtl_equiv: doublet_former: 5584 equivalence cells proven against 1ba4e40
   rtl_equiv: PASS

The reset simulation then passes again (``reset_x: PASS 4707 samples, none
unknown``), and CI now runs it (``make ci``).

4 Checks added for the hand-off and the closure
===============================================

Each new script was run on a good input and on a broken one, as the
following table gives. The good inputs are the routed databases of commits
671b51f and 972b3fc and their views.

.. table:: New checks on good and broken inputs

   ================================ ============================================ ======================================== ==========================================
   Check                            Broken input                                 On the good input                        On the broken input
   ================================ ============================================ ======================================== ==========================================
   ``make abstract-check``          the abstract of 671b51f, one Metal5 sheet    PASS, 0 of 563 tracks obstructed         FAIL, 563 of 563 tracks obstructed
                                    over the whole block                         (972b3fc)
   ``scripts/pin_table.tcl``        pin order copy with hit_valid and hit_ready  PASS, 231 signal pins in order           FAIL, 3 faults, no table written
                                    swapped and reg_ack moved south
   ``scripts/unit_picture.py``      the final DEF cut after 20,000 lines         picture of 97,190 cells in 5 s           FAIL, ends inside COMPONENTS
   ``scripts/density.py``           a missing GDS                                densities of the filled GDS (972b3fc)    FAIL, GDS not found
   ``scripts/liberty_compare.tcl``  a port that the block does not have          arcs of both views (972b3fc)             FAIL, no such port
   ``scripts/paths_excerpt.py``     the setup report cut after 3,000 characters  the worst paths of cec620e's sign-off    FAIL, path 1 cannot be read
                                                                                  (runs/paths_cec620e.txt)
   ``flow/trials/trunk_route_``     the floorplan database, which has no clock   the three modes on 972b3fc's global      FAIL, no clock trunk net
   ``trial.tcl`` (a trial)          tree                                         routes (runs/closure.rst section 13)
   ``flow/trials/trunk_hold_``      the clock tree database, which has no        PASS on the free-mode trunk routes       FAIL, no routed clock net
   ``trial.tcl`` (a trial)          routed clock net                             (runs/closure.rst section 13)
   ``flow/trials/trunk_site_``      the clock-tree database of 6cb2628, where    PASS on the clock-tree trial of the      FAIL (exit 1), the 2 cells named
   ``trial.tcl`` (a trial; it runs  2 of 5,394 trunk cells find no site          fourth attempt: 2,334 cells sited
   ``flow/trunk_site.tcl`` since                                                 (closure.rst 16.2)
   3548910)
   ``flow/trials/trunk_timing_``    a platform folder without the fast Liberty   figures of 4_cts.odb of 6cb2628 and of   FAIL, no Liberty file
   ``trial.tcl`` (a trial)          file that the script named                   its sited copy (section 14.1)
   ``flow/trials/drc_markers.py``   a report with a box line cut short           16,378 markers of the seven-pass trunk   FAIL, line 3 not read
   (a trial reading aid)                                                         route (runs/trunk_markers_6cb2628.txt)
   ``trunk_route_trial.tcl`` with   a pitch of 3.0 um, not a multiple of the     every second track (4.56 um) in the      FAIL, pitch must be a multiple of 2.28 um
   ``TRIAL_TM1_PITCH``              TopMetal1 track pitch                        seven-pass route (section 14.1)
   ``flow/trials/trunk_gated_``     the floorplan database, which has no clock   1,929 trunk nets of 4_cts.odb of 6cb2628 FAIL, no clock trunk net
   ``count.tcl`` (a trial aid)      tree                                         (closure.rst 14.1)
   ``check_floorplan`` on a         the same database judged as legal            26 of 27 pass, halo and padding named    padding and fence strays fail, since the
   global placement                                                              as not judged                            cells overlap
   ================================ ============================================ ======================================== ==========================================

The abstract check also failed, each with its own message, on copies of the
new abstract with a Metal5 strip moved 1 nm into a track's keep-out band, a
TopMetal2 obstruction, a pin without a shape, a pin 1 um off its edge, a west
pin on Metal4, a pin removed, the supply on Metal5, an unknown statement and
a file cut short. The floorplan check's routing-layer rule reads the flow's
settings and fails when run outside the flow, so the figures above for the
global placement come from a run outside it with that one rule failing.

5 Guards of the clock trunk's fourth attempt
============================================

The flow steps of the fourth attempt (runs/closure.rst section 16) stop the
run when what they build breaks their rule. Each guard below was seen to
fail once, on a trial database or in a trial run of the flow (build folder
of the trial, not committed), and to pass on the fixed input.

.. table:: Guards of the trunk steps

   ================================ ============================================ ======================================== ==========================================
   Guard                            Broken input                                 On the good input                        On the broken input
   ================================ ============================================ ======================================== ==========================================
   ``gemfish_trunk_route``          the sited clock-tree database with the       PASS in the flow: 438 trunk nets         FAIL (FLW-0934), 4 violations, in 71 min
   (flow/trunk.tcl, FLW-0934)       clock pins beside the reserved tracks        routed with no violation                 on 3 threads
                                    (before 3b9f981's pin move)
   ``gemfish_trunk_compare``        the global route stage with the trunk        PASS in the flow: 438 trunk nets         FAIL (FLW-0928), 1 of 438 changed (a
   (flow/trunk.tcl, FLW-0928)       in the antenna repair (4850a05)              unchanged (cadf9c5)                      diode on a trunk net)
   ``gemfish_trunk_record``         the global route stage with the trunk        PASS in the flow (cadf9c5)               FAIL (FLW-0927), a trunk net without a
   (flow/trunk.tcl, FLW-0927)       wires in place (e4270e7)                                                              wire
   ``flow/trunk_site.tcl``          the clock-tree database of 6cb2628           PASS on the fourth attempt's tree:       FAIL, 2 cells without a site (as the
   (FLW-0919)                                                                    2,334 cells sited                        trial, section 4)
   ================================ ============================================ ======================================== ==========================================

The track grids of the trunk route (flow/trunk.tcl, commit 5c6278a) have
two guards of their own, tried by flow/trials/trunk_grid_guard.tcl on the
clock-tree database of the clean run of 70c97a4 (each case a run of its
own; output not committed):

.. table:: Guards of the trunk route's track grids

   ================================ ============================================ ======================================== ==========================================
   Guard                            Broken input                                 On the good input                        On the broken input
   ================================ ============================================ ======================================== ==========================================
   ``gemfish_trunk_grids_open``     a Metal5 blockage centred on a kept track    PASS: grids made and put back equal to   FAIL (FLW-0944)
   (flow/trunk.tcl, FLW-0944)                                                    the kit's (case ``good``)
   ``gemfish_trunk_grids_open``     a second horizontal Metal1 track pattern     PASS (case ``good``)                     FAIL (FLW-0943)
   (flow/trunk.tcl, FLW-0943)
   ================================ ============================================ ======================================== ==========================================

The trunk reroute (flow/trunk_retry.tcl, commit 383f58d) reads the nets
to reroute from a file that the first route writes. Its guard was tried on
the database of the first route of the a241155 trial (runs/closure.rst
section 16.6):

.. table:: Guard of the trunk reroute

   ================================ ============================================ ======================================== ==========================================
   Guard                            Broken input                                 On the good input                        On the broken input
   ================================ ============================================ ======================================== ==========================================
   ``gemfish_trunk_reroute``        a named-net file that also names             PASS: ``clknet_7_12_0_clk_core``         FAIL (FLW-0941), ``net1000 is not a
   (flow/trunk.tcl, FLW-0941)       ``net1000``, a signal net                    rerouted with no violation               trunk net``
   ================================ ============================================ ======================================== ==========================================

The held copy of the trunk reads the router's patches from each wire's
opcodes (gemfish_wire_patches, commit 2f7c9d0), and stops on a rectangle
in any other form. It was tried on the global route database of b4832ad
and on a probe net made in the same session:

.. table:: Guard of the patch reader

   ================================ ============================================ ======================================== ==========================================
   Guard                            Broken input                                 On the good input                        On the broken input
   ================================ ============================================ ======================================== ==========================================
   ``gemfish_wire_patches``         a probe wire on Metal3 with a rectangle      PASS: 9,420 patches on the 573 trunk     FAIL (FLW-0949), rectangle at opcode 5
   (flow/trunk.tcl, FLW-0949)       after its second point                       nets, as many as the DEF's RECT entries  in another form
   ================================ ============================================ ======================================== ==========================================

The ECO stage's guards on the trunk (flow/eco.tcl, commit b4832ad) were
tried on the routed database (``5_3_fillcell.odb``) of the ``make signoff``
of 35491bf, each case in a build folder of its own on one thread, with the
broken inputs kept in tests/cases/probes/. The good input is the same
database in that run's own ECO stage, which passed all three guards. FLW-0983
and FLW-0984 stop the stage after its first round's repairs, about 8 min
in; FLW-0988 at its start.

.. table:: Guards of the ECO stage on the trunk

   ================================ ============================================ ======================================== ==========================================
   Guard                            Broken input                                 On the good input                        On the broken input
   ================================ ============================================ ======================================== ==========================================
   trunk wire at the start          the routed database with the wire of         PASS: 573 trunk nets, each with a wire   FAIL (FLW-0988),
   (flow/eco.tcl, FLW-0988)         ``clknet_0_clk_core_regs`` destroyed                                                  ``clknet_0_clk_core_regs`` has no wire
                                    (eco_no_wire.tcl)
   trunk cells as built             a first repair that also resizes the trunk   PASS: 2,496 trunk cells unchanged in     FAIL (FLW-0983), ``wire24025`` changed
   (flow/eco.tcl, FLW-0983)         buffer ``wire24025`` from buf_16 to buf_8    each round                               in the repairs
                                    (eco_trunk_resized.tcl as GEMFISH_TRUNK)
   trunk pins as built              a first repair that also joins               PASS: the pins of 573 trunk nets         FAIL (FLW-0984), the pins of
   (flow/eco.tcl, FLW-0984)         ``hold28060/A`` to ``clknet_3_3_0_clk_core`` unchanged in each round                  ``clknet_3_3_0_clk_core`` changed
                                    (eco_trunk_pin.tcl as GEMFISH_TRUNK)
   ================================ ============================================ ======================================== ==========================================

Not yet seen to fail: the release's test that every held net comes back
with its own shapes (FLW-0939), the test that no trunk net got a wire while
its own was set aside (FLW-0909), and the gate cloning's tests of its input
(FLW-0920 to FLW-0923); no broken input has been made for them.
