// =============================================================================
// doublet_former.sv : lane array pairing hits of adjacent layers
// =============================================================================

module doublet_former
  import gemfish_pkg::*;
#(
  parameter int LANES = 16
)
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,
  input  config_t                   config_set0,
  input  config_t                   config_set1,

  // Event from the loader
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,

  // Event to the angle-cut array
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,

  // Slot ownership
  input  logic [1:0]                seg_slot_free,
  output logic                      seg_claim,
  output logic                      seg_claim_slot,
  output logic                      hit_release,
  output logic                      hit_release_slot,

  // Sector tables
  output logic                      table_slot,
  input  logic [3:0][15:0][6:0]     sector_first,
  input  logic [3:0][15:0][6:0]     sector_second,
  input  logic [3:0][15:0][7:0]     sector_count,

  // Hit memory reads, layers 2 to 5
  output logic [3:0]                read_request,
  output logic [3:0][7:0]           read_address,
  input  logic [3:0]                read_grant,
  input  logic [3:0][31:0]          read_data,

  // Segment store writes
  output logic                      seg_write,
  output logic                      seg_slot,
  output logic [7:0]                seg_address,
  output logic [63:0]               seg_data
);

  // ---------------------------------------------------------------------------
  // Local sizes and types
  // ---------------------------------------------------------------------------
  localparam int FILL_BITS  = $clog2(LANES + 1);
  localparam int FIFO_DEPTH = 4;
  localparam int HALF       = LANES / 2;

  // Hit memory and sector table index of each outer layer
  localparam int L2 = 0;
  localparam int L3 = 1;
  localparam int L4 = 2;
  localparam int L5 = 3;

  // Stream index, layer 2 then layer 4
  localparam int S2 = 0;
  localparam int S4 = 1;

  // Next list entry to read
  localparam logic [1:0] AT_FIRST  = 2'd0;
  localparam logic [1:0] AT_SECOND = 2'd1;
  localparam logic [1:0] AT_LINK   = 2'd2;

  typedef struct packed {
    logic [6:0]  index;
    logic [11:0] phi;
    logic [11:0] z;
  } hit_value_t;

  // Streamed entry, with the end of its block or a bare end marker
  typedef struct packed {
    logic        last;
    logic        marker;
    hit_value_t  hit;
  } stream_entry_t;

  function automatic logic [11:0] low_edge(input logic [11:0] value, input logic [11:0] window);
    logic [12:0] difference;
    difference = {1'b0, value} - {1'b0, window};
    return difference[12] ? 12'd0 : difference[11:0];
  endfunction

  function automatic logic [11:0] high_edge(input logic [11:0] value, input logic [11:0] window);
    logic [12:0] sum;
    sum = {1'b0, value} + {1'b0, window};
    return sum[12] ? 12'hFFF : sum[11:0];
  endfunction

  // Codes within a window of a streamed hit
  function automatic window_t box(input logic [11:0] phi, input logic [11:0] z, input limit_t window);
    box.phi_low  = low_edge(phi, window.phi);
    box.phi_high = high_edge(phi, window.phi);
    box.z_low    = low_edge(z, window.z);
    box.z_high   = high_edge(z, window.z);
  endfunction

  function automatic logic in_box(input logic [11:0] phi, input logic [11:0] z, input window_t limits);
    return phi >= limits.phi_low && phi <= limits.phi_high && z >= limits.z_low && z <= limits.z_high;
  endfunction

  // ---------------------------------------------------------------------------
  // Event acceptance and deadline
  // ---------------------------------------------------------------------------
  event_t      event_reg;
  logic        busy;
  logic        slot;
  logic        accept;
  logic        finish;
  logic        truncated;
  logic        busy_next;
  logic        truncated_next;
  logic [15:0] elapsed;
  limit_t      window_23;
  limit_t      window_34;
  limit_t      window_45;

  // Intake register
  // The loader's descriptor, its windows and the slot flags are registered
  // here first.
  // Acceptance reaches most of the unit's flops, and from the loader's
  // registers across the block it missed the cycle by 0.47 ns at the clock
  // tree. The slot flags may lag by a cycle, since only this unit claims a
  // segment store slot and it accepts nothing while busy.
  logic        intake_valid;
  event_t      intake_event;
  limit_t      intake_23;
  limit_t      intake_34;
  limit_t      intake_45;
  logic [1:0]  slot_free;
  logic        out_free;

  assign event_ready = !intake_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      slot_free    <= 2'b00;
    end else begin
      intake_valid <= event_ready ? event_valid : !accept;
      slot_free    <= seg_slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (event_ready && event_valid) begin
      intake_event <= event_in;
      intake_23    <= event_in.config_set ? config_set1.window_23 : config_set0.window_23;
      intake_34    <= event_in.config_set ? config_set1.window_34 : config_set0.window_34;
      intake_45    <= event_in.config_set ? config_set1.window_45 : config_set0.window_45;
    end
  end

  assign accept     = intake_valid && !busy && out_free && slot_free[intake_event.slot];
  assign table_slot = slot;
  assign elapsed     = cycle - event_reg.stamp;

  always_comb begin
    busy_next      = accept || (busy && !finish);
    truncated_next = !accept && (truncated || (busy && !finish && elapsed >= 16'(DEADLINE_FORMER)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      slot      <= 1'b0;
      truncated <= 1'b0;
    end else begin
      busy      <= busy_next;
      truncated <= truncated_next;
      if (accept) begin
        slot <= intake_event.slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      event_reg <= intake_event;
      window_23 <= intake_23;
      window_34 <= intake_34;
      window_45 <= intake_45;
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-over between sections
  // ---------------------------------------------------------------------------
  logic             plan_block;
  logic             stream_start;
  logic             load_done_next;
  logic             drained_next;
  logic             swap;
  logic             lanes_hold;
  logic             swap_next;
  logic [3:0]       next_low;
  logic [3:0]       next_high;
  logic [1:0][2:0]  fifo_count;
  logic [1:0]       stream_valid;
  logic [1:0]       block_left;

  // Walk start fields
  logic [3:0]       start_run;
  logic [3:0]       start_whole;
  logic [3:0]       start_fresh;
  logic [3:0][3:0]  start_sector;
  logic [3:0][3:0]  start_end;
  logic [3:0][7:0]  start_take;
  logic [1:0][7:0]  start_next_take;
  logic [3:0][6:0]  start_first;
  logic [3:0][6:0]  start_second;
  logic [1:0][6:0]  stream_first;
  logic [1:0][6:0]  stream_second;
  logic [1:0][7:0]  stream_count;

  // ---------------------------------------------------------------------------
  // List walkers, one per hit memory
  // ---------------------------------------------------------------------------
  // A walker reads the first and second entries from the sector table, then
  // follows the skip link of each entry as it returns, so that with two cycles
  // of read latency one entry can be read every cycle.
  //
  // The table entries of a sector are copied into the walker when it enters
  // the sector, and the sector after it is held ready, so that the read
  // address comes from flops through a small mux. The hit memories are
  // clocked ahead of the logic and leave no room for the table select.

  logic [3:0]           walk_busy;
  logic [3:0]           walk_busy_next;
  logic [3:0]           walk_whole;
  logic [3:0]           walk_final;
  logic [3:0][3:0]      walk_following;
  logic [3:0][3:0]      walk_end;
  logic [3:0][1:0]      walk_position;
  logic [3:0][7:0]      walk_take;
  logic [3:0]           take_zero;
  logic [3:0]           take_one;
  logic [3:0][6:0]      table_first;
  logic [3:0][6:0]      table_second;
  logic [3:0][6:0]      following_first;
  logic [3:0][6:0]      following_second;
  logic [1:0][7:0]      walk_next_take;
  logic [3:0][1:0][6:0] link_queue;
  logic [3:0][1:0]      link_count;
  logic [3:0]           flight_1;
  logic [3:0]           flight_2;
  logic [3:0]           flight_1_last;
  logic [3:0]           flight_2_last;
  logic [3:0][6:0]      flight_1_index;
  logic [3:0][6:0]      flight_2_index;

  hit_entry_t [3:0]     entry;
  logic [3:0]           link_push;
  logic [3:0]           link_pop;
  logic [3:0]           link_bypass;
  logic [3:0][1:0][6:0] queue_next;
  logic [3:0][1:0]      count_next;
  logic [3:0][6:0]      candidate;
  logic [3:0]           candidate_valid;
  logic [3:0]           room;
  logic [3:0]           issued;
  logic [3:0]           marker;
  logic [3:0]           run_ends;
  logic [3:0][7:0]      next_count;

  for (genvar l = 0; l < 4; l++) begin : g_walker
    localparam bit STREAM = l == L2 || l == L4;

    always_comb begin
      entry[l]     = hit_entry_t'(read_data[l]);
      link_push[l] = flight_2[l] && !entry[l].last;

      // Address of the next entry
      candidate[l]       = entry[l].skip;
      candidate_valid[l] = link_push[l];
      case (walk_position[l])
        AT_FIRST: begin
          candidate[l]       = table_first[l];
          candidate_valid[l] = 1'b1;
        end
        AT_SECOND: begin
          candidate[l]       = table_second[l];
          candidate_valid[l] = 1'b1;
        end
        default: begin
          if (link_count[l] != 2'd0) begin
            candidate[l]       = link_queue[l][0];
            candidate_valid[l] = 1'b1;
          end
        end
      endcase

      read_request[l] = busy && !truncated && walk_busy[l] && !take_zero[l]
                     && room[l] && candidate_valid[l];
      read_address[l] = read_request[l] ? {slot, candidate[l]} : 8'd0;
      issued[l]       = read_request[l] && read_grant[l];

      // Table entries of the sector after this one
      following_first[l]  = sector_first[l][walk_following[l]];
      following_second[l] = sector_second[l][walk_following[l]];

      // A stream whose last sector is empty closes its block with a marker
      // once its reads are back, so the marker stays behind them.
      if (STREAM) begin
        marker[l]     = busy && !truncated && walk_busy[l] && take_zero[l] && walk_final[l]
                     && !flight_1[l] && !flight_2[l] && fifo_count[l / 2] != 3'(FIFO_DEPTH);
        next_count[l] = sector_count[l][walk_following[l]];
      end else begin
        marker[l]     = 1'b0;
        next_count[l] = walk_next_take[l / 2];
      end
      run_ends[l] = (take_one[l] && issued[l])
                 || (take_zero[l] && (marker[l] || !walk_final[l] || !STREAM));

      walk_busy_next[l] = walk_busy[l];
      if (accept || finish) begin
        walk_busy_next[l] = 1'b0;
      end else if (start_run[l]) begin
        walk_busy_next[l] = 1'b1;
      end else if (walk_busy[l] && run_ends[l] && !(walk_whole[l] && !walk_final[l])) begin
        walk_busy_next[l] = 1'b0;
      end

      // Link queue, pop before push
      link_pop[l]    = issued[l] && walk_position[l] == AT_LINK && link_count[l] != 2'd0;
      link_bypass[l] = issued[l] && walk_position[l] == AT_LINK && link_count[l] == 2'd0;
      queue_next[l]  = link_queue[l];
      count_next[l]  = link_count[l];
      if (link_pop[l]) begin
        queue_next[l][0] = link_queue[l][1];
        count_next[l]    = link_count[l] - 2'd1;
      end
      if (link_push[l] && !link_bypass[l]) begin
        if (count_next[l] == 2'd0) begin
          queue_next[l][0] = entry[l].skip;
        end else begin
          queue_next[l][1] = entry[l].skip;
        end
        count_next[l] = count_next[l] + 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_busy[l]      <= 1'b0;
        walk_whole[l]     <= 1'b0;
        walk_final[l]     <= 1'b0;
        walk_following[l] <= '0;
        walk_end[l]       <= '0;
        walk_position[l]  <= '0;
        walk_take[l]      <= '0;
        take_zero[l]      <= 1'b1;
        take_one[l]       <= 1'b0;
        table_first[l]    <= '0;
        table_second[l]   <= '0;
        link_count[l]     <= '0;
        flight_1[l]      <= 1'b0;
        flight_2[l]      <= 1'b0;
      end else begin
        flight_1[l]   <= issued[l];
        flight_2[l]   <= flight_1[l];
        link_count[l] <= accept ? 2'd0 : count_next[l];
        walk_busy[l]  <= walk_busy_next[l];

        if (start_run[l] && !accept && !finish) begin
          walk_whole[l]     <= start_whole[l];
          walk_final[l]     <= start_whole[l] && start_sector[l] == start_end[l];
          walk_following[l] <= start_sector[l] + 4'd1;
          walk_end[l]       <= start_end[l];
          walk_take[l]      <= start_take[l];
          take_zero[l]      <= start_take[l] == 8'd0;
          take_one[l]       <= start_take[l] == 8'd1;
          if (start_fresh[l]) begin
            walk_position[l] <= AT_FIRST;
            table_first[l]   <= start_first[l];
            table_second[l]  <= start_second[l];
          end
        end else if (walk_busy[l] && !accept && !finish) begin
          if (issued[l]) begin
            walk_take[l] <= walk_take[l] - 8'd1;
            take_zero[l] <= take_one[l];
            take_one[l]  <= walk_take[l] == 8'd2;
            if (walk_position[l] != AT_LINK) begin
              walk_position[l] <= walk_position[l] + 2'd1;
            end
          end

          // Next sector of a whole-sector run
          if (run_ends[l]) begin
            if (walk_whole[l] && !walk_final[l]) begin
              walk_following[l] <= walk_following[l] + 4'd1;
              walk_final[l]     <= walk_following[l] == walk_end[l];
              walk_position[l]  <= AT_FIRST;
              walk_take[l]      <= next_count[l];
              take_zero[l]      <= next_count[l] == 8'd0;
              take_one[l]       <= next_count[l] == 8'd1;
              table_first[l]    <= following_first[l];
              table_second[l]   <= following_second[l];
            end
          end
        end
      end
    end

    // Loaded in every cycle and used only behind flight_1 and flight_2, so
    // that the late grant does not become a clock gate enable.
    always_ff @(posedge clk) begin
      link_queue[l]     <= queue_next[l];
      flight_1_index[l] <= candidate[l];
      flight_1_last[l]  <= walk_final[l] && take_one[l];
      flight_2_index[l] <= flight_1_index[l];
      flight_2_last[l]  <= flight_1_last[l];
    end

    // Count of the second sector of a two-sector block
    if (!STREAM) begin : g_next_take
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          walk_next_take[l / 2] <= '0;
        end else if (start_run[l]) begin
          walk_next_take[l / 2] <= start_next_take[l / 2];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block planner
  // ---------------------------------------------------------------------------
  logic [4:0] plan_sector;
  logic       plan_ready;
  logic [1:0] plan_fill;
  logic [7:0] plan_count_3;
  logic [7:0] plan_count_5;
  logic       plan_chunk;
  logic       plan_done;
  logic       plan_step;
  logic       plan_moves;
  logic [7:0] count_3;
  logic [7:0] count_5;
  logic [7:0] after_3;
  logic [7:0] after_5;
  logic [7:0] chunk_left_3;
  logic [7:0] chunk_left_5;
  logic       next_valid;
  logic       next_streamed;

  logic [3:0] here;
  logic [3:0] after;
  logic [3:0][6:0] here_first;
  logic [3:0][6:0] here_second;
  logic [3:0] low;
  logic [8:0] pair_3;
  logic [8:0] pair_5;
  logic       sector_empty;
  logic       two_sectors;
  logic [7:0] left_3;
  logic [7:0] left_5;
  logic [7:0] take_3;
  logic [7:0] take_5;
  logic       more_chunks;

  assign plan_ready = plan_fill == 2'd2;
  assign plan_step  = busy && !truncated && plan_ready && !plan_done && !next_valid;

  always_comb begin
    here         = plan_sector[3:0];
    after        = here + 4'd1;
    pair_3       = {1'b0, count_3} + {1'b0, after_3};
    pair_5       = {1'b0, count_5} + {1'b0, after_5};
    sector_empty = count_3 == 8'd0 && count_5 == 8'd0;
    two_sectors  = !plan_chunk && here != 4'd15 && pair_3 <= 9'(LANES) && pair_5 <= 9'(LANES);

    // Chunks of a crowded sector
    left_3      = plan_chunk ? chunk_left_3 : count_3;
    left_5      = plan_chunk ? chunk_left_5 : count_5;
    take_3      = (left_3 > 8'(LANES)) ? 8'(LANES) : left_3;
    take_5      = (left_5 > 8'(LANES)) ? 8'(LANES) : left_5;
    more_chunks = left_3 != take_3 || left_5 != take_5;

    plan_block = plan_step && !plan_sector[4] && (plan_chunk || !sector_empty);
    plan_moves = plan_step && !plan_sector[4] && (!plan_block || two_sectors || !more_chunks);
  end

  // The sector below the current one (low) moves with plan_sector, so that
  // the table select of the stream range comes from flops. It is held at 0
  // for sector 0 and is not used once plan_sector passes 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_sector <= '0;
      plan_fill   <= '0;
      plan_chunk  <= 1'b0;
      plan_done   <= 1'b0;
      low         <= '0;
    end else if (accept) begin
      plan_sector <= '0;
      plan_fill   <= '0;
      plan_chunk  <= 1'b0;
      plan_done   <= 1'b0;
      low         <= '0;
    end else begin
      if (busy && !plan_ready) begin
        plan_fill <= plan_fill + 2'd1;
      end else if (plan_moves) begin
        plan_fill <= (plan_block && two_sectors) ? 2'd0 : 2'd1;
      end

      if (plan_step) begin
        if (plan_sector[4]) begin
          plan_done <= 1'b1;
        end else if (!plan_block) begin
          plan_sector <= plan_sector + 5'd1;
          low         <= here;
        end else if (two_sectors) begin
          plan_sector <= plan_sector + 5'd2;
          low         <= after;
        end else begin
          plan_chunk <= more_chunks;
          if (!more_chunks) begin
            plan_sector <= plan_sector + 5'd1;
            low         <= here;
          end
        end
      end
    end
  end

  // Table entries of the planned sector, by layer
  for (genvar g = 0; g < 4; g++) begin : g_here
    assign here_first[g]  = sector_first[g][here];
    assign here_second[g] = sector_second[g][here];
  end

  // Counts are registered ahead of the decision, one table read a cycle, the
  // sector first and then its neighbour. A move by one sector keeps the
  // neighbour count as the new sector count.
  always_comb begin
    plan_count_3 = sector_count[L3][plan_fill == 2'd0 ? here : after];
    plan_count_5 = sector_count[L5][plan_fill == 2'd0 ? here : after];
  end

  always_ff @(posedge clk) begin
    if (busy && plan_fill == 2'd0) begin
      count_3 <= plan_count_3;
      count_5 <= plan_count_5;
    end else if (plan_moves && !(plan_block && two_sectors)) begin
      count_3 <= after_3;
      count_5 <= after_5;
    end
    if (busy && plan_fill == 2'd1) begin
      after_3 <= plan_count_3;
      after_5 <= plan_count_5;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      next_streamed <= 1'b0;
    end else if (accept) begin
      next_valid    <= 1'b0;
      next_streamed <= 1'b0;
    end else if (plan_block) begin
      next_valid    <= 1'b1;
      next_streamed <= 1'b0;
    end else begin
      if (swap) begin
        next_valid <= 1'b0;
      end
      if (stream_start) begin
        next_streamed <= 1'b1;
      end
    end
  end

  // Stream range, one sector either side of the block, with the table
  // entries of its first sector
  always_ff @(posedge clk) begin
    if (plan_block) begin
      chunk_left_3      <= left_3 - take_3;
      chunk_left_5      <= left_5 - take_5;
      next_low          <= low;
      stream_first[S2]  <= sector_first[L2][low];
      stream_first[S4]  <= sector_first[L4][low];
      stream_second[S2] <= sector_second[L2][low];
      stream_second[S4] <= sector_second[L4][low];
      stream_count[S2]  <= sector_count[L2][low];
      stream_count[S4]  <= sector_count[L4][low];
      if (two_sectors) begin
        next_high <= (after == 4'd15) ? 4'd15 : after + 4'd1;
      end else begin
        next_high <= (here == 4'd15) ? 4'd15 : after;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walk starts
  // ---------------------------------------------------------------------------
  assign stream_start = busy && !truncated && next_valid && !next_streamed
                     && !walk_busy[L2] && !walk_busy[L4];

  assign load_done_next = !walk_busy_next[L3] && !walk_busy_next[L5]
                       && !issued[L3] && !issued[L5] && !flight_1[L3] && !flight_1[L5];

  always_comb begin
    start_run       = '0;
    start_whole     = '0;
    start_fresh     = '0;
    start_sector    = '0;
    start_end       = '0;
    start_take      = '0;
    start_next_take = '0;
    start_first     = '0;
    start_second    = '0;

    // Layers 3 and 5 into the lanes
    if (plan_block) begin
      for (int l = L3; l <= L5; l += 2) begin
        start_run[l]    = 1'b1;
        start_whole[l]  = two_sectors;
        start_fresh[l]  = !plan_chunk;
        start_sector[l] = here;
        start_end[l]    = two_sectors ? after : here;
        start_first[l]  = here_first[l];
        start_second[l] = here_second[l];
      end
      start_take[L3]     = two_sectors ? count_3 : take_3;
      start_take[L5]     = two_sectors ? count_5 : take_5;
      start_next_take[0] = after_3;
      start_next_take[1] = after_5;
    end

    // Layers 2 and 4 past the lanes
    if (stream_start) begin
      for (int l = L2; l <= L4; l += 2) begin
        start_run[l]    = 1'b1;
        start_whole[l]  = 1'b1;
        start_fresh[l]  = 1'b1;
        start_sector[l] = next_low;
        start_end[l]    = next_high;
        start_take[l]   = stream_count[l / 2];
        start_first[l]  = stream_first[l / 2];
        start_second[l] = stream_second[l / 2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  hit_value_t [LANES-1:0] load_3;
  hit_value_t [LANES-1:0] load_5;
  hit_value_t [LANES-1:0] active_3;
  hit_value_t [LANES-1:0] active_5;
  logic [LANES-1:0]       load_valid_3;
  logic [LANES-1:0]       load_valid_5;
  logic [LANES-1:0]       active_valid_3;
  logic [LANES-1:0]       active_valid_5;
  logic [FILL_BITS-1:0]   fill_3;
  logic [FILL_BITS-1:0]   fill_5;
  hit_value_t             loaded_3;
  hit_value_t             loaded_5;

  assign loaded_3 = {flight_2_index[L3], entry[L3].phi, entry[L3].z};
  assign loaded_5 = {flight_2_index[L5], entry[L5].phi, entry[L5].z};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_3   <= '0;
      load_valid_5   <= '0;
      active_valid_3 <= '0;
      active_valid_5 <= '0;
      fill_3         <= '0;
      fill_5         <= '0;
    end else begin
      if (plan_block) begin
        load_valid_3 <= '0;
        load_valid_5 <= '0;
        fill_3       <= '0;
        fill_5       <= '0;
      end else begin
        if (flight_2[L3]) begin
          fill_3 <= fill_3 + 1'b1;
          for (int i = 0; i < LANES; i++) begin
            if (fill_3 == FILL_BITS'(i)) begin
              load_valid_3[i] <= 1'b1;
            end
          end
        end
        if (flight_2[L5]) begin
          fill_5 <= fill_5 + 1'b1;
          for (int i = 0; i < LANES; i++) begin
            if (fill_5 == FILL_BITS'(i)) begin
              load_valid_5[i] <= 1'b1;
            end
          end
        end
      end

      if (!lanes_hold) begin
        active_valid_3 <= load_valid_3;
        active_valid_5 <= load_valid_5;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (flight_2[L3] && fill_3 == FILL_BITS'(i)) begin
        load_3[i] <= loaded_3;
      end
      if (flight_2[L5] && fill_5 == FILL_BITS'(i)) begin
        load_5[i] <= loaded_5;
      end
    end

    if (!lanes_hold) begin
      active_3 <= load_3;
      active_5 <= load_5;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream buffers, layers 2 and 4
  // ---------------------------------------------------------------------------
  stream_entry_t [1:0][FIFO_DEPTH-1:0] fifo_entry;
  logic [1:0][1:0]                     fifo_write_pointer;
  logic [1:0][1:0]                     fifo_after_pointer;
  logic [1:0]                          head_load;
  stream_entry_t [1:0]                 head_next;
  logic [1:0]                          fifo_push;
  logic [1:0]                          fifo_pop;
  stream_entry_t [1:0]                 fifo_head;
  stream_entry_t [1:0]                 arriving;

  // Reads in flight count against the buffer, so a stalled stream never
  // loses a returning entry.
  assign room[L3] = 1'b1;
  assign room[L5] = 1'b1;

  for (genvar s = 0; s < 2; s++) begin : g_fifo
    localparam int LAYER = 2 * s;

    assign room[LAYER] = fifo_count[s] + 3'(flight_1[LAYER]) + 3'(flight_2[LAYER]) < 3'(FIFO_DEPTH);
    assign fifo_push[s] = flight_2[LAYER] || marker[LAYER];

    always_comb begin
      arriving[s].last      = flight_2[LAYER] ? flight_2_last[LAYER] : 1'b1;
      arriving[s].marker    = !flight_2[LAYER];
      arriving[s].hit.index = flight_2_index[LAYER];
      arriving[s].hit.phi   = entry[LAYER].phi;
      arriving[s].hit.z     = entry[LAYER].z;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_write_pointer[s] <= '0;
        fifo_after_pointer[s] <= 2'd1;
        fifo_count[s]         <= '0;
      end else if (accept) begin
        fifo_write_pointer[s] <= '0;
        fifo_after_pointer[s] <= 2'd1;
        fifo_count[s]         <= '0;
      end else begin
        if (fifo_push[s]) begin
          fifo_write_pointer[s] <= fifo_write_pointer[s] + 2'd1;
        end
        if (fifo_pop[s]) begin
          fifo_after_pointer[s] <= fifo_after_pointer[s] + 2'd1;
        end
        fifo_count[s] <= fifo_count[s] + 3'(fifo_push[s]) - 3'(fifo_pop[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_push[s]) begin
        fifo_entry[s][fifo_write_pointer[s]] <= arriving[s];
      end
    end

    // Head entry in a register of its own, so that the window arithmetic
    // of the stream stage starts from a flop and not from the read mux. Its
    // next value comes from flops alone, the entry behind the head or the
    // arriving one, and the late pop only enables the load.
    always_comb begin
      head_load[s] = fifo_pop[s] || (fifo_push[s] && fifo_count[s] == 3'd0);
      if (fifo_count[s] >= 3'd2) begin
        head_next[s] = fifo_entry[s][fifo_after_pointer[s]];
      end else begin
        head_next[s] = arriving[s];
      end
    end

    always_ff @(posedge clk) begin
      if (head_load[s]) begin
        fifo_head[s] <= head_next[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Streamed hit stage
  // ---------------------------------------------------------------------------
  hit_value_t [1:0] stream_hit;
  logic             active_valid;
  logic [1:0]       stream_move;
  logic [1:0]       compare_valid;
  hit_value_t [1:0] compare_hit;
  logic [1:0]       advance;
  logic [1:0]       matches_clear;
  logic [1:0]       clear_next;
  logic [1:0]       stream_valid_next;
  logic [1:0]       compare_valid_next;
  logic [1:0]       block_left_next;
  logic             active_valid_next;

  // Window edges are held twice, the upper half of the lanes comparing
  // against an inverted copy, so that an edge bit drives half the lanes.
  // Synthesis merges equal registers even when marked keep, and the
  // inversion keeps the copies apart.
  window_t          box_23;
  window_t          box_34;
  window_t          box_45;
  window_t          box_23_inverse;
  window_t          box_34_inverse;
  window_t          box_45_inverse;
  window_t          box_23_upper;
  window_t          box_34_upper;
  window_t          box_45_upper;

  // Only entries of the block in the lanes are taken
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      advance[s]     = compare_valid[s] && matches_clear[s];
      stream_move[s] = stream_valid[s] && (!compare_valid[s] || advance[s]);
      fifo_pop[s]    = busy && !truncated && fifo_count[s] != 3'd0
                    && (!stream_valid[s] || stream_move[s]) && (block_left[s] || swap);
    end
  end

  always_comb begin
    active_valid_next = !accept && (active_valid || swap);
    for (int s = 0; s < 2; s++) begin
      stream_valid_next[s]  = stream_valid[s];
      compare_valid_next[s] = compare_valid[s];
      block_left_next[s]    = block_left[s];
      if (accept) begin
        stream_valid_next[s]  = 1'b0;
        compare_valid_next[s] = 1'b0;
        block_left_next[s]    = 1'b0;
      end else begin
        if (fifo_pop[s]) begin
          stream_valid_next[s] = !fifo_head[s].marker;
        end else if (stream_move[s]) begin
          stream_valid_next[s] = 1'b0;
        end

        if (stream_move[s]) begin
          compare_valid_next[s] = 1'b1;
        end else if (advance[s]) begin
          compare_valid_next[s] = 1'b0;
        end

        if (fifo_pop[s] && fifo_head[s].last) begin
          block_left_next[s] = 1'b0;
        end else if (swap) begin
          block_left_next[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid  <= '0;
      compare_valid <= '0;
      block_left    <= '0;
      active_valid  <= 1'b0;
    end else begin
      stream_valid  <= stream_valid_next;
      compare_valid <= compare_valid_next;
      block_left    <= block_left_next;
      active_valid  <= active_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (fifo_pop[s]) begin
        stream_hit[s] <= fifo_head[s].hit;
      end
    end
    if (fifo_pop[S2]) begin
      box_23         <= box(fifo_head[S2].hit.phi, fifo_head[S2].hit.z, window_23);
      box_23_inverse <= ~box(fifo_head[S2].hit.phi, fifo_head[S2].hit.z, window_23);
    end
    if (fifo_pop[S4]) begin
      box_34         <= box(fifo_head[S4].hit.phi, fifo_head[S4].hit.z, window_34);
      box_45         <= box(fifo_head[S4].hit.phi, fifo_head[S4].hit.z, window_45);
      box_34_inverse <= ~box(fifo_head[S4].hit.phi, fifo_head[S4].hit.z, window_34);
      box_45_inverse <= ~box(fifo_head[S4].hit.phi, fifo_head[S4].hit.z, window_45);
    end
  end

  // ---------------------------------------------------------------------------
  // Window comparators
  // ---------------------------------------------------------------------------
  // The compare results are registered before the match vectors, so that the
  // lane compare and the reduction into the serve summaries take a cycle each.

  logic [LANES-1:0] inside_23;
  logic [LANES-1:0] inside_34;
  logic [LANES-1:0] inside_45;
  logic [LANES-1:0] near_23;
  logic [LANES-1:0] near_34;
  logic [LANES-1:0] near_45;

  assign box_23_upper = ~box_23_inverse;
  assign box_34_upper = ~box_34_inverse;
  assign box_45_upper = ~box_45_inverse;

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      inside_23[i] = active_valid_3[i] && in_box(active_3[i].phi, active_3[i].z, box_23);
      inside_34[i] = active_valid_3[i] && in_box(active_3[i].phi, active_3[i].z, box_34);
      inside_45[i] = active_valid_5[i] && in_box(active_5[i].phi, active_5[i].z, box_45);
    end
    for (int i = HALF; i < LANES; i++) begin
      inside_23[i] = active_valid_3[i] && in_box(active_3[i].phi, active_3[i].z, box_23_upper);
      inside_34[i] = active_valid_3[i] && in_box(active_3[i].phi, active_3[i].z, box_34_upper);
      inside_45[i] = active_valid_5[i] && in_box(active_5[i].phi, active_5[i].z, box_45_upper);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_move[S2]) begin
      near_23         <= inside_23;
      compare_hit[S2] <= stream_hit[S2];
    end
    if (stream_move[S4]) begin
      near_34         <= inside_34;
      near_45         <= inside_45;
      compare_hit[S4] <= stream_hit[S4];
    end
  end

  // ---------------------------------------------------------------------------
  // Match vectors
  // ---------------------------------------------------------------------------
  // Each vector carries registered summaries (empty, at most one match, region
  // full), so the stall decision that fans out to the stream stage and the
  // lanes starts from flops rather than from the vectors.

  logic [6:0]       count_23;
  logic [6:0]       count_34;
  logic [6:0]       count_45;
  logic [LANES-1:0] match_23;
  logic [LANES-1:0] match_34;
  logic [LANES-1:0] match_45;
  logic             empty_23;
  logic             empty_34;
  logic             empty_45;
  logic             single_2;
  logic             single_4;
  logic             full_23;
  logic             full_34;
  logic             full_45;
  hit_value_t       match_hit_2;
  hit_value_t       match_hit_4;

  logic [LANES-1:0] remain_23;
  logic [LANES-1:0] remain_34;
  logic [LANES-1:0] remain_45;
  logic [LANES-1:0] kept_23;
  logic [LANES-1:0] kept_34;
  logic [LANES-1:0] kept_45;
  logic [LANES-1:0] next_23;
  logic [LANES-1:0] next_34;
  logic [LANES-1:0] next_45;
  logic [LANES-1:0] pick_23;
  logic [LANES-1:0] pick_34;
  logic [LANES-1:0] pick_45;
  logic [LANES-1:0] pick_23_next;
  logic [LANES-1:0] pick_34_next;
  logic [LANES-1:0] pick_45_next;
  logic             dropped;

  // The lane gather takes each field of the lane hit from its own copy of
  // the pick registers, so that a pick bit drives about a dozen gates. The
  // copies differ in polarity or reset, because synthesis merges equal
  // registers even when marked keep. The copy without reset is cleared by
  // every accept and read only behind a pending match.
  logic [LANES-1:0] pick_23_inverse;
  logic [LANES-1:0] pick_34_inverse;
  logic [LANES-1:0] pick_45_inverse;
  logic [LANES-1:0] pick_23_copy;
  logic [LANES-1:0] pick_34_copy;
  logic [LANES-1:0] pick_45_copy;

  logic             prefer_2;
  logic             serve_23;
  logic             serve_23_next;
  logic             serve_34_next;
  logic             serve_45_next;
  logic             serve_34;
  logic             serve_45;
  logic             lone_34;
  logic             lone_45;
  logic             crowded_2;
  logic             crowded_4;
  logic             empty_23_next;
  logic             empty_34_next;
  logic             empty_45_next;
  logic             single_2_next;
  logic             single_4_next;

  // More than one bit set, as a tree of pairs
  function automatic logic several(input logic [2*LANES-1:0] bits);
    logic [63:0] any;
    logic [63:0] more;
    any  = 64'(bits);
    more = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        more[i] = more[2 * i] || more[2 * i + 1] || (any[2 * i] && any[2 * i + 1]);
        any[i]  = any[2 * i] || any[2 * i + 1];
      end
    end
    return more[0];
  endfunction

  // More than two bits set, as a tree of pairs
  function automatic logic crowded(input logic [2*LANES-1:0] bits);
    logic [63:0] any;
    logic [63:0] more;
    logic [63:0] most;
    any  = 64'(bits);
    more = '0;
    most = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        most[i] = most[2 * i] || most[2 * i + 1]
               || (more[2 * i] && any[2 * i + 1]) || (any[2 * i] && more[2 * i + 1]);
        more[i] = more[2 * i] || more[2 * i + 1] || (any[2 * i] && any[2 * i + 1]);
        any[i]  = any[2 * i] || any[2 * i + 1];
      end
    end
    return most[0];
  endfunction

  // Lowest set bit, from a prefix OR of the bits below it. Plain logic
  // rather than a subtraction, which synthesis would share between the
  // pairs behind the serve select.
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    below = bits << 1;
    for (int span = 1; span < LANES; span = 2 * span) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // Matches of a full region are dropped on arrival
  always_comb begin
    kept_23 = near_23 & {LANES{!full_23}};
    kept_34 = near_34 & {LANES{!full_34}};
    kept_45 = near_45 & {LANES{!full_45}};
    next_23 = advance[S2] ? kept_23 : remain_23;
    next_34 = advance[S4] ? kept_34 : remain_34;
    next_45 = advance[S4] ? kept_45 : remain_45;
    dropped = (advance[S2] && full_23 && near_23 != '0)
           || (advance[S4] && full_34 && near_34 != '0)
           || (advance[S4] && full_45 && near_45 != '0);
  end

  // Summaries after a pick come from the held vectors, ahead of the serve
  // decision, which then only selects among them. A served pair 4-5 implies
  // an empty pair 3-4 vector.
  always_comb begin
    lone_34   = !several({{LANES{1'b0}}, match_34});
    lone_45   = !several({{LANES{1'b0}}, match_45});
    crowded_2 = crowded({{LANES{1'b0}}, match_23});
    crowded_4 = crowded({match_34, match_45});

    if (advance[S2]) begin
      empty_23_next = kept_23 == '0;
      single_2_next = !several({{LANES{1'b0}}, kept_23});
    end else if (serve_23) begin
      empty_23_next = full_23 || single_2;
      single_2_next = full_23 || !crowded_2;
    end else begin
      empty_23_next = empty_23;
      single_2_next = single_2;
    end

    if (advance[S4]) begin
      empty_34_next = kept_34 == '0;
      empty_45_next = kept_45 == '0;
      single_4_next = !several({kept_34, kept_45});
    end else if (serve_34) begin
      empty_34_next = full_34 || lone_34;
      empty_45_next = empty_45;
      single_4_next = full_34 ? lone_45 : !crowded_4;
    end else if (serve_45) begin
      empty_34_next = empty_34;
      empty_45_next = full_45 || lone_45;
      single_4_next = full_45 || !crowded_4;
    end else begin
      empty_34_next = empty_34;
      empty_45_next = empty_45;
      single_4_next = single_4;
    end
  end

  // Lowest pending lane of each vector, held in flops beside it so that the
  // lane gather of the serializer starts from a one-hot register
  always_comb begin
    if (advance[S2]) begin
      pick_23_next = lowest(kept_23);
    end else if (serve_23) begin
      pick_23_next = full_23 ? '0 : lowest(match_23 & ~pick_23);
    end else begin
      pick_23_next = pick_23;
    end

    if (advance[S4]) begin
      pick_34_next = lowest(kept_34);
      pick_45_next = lowest(kept_45);
    end else begin
      pick_34_next = pick_34;
      pick_45_next = pick_45;
      if (serve_34) begin
        pick_34_next = full_34 ? '0 : lowest(match_34 & ~pick_34);
      end
      if (serve_45) begin
        pick_45_next = full_45 ? '0 : lowest(match_45 & ~pick_45);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_23 <= '0;
      match_34 <= '0;
      match_45 <= '0;
      pick_23  <= '0;
      pick_34  <= '0;
      pick_45  <= '0;
      empty_23 <= 1'b1;
      empty_34 <= 1'b1;
      empty_45 <= 1'b1;
      single_2 <= 1'b1;
      single_4 <= 1'b1;
    end else if (accept || truncated) begin
      match_23 <= '0;
      match_34 <= '0;
      match_45 <= '0;
      pick_23  <= '0;
      pick_34  <= '0;
      pick_45  <= '0;
      empty_23 <= 1'b1;
      empty_34 <= 1'b1;
      empty_45 <= 1'b1;
      single_2 <= 1'b1;
      single_4 <= 1'b1;
    end else begin
      match_23 <= next_23;
      match_34 <= next_34;
      match_45 <= next_45;
      pick_23  <= pick_23_next;
      pick_34  <= pick_34_next;
      pick_45  <= pick_45_next;
      empty_23 <= empty_23_next;
      empty_34 <= empty_34_next;
      empty_45 <= empty_45_next;
      single_2 <= single_2_next;
      single_4 <= single_4_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_23_inverse <= '1;
      pick_34_inverse <= '1;
      pick_45_inverse <= '1;
    end else if (accept || truncated) begin
      pick_23_inverse <= '1;
      pick_34_inverse <= '1;
      pick_45_inverse <= '1;
    end else begin
      pick_23_inverse <= ~pick_23_next;
      pick_34_inverse <= ~pick_34_next;
      pick_45_inverse <= ~pick_45_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || truncated) begin
      pick_23_copy <= '0;
      pick_34_copy <= '0;
      pick_45_copy <= '0;
    end else begin
      pick_23_copy <= pick_23_next;
      pick_34_copy <= pick_34_next;
      pick_45_copy <= pick_45_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance[S2]) begin
      match_hit_2 <= compare_hit[S2];
    end
    if (advance[S4]) begin
      match_hit_4 <= compare_hit[S4];
    end
  end

  // ---------------------------------------------------------------------------
  // Segment serializer
  // ---------------------------------------------------------------------------
  logic             region_full;
  logic             write;
  logic             overflow;
  logic [7:0]       address_23;
  logic [7:0]       address_34;
  logic [7:0]       address_45;
  logic [7:0]       address;
  hit_value_t       lane_23;
  hit_value_t       lane_34;
  hit_value_t       lane_45;
  hit_value_t       lane_hit;

  logic             prefer_2_next;
  logic             full_23_next;
  logic             full_34_next;
  logic             full_45_next;

  // Picked match, formatted in the next cycle
  logic             picked;
  logic [1:0]       picked_pair;
  logic [7:0]       picked_address;
  hit_value_t       picked_lane;
  hit_value_t       picked_stream;
  segment_t         segment;

  function automatic hit_value_t gather(input hit_value_t [LANES-1:0] hits,
                                       input logic [2:0][LANES-1:0] pick);
    gather = '0;
    for (int i = 0; i < LANES; i++) begin
      gather.index = gather.index | (hits[i].index & {$bits(gather.index){pick[0][i]}});
      gather.phi   = gather.phi   | (hits[i].phi   & {$bits(gather.phi){pick[1][i]}});
      gather.z     = gather.z     | (hits[i].z     & {$bits(gather.z){pick[2][i]}});
    end
  endfunction

  // Stream stage may move on once the held matches are taken
  function automatic logic [1:0] clears(input logic take_23, input logic take_34, input logic take_45,
                                        input logic none_23, input logic none_34, input logic none_45,
                                        input logic lone_2, input logic lone_4,
                                        input logic at_23, input logic at_34, input logic at_45);
    clears[S2] = none_23 || (take_23 && (lone_2 || at_23));
    clears[S4] = (none_34 && none_45)
              || (take_34 && (lone_4 || (at_34 && none_45)))
              || (take_45 && (lone_4 || at_45));
  endfunction

  always_comb begin

    // Each pair's address is formed from its own count and then gated, so
    // that the serve select comes after the adders.
    address_23  = 8'(SEG_BASE_23) + 8'(count_23);
    address_34  = 8'(SEG_BASE_34) + 8'(count_34);
    address_45  = 8'(SEG_BASE_45) + 8'(count_45);
    address     = (address_34 & {8{serve_34}}) | (address_45 & {8{serve_45}})
                | (address_23 & {8{!serve_34 && !serve_45}});
    region_full = serve_34 ? full_34 : (serve_45 ? full_45 : full_23);

    // A full region takes every pending match of its pair at once
    remain_23 = !serve_23 ? match_23 : (full_23 ? '0 : match_23 & ~pick_23);
    remain_34 = !serve_34 ? match_34 : (full_34 ? '0 : match_34 & ~pick_34);
    remain_45 = !serve_45 ? match_45 : (full_45 ? '0 : match_45 & ~pick_45);

    write    = (serve_23 || serve_34 || serve_45) && !region_full && !truncated;
    overflow = (serve_23 || serve_34 || serve_45) && region_full && !truncated;

    // Lane hit of the picked match. Each pair gathers its own lane from the
    // held vectors, so that the gather across the lanes runs beside the
    // serve decision and the serve select comes last.
    lane_23 = gather(active_3, {pick_23_copy, ~pick_23_inverse, pick_23});
    lane_34 = gather(active_3, {pick_34_copy, ~pick_34_inverse, pick_34});
    lane_45 = gather(active_5, {pick_45_copy, ~pick_45_inverse, pick_45});
    lane_hit = (lane_23 & {$bits(hit_value_t){serve_23}})
             | (lane_34 & {$bits(hit_value_t){serve_34}})
             | (lane_45 & {$bits(hit_value_t){serve_45}});
  end

  // Next serve flags
  always_comb begin
    prefer_2_next = serve_23 ? 1'b0 : (serve_34 || serve_45 || prefer_2);
    full_23_next  = full_23;
    full_34_next  = full_34;
    full_45_next  = full_45;
    if (accept) begin
      full_23_next = 1'b0;
      full_34_next = 1'b0;
      full_45_next = 1'b0;
    end else if (write) begin
      if (serve_23) begin
        full_23_next = count_23 == 7'(SEG_SIZE_23 - 1);
      end
      if (serve_34) begin
        full_34_next = count_34 == 7'(SEG_SIZE_34 - 1);
      end
      if (serve_45) begin
        full_45_next = count_45 == 7'(SEG_SIZE_45 - 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_2 <= 1'b0;
      count_23 <= '0;
      count_34 <= '0;
      count_45 <= '0;
      full_23  <= 1'b0;
      full_34  <= 1'b0;
      full_45  <= 1'b0;
      picked   <= 1'b0;
    end else begin
      prefer_2 <= prefer_2_next;
      full_23  <= full_23_next;
      full_34  <= full_34_next;
      full_45  <= full_45_next;

      if (accept) begin
        count_23 <= '0;
        count_34 <= '0;
        count_45 <= '0;
      end else if (write) begin
        if (serve_23) begin
          count_23 <= count_23 + 7'd1;
        end
        if (serve_34) begin
          count_34 <= count_34 + 7'd1;
        end
        if (serve_45) begin
          count_45 <= count_45 + 7'd1;
        end
      end

      picked <= write;
    end
  end

  // Serve select and clear flags are formed a cycle ahead from the next
  // summaries, so that the serializer, the stream move and the block swap
  // start from flops.
  always_comb begin
    serve_34_next = !empty_34_next && (!prefer_2_next || empty_23_next);
    serve_45_next = empty_34_next && !empty_45_next && (!prefer_2_next || empty_23_next);
    serve_23_next = !empty_23_next && !serve_34_next && !serve_45_next;
    if (accept || truncated) begin
      serve_23_next = 1'b0;
      serve_34_next = 1'b0;
      serve_45_next = 1'b0;
      clear_next    = '1;
    end else begin
      clear_next = clears(serve_23_next, serve_34_next, serve_45_next,
                          empty_23_next, empty_34_next, empty_45_next,
                          single_2_next, single_4_next, full_23_next, full_34_next, full_45_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_23      <= 1'b0;
      serve_34      <= 1'b0;
      serve_45      <= 1'b0;
      matches_clear <= '1;
    end else begin
      serve_23      <= serve_23_next;
      serve_34      <= serve_34_next;
      serve_45      <= serve_45_next;
      matches_clear <= clear_next;
    end
  end

  // Loaded in every cycle and read only behind picked, so that the write
  // decision does not become a clock gate enable.
  always_ff @(posedge clk) begin
    picked_pair    <= serve_34 ? PAIR_34 : (serve_45 ? PAIR_45 : PAIR_23);
    picked_address <= address;
    picked_lane    <= lane_hit;
    picked_stream  <= serve_23 ? match_hit_2 : match_hit_4;
  end

  // Segment word, the lane hit is the inner hit of pair 3-4 only
  always_comb begin
    segment.pair = picked_pair;
    if (picked_pair == PAIR_34) begin
      {segment.inner_index, segment.inner_phi, segment.inner_z} = picked_lane;
      {segment.outer_index, segment.outer_phi, segment.outer_z} = picked_stream;
    end else begin
      {segment.inner_index, segment.inner_phi, segment.inner_z} = picked_stream;
      {segment.outer_index, segment.outer_phi, segment.outer_z} = picked_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_write   <= 1'b0;
      seg_slot    <= 1'b0;
      seg_address <= '0;
      seg_data    <= '0;
    end else begin
      seg_write   <= picked;
      seg_slot    <= picked && slot;
      seg_address <= picked ? picked_address : 8'd0;
      seg_data    <= picked ? 64'(segment) : 64'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Block hand-over and completion
  // ---------------------------------------------------------------------------
  logic segment_overflow;

  assign drained_next = !active_valid_next
                     || (block_left_next == '0 && stream_valid_next == '0 && compare_valid_next == '0
                         && clear_next == '1);

  // The swap is decided a cycle ahead from the next state of its inputs, so
  // that the enable of the lane registers comes straight from a flop. The
  // lanes take it from an inverted copy (lanes_hold), so that their load
  // tree stays off the stream control. The inversion stops synthesis from
  // merging the two.
  assign swap_next = busy_next && !truncated_next && !accept && (plan_block || (next_valid && !swap))
                  && load_done_next && drained_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap       <= 1'b0;
      lanes_hold <= 1'b1;
    end else begin
      swap       <= swap_next;
      lanes_hold <= !swap_next;
    end
  end

  // The last segment is written before the descriptor is offered
  assign finish = busy && flight_1 == '0 && flight_2 == '0 && !picked
               && (truncated || (plan_done && !next_valid && block_left == '0 && stream_valid == '0
                                 && compare_valid == '0 && empty_23 && empty_34 && empty_45));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_overflow <= 1'b0;
    end else if (accept) begin
      segment_overflow <= 1'b0;
    end else if (overflow || (dropped && !truncated)) begin
      segment_overflow <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_out_valid  <= 1'b0;
      seg_claim        <= 1'b0;
      seg_claim_slot   <= 1'b0;
      hit_release      <= 1'b0;
      hit_release_slot <= 1'b0;
    end else begin
      if (finish) begin
        event_out_valid <= 1'b1;
      end else if (event_out_ready) begin
        event_out_valid <= 1'b0;
      end
      seg_claim        <= accept;
      seg_claim_slot   <= accept && intake_event.slot;
      hit_release      <= finish;
      hit_release_slot <= finish && slot;
    end
  end

  // Acceptance reads an inverted copy of the output valid flag of its own.
  // The flag is placed towards the angle-cut array, and from there it missed
  // the lanes' hold and swap flags by 0.5 ns at the clock tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_free <= 1'b1;
    end else if (finish) begin
      out_free <= 1'b0;
    end else if (event_out_ready) begin
      out_free <= 1'b1;
    end
  end

  // Every field below is held from the finish until the next accept
  always_comb begin
    event_out                        = event_reg;
    event_out.segments_23            = count_23;
    event_out.segments_34            = count_34;
    event_out.segments_45            = count_45;
    event_out.flags.segment_overflow = event_reg.flags.segment_overflow | segment_overflow;
    event_out.flags.truncated        = event_reg.flags.truncated | truncated;
  end

endmodule
