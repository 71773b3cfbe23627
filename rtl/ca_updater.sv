// =============================================================================
// ca_updater.sv : cellular-automaton state array and sweeps
// =============================================================================

module ca_updater
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,

  // Event from the angle-cut array
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,

  // Event and surviving chains to the projector
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,
  output logic [SEG_SIZE_23-1:0]    survivors,

  // Neighbour table reads
  output logic                      nbr_read,
  output logic                      nbr_slot,
  output logic [7:0]                nbr_address,
  input  logic [31:0]               nbr_data
);

  localparam int SEGMENTS   = 256;
  localparam int MAX_SWEEPS = 3;

  // A neighbour entry names a segment of the next pair out or holds the
  // empty mark 0 (specification, section 2.4): pair 2-3 entries name pair 3-4
  // segments, pair 3-4 entries name pair 4-5 segments. Only addresses from
  // the first pair 3-4 segment up are decoded into the neighbour select, and
  // only their states are reduced; 0 and the pair 2-3 addresses select none.
  localparam int NBR_FIRST = SEG_BASE_34;

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    DRAIN,
    DONE
  } phase_t;

  // ---------------------------------------------------------------------------
  // Address decoder
  // ---------------------------------------------------------------------------

  // Two 4-to-16 predecoders and one AND per output
  function automatic logic [SEGMENTS-1:0] decode_address(input logic [7:0] address);
    logic [15:0]         high_select;
    logic [15:0]         low_select;
    logic [SEGMENTS-1:0] select;
    for (int i = 0; i < 16; i++) begin
      high_select[i] = (address[7:4] == 4'(i));
      low_select[i]  = (address[3:0] == 4'(i));
    end
    for (int i = 0; i < SEGMENTS; i++) begin
      select[i] = high_select[i / 16] & low_select[i % 16];
    end
    return select;
  endfunction

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  phase_t                                phase;
  event_t                                event_held;
  logic                                  clear_states;
  logic [15:0]                           stamp;
  logic                                  deadline_reached;
  logic                                  stopped;
  logic [1:0]                            sweep_count;
  logic                                  sweep_changed;
  logic [6:0]                            index_34;
  logic [6:0]                            index_23;

  // Sweep position
  logic                                  issue_34;
  logic                                  issue_23;
  logic                                  issue;
  logic [7:0]                            issue_address;
  logic                                  pipeline_empty;

  // Read pipeline
  logic                                  read_valid_1;
  logic                                  read_valid_2;
  logic [7:0]                            read_address_1;
  logic [7:0]                            read_address_2;

  // Update stage
  logic [SEGMENTS-1:NBR_FIRST]           neighbour_select;
  logic [SEGMENTS-1:0]                   entry_select;
  logic [SEGMENTS-1:0]                   write_select;
  logic                                  update_valid;
  logic                                  has_neighbour;
  logic                                  neighbour_max_low;
  logic [1:0]                            new_code;
  logic [1:0]                            old_code;

  // Change check
  logic                                  check_valid;
  logic                                  check_changed;

  // State array, one plane per thermometer bit
  logic [SEGMENTS-1:0]                   state_low;
  logic [SEGMENTS-1:0]                   state_high;

  // ---------------------------------------------------------------------------
  // Event handshake
  // ---------------------------------------------------------------------------

  assign event_ready     = (phase == IDLE);
  assign event_out_valid = (phase == DONE);
  assign event_out       = event_held;

  always_comb begin
    for (int a = 0; a < SEG_SIZE_23; a++) begin
      survivors[a] = state_high[a];
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep order
  // ---------------------------------------------------------------------------

  // Pair 3-4 first, then pair 2-3, both in address order. Pair 2-3 is left
  // out after an angle-cut stop, because its neighbour lists are incomplete.
  always_comb begin
    issue_34 = (index_34 < event_held.segments_34);
    issue_23 = !issue_34 && !event_held.angle_stopped && (index_23 < event_held.segments_23);
    issue    = (phase == SWEEP) && !deadline_reached && (issue_34 || issue_23);

    if (issue_34) begin
      issue_address = 8'(SEG_BASE_34) + 8'(index_34);
    end else begin
      issue_address = 8'(SEG_BASE_23) + 8'(index_23);
    end
  end

  assign pipeline_empty = !nbr_read && !read_valid_1 && !read_valid_2 && !update_valid && !check_valid;

  // Deadline counted from the arriving event while idle
  assign stamp = (phase == IDLE) ? event_in.stamp : event_held.stamp;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      event_held       <= '0;
      clear_states     <= 1'b0;
      deadline_reached <= 1'b0;
      stopped          <= 1'b0;
      sweep_count      <= '0;
      sweep_changed    <= 1'b0;
      index_34         <= '0;
      index_23         <= '0;
    end else begin
      clear_states <= 1'b0;

      deadline_reached <= (16'(cycle - stamp) >= 16'(DEADLINE_TRACKER));

      if (check_valid && check_changed) begin
        sweep_changed <= 1'b1;
      end

      if (issue && issue_34) begin
        index_34 <= index_34 + 7'd1;
      end
      if (issue && issue_23) begin
        index_23 <= index_23 + 7'd1;
      end

      case (phase)
        IDLE: begin
          if (event_valid) begin
            event_held    <= event_in;
            clear_states  <= 1'b1;
            stopped       <= 1'b0;
            sweep_count   <= 2'd1;
            sweep_changed <= 1'b0;
            index_34      <= '0;
            index_23      <= '0;
            phase         <= SWEEP;
          end
        end

        SWEEP: begin
          if (!issue_34 && !issue_23) begin
            phase <= DRAIN;
          end else if (deadline_reached) begin
            event_held.flags.truncated <= 1'b1;
            stopped                    <= 1'b1;
            phase                      <= DRAIN;
          end
        end

        // Decide on another sweep once the last change check is in
        DRAIN: begin
          if (pipeline_empty) begin
            if (stopped || !sweep_changed || sweep_count == 2'(MAX_SWEEPS)) begin
              event_held.sweeps <= sweep_count;
              phase             <= DONE;
            end else if (deadline_reached) begin
              event_held.sweeps          <= sweep_count;
              event_held.flags.truncated <= 1'b1;
              phase                      <= DONE;
            end else begin
              sweep_count   <= sweep_count + 2'd1;
              sweep_changed <= 1'b0;
              index_34      <= '0;
              index_23      <= '0;
              phase         <= SWEEP;
            end
          end
        end

        DONE: begin
          if (event_out_ready) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour table reads
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_read       <= 1'b0;
      nbr_slot       <= 1'b0;
      nbr_address    <= '0;
      read_valid_1   <= 1'b0;
      read_valid_2   <= 1'b0;
      read_address_1 <= '0;
      read_address_2 <= '0;
    end else begin
      nbr_read       <= issue;
      nbr_slot       <= issue & event_held.slot;
      nbr_address    <= issue ? issue_address : 8'd0;
      read_valid_1   <= nbr_read;
      read_valid_2   <= read_valid_1;
      read_address_1 <= nbr_address;
      read_address_2 <= read_address_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Select decode
  // ---------------------------------------------------------------------------

  // The four read ports are decoded from the entry as it arrives and merged
  // into one registered select. The largest state is the OR of the four
  // reads, so one AND-OR over the array gives it and the update cycle starts
  // from flops.
  assign entry_select = decode_address(nbr_data[7:0])
                      | decode_address(nbr_data[15:8])
                      | decode_address(nbr_data[23:16])
                      | decode_address(nbr_data[31:24]);

  always_ff @(posedge clk) begin
    if (read_valid_2) begin
      neighbour_select <= entry_select[SEGMENTS-1:NBR_FIRST];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid  <= 1'b0;
      has_neighbour <= 1'b0;
      write_select  <= '0;
    end else begin
      update_valid  <= read_valid_2;
      has_neighbour <= read_valid_2 && (nbr_data != 32'd0);
      if (read_valid_2) begin
        write_select <= decode_address(read_address_2);
      end else begin
        write_select <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  // The next segment may read the state written here, so the select reads
  // the array flops directly and the update closes in one cycle. Only the
  // low plane is read, since the new code is {m[0], 1}.
  always_comb begin
    neighbour_max_low = |(state_low[SEGMENTS-1:NBR_FIRST] & neighbour_select);
    new_code          = {neighbour_max_low & has_neighbour, has_neighbour};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_low  <= '0;
      state_high <= '0;
    end else begin
      for (int a = 0; a < SEGMENTS; a++) begin
        if (clear_states) begin
          state_low[a]  <= 1'b0;
          state_high[a] <= 1'b0;
        end else if (write_select[a]) begin
          state_low[a]  <= new_code[0];
          state_high[a] <= new_code[1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Change check
  // ---------------------------------------------------------------------------

  // The old state is read through the write select, beside the loop, and the
  // comparison is registered to keep it off the loop.
  always_comb begin
    old_code = {|(state_high & write_select), |(state_low & write_select)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid   <= 1'b0;
      check_changed <= 1'b0;
    end else begin
      check_valid   <= update_valid;
      check_changed <= update_valid && (new_code != old_code);
    end
  end

endmodule
