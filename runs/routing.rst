=========================================
Run record: routing
=========================================

1 Run
=====

Global and detailed routing of the clock-tree database of commit 4363996
(placement of da78a52), with the routing settings of commit 2ceeecc for
global routing and of commit 5012118 for detailed routing, on 8 threads.
Synthesis, placement and the clock tree are those of the clock tree record
(runs/clock_tree.rst).

2 Global routing
================

Signals route on Metal2 to Metal5, and clock nets that drive no register on
Metal5 and TopMetal1. With the stock thirty congestion iterations a round,
the first attempt was still overflowing after 150 extra iterations and was
stopped. Rounds of five, and capacity held back by 0.45 on Metal2 and 0.3
on Metal3, ended with no overflow after 37 extra iterations. Usage of the
derated capacity is given in the following table, from the router's final
congestion report.

.. table:: Global routing usage

   =========== =========== ========== ======== ==========
   Layer       Capacity    Demand     Usage    Overflow
   =========== =========== ========== ======== ==========
   Metal2      509,807     250,512    49.1%    0
   Metal3      743,852     396,163    53.3%    0
   Metal4      763,777     88,901     11.6%    0
   Metal5      584,902     164,776    28.2%    0
   TopMetal1   251,496     19,688     7.8%     0
   =========== =========== ========== ======== ==========

The repair at global route left setup WNS -0.22 ns and hold WNS +0.08 ns at
the flow's estimate, and found no buffer chain to remove. Antenna repair
cleared 232 violations in four rounds.

Eleven guides of ordinary signal nets lie on TopMetal1, against the
specification's rule that only the clock trunks and the grid use it. The
routed-database rule check does not look for them yet.

3 Detailed routing
==================

The first attempt stopped at once: the detailed router takes its layer
range from the signal routing layers (Metal2 to Metal5) and refused the
trunks' TopMetal1 guides (DRT-0155). Its -top_routing_layer option is
refused in this OpenROAD (DRT-0509), so the detailed-route hook now sets
the layers with set_routing_layers.

The second attempt placed 432,327 filler cells, accessed every pin, and
routed with the violation counts in the following table, from the router's
log.

.. table:: Detailed routing by iteration

   ========= ============ ===========
   Iteration Violations   Time
   ========= ============ ===========
   0         45,711       35 min
   1         12,756       26 min
   2         10,435       24 min
   3         289          13 min
   4         15           1 min
   final     0            under 1 min
   ========= ============ ===========

The router finished with no violation after 99 minutes on 8 threads. The
antenna check that follows found 47 violations, and the antenna repair's
legalisation could not place 69 of its diodes (DPL-0036), because the
filler cells placed before routing held every free site. The stage stopped
there, so no routed database was written. Filler cells now go in after
detailed routing and its antenna repair, as in the stock flow.

4 Second run
============

The second run routed the clock-tree database of commit 6f26838 (SRAM
clock buffers and reset trees, runs/clock_tree.rst section 4) with the
routing settings of commit fc767dc, on 8 threads. Filler cells go in after
detailed routing and its antenna repair.

Global routing ended with no overflow in 5.5 minutes, with the usage in the
following table.

.. table:: Global routing usage, second run

   =========== =========== ========== ======== ==========
   Layer       Capacity    Demand     Usage    Overflow
   =========== =========== ========== ======== ==========
   Metal2      509,807     251,952    49.4%    0
   Metal3      743,852     395,062    53.1%    0
   Metal4      763,777     91,732     12.0%    0
   Metal5      584,902     171,280    29.3%    0
   TopMetal1   251,496     19,286     7.7%     0
   =========== =========== ========== ======== ==========

The repair at global route left setup WNS -0.53 ns and hold WNS +0.05 ns
at the flow's estimate (two failing setup endpoints after repair, in the
pixel filter and the doublet former), and cleared 239 antenna violations.

Detailed routing converged in 1 hour 42 minutes, with the violation counts
in the following table. The last two, a Metal2 spacing pair between two
nets in the updater's fence, took five more iterations to clear.

.. table:: Detailed routing by iteration, second run

   ========= ============ ===========
   Iteration Violations   Time
   ========= ============ ===========
   0         46,283       34 min
   1         12,288       25 min
   2         10,938       24 min
   3         286          10 min
   4         3            1 min
   5 to 8    2            4 min
   9         0            4 min
   ========= ============ ===========

The antenna check then found 36 violating nets. The repair placed 49
diodes, this time in free sites, and the router ran again (996 violations
at its first pass, none after 22 minutes). One more net needed one more
diode and another 22 minutes of routing, after which the check found no
violation. Fillers were placed last. The whole stage took 2 hours 46
minutes.

The ECO stage was not run on this database, because of the time it takes
(each detailed route after a change costs about 22 minutes here). The
database went straight to fill and GDS. A separate trial of the ECO stage
on a copy is described in section 5.

4 Not covered
=============

No routed database exists, so no extraction, ECO, fill, GDS or sign-off
run has been made. The kinds of the early violations were not reported at
the router's default verbosity.
