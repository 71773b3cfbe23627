=====================================
Run record: second review of the plan
=====================================

1 Cases and tests
=================

Six cases from a second reading of the plan were each given a directed test
or check and run on the design at commit 481fe5f (the frozen RTL). The RTL
already carried a fix for every one of them, so every new test passed and
the RTL was left as it was. Each test was then run once against a temporary
mutation of the RTL that reproduces the case's fault, to show that it can
fail. No mutation was committed.

The bench runs are held to twelve, so the new events were added to existing
runs. The following table lists the cases, their tests and the results.

.. table:: Cases, tests and results

   ==== ====================================== ============================================ ====================================
   Case Fault in the plan                      Test                                         Result on the design
   ==== ====================================== ============================================ ====================================
   1    Segments joined only within a former   ``test=sector``: six tracks across the       Passes. Every crossing track chains
        block lose tracks whose layer-3 and    two-sector blocks {0,1}, {2,3}, {4,5} in     and gives its window and pixels.
        layer-5 hits sit in different blocks   both directions (one at phi 510, 514 and
                                               518), and nine across the parts of two
                                               sectors with more than 12 hits, with two
                                               tracks inside one part as controls
   2    A register-port reset just before the  reg_port unit testbench: 70 register-port    Passes. 70 of 70 resets landed
        core's copy edge changes the transfer  resets 0.1 to 7.0 ns before the copy edge,   before the copy edge, and the core
        set during the copy                    36 core resets 0.1 to 7.1 ns before the      took the whole committed set each
                                               snapshot copy edge                           time; 36 of 36 whole snapshots
   3    A short core reset lets a waiting      ``test=core_reset``: pulses of 7 ns and      Passes. The set is sent again
        header in with the reset cuts, and a   2 ns with a header waiting, ending between   exactly once after every pulse,
        pulse unseen on ``clk_reg`` is never   two ``clk_reg`` edges; unit testbench:       and no event runs before it.
        followed by a resend                   pulses of 0.2 to 7 ns at 16 phases each      41 or 42 of 80 pulses ended
                                                                                            between two ``clk_reg`` edges
   4    A 2,000-cycle ``res_ready`` stall      ``test=backpressure`` (both seeds): three    Passes with none truncated. The
        runs the tracker deadlines of the      2,000-cycle stalls, at an event's header,    events behind the stalls reached
        events behind it out                   in its pixels and before its trailer, with   the filter 1,981 to 2,775 cycles
                                               full events behind them                      after their last outer hit
   5    Store overflow depends on the next     ``test=overflow``: two overflowing events    Passes. Both copies give the same
        event's writes                         (123 and 122 segments in pairs 2-3 and 4-5;  result, the model's, with the
                                               122 in pair 3-4), each sent twice, followed  tracks at the region edges kept or
                                               once by layer-2 and once by layer-4 writes   dropped as the model says
   6    One Metal1 rail in four lies under a   scripts/report_rails.tcl on the floorplan;   See section 3
        reserved Metal5 track, and none under  the sign-off grid check
        a strap
   ==== ====================================== ============================================ ====================================

All twelve bench runs pass with the new events (``signoff run ... --only
lock,design,bench``, commit dfb2916), as do the eight unit testbenches. The
figures are unchanged: ``event_cycles`` 837, ``lane_cycles`` 10,044,
``window_latency`` 1,084.

2 Mutations
===========

The following table gives the temporary mutations and what failed. Each
was built and run with the bench's own command lines.

.. table:: Mutations of the RTL and the failing checks

   ==== ======================================================== ==============================================================
   Case Mutation                                                 Failure
   ==== ======================================================== ==============================================================
   1    Angle-cut pass 0 joins only segments of one former block ``test=sector`` events lose every crossing window
                                                                 (``got e008000048200c00, expected d0001e220629c2e1``)
   2    ``transfer_set`` reset asynchronously to the defaults    Unit test: the core holds the defaults, 70 times; the
                                                                 crossing assertion fires 90 times
   2    ``snapshot`` reset asynchronously by ``rst_core_n``      Unit test: copy neither the offered snapshot nor the one
                                                                 before, 36 times
   3    Resend only after the core reset is sampled on clk_reg   ``test=core_reset``: ``hit_ready`` low for 10,001 cycles
                                                                 after the 7 ns pulse; unit test: set not sent again
   3    ``configured`` taken out of ``hit_ready``                ``test=core_reset``: the first events after each pulse
                                                                 differ from the model
   4    Projector deadline also runs while it waits for the      Long-stall events lose their windows, the truncation counter
        filter                                                   reads 2; every other run passes
   5    A refused layer-2 or layer-4 read drops the next         ``test=overflow``: an extra window and a wrong trailer in
        segment served from that stream                          the overflowing events
   ==== ======================================================== ==============================================================

The crossing assertion of the reg_port unit testbench first compared the
transfer set only across ``clk_reg`` edges and stayed silent on the first
mutation. It now records every change. Verilator 5.046 was seen not to trigger
an ``always @`` block on a hierarchical vector, so such monitors are written as
``initial`` loops. Other unit testbenches were not searched for the same
construct.

3 Supply rails
==============

The report below is from scripts/report_rails.tcl on the floorplan of the
frozen RTL. Rails that lie under a reserved track could only be reached by a
Metal5 pad on that track, so every rail is joined to the Metal5 straps
through the Metal4 ties, 50.4 um apart.

.. code-block:: text

   VDD    304 rail pieces    0 under a reserved track    0 under a Metal5 strap    0 without a tie  fewest ties a piece 1
   VSS    315 rail pieces  163 under a reserved track    0 under a Metal5 strap    0 without a tie  fewest ties a piece 1

The sign-off grid check found every shape of VDD and VSS connected on the
first routed database, whose grid was built by the same script
(``signoff run ... --only grid``, 7 of 7 items). It has not yet run on a
routed database of the frozen RTL.
