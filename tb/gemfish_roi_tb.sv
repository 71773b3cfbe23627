// =============================================================================
// gemfish_roi_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module gemfish_roi_tb;

  // ---------------------------------------------------------------------------
  // Case file layout
  // ---------------------------------------------------------------------------
  localparam int SCRIPT_SIZE  = 16384;
  localparam int EXPECT_SIZE  = 16384;
  localparam int ENTRIES      = 512;
  localparam int ALTERNATIVES = 2;
  localparam int EVENT_WORDS  = 320;

  localparam logic [7:0] OP_END                  = 8'h00;
  localparam logic [7:0] OP_HIT                  = 8'h01;
  localparam logic [7:0] OP_EXPECT               = 8'h02;
  localparam logic [7:0] OP_GAP                  = 8'h03;
  localparam logic [7:0] OP_DRAIN                = 8'h04;
  localparam logic [7:0] OP_CORE_RESET_BEGIN     = 8'h05;
  localparam logic [7:0] OP_CORE_RESET_END       = 8'h06;
  localparam logic [7:0] OP_CORE_RESET_PULSE     = 8'h07;
  localparam logic [7:0] OP_CORE_RESET_IN_RESULT = 8'h08;
  localparam logic [7:0] OP_REG_WRITE            = 8'h10;
  localparam logic [7:0] OP_REG_READ             = 8'h11;
  localparam logic [7:0] OP_REG_WAIT             = 8'h12;
  localparam logic [7:0] OP_REG_RESET            = 8'h13;
  localparam logic [7:0] OP_REG_SYNC             = 8'h14;
  localparam logic [7:0] OP_REG_COUNTERS         = 8'h15;
  localparam logic [7:0] OP_RES_STALL            = 8'h20;

  localparam logic [3:0] KIND_WORDS  = 4'h0;
  localparam logic [3:0] KIND_CHAINS = 4'h1;
  localparam logic [3:0] KIND_PIXELS = 4'h2;
  localparam logic [3:0] KIND_END    = 4'hF;

  localparam logic [3:0] TYPE_HEADER  = 4'hC;
  localparam logic [3:0] TYPE_WINDOW  = 4'hD;
  localparam logic [3:0] TYPE_TRAILER = 4'hE;

  localparam logic [63:0] SET_BIT = 64'h0001_0000_0000_0000;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam int  LATENCY_LIMIT   = 1800;
  localparam int  QUIET_LIMIT     = 10000;
  localparam int  ACK_LIMIT       = 40;
  localparam int  POLL_LIMIT      = 1000;
  localparam int  ERROR_LIMIT     = 10;
  localparam real WATCHDOG_NS     = 2.0e6;
  localparam real REG_PERIOD_NS   = 25.0;
  localparam real REG_PHASE_NS    = 3.3;
  localparam real PULSE_DELAY_NS  = 0.5;
  localparam real PULSE_MARGIN_NS = 0.3;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic [63:0] hit_data;
  logic        hit_valid;
  logic        hit_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  gemfish_roi dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  string       test;
  int          seed;
  real         core_period;
  bit          hit_gaps;
  bit          res_stalls;
  bit          monitor_on;
  bit          finished;
  int          errors;
  int          cycle;
  int          core_reset_edges;
  int          reg_released_edges;
  int          pulse_width_ps;
  realtime     last_reg_edge;

  logic [95:0] script [SCRIPT_SIZE];
  logic [63:0] expected [EXPECT_SIZE];
  int          entries;
  int          lanes;
  int          alternative_count  [ENTRIES];
  int          alternative_offset [ENTRIES][ALTERNATIVES];
  int          alternative_length [ENTRIES][ALTERNATIVES];
  int          alternative_epoch  [ENTRIES][ALTERNATIVES];
  bit          truncation_allowed [ENTRIES];
  bit          set_unknown        [ENTRIES];
  bit          segments_kept      [ENTRIES];
  int          chain_offset       [ENTRIES];
  int          chain_length       [ENTRIES];
  int          pixel_offset       [ENTRIES];
  int          pixel_length       [ENTRIES];

  int          pending_entry[$];
  int          pending_last_outer[$];
  int          last_outer_cycle;
  logic [95:0] register_queue[$];
  bit          register_busy;

  logic [63:0] received [EVENT_WORDS];
  int          received_count;
  int          last_window_cycle;
  int          words_received;
  bit          result_waiting;
  int          stall_burst;
  logic [63:0] result_held;

  int          hit_wait_cycles;
  int          res_stall_cycles;
  int          events_checked;
  int          counted [7];
  int          events_truncated;
  int          events_lost;
  int          set_base;
  int          last_epoch;
  int          worst_latency;
  int          trailer_cycles[$];

  // Long result-port stall, armed by the script: res_ready is held low for
  // long_stall_length cycles from the first cycle in which the event of entry
  // long_stall_entry is at the result port with long_stall_after of its words
  // taken and res_valid high
  bit          long_stall_armed;
  int          long_stall_entry;
  int          long_stall_after;
  int          long_stall_length;
  int          long_stall_left;
  int          long_stall_held;
  int          long_stall_begin[$];
  int          long_stall_end[$];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  task automatic finish_run();
    int first;
    int event_cycles;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("events checked %0d, truncated %0d, lost to resets %0d", events_checked, events_truncated,
             events_lost);
    $display("cycles %0d, hit words held %0d, result words held %0d", cycle, hit_wait_cycles,
             res_stall_cycles);

    // Figures
    event_cycles = 0;
    if (trailer_cycles.size() >= 4) begin
      first = trailer_cycles.size() / 3;
      event_cycles = (trailer_cycles[trailer_cycles.size() - 1] - trailer_cycles[first])
                     / (trailer_cycles.size() - 1 - first);
    end
    if (test == "workload") begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE event_cycles %0d", event_cycles);
      $display("FIGURE lane_cycles %0d", event_cycles * lanes);
    end
    if (test == "samelayer") begin
      $display("FIGURE samelayer_event_cycles %0d", event_cycles);
    end
    if (test == "workload" || test == "samelayer" || test == "worst") begin
      $display("FIGURE window_latency %0d", worst_latency);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t ps, core cycle %0d)", message, $time, cycle);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    core_period = 7.14;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_reg) begin
    last_reg_edge = $realtime;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk_core);
      cycle = cycle + 1;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  task automatic load_cases();
    string       path;
    int          position;
    int          entry;
    int          count;
    logic [3:0]  kind;
    logic [63:0] word;

    for (int k = 0; k < ENTRIES; k++) begin
      alternative_count[k] = 0;
      truncation_allowed[k] = 1'b0;
      set_unknown[k] = 1'b0;
      segments_kept[k] = 1'b0;
      chain_offset[k] = 0;
      chain_length[k] = 0;
      pixel_offset[k] = 0;
      pixel_length[k] = 0;
    end

    script[0] = '1;
    path = {"tests/cases/", test, "_script.hex"};
    $readmemh(path, script);
    if (script[0] === '1) begin
      fail({"cannot read ", path});
      finish_run();
    end
    expected[0] = '1;
    path = {"tests/cases/", test, "_expect.hex"};
    $readmemh(path, expected);
    if (expected[0] === '1) begin
      fail({"cannot read ", path});
      finish_run();
    end

    // Index of expected results
    position = 0;
    entries = -1;
    while (position < EXPECT_SIZE) begin
      word = expected[position];
      kind = word[59:56];
      count = int'(word[31:16]);
      entry = int'(word[15:0]);
      if (word[63:60] != 4'hA || entry >= ENTRIES) begin
        fail($sformatf("expected file damaged at word %0d", position));
        finish_run();
      end
      if (kind == KIND_END) begin
        lanes = count;
        entries = entry;
        break;
      end
      if (word[40]) begin
        truncation_allowed[entry] = 1'b1;
      end
      if (word[41]) begin
        set_unknown[entry] = 1'b1;
      end
      if (word[42]) begin
        segments_kept[entry] = 1'b1;
      end
      case (kind)
        KIND_WORDS: begin
          if (alternative_count[entry] < ALTERNATIVES) begin
            alternative_offset[entry][alternative_count[entry]] = position + 1;
            alternative_length[entry][alternative_count[entry]] = count;
            alternative_epoch[entry][alternative_count[entry]] = int'(word[55:48]);
            alternative_count[entry]++;
          end
        end
        KIND_CHAINS: begin
          chain_offset[entry] = position + 1;
          chain_length[entry] = count;
        end
        KIND_PIXELS: begin
          pixel_offset[entry] = position + 1;
          pixel_length[entry] = count;
        end
        default: begin
          fail($sformatf("expected file has kind %0h at word %0d", kind, position));
        end
      endcase
      position += 1 + count;
    end
    if (entries < 0) begin
      fail("expected file has no end");
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hit stream
  // ---------------------------------------------------------------------------
  // Every stream step starts and ends just after a falling edge of clk_core.
  task automatic idle(input int cycles);
    hit_valid = 1'b0;
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic send_word(input logic [63:0] word, input bit last_outer);
    int waited;
    if (hit_gaps && $urandom_range(99) < 25) begin
      idle($urandom_range(8, 1));
    end
    if (pulse_width_ps > 0) begin
      present_with_pulse(word);
    end
    hit_data = word;
    hit_valid = 1'b1;
    waited = 0;
    while (hit_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      hit_wait_cycles++;
      if (waited > QUIET_LIMIT) begin
        fail($sformatf("hit_ready low for %0d cycles", waited));
        finish_run();
      end
    end
    if (last_outer) begin
      last_outer_cycle = cycle;
    end
    @(negedge clk_core);
    hit_valid = 1'b0;
  endtask

  task automatic drain();
    int quiet;
    int seen;
    hit_valid = 1'b0;
    quiet = 0;
    seen = words_received;
    while (pending_entry.size() != 0 || received_count != 0) begin
      @(negedge clk_core);
      if (words_received != seen) begin
        seen = words_received;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > QUIET_LIMIT) begin
        fail($sformatf("no result word for %0d cycles with %0d events outstanding", quiet,
                       pending_entry.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_registers();
    while (register_queue.size() != 0 || register_busy) begin
      @(negedge clk_core);
    end
  endtask

  task automatic note_core_reset();
    events_lost += pending_entry.size();
    pending_entry.delete();
    pending_last_outer.delete();
    received_count = 0;
    result_waiting = 1'b0;
    last_outer_cycle = -1;
    set_base = -1;
    for (int k = 0; k < 7; k++) begin
      counted[k] = 0;
    end
  endtask

  task automatic core_reset_begin();
    hit_valid = 1'b0;
    rst_core_n = 1'b0;
    note_core_reset();
    @(negedge clk_core);
  endtask

  // Core reset pulse with a word waiting at the hit port. The word is put up
  // at a falling edge of clk_core and the pin falls 0.5 ns later, before the
  // word can be taken. That edge is chosen so that the synchronised reset,
  // which ends at the second rising edge after the pin, ends before the next
  // clk_reg edge, and so is never sampled on clk_reg.
  task automatic present_with_pulse(input logic [63:0] word);
    real     width;
    realtime release_time;
    realtime internal_end;
    realtime register_edge;
    realtime asserted;
    int      tries;
    width = pulse_width_ps / 1000.0;
    pulse_width_ps = 0;
    tries = 0;
    do begin
      @(negedge clk_core);
      release_time = $realtime + PULSE_DELAY_NS + width;
      internal_end = $realtime + core_period / 2.0;
      while (internal_end <= release_time) begin
        internal_end += core_period;
      end
      internal_end += core_period;
      tries++;
    end while (internal_end >= last_reg_edge + REG_PERIOD_NS - PULSE_MARGIN_NS && tries < 1000);
    register_edge = last_reg_edge;

    hit_data = word;
    hit_valid = 1'b1;
    #(PULSE_DELAY_NS);
    rst_core_n = 1'b0;
    asserted = $realtime;
    note_core_reset();
    #(width);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    if ($realtime >= register_edge + REG_PERIOD_NS) begin
      fail($sformatf("core reset pulse of %.1f ns not placed between clk_reg edges", width));
    end
    $display("core reset pulse of %.1f ns with a word waiting: reset from %.2f ns to %.2f ns after a clk_reg edge",
             width, asserted - register_edge, $realtime - register_edge);
    @(negedge clk_core);
  endtask

  // Core reset pulse while an event leaves, a given number of cycles after
  // its header was taken. The pin falls 0.5 ns after a falling edge of
  // clk_core and rises before the next rising edge.
  task automatic pulse_in_result(input int entry, input int cycles, input int width_ps);
    int waited;
    waited = 0;
    while (pending_entry.size() == 0 || pending_entry[0] != entry || received_count == 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > QUIET_LIMIT) begin
        fail($sformatf("entry %0d did not reach the result port for the core reset pulse", entry));
        finish_run();
      end
    end
    repeat (cycles) @(negedge clk_core);
    $display("core reset pulse of %.1f ns %0d cycles after the header of entry %0d (number %04h), %0d words taken",
             width_ps / 1000.0, cycles, entry, expected[alternative_offset[entry][0]][15:0],
             pending_entry.size() != 0 && pending_entry[0] == entry ? received_count : -1);
    #(PULSE_DELAY_NS);
    rst_core_n = 1'b0;
    note_core_reset();
    #(width_ps / 1000.0);
    rst_core_n = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic run_script();
    logic [95:0] record;
    logic [7:0]  op;
    int          argument;
    for (int position = 0; position < SCRIPT_SIZE; position++) begin
      record = script[position];
      op = record[95:88];
      argument = int'(record[87:64]);
      case (op)
        OP_END: begin
          return;
        end
        OP_HIT: begin
          send_word(record[63:0], record[64]);
        end
        OP_EXPECT: begin
          if (argument >= entries || alternative_count[argument] == 0) begin
            fail($sformatf("script names missing entry %0d", argument));
            finish_run();
          end
          pending_entry.push_back(argument);
          pending_last_outer.push_back(last_outer_cycle);
          last_outer_cycle = -1;
        end
        OP_GAP: begin
          idle(argument);
        end
        OP_DRAIN: begin
          drain();
        end
        OP_CORE_RESET_BEGIN: begin
          core_reset_begin();
        end
        OP_CORE_RESET_END: begin
          rst_core_n = 1'b1;
        end
        OP_CORE_RESET_PULSE: begin
          pulse_width_ps = argument;
        end
        // Cycles in the argument, the entry in bits 15:0 and the width in ps
        // in bits 31:16
        OP_CORE_RESET_IN_RESULT: begin
          pulse_in_result(int'(record[15:0]), argument, int'(record[31:16]));
        end
        OP_REG_WRITE, OP_REG_READ, OP_REG_WAIT, OP_REG_RESET, OP_REG_COUNTERS: begin
          register_queue.push_back(record);
        end
        OP_REG_SYNC: begin
          wait_registers();
        end
        // Cycles in the argument, the entry in bits 15:0 and the words of
        // it taken before the stall in bits 31:16
        OP_RES_STALL: begin
          if (long_stall_armed || long_stall_left > 0) begin
            fail($sformatf("stall at record %0d while another is armed or running", position));
            finish_run();
          end
          long_stall_armed = 1'b1;
          long_stall_length = argument;
          long_stall_entry = int'(record[15:0]);
          long_stall_after = int'(record[31:16]);
        end
        default: begin
          fail($sformatf("script has operation %0h at record %0d", op, position));
          finish_run();
        end
      endcase
    end
    fail("script has no end");
  endtask

  initial begin
    hit_data = '0;
    hit_valid = 1'b0;
    res_ready = 1'b0;
    rst_core_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pulse_width_ps = 0;
    last_reg_edge = 0.0;
    monitor_on = 1'b0;
    finished = 1'b0;
    errors = 0;
    entries = 0;
    lanes = 0;
    received_count = 0;
    words_received = 0;
    result_waiting = 1'b0;
    stall_burst = 0;
    result_held = '0;
    last_outer_cycle = -1;
    last_window_cycle = -1;
    hit_wait_cycles = 0;
    res_stall_cycles = 0;
    events_checked = 0;
    for (int k = 0; k < 7; k++) begin
      counted[k] = 0;
    end
    events_truncated = 0;
    events_lost = 0;
    set_base = -1;
    last_epoch = 0;
    worst_latency = 0;
    long_stall_armed = 1'b0;
    long_stall_left = 0;
    long_stall_held = 0;

    // Run selection
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    hit_gaps = (test == "backpressure");
    res_stalls = (test == "backpressure");
    load_cases();

    // Power-up reset, then the first word in the first cycle after it
    repeat (12) @(negedge clk_core);
    monitor_on = 1'b1;
    rst_core_n = 1'b1;
    run_script();
    drain();
    wait_registers();
    repeat (200) @(negedge clk_core);
    if (pending_entry.size() != 0 || received_count != 0) begin
      fail("results outstanding at the end");
    end
    if (long_stall_armed) begin
      fail($sformatf("the stall armed for entry %0d never began", long_stall_entry));
    end
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  // Accesses start and end just after a falling edge of clk_reg.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int edges;
    int allowed;
    allowed = 3;
    if (reg_released_edges < 3) begin
      allowed = 6 - reg_released_edges;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < ACK_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %02h", address));
      finish_run();
    end else if (edges > allowed) begin
      fail($sformatf("reg_ack for address %02h after %0d cycles", address, edges));
    end
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b0 && edges < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack held after the request for address %02h", address));
      finish_run();
    end
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic run_register(input logic [95:0] record);
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] read_data;
    int          polls;
    address = record[71:64];
    value = record[31:0];
    mask = record[63:32];
    case (record[95:88])
      OP_REG_WRITE: begin
        reg_access(1'b1, address, value, read_data);
      end
      OP_REG_READ: begin
        reg_access(1'b0, address, '0, read_data);
        if ((read_data & mask) !== value) begin
          fail($sformatf("register %02h read %08h, expected %08h under mask %08h", address, read_data,
                         value, mask));
        end
      end
      OP_REG_WAIT: begin
        polls = 0;
        do begin
          reg_access(1'b0, address, '0, read_data);
          polls++;
        end while ((read_data & mask) !== value && polls < POLL_LIMIT);
        if ((read_data & mask) !== value) begin
          fail($sformatf("register %02h stayed %08h, expected %08h under mask %08h", address, read_data,
                         value, mask));
        end
      end
      OP_REG_COUNTERS: begin
        for (int k = 0; k < 7; k++) begin
          address = 8'h10 + 8'(k);
          polls = 0;
          do begin
            reg_access(1'b0, address, '0, read_data);
            polls++;
          end while (read_data !== counted[k] && polls < POLL_LIMIT);
          if (read_data !== counted[k]) begin
            fail($sformatf("counter %02h reads %0d, trailers give %0d", address, read_data, counted[k]));
          end
        end
      end
      OP_REG_RESET: begin
        rst_reg_n = 1'b0;
        repeat (int'(record[87:64])) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      default: begin
        fail($sformatf("register step %0h", record[95:88]));
      end
    endcase
  endtask

  initial begin
    logic [95:0] record;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    register_busy = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    forever begin
      if (register_queue.size() == 0) begin
        register_busy = 1'b0;
        @(negedge clk_reg);
      end else begin
        register_busy = 1'b1;
        record = register_queue.pop_front();
        run_register(record);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------
  initial begin
    core_reset_edges = 0;
    reg_released_edges = 0;
  end

  always @(posedge clk_core) begin
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_released_edges <= !rst_reg_n ? 0 : (reg_released_edges < 100 ? reg_released_edges + 1 : 100);
  end

  always @(negedge clk_core) begin
    if (monitor_on && core_reset_edges > 0) begin
      if (hit_ready !== 1'b0) begin
        fail("hit_ready high in core reset");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid high in core reset");
      end
    end
  end

  always @(negedge clk_reg) begin
    if (monitor_on) begin
      if ((!rst_reg_n || reg_released_edges <= 2) && reg_ack !== 1'b0) begin
        fail("reg_ack high in register-port reset or the two cycles after it");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result checks
  // ---------------------------------------------------------------------------
  function automatic bit same_words(input int entry, input int alternative);
    int offset;
    offset = alternative_offset[entry][alternative];
    if (alternative_length[entry][alternative] != received_count) begin
      return 1'b0;
    end
    for (int k = 0; k < received_count; k++) begin
      if (k == 0 ? ((received[k] & ~SET_BIT) !== expected[offset]) : (received[k] !== expected[offset + k])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_set(input int entry, input int alternative);
    int set_bit;
    int epoch;
    set_bit = int'(received[0][48]);
    epoch = alternative_epoch[entry][alternative];
    if (set_base < 0) begin
      set_base = set_bit ^ (epoch & 1);
    end else if (set_bit != (set_base ^ (epoch & 1))) begin
      fail($sformatf("event %0d (number %04h) header set bit %0d does not follow the commits", events_checked,
                     received[0][15:0], set_bit));
    end
    if (epoch < last_epoch) begin
      fail($sformatf("event %0d (number %04h) uses an older set after a newer one", events_checked,
                     received[0][15:0]));
    end
    last_epoch = epoch;
  endtask

  task automatic report_mismatch(input int entry);
    int offset;
    int length;
    int index;
    logic [63:0] want;
    string note;
    offset = alternative_offset[entry][0];
    length = alternative_length[entry][0];
    index = 0;
    while (index < received_count && index < length
           && (index == 0 ? (received[index] & ~SET_BIT) === expected[offset] : received[index] === expected[offset + index])) begin
      index++;
    end
    want = index < length ? expected[offset + index] : 'x;
    note = "";
    if (alternative_count[entry] > 1) begin
      note = ", no set matched";
    end
    fail($sformatf("event %0d (number %04h) word %0d: got %016h, expected %016h (%0d words, expected %0d%s)",
                   events_checked, expected[offset][15:0], index,
                   index < received_count ? received[index] : 64'hx, want, received_count, length, note));
    for (int k = 0; k < received_count || k < length; k++) begin
      $display("  word %3d  got %016h  expected %016h", k, k < received_count ? received[k] : 64'hx,
               k < length ? expected[offset + k] : 64'hx);
    end
  endtask

  // A truncated event keeps a prefix of each stage's work, so its windows are
  // a subsequence of the untruncated chains and its pixels follow its windows.
  task automatic check_truncated(input int entry);
    int          offset;
    int          length;
    int          index;
    int          windows;
    int          chain;
    int          match_count;
    bit          found;
    bit          covered;
    logic [63:0] full_header;
    logic [63:0] full_trailer;
    logic [63:0] trailer;
    logic [11:0] low_phi  [16];
    logic [11:0] high_phi [16];
    logic [11:0] low_z    [16];
    logic [11:0] high_z   [16];
    logic [31:0] pixel;
    logic [31:0] pending_pixel;
    bit          pixel_open;
    logic [63:0] want;
    string       where;

    offset = alternative_offset[entry][0];
    length = alternative_length[entry][0];
    full_header = expected[offset];
    full_trailer = expected[offset + length - 1];
    trailer = received[received_count - 1];
    where = $sformatf("truncated event %0d (number %04h)", events_checked, full_header[15:0]);

    if ((received[0] & ~SET_BIT) !== full_header) begin
      fail($sformatf("%s word 0: got %016h, expected %016h", where, received[0], full_header));
    end
    check_set(entry, 0);

    // Windows
    index = 1;
    windows = 0;
    chain = 0;
    while (index < received_count - 1 && received[index][63:60] == TYPE_WINDOW) begin
      if (windows >= 16 || received[index][59:56] != windows[3:0] || received[index][55:48] != 8'h00) begin
        fail($sformatf("%s word %0d: window word %016h out of order", where, index, received[index]));
        return;
      end
      found = 1'b0;
      while (chain < chain_length[entry] && !found) begin
        found = (expected[chain_offset[entry] + chain][47:0] === received[index][47:0]);
        chain++;
      end
      if (!found) begin
        fail($sformatf("%s word %0d: window %016h is not a later chain of the event", where, index,
                       received[index]));
        return;
      end
      low_phi[windows] = received[index][47:36];
      high_phi[windows] = received[index][35:24];
      low_z[windows] = received[index][23:12];
      high_z[windows] = received[index][11:0];
      windows++;
      index++;
    end

    // Pixels against the windows sent
    match_count = 0;
    pixel_open = 1'b0;
    pending_pixel = '0;
    for (int p = 0; p < pixel_length[entry]; p++) begin
      pixel = expected[pixel_offset[entry] + p][31:0];
      covered = 1'b0;
      for (int w = 0; w < windows; w++) begin
        if (pixel[28:17] >= low_phi[w] && pixel[28:17] <= high_phi[w]
            && pixel[16:5] >= low_z[w] && pixel[16:5] <= high_z[w]) begin
          covered = 1'b1;
        end
      end
      if (covered) begin
        match_count++;
        if (!pixel_open) begin
          pending_pixel = pixel;
          pixel_open = 1'b1;
        end else begin
          want = {pixel, pending_pixel};
          if (index >= received_count - 1 || received[index] !== want) begin
            fail($sformatf("%s word %0d: got %016h, expected pixels %016h", where, index, received[index], want));
            return;
          end
          index++;
          pixel_open = 1'b0;
        end
      end
    end
    if (pixel_open) begin
      want = {32'hFFFF_FFFF, pending_pixel};
      if (index >= received_count - 1 || received[index] !== want) begin
        fail($sformatf("%s word %0d: got %016h, expected pixels %016h", where, index, received[index], want));
        return;
      end
      index++;
    end
    if (index != received_count - 1) begin
      fail($sformatf("%s: %0d words, expected %0d", where, received_count, index + 1));
      return;
    end

    // Trailer
    if (trailer[63:57] !== {full_trailer[63:58], 1'b1}
        || trailer[53:52] !== full_trailer[53:52]
        || (trailer[56:54] & ~full_trailer[56:54]) != 3'b000
        || trailer[49:40] != match_count[9:0]
        || trailer[39:35] != windows[4:0]
        || trailer[34:26] > full_trailer[34:26]
        || trailer[25:0] !== full_trailer[25:0]) begin
      fail($sformatf("%s trailer %016h does not fit its words or the untruncated %016h", where, trailer,
                     full_trailer));
    end

    // A stage stopped after the former keeps every segment that it stored
    if (segments_kept[entry] && trailer[34:26] != full_trailer[34:26]) begin
      fail($sformatf("%s trailer %016h gives %0d segments stored, the former stored %0d", where, trailer,
                     trailer[34:26], full_trailer[34:26]));
    end
    $display("%s: %0d windows of %0d chains, %0d pixels", where, windows, chain_length[entry], match_count);
    events_truncated++;
  endtask

  // Cycles of the long stalls between from and to
  function automatic int long_stall_overlap(input int from, input int to);
    int total;
    int low;
    int high;
    total = 0;
    for (int k = 0; k < long_stall_begin.size(); k++) begin
      low = long_stall_begin[k] > from ? long_stall_begin[k] : from;
      high = long_stall_end[k] < to ? long_stall_end[k] : to;
      if (high > low) begin
        total += high - low;
      end
    end
    return total;
  endfunction

  task automatic check_event();
    int entry;
    int last_outer;
    int matched;
    int latency;
    int stalled;
    if (pending_entry.size() == 0) begin
      fail($sformatf("unexpected event, header %016h", received[0]));
      return;
    end
    entry = pending_entry.pop_front();
    last_outer = pending_last_outer.pop_front();

    // A transfer cut by a register-port reset may or may not have landed
    if (set_unknown[entry]) begin
      set_base = -1;
    end

    matched = -1;
    for (int a = alternative_count[entry] - 1; a >= 0; a--) begin
      if (same_words(entry, a)) begin
        matched = a;
      end
    end
    if (matched >= 0) begin
      check_set(entry, matched);
      if (alternative_count[entry] > 1) begin
        $display("event %0d (number %04h) used the set of commit %0d", events_checked, received[0][15:0],
                 alternative_epoch[entry][matched]);
      end
    end else if (truncation_allowed[entry] && received[received_count - 1][57]) begin
      check_truncated(entry);
    end else begin
      report_mismatch(entry);
    end

    // Window latency, to the header when the event has no windows. The
    // limit holds with res_ready high, so the cycles of a long stall are
    // left out.
    if (last_outer >= 0) begin
      latency = last_window_cycle - last_outer;
      stalled = long_stall_overlap(last_outer, last_window_cycle);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (stalled > 0) begin
        $display("event %0d (number %04h): window latency %0d cycles, %0d of them in a long stall, %0d without",
                 events_checked, received[0][15:0], latency, stalled, latency - stalled);
      end
      if (!res_stalls && latency - stalled > LATENCY_LIMIT) begin
        fail($sformatf("event %0d (number %04h) window latency %0d cycles", events_checked, received[0][15:0],
                       latency - stalled));
      end
    end
    // Counters as the trailers report them
    counted[0]++;
    for (int k = 1; k < 7; k++) begin
      counted[k] += int'(received[received_count - 1][51 + k]);
    end
    trailer_cycles.push_back(cycle);
    events_checked++;
  endtask

  task automatic take_word(input logic [63:0] word);
    words_received++;
    if (received_count == 0 && word[63:60] != TYPE_HEADER) begin
      fail($sformatf("result word %016h outside an event", word));
      return;
    end
    if (received_count == 0) begin
      last_window_cycle = cycle;
    end
    received[received_count] = word;
    received_count++;
    if (word[63:60] == TYPE_WINDOW) begin
      last_window_cycle = cycle;
    end
    if (word[63:60] == TYPE_TRAILER) begin
      check_event();
      received_count = 0;
    end else if (received_count >= EVENT_WORDS) begin
      fail("result event longer than any event can be");
      received_count = 0;
    end
  endtask

  task automatic begin_long_stall();
    int entry;
    long_stall_armed = 1'b0;
    long_stall_left = long_stall_length;
    long_stall_held = 0;
    long_stall_begin.push_back(cycle);
    long_stall_end.push_back(cycle + long_stall_length);
    $display("STALL begins at core cycle %0d for %0d cycles: entry %0d (number %04h) at the result port, %0d words taken",
             cycle, long_stall_length, long_stall_entry, expected[alternative_offset[long_stall_entry][0]][15:0],
             received_count);
    for (int k = 1; k < pending_entry.size(); k++) begin
      entry = pending_entry[k];
      if (pending_last_outer[k] >= 0) begin
        $display("  in flight behind it: entry %0d (number %04h), last outer hit %0d cycles before the stall", entry,
                 expected[alternative_offset[entry][0]][15:0], cycle - pending_last_outer[k]);
      end else begin
        $display("  in flight behind it: entry %0d (number %04h), no outer hit", entry,
                 expected[alternative_offset[entry][0]][15:0]);
      end
    end
    if (last_outer_cycle >= 0) begin
      $display("  being sent: an event whose last outer hit so far came %0d cycles before the stall",
               cycle - last_outer_cycle);
    end
  endtask

  // Decided and sampled just after the falling edge, so the transfer is on
  // the next rising edge.
  always @(negedge clk_core) begin
    if (monitor_on && !finished) begin
      if (result_waiting && rst_core_n && core_reset_edges == 0
          && (res_valid !== 1'b1 || res_data !== result_held)) begin
        fail($sformatf("result word %016h withdrawn before its transfer", result_held));
      end
      res_ready = 1'b1;
      if (res_stalls) begin
        if (stall_burst > 0) begin
          stall_burst--;
          res_ready = 1'b0;
        end else if ($urandom_range(99) < 2) begin
          stall_burst = $urandom_range(60, 10);
          res_ready = 1'b0;
        end else begin
          res_ready = $urandom_range(99) >= 30;
        end
      end
      if (long_stall_armed && res_valid === 1'b1 && rst_core_n && core_reset_edges == 0
          && pending_entry.size() != 0 && pending_entry[0] == long_stall_entry
          && received_count >= long_stall_after) begin
        begin_long_stall();
      end
      if (long_stall_left > 0) begin
        res_ready = 1'b0;
        long_stall_left--;
        if (res_valid === 1'b1) begin
          long_stall_held++;
        end
        if (long_stall_left == 0) begin
          $display("STALL ends at core cycle %0d: res_valid was high in %0d of its %0d cycles", cycle,
                   long_stall_held, long_stall_length);
        end
      end
      if (rst_core_n && core_reset_edges == 0 && res_valid === 1'b1 && res_ready) begin
        take_word(res_data);
      end
      result_waiting = rst_core_n && res_valid === 1'b1 && !res_ready;
      if (result_waiting) begin
        res_stall_cycles++;
      end
      result_held = res_data;
    end
  end

endmodule
