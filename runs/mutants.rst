==============================
Run record: surviving mutants
==============================

1 Runs
======

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and every run of the top-level testbench is repeated with each of them.
It was run with the command below on the integrated tree at commit 35af89d,
which gave the list of six survivors, and again at commit 95fb666 after the
sector run was extended. The RTL is the same in both, so the draw is too.

.. code-block:: text

   signoff run signoff/gemfish_roi.toml -j 4 --only lock,design,bench,coverage,mutants --out build/function

The following table gives the results of the two runs.

.. table:: Mutant check before and after

   ================================== =============== ===============
   Figure                             35af89d         95fb666
   ================================== =============== ===============
   Mutants caught, all modules        27 of 30 (90%)  28 of 30 (93%)
   Mutants caught, control logic      17 of 20 (85%)  17 of 20 (85%)
   Survivors                          6               5
   Line and branch coverage           99.0%, 98.5%    99.0%, 98.5%
   Bench simulation time, 12 runs     2.27 s          2.22 s
   ``test=sector``, simulated         192 us          195 us
   ================================== =============== ===============

The second run reported these survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 544 s
   survivor 14 (all): rtl/hit_loader.sv:682: u_hit_loader.push_lower_write is never reset
   survivor 29 (all): rtl/ca_updater.sv:57: 'address[7:4] == 4'(i)' stuck at 0 in ..., in the logic of u_ca_updater.neighbour_select
   survivor 94 (control): rtl/hit_loader.sv:343: u_hit_loader.hits_taken stuck at 1 in 'hits_taken & pixel_pair_done', ...
   survivor 104 (control): rtl/pixel_filter.sv:445: '(header_next | windows_next) & windows_in_next' stuck at 0, ...
   survivor 106 (control): rtl/gemfish_roi.sv:433: angle_nbr_write stuck at 1 in 'angle_nbr_write & (angle_nbr_slot == 1'(m))', ...

2 Verdicts
==========

The table below gives the verdict on each survivor of the first run.

.. table:: Survivors and verdicts

   ======== ==================== ================== ======================================================
   Survivor Location             Verdict            Reason
   ======== ==================== ================== ======================================================
   26       hit_loader.sv:544    caught             ``test=sector`` fails at event 0744
   29       ca_updater.sv:57     unreachable        no neighbour entry holds an address from 16 to 31
   106      gemfish_roi.sv:433   equivalent         adds reads of neighbour table 0 that nothing uses
   104      pixel_filter.sv:445  not specified      one cycle more per event, within every stated limit
   14       hit_loader.sv:682    equivalent         the flop loads a reset value before reset ends
   94       hit_loader.sv:343    equivalent         adds pixel writes that are rewritten or never read
   ======== ==================== ================== ======================================================

3 Caught survivor
=================

Mutant 26 holds bit 13 of ``link_pair_read`` low, which is the table select
of layer 2, sector 13 for the upper hit of a word whose two hits lie in one
sector of one layer. The upper hit is then left out of its sector list. No
run had a chain hit in such a word.

The sector run now has two events of 16 chains, one in each sector. Every
outer hit of a chain shares its word with a hit of its own layer and sector
that pairs with nothing, so all 64 combinations of layer and sector are
covered. The chain hit is the upper half in the first event and the lower half
in the second. With the mutant the first event loses its sector 13 chain:

.. code-block:: text

   BENCH FAIL: event 68 (number 0744) word 14: got dd00eb6ed7d8add0, expected dd00db8dd8ca7ce8 (32 words, expected 34)

4 Survivors kept
================

Mutant 29 removes the row 1 term (addresses 16 to 31) from the decode of
the third neighbour field when its low nibble is 9, so neighbour 25 would be
missed. Neighbours point outward, and the angle-cut array writes only
addresses of pair 3-4 segments (86 to 170), pair 4-5 segments (171 to 255)
or 0, so a valid entry never names 25. An entry that was not written for the
current event is read only after the array stopped, and a stopped array sets
the pair 2-3 count to 0, so no state from 0 to 85 is set in that event. The
mutant therefore changes no output for any input or any macro contents. The
proof fails only because it treats the macro read data as free inputs.

Mutant 106 holds the write term high in the enable of neighbour table 0,
while ``nbr_write`` is formed apart from it. It adds reads of address 0 to
table 0 in cycles in which neither the angle-cut array nor the updater uses
that table, and it never writes. The capture register takes a read on the
edge after the macro clocks it, so a later read cannot reach data that the
updater has asked for. Only SRAM power changes.

Mutant 104 delays the start of the pixel buffer reads until the result
stream turns to pixels, instead of up to four words before the last window
word. Every result word stays the same. In the workload run the steady-state
figure rises from 836 to 837 cycles per event, and the window latency stays
at 1,084 cycles. The specification fixes six cycles from a buffer read to the
result port, which the mutant does not change and the ports cannot show, a
window latency of at most 1,800 cycles up to the last window word, and a
throughput goal of 1,400 cycles per event. It states no spacing between the
last window word and the first pixel word, so a check on that spacing would
follow the RTL's own timing, and none is added.

Mutant 14 drops the reset of ``push_lower_write``. The flop loads
``link_lower_write`` on every edge, which is held at 0 in reset, and the core
reset is released through a two-stage synchroniser on ``clk_core``. The flop
therefore holds 0 at release, as with its reset. Before that edge it can only
push into the layer queues, whose counts are held in reset. In ``test_mode``
the synchroniser is bypassed, which concerns scan only.

Mutant 94 lets the pixel write fire without a taken word. The only extra
writes come while the head register still holds a pixel word that was taken
earlier and no new word has arrived. They go to the open event's own buffer
at the address of the pair being filled, which is written again by the next
pixel or by the trailer, or at the next address, which the next pair
overwrites or which lies beyond the event's pixel count and is never read.
The filter reads only buffers of closed events. A stalled hit word holds two
outer hits and no pixel, so it adds no write.

5 Unchecked
===========

The verdicts on mutants 29, 106, 14 and 94 rest on reading the RTL, and no
formal proof backs them. Each of them, and mutant 104, was simulated on the
workload run, which passed with the same figures as the unmutated RTL
except for the one cycle of mutant 104.

6 Run after the neighbour decode change
=======================================

At commit ffd9672 the CA updater decodes only the addresses that a neighbour
entry can name (86 to 255, specification section 2.4), so the decode rows of
addresses 0 to 85, which mutant 29 altered, no longer feed the neighbour
select. In the clean CI run of that commit, mutant 29 is not among the
survivors; which mutation the draw now gives that number was not looked
into. Four survivors remain, each with the verdict above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 198 s
   note: survivor 14 (all): rtl/hit_loader.sv:690: u_hit_loader.push_lower_write is never reset
   note: survivor 94 (control): rtl/hit_loader.sv:351: u_hit_loader.hits_taken stuck at 1 in 'hits_taken & pixel_pair_done', ...
   note: survivor 104 (control): rtl/pixel_filter.sv:445: '(header_next | windows_next) & windows_in_next' stuck at 0, ...
   note: survivor 106 (control): rtl/gemfish_roi.sv:433: angle_nbr_write stuck at 1 in 'angle_nbr_write & (angle_nbr_slot == 1'(m))', ...
