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
