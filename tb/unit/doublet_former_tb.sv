// =============================================================================
// doublet_former_tb.sv : unit testbench for the doublet former
// =============================================================================

module doublet_former_tb;
  import gemfish_pkg::*;

  parameter int LANES = 16;

  localparam int MAX_EVENTS = 64;
  localparam int WATCHDOG   = 400000;

  // Former budget for the full-occupancy event, which holds from 16 lanes up
  localparam int BUDGET = 450;

  // Event modes of the case file
  localparam int NORMAL   = 0;
  localparam int FROZEN   = 1;
  localparam int DEADLINE = 2;
  localparam int EXPIRED  = 3;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [15:0]           cycle = 16'hFC00;
  config_t               config_set0 = CONFIG_DEFAULT;
  config_t               config_set1 = CONFIG_DEFAULT;
  logic                  event_valid = 1'b0;
  logic                  event_ready;
  event_t                event_in = '0;
  logic                  event_out_valid;
  logic                  event_out_ready = 1'b0;
  event_t                event_out;
  logic [1:0]            seg_slot_free = 2'b11;
  logic                  seg_claim;
  logic                  seg_claim_slot;
  logic                  hit_release;
  logic                  hit_release_slot;
  logic                  table_slot;
  logic [3:0][15:0][6:0] sector_first;
  logic [3:0][15:0][6:0] sector_second;
  logic [3:0][15:0][7:0] sector_count;
  logic [3:0]            read_request;
  logic [3:0][7:0]       read_address;
  logic [3:0]            read_grant = 4'hF;
  logic [3:0][31:0]      read_data = '0;
  logic                  seg_write;
  logic                  seg_slot;
  logic [7:0]            seg_address;
  logic [63:0]           seg_data;

  doublet_former #(.LANES(LANES)) dut (.*);

  always #3.57 clk = ~clk;

  // Cycle count, started near the wrap and held during long events
  logic frozen = 1'b0;
  int   tick   = 0;

  always @(posedge clk) begin
    tick <= tick + 1;
    if (!frozen) begin
      cycle <= cycle + 16'd1;
    end
  end

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  int          event_count;
  string       case_name    [MAX_EVENTS];
  int          case_set     [MAX_EVENTS];
  int          case_refuse  [MAX_EVENTS];
  int          case_mode    [MAX_EVENTS];
  int          case_after   [MAX_EVENTS];
  int          case_measure [MAX_EVENTS];
  limit_t      case_window  [MAX_EVENTS][3];
  int          case_hits    [MAX_EVENTS][4];
  logic [11:0] case_phi     [MAX_EVENTS][4][128];
  logic [11:0] case_z       [MAX_EVENTS][4][128];
  int          case_total   [MAX_EVENTS][3];
  logic [63:0] case_segment [MAX_EVENTS][3][86];
  event_t      case_event   [MAX_EVENTS];

  function automatic int region_size(input int pair);
    return (pair == 0) ? SEG_SIZE_23 : (pair == 1) ? SEG_SIZE_34 : SEG_SIZE_45;
  endfunction

  function automatic int region_base(input int pair);
    return (pair == 0) ? SEG_BASE_23 : (pair == 1) ? SEG_BASE_34 : SEG_BASE_45;
  endfunction

  task automatic read_cases(input string path);
    int    fd;
    int    names;
    int    value;
    int    phi;
    int    z;
    int    kept;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL doublet_former_tb: cannot open %s", path);
    end
    names = $fopen({path, ".names"}, "r");
    void'($fscanf(fd, "%h", event_count));
    if (event_count > MAX_EVENTS) begin
      $fatal(1, "FAIL doublet_former_tb: %0d events exceed %0d", event_count, MAX_EVENTS);
    end

    for (int n = 0; n < event_count; n++) begin
      case_name[n] = $sformatf("event_%0d", n);
      if (names != 0 && $fgets(line, names) > 0) begin
        case_name[n] = line.substr(0, line.len() - 2);
      end
      void'($fscanf(fd, "%h %h %h %h %h", case_set[n], case_refuse[n], case_mode[n],
                    case_after[n], case_measure[n]));
      for (int p = 0; p < 3; p++) begin
        void'($fscanf(fd, "%h %h", phi, z));
        case_window[n][p].phi = 12'(phi);
        case_window[n][p].z   = 12'(z);
      end
      for (int l = 0; l < 4; l++) begin
        void'($fscanf(fd, "%h", case_hits[n][l]));
        for (int k = 0; k < case_hits[n][l]; k++) begin
          void'($fscanf(fd, "%h %h", phi, z));
          case_phi[n][l][k] = 12'(phi);
          case_z[n][l][k]   = 12'(z);
        end
      end
      for (int p = 0; p < 3; p++) begin
        void'($fscanf(fd, "%h", value));
        case_total[n][p] = value;
      end
      for (int p = 0; p < 3; p++) begin
        kept = (case_total[n][p] < region_size(p)) ? case_total[n][p] : region_size(p);
        for (int k = 0; k < kept; k++) begin
          void'($fscanf(fd, "%h", case_segment[n][p][k]));
        end
      end
    end
    $fclose(fd);
    if (names != 0) begin
      $fclose(names);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hit memories and sector tables
  // ---------------------------------------------------------------------------
  logic [31:0]           hit_memory  [4][256];
  logic [3:0][15:0][6:0] table_first [2];
  logic [3:0][15:0][6:0] table_second[2];
  logic [3:0][15:0][7:0] table_count [2];

  assign sector_first  = table_first[table_slot];
  assign sector_second = table_second[table_slot];
  assign sector_count  = table_count[table_slot];

  // Lists linked at stride two as the loader builds them, over stale contents
  task automatic fill_slot(input int n, input int slot);
    int s;
    for (int l = 0; l < 4; l++) begin
      for (int a = 0; a < 128; a++) begin
        hit_memory[l][slot * 128 + a] = $urandom;
      end
      for (s = 0; s < 16; s++) begin
        table_first[slot][l][s]  = 7'($urandom);
        table_second[slot][l][s] = 7'($urandom);
        table_count[slot][l][s]  = 8'd0;
      end
      for (int k = 0; k < case_hits[n][l]; k++) begin
        s = int'(case_phi[n][l][k][11:8]);
        hit_memory[l][slot * 128 + k] = {case_phi[n][l][k], case_z[n][l][k], table_second[slot][l][s],
                                         table_count[slot][l][s] < 8'd2};
        table_second[slot][l][s] = table_first[slot][l][s];
        table_first[slot][l][s]  = 7'(k);
        table_count[slot][l][s]  = table_count[slot][l][s] + 8'd1;
      end
    end
  endtask

  // Two-cycle reads, data held until the next read, random refusals
  logic [3:0]      read_stage_valid = '0;
  logic [3:0][7:0] read_stage_address;
  int              refuse_percent = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      read_stage_valid[l]   <= read_request[l] && read_grant[l];
      read_stage_address[l] <= read_address[l];
      if (read_stage_valid[l]) begin
        read_data[l] <= hit_memory[l][read_stage_address[l]];
      end
      read_grant[l] <= ($urandom_range(99) >= refuse_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Ownership and port monitors
  // ---------------------------------------------------------------------------
  logic [1:0]  hit_free = 2'b11;
  logic        owned = 1'b0;
  int          current = -1;
  int          current_slot = 0;
  logic [63:0] store      [2][256];
  logic        store_used [2][256];
  int          accept_tick[MAX_EVENTS];
  int          done_tick  [MAX_EVENTS];
  int          out_index = 0;
  int          accepted = 0;
  int          handshakes = 0;
  int          claims = 0;
  int          releases = 0;
  int          last_read_tick = 0;
  event_t      held_out;
  event_t      taken [$];
  logic        out_valid_seen = 1'b0;
  logic        out_waiting = 1'b0;

  task automatic fault(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (owned && int'(table_slot) != current_slot) begin
        fault($sformatf("table slot %0d during event of slot %0d", table_slot, current_slot));
      end
      for (int l = 0; l < 4; l++) begin
        if (!read_request[l] && read_address[l] != 8'd0) begin
          fault($sformatf("read address %0d driven without request on layer %0d", read_address[l], l + 2));
        end
        if (read_request[l] && read_grant[l]) begin
          last_read_tick <= tick;
        end
        if (read_request[l]) begin
          if (!owned) begin
            fault($sformatf("read on layer %0d outside ownership", l + 2));
          end else if (int'(read_address[l][7]) != current_slot) begin
            fault($sformatf("read of slot %0d during event of slot %0d", read_address[l][7], current_slot));
          end else if (int'(read_address[l][6:0]) >= case_hits[current][l]) begin
            fault($sformatf("read of hit %0d beyond %0d hits on layer %0d", read_address[l][6:0],
                            case_hits[current][l], l + 2));
          end
        end
      end

      if (!seg_write && (seg_slot || seg_address != 8'd0 || seg_data != 64'd0)) begin
        fault("segment store request driven without write");
      end
      if (seg_write) begin
        if (current < 0 || int'(seg_slot) != current_slot) begin
          fault($sformatf("segment write to slot %0d outside its event", seg_slot));
        end else if (store_used[seg_slot][seg_address]) begin
          fault($sformatf("segment address %0d written twice", seg_address));
        end
        if (event_out_valid) begin
          fault("segment written while the descriptor is offered");
        end
        store[seg_slot][seg_address]      <= seg_data;
        store_used[seg_slot][seg_address] <= 1'b1;
      end

      if (seg_claim) begin
        if (!seg_slot_free[seg_claim_slot] || int'(seg_claim_slot) != current_slot) begin
          fault($sformatf("claim of segment slot %0d", seg_claim_slot));
        end
        seg_slot_free[seg_claim_slot] <= 1'b0;
        claims++;
        for (int a = 0; a < 256; a++) begin
          store_used[seg_claim_slot][a] <= 1'b0;
        end
      end

      if (hit_release) begin
        if (!owned || int'(hit_release_slot) != current_slot) begin
          fault($sformatf("release of hit slot %0d", hit_release_slot));
        end
        if (tick - last_read_tick < 2) begin
          fault("hit slot released with a read in flight");
        end
        hit_free[hit_release_slot] <= 1'b1;
        owned <= 1'b0;
        releases++;
      end

      // An event is taken into the intake register at the handshake and
      // started when the unit accepts it
      if (event_valid && event_ready) begin
        handshakes <= handshakes + 1;
      end
      if (dut.accept) begin
        if (owned || event_out_valid) begin
          fault("event accepted while the previous one is open");
        end
        owned          <= 1'b1;
        current        <= int'(dut.intake_event.number);
        current_slot   <= int'(dut.intake_event.slot);
        refuse_percent <= case_refuse[dut.intake_event.number];
        accept_tick[dut.intake_event.number] <= tick;
        accepted                             <= accepted + 1;
        if (case_mode[dut.intake_event.number] == FROZEN) begin
          frozen <= 1'b1;
        end
      end

      if (event_out_valid && event_out_ready) begin
        taken.push_back(event_out);
      end

      if (out_waiting && event_out != held_out) begin
        fault("descriptor changed while waiting for ready");
      end
      held_out       <= event_out;
      out_waiting    <= event_out_valid && !event_out_ready;
      out_valid_seen <= event_out_valid;
      if (event_out_valid && !out_valid_seen) begin
        done_tick[out_index] <= tick;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result check
  // ---------------------------------------------------------------------------
  int cycles_measured [$];

  task automatic check_event(input int n, input event_t result);
    event_t sent;
    bit     cut;
    bit     overflow;
    int     kept;
    int     count;
    int     base;
    int     cycles;
    int     slot;
    int     bad;

    sent     = case_event[n];
    slot     = int'(sent.slot);
    cut      = case_mode[n] == DEADLINE || case_mode[n] == EXPIRED;
    overflow = 1'b0;
    bad      = errors;
    cycles   = done_tick[n] - accept_tick[n];

    if (result.slot != sent.slot || result.config_set != sent.config_set || result.number != sent.number
        || result.stamp != sent.stamp || result.pixels != sent.pixels || result.sweeps != sent.sweeps
        || result.windows != sent.windows || result.flags.hit_overflow != sent.flags.hit_overflow
        || result.flags.pixel_overflow != sent.flags.pixel_overflow
        || result.flags.neighbour_overflow != sent.flags.neighbour_overflow
        || result.flags.window_overflow != sent.flags.window_overflow
        || result.flags.framing_error != sent.flags.framing_error) begin
      fault($sformatf("%s: descriptor fields changed, number %0d stamp %h/%h", case_name[n], result.number,
                      result.stamp, sent.stamp));
    end
    if (result.flags.truncated != cut) begin
      fault($sformatf("%s: truncated %0d, expected %0d", case_name[n], result.flags.truncated, cut));
    end
    if (case_mode[n] == DEADLINE && cycles > case_after[n] + 6) begin
      fault($sformatf("%s: stopped %0d cycles after accept for a deadline at %0d", case_name[n], cycles,
                      case_after[n]));
    end

    for (int p = 0; p < 3; p++) begin
      kept  = (case_total[n][p] < region_size(p)) ? case_total[n][p] : region_size(p);
      base  = region_base(p);
      count = (p == 0) ? int'(result.segments_23) : (p == 1) ? int'(result.segments_34)
                                                             : int'(result.segments_45);
      if (case_total[n][p] > region_size(p)) begin
        overflow = 1'b1;
      end
      if (cut ? count > kept : count != kept) begin
        fault($sformatf("%s: pair %0d stored %0d segments, expected %0d", case_name[n], p, count, kept));
      end
      for (int k = 0; k < region_size(p); k++) begin
        if (k < count && k < kept) begin
          if (!store_used[slot][base + k]) begin
            fault($sformatf("%s: address %0d not written", case_name[n], base + k));
          end else if (store[slot][base + k] != case_segment[n][p][k]) begin
            fault($sformatf("%s: address %0d holds %h, expected %h", case_name[n], base + k,
                            store[slot][base + k], case_segment[n][p][k]));
          end
        end else if (store_used[slot][base + k]) begin
          fault($sformatf("%s: address %0d written beyond the count", case_name[n], base + k));
        end
      end
    end

    if (!cut && result.flags.segment_overflow != overflow) begin
      fault($sformatf("%s: segment overflow %0d, expected %0d", case_name[n], result.flags.segment_overflow,
                      overflow));
    end
    if (cut && result.flags.segment_overflow && !overflow) begin
      fault($sformatf("%s: segment overflow without one", case_name[n]));
    end

    $display("%-24s %s cycles %5d  segments %3d %3d %3d  overflow %0d truncated %0d",
             case_name[n], (errors == bad) ? "ok  " : "MISS", cycles, result.segments_23,
             result.segments_34, result.segments_45, result.flags.segment_overflow, result.flags.truncated);
    if (case_measure[n] != 0) begin
      cycles_measured.push_back(cycles);
      if (LANES >= 16 && cycles > BUDGET) begin
        fault($sformatf("%s: %0d cycles exceed the budget of %0d", case_name[n], cycles, BUDGET));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event source
  // ---------------------------------------------------------------------------
  function automatic event_t random_event();
    logic [127:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom};
    return event_t'(bits[$bits(event_t)-1:0]);
  endfunction

  function automatic config_t random_config();
    logic [159:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom};
    return config_t'(bits[$bits(config_t)-1:0]);
  endfunction

  function automatic limit_t random_limit();
    limit_t value;
    value.phi = 12'($urandom_range(255));
    value.z   = 12'($urandom);
    return value;
  endfunction

  initial begin
    string  path;
    int     slot;
    int     offset;
    event_t next;
    config_t chosen;
    config_t other;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "FAIL doublet_former_tb: no +cases=<file>");
    end
    read_cases(path);
    for (int a = 0; a < 256; a++) begin
      store_used[0][a] = 1'b0;
      store_used[1][a] = 1'b0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < event_count; n++) begin
      slot = n % 2;
      @(negedge clk);
      while (!hit_free[slot]) begin
        @(negedge clk);
      end
      fill_slot(n, slot);
      hit_free[slot] = 1'b0;

      // Descriptor with random passing fields
      next                          = random_event();
      next.slot                     = 1'(slot);
      next.config_set               = 1'(case_set[n]);
      next.number                   = 16'(n);
      next.flags.segment_overflow   = 1'b0;
      next.flags.truncated          = 1'b0;

      chosen           = CONFIG_DEFAULT;
      chosen.window_23 = case_window[n][0];
      chosen.window_34 = case_window[n][1];
      chosen.window_45 = case_window[n][2];
      other            = random_config();
      other.window_23  = random_limit();
      other.window_34  = random_limit();
      other.window_45  = random_limit();
      config_set0      = (case_set[n] == 0) ? chosen : other;
      config_set1      = (case_set[n] == 0) ? other : chosen;

      offset = (case_mode[n] == DEADLINE) ? DEADLINE_FORMER - case_after[n]
             : (case_mode[n] == EXPIRED)  ? DEADLINE_FORMER + 200 : 0;

      // Offered once the unit can start it, since a stamp would age in the
      // intake register
      while (owned || event_out_valid || !seg_slot_free[slot]) begin
        @(negedge clk);
      end
      event_valid = 1'b1;
      while (handshakes <= n) begin
        next.stamp    = cycle - 16'(offset);
        event_in      = next;
        case_event[n] = next;
        @(negedge clk);
      end
      event_valid = 1'b0;
      event_in    = random_event();

      // Config sets change after the accept, the event keeps its own
      config_set0 = random_config();
      config_set1 = random_config();
      repeat ($urandom_range(3)) @(negedge clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Event sink
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    event_out_ready <= ($urandom_range(99) < 60);
  end

  initial begin
    event_t result;
    int     delay;
    int     slot;

    @(posedge rst_n);
    while (out_index < event_count) begin
      @(negedge clk);
      if (taken.size() != 0) begin
        result = taken.pop_front();
        check_event(out_index, result);
        if (case_mode[out_index] == FROZEN) begin
          frozen = 1'b0;
        end
        slot  = int'(result.slot);
        delay = $urandom_range(40);
        out_index++;
        fork
          begin
            automatic int free_slot = slot;
            repeat (delay) @(negedge clk);
            seg_slot_free[free_slot] = 1'b1;
          end
        join_none
      end
    end

    repeat (20) @(posedge clk);
    foreach (cycles_measured[i]) begin
      $display("FIGURE former_cycles %0d", cycles_measured[i]);
    end
    $display("FIGURE lanes %0d", LANES);
    if (claims != event_count || releases != event_count) begin
      fault($sformatf("%0d claims and %0d releases for %0d events", claims, releases, event_count));
    end
    if (errors == 0) begin
      $display("PASS doublet_former_tb: %0d events checked", event_count);
    end else begin
      $display("FAIL doublet_former_tb: %0d mismatches in %0d events", errors, event_count);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL doublet_former_tb: watchdog, %0d of %0d events out", out_index, event_count);
    $finish;
  end

endmodule
