=============================
Gemfish-ROI design review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. The following table lists each fault that
was shown with a failing case, its severity, the change made to the plan, and
the testbench run or flow run that covers it. Results name the run that gave
them; a result marked open has no measured figure yet.

.. table:: Review findings

   === ====================================== ======== ======================================== =================================== ==========================
   #   Failing case                           Severity Fix                                      Test or run                         Result
   === ====================================== ======== ======================================== =================================== ==========================
   1   Full-occupancy event at 16 lanes:      High     Lanes hold layers 3 and 5 (loaded        Bench ``test=workload``:            open
       layers 3 and 4 both loaded and                  only), layers 2 and 4 streamed only;     ``event_cycles``, ``lane_cycles``;
       streamed, about 620 port cycles                 16 sectors; four-entry write queues;     model port busy counts
       against 450, period about 1,030                 budgets re-derived
   2   A layer with more than 32 hits: the    High     Hit memory entry holds phi, z, a 7-bit   Bench ``test=sectors``: 128 hits    open
       sector link sat in the cluster-size             link and a flag; layer implicit          of one layer in one sector and
       field and hits were lost                                                                 spread over all sectors
   3   Three unordered sweeps over 256        High     Neighbours point outward; pair 3-4       Bench ``test=chains``: chains in    open
       segments cost 768 cycles against 300            swept before pair 2-3 in place;          both pair groups against the
                                                       thermometer state                        model's fixed point; sweeps field
   4   Reference event with 32 tracks         Medium   Full occupancy has 16 tracks; one        Workload without window overflow;   open
       overflowed 16 windows, so throughput            window per chain; overflow kept in       ``test=chains`` with 17 chains
       was measured on the overflow path               segment order and flagged
   5   Window or cut write during traffic:    High     Staged and frozen transfer sets,         Bench ``test=commits``: commit in   open
       one event used two configurations;              four-phase handshake, two core sets,     mid-traffic, back to back, with
       two quick commits lost the second               event stamped with its set               no traffic
   6   ``rst_reg_n`` pulsed alone after a     High     Each side sees the other's reset and     Bench ``test=reset_reg`` and        open
       commit looked like a new commit                 starts no transfer until idle; resend    ``test=reset_core``
                                                       after a core reset
   7   Worst-sector event then a full event:  High     Deadlines counted from the last outer    Bench ``test=latency`` and          open
       about 2,000 cycles to the last window           hit (800, 1,100, 1,450); latency at      ``test=workload``:
                                                       the result port                          ``window_latency``
   8   First synthesis at 27,000 cells would  Medium   ``LANES`` within 12 to 18                First synthesis cell count and      open
       set ``LANES`` to 20, where the period                                                    ``lane_cycles`` at the chosen
       misses the goal                                                                          ``LANES`` (runs/)
   9   One-cycle updater loop about 8.1 ns    Medium   Thermometer state, registered one-hot    Placed slow-corner timing of the    open
       with OCV against 6.93 ns                        selects per port, write enable outside   loop on the trial netlist (runs/)
                                                       the data path, own region
   10  Both hits of every word on one outer   Medium   Four-entry write queues; the rate of     Bench ``test=samelayer``, its       open
       layer doubles that layer's writes               that order is measured and stated        event rate
   === ====================================== ======== ======================================== =================================== ==========================

2 Checked and found sound
=========================

The macro area (669,653 um2 from the kit's LEF views), the outline at 48%
utilisation (about 3,708 x 742 um) with its 504 um corridor, the macro
positions, the pin gaps (66 pins each) and the west edge (99 pins), the
1.0 um Metal5 strap width between reserved tracks, the SRAM read capture with
about 1 ns left after OCV, the port budgets, scan chains kept within one clock
with ``scan_en`` on the gates' test enable, and the store ownership, which has
no circular wait.
