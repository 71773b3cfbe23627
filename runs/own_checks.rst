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
