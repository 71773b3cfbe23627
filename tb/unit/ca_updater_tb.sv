// =============================================================================
// ca_updater_tb.sv : unit testbench for the CA updater
// =============================================================================

module ca_updater_tb;
  import gemfish_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [15:0]            cycle = 16'hFE00;
  logic                   event_valid = 1'b0;
  logic                   event_ready;
  event_t                 event_in = '0;
  logic                   event_out_valid;
  logic                   event_out_ready = 1'b0;
  event_t                 event_out;
  logic [SEG_SIZE_23-1:0] survivors;
  logic                   nbr_read;
  logic                   nbr_slot;
  logic [7:0]             nbr_address;
  logic [31:0]            nbr_data;

  ca_updater dut (.*);

  always #3.57 clk = ~clk;

  // Free-running cycle count, started near the wrap
  always @(posedge clk) begin
    cycle <= cycle + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Neighbour tables, read data two cycles after the request
  // ---------------------------------------------------------------------------

  logic [31:0] nbr_table [2][256];
  logic [31:0] read_stage;
  logic        read_pending = 1'b0;
  int          idle_faults = 0;
  int          reads = 0;

  always @(posedge clk) begin
    read_pending <= nbr_read;
    if (nbr_read) begin
      read_stage <= nbr_table[nbr_slot][nbr_address];
      reads++;
    end
    if (read_pending) begin
      nbr_data <= read_stage;
    end
    if (rst_n && !nbr_read && (nbr_slot !== 1'b0 || nbr_address !== 8'd0)) begin
      idle_faults++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference sweeps
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  // States as integers 0 to 2, independent of the thermometer code
  function automatic void reference(input int slot, input int segments_34, input int segments_23,
                                    output bit [SEG_SIZE_23-1:0] expected_survivors,
                                    output int expected_sweeps);
    int  state [256];
    bit  changed;
    int  order [$];
    for (int a = 0; a < 256; a++) begin
      state[a] = 0;
    end
    for (int i = 0; i < segments_34; i++) begin
      order.push_back(SEG_BASE_34 + i);
    end
    for (int i = 0; i < segments_23; i++) begin
      order.push_back(i);
    end
    expected_sweeps = 0;
    do begin
      changed = 1'b0;
      expected_sweeps++;
      foreach (order[k]) begin
        int  a;
        int  largest;
        int  next;
        bit  any;
        a       = order[k];
        largest = 0;
        any     = 1'b0;
        for (int n = 0; n < 4; n++) begin
          int neighbour;
          neighbour = int'(nbr_table[slot][a][8*n +: 8]);
          if (neighbour != 0) begin
            any = 1'b1;
            if (state[neighbour] > largest) largest = state[neighbour];
          end
        end
        next = any ? ((largest + 1 > 2) ? 2 : largest + 1) : 0;
        if (next != state[a]) changed = 1'b1;
        state[a] = next;
      end
    end while (changed && expected_sweeps < 3);
    for (int a = 0; a < SEG_SIZE_23; a++) begin
      expected_survivors[a] = (state[a] == 2);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Neighbour entry rule
  // ---------------------------------------------------------------------------

  // Names allowed by the pair of the address read, 0 in any place
  function automatic bit entry_allowed(input logic [7:0] address, input logic [31:0] entry);
    int first;
    int last;
    if ($isunknown({address, entry})) return 1'b0;
    if (int'(address) < SEG_BASE_34) begin
      first = SEG_BASE_34;
      last  = SEG_BASE_45 - 1;
    end else if (int'(address) < SEG_BASE_45) begin
      first = SEG_BASE_45;
      last  = SEG_BASE_45 + SEG_SIZE_45 - 1;
    end else begin
      return entry == '0;
    end
    for (int n = 0; n < 4; n++) begin
      int name;
      name = int'(entry[8*n +: 8]);
      if (name != 0 && (name < first || name > last)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Request fields two cycles back, cleared by reset as the updater's are
  logic [1:0] rule_read;
  logic [1:0] rule_slot;
  logic [7:0] rule_address [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_read <= '0;
    end else begin
      rule_read <= {rule_read[0], nbr_read};
    end
  end

  always @(posedge clk) begin
    rule_slot       <= {rule_slot[0], nbr_slot};
    rule_address[0] <= nbr_address;
    rule_address[1] <= rule_address[0];
  end

  // Only the entry of the directed break may fail, and it is counted
  bit   break_armed   = 1'b0;
  logic break_slot    = 1'b0;
  int   break_address = 0;
  int   break_firings = 0;

  always @(posedge clk) begin
    if (rst_n && rule_read[1]) begin
      entry_rule : assert (entry_allowed(rule_address[1], nbr_data)) else begin
        if (break_armed && rule_slot[1] == break_slot && int'(rule_address[1]) == break_address) begin
          break_firings++;
        end else begin
          $display("MISMATCH entry rule: slot %0d address %0d holds %h", rule_slot[1],
                   rule_address[1], nbr_data);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour table contents
  // ---------------------------------------------------------------------------

  // Entry as the angle-cut array writes it: up to four outward neighbours in
  // address order, empty places last
  function automatic logic [31:0] outward_entry(input int base, input int count, input int density);
    logic [31:0] entry;
    int          kept;
    entry = '0;
    kept  = 0;
    if (count == 0) return entry;
    for (int i = 0; i < count && kept < 4; i++) begin
      if ($urandom_range(99) < density) begin
        entry[8*kept +: 8] = 8'(base + i);
        kept++;
      end
    end
    return entry;
  endfunction

  task automatic fill_outward(input int slot, input int segments_23, input int segments_34,
                              input int segments_45, input int density);
    for (int a = 0; a < 256; a++) begin
      nbr_table[slot][a] = $urandom();
    end
    for (int i = 0; i < segments_34; i++) begin
      nbr_table[slot][SEG_BASE_34 + i] = outward_entry(SEG_BASE_45, segments_45, density);
    end
    for (int i = 0; i < segments_23; i++) begin
      nbr_table[slot][SEG_BASE_23 + i] = outward_entry(SEG_BASE_34, segments_34, density);
    end
  endtask

  // Any name of the next pair's region in any place, with repeats, region
  // bounds, names past the event's segments and empty places anywhere
  task automatic fill_arbitrary(input int slot, input int segments_34, input int segments_45);
    for (int a = 0; a < 256; a++) begin
      logic [31:0] entry;
      int          first;
      int          last;
      int          count;
      entry = '0;
      if (a < SEG_BASE_34) begin
        first = SEG_BASE_34;
        last  = SEG_BASE_45 - 1;
        count = segments_34;
      end else begin
        first = SEG_BASE_45;
        last  = SEG_BASE_45 + SEG_SIZE_45 - 1;
        count = segments_45;
      end

      // Pair 4-5 entries and one in eight others stay empty
      if (a < SEG_BASE_45 && $urandom_range(7) != 0) begin
        for (int n = 0; n < 4; n++) begin
          case ($urandom_range(4))
            0:       entry[8*n +: 8] = 8'd0;
            1:       entry[8*n +: 8] = 8'(first + $urandom_range(count > 0 ? count - 1 : 0));
            2:       entry[8*n +: 8] = 8'($urandom_range(last, first));
            3:       entry[8*n +: 8] = ($urandom_range(1) != 0) ? 8'(first) : 8'(last);
            default: entry[8*n +: 8] = (n > 0) ? entry[8*$urandom_range(n - 1) +: 8] : 8'(last);
          endcase
        end
      end
      nbr_table[slot][a] = entry;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event runs
  // ---------------------------------------------------------------------------

  int last_cycles;

  // Runs one event and checks it; late marks an event already past its
  // deadline, hold_cycles delays event_out_ready, and rule_break leaves the
  // states of a table that breaks the entry rule unjudged
  task automatic run_event(input string label, input int slot, input int segments_23,
                           input int segments_34, input int segments_45, input bit late,
                           input int hold_cycles, input bit rule_break = 1'b0);
    bit [SEG_SIZE_23-1:0] expected_survivors;
    int                   expected_sweeps;
    event_t               sent;
    int                   count;

    reference(slot, segments_34, segments_23, expected_survivors, expected_sweeps);

    sent             = '0;
    sent.slot        = 1'(slot);
    sent.config_set  = 1'($urandom_range(1));
    sent.number      = 16'($urandom());
    sent.stamp       = late ? 16'(cycle - 16'd1500) : cycle;
    sent.flags       = 7'($urandom());
    sent.pixels      = 10'($urandom());
    sent.segments_23 = 7'(segments_23);
    sent.segments_34 = 7'(segments_34);
    sent.segments_45 = 7'(segments_45);
    sent.windows     = 5'($urandom());

    @(negedge clk);
    reads       = 0;
    event_in    = sent;
    event_valid = 1'b1;
    do @(posedge clk); while (!event_ready);
    @(negedge clk);
    event_valid = 1'b0;
    event_in    = '0;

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

    repeat (hold_cycles) begin
      @(negedge clk);
      if (!event_out_valid) begin
        $display("MISMATCH %s: event_out_valid fell before the transfer", label);
        errors++;
      end
    end

    checks++;
    if (late) begin
      if (!event_out.flags.truncated || survivors !== '0 || reads != 0) begin
        $display("MISMATCH %s: late event flags %b survivors %h reads %0d", label,
                 event_out.flags, survivors, reads);
        errors++;
      end
    end else if (!rule_break) begin
      if (survivors !== expected_survivors || event_out.sweeps !== 2'(expected_sweeps) ||
          event_out.flags.truncated !== sent.flags.truncated) begin
        $display("MISMATCH %s: survivors %h/%h sweeps %0d/%0d truncated %b", label, survivors,
                 expected_survivors, event_out.sweeps, expected_sweeps, event_out.flags.truncated);
        errors++;
      end
    end
    if (event_out.number !== sent.number || event_out.stamp !== sent.stamp ||
        event_out.slot !== sent.slot || event_out.segments_23 !== sent.segments_23 ||
        event_out.segments_34 !== sent.segments_34 || event_out.windows !== sent.windows ||
        (event_out.flags & 7'b1111101) !== (sent.flags & 7'b1111101)) begin
      $display("MISMATCH %s: descriptor fields changed", label);
      errors++;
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

  int sweep_histogram [4];

  initial begin
    void'($urandom(20240611));
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 256; a++) begin
        nbr_table[s][a] = '0;
      end
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Reference load: about 25 segments per pair
    fill_outward(0, 25, 25, 25, 12);
    run_event("realistic", 0, 25, 25, 25, 1'b0, 0);
    $display("FIGURE ca_updater_cycles_25 %0d", last_cycles);

    // Empty event and single segments
    run_event("empty", 1, 0, 0, 0, 1'b0, 0);
    fill_outward(0, 1, 1, 1, 100);
    run_event("single chain", 0, 1, 1, 1, 1'b0, 2);
    fill_outward(1, 0, 5, 5, 50);
    run_event("no pair 2-3", 1, 0, 5, 5, 1'b0, 0);
    fill_outward(0, 5, 0, 0, 50);
    run_event("no pair 3-4", 0, 5, 0, 0, 1'b0, 0);

    // Address 0 in the first places, a neighbour behind it
    for (int a = 0; a < 256; a++) begin
      nbr_table[1][a] = '0;
    end
    nbr_table[1][SEG_BASE_34]     = {8'd0, 8'd0, 8'(SEG_BASE_45), 8'd0};
    nbr_table[1][SEG_BASE_34 + 1] = {8'd0, 8'd0, 8'd0, 8'd0};
    nbr_table[1][0]               = {8'(SEG_BASE_34), 8'd0, 8'd0, 8'd0};
    nbr_table[1][1]               = {8'd0, 8'd0, 8'd0, 8'(SEG_BASE_34 + 1)};
    nbr_table[1][2]               = {8'd0, 8'd0, 8'd0, 8'd0};
    run_event("empty places", 1, 3, 2, 1, 1'b0, 0);

    // Entry that breaks the rule among entries at the region bounds. Address
    // 170 is allowed at a pair 2-3 address but not at a pair 3-4 address, and
    // the check must fail at each read of segment 87 alone.
    for (int a = 0; a < 256; a++) begin
      nbr_table[0][a] = '0;
    end
    nbr_table[0][SEG_BASE_34]     = {8'd171, 8'd171, 8'd0, 8'd255};
    nbr_table[0][SEG_BASE_34 + 1] = {8'd0, 8'd0, 8'd170, 8'd172};
    nbr_table[0][SEG_BASE_34 + 2] = {8'd0, 8'd0, 8'd0, 8'd0};
    nbr_table[0][0]               = {8'd0, 8'd87, 8'd86, 8'd170};
    nbr_table[0][1]               = {8'd87, 8'd86, 8'd88, 8'd87};
    break_slot    = 1'b0;
    break_address = SEG_BASE_34 + 1;
    break_firings = 0;
    break_armed   = 1'b1;
    run_event("rule break", 0, 2, 3, 2, 1'b0, 0, 1'b1);
    break_armed = 1'b0;
    if (break_firings == 0 || break_firings != int'(event_out.sweeps)) begin
      $display("MISMATCH rule break: check failed %0d times in %0d sweeps", break_firings,
               event_out.sweeps);
      errors++;
    end else begin
      $display("INFO rule break: check failed at each of %0d reads of segment %0d", break_firings,
               break_address);
    end

    // Full regions
    fill_outward(1, SEG_SIZE_23, SEG_SIZE_34, SEG_SIZE_45, 5);
    run_event("full regions", 1, SEG_SIZE_23, SEG_SIZE_34, SEG_SIZE_45, 1'b0, 0);
    $display("FIGURE ca_updater_cycles_full %0d", last_cycles);

    // Random outward tables
    for (int i = 0; i < 150; i++) begin
      int slot;
      int s23;
      int s34;
      int s45;
      slot = i % 2;
      s23  = $urandom_range(SEG_SIZE_23);
      s34  = $urandom_range(SEG_SIZE_34);
      s45  = $urandom_range(SEG_SIZE_45);
      fill_outward(slot, s23, s34, s45, $urandom_range(40));
      run_event($sformatf("outward %0d", i), slot, s23, s34, s45, 1'b0, $urandom_range(3));
    end

    // Arbitrary tables within the entry rule
    sweep_histogram = '{0, 0, 0, 0};
    for (int i = 0; i < 150; i++) begin
      int slot;
      int s23;
      int s34;
      int s45;
      slot = i % 2;
      s23  = $urandom_range(1, 30);
      s34  = $urandom_range(1, 30);
      s45  = $urandom_range(1, 30);
      fill_arbitrary(slot, s34, s45);
      run_event($sformatf("arbitrary %0d", i), slot, s23, s34, s45, 1'b0, $urandom_range(3));
      sweep_histogram[event_out.sweeps]++;
    end
    $display("INFO arbitrary tables: sweeps 1/2/3 = %0d/%0d/%0d", sweep_histogram[1],
             sweep_histogram[2], sweep_histogram[3]);

    // Past the deadline at arrival
    fill_outward(0, 40, 40, 40, 30);
    run_event("late", 0, 40, 40, 40, 1'b1, 0);
    fill_outward(1, 40, 0, 0, 30);
    run_event("late, no pair 3-4", 1, 40, 0, 0, 1'b1, 1);

    // An event after a late one is whole again
    fill_outward(0, 25, 25, 25, 12);
    run_event("after late", 0, 25, 25, 25, 1'b0, 0);

    // Reset in mid-sweep, then an event straight after release
    fill_outward(1, 60, 60, 60, 20);
    fork
      run_event("cut by reset", 1, 60, 60, 60, 1'b0, 0);
    join_none
    repeat (40) @(posedge clk);
    disable fork;
    @(negedge clk);
    event_valid     = 1'b0;
    event_out_ready = 1'b0;
    rst_n           = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (event_out_valid || !event_ready || nbr_read) begin
      $display("MISMATCH reset: outputs not idle");
      errors++;
    end
    fill_outward(0, 25, 25, 25, 12);
    run_event("after reset", 0, 25, 25, 25, 1'b0, 0);

    if (idle_faults != 0) begin
      $display("MISMATCH neighbour request fields not zero while idle in %0d cycles", idle_faults);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS ca_updater_tb: %0d events checked", checks);
    end else begin
      $display("FAIL ca_updater_tb: %0d mismatches in %0d events", errors, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL ca_updater_tb: watchdog");
    $finish;
  end

endmodule
