// =============================================================================
// roi_projector_tb.sv : unit testbench for the ROI projector
// =============================================================================

module roi_projector_tb;
  import gemfish_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [15:0]            cycle = 16'hFFC0;
  config_t                config_set0 = CONFIG_DEFAULT;
  config_t                config_set1 = CONFIG_DEFAULT;
  logic                   event_valid = 1'b0;
  logic                   event_ready;
  event_t                 event_in = '0;
  logic [SEG_SIZE_23-1:0] survivors = '0;
  logic                   event_out_valid;
  logic                   event_out_ready = 1'b0;
  event_t                 event_out;
  logic                   window_valid;
  logic [63:0]            window_word;
  logic                   seg_release;
  logic                   seg_release_slot;
  logic                   seg_read;
  logic                   seg_slot;
  logic [7:0]             seg_address;
  logic [63:0]            seg_data;

  roi_projector dut (.*);

  always #3.57 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Segment stores, read data two cycles after the request
  // ---------------------------------------------------------------------------

  logic [63:0] seg_store [2][256];
  logic [63:0] read_stage;
  logic        read_pending = 1'b0;
  int          idle_faults = 0;
  int          reads = 0;
  int          releases = 0;
  int          release_slot;
  int          words_seen = 0;
  logic [63:0] words [32];
  int          word_times [32];
  int          clock_count = 0;

  always @(posedge clk) begin
    read_pending <= seg_read;
    if (seg_read) begin
      read_stage <= seg_store[seg_slot][seg_address];
      reads++;
    end
    if (read_pending) begin
      seg_data <= read_stage;
    end
    if (rst_n && !seg_read && (seg_slot !== 1'b0 || seg_address !== 8'd0)) begin
      idle_faults++;
    end
    if (seg_release) begin
      releases++;
      release_slot = int'(seg_release_slot);
    end
    if (window_valid) begin
      if (words_seen < 32) begin
        words[words_seen]      = window_word;
        word_times[words_seen] = clock_count;
      end
      words_seen++;
    end
    clock_count++;
  end

  // ---------------------------------------------------------------------------
  // Reference windows
  // ---------------------------------------------------------------------------

  logic [63:0] expected_words [16];
  int          expected_windows;
  bit          expected_overflow;

  function automatic int clamp_code(input int value);
    if (value < 0) return 0;
    if (value > 4095) return 4095;
    return value;
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  task automatic reference(input int slot, input int segments_23, input logic [SEG_SIZE_23-1:0] chains,
                           input limit_t tolerance);
    expected_windows  = 0;
    expected_overflow = 1'b0;
    for (int a = 0; a < segments_23; a++) begin
      if (chains[a]) begin
        if (expected_windows == 16) begin
          expected_overflow = 1'b1;
        end else begin
          segment_t s;
          int       p2;
          int       z2;
          int       p3;
          int       z3;
          int       p1;
          int       z1;
          int       p0;
          int       z0;
          s  = segment_t'(seg_store[slot][SEG_BASE_23 + a]);
          p2 = int'(s.inner_phi);
          z2 = int'(s.inner_z);
          p3 = int'(s.outer_phi);
          z3 = int'(s.outer_z);
          p1 = 2 * p2 - p3;
          z1 = 2 * z2 - z3;
          p0 = 3 * p2 - 2 * p3;
          z0 = 3 * z2 - 2 * z3;
          expected_words[expected_windows] = {
            RES_WINDOW, 4'(expected_windows), 8'd0,
            12'(clamp_code(minimum(p0, p1) - int'(tolerance.phi))),
            12'(clamp_code(maximum(p0, p1) + int'(tolerance.phi))),
            12'(clamp_code(minimum(z0, z1) - int'(tolerance.z))),
            12'(clamp_code(maximum(z0, z1) + int'(tolerance.z)))
          };
          expected_windows++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event contents
  // ---------------------------------------------------------------------------

  // Near tracks and the full code range, so that windows clamp at both ends
  task automatic fill_store(input int slot, input bit extreme);
    for (int a = 0; a < 256; a++) begin
      segment_t s;
      s = segment_t'({$urandom(), $urandom()});
      s.pair = 2'd0;
      if (extreme) begin
        s.inner_phi = 12'($urandom_range(3) == 0 ? 0 : ($urandom_range(1) * 4095));
        s.outer_phi = 12'($urandom_range(4095));
        s.inner_z   = 12'($urandom_range(1) * 4095);
        s.outer_z   = 12'($urandom_range(3) == 0 ? 4095 : $urandom_range(4095));
      end else begin
        s.inner_phi = 12'($urandom_range(100, 3995));
        s.outer_phi = 12'(int'(s.inner_phi) + $urandom_range(40) - 20);
        s.inner_z   = 12'($urandom_range(100, 3995));
        s.outer_z   = 12'(int'(s.inner_z) + $urandom_range(80) - 40);
      end
      seg_store[slot][a] = 64'(s);
    end
  endtask

  function automatic logic [SEG_SIZE_23-1:0] random_chains(input int density);
    logic [SEG_SIZE_23-1:0] chains;
    for (int a = 0; a < SEG_SIZE_23; a++) begin
      chains[a] = ($urandom_range(99) < density);
    end
    return chains;
  endfunction

  // ---------------------------------------------------------------------------
  // Event runs
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int last_cycles;
  int overflow_events = 0;

  // late: 0 on time, 1 already past the deadline
  task automatic run_event(input string label, input int slot, input int segments_23,
                           input logic [SEG_SIZE_23-1:0] chains, input int late,
                           input int hold_cycles);
    event_t sent;
    limit_t tolerance;
    int     count;
    int     mistakes;

    sent             = '0;
    sent.slot        = 1'(slot);
    sent.config_set  = 1'($urandom_range(1));
    sent.number      = 16'($urandom());
    sent.stamp       = (late != 0) ? 16'(cycle - 16'd1500) : cycle;
    sent.flags       = 7'($urandom()) & 7'b1111001;
    sent.pixels      = 10'($urandom());
    sent.segments_23 = 7'(segments_23);
    sent.segments_34 = 7'($urandom());
    sent.segments_45 = 7'($urandom());
    sent.sweeps      = 2'($urandom());
    sent.windows     = 5'($urandom());

    tolerance = sent.config_set ? config_set1.tolerance : config_set0.tolerance;
    reference(slot, segments_23, chains, tolerance);

    @(negedge clk);
    reads      = 0;
    releases   = 0;
    words_seen = 0;
    event_in   = sent;
    survivors  = chains;
    event_valid = 1'b1;
    do @(posedge clk); while (!event_ready);
    @(negedge clk);
    event_valid = 1'b0;
    event_in    = '0;
    survivors   = ~chains;
    config_set0.tolerance = '{phi: 12'($urandom()), z: 12'($urandom())};
    config_set1.tolerance = '{phi: 12'($urandom()), z: 12'($urandom())};

    count = 0;
    while (!event_out_valid) begin
      @(negedge clk);
      count++;
      if (count > 2000) begin
        $display("MISMATCH %s: no output event", label);
        errors++;
        return;
      end
    end
    last_cycles = count;

    repeat (hold_cycles) @(negedge clk);

    checks++;
    mistakes = 0;
    if (words_seen != 0) begin
      $display("MISMATCH %s: window words before the filter took the event", label);
      mistakes++;
    end
    if (late != 0) begin
      if (!event_out.flags.truncated || event_out.windows !== 5'd0 || reads != 0) begin
        $display("MISMATCH %s: late event flags %b windows %0d reads %0d", label, event_out.flags,
                 event_out.windows, reads);
        mistakes++;
      end
      expected_windows = 0;
    end else begin
      if (event_out.windows !== 5'(expected_windows) ||
          event_out.flags.window_overflow !== expected_overflow ||
          event_out.flags.truncated !== 1'b0) begin
        $display("MISMATCH %s: windows %0d/%0d flags %b overflow expected %b", label,
                 event_out.windows, expected_windows, event_out.flags, expected_overflow);
        mistakes++;
      end
      if (reads != expected_windows) begin
        $display("MISMATCH %s: %0d segment reads for %0d windows", label, reads, expected_windows);
        mistakes++;
      end
    end
    if (event_out.number !== sent.number || event_out.stamp !== sent.stamp ||
        event_out.slot !== sent.slot || event_out.config_set !== sent.config_set ||
        event_out.segments_23 !== sent.segments_23 || event_out.pixels !== sent.pixels ||
        event_out.sweeps !== sent.sweeps ||
        (event_out.flags & 7'b1111001) !== sent.flags) begin
      $display("MISMATCH %s: descriptor fields changed", label);
      mistakes++;
    end

    // Window words on consecutive cycles once the event is taken
    event_out_ready = 1'b1;
    @(negedge clk);
    event_out_ready = 1'b0;
    repeat (24) @(negedge clk);
    if (releases != 1 || release_slot != slot) begin
      $display("MISMATCH %s: %0d segment releases, slot %0d", label, releases, release_slot);
      mistakes++;
    end
    for (int w = 1; w < words_seen && w < 32; w++) begin
      if (word_times[w] != word_times[0] + w) begin
        $display("MISMATCH %s: window word %0d not on the next cycle", label, w);
        mistakes++;
      end
    end
    if (words_seen != expected_windows) begin
      $display("MISMATCH %s: %0d window words, expected %0d", label, words_seen, expected_windows);
      mistakes++;
    end else begin
      for (int w = 0; w < expected_windows; w++) begin
        if (words[w] !== expected_words[w]) begin
          if (mistakes < 5) begin
            $display("MISMATCH %s: window %0d is %h, expected %h", label, w, words[w], expected_words[w]);
          end
          mistakes++;
        end
      end
    end
    if (expected_overflow) begin
      overflow_events++;
    end
    if (mistakes != 0) begin
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  initial begin
    void'($urandom(31337));
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 256; a++) begin
        seg_store[s][a] = '0;
      end
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Reference load: about 25 pair 2-3 segments, 16 of them chains
    config_set0 = CONFIG_DEFAULT;
    config_set1 = CONFIG_DEFAULT;
    begin
      logic [SEG_SIZE_23-1:0] chains;
      chains = '0;
      for (int k = 0; k < 16; k++) begin
        chains[$urandom_range(24)] = 1'b1;
      end
      fill_store(0, 1'b0);
      run_event("realistic", 0, 25, chains, 0, 0);
      $display("FIGURE roi_projector_cycles_25 %0d", last_cycles);
    end

    // No chains, one chain, exactly 16 and 17, chains beyond segments_23
    fill_store(1, 1'b0);
    run_event("no chains", 1, 40, '0, 0, 0);
    run_event("no segments", 1, 0, '1, 0, 1);
    run_event("one chain", 1, 10, SEG_SIZE_23'(1) << 9, 0, 0);
    run_event("sixteen", 1, SEG_SIZE_23, SEG_SIZE_23'(16'hFFFF) << 70, 0, 0);
    run_event("seventeen", 1, SEG_SIZE_23, SEG_SIZE_23'(17'h1FFFF) << 69, 0, 2);
    run_event("all chains", 1, SEG_SIZE_23, '1, 0, 0);
    $display("FIGURE roi_projector_cycles_all_chains %0d", last_cycles);
    run_event("chains past the count", 1, 20, '1 << 20, 0, 0);

    // Random events, near tracks and the ends of the code range
    for (int i = 0; i < 300; i++) begin
      config_set0.tolerance = '{phi: 12'($urandom_range(4095)), z: 12'($urandom_range(4095))};
      config_set1.tolerance = '{phi: 12'($urandom_range(64)), z: 12'($urandom_range(64))};
      fill_store(i % 2, (i % 3) == 0);
      run_event($sformatf("random %0d", i), i % 2, $urandom_range(SEG_SIZE_23),
                random_chains($urandom_range(40)), 0, $urandom_range(2));
    end
    if (overflow_events < 2) begin
      $display("MISMATCH too few events with window overflow (%0d)", overflow_events);
      errors++;
    end

    // Past the deadline at arrival
    run_event("late", 0, SEG_SIZE_23, '1, 1, 0);
    fill_store(0, 1'b0);
    run_event("after late", 0, 30, random_chains(30), 0, 0);

    // Reset in mid-event, then an event straight after release
    fork
      run_event("cut by reset", 1, SEG_SIZE_23, '1, 0, 0);
    join_none
    repeat (12) @(posedge clk);
    disable fork;
    @(negedge clk);
    event_valid     = 1'b0;
    event_out_ready = 1'b0;
    rst_n           = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (event_out_valid || !event_ready || seg_read || window_valid || seg_release) begin
      $display("MISMATCH reset: outputs not idle");
      errors++;
    end
    run_event("after reset", 0, 30, random_chains(30), 0, 0);

    if (idle_faults != 0) begin
      $display("MISMATCH segment request fields not zero while idle in %0d cycles", idle_faults);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS roi_projector_tb: %0d events checked, %0d with overflow", checks, overflow_events);
    end else begin
      $display("FAIL roi_projector_tb: %0d mismatches in %0d events", errors, checks);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL roi_projector_tb: watchdog");
    $finish;
  end

endmodule
