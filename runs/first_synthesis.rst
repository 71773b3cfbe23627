=========================================
Run record: first synthesis and LANES
=========================================

1 Run
=====

The full RTL was synthesised with Yosys (``read_slang``, flat, clock gates
inferred on ``sg13g2_slgcp_1``, ABC against the slow corner at 7,140 ps) at
the planned 16 lanes, with all ten macros, as ``make synth`` does. The same
run was repeated after ``LANES`` was set to 12.

2 Result
========

The counts in the following table come from the synthesis statistics
(``synth_stat.txt``). Buffers that ABC inserts are removed at the floorplan,
so they are listed apart.

.. table:: First synthesis

   ======================================= ============ ============
   Figure                                  LANES = 16   LANES = 12
   ======================================= ============ ============
   Cells, all                              126,819      114,474
   ABC buffers                             65,071       56,545
   Cells without ABC buffers (10 macros)   61,748       57,929
   Flip-flops (all become scan flops)      13,957       13,279
   Clock gates                             684          657
   Cell area without ABC buffers (um2)     -            1,052,900
   ======================================= ============ ============

The flip-flops by unit at 16 lanes were: hit loader 3,969, doublet former
3,230, angle-cut array 1,603, pixel filter 1,222, ROI projector 1,177, CA
updater 1,152, register port 894, event control 156, SRAM capture registers
544.

3 Decision
==========

The design is about 1.8 times the plan's estimate of 32,000 cells at any
``LANES`` in the accepted range, because the sector tables of the stride-two
lists (2,816 flip-flops), the double-buffered former lanes and the two window
stores hold far more state than the plan counted. Each lane costs about 1,000
cells in the former and 400 in the angle-cut array, so ``LANES`` = 12, the
smallest accepted value, comes nearest 32,000 cells. The cell count stays
below the specification's ceiling of 64,000 at both values.

The workload run of the testbench (``+test=workload``) gave the figures in the
following table. Both meet the goals of at most 1,400 cycles per event and
16,000 lane-cycles per event.

.. table:: Workload figures

   ================== ============ ============
   Figure             LANES = 16   LANES = 12
   ================== ============ ============
   event_cycles       760          830
   lane_cycles        12,160       9,960
   window_latency     863          1,060
   ================== ============ ============

4 Not covered
=============

The counts are before scan insertion and timing repair. Scan replacement adds
about 14.5 um2 for each flip-flop (``sg13g2_sdfrbpq_1`` against
``sg13g2_dfrbpq_1``), and each flip-flop without a reset needs a tie cell on
its reset pin.
