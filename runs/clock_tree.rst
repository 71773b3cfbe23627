=========================================
Run record: first clock trees
=========================================

1 Runs
======

``make cts`` was run twice on the design's placement. The first run used
the clock tree settings of commit beff99f on the placement of 7fa64ec. The
second used those of commit 4363996 on the placement of da78a52, with the
updater fence at 55%. Latencies and skew below come from
``scripts/report_clocks.tcl`` on each ``4_cts.odb``, with propagated clocks,
placement parasitics and no derates. Slacks are the flow's own estimate at
the end of the stage.

2 Cause and fix
===============

In the first run the tree builder buffered the clock every 100 um. Along the
4.5 mm strip that took about 40 buffer stages from the west-edge pin to the
east end, which gave 4.7 to 6.1 ns of insertion delay at the slow corner.
The trunk nets route on Metal5 and TopMetal1, where 400 um of wire adds
about 30 ps, so the buffers are now spaced 400 um apart, and the builder
sees Metal5's wire model while it builds.

The stock legalisation right after the builder pushed 1,027 new clock
buffers out of the updater's exclusive fence, away from the registers they
drive. Every legalisation now adds such cells to the fence's group first
(flow/dpl_fence.tcl).

After the tree, setup repair left one chain of 36 single-fanout buffers on
a pixel filter path, which read -1.25 ns once hold was repaired. Chains of
four or more such buffers are now removed after each repair
(flow/unchain.tcl), which took the worst setup slack to -0.23 ns.

3 Result
========

The following table compares the two runs.

.. table:: Clock trees at the slow and fast corners

   ========================================= ====================== ======================
   Figure                                    beff99f on 7fa64ec     4363996 on da78a52
   ========================================= ====================== ======================
   clk_core insertion delay, slow            4.729 to 6.105 ns      2.893 to 3.719 ns
   clk_core skew, slow                       1.377 ns               0.826 ns
   clk_core insertion delay, fast            2.418 to 3.221 ns      1.611 to 2.381 ns
   clk_core skew, fast                       0.803 ns               0.770 ns
   clk_reg insertion delay, slow             1.995 to 2.390 ns      1.589 to 2.137 ns
   clk_reg skew, slow                        0.396 ns               0.548 ns
   Setup WNS after repair, flow estimate     -0.19 ns               -0.23 ns
   Hold WNS after repair, flow estimate      +0.08 ns               +0.09 ns
   Hold buffers added                        3,788                  6,420
   ========================================= ====================== ======================

All ten SRAM clock pins joined a leaf of their capture registers, of three
to six sinks, or a new buffer beside that leaf where the leaf was full.

4 SRAM clocks and reset trees
=============================

The third run (commit 6f26838, on the placement of commit 4cb6a4e with the
synthesis of commit 447b609, clock tree step on 4 threads) first kept the
SRAM clock pins on a leaf of their capture registers. After repair the flow
reported setup WNS -0.71 ns on an SRAM read path:

.. code-block:: text

   clkbuf_leaf_57_clk_core_regs/X (sg13g2_buf_16)     2.558
   u_hit_mem_1.u_macro/A_CLK   slew 0.696  wire 0.273 2.831
   u_hit_mem_1.u_macro/A_DOUT[8]           5.719      8.550
   u_hit_mem_1.read_data[8]$_DFF_P_/CLK               2.152 (capture)
   slack (VIOLATED)                                  -0.712

The leaf chosen for the macro was one of its capture registers' leaves, but
it lay far from the clock pin, so the SRAM was clocked 0.68 ns after the
capture register with a 0.7 ns edge. The SRAM access alone takes 5.2 ns at
the slow corner. Each SRAM clock pin now has its own buf_8 beside the pin,
fed from the tree net three stages above the leaf that holds most of its
capture registers (flow/cts_post.tcl).

The same run failed recovery by 0.21 ns from the core reset synchroniser to
the hit loader. Fanout repair had built the reset tree of buf_1 cells,
eight of them in series with edges of up to 1.6 ns. Every buffer of a tree
that ends on flop reset pins is now sized to buf_4 before timing repair
(flow/reset_tree.tcl, 1,046 buffers).

The following table gives the figures before and after, from a static
timing session on each clock-tree database with placement parasitics at the
slow corner and the SDC's derates.

.. table:: SRAM clocks and reset trees

   ========================================== =============== ===============
   Figure                                     Leaf clocking   Own buffers
   ========================================== =============== ===============
   Worst SRAM read path (hit_mem_1)           -0.712 ns       +2.908 ns
   Worst recovery (core reset to hit loader)  -0.211 ns       +1.709 ns
   Setup WNS after repair, flow estimate      -0.71 ns        -0.54 ns
   Setup endpoints failing, flow estimate     62              14
   Hold WNS after repair, flow estimate       -0.02 ns        -0.18 ns
   Hold buffers in the database               5,313 (log)     6,853
   ========================================== =============== ===============

The worst setup paths left are in the doublet former, from its serve
priority register (prefer_2) through the serve decision to the clock gate
of its match registers (-0.53 ns, a clock gating check) and to its stream
FIFO counters (-0.35 ns). The clock gate is clocked 1.28 ns ahead of the
registers, since its own subtree lies below it. The worst hold path left
(-0.18 ns at the fast corner) is a scan shift hop between two gated
branches whose clocks differ by 0.5 ns at the placement estimate. Both are
carried into global routing, whose repair sees routed wire lengths.

The project's clock report (scripts/report_clocks.tcl) gives for this tree
the following insertion delays, without derates.

.. table:: Third clock tree

   ========= ====== ================= ==========
   Clock     Corner Insertion delay   Skew
   ========= ====== ================= ==========
   clk_core  slow   2.746 to 3.712 ns 0.966 ns
   clk_core  fast   1.535 to 2.338 ns 0.802 ns
   clk_reg   slow   1.499 to 2.031 ns 0.531 ns
   clk_reg   fast   0.778 to 1.224 ns 0.445 ns
   ========= ====== ================= ==========

The SRAM clock pins, now clocked early on purpose, are among the sinks, so
the clk_core skew reads wider than in the second run.

5 Open
======

The tree is still the builder's H-tree, not the specification's spine and
ribs (section 9). On the 5:1 strip its branches zig-zag: the worst clk_core
sink of the second run, a pixel buffer's capture register at the west end,
is reached through branch points at x = 2,143, 1,802, 1,311, 1,190 and
1,498 um and a 1.5 mm leaf-level wire. The 0.8 ns of skew is what the hold
repair pays for. The builder takes the clock gates of both clocks as macro
sinks and clusters them in groups of four over up to 1,649 um, its default
for macros; on clk_reg, a small domain at the west end, this shows as
0.55 ns of skew. Neither tree has
been routed or extracted in this record.
