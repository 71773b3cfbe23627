// =============================================================================
// angle_cut_array_tb.sv : unit testbench for the angle-cut array
// =============================================================================

module angle_cut_array_tb;
  import gemfish_pkg::*;

  parameter int LANES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] cycle = 16'hFF80;
  config_t     config_set0 = CONFIG_DEFAULT;
  config_t     config_set1 = CONFIG_DEFAULT;
  logic        event_valid = 1'b0;
  logic        event_ready;
  event_t      event_in = '0;
  logic        event_out_valid;
  logic        event_out_ready = 1'b0;
  event_t      event_out;
  logic        seg_read;
  logic        seg_slot;
  logic [7:0]  seg_address;
  logic [63:0] seg_data;
  logic        nbr_write;
  logic        nbr_slot;
  logic [7:0]  nbr_address;
  logic [31:0] nbr_data;

  angle_cut_array #(.LANES(LANES)) dut (.*);

  always #3.57 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Segment stores and neighbour tables
  // ---------------------------------------------------------------------------

  logic [63:0] seg_store [2][256];
  logic [31:0] nbr_table [2][256];
  int          nbr_writes [2][256];
  logic [63:0] read_stage;
  logic        read_pending = 1'b0;
  int          idle_faults = 0;
  int          busy_reads = 0;

  // Read data two cycles after the request
  always @(posedge clk) begin
    read_pending <= seg_read;
    if (seg_read) begin
      read_stage <= seg_store[seg_slot][seg_address];
      busy_reads++;
    end
    if (read_pending) begin
      seg_data <= read_stage;
    end
    if (nbr_write) begin
      nbr_table[nbr_slot][nbr_address] <= nbr_data;
      nbr_writes[nbr_slot][nbr_address]++;
    end
    if (rst_n && !seg_read && (seg_slot !== 1'b0 || seg_address !== 8'd0)) begin
      idle_faults++;
    end
    if (rst_n && !nbr_write && (nbr_slot !== 1'b0 || nbr_address !== 8'd0 || nbr_data !== 32'd0)) begin
      idle_faults++;
    end
  end

  // ---------------------------------------------------------------------------
  // Event contents
  // ---------------------------------------------------------------------------

  int segments [3];

  function automatic logic [63:0] make_segment(input int pair, input int inner_index,
                                               input int outer_index, input int inner_phi,
                                               input int inner_z, input int outer_phi,
                                               input int outer_z);
    segment_t word;
    word.pair        = 2'(pair);
    word.inner_index = 7'(inner_index);
    word.outer_index = 7'(outer_index);
    word.inner_phi   = 12'(inner_phi);
    word.inner_z     = 12'(inner_z);
    word.outer_phi   = 12'(outer_phi);
    word.outer_z     = 12'(outer_z);
    return 64'(word);
  endfunction

  function automatic int clamp_code(input int value);
    if (value < 0) return 0;
    if (value > 4095) return 4095;
    return value;
  endfunction

  function automatic int base_of(input int pair);
    case (pair)
      0:       return SEG_BASE_23;
      1:       return SEG_BASE_34;
      default: return SEG_BASE_45;
    endcase
  endfunction

  function automatic int size_of(input int pair);
    case (pair)
      0:       return SEG_SIZE_23;
      1:       return SEG_SIZE_34;
      default: return SEG_SIZE_45;
    endcase
  endfunction

  // Hits of layers 2 to 5 with straight tracks, segments from the default
  // windows in a random order, as the full-occupancy event gives them
  task automatic fill_detector(input int slot, input int hits, input int tracks);
    int phi [4][128];
    int z [4][128];
    for (int a = 0; a < 256; a++) begin
      seg_store[slot][a] = {$urandom(), $urandom()};
    end
    for (int layer = 0; layer < 4; layer++) begin
      for (int i = 0; i < hits; i++) begin
        phi[layer][i] = $urandom_range(4095);
        z[layer][i]   = $urandom_range(4095);
      end
    end
    for (int t = 0; t < tracks; t++) begin
      int phi0;
      int z0;
      int phi_slope;
      int z_slope;
      phi0      = $urandom_range(200, 3895);
      z0        = $urandom_range(200, 3895);
      phi_slope = $urandom_range(40) - 20;
      z_slope   = $urandom_range(80) - 40;
      for (int layer = 0; layer < 4; layer++) begin
        int i;
        i = $urandom_range(hits - 1);
        phi[layer][i] = clamp_code(phi0 + phi_slope * (layer + 2) + $urandom_range(4) - 2);
        z[layer][i]   = clamp_code(z0 + z_slope * (layer + 2) + $urandom_range(4) - 2);
      end
    end
    for (int pair = 0; pair < 3; pair++) begin
      int count;
      count = 0;
      for (int a = 0; a < hits; a++) begin
        for (int b = 0; b < hits; b++) begin
          int dphi;
          int dz;
          dphi = phi[pair + 1][b] - phi[pair][a];
          dz   = z[pair + 1][b] - z[pair][a];
          if (dphi <= 32 && dphi >= -32 && dz <= 64 && dz >= -64 && count < size_of(pair)) begin
            seg_store[slot][base_of(pair) + count] =
              make_segment(pair, a, b, phi[pair][a], z[pair][a], phi[pair + 1][b], z[pair + 1][b]);
            count++;
          end
        end
      end
      segments[pair] = count;
    end
    // Shuffle within each region so that segment order is not hit order
    for (int pair = 0; pair < 3; pair++) begin
      for (int k = segments[pair] - 1; k > 0; k--) begin
        int          j;
        logic [63:0] swap;
        j    = $urandom_range(k);
        swap = seg_store[slot][base_of(pair) + k];
        seg_store[slot][base_of(pair) + k] = seg_store[slot][base_of(pair) + j];
        seg_store[slot][base_of(pair) + j] = swap;
      end
    end
  endtask

  // Few hit numbers and close slopes, so that many candidates meet and
  // lists overflow; extreme codes reach the ends of the slope range
  task automatic fill_dense(input int slot, input int count_23, input int count_34,
                            input int count_45, input int indices, input bit extreme);
    int counts [3];
    counts = '{count_23, count_34, count_45};
    for (int a = 0; a < 256; a++) begin
      seg_store[slot][a] = {$urandom(), $urandom()};
    end
    for (int pair = 0; pair < 3; pair++) begin
      for (int k = 0; k < counts[pair]; k++) begin
        int inner_phi;
        int inner_z;
        int outer_phi;
        int outer_z;
        if (extreme) begin
          inner_phi = $urandom_range(1) * 4095;
          inner_z   = $urandom_range(1) * 4095;
          outer_phi = $urandom_range(1) * 4095;
          outer_z   = $urandom_range(1) * 4095;
        end else begin
          inner_phi = $urandom_range(1000, 1100);
          inner_z   = $urandom_range(2000, 2200);
          outer_phi = inner_phi + $urandom_range(30);
          outer_z   = inner_z + $urandom_range(60);
        end
        seg_store[slot][base_of(pair) + k] =
          make_segment(pair, $urandom_range(indices - 1), $urandom_range(indices - 1),
                       inner_phi, inner_z, outer_phi, outer_z);
      end
      segments[pair] = counts[pair];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference lists
  // ---------------------------------------------------------------------------

  logic [31:0] expected_entry [256];
  bit          expected_written [256];
  bit          expected_overflow;

  task automatic reference(input int slot, input limit_t cut_234, input limit_t cut_345);
    for (int a = 0; a < 256; a++) begin
      expected_entry[a]   = '0;
      expected_written[a] = 1'b0;
    end
    expected_overflow = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      int     x_pair;
      limit_t cut;
      x_pair = (pass == 0) ? 1 : 0;
      cut    = (pass == 0) ? cut_345 : cut_234;
      for (int i = 0; i < segments[x_pair]; i++) begin
        int       x_address;
        segment_t x;
        int       kept;
        x_address = base_of(x_pair) + i;
        x         = segment_t'(seg_store[slot][x_address]);
        kept      = 0;
        expected_written[x_address] = 1'b1;
        for (int j = 0; j < segments[x_pair + 1]; j++) begin
          int       y_address;
          segment_t y;
          int       dphi;
          int       dz;
          y_address = base_of(x_pair + 1) + j;
          y         = segment_t'(seg_store[slot][y_address]);
          dphi = (int'(y.outer_phi) - int'(y.inner_phi)) - (int'(x.outer_phi) - int'(x.inner_phi));
          dz   = (int'(y.outer_z) - int'(y.inner_z)) - (int'(x.outer_z) - int'(x.inner_z));
          if (y.inner_index == x.outer_index && dphi <= int'(cut.phi) && -dphi <= int'(cut.phi) &&
              dz <= int'(cut.z) && -dz <= int'(cut.z)) begin
            if (kept < 4) begin
              expected_entry[x_address][8*kept +: 8] = 8'(y_address);
            end else begin
              expected_overflow = 1'b1;
            end
            kept++;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event runs
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int last_cycles;
  int overflow_events = 0;
  int total_neighbours;

  function automatic limit_t random_limit(input int largest);
    limit_t limit;
    limit.phi = 12'($urandom_range(largest));
    limit.z   = 12'($urandom_range(largest));
    return limit;
  endfunction

  // late: 0 on time (a dense event may still reach the deadline), 1 already
  // past the deadline, 2 reaching it mid-event,
  // 3 on time but long enough that the deadline may stop it
  task automatic run_event(input string label, input int slot, input int late, input int hold_cycles);
    event_t sent;
    limit_t cut_234;
    limit_t cut_345;
    int     count;
    int     mistakes;

    sent             = '0;
    sent.slot        = 1'(slot);
    sent.config_set  = 1'($urandom_range(1));
    sent.number      = 16'($urandom());
    sent.flags       = 7'($urandom());
    sent.pixels      = 10'($urandom());
    sent.segments_23 = 7'(segments[0]);
    sent.segments_34 = 7'(segments[1]);
    sent.segments_45 = 7'(segments[2]);
    sent.sweeps      = 2'($urandom());
    sent.windows     = 5'($urandom());
    case (late)
      1:       sent.stamp = 16'(cycle - 16'd1200);
      2:       sent.stamp = 16'(cycle - 16'd1000);
      default: sent.stamp = cycle;
    endcase
    sent.flags.truncated = (late == 3) ? 1'b0 : sent.flags.truncated;

    cut_234 = sent.config_set ? config_set1.cut_234 : config_set0.cut_234;
    cut_345 = sent.config_set ? config_set1.cut_345 : config_set0.cut_345;
    reference(slot, cut_234, cut_345);
    for (int a = 0; a < 256; a++) begin
      nbr_writes[0][a] = 0;
      nbr_writes[1][a] = 0;
      nbr_table[slot][a] = 32'hDEAD_BEEF;
    end

    @(negedge clk);
    busy_reads  = 0;
    event_in    = sent;
    event_valid = 1'b1;
    do @(posedge clk); while (!event_ready);
    @(negedge clk);
    event_valid = 1'b0;
    event_in    = '0;

    // Configuration may change once the event is taken
    config_set0.cut_234 = random_limit(20);
    config_set1.cut_345 = random_limit(20);

    count = 0;
    while (!event_out_valid) begin
      @(negedge clk);
      count++;
      if (count > 5000) begin
        $display("MISMATCH %s: no output event", label);
        errors++;
        return;
      end
    end
    last_cycles = count;

    repeat (hold_cycles) @(negedge clk);

    checks++;
    mistakes = 0;
    if ((late == 0 || late == 3) && event_out.angle_stopped) begin
      $display("INFO %s: stopped by the deadline after %0d cycles", label, last_cycles);
      if (last_cycles < DEADLINE_ANGLE) begin
        $display("MISMATCH %s: stopped before the deadline", label);
        mistakes++;
      end
    end
    if (late == 1 && busy_reads != 0) begin
      $display("MISMATCH %s: %0d reads for an event past its deadline", label, busy_reads);
      mistakes++;
    end
    if (late == 1 || late == 2 || event_out.angle_stopped) begin
      if (!event_out.flags.truncated || !event_out.angle_stopped || event_out.segments_23 !== sent.segments_23) begin
        $display("MISMATCH %s: late event flags %b stopped %b segments_23 %0d", label, event_out.flags,
                 event_out.angle_stopped, event_out.segments_23);
        mistakes++;
      end
    end else begin
      for (int a = 0; a < 256; a++) begin
        if (expected_written[a] && (nbr_writes[slot][a] != 1 || nbr_table[slot][a] !== expected_entry[a])) begin
          if (mistakes < 5) begin
            $display("MISMATCH %s: entry %0d written %0d times, %h expected %h", label, a,
                     nbr_writes[slot][a], nbr_table[slot][a], expected_entry[a]);
          end
          mistakes++;
        end
        if (!expected_written[a] && nbr_writes[slot][a] != 0) begin
          if (mistakes < 5) begin
            $display("MISMATCH %s: entry %0d written, no such segment", label, a);
          end
          mistakes++;
        end
        if (nbr_writes[1 - slot][a] != 0) begin
          if (mistakes < 5) begin
            $display("MISMATCH %s: write to the other slot at %0d", label, a);
          end
          mistakes++;
        end
      end
      if (event_out.flags.neighbour_overflow !== (sent.flags.neighbour_overflow | expected_overflow) ||
          event_out.flags.truncated !== sent.flags.truncated ||
          event_out.segments_23 !== sent.segments_23) begin
        $display("MISMATCH %s: flags %b, overflow expected %b", label, event_out.flags, expected_overflow);
        mistakes++;
      end
      if (expected_overflow) begin
        overflow_events++;
      end
    end
    if (event_out.number !== sent.number || event_out.stamp !== sent.stamp ||
        event_out.slot !== sent.slot || event_out.config_set !== sent.config_set ||
        event_out.segments_34 !== sent.segments_34 || event_out.segments_45 !== sent.segments_45 ||
        event_out.pixels !== sent.pixels || event_out.windows !== sent.windows ||
        event_out.sweeps !== sent.sweeps ||
        (event_out.flags & 7'b1110101) !== (sent.flags & 7'b1110101)) begin
      $display("MISMATCH %s: descriptor fields changed", label);
      mistakes++;
    end
    if (mistakes != 0) begin
      errors++;
    end

    total_neighbours = 0;
    for (int a = 0; a < 256; a++) begin
      for (int n = 0; n < 4; n++) begin
        if (expected_written[a] && expected_entry[a][8*n +: 8] != 8'd0) total_neighbours++;
      end
    end

    event_out_ready = 1'b1;
    @(negedge clk);
    event_out_ready = 1'b0;
    if (event_out_valid) begin
      $display("MISMATCH %s: event_out_valid held after the transfer", label);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  int worst;

  initial begin
    void'($urandom(7070 + LANES));
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 256; a++) begin
        seg_store[s][a] = '0;
        nbr_table[s][a] = '0;
      end
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Full-occupancy event: 128 hits a layer, 16 tracks, default cuts
    config_set0 = CONFIG_DEFAULT;
    config_set1 = CONFIG_DEFAULT;
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      fill_detector(i % 2, 128, 16);
      run_event($sformatf("full occupancy %0d", i), i % 2, 0, 0);
      $display("INFO full occupancy %0d: segments %0d/%0d/%0d, neighbours %0d, %0d cycles", i,
               segments[0], segments[1], segments[2], total_neighbours, last_cycles);
      if (last_cycles > worst) worst = last_cycles;
    end
    $display("FIGURE angle_cut_cycles_full_occupancy_worst %0d (LANES %0d)", worst, LANES);

    // Small and empty regions, including groups that end faster than the
    // writer empties the group before
    config_set0.cut_234 = '{phi: 12'd8, z: 12'd12};
    config_set0.cut_345 = '{phi: 12'd8, z: 12'd12};
    config_set1 = config_set0;
    for (int c23 = 0; c23 < 3; c23++) begin
      for (int c34 = 0; c34 < 4; c34++) begin
        for (int c45 = 0; c45 < 3; c45++) begin
          int sizes [4];
          sizes = '{0, 1, LANES + 1, 2 * LANES + 3};
          fill_dense(c34 % 2, sizes[c23], sizes[c34], sizes[c45] > 2 ? 2 : sizes[c45], 4, 1'b0);
          run_event($sformatf("sizes %0d/%0d/%0d", segments[0], segments[1], segments[2]),
                    c34 % 2, 0, c45);
        end
      end
    end

    // Dense lists with overflow, random configuration sets
    for (int i = 0; i < 60; i++) begin
      config_set0.cut_234 = random_limit(20);
      config_set0.cut_345 = random_limit(20);
      config_set1.cut_234 = random_limit(20);
      config_set1.cut_345 = random_limit(20);
      fill_dense(i % 2, $urandom_range(SEG_SIZE_23), $urandom_range(SEG_SIZE_34),
                 $urandom_range(SEG_SIZE_45), $urandom_range(1, 12), 1'b0);
      run_event($sformatf("dense %0d", i), i % 2, 0, $urandom_range(2));
    end
    if (overflow_events == 0) begin
      $display("MISMATCH no event overflowed a neighbour list");
      errors++;
    end

    // Full regions
    fill_dense(1, SEG_SIZE_23, SEG_SIZE_34, SEG_SIZE_45, 40, 1'b0);
    run_event("full regions", 1, 3, 0);
    $display("FIGURE angle_cut_cycles_full_regions %0d (LANES %0d)", last_cycles, LANES);

    // Ends of the slope range with the smallest and largest cuts
    for (int i = 0; i < 20; i++) begin
      int largest;
      largest = (i % 2 == 0) ? 0 : 4095;
      config_set0.cut_234 = '{phi: 12'(largest), z: 12'(4095 - largest)};
      config_set0.cut_345 = '{phi: 12'(4095 - largest), z: 12'(largest)};
      config_set1 = config_set0;
      fill_dense(i % 2, 20, 20, 20, 2, 1'b1);
      run_event($sformatf("extreme %0d", i), i % 2, 0, 0);
    end
    for (int i = 0; i < 20; i++) begin
      config_set0.cut_234 = random_limit(4095);
      config_set0.cut_345 = random_limit(4095);
      config_set1 = config_set0;
      fill_dense(i % 2, 30, 30, 30, 3, 1'b1);
      run_event($sformatf("extreme random cut %0d", i), i % 2, 0, 0);
    end

    // Deadlines
    config_set0 = CONFIG_DEFAULT;
    config_set1 = CONFIG_DEFAULT;
    fill_detector(0, 128, 16);
    run_event("late", 0, 1, 0);
    fill_dense(1, SEG_SIZE_23, SEG_SIZE_34, SEG_SIZE_45, 40, 1'b0);
    run_event("deadline mid-event", 1, 2, 1);
    fill_detector(0, 128, 16);
    run_event("after deadline", 0, 0, 0);

    // Reset in mid-event, then an event straight after release
    fill_detector(1, 128, 16);
    fork
      run_event("cut by reset", 1, 0, 0);
    join_none
    repeat (60) @(posedge clk);
    disable fork;
    @(negedge clk);
    event_valid     = 1'b0;
    event_out_ready = 1'b0;
    rst_n           = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (event_out_valid || !event_ready || seg_read || nbr_write) begin
      $display("MISMATCH reset: outputs not idle");
      errors++;
    end
    fill_detector(0, 128, 16);
    run_event("after reset", 0, 0, 0);

    if (idle_faults != 0) begin
      $display("MISMATCH memory request fields not zero while idle in %0d cycles", idle_faults);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS angle_cut_array_tb (LANES %0d): %0d events checked, %0d with overflow", LANES,
               checks, overflow_events);
    end else begin
      $display("FAIL angle_cut_array_tb (LANES %0d): %0d mismatches in %0d events", LANES, errors,
               checks);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL angle_cut_array_tb: watchdog");
    $finish;
  end

endmodule
