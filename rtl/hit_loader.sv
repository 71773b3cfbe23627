// =============================================================================
// hit_loader.sv : event framing, hit and pixel writes, sector lists
// =============================================================================

module hit_loader
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,

  // Hit stream
  input  logic [63:0]               hit_data,
  input  logic                      hit_valid,
  output logic                      hit_ready,

  // Configuration state
  input  logic                      configured,
  input  logic                      config_in_force,

  // Slot ownership
  input  logic [1:0]                hit_slot_free,
  input  logic [1:0]                pixel_slot_free,
  output logic                      open_valid,
  output logic                      open_slot,
  output logic                      header_valid,
  output logic                      header_set,
  output logic                      framing_error,

  // Hit memories, layers 2 to 5
  output logic [3:0]                hit_mem_enable,
  output logic [3:0]                hit_mem_write,
  output logic [3:0][7:0]           hit_mem_address,
  output logic [3:0][31:0]          hit_mem_write_data,

  // Former reads
  input  logic [3:0]                read_request,
  input  logic [3:0][7:0]           read_address,
  output logic [3:0]                read_grant,

  // Sector tables of one slot
  input  logic                      table_slot,
  output logic [3:0][15:0][6:0]     sector_first,
  output logic [3:0][15:0][6:0]     sector_second,
  output logic [3:0][15:0][7:0]     sector_count,

  // Pixel buffer writes
  output logic                      pixel_write,
  output logic                      pixel_slot,
  output logic [7:0]                pixel_address,
  output logic [63:0]               pixel_data,

  // Loaded event
  output logic                      event_valid,
  input  logic                      event_ready,
  output event_t                    event_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Boundary buffer
  logic             accept;
  logic             take;
  logic             head_valid;
  logic             head_valid_next;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             head_load;
  logic [63:0]      load_word;
  logic [63:0]      head_word;
  logic [15:0]      head_cycle;
  logic             head_frame;
  logic [1:0]       head_outer;
  logic [1:0]       head_pixel;
  logic [3:0]       head_pair;
  logic [3:0]       head_lower_layer;
  logic [3:0]       head_upper_layer;
  logic [63:0]      spare_word;
  logic [15:0]      spare_cycle;

  // Event boundary at the port
  logic             port_header;
  logic             port_trailer;
  logic             port_opening;
  logic             port_in_event;
  logic             port_in_event_next;
  logic             port_slot;
  logic             port_slot_free;

  // Word decode
  hit_t             lower;
  hit_t             upper;
  logic             header;
  logic             trailer;
  logic             hit_word;
  logic             stray_word;
  logic             open_allowed;
  logic             stall;
  logic             pair_blocked;
  logic             opening;
  logic             closing;
  logic             hits_taken;

  // Outer hits
  logic             lower_outer;
  logic             upper_outer;
  logic [1:0]       lower_layer;
  logic [1:0]       upper_layer;
  logic [7:0]       lower_number;
  logic [6:0]       upper_number;
  logic [3:0]       layer_last;
  logic             upper_after_lower;
  logic             pair_same_sector;
  logic             lower_kept;
  logic             upper_kept;
  logic [3:0]       lower_layer_kept;
  logic [3:0]       upper_layer_kept;
  logic [3:0][1:0]  word_pushes;
  logic [3:0]       room_for_two;

  // Pixels
  logic             lower_pixel;
  logic             upper_pixel;
  logic             lower_pixel_kept;
  logic             upper_pixel_kept;
  logic             pixel_full;
  logic             pixel_last;
  logic             pixel_odd;
  logic             pixel_pair_done;
  logic             pixel_write_next;
  logic [31:0]      pixel_first;
  logic [63:0]      pixel_word_next;
  logic [63:0]      pixel_word;
  logic [31:0]      pixel_hold;

  // Open event
  logic             in_event;
  logic             next_slot;
  logic             event_slot;
  logic             event_config;
  logic [15:0]      event_number;
  logic [15:0]      event_stamp;
  logic             stamp_seen;
  logic             event_hit_overflow;
  logic             event_pixel_overflow;
  logic             event_framing_error;
  logic [9:0]       pixel_count;
  logic [3:0][7:0]  layer_hits;
  logic [7:0]       upper_layer_hits;
  logic [3:0]       layer_full;

  // Descriptor
  logic             descriptor_pending;
  logic [3:0][2:0]  drain;

  // Link stage
  logic             link_open;
  logic [3:0]       link_clear;
  logic             link_slot;
  logic             link_lower_valid;
  logic             link_upper_valid;
  logic [3:0]       link_lower_write;
  logic [3:0]       link_upper_write;
  logic [7:0]       link_lower_strobe;
  logic [7:0]       link_upper_strobe;
  logic [63:0]      link_lower_read;
  logic [63:0]      link_upper_read;
  logic [63:0]      link_pair_read;
  logic [6:0]       link_lower_number;
  logic [6:0]       link_upper_number;
  logic [3:0][6:0]  link_lower_layer_number;
  logic [3:0][6:0]  link_upper_layer_number;
  logic [23:0]      link_lower_position;
  logic [23:0]      link_upper_position;

  // Sector tables, entry 16 * layer + sector
  logic             held_slot;
  logic [63:0][6:0] fill_first;
  logic [63:0][6:0] fill_second;
  logic [63:0]      fill_short;
  logic [63:0]      fill_empty;
  logic [3:0][6:0]  lower_second;
  logic [3:0]       lower_short;
  logic [3:0][6:0]  upper_link;
  logic [3:0]       upper_last;

  // Push stage
  logic [3:0]       push_lower_write;
  logic [3:0]       push_upper_write;
  logic [7:0]       push_lower_address;
  logic [7:0]       push_upper_address;
  logic [23:0]      push_lower_position;
  logic [23:0]      push_upper_position;
  logic [3:0][6:0]  push_lower_link;
  logic [3:0][6:0]  push_upper_link;
  logic [3:0]       push_lower_last;
  logic [3:0]       push_upper_last;
  hit_entry_t       push_lower_entry [4];
  hit_entry_t       push_upper_entry [4];

  // Write queues
  logic [3:0][1:0]  link_pushes;
  logic [3:0][2:0]  queue_count_later;
  logic [3:0][2:0]  queue_settled;
  logic [3:0]       queue_lower_push;
  logic [3:0]       queue_upper_push;
  logic [3:0]       queue_occupied;
  logic [3:0]       queue_busy;
  logic [3:0][2:0]  queue_count;
  logic [3:0][2:0]  queue_count_next;
  logic [3:0][1:0]  queue_read;
  logic [3:0][1:0]  queue_read_next;
  logic [3:0][3:0]  queue_head;
  logic [15:0]      queue_head_bits;
  logic [3:0][1:0]  queue_write;
  logic [7:0]       queue_address [4][4];
  logic [31:0]      queue_data    [4][4];
  logic             queues_open;

  // ---------------------------------------------------------------------------
  // Boundary buffer
  // ---------------------------------------------------------------------------
  // Two entries deep, so that a registered hit_ready still takes a word in
  // every cycle while the decode stage keeps up.

  assign accept           = hit_valid & hit_ready;
  assign head_valid_next  = spare_valid | accept | (head_valid & ~take);
  assign spare_valid_next = (spare_valid & ~take) | (accept & head_valid & ~take);

  // Between events hit_ready also waits for both stores of the next slot, so
  // that a header is taken only when its event can open at once. Words that
  // waited in the buffer for a slot would otherwise carry early stamps. The
  // framing is followed here as the decode stage will follow it.
  assign port_header        = hit_data[63:60] == {LAYER_FRAME, 1'b0};
  assign port_trailer       = hit_data[63:60] == {LAYER_FRAME, 1'b1};
  assign port_opening       = accept & port_header & ~port_in_event;
  assign port_in_event_next = port_opening | (port_in_event & ~(accept & port_trailer));
  assign port_slot_free     = hit_slot_free[port_slot] & pixel_slot_free[port_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      hit_ready   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      hit_ready   <= configured & ~spare_valid_next & queues_open & (port_in_event_next | port_slot_free);
    end
  end

  // The event takes the set in force at its header's transfer, and the set
  // counts as in use from the next cycle on. A set transfer in that cycle
  // writes the other set, or is held off by the acknowledge of a transfer
  // taken in the header's own cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_in_event <= 1'b0;
      port_slot     <= 1'b0;
      header_valid  <= 1'b0;
      header_set    <= 1'b0;
    end else begin
      port_in_event <= port_in_event_next;
      header_valid  <= port_opening;
      if (port_opening) begin
        port_slot  <= ~port_slot;
        header_set <= config_in_force;
      end
    end
  end

  assign head_load = (~head_valid | take) & (spare_valid | accept);
  assign load_word = spare_valid ? spare_word : hit_data;

  // Word kind, decoded on the way into the head register
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word     <= load_word;
      head_cycle    <= spare_valid ? spare_cycle : cycle;
      head_frame    <= load_word[63:61] == LAYER_FRAME;
      header        <= load_word[63:60] == {LAYER_FRAME, 1'b0};
      trailer       <= load_word[63:60] == {LAYER_FRAME, 1'b1};
      head_outer[0] <= load_word[31] ^ load_word[30];
      head_outer[1] <= load_word[63] ^ load_word[62];
      head_pixel[0] <= load_word[31:30] == 2'b00;
      head_pixel[1] <= load_word[63:62] == 2'b00;

      // One-hot outer layer of each half, and both halves on one layer.
      // Layer codes are matched whole, so hit_data meets two gates here.
      for (int l = 0; l < 4; l++) begin
        head_lower_layer[l] <= load_word[31:29] == 3'(l + 2);
        head_upper_layer[l] <= load_word[63:61] == 3'(l + 2);
        head_pair[l]        <= (load_word[31:29] == 3'(l + 2)) & (load_word[63:61] == 3'(l + 2));
      end
    end
    if (accept & head_valid & ~take) begin
      spare_word  <= hit_data;
      spare_cycle <= cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Word decode
  // ---------------------------------------------------------------------------

  assign lower      = head_word[31:0];
  assign upper      = head_word[63:32];
  assign hit_word   = ~head_frame & in_event;
  assign stray_word = (~head_frame & ~in_event) | (trailer & ~in_event) | (header & in_event);

  // Outer layers 2 to 5 map to queues 0 to 3
  assign lower_outer  = hit_word & head_outer[0];
  assign upper_outer  = hit_word & head_outer[1];
  assign lower_layer  = {lower.layer[2], lower.layer[0]};
  assign upper_layer  = {upper.layer[2], upper.layer[0]};
  assign lower_number = layer_hits[lower_layer];
  assign upper_layer_hits = layer_hits[upper_layer];
  assign upper_number     = upper_layer_hits[6:0] + 7'(upper_after_lower);
  assign lower_kept   = lower_outer & ~lower_number[7];

  // The limit of the upper hit is found without the adder's carry
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      layer_last[l] = layer_hits[l] == 8'd127;
    end
  end

  assign upper_after_lower = lower_outer & (lower_layer == upper_layer);
  assign upper_kept        = upper_outer & ~upper_layer_hits[7]
                           & ~(upper_after_lower & layer_last[upper_layer]);

  // Both halves in one sector of one layer. The kept bits are not needed,
  // because a kept upper hit of such a pair always follows a kept lower one.
  assign pair_same_sector = (|head_pair) & (lower.phi[11:8] == upper.phi[11:8]);

  // The same decisions for each layer, from the one-hot layer flags, for
  // the table and queue strobes
  for (genvar g = 0; g < 4; g++) begin : g_layer_full
    assign layer_full[g] = layer_hits[g][7];
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lower_layer_kept[l] = hit_word & head_lower_layer[l] & ~layer_full[l];
      upper_layer_kept[l] = hit_word & head_upper_layer[l] & ~layer_full[l]
                          & ~(head_pair[l] & layer_last[l]);
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      word_pushes[l] = 2'(lower_outer & (lower_layer == 2'(l))) + 2'(upper_outer & (upper_layer == 2'(l)));
    end
  end

  assign open_allowed = hit_slot_free[next_slot] & pixel_slot_free[next_slot] & configured;

  assign pair_blocked = |(head_pair & ~room_for_two);

  assign stall = (header & ~in_event & ~open_allowed)
               | (trailer & in_event & descriptor_pending)
               | (hit_word & pair_blocked);

  // Each kind of word is qualified by its own stall term only, which keeps
  // the slot-free inputs off the pixel and hit paths
  assign take       = head_valid & ~stall;
  assign opening    = head_valid & header & ~in_event & open_allowed;
  assign closing    = head_valid & trailer & in_event & ~descriptor_pending;
  assign hits_taken = head_valid & hit_word & ~pair_blocked;

  // ---------------------------------------------------------------------------
  // Pixel pairing
  // ---------------------------------------------------------------------------
  // Pixel 2k goes to the lower half of word k, so a pair is written when
  // its second pixel arrives, and an odd pixel waits in pixel_hold.

  assign lower_pixel      = hit_word & head_pixel[0];
  assign upper_pixel      = hit_word & head_pixel[1];
  assign pixel_full       = pixel_count[9];
  assign pixel_last       = pixel_count[8:0] == 9'h1FF;
  assign lower_pixel_kept = lower_pixel & ~pixel_full;
  assign upper_pixel_kept = upper_pixel & ~pixel_full & ~(lower_pixel_kept & pixel_last);
  assign pixel_odd        = pixel_count[0];
  assign pixel_first      = head_pixel[0] ? lower : upper;

  assign pixel_pair_done = pixel_odd ? (lower_pixel_kept | upper_pixel_kept)
                                     : (lower_pixel_kept & upper_pixel_kept);

  assign pixel_write_next = (hits_taken & pixel_pair_done) | (closing & pixel_odd);

  always_comb begin
    if (head_frame) begin
      pixel_word_next = {PIXEL_EMPTY, pixel_hold};
    end else if (pixel_odd) begin
      pixel_word_next = {pixel_first, pixel_hold};
    end else begin
      pixel_word_next = {upper, lower};
    end
  end

  // The last pixel of every word is held. It is needed only when the count
  // ends odd, and a count held at the limit is even.
  always_ff @(posedge clk) begin
    if (hits_taken & (head_pixel[0] | head_pixel[1])) begin
      pixel_hold <= head_pixel[1] ? upper : lower;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_write   <= 1'b0;
      pixel_slot    <= 1'b0;
      pixel_address <= '0;
    end else begin
      pixel_write   <= pixel_write_next;
      pixel_slot    <= pixel_write_next & event_slot;
      pixel_address <= {8{pixel_write_next}} & pixel_count[8:1];
    end
  end

  // The word register is loaded from registered selects alone, and the
  // registered write clears it at the port, so the late write decision
  // does not fan out to 64 flops
  always_ff @(posedge clk) begin
    if (head_valid) begin
      pixel_word <= pixel_word_next;
    end
  end

  assign pixel_data = {64{pixel_write}} & pixel_word;

  // ---------------------------------------------------------------------------
  // Event framing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event             <= 1'b0;
      next_slot            <= 1'b0;
      event_slot           <= 1'b0;
      event_config         <= 1'b0;
      event_number         <= '0;
      event_stamp          <= '0;
      stamp_seen           <= 1'b0;
      event_hit_overflow   <= 1'b0;
      event_pixel_overflow <= 1'b0;
      event_framing_error  <= 1'b0;
      pixel_count          <= '0;
      layer_hits           <= '0;
      open_valid           <= 1'b0;
      open_slot            <= 1'b0;
      framing_error        <= 1'b0;
    end else begin
      open_valid    <= opening;
      framing_error <= take & stray_word;

      // Header opens the next slot
      if (opening) begin
        in_event             <= 1'b1;
        next_slot            <= ~next_slot;
        event_slot           <= next_slot;
        event_config         <= header_set;
        event_number         <= head_word[15:0];
        stamp_seen           <= 1'b0;
        event_hit_overflow   <= 1'b0;
        event_pixel_overflow <= 1'b0;
        event_framing_error  <= 1'b0;
        pixel_count          <= '0;
        layer_hits           <= '0;
        open_slot            <= next_slot;
      end

      // Header inside an event
      if (take & header & in_event) begin
        event_framing_error <= 1'b1;
      end

      // Hit word
      if (hits_taken) begin
        if (lower_outer | upper_outer) begin
          event_stamp <= head_cycle;
          stamp_seen  <= 1'b1;
        end
        if ((lower_outer & ~lower_kept) | (upper_outer & ~upper_kept)) begin
          event_hit_overflow <= 1'b1;
        end
        if ((lower_pixel & ~lower_pixel_kept) | (upper_pixel & ~upper_pixel_kept)) begin
          event_pixel_overflow <= 1'b1;
        end
        pixel_count <= pixel_count + 10'(lower_pixel_kept) + 10'(upper_pixel_kept);
        for (int l = 0; l < 4; l++) begin
          layer_hits[l] <= layer_hits[l]
                         + 8'(lower_kept & (lower_layer == 2'(l)))
                         + 8'(upper_kept & (upper_layer == 2'(l)));
        end
      end

      if (closing) begin
        in_event <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  // The descriptor waits until the queue entries ahead of the trailer have
  // been written, counted per layer in drain, and one cycle more for the
  // pixel word written at the trailer.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_pending <= 1'b0;
      event_valid        <= 1'b0;
      drain              <= '0;
      event_out          <= '0;
    end else begin
      if (event_valid & event_ready) begin
        descriptor_pending <= 1'b0;
        event_valid        <= 1'b0;
      end else if (descriptor_pending & (drain == '0)) begin
        event_valid <= 1'b1;
      end

      for (int l = 0; l < 4; l++) begin
        if (drain[l] != 3'd0) begin
          drain[l] <= drain[l] - 3'd1;
        end
      end

      if (closing) begin
        descriptor_pending             <= 1'b1;
        drain                          <= queue_count_later;
        event_out                      <= '0;
        event_out.slot                 <= event_slot;
        event_out.config_set           <= event_config;
        event_out.number               <= event_number;
        event_out.stamp                <= stamp_seen ? event_stamp : head_cycle;
        event_out.flags.hit_overflow   <= event_hit_overflow;
        event_out.flags.pixel_overflow <= event_pixel_overflow;
        event_out.flags.framing_error  <= event_framing_error;
        event_out.pixels               <= pixel_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_open         <= 1'b0;
      link_clear        <= '0;
      link_lower_valid  <= 1'b0;
      link_upper_valid  <= 1'b0;
      link_lower_write  <= '0;
      link_upper_write  <= '0;
      link_lower_strobe <= '0;
      link_upper_strobe <= '0;
    end else begin
      link_open        <= opening;
      link_lower_valid <= hits_taken & lower_kept;
      link_upper_valid <= hits_taken & upper_kept;

      // Opening clears and queue strobes for each layer. A layer that took
      // no hits has nothing to clear, and that term also keeps synthesis
      // from merging the four clear strobes into one flop.
      for (int l = 0; l < 4; l++) begin
        link_clear[l]       <= opening & (layer_hits[l] != 8'd0);
        link_lower_write[l] <= hits_taken & lower_layer_kept[l];
        link_upper_write[l] <= hits_taken & upper_layer_kept[l];
      end

      // Table write strobes for each half of the sectors of each layer,
      // which qualify the one-hot table selects below. Eight tables share
      // a strobe, so the late take decision reaches only 16 flops.
      for (int j = 0; j < 8; j++) begin
        link_lower_strobe[j] <= hits_taken & lower_layer_kept[j / 2] & (lower.phi[11] == 1'(j % 2));
        link_upper_strobe[j] <= hits_taken & upper_layer_kept[j / 2] & (upper.phi[11] == 1'(j % 2));
      end
    end
  end

  // Loaded whether or not the word is taken, which keeps these registers
  // off the stall decision. The valid bits and strobes above qualify them.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      link_slot           <= in_event ? event_slot : next_slot;
      link_lower_number   <= lower_number[6:0];
      link_upper_number   <= upper_number;

      // Each layer's tables take the hit numbers from their own copy
      for (int l = 0; l < 4; l++) begin
        link_lower_layer_number[l] <= {7{lower_layer == 2'(l)}} & lower_number[6:0];
        link_upper_layer_number[l] <= {7{upper_layer == 2'(l)}} & upper_number;
      end
      link_lower_position <= {lower.phi, lower.z};
      link_upper_position <= {upper.phi, upper.z};

      // One-hot table selects. The upper hit of a same-sector pair reads
      // the first entry and the empty flag through link_pair_read, so no
      // late mux follows the read.
      link_lower_read <= 64'd1 << {lower_layer, lower.phi[11:8]};
      link_upper_read <= pair_same_sector ? 64'd0 : 64'd1 << {upper_layer, upper.phi[11:8]};
      link_pair_read  <= pair_same_sector ? 64'd1 << {upper_layer, upper.phi[11:8]} : 64'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sector tables
  // ---------------------------------------------------------------------------
  // Lists are linked at stride two. A new hit takes the old second entry as
  // its skip link, and the old first entry becomes the second. Two hits of
  // one sector in one word are linked lower half first.
  //
  // The fill tables belong to the slot being loaded and the held tables to
  // the other slot. Opening a slot moves the fill tables into the held ones,
  // which is safe because a slot opens only after the former has released
  // the slot held so far.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_slot <= 1'b1;
    end else if (link_open) begin
      held_slot <= ~link_slot;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_layer
    for (genvar c = 0; c < 16; c++) begin : g_sector
      localparam logic [5:0] KEY = 6'(16 * l + c);

      logic       lower_match;
      logic       upper_match;
      logic       pair_match;
      logic [6:0] first;
      logic [6:0] second;
      logic [7:0] count;
      logic       empty;
      logic       short;
      logic [6:0] held_first;
      logic [6:0] held_second;
      logic [7:0] held_count;
      logic [6:0] count_high_up;

      assign lower_match = link_lower_strobe[2 * l + c / 8] & link_lower_read[KEY];
      assign upper_match = link_upper_strobe[2 * l + c / 8] & (link_upper_read[KEY] | link_pair_read[KEY]);
      assign pair_match  = lower_match & upper_match;

      // A hit adds one and a same-sector pair adds two, so bit 0 flips
      // unless both halves match, and bits 7:1 step up after an odd count
      // or for a pair. The step is formed ahead of the late match select.
      assign count_high_up = count[7:1] + 7'd1;

      // A header and a hit never share the link stage, so the opening clear
      // reaches only the enable. The empty and short flags are kept as flops
      // beside the count, which keeps comparators out of the table reads.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first       <= '0;
          second      <= '0;
          count       <= '0;
          empty       <= 1'b1;
          short       <= 1'b1;
          held_first  <= '0;
          held_second <= '0;
          held_count  <= '0;
        end else begin
          if (link_open) begin
            held_first  <= first;
            held_second <= second;
            held_count  <= count;
          end
          if (lower_match | upper_match) begin
            first  <= upper_match ? link_upper_layer_number[l] : link_lower_layer_number[l];
            second <= pair_match ? link_lower_layer_number[l] : first;
          end
          if (lower_match | upper_match | link_clear[l]) begin
            count[0]   <= (lower_match | upper_match) & (count[0] ^ ~pair_match);
            count[7:1] <= {7{lower_match | upper_match}}
                        & ((count[0] | pair_match) ? count_high_up : count[7:1]);
            empty      <= ~(lower_match | upper_match);
            short      <= ~(lower_match | upper_match) | (empty & ~pair_match);
          end
        end
      end

      assign fill_first[KEY]  = first;
      assign fill_second[KEY] = second;
      assign fill_short[KEY]  = short;
      assign fill_empty[KEY]  = empty;

      // Tables of the slot read by the former
      assign sector_first[l][c]  = (table_slot == held_slot) ? held_first  : first;
      assign sector_second[l][c] = (table_slot == held_slot) ? held_second : second;
      assign sector_count[l][c]  = (table_slot == held_slot) ? held_count  : count;
    end
  end

  // Table reads, gathered over the 16 tables of each layer only, because
  // a layer's queue takes only that layer's entries
  always_comb begin
    lower_second = '0;
    lower_short  = '0;
    upper_link   = '0;
    upper_last   = '0;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 16; c++) begin
        lower_second[l] = lower_second[l] | (fill_second[16 * l + c] & {7{link_lower_read[16 * l + c]}});
        lower_short[l]  = lower_short[l] | (fill_short[16 * l + c] & link_lower_read[16 * l + c]);
        upper_link[l]   = upper_link[l] | (fill_second[16 * l + c] & {7{link_upper_read[16 * l + c]}})
                                        | (fill_first[16 * l + c] & {7{link_pair_read[16 * l + c]}});
        upper_last[l]   = upper_last[l] | (fill_short[16 * l + c] & link_upper_read[16 * l + c])
                                        | (fill_empty[16 * l + c] & link_pair_read[16 * l + c]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Push stage
  // ---------------------------------------------------------------------------
  // The table fields are registered here as read, for each layer, and the
  // entries are formed on the way into the queues.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_lower_write <= '0;
      push_upper_write <= '0;
    end else begin
      push_lower_write <= link_lower_write;
      push_upper_write <= link_upper_write;
    end
  end

  always_ff @(posedge clk) begin
    if (link_lower_valid) begin
      push_lower_address  <= {link_slot, link_lower_number};
      push_lower_position <= link_lower_position;
    end
    if (link_upper_valid) begin
      push_upper_address  <= {link_slot, link_upper_number};
      push_upper_position <= link_upper_position;
    end

    for (int l = 0; l < 4; l++) begin
      if (link_lower_write[l]) begin
        push_lower_link[l] <= lower_second[l];
        push_lower_last[l] <= lower_short[l];
      end
      if (link_upper_write[l]) begin
        push_upper_link[l] <= upper_link[l];
        push_upper_last[l] <= upper_last[l];
      end
    end
  end

  // Memory entries, skip cleared where no link exists: phi and z from the
  // position, then skip and last
  for (genvar g = 0; g < 4; g++) begin : g_push_entry
    assign push_lower_entry[g] = {push_lower_position,
                                  push_lower_last[g] ? 7'd0 : push_lower_link[g],
                                  push_lower_last[g]};
    assign push_upper_entry[g] = {push_upper_position,
                                  push_upper_last[g] ? 7'd0 : push_upper_link[g],
                                  push_upper_last[g]};
  end

  // ---------------------------------------------------------------------------
  // Write queues
  // ---------------------------------------------------------------------------
  // A queue that holds an entry writes its head in every cycle, so the
  // former's read of that layer is granted only while the queue is empty.
  // queue_count_later is the count two cycles ahead, with the entries of
  // the link stage included.

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      queue_lower_push[l]  = push_lower_write[l];
      queue_upper_push[l]  = push_upper_write[l];
      queue_occupied[l]    = queue_count[l] != 3'd0;
      queue_count_next[l]  = queue_count[l]
                           + 3'(queue_lower_push[l])
                           + 3'(queue_upper_push[l])
                           - 3'(queue_occupied[l]);
      link_pushes[l]       = 2'(link_lower_write[l]) + 2'(link_upper_write[l]);
      queue_count_later[l] = queue_count_next[l]
                           - 3'(queue_count_next[l] != 3'd0)
                           + 3'(link_pushes[l]);
    end
  end

  always_comb begin
    queues_open = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (queue_count_next[l] > 3'd2) begin
        queues_open = 1'b0;
      end
    end
  end

  // A word in the decode stage is written into its queue two cycles later,
  // after that cycle's write has freed an entry. One entry is therefore
  // always free for it, and only the room for a second one is tracked.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      queue_settled[l] = queue_count_later[l] - 3'(queue_count_later[l] != 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_for_two <= '1;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (take) begin
          room_for_two[l] <= 4'(queue_settled[l]) + 4'(word_pushes[l]) <= 4'd3;
        end else begin
          room_for_two[l] <= queue_settled[l] <= 3'd3;
        end
      end
    end
  end

  // queue_head is the one-hot read position, all zero while the queue is
  // empty, so the memory write port is a plain AND-OR of flops. The ports
  // take a registered copy of the occupied flag, queue_busy, which keeps
  // their long wires off the count arithmetic.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      queue_read_next[l] = queue_read[l] + 2'(queue_occupied[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_busy  <= '0;
      queue_read  <= '0;
      queue_head  <= '0;
      queue_write <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        queue_count[l] <= queue_count_next[l];
        queue_busy[l]  <= queue_count_next[l] != 3'd0;
        queue_read[l]  <= queue_read_next[l];
        queue_head[l]  <= (queue_count_next[l] != 3'd0) ? 4'b0001 << queue_read_next[l] : 4'b0000;
        queue_write[l] <= queue_write[l]
                        + 2'(queue_lower_push[l])
                        + 2'(queue_upper_push[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (queue_lower_push[l]) begin
        queue_address[l][queue_write[l]] <= push_lower_address;
        queue_data[l][queue_write[l]]    <= push_lower_entry[l];
      end
      if (queue_upper_push[l]) begin
        queue_address[l][queue_write[l] + 2'(queue_lower_push[l])] <= push_upper_address;
        queue_data[l][queue_write[l] + 2'(queue_lower_push[l])]    <= push_upper_entry[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hit memory ports
  // ---------------------------------------------------------------------------

  // The read positions as one vector, bit 4 * queue + entry
  assign queue_head_bits = queue_head;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_grant[l]         = ~queue_busy[l];
      hit_mem_enable[l]     = queue_busy[l] | read_request[l];
      hit_mem_write[l]      = queue_busy[l];
      hit_mem_address[l]    = {8{~queue_busy[l] & read_request[l]}} & read_address[l];
      hit_mem_write_data[l] = '0;
      for (int e = 0; e < 4; e++) begin
        hit_mem_address[l]    = hit_mem_address[l] | ({8{queue_head_bits[4 * l + e]}} & queue_address[l][e]);
        hit_mem_write_data[l] = hit_mem_write_data[l] | ({32{queue_head_bits[4 * l + e]}} & queue_data[l][e]);
      end
    end
  end

endmodule
