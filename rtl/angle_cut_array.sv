// =============================================================================
// angle_cut_array.sv : slope cuts between segments sharing a hit
// =============================================================================

module angle_cut_array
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

  // Event from the former
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,

  // Event to the updater
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,

  // Segment store reads
  output logic                      seg_read,
  output logic                      seg_slot,
  output logic [7:0]                seg_address,
  input  logic [63:0]               seg_data,

  // Neighbour table writes
  output logic                      nbr_write,
  output logic                      nbr_slot,
  output logic [7:0]                nbr_address,
  output logic [31:0]               nbr_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SIZE_BITS = $clog2(LANES + 1);

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    RUN,
    FLUSH,
    DONE
  } phase_t;

  // Tag carried beside each segment read
  typedef struct packed {
    logic                 valid;
    logic                 pass;
    logic                 load;
    logic [LANE_BITS-1:0] lane;
    logic                 first;
    logic                 group_end;
    logic [7:0]           group_base;
    logic [SIZE_BITS-1:0] group_size;
    logic [7:0]           address;
  } tag_t;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  phase_t                                  phase;
  event_t                                  event_held;
  limit_t                                  cut_234;
  limit_t                                  cut_345;
  logic [15:0]                             stamp;
  logic                                    deadline_reached;

  // Sequencer
  logic                                    pass;
  logic                                    streaming;
  logic [6:0]                              group_start;
  logic [6:0]                              group_remaining;
  logic [SIZE_BITS-1:0]                    group_size;
  logic [LANE_BITS-1:0]                    load_index;
  logic [6:0]                              stream_index;
  logic [SIZE_BITS-1:0]                    group_spacing;

  logic [7:0]                              x_base;
  logic [6:0]                              x_count;
  logic [7:0]                              y_base;
  logic [6:0]                              y_count;
  logic                                    last_load;
  logic                                    last_stream;
  logic                                    group_end;
  logic                                    last_group;
  logic                                    issue;
  tag_t                                    issue_tag;

  // Read pipeline
  tag_t                                    request_tag;
  tag_t                                    tag_1;
  tag_t                                    tag_2;
  tag_t                                    tag_3;
  tag_t                                    tag_4;
  segment_t                                segment;
  logic [6:0]                              inner_index_3;
  logic [6:0]                              outer_index_3;
  logic signed [12:0]                      slope_phi_3;
  logic signed [12:0]                      slope_z_3;
  logic [6:0]                              inner_index_4;
  logic [6:0]                              outer_index_4;
  logic signed [12:0]                      slope_phi_4;
  logic signed [12:0]                      slope_z_4;
  logic signed [13:0]                      low_phi_4;
  logic signed [13:0]                      high_phi_4;
  logic signed [13:0]                      low_z_4;
  logic signed [13:0]                      high_z_4;
  limit_t                                  cut_3;

  // Lanes
  logic [LANES-1:0]                        lane_valid;
  logic [LANES-1:0][6:0]                   lane_outer_index;
  logic signed [12:0]                      lane_slope_phi [LANES];
  logic signed [12:0]                      lane_slope_z [LANES];
  logic [LANES-1:0][NEIGHBOURS-1:0][7:0]   lane_kept;
  logic [LANES-1:0][2:0]                   lane_count;
  logic [LANES-1:0]                        lane_match;
  logic [LANES-1:0]                        lane_full;
  logic                                    overflow;

  // Writer
  logic                                    writer_active;
  logic [LANE_BITS-1:0]                    writer_index;
  logic [LANES-1:0]                        writer_select;
  logic [7:0]                              writer_base;
  logic [SIZE_BITS-1:0]                    writer_size;
  logic [NEIGHBOURS-1:0][7:0]              writer_entry;
  logic [2:0]                              writer_count;
  logic                                    pipeline_empty;

  // ---------------------------------------------------------------------------
  // Event handshake
  // ---------------------------------------------------------------------------

  assign event_ready     = (phase == IDLE);
  assign event_out_valid = (phase == DONE);
  assign event_out       = event_held;

  // ---------------------------------------------------------------------------
  // Pass regions
  // ---------------------------------------------------------------------------

  // Pass 0 holds pair 3-4 in the lanes against pair 4-5, pass 1 holds
  // pair 2-3 against pair 3-4
  always_comb begin
    if (pass == 1'b0) begin
      x_base  = 8'(SEG_BASE_34);
      x_count = event_held.segments_34;
      y_base  = 8'(SEG_BASE_45);
      y_count = event_held.segments_45;
    end else begin
      x_base  = 8'(SEG_BASE_23);
      x_count = event_held.segments_23;
      y_base  = 8'(SEG_BASE_34);
      y_count = event_held.segments_34;
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------

  // The writer starts on a group a fixed time after the group's last read
  // and takes one lane a cycle. The next group's last read therefore waits
  // until the group before has had one cycle for each of its lanes, or the
  // writer would fall behind the loads that overwrite its lanes.
  always_comb begin
    last_load   = !streaming && (SIZE_BITS'(load_index) == group_size - SIZE_BITS'(1));
    last_stream = streaming && (stream_index == y_count - 7'd1);
    group_end   = last_stream || (last_load && y_count == 7'd0);
    last_group  = (group_remaining <= 7'(LANES));
    issue       = (phase == RUN) && !deadline_reached && (!group_end || group_spacing == '0);

    issue_tag            = '0;
    issue_tag.valid      = issue;
    issue_tag.pass       = pass;
    issue_tag.load       = !streaming;
    issue_tag.lane       = load_index;
    issue_tag.first      = !streaming && (load_index == '0);
    issue_tag.group_end  = group_end;
    issue_tag.group_base = x_base + 8'(group_start);
    issue_tag.group_size = group_size;
    if (streaming) begin
      issue_tag.address = y_base + 8'(stream_index);
    end else begin
      issue_tag.address = x_base + 8'(group_start) + 8'(load_index);
    end
  end

  // Deadline counted from the arriving event while idle
  assign stamp = (phase == IDLE) ? event_in.stamp : event_held.stamp;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      event_held       <= '0;
      cut_234          <= '0;
      cut_345          <= '0;
      deadline_reached <= 1'b0;
      pass             <= 1'b0;
      streaming        <= 1'b0;
      group_start      <= '0;
      group_remaining  <= '0;
      group_size       <= '0;
      load_index       <= '0;
      stream_index     <= '0;
      group_spacing    <= '0;
    end else begin
      deadline_reached <= (16'(cycle - stamp) >= 16'(DEADLINE_ANGLE));

      if (overflow) begin
        event_held.flags.neighbour_overflow <= 1'b1;
      end

      if (issue && group_end) begin
        group_spacing <= group_size - SIZE_BITS'(1);
      end else if (group_spacing != '0) begin
        group_spacing <= group_spacing - SIZE_BITS'(1);
      end

      case (phase)
        IDLE: begin
          if (event_valid) begin
            event_held <= event_in;
            if (event_in.config_set) begin
              cut_234 <= config_set1.cut_234;
              cut_345 <= config_set1.cut_345;
            end else begin
              cut_234 <= config_set0.cut_234;
              cut_345 <= config_set0.cut_345;
            end
            pass    <= 1'b0;
            phase   <= PASS;
          end
        end

        // First group of a pass, or the next pass when this one is empty
        PASS: begin
          group_start     <= '0;
          group_remaining <= x_count;
          if (x_count > 7'(LANES)) begin
            group_size <= SIZE_BITS'(LANES);
          end else begin
            group_size <= SIZE_BITS'(x_count);
          end
          load_index <= '0;
          streaming  <= 1'b0;
          if (x_count != 7'd0) begin
            phase <= RUN;
          end else if (pass == 1'b0) begin
            pass <= 1'b1;
          end else begin
            phase <= FLUSH;
          end
        end

        RUN: begin
          if (deadline_reached) begin
            event_held.flags.truncated <= 1'b1;
            event_held.angle_stopped   <= 1'b1;
            phase                      <= FLUSH;
          end else if (issue) begin
            if (group_end && last_group) begin
              if (pass == 1'b0) begin
                pass  <= 1'b1;
                phase <= PASS;
              end else begin
                phase <= FLUSH;
              end
            end else if (group_end) begin
              group_start     <= group_start + 7'(LANES);
              group_remaining <= group_remaining - 7'(LANES);
              if (group_remaining - 7'(LANES) > 7'(LANES)) begin
                group_size <= SIZE_BITS'(LANES);
              end else begin
                group_size <= SIZE_BITS'(group_remaining - 7'(LANES));
              end
              load_index <= '0;
              streaming  <= 1'b0;
            end else if (last_load) begin
              stream_index <= '0;
              streaming    <= 1'b1;
            end else if (streaming) begin
              stream_index <= stream_index + 7'd1;
            end else begin
              load_index <= load_index + LANE_BITS'(1);
            end
          end
        end

        FLUSH: begin
          if (pipeline_empty && !writer_active) begin
            phase <= DONE;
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
    end else begin
      seg_read    <= issue;
      seg_slot    <= issue & event_held.slot;
      seg_address <= issue ? issue_tag.address : 8'd0;
      request_tag <= issue_tag;
      tag_1       <= request_tag;
      tag_2       <= tag_1;
    end
  end

  assign pipeline_empty = !request_tag.valid && !tag_1.valid && !tag_2.valid && !tag_3.valid && !tag_4.valid;

  // ---------------------------------------------------------------------------
  // Slopes
  // ---------------------------------------------------------------------------

  assign segment = segment_t'(seg_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_3 <= '0;
    end else begin
      tag_3 <= tag_2;
    end
  end

  // The cut of the pass is picked here, a stage ahead of the bounds, which
  // keeps the wide fanout of the tag's pass bit out of the bound adders.
  always_ff @(posedge clk) begin
    if (tag_2.valid) begin
      inner_index_3 <= segment.inner_index;
      outer_index_3 <= segment.outer_index;
      slope_phi_3   <= $signed({1'b0, segment.outer_phi}) - $signed({1'b0, segment.inner_phi});
      slope_z_3     <= $signed({1'b0, segment.outer_z}) - $signed({1'b0, segment.inner_z});
      if (tag_2.pass) begin
        cut_3 <= cut_234;
      end else begin
        cut_3 <= cut_345;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bounds
  // ---------------------------------------------------------------------------

  // The streamed slope is widened by the cut once, so that each lane needs
  // only two compares per coordinate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_4 <= '0;
    end else begin
      tag_4 <= tag_3;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_3.valid) begin
      inner_index_4 <= inner_index_3;
      outer_index_4 <= outer_index_3;
      slope_phi_4   <= slope_phi_3;
      slope_z_4     <= slope_z_3;
      low_phi_4     <= 14'(slope_phi_3) - $signed({2'b00, cut_3.phi});
      high_phi_4    <= 14'(slope_phi_3) + $signed({2'b00, cut_3.phi});
      low_z_4       <= 14'(slope_z_3) - $signed({2'b00, cut_3.z});
      high_z_4      <= 14'(slope_z_3) + $signed({2'b00, cut_3.z});
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_match[i] = tag_4.valid && !tag_4.load && lane_valid[i]
                    && (lane_outer_index[i] == inner_index_4)
                    && (14'(lane_slope_phi[i]) >= low_phi_4)
                    && (14'(lane_slope_phi[i]) <= high_phi_4)
                    && (14'(lane_slope_z[i]) >= low_z_4)
                    && (14'(lane_slope_z[i]) <= high_z_4);
      lane_full[i]  = (lane_count[i] == 3'(NEIGHBOURS));
    end
    overflow = |(lane_match & lane_full);
  end

  // A lane may be loaded in the very cycle in which the writer reads its list
  // for the group before. The writer samples ahead of the edge, so it still
  // sees the old list.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_count <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (tag_4.valid && tag_4.load && tag_4.lane == LANE_BITS'(i)) begin
          lane_valid[i] <= 1'b1;
          lane_count[i] <= '0;
        end else if (tag_4.valid && tag_4.load && tag_4.first) begin
          lane_valid[i] <= 1'b0;
        end else if (lane_match[i] && !lane_full[i]) begin
          lane_count[i] <= lane_count[i] + 3'd1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_store
    always_ff @(posedge clk) begin
      if (tag_4.valid && tag_4.load && tag_4.lane == LANE_BITS'(lane)) begin
        lane_outer_index[lane] <= outer_index_4;
        lane_slope_phi[lane]   <= slope_phi_4;
        lane_slope_z[lane]     <= slope_z_4;
      end else if (lane_match[lane] && !lane_full[lane]) begin
        lane_kept[lane][lane_count[lane][1:0]] <= tag_4.address;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour table writes
  // ---------------------------------------------------------------------------

  // Places past the count still hold addresses of an earlier group. They are
  // masked here instead of being cleared at every load. The lane is picked
  // by a one-hot select that steps with writer_index, which keeps the index
  // fanout off the neighbour data.
  always_comb begin
    writer_entry = '0;
    writer_count = '0;
    for (int i = 0; i < LANES; i++) begin
      writer_entry = writer_entry | (lane_kept[i] & {$bits(writer_entry){writer_select[i]}});
      writer_count = writer_count | (lane_count[i] & {3{writer_select[i]}});
    end
    for (int n = 0; n < NEIGHBOURS; n++) begin
      if (3'(n) >= writer_count) begin
        writer_entry[n] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_index  <= '0;
      writer_select <= '0;
      writer_base   <= '0;
      writer_size   <= '0;
      nbr_write     <= 1'b0;
      nbr_slot      <= 1'b0;
      nbr_address   <= '0;
      nbr_data      <= '0;
    end else begin
      nbr_write   <= writer_active;
      nbr_slot    <= writer_active & event_held.slot;
      nbr_address <= writer_active ? writer_base + 8'(writer_index) : 8'd0;
      nbr_data    <= writer_active ? writer_entry : 32'd0;

      if (tag_4.valid && tag_4.group_end) begin
        writer_active <= 1'b1;
        writer_index  <= '0;
        writer_select <= LANES'(1);
        writer_base   <= tag_4.group_base;
        writer_size   <= tag_4.group_size;
      end else if (writer_active) begin
        writer_index  <= writer_index + LANE_BITS'(1);
        writer_select <= {writer_select[LANES-2:0], 1'b0};
        if (SIZE_BITS'(writer_index) == writer_size - SIZE_BITS'(1)) begin
          writer_active <= 1'b0;
        end
      end
    end
  end

endmodule
