// =============================================================================
// event_ctrl.sv : cycle count, store ownership and event counters
// =============================================================================

module event_ctrl
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic [15:0]               cycle,

  // Ownership of hit halves, segment stores and pixel buffers
  input  logic                      open_valid,
  input  logic                      open_slot,
  input  logic                      hit_release,
  input  logic                      hit_release_slot,
  input  logic                      seg_claim,
  input  logic                      seg_claim_slot,
  input  logic                      seg_release,
  input  logic                      seg_release_slot,
  input  logic                      pixel_release,
  input  logic                      pixel_release_slot,
  output logic [1:0]                hit_slot_free,
  output logic [1:0]                seg_slot_free,
  output logic [1:0]                pixel_slot_free,

  // Configuration sets in use
  input  logic                      header_valid,
  input  logic                      header_set,
  input  logic                      done_valid,
  input  event_t                    done_event,
  output logic [1:0]                set_in_use,

  // Counters, in register order from EVENTS
  input  logic                      framing_error,
  output logic [7:0][15:0]          counters
);

  // ---------------------------------------------------------------------------
  // Cycle counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot ownership
  // ---------------------------------------------------------------------------

  // A release and a claim never meet on one slot, since a slot is claimed
  // only while free. Should they meet, the claim wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_slot_free   <= 2'b11;
      seg_slot_free   <= 2'b11;
      pixel_slot_free <= 2'b11;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (open_valid && open_slot == 1'(s)) begin
          hit_slot_free[s]   <= 1'b0;
          pixel_slot_free[s] <= 1'b0;
        end else begin
          if (hit_release && hit_release_slot == 1'(s)) begin
            hit_slot_free[s] <= 1'b1;
          end
          if (pixel_release && pixel_release_slot == 1'(s)) begin
            pixel_slot_free[s] <= 1'b1;
          end
        end

        if (seg_claim && seg_claim_slot == 1'(s)) begin
          seg_slot_free[s] <= 1'b0;
        end else if (seg_release && seg_release_slot == 1'(s)) begin
          seg_slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration sets in use
  // ---------------------------------------------------------------------------

  // An event holds its set from its header's transfer until its trailer has
  // left. Two pixel buffers bound the events in flight to two, so three bits
  // leave room to spare.
  logic [1:0][2:0] set_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_events <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (header_valid && header_set == 1'(k) && !(done_valid && done_event.config_set == 1'(k))) begin
          set_events[k] <= set_events[k] + 3'd1;
        end else if (done_valid && done_event.config_set == 1'(k) && !(header_valid && header_set == 1'(k))) begin
          set_events[k] <= set_events[k] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      set_in_use[k] = (set_events[k] != 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [7:0] count_step;

  always_comb begin
    count_step[0] = done_valid;
    count_step[1] = done_valid & done_event.flags.hit_overflow;
    count_step[2] = done_valid & done_event.flags.pixel_overflow;
    count_step[3] = done_valid & done_event.flags.segment_overflow;
    count_step[4] = done_valid & done_event.flags.neighbour_overflow;
    count_step[5] = done_valid & done_event.flags.window_overflow;
    count_step[6] = done_valid & done_event.flags.truncated;
    count_step[7] = framing_error;
  end

  // Saturating at 65,535
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (count_step[i] && counters[i] != 16'hFFFF) begin
          counters[i] <= counters[i] + 16'd1;
        end
      end
    end
  end

endmodule
