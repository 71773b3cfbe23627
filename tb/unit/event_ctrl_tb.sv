// =============================================================================
// event_ctrl_tb.sv : unit testbench for event control
// =============================================================================

module event_ctrl_tb;
  import gemfish_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [15:0]      cycle;
  logic             open_valid = 1'b0;
  logic             open_slot = 1'b0;
  logic             hit_release = 1'b0;
  logic             hit_release_slot = 1'b0;
  logic             seg_claim = 1'b0;
  logic             seg_claim_slot = 1'b0;
  logic             seg_release = 1'b0;
  logic             seg_release_slot = 1'b0;
  logic             pixel_release = 1'b0;
  logic             pixel_release_slot = 1'b0;
  logic [1:0]       hit_slot_free;
  logic [1:0]       seg_slot_free;
  logic [1:0]       pixel_slot_free;
  logic             header_valid = 1'b0;
  logic             header_set = 1'b0;
  logic             done_valid = 1'b0;
  event_t           done_event = '0;
  logic [1:0]       set_in_use;
  logic             framing_error = 1'b0;
  logic [7:0][15:0] counters;

  event_ctrl dut (.*);

  always #3.57 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  int        errors = 0;
  int        checks = 0;
  int        expected_cycle;
  bit [1:0]  expected_hit_free;
  bit [1:0]  expected_seg_free;
  bit [1:0]  expected_pixel_free;
  int        expected_set_events [2];
  int        expected_counters [8];

  task automatic reset_model();
    expected_cycle      = 0;
    expected_hit_free   = 2'b11;
    expected_seg_free   = 2'b11;
    expected_pixel_free = 2'b11;
    expected_set_events = '{0, 0};
    for (int i = 0; i < 8; i++) begin
      expected_counters[i] = 0;
    end
  endtask

  function automatic void bump(int index);
    if (expected_counters[index] < 65535) begin
      expected_counters[index]++;
    end
  endfunction

  // Inputs as sampled at the edge
  task automatic step_model();
    bit [1:0] hit_free;
    bit [1:0] seg_free;
    bit [1:0] pixel_free;
    hit_free   = expected_hit_free;
    seg_free   = expected_seg_free;
    pixel_free = expected_pixel_free;
    if (hit_release) hit_free[hit_release_slot] = 1'b1;
    if (pixel_release) pixel_free[pixel_release_slot] = 1'b1;
    if (seg_release) seg_free[seg_release_slot] = 1'b1;
    if (open_valid) begin
      hit_free[open_slot]   = 1'b0;
      pixel_free[open_slot] = 1'b0;
    end
    if (seg_claim) seg_free[seg_claim_slot] = 1'b0;
    expected_hit_free   = hit_free;
    expected_seg_free   = seg_free;
    expected_pixel_free = pixel_free;

    if (header_valid) expected_set_events[header_set]++;
    if (done_valid) expected_set_events[done_event.config_set]--;

    if (done_valid) begin
      bump(0);
      if (done_event.flags.hit_overflow) bump(1);
      if (done_event.flags.pixel_overflow) bump(2);
      if (done_event.flags.segment_overflow) bump(3);
      if (done_event.flags.neighbour_overflow) bump(4);
      if (done_event.flags.window_overflow) bump(5);
      if (done_event.flags.truncated) bump(6);
    end
    if (framing_error) bump(7);
    expected_cycle = (expected_cycle + 1) % 65536;
  endtask

  task automatic compare(string label);
    checks++;
    if (cycle !== 16'(expected_cycle) || hit_slot_free !== expected_hit_free ||
        seg_slot_free !== expected_seg_free || pixel_slot_free !== expected_pixel_free) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH %s: cycle %0d/%0d free hit %b/%b seg %b/%b pixel %b/%b", label,
                 cycle, expected_cycle, hit_slot_free, expected_hit_free, seg_slot_free,
                 expected_seg_free, pixel_slot_free, expected_pixel_free);
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (set_in_use[k] !== (expected_set_events[k] != 0)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH %s: set_in_use[%0d] %b, events %0d", label, k, set_in_use[k],
                   expected_set_events[k]);
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (counters[i] !== 16'(expected_counters[i])) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH %s: counter %0d is %0d, expected %0d", label, i, counters[i],
                   expected_counters[i]);
        end
      end
    end
  endtask

  // Drive after the edge, step the model on the edge
  task automatic clock_cycle(string label);
    @(posedge clk);
    step_model();
    #1;
    compare(label);
  endtask

  task automatic idle_inputs();
    open_valid    = 1'b0;
    header_valid  = 1'b0;
    hit_release   = 1'b0;
    seg_claim     = 1'b0;
    seg_release   = 1'b0;
    pixel_release = 1'b0;
    done_valid    = 1'b0;
    framing_error = 1'b0;
  endtask

  // Legal traffic: claims only of free slots, releases only of owned ones
  task automatic random_legal_inputs();
    idle_inputs();
    open_slot          = 1'($urandom);
    header_set         = 1'($urandom);
    hit_release_slot   = 1'($urandom);
    seg_claim_slot     = 1'($urandom);
    seg_release_slot   = 1'($urandom);
    pixel_release_slot = 1'($urandom);
    open_valid    = ($urandom % 4 == 0) && hit_slot_free[open_slot] && pixel_slot_free[open_slot];
    header_valid  = open_valid;
    hit_release   = ($urandom % 4 == 0) && !hit_slot_free[hit_release_slot];
    seg_claim     = ($urandom % 4 == 0) && seg_slot_free[seg_claim_slot];
    seg_release   = ($urandom % 4 == 0) && !seg_slot_free[seg_release_slot] && !(seg_claim && seg_claim_slot == seg_release_slot);
    pixel_release = ($urandom % 4 == 0) && !pixel_slot_free[pixel_release_slot] && !(open_valid && open_slot == pixel_release_slot);
    if (open_valid && hit_release && hit_release_slot == open_slot) hit_release = 1'b0;
    done_valid    = ($urandom % 5 == 0) && (expected_set_events[0] + expected_set_events[1] > 0);
    done_event    = '0;
    if (done_valid) begin
      done_event.config_set = (expected_set_events[1] == 0) ? 1'b0 :
                              (expected_set_events[0] == 0) ? 1'b1 : 1'($urandom);
      done_event.flags      = 7'($urandom);
    end
    framing_error = ($urandom % 7 == 0);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  initial begin
    reset_model();
    repeat (3) @(posedge clk);
    #1;
    compare("reset");
    rst_n = 1'b1;
    @(negedge clk);

    // Random legal traffic
    for (int n = 0; n < 20000; n++) begin
      random_legal_inputs();
      clock_cycle("random");
    end
    idle_inputs();
    clock_cycle("idle");

    // Header and done of one set in one cycle leave it in use
    open_valid = 1'b1;
    open_slot = 1'b0;
    header_valid = 1'b1;
    header_set = 1'b1;
    clock_cycle("open set 1");
    idle_inputs();
    clock_cycle("open set 1");
    if (!set_in_use[1]) begin
      errors++;
      $display("MISMATCH set 1 not in use after open");
    end

    // Reset in mid-traffic, then an access in the first cycle after it
    @(negedge clk);
    framing_error = 1'b1;
    #1;
    rst_n = 1'b0;
    reset_model();
    #1;
    compare("reset asserted");
    @(posedge clk);
    #1;
    compare("in reset");
    @(negedge clk);
    rst_n = 1'b1;
    idle_inputs();
    open_valid = 1'b1;
    open_slot = 1'b1;
    header_valid = 1'b1;
    header_set = 1'b0;
    framing_error = 1'b1;
    clock_cycle("first cycle after reset");
    idle_inputs();
    clock_cycle("after reset");
    if (hit_slot_free !== 2'b01 || pixel_slot_free !== 2'b01 || set_in_use !== 2'b01 || counters[7] !== 16'd1) begin
      errors++;
      $display("MISMATCH first access after reset");
    end

    // Counters stop at 65,535
    framing_error = 1'b1;
    done_valid = 1'b1;
    done_event = '0;
    done_event.config_set = 1'b0;
    done_event.flags = 7'h7F;
    clock_cycle("saturation");
    done_valid = 1'b0;
    for (int n = 0; n < 65540; n++) begin
      clock_cycle("saturation");
    end
    idle_inputs();
    clock_cycle("saturation");
    if (counters[7] !== 16'hFFFF) begin
      errors++;
      $display("MISMATCH framing counter %0d after 65,541 pulses", counters[7]);
    end

    // Cycle counter wraps
    for (int n = 0; n < 70000; n++) begin
      clock_cycle("wrap");
    end

    $display("event_ctrl_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
