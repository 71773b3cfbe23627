===================================
Gemfish-ROI integration notes
===================================

1 Block
=======

Gemfish-ROI is delivered as a hard block for the readout ASIC's top level,
with its GDS, an abstract (LEF), timing views (Liberty at the slow and fast
corners), the gate-level netlist, parasitics (SPEF) and the constraints (SDC)
by mode. ``make views`` builds these from a clean checkout.

The Liberty views are written one corner at a time, from the final database
with its extracted parasitics and propagated clocks, so they carry the
block's clock insertion delay. They are written from the block's SDC without
its driving cells, so every input arc starts from an ideal edge and the top
level adds its own drivers.

2 Placement at the top level
============================

The block is a 5:1 east-west strip. Hits enter on the north edge from the
uplink receiver bank and results leave on the south edge towards the DAQ
packet builder. The register port, both clocks, both resets and the test
ports are on the west edge. The pin order on each edge is kept in
flow/pin_order.txt, which is the file agreed with both neighbours.

3 Supplies and layers
=====================

The block uses Metal1 to Metal5 and TopMetal1. Its supply pins are the
TopMetal1 vertical straps of VDD and VSS, which the chip's TopMetal2 grid must
join over the whole strip. TopMetal2 is free over the block. Every fourth
Metal5 track (1.68 um pitch) is left free over the whole block for the chip's
east-west timing and trigger lines. The static drop inside the block is held
within the block's share of the chip's 2% budget.

4 Clocks, resets and modes
==========================

``clk_core`` (140 MHz) and ``clk_reg`` (40 MHz) are asynchronous and may come
from unrelated sources. Each reset is asserted asynchronously and may be
released at any time. Functional use holds ``scan_en`` and ``test_mode`` at 0.
In scan shift both are 1 and both clocks run at 25 MHz; the nine chains are
``scan_in[k]`` to ``scan_out[k]``, chains 0 to 7 on ``clk_core`` and chain 8 on
``clk_reg``.

5 Port timing
=============

The port budgets are given in the following table, measured from the mean
clock arrival at the block's registers. Inputs must arrive, and outputs are
taken, within these budgets of the 7.14 ns and 25 ns periods.

.. table:: Port budgets

   ================ =================== ===================== =========
   Ports            Input delay (ns)    Output delay (ns)     Clock
   ================ =================== ===================== =========
   hit_*            2.9                 2.9                   clk_core
   res_*            3.2                 3.2                   clk_core
   reg_*            12.5                12.5                  clk_reg
   scan ports       16.0 (scan mode)    16.0 (scan mode)      both
   ================ =================== ===================== =========
