// =============================================================================
// roi_projector.sv : windows from surviving chains
// =============================================================================

module roi_projector
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,
  input  config_t                   config_set0,
  input  config_t                   config_set1,

  // Event and surviving chains from the updater
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,
  input  logic [SEG_SIZE_23-1:0]    survivors,

  // Event to the filter
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,

  // Window words to the filter
  output logic                      window_valid,
  output logic [63:0]               window_word,

  // Slot ownership
  output logic                      seg_release,
  output logic                      seg_release_slot,

  // Segment store reads
  output logic                      seg_read,
  output logic                      seg_slot,
  output logic [7:0]                seg_address,
  input  logic [63:0]               seg_data
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DRAIN,
    READY,
    SEND
  } phase_t;

  // Tag carried beside each segment read
  typedef struct packed {
    logic       valid;
    logic [3:0] number;
  } tag_t;

  // ---------------------------------------------------------------------------
  // Clamp to the code range
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] clamp_code(input logic signed [15:0] value);
    if (value < 0) begin
      return 12'd0;
    end else if (value > 16'sd4095) begin
      return 12'd4095;
    end else begin
      return value[11:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  phase_t                       phase;
  event_t                       event_held;
  logic [SEG_SIZE_23-1:0]       chains;
  limit_t                       tolerance;
  logic [15:0]                  stamp;
  logic                         deadline_reached;
  logic [6:0]                   scan_index;
  logic [4:0]                   window_count;
  logic [3:0]                   send_index;
  logic [WINDOWS-1:0]           send_select;
  logic [3:0]                   send_left;

  logic                         scan_end;
  logic                         chain_found;
  logic                         issue;
  logic                         pipeline_empty;

  // Window pipeline
  tag_t                         request_tag;
  tag_t                         tag_1;
  tag_t                         tag_2;
  tag_t                         tag_3;
  tag_t                         tag_4;
  segment_t                     segment;
  logic signed [13:0]           step_phi_3;
  logic signed [13:0]           step_z_3;
  logic signed [14:0]           layer1_phi_3;
  logic signed [14:0]           layer1_z_3;
  logic signed [14:0]           layer0_phi;
  logic signed [14:0]           layer0_z;
  logic signed [14:0]           minimum_phi_4;
  logic signed [14:0]           maximum_phi_4;
  logic signed [14:0]           minimum_z_4;
  logic signed [14:0]           maximum_z_4;
  window_t                      window_new;
  window_t                      windows [WINDOWS];
  window_t                      window_sent;

  // ---------------------------------------------------------------------------
  // Event handshake
  // ---------------------------------------------------------------------------

  assign event_ready     = (phase == IDLE);
  assign event_out_valid = (phase == READY);
  assign event_out       = event_held;

  // ---------------------------------------------------------------------------
  // Chain scan
  // ---------------------------------------------------------------------------

  // One address a cycle, pair 2-3 only. The chain bits shift down as the
  // scan moves on, so the bit of the scanned address is always bit 0 and no
  // 86-way mux stands in front of the read request. An event stopped in the
  // angle-cut array is not scanned.
  always_comb begin
    scan_end    = event_held.angle_stopped || (scan_index >= event_held.segments_23);
    chain_found = !scan_end && chains[0];
    issue       = (phase == SCAN) && !deadline_reached && chain_found && (window_count != 5'(WINDOWS));
  end

  assign stamp = (phase == IDLE) ? event_in.stamp : event_held.stamp;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      event_held       <= '0;
      chains           <= '0;
      tolerance        <= '0;
      deadline_reached <= 1'b0;
      scan_index       <= '0;
      window_count     <= '0;
      send_index       <= '0;
      send_select      <= '0;
      send_left        <= '0;
      seg_release      <= 1'b0;
      seg_release_slot <= 1'b0;
    end else begin
      deadline_reached <= (16'(cycle - stamp) >= 16'(DEADLINE_TRACKER));
      seg_release      <= 1'b0;
      seg_release_slot <= 1'b0;

      case (phase)
        IDLE: begin
          if (event_valid) begin
            event_held   <= event_in;
            chains       <= survivors;
            scan_index   <= '0;
            window_count <= '0;
            if (event_in.config_set) begin
              tolerance <= config_set1.tolerance;
            end else begin
              tolerance <= config_set0.tolerance;
            end
            phase <= SCAN;
          end
        end

        // A chain beyond the sixteenth ends the scan with the overflow flag
        SCAN: begin
          if (scan_end) begin
            phase <= DRAIN;
          end else if (deadline_reached) begin
            event_held.flags.truncated <= 1'b1;
            phase                      <= DRAIN;
          end else if (chain_found && window_count == 5'(WINDOWS)) begin
            event_held.flags.window_overflow <= 1'b1;
            phase                            <= DRAIN;
          end else begin
            scan_index <= scan_index + 7'd1;
            chains     <= chains >> 1;
            if (issue) begin
              window_count <= window_count + 5'd1;
            end
          end
        end

        DRAIN: begin
          if (pipeline_empty) begin
            event_held.windows <= window_count;
            seg_release        <= 1'b1;
            seg_release_slot   <= event_held.slot;
            phase              <= READY;
          end
        end

        READY: begin
          if (event_out_ready) begin
            send_index  <= '0;
            send_select <= WINDOWS'(1);
            send_left   <= 4'(event_held.windows - 5'd1);
            if (event_held.windows != 5'd0) begin
              phase <= SEND;
            end else begin
              phase <= IDLE;
            end
          end
        end

        // The window mux has a one-hot select of its own, and the end of
        // the burst is taken from a separate count. The wide fanout of the
        // select then stays off the phase register.
        SEND: begin
          send_index  <= send_index + 4'd1;
          send_select <= {send_select[WINDOWS-2:0], 1'b0};
          send_left   <= send_left - 4'd1;
          if (send_left == 4'd0) begin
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
  // Segment store reads
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_read    <= 1'b0;
      seg_slot    <= 1'b0;
      seg_address <= '0;
      request_tag <= '0;
      tag_1       <= '0;
      tag_2       <= '0;
      tag_3       <= '0;
      tag_4       <= '0;
    end else begin
      seg_read           <= issue;
      seg_slot           <= issue & event_held.slot;
      seg_address        <= issue ? 8'(SEG_BASE_23) + 8'(scan_index) : 8'd0;
      request_tag.valid  <= issue;
      request_tag.number <= window_count[3:0];
      tag_1              <= request_tag;
      tag_2              <= tag_1;
      tag_3              <= tag_2;
      tag_4              <= tag_3;
    end
  end

  assign pipeline_empty = !request_tag.valid && !tag_1.valid && !tag_2.valid && !tag_3.valid && !tag_4.valid;

  // ---------------------------------------------------------------------------
  // Projection
  // ---------------------------------------------------------------------------

  // The layer-2 hit is the inner hit and the layer-3 hit the outer one. With
  // step = p2 - p3, layer 1 is p2 + step and layer 0 one step further, so
  // the sign of the step orders the two without a compare.
  assign segment = segment_t'(seg_data);

  always_ff @(posedge clk) begin
    if (tag_2.valid) begin
      step_phi_3   <= 14'($signed({1'b0, segment.inner_phi})) - 14'($signed({1'b0, segment.outer_phi}));
      step_z_3     <= 14'($signed({1'b0, segment.inner_z})) - 14'($signed({1'b0, segment.outer_z}));
      layer1_phi_3 <= $signed({2'b00, segment.inner_phi, 1'b0}) - 15'($signed({1'b0, segment.outer_phi}));
      layer1_z_3   <= $signed({2'b00, segment.inner_z, 1'b0}) - 15'($signed({1'b0, segment.outer_z}));
    end
  end

  always_comb begin
    layer0_phi = layer1_phi_3 + 15'(step_phi_3);
    layer0_z   = layer1_z_3 + 15'(step_z_3);
  end

  always_ff @(posedge clk) begin
    if (tag_3.valid) begin
      if (step_phi_3 < 0) begin
        minimum_phi_4 <= layer0_phi;
        maximum_phi_4 <= layer1_phi_3;
      end else begin
        minimum_phi_4 <= layer1_phi_3;
        maximum_phi_4 <= layer0_phi;
      end
      if (step_z_3 < 0) begin
        minimum_z_4 <= layer0_z;
        maximum_z_4 <= layer1_z_3;
      end else begin
        minimum_z_4 <= layer1_z_3;
        maximum_z_4 <= layer0_z;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window store
  // ---------------------------------------------------------------------------

  always_comb begin
    window_new.phi_low  = clamp_code(16'(minimum_phi_4) - $signed({4'd0, tolerance.phi}));
    window_new.phi_high = clamp_code(16'(maximum_phi_4) + $signed({4'd0, tolerance.phi}));
    window_new.z_low    = clamp_code(16'(minimum_z_4) - $signed({4'd0, tolerance.z}));
    window_new.z_high   = clamp_code(16'(maximum_z_4) + $signed({4'd0, tolerance.z}));
  end

  always_ff @(posedge clk) begin
    if (tag_4.valid) begin
      windows[tag_4.number] <= window_new;
    end
  end

  // ---------------------------------------------------------------------------
  // Window words
  // ---------------------------------------------------------------------------

  always_comb begin
    window_sent = '0;
    for (int i = 0; i < WINDOWS; i++) begin
      window_sent = window_sent | (windows[i] & {$bits(window_t){send_select[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_word  <= '0;
    end else begin
      window_valid <= (phase == SEND);
      if (phase == SEND) begin
        window_word <= {RES_WINDOW, send_index, 8'd0, window_sent};
      end else begin
        window_word <= '0;
      end
    end
  end

endmodule
