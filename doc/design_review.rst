=============================
Gemfish-ROI design review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. The following table lists each fault that
was shown with a failing case, its severity, the change made to the plan, and
the testbench run or flow run that covers it. The results follow in
section 2.

Findings 11 to 16 come from a second reading of the plan, made after the RTL
was frozen. The design already carried a fix for each of them. Each was then
given a directed test or check, which passed on the frozen RTL and failed on
a mutation that reproduces the fault (runs/review_cases.rst).

.. table:: Review findings

   === ====================================== ======== ======================================== ===================================
   #   Failing case                           Severity Fix                                      Test or run
   === ====================================== ======== ======================================== ===================================
   1   Full-occupancy event at 16 lanes:      High     Lanes hold layers 3 and 5 (loaded        Bench ``test=workload``:
       layers 3 and 4 both loaded and                  only), layers 2 and 4 streamed only;     ``event_cycles``, ``lane_cycles``;
       streamed, about 620 port cycles                 16 sectors; four-entry write queues;     model port busy counts
       against 450, period about 1,030                 budgets re-derived
   2   A layer with more than 32 hits: the    High     Hit memory entry holds phi, z, a 7-bit   Bench ``test=sector``: 128 hits 
       sector link sat in the cluster-size             link and a flag; layer implicit          of one layer in one sector and
       field and hits were lost                                                                 spread over all sectors
   3   Three unordered sweeps over 256        High     Neighbours point outward; pair 3-4       Bench ``test=sector``: chains in
       segments cost 768 cycles against 300            swept before pair 2-3 in place;          both pair groups against the
                                                       thermometer state                        model's fixed point; sweeps field
   4   Reference event with 32 tracks         Medium   Full occupancy has 16 tracks; one        Workload without window overflow;
       overflowed 16 windows, so throughput            window per chain; overflow kept in       ``test=overflow``: 17 chains  
       was measured on the overflow path               segment order and flagged
   5   Window or cut write during traffic:    High     Staged and frozen transfer sets,         Bench ``test=commit``: commit in 
       one event used two configurations;              four-phase handshake, two core sets,     mid-traffic, back to back, with
       two quick commits lost the second               event stamped with its set               no traffic
   6   ``rst_reg_n`` pulsed alone after a     High     Each side sees the other's reset and     Bench ``test=reg_reset`` and
       commit looked like a new commit                 starts no transfer until idle; resend    ``test=core_reset``
                                                       after a core reset
   7   Worst-sector event then a full event:  High     Deadlines counted from the last outer    Bench ``test=worst`` and  
       about 2,000 cycles to the last window           hit (800, 1,100, 1,450); latency at      ``test=workload``:
                                                       the result port                          ``window_latency``
   8   First synthesis at 27,000 cells would  Medium   ``LANES`` within 12 to 18                First synthesis cell count and
       set ``LANES`` to 20, where the period                                                    ``lane_cycles`` at the chosen
       misses the goal                                                                          ``LANES`` (runs/)
   9   One-cycle updater loop about 8.1 ns    Medium   Thermometer state, registered one-hot    Placed slow-corner timing of the
       with OCV against 6.93 ns                        selects per port, write enable outside   loop on the trial netlist (runs/)
                                                       the data path, own region
   10  Both hits of every word on one outer   Medium   Four-entry write queues; the rate of     Bench ``test=samelayer``, its
       layer doubles that layer's writes               that order is measured and stated        event rate
   11  A track whose layer-3 and layer-5 hits High     Neighbours are found by hit number over  Bench ``test=sector``: tracks
       sit in different former blocks: joined          the whole event; the angle-cut array     across two-sector blocks and across
       only within a block, its chain and              streams every 4-5 segment past the 3-4   parts of crowded sectors
       window were lost                                lanes
   12  ``rst_reg_n`` falling just before the  High     Transfer set and snapshot have no reset  reg_port unit testbench: resets
       core copies the transfer set: a reset           and load only while their request is low swept over 7 ns before each copy
       set could be copied half changed                                                         edge
   13  A 7 ns core reset with a header        High     ``hit_ready`` waits for the              Bench ``test=core_reset``: 7 ns and
       waiting: events ran with the reset              ``configured`` level, the resend follows 2 ns pulses; unit testbench: 0.2 to
       cuts, and a pulse unseen on                     that level, and the core waits until the 7 ns at 16 phases
       ``clk_reg`` was never followed by a             register side has seen its reset
       resend
   14  ``res_ready`` low for 2,000 cycles:    Medium   Only the filter waits on ``res_ready``;  Bench ``test=backpressure``: three
       deadlines that count waiting time               a finished projector waits with no       2,000-cycle stalls with full events
       truncated the events behind the stall           deadline, and at most one event is       behind
                                                       behind
   15  360 segments for 256 entries: which    Medium   A fixed region per pair (86, 85, 85),    Bench ``test=overflow``: each
       ones survived depended on the next              filled in segment order, excess dropped  overflowing event followed by
       event's writes                                  and flagged                              layer-2 or by layer-4 writes
   16  Metal1 rails and Metal5 straps both    High     Metal4 ties at a 50.4 um pitch join      scripts/report_rails.tcl on the
       horizontal: one rail in four under a            every rail to the straps                 floorplan; sign-off grid check
       reserved track, none under a strap
   === ====================================== ======== ======================================== ===================================

2 Results
=========

Each finding's result is given in the following table, with the run or
commit that produced it. Bench figures come from the sign-off command's
bench check on the frozen RTL (the RTL timing rework of the pixel filter,
hit loader and doublet former, section 3 of runs/rtl_freeze.rst); the
figures before it, 830 cycles and 1,060 cycles of latency, were measured at
commit 7fa64ec. Flow figures come from the placement
records (runs/trial_placement.rst and runs/placement.rst).

.. table:: Results of the findings

   === ============================================================================
   #   Result
   === ============================================================================
   1   ``event_cycles`` 837 and ``lane_cycles`` 10,044 at 12 lanes (goal 16,000);
       the model gives 430 to 490 busy cycles a port on layers 2 and 4
   2   ``test=sector`` passes: 128 hits of each layer in one sector and spread
       over all sectors, every hit number carried by a chain, exact results
   3   ``test=sector`` passes with chains in both pair groups; sweeps field 2
       on valid data, 1 with no neighbours, as the model gives
   4   ``test=workload`` has no window overflow; ``test=overflow`` keeps the
       first 16 of 17 chains and flags the trailer
   5   ``test=commit`` passes: commit with no traffic, in mid-traffic, back to
       back (second refused, COMMIT_REFUSED set)
   6   ``test=reg_reset`` and ``test=core_reset`` pass, each with an access in
       the first cycle after the reset ends
   7   ``window_latency`` 1,084 in ``test=workload`` and 1,284 in ``test=worst``
       (limit 1,800)
   8   First synthesis 61,748 cells at 16 lanes; ``LANES`` set to 12, giving
       57,929 cells and ``lane_cycles`` 9,960 (runs/first_synthesis.rst)
   9   CA loop 5.25 ns at the slow corner with OCV on the placed trial netlist,
       slack +1.25 ns (runs/trial_placement.rst); after the RTL fixes 5.58 ns,
       +0.93 ns (7fa64ec), and in the fence sized for 55% density 5.74 ns,
       +0.76 ns (da78a52, runs/placement.rst); after routing, sign-off
       gives -0.154 ns from state_low[225] to state_high[113], four
       endpoints failing (runs/signoff.rst)
   10  ``test=samelayer``: 1,029 cycles per event with each layer's words in
       one run; one event in eight is truncated by a deadline
   11  ``test=sector`` passes: six tracks across the blocks {0,1}, {2,3} and {4,5},
       one at phi 510, 514 and 518, and nine across the parts of two crowded
       sectors all chain as the model gives; a join within one block loses every
       crossing window
   12  70 of 70 register-port resets landed before the core's copy edge and the
       core took the whole committed set each time; 36 of 36 core resets before the
       snapshot copy gave whole snapshots; an asynchronous reset of either set
       fails the test
   13  ``test=core_reset`` passes with the 7 ns and 2 ns pulses ending between two
       ``clk_reg`` edges; the set is sent again exactly once after each of 80 short
       pulses in the unit testbench; a resend that samples the reset fails both
   14  ``test=backpressure`` passes in both seeds with no event truncated; events
       behind a stall reach the filter up to 2,775 cycles after their last outer
       hit; a projector deadline that runs while it waits truncates two events
   15  ``test=overflow`` passes: each overflowing event gives the model's result
       after layer-2 and after layer-4 writes; a drop tied to refused reads fails
       it
   16  163 of 315 VSS rail pieces lie under a reserved track and none under a
       strap; every piece has a tie (frozen RTL floorplan); the sign-off grid check
       found VDD and VSS wholly connected on the first routed database
   === ============================================================================

3 Checked and found sound
=========================

The macro area (669,653 um2 from the kit's LEF views), the outline at 48%
utilisation (about 3,708 x 742 um) with its 504 um corridor, the macro
positions, the pin gaps (66 pins each) and the west edge (99 pins), the
1.0 um Metal5 strap width between reserved tracks, the SRAM read capture with
about 1 ns left after OCV, the port budgets, scan chains kept within one clock
with ``scan_en`` on the gates' test enable, and the store ownership, which has
no circular wait.
