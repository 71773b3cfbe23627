=====================================
Gemfish-ROI design specification
=====================================

1 Design
========

Gemfish-ROI is the region-of-interest pixel reduction engine of the
vertex-detector readout ASIC. It finds track candidates in the four outer
layers of one detector sector, projects each candidate onto the two inner
layers as a phi-z window, and forwards only the inner-layer pixels that fall
inside a window. The block runs at 140 MHz on ``clk_core``, the word rate of
the two 4.48 Gb/s uplinks, and is configured over a request/acknowledge
register port on ``clk_reg`` at 40 MHz. It is built on IHP SG13G2 with the
kit's standard cells and ten single-port SRAM macros.

Layers are numbered 0 and 1 (inner, pixels) and 2 to 5 (outer). The hit and
result word formats, the ports and the registers are given in the interface
specification (doc/interface.rst). This document gives the processing, the
units, the memories, the budgets and the physical plan.

Events move through the block as a pipeline of whole events. Every store is
two events deep, either as two halves of one SRAM or as two macros, so that a
stage works on event n while the stage before it fills the other half with
event n+1. A stage hands an event on by passing ownership of its store half
and an event descriptor, never by copying data. The store half used by an
event is its slot, which alternates from event to event.

2 Processing
============

This section defines the result of an event as a function of its input words
and its configuration set. The reference model (model/gemfish_model.py)
implements exactly this section. Where a stage is stopped by a deadline
(section 4) the result differs as stated there.

2.1 Loading
-----------

Each hit word holds two hits, and the lower half is taken before the upper
half. Outer hits (layers 2 to 5) are numbered per layer in arrival order from
0, and the first 128 of a layer are kept. Pixels (layers 0 and 1) are numbered
in arrival order, and the first 512 are kept. Hits beyond these limits are
dropped and flag the event (hit overflow or pixel overflow). Empty slots
(layer codes 6 and 7 in a hit word) are skipped.

The phi sector of an outer hit is ``phi[11:8]``, giving 16 sectors of 256 phi
codes. Each layer keeps, for each sector, a list of its hits with the newest
first. All orders below refer to these lists.

2.2 Doublets
------------

A segment is a pair of hits on adjacent outer layers: pair 2-3, pair 3-4 or
pair 4-5. The hit on the lower layer is the inner hit. Hits ``a`` (inner) and
``b`` (outer) form a segment of pair p when

* ``|b.phi - a.phi| <= window_p.phi`` and
* ``|b.z - a.z| <= window_p.z``.

Because a phi window never exceeds 255 codes, every segment joins hits of the
same or of adjacent sectors. The doublet former finds every such segment
exactly once, in the block order below.

Blocks are formed from the sector counts of layers 3 and 5, with ``n3[s]`` and
``n5[s]`` the number of kept hits of sector s. Starting at s = 0:

1. If ``n3[s] = 0`` and ``n5[s] = 0``, sector s is skipped.
2. Otherwise, if s < 15, ``n3[s] + n3[s+1] <= LANES`` and
   ``n5[s] + n5[s+1] <= LANES``, sectors s and s+1 form one block, and s
   advances by two.
3. Otherwise sector s forms ``ceil(max(n3[s], n5[s]) / LANES)`` blocks, each
   taking the next LANES hits of layer 3 and of layer 5 in list order, and s
   advances by one.

The lanes of a block are loaded in list order, sector s before sector s+1:
lane i holds the i-th layer-3 hit and, independently, the i-th layer-5 hit of
the block, where either may be absent. The stream range of a block is its
first sector minus one to its last sector plus one, limited to 0 to 15. Layer
4 and layer 2 each stream the hits of the stream range in sector order, each
sector in list order. Each streamed hit is compared with every lane:

* layer-4 hit ``h`` against lane i: pair 3-4 (lane's layer-3 hit, ``h``) and
  pair 4-5 (``h``, lane's layer-5 hit);
* layer-2 hit ``h`` against lane i: pair 2-3 (``h``, lane's layer-3 hit).

Segment order within each pair is by block, then by position in that pair's
stream, then by lane. The three pairs are kept apart, so their relative order
has no meaning.

2.3 Segment store
-----------------

Each pair has a fixed region of the 256-entry segment store, given in the
following table. Segments are written in segment order from the region's
base. A segment beyond its region's size is dropped and flags the event
(segment overflow). The address of a segment in the store is its name in the
neighbour table.

.. table:: Segment store regions

   ====== ===== ====== =============
   Pair   Base  Size   Addresses
   ====== ===== ====== =============
   2-3    0     86     0 to 85
   3-4    86    85     86 to 170
   4-5    171   85     171 to 255
   ====== ===== ====== =============

A segment word holds the pair, both hit numbers and both hits' phi and z
(interface specification, section 3.4).

2.4 Neighbours
--------------

Neighbours point outward. The neighbours of a pair 3-4 segment ``x`` are the
pair 4-5 segments ``y`` whose inner hit is the outer hit of ``x``
(``y.inner_index = x.outer_index``); those of a pair 2-3 segment are the pair
3-4 segments that share its layer-3 hit in the same way. Pair 4-5 segments
have no neighbours. A candidate ``y`` is kept when the two slopes agree:

* ``|(y.outer_phi - y.inner_phi) - (x.outer_phi - x.inner_phi)| <= cut.phi``
* ``|(y.outer_z - y.inner_z) - (x.outer_z - x.inner_z)| <= cut.z``

with ``cut_345`` for pairs 3-4 and 4-5 and ``cut_234`` for pairs 2-3 and 3-4.
Differences are exact signed integers. The first four kept neighbours in
segment order are written to the neighbour table at the address of ``x``; a
fifth or later kept neighbour is dropped and flags the event (neighbour
overflow).

An entry therefore names only segments of the next pair out, or holds the
empty mark 0, in each of its four places. The entry of a pair 2-3 segment
holds only 86 to 170 or 0, and the entry of a pair 3-4 segment holds only
171 to 255 or 0. The CA updater relies on this rule and decodes no other
address.

2.5 Cellular automaton
----------------------

Every segment has a state of 0, 1 or 2, held as a two-bit thermometer code
(00, 01, 11) and set to 0 when the updater takes the event. A sweep updates
every pair 3-4 segment in address order, then every pair 2-3 segment in
address order. A segment with no neighbours gets state 0. Otherwise its new
state is one more than the largest state among its neighbours, at most 2. In
thermometer code the largest state is the OR of the neighbours' codes ``m``,
and the new code is ``{m[0], 1}``.

Because pair 3-4 is swept before pair 2-3 and neighbours point outward, one
sweep reaches the fixed point. The updater repeats the sweep while any state
changed in the sweep just finished, up to three sweeps, so valid data takes
exactly two sweeps (the second confirms). The number of sweeps made is
reported in the trailer.

2.6 Windows
-----------

Every pair 2-3 segment in state 2 is a surviving chain, and chains are taken
in address order. The first 16 each give one window; further chains are
dropped and flag the event (window overflow). With the layer-2 hit
``(p2, z2)`` and the layer-3 hit ``(p3, z3)`` of the chain, the projections
onto layers 1 and 0 are::

   p1 = 2*p2 - p3        z1 = 2*z2 - z3
   p0 = 3*p2 - 2*p3      z0 = 3*z2 - 2*z3

and the window is::

   phi_low  = clamp(min(p0, p1) - tolerance.phi)
   phi_high = clamp(max(p0, p1) + tolerance.phi)
   z_low    = clamp(min(z0, z1) - tolerance.z)
   z_high   = clamp(max(z0, z1) + tolerance.z)

where clamp limits a value to 0 to 4095. Phi codes are local to the sector's
readout and do not wrap.

2.7 Pixel filter
----------------

A kept pixel matches when its phi lies within ``[phi_low, phi_high]`` and its
z within ``[z_low, z_high]`` of at least one window of its event, both bounds
included. Matching pixels leave in arrival order, two to a word, the earlier
in the lower half. An odd last pixel has an empty upper half.

2.8 Result of an event
----------------------

For each event the result stream carries, in this order: one header word, one
word for each window in window order, the words of matching pixels, and one
trailer word with counts and flags. Events leave in arrival order.

3 Units
=======

The block is flat. Its units are listed below in data-flow order, with the
planned cell count at 16 lanes.

.. table:: Units

   ======================= ================= ================================================== ============
   Unit                    Module            Function                                           Cells (plan)
   ======================= ================= ================================================== ============
   Hit loader              hit_loader        Frames events, writes outer hits and pixels,       2,800
                                             keeps sector lists, arbitrates hit memory ports
   Doublet former          doublet_former    LANES lanes of layer-3 and layer-5 hits with a     10,000
                                             window comparator for each pair
   Angle-cut array         angle_cut_array   LANES lanes comparing the slopes of segments       5,500
                                             that share a hit
   CA updater              ca_updater        256 x 2-bit state array in flops, four read        4,000
                                             ports, up to three sweeps
   ROI projector           roi_projector     Projects surviving chains, holds up to 16 windows  2,500
   Pixel filter            pixel_filter      Two pixels a cycle against 16 windows, result      4,500
                                             stream formatting and skid buffer
   Register port           reg_port          Register file on clk_reg, configuration and        1,500
                                             status crossings
   Event control           event_ctrl        Cycle counter, store ownership, configuration      500
                                             use and event counters
   ======================= ================= ================================================== ============

The wrappers ``sram_256x32`` and ``sram_256x64`` hold the macros, their
capture registers and their tie-offs. ``clock_gate`` wraps ``sg13g2_slgcp_1``
and is the cell that synthesis uses for inferred clock gates. ``sync_bit`` is
a two-stage bit synchroniser and ``sync_reset`` a reset synchroniser with its
``test_mode`` bypass.

3.1 Hit loader
--------------

The loader registers the hit stream at the boundary and frames events. A
header word is transferred only when the next slot can open, that is, when
the former has released that slot's hit memory halves and the filter has
released that slot's pixel buffer. Until then ``hit_ready`` stays low between
events, so no word of an event is transferred before its slot is free.

Outer hits are written to their layer's memory at address ``{slot, index}``.
Each layer has a four-entry write queue, because a word can carry two hits of
one layer and the memory takes one access a cycle. Queue writes have priority
over the former's reads, so the former's read of a layer is refused in every
cycle in which that layer's queue is not empty. ``hit_ready`` is registered
and is high only while every queue has at least two free entries.

The sector lists are linked at stride two, so that a list can be read at one
hit a cycle although each read takes two cycles. For each layer, slot and
sector the loader holds in flops the first and second list entries and the
sector count; each memory entry holds the entry two places further down the
list, with a flag marking that there is none. A new hit n becomes the first
entry, its link is the old second entry, and the old first entry becomes the
second.

Pixels are paired into 64-bit words and written to the slot's pixel buffer,
pixel 2k in the lower half of word k. At the trailer an odd last pixel is
written with an empty upper half. The loader stamps the event with the cycle
of its last accepted outer hit (the trailer's cycle if it has none) and with
the set in force when its header word is transferred, then passes the
descriptor to the former.

3.2 Doublet former
------------------

The former walks the blocks of section 2.2. Loading reads layers 3 and 5 in
parallel into the lanes, and streaming reads layers 4 and 2 in parallel, so
every memory is either loaded or streamed in a block, never both. The lanes
are double-buffered, so the next block is loaded while the current one
streams. Each lane compares its layer-3 hit with the streamed layer-4 and
layer-2 hits and its layer-5 hit with the streamed layer-4 hit. Matches of one
cycle are written one a cycle into the segment store, and the stream waits
while more than one is pending.

3.3 Angle-cut array
-------------------

The array builds the neighbour lists of section 2.4 in two passes. In the
first, lanes are loaded with up to LANES pair 3-4 segments at a time and all
pair 4-5 segments stream past them; in the second, lanes hold pair 2-3
segments and the pair 3-4 segments stream past. Each lane keeps its first
four kept neighbours and writes them to the neighbour table when the stream
ends, while the next group of lanes is loaded.

3.4 CA updater
--------------

The 256 states are flops. Each cycle the updater takes one neighbour entry
and updates one segment. The four neighbour addresses of the entry are
decoded and merged into one select over the addresses that an entry can
name (86 to 255, section 2.4), registered a cycle ahead; 0 and the pair 2-3
addresses select nothing. The largest neighbour state is the OR of the four
reads, so a single AND-OR of the select with those 170 states gives it, and
the four read ports cost one. The new
state is written back through a write select that is also decoded a cycle
ahead, outside the data path. The loop from the state array through the
AND-OR and the increment back to the array is one cycle, since the next
segment may read the state just written. The array has its own placement
region.

3.5 ROI projector
-----------------

The projector scans the pair 2-3 states in address order, reads each
surviving segment from the segment store and computes its window (section
2.6). It holds up to 16 windows and passes them to the filter as window words,
one a cycle through two pipeline registers, once the filter takes the event.

3.6 Pixel filter
----------------

The filter takes an event when its windows have arrived, sends the header and
the window words, then reads the slot's pixel buffer at one word (two pixels)
a cycle. Both pixels are checked against the four bounds of all 16 windows in
one stage, and the next stage combines the results of each window and the
layer check into the match. A pixel pair takes six cycles from the buffer
read to the result port. Matches are packed two to a word. After the trailer it releases the pixel buffer. The
output has a two-entry skid buffer, so ``res_ready`` reaches only a few gates
and ``res_valid`` comes straight from a flop.

3.7 Register port and event control
-----------------------------------

The register port holds the staged and the transfer configuration sets and
carries a commit to the core under a four-phase handshake (section 6). Event
control holds the free-running cycle counter, the ownership of the hit memory
halves and pixel buffers, the count of events in flight for each
configuration set, and the event counters that the status snapshot carries.

4 Throughput and latency
========================

The full-occupancy event is the reference load for every budget. It has 128
hits on each outer layer and 512 pixels. Sixteen tracks cross all six layers,
each a straight line in layer number (phi slope within +-20 codes a layer, z
slope within +-40, position noise within +-2), and the other hits are uniform
in phi and z. All 1,024 hits are put in random order and paired into 512
words, so the two halves of a word are unrelated. With the header and the
trailer the event is 514 words long. The default windows and cuts of the
interface specification apply.

The budgets below hold at 16 lanes for that event. Deadlines count from the
loader's stamp and include any time an event waits for a stage.

Back-pressure at the result port stops only the filter. A projector that has
finished holds its windows and waits for the filter with no deadline
running, and since the loader opens an event only on a free pixel buffer, at
most one event can be behind the one at the result port. A stall of
``res_ready`` of any length therefore delays events and never truncates them.

.. table:: Stage budgets and deadlines

   ============================== ================ ==================================
   Stage                          Budget (cycles)  Deadline after last outer hit
   ============================== ================ ==================================
   Doublet former                 450              800
   Angle-cut array                250              1,100
   CA updater and ROI projector   300              1,450
   Tracker, to last window sent   1,000            1,450
   Pixel filter                   260              none
   ============================== ================ ==================================

A stage that reaches its deadline stops and flags the event as truncated. A
stopped former keeps the segments written so far. A stopped angle-cut array
leaves the event without windows, and its trailer still counts every
segment that the former stored. A stopped updater or projector keeps the
windows found so far. The last window word of an event therefore leaves
within 1,450 + 260 (the previous event's pixels still draining) + 16 + the
pipeline, under 1,800 cycles, for any input, while ``res_ready`` is held
high.

A pixel buffer is held from the event's first word until the filter has read
it, about 514 + 1,000 + 260 = 1,774 cycles, so the two buffers give a period
of about 890 cycles, or 14,200 lane-cycles at 16 lanes against the goal of
16,000. About 350 of the 890 cycles scale with ``LANES``. Measured figures are
recorded in runs/ and in the README. A word order with both hits of every
word on one outer layer doubles that layer's writes and is slower; its rate
is measured by the testbench run ``test=samelayer``.

5 Memories
==========

All ten macros are the kit's single-port parts. Every read is captured by a
register in the wrapper with no logic between the macro output and it, so a
read issued in cycle t gives its data in cycle t+2, held until the next read.
``A_DLY`` is tied high, the byte mask is all ones, and the BIST ports are held
inactive.

.. table:: Memories

   ==================== ================================ ========================================= ======================
   Instances            Macro                            Contents                                  Use
   ==================== ================================ ========================================= ======================
   u_hit_mem_0 to 3     RM_IHPSG13_1P_256x32_c2_bm_bist  Hits of layers 2 to 5 with list links     2 slots x 128 hits
   u_seg_mem_0, 1       RM_IHPSG13_1P_256x64_c2_bm_bist  Segments, one macro per slot              256 segments
   u_nbr_mem_0, 1       RM_IHPSG13_1P_256x32_c2_bm_bist  Four 8-bit neighbour addresses            256 entries
   u_pix_mem_0, 1       RM_IHPSG13_1P_256x64_c2_bm_bist  Pixel pairs, one macro per slot           512 pixels
   ==================== ================================ ========================================= ======================

A neighbour entry holds four store addresses, the first in bits 7:0. Address
0 is never a neighbour (it is the first pair 2-3 segment), so 0 marks an
empty place.

6 Configuration handover
========================

Configuration is written to the staged set in the register port. A commit
copies the staged set into the transfer set, which stays frozen while a
four-phase request and acknowledge, each through a two-stage synchroniser,
carries it to the core. The core keeps two configuration sets. It stamps each
event with the set in force when its header word is transferred, and every
stage uses the set named by its event. The core takes a transferred set into
its older set only when no event in flight uses that set, makes it the set
in force, and then acknowledges. A commit made while a transfer is pending
is refused and flagged in the status register, and ``reg_ack`` is never held
back for it, since with no traffic no event boundary may come.

Status and counters cross back as a snapshot under the same kind of
handshake, which the core repeats continuously.

The transfer set and the snapshot have no reset. Each is loaded only while
its request is low and is then held until the far side has acknowledged, so
the far side always copies one whole set or snapshot, whatever the resets do.

7 Resets
========

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchroniser. In ``test_mode`` the synchronisers
are bypassed so that the resets come from the pins. Each side sees the other's
reset through a two-stage synchroniser, and while the far side is in reset,
and until the handshake has returned to idle after it, a side neither starts
nor accepts a transfer. A reset of one side alone therefore never looks like
a commit.

A core reset (``rst_core_n``) empties every store, drops ``hit_ready`` and
``res_valid`` and clears the event counters. The registers survive it. After
its release the register port sends the transfer set again, and the core
holds ``hit_ready`` low until that set has arrived. The core asks for the set
with a level (``configured`` low from its reset until a set arrives), and the
register port resends on that level, not on the reset. A reset too short to
be sampled on ``clk_reg`` is therefore followed by a resend as well.

A register-port reset (``rst_reg_n``) returns the staged and transfer sets to
their defaults and holds ``reg_ack`` low. The defaults are loaded into the
transfer set two ``clk_reg`` cycles after the release. The core still sees a
request for at most three ``clk_core`` cycles after the reset, so in that time
it either takes the committed set whole or drops the transfer. The core keeps
its sets and goes on with traffic. The status bit CONFIG_DIFFERS is set until
the next completed commit, to show that the registers may not match the set in
force.

8 Clocks and modes
==================

The block has two clocks and two modes, named as below in the RTL, the SDC and
the sign-off limits.

.. table:: Clocks

   ========== ========= ==================== =============== ================================
   Clock      Port      func                 scan (shift)    Uncertainty hold / setup (ns)
   ========== ========= ==================== =============== ================================
   clk_core   clk_core  7.14 ns (140 MHz)    40 ns           0.05 / 0.21
   clk_reg    clk_reg   25 ns (40 MHz)       40 ns           0.75 / 0.75
   ========== ========= ==================== =============== ================================

The clocks are asynchronous to each other. The mode ``scan`` is shift with
``scan_en`` and ``test_mode`` at 1; ``func`` has both at 0. Clock gates are
inferred by synthesis for every register bank with an enable, on
``sg13g2_slgcp_1`` with ``scan_en`` as the test enable. Every flip-flop is a
scan flip-flop, in eight chains on ``clk_core`` and one on ``clk_reg``, so no
chain mixes clocks and no lockup latch is needed. No chain ends on a
synchroniser's first stage.

The SRAM read is the tightest fixed path: at the slow corner the macro's
clock-to-output is about 5.15 ns of the 7.14 ns period, which leaves about
1.8 ns for the wire to the capture register, its setup, the 0.21 ns
uncertainty and 5% OCV. The capture register is therefore placed at the
macro's pin edge, and the macro's clock pin is not clocked later than the
capture register. The capture registers are placed after global placement
in the rows next to the macro's halo, in pin order, and stay fixed. The write
data of both neighbour tables come from one gate per bit, so each neighbour
table data input has its own buffer beside it in the same rows.

9 Floorplan
===========

The die is a 5:1 east-west strip between the uplink receivers to the north
and the DAQ packet builder to the south. Hits enter on the north edge and
results leave on the south edge. The register port, the clocks, the resets
and the test ports are on the west edge. The outline is set in the flow
settings (flow/config.mk) and the macros, the updater region and the pins by
the floorplan script (flow/floorplan.tcl). Positions and sizes in this
section are read from the routed database of commit 671b51f unless another
run is named.

9.1 Size
--------

The plan estimated about 32,000 cells at 16 lanes (section 3). The first
synthesis gave 1.8 to 1.9 times as many at 16 lanes and at 12, because the
sector tables, the double-buffered former lanes and the window stores hold
more state than the plan counted (runs/first_synthesis.rst). ``LANES`` is
therefore 12, the smallest accepted value. The timing rework
before the freeze added registers (runs/rtl_freeze.rst), and the frozen RTL
holds about 62,000 cells.

The following table gives the cell counts with and without the buffers that
synthesis inserts and the floorplan removes. Cell areas are taken at the
floorplan with scan flip-flops, and the plan's figures are its estimates.

.. table:: Planned and synthesised size

   ======================= =================== ================ ================= ===================
   Figure                  Plan                Commit 2aef572   Commit 1bf0b8e    Frozen RTL
   ======================= =================== ================ ================= ===================
   LANES                   16                  16               12                12
   Cells without buffers   about 32,000        61,748           57,929            about 62,000
   Cells with buffers                          126,819          114,474           124,433
   Cell area (um2)         about 650,000                        1,311,500         1,442,216
   Core (um)               about 3,710 x 742                    4,543.2 x 907.2   4,693.44 x 937.44
   ======================= =================== ================ ================= ===================

The counts of commits 2aef572 and 1bf0b8e are from their synthesis statistics
(runs/first_synthesis.rst), and the area and core of commit 1bf0b8e from its
trial placement (runs/trial_placement.rst). The frozen RTL's counts are from
the synthesised netlist of commit 671b51f, whose total is recorded in
runs/signoff.csv, and its cell area is that of commit 481fe5f at the
floorplan (flow/config.mk).

9.2 Outline
-----------

The outline is set at RTL freeze from the cell area at 48% utilisation,
counting cells and macros. The ten macros take 669,653 um2 (six of
416.64 x 118.78 um and four of 784.48 x 118.78 um), so the core must hold::

   (1,442,216 + 669,653) um2 / 0.48 = 4,399,727 um2

A 5:1 strip of that area is 938.0 um tall. The height is rounded down to
248 rows of 3.78 um, and the width of 4,693.3 um is rounded up to 9,778 sites
of 0.48 um, which gives 48.0% utilisation. The die adds one row (3.78 um) to
the north and south of the core and ten sites (4.80 um) to the east and west.

The outline is given in the following table.

.. table:: Outline

   ====== ===================== ================== ==================== ============
   Area   x (um)                y (um)             Size (um)            Area (um2)
   ====== ===================== ================== ==================== ============
   Die    0 to 4,703.04         0 to 945.00        4,703.04 x 945.00    4,444,373
   Core   4.80 to 4,698.24      3.78 to 941.22     4,693.44 x 937.44    4,399,818
   ====== ===================== ================== ==================== ============

The die area must not exceed 4,444,400 um2.

9.3 Macros
----------

The macros form two rows along the long edges with their pins facing the
corridor. Every macro has its pins on its bottom edge, so the north row is
placed R0 against the north edge of the core and the south row MX against
its south edge. The rows follow the data flow from west to east. Each
macro's x offset is the plan's offset for its core of 3,710.4 um, scaled by
the width ratio 4,693.44 / 3,710.4 = 1.2649 and rounded to whole sites, so
the open stretches and the pin gaps keep their share of the strip.

The macros are placed as in the following table. The offset is the plan's,
in um from the west edge of the core, and x and y give the lower-left corner
of the macro's bounding box on the die.

.. table:: Macro placement

   ==================== ================================ ============= ======= ========= ======= ===========
   Instance             Master                           Contents      Offset  x (um)    y (um)  Orientation
   ==================== ================================ ============= ======= ========= ======= ===========
   u_hit_mem_0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  Hit layer 2   150     194.40    822.44  R0
   u_hit_mem_1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  Hit layer 3   590     751.20    822.44  R0
   u_hit_mem_2.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  Hit layer 4   1,120   1,421.76  822.44  R0
   u_hit_mem_3.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  Hit layer 5   1,560   1,978.08  822.44  R0
   u_nbr_mem_0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  Neighbours 0  2,850   3,610.08  822.44  R0
   u_nbr_mem_1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  Neighbours 1  3,290   4,166.40  822.44  R0
   u_pix_mem_0.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist  Pixels 0      60      80.64     3.78    MX
   u_pix_mem_1.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist  Pixels 1      965     1,225.44  3.78    MX
   u_seg_mem_0.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist  Segments 0    2,110   2,673.60  3.78    MX
   u_seg_mem_1.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist  Segments 1    2,920   3,698.40  3.78    MX
   ==================== ================================ ============= ======= ========= ======= ===========

Every macro has a 20 um halo on all four sides. A soft blockage keeps cells
out of any channel between two macros of one row that is narrower than four
halos (80 um), where global routing would overflow. The narrowest channel at
this outline is 139.68 um, so no blockage is placed.

9.4 Corridor
------------

The corridor between the macro rows spans the core from west to east,
between y = 122.56 um and y = 822.44 um. Its height follows from the die
height::

   945.00 - 2 x 3.78 (margins) - 2 x 118.78 (macros) = 699.88 um
   699.88 - 2 x 20 (halos)                            = 659.88 um free for cells

The loader sits under the hit pin gap, the filter between the pixel buffers
and the result pins so that its six-cycle path stays within about 300 um, the
former in the corridor between the hit memories and the segment stores, and
the angle-cut array, updater and projector in the east corridor between the
segment stores and the neighbour tables. Windows travel west to the filter
through two pipeline registers. The register port, the synchronisers and the
clock roots are at the west end.

The CA updater's 4,652 cells are held in a fence, the exclusive region
``ca_updater``, under the neighbour tables, which feed it. Its height is
360 um rounded to 95 rows. Its width is chosen so that the updater's cells,
each with the padding of section 10, fill 55% of it. The floorplan of the run
reports 115,554 um2 of padded cells, which gives the width::

   115,554 um2 / (0.55 x 359.10 um) = 585.07 um
   rounded up to 1,219 sites         = 585.12 um

The fence is centred between the west edge of ``u_nbr_mem_0`` and the east
edge of ``u_nbr_mem_1`` (x = 4,096.56 um), and its top is the last row
boundary below their halo.

Pins are spread evenly over their span on the routing grid of their layer,
in the order of the pin list (flow/pin_order.txt). The hit stream uses the
gap between hit layers 3 and 4 on the north edge (x = 1,167.84 to
1,421.76 um), and the result stream the gap between the pixel buffers on the
south edge (x = 865.12 to 1,225.44 um). The west pins run along the
corridor's height, from south to north.

The fence and the pin spans are given in the following table. Pin positions
are those of the pin centres.

.. table:: Updater region and pins

   ======================== ========== ===================== =================== =========
   Object                   Layer      x (um)                y (um)              Count
   ======================== ========== ===================== =================== =========
   Region ``ca_updater``               3,804.00 to 4,389.12  442.26 to 801.36    4,652
   North pins, hit stream   Metal4     1,169.76 to 1,419.84  945.00              66
   South pins, results      Metal4     867.84 to 1,222.56    0                   66
   West pins                Metal3     0                     126.00 to 819.00    99
   ======================== ========== ===================== =================== =========

10 Power grid and routing
=========================

The block owns Metal1 to Metal5 and TopMetal1; TopMetal2 belongs to the chip
and carries no block shape. The grid has Metal1 followpins, Metal5 horizontal
straps and TopMetal1 vertical straps. Since the rails and the straps are both
horizontal and the 3.78 um row steps through the four Metal5 track positions,
one rail in four lies under a reserved track and no rail lies under a strap.
Metal4 ties at a 50.4 um pitch therefore join every rail to the straps. Over
the macros the Metal5 straps cross the macros' Metal4 supply pins (VDD!,
VDDARRAY!, VSS!). The block's supply pins are its TopMetal1 straps. Static
drop must stay within 2% on each rail.

Every fourth Metal5 track (1.68 um pitch) is kept free over the whole block,
macros included, for the chip's east-west lines. Metal5 straps are at most
1.0 um wide and sit between reserved tracks, and the reserved tracks carry a
routing blockage in every run. Signals route on Metal2 to Metal5; only the
clock trunks and the grid use TopMetal1. Every cell with five or more signal
pins has one placement site of padding on each side.

The ``clk_core`` trunk is a buffered Metal5 spine along the corridor centre
with TopMetal1 ribs to both halves; from the root to each leaf-level buffer it
is on Metal5 and TopMetal1 only. Leaf clusters hold at most 8 sinks, the
Liberty fanout limit. The SRAM clock pins hang on the register tree.

Clock gates stand at the leaf level. Synthesis gives each register bank with
an enable one gate; at layout each gate is cloned, with the same clock,
enable and test enable, once for each group of at most 8 neighbouring
registers whose load keeps the slew at their clock pins within the limit,
and each clone drives its group directly. A gate's output net is therefore a
leaf net, its clock pin is a sink of the register tree, and every trunk net,
from the root to each leaf-level buffer, drives buffers only. The clock
pins ``clk_core`` and ``clk_reg`` are centred on the middle one of the three
free Metal5 tracks between two reserved tracks, so that the root's Metal5
wire leaves the pin clear of the reserved tracks' blockages. Each trunk cell
stands where a straight via stack from each of its trunk pins reaches a free
Metal5 track.
