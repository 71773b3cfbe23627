=====================================
Gemfish-ROI interface specification
=====================================

1 Ports
=======

Every port is listed in the following table. Streaming ports are registered at
the boundary: ``hit_ready`` and ``res_valid`` come straight from flip-flops,
and ``res_ready`` and ``hit_valid`` reach only a few gates.

.. table:: Ports

   ================== ====== ===== ========= ======== ==============================================
   Port               Dir    Width Edge      Clock    Function
   ================== ====== ===== ========= ======== ==============================================
   hit_data           in     64    north     clk_core Hit word
   hit_valid          in     1     north     clk_core Hit word valid
   hit_ready          out    1     north     clk_core Block accepts a hit word
   res_data           out    64    south     clk_core Result word
   res_valid          out    1     south     clk_core Result word valid
   res_ready          in     1     south     clk_core Receiver accepts a result word
   reg_req            in     1     west      clk_reg  Register request
   reg_write          in     1     west      clk_reg  1 for a write, 0 for a read
   reg_addr           in     8     west      clk_reg  Register address
   reg_wdata          in     32    west      clk_reg  Write data
   reg_ack            out    1     west      clk_reg  Register acknowledge
   reg_rdata          out    32    west      clk_reg  Read data, valid while reg_ack is high
   clk_core           in     1     west      -        Core clock, 140 MHz
   clk_reg            in     1     west      -        Register-port clock, 40 MHz
   rst_core_n         in     1     west      async    Core reset, active low
   rst_reg_n          in     1     west      async    Register-port reset, active low
   scan_en            in     1     west      both     Scan shift enable
   test_mode          in     1     west      both     Test mode, bypasses the reset synchronisers
   scan_in            in     9     west      both     Scan chain inputs, chain 8 on clk_reg
   scan_out           out    9     west      both     Scan chain outputs, chain 8 on clk_reg
   ================== ====== ===== ========= ======== ==============================================

The scan outputs are tied low in the RTL and driven by the chains after scan
insertion. In functional use ``scan_en`` and ``test_mode`` are held at 0.

2 Streams
=========

Both streams transfer a word in every ``clk_core`` cycle in which valid and
ready are both high. A source holds its word and valid until the transfer.
``hit_ready`` may fall while ``hit_valid`` is low and while a transfer is
waiting, and ``res_ready`` may be low for any number of cycles. Between events
``hit_ready`` is high only while the slot of the next event is free, so a
header word is transferred only when its event can open.

Events on the hit stream are framed by a header word and a trailer word, and
each leaves on the result stream as one header word, its window words, its
pixel words and one trailer word, in arrival order. Window latency is counted
from the transfer of the word that holds the event's last outer hit to the
transfer of its last window word, and is at most 1,800 cycles while
``res_ready`` is held high.

3 Word formats
==============

3.1 Hit
-------

A hit is 32 bits. Each hit word carries two hits, the lower half
(``hit_data[31:0]``) taken first.

.. table:: Hit format

   ======== ======== =================================================
   Bits     Field    Meaning
   ======== ======== =================================================
   31:29    layer    0 and 1 pixel, 2 to 5 outer hit, 6 and 7 empty
   28:17    phi      Phi code, 0 to 4095
   16:5     z        Z code, 0 to 4095
   4:0      size     Cluster size, kept for pixels only
   ======== ======== =================================================

3.2 Hit-stream framing
----------------------

A word whose bits 63:61 are 6 is a framing word. The two framing words are
given in the following table; the other bits are ignored.

.. table:: Framing words

   ========== ========== =================================
   Word       Bit 60     Bits 15:0
   ========== ========== =================================
   Header     0          Event number
   Trailer    1          Ignored
   ========== ========== =================================

A hit word outside an event, a trailer outside an event and a header inside
an event are framing errors. Each is dropped and counted in FRAMING_ERRORS,
and a header inside an event also flags that event. Within a hit word, layer
code 6 in the lower half and code 7 in either half mark an empty slot.

3.3 Result words
----------------

Bits 63:60 give the type of a result word. A pixel word holds two pixels in
the hit format (layer 0 or 1, so bits 63:60 are 0 to 3), or one pixel in the
lower half and the empty code ``FFFF_FFFF`` in the upper half.

.. table:: Result header, type C

   ======== ============================================
   Bits     Field
   ======== ============================================
   63:60    C
   59:49    0
   48       Configuration set used by the event. The
            first set taken after a core reset is set 1
   47:16    0
   15:0     Event number from the hit-stream header
   ======== ============================================

.. table:: Result window, type D

   ======== ============================================
   Bits     Field
   ======== ============================================
   63:60    D
   59:56    Window number, 0 to 15
   55:48    0
   47:36    phi_low
   35:24    phi_high
   23:12    z_low
   11:0     z_high
   ======== ============================================

.. table:: Result trailer, type E

   ======== ==========================================================
   Bits     Field
   ======== ==========================================================
   63:60    E
   59       0
   58       Framing error
   57       Truncated by a deadline
   56       Window overflow
   55       Neighbour overflow
   54       Segment overflow
   53       Pixel overflow
   52       Hit overflow
   51:50    Sweeps made by the CA updater, free for a truncated event
   49:40    Matching pixels sent
   39:35    Windows sent
   34:26    Segments stored, all pairs
   25:16    Pixels stored
   15:0     Event number
   ======== ==========================================================

3.4 Internal words
------------------

The following formats are internal. They are given because the reference
model and the testbench name them.

.. table:: Hit memory entry

   ======== =========== ================================================
   Bits     Field       Meaning
   ======== =========== ================================================
   31:20    phi         Phi code
   19:8     z           Z code
   7:1      skip        Hit number two places further down the list
   0        last        1 when no hit stands two places further down
   ======== =========== ================================================

.. table:: Segment entry

   ======== ============ ============================================
   Bits     Field        Meaning
   ======== ============ ============================================
   63:62    pair         0 for 2-3, 1 for 3-4, 2 for 4-5
   61:55    inner_index  Hit number of the inner hit
   54:48    outer_index  Hit number of the outer hit
   47:36    inner_phi
   35:24    inner_z
   23:12    outer_phi
   11:0     outer_z
   ======== ============ ============================================

4 Register port
===============

4.1 Protocol
------------

The register port is synchronous to ``clk_reg`` and uses a four-phase
request and acknowledge. The host drives ``reg_write``, ``reg_addr`` and
``reg_wdata`` and raises ``reg_req``. The block performs the access and raises
``reg_ack``, with ``reg_rdata`` for a read, and holds both until the host drops
``reg_req``. The block then drops ``reg_ack``, and the host starts the next
access only after ``reg_ack`` has fallen. ``reg_ack`` rises at most three
``clk_reg`` cycles after ``reg_req`` rises and falls at most two ``clk_reg``
cycles after ``reg_req`` falls. It is held low while ``rst_reg_n`` is low and
during the two cycles after its release. ``reg_rdata`` is 0 while ``reg_ack``
is low and during the acknowledge of a write.

4.2 Register map
----------------

Addresses count 32-bit registers. Unused addresses read 0 and ignore writes.
Bits not named read 0.

.. table:: Register map

   ====== ================== ====== ============= =====================================================
   Addr   Name               Access Reset         Contents
   ====== ================== ====== ============= =====================================================
   0x00   ID                 RO     0x524F_4901   Block identifier
   0x01   CONTROL            WO     -             Bit 0 COMMIT, bit 1 CLEAR_STATUS; reads 0
   0x02   STATUS             RO     see 4.3       Handshake and status bits
   0x08   WINDOW_23          RW     0x0040_0020   Bits 11:0 phi, bits 27:16 z; pair 2-3 window
   0x09   WINDOW_34          RW     0x0040_0020   Pair 3-4 window
   0x0A   WINDOW_45          RW     0x0040_0020   Pair 4-5 window
   0x0C   CUT_234            RW     0x000C_0008   Bits 11:0 phi, bits 27:16 z; pairs 2-3 and 3-4
   0x0D   CUT_345            RW     0x000C_0008   Pairs 3-4 and 4-5
   0x0E   TOLERANCE          RW     0x0020_0010   Bits 11:0 phi, bits 27:16 z; window margin
   0x10   EVENTS             RO     0             Events sent
   0x11   HIT_OVERFLOW       RO     0             Events with hit overflow
   0x12   PIXEL_OVERFLOW     RO     0             Events with pixel overflow
   0x13   SEGMENT_OVERFLOW   RO     0             Events with segment overflow
   0x14   NEIGHBOUR_OVERFLOW RO     0             Events with neighbour overflow
   0x15   WINDOW_OVERFLOW    RO     0             Events with window overflow
   0x16   TRUNCATED          RO     0             Events truncated by a deadline
   0x17   FRAMING_ERRORS     RO     0             Framing errors
   ====== ================== ====== ============= =====================================================

A write to a WINDOW register whose phi field exceeds 255 is refused: the
register keeps its value and STATUS.WRITE_REFUSED is set. The configuration
registers read back the staged set.

The counters are kept in the core. They are 16 bits wide, stop at 65,535
and are cleared by a core reset. An event is counted when its trailer is
sent. The counters read as of the last snapshot, which is at most 40
``clk_reg`` cycles old while neither domain is in reset, but for two cases.
While the core is in reset, and until its set has been sent again, the
counters hold the snapshot taken before the reset. After a register-port
reset they read 0 until the first snapshot, within eight ``clk_reg`` cycles
of the release, and until ten ``clk_reg`` cycles after the release that
snapshot can be one taken before the reset.

4.3 Status
----------

The STATUS bits are listed in the following table.

.. table:: STATUS register

   ===== ================= ===== =============================================================
   Bit   Name              Reset Meaning
   ===== ================= ===== =============================================================
   0     COMMIT_PENDING    0     A transfer to the core is in progress
   1     COMMIT_REFUSED    0     Sticky: a commit came while one was pending or the core was in reset
   2     WRITE_REFUSED     0     Sticky: a WINDOW write was refused
   3     CORE_IN_RESET     -     The core is in reset, or its handshake has not returned to idle
   4     CONFIG_DIFFERS    1     Set by a register-port reset, cleared when a commit completes
   ===== ================= ===== =============================================================

Writing CONTROL with CLEAR_STATUS set clears the sticky bits. COMMIT and
CLEAR_STATUS may be set in one write, and the clear then acts first.

4.4 Requests that meet
----------------------

The following cases arise where requests meet on one resource. Each has the
outcome stated.

.. table:: Outcomes where requests meet

   ================================================= =====================================================
   Case                                              Outcome
   ================================================= =====================================================
   Commit while a transfer is pending                Refused, COMMIT_REFUSED set, reg_ack not delayed
   Commit while the core is in reset or its          Refused, COMMIT_REFUSED set
   handshake has not returned to idle
   Write to a staged register during a transfer      Accepted; the transfer set is frozen and unchanged
   Transfer arrives while events use both core sets  Held until the older set is free, then taken
   Header at the event boundary of a set change      The event uses the set in force when its header
                                                     word is transferred
   Core reset during a transfer                      Transfer abandoned; the register port sends the
                                                     transfer set again after the core's release
   Register-port reset during a transfer             Core completes or drops its half of the handshake;
                                                     the core keeps its sets
   Two hits of one layer in one word                 Both written, lower half first, at two write cycles
   Hit-memory write and former read in one cycle     The write goes first; the read is retried
   Counter increment and snapshot in one cycle       The snapshot holds the value before the increment
   ================================================= =====================================================

5 Configuration values
======================

The staged set's fields map to the processing of the design specification
(section 2) as given in the following table. Values are unsigned codes.

.. table:: Configuration fields

   ============ =========================== ========================
   Register     Field in the specification  Default (phi, z)
   ============ =========================== ========================
   WINDOW_23    window_23                   32, 64
   WINDOW_34    window_34                   32, 64
   WINDOW_45    window_45                   32, 64
   CUT_234      cut_234                     8, 12
   CUT_345      cut_345                     8, 12
   TOLERANCE    tolerance                   16, 32
   ============ =========================== ========================
