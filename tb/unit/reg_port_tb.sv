// =============================================================================
// reg_port_tb.sv : unit testbench for the register port
// =============================================================================

module reg_port_tb;
  import gemfish_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_WINDOW_23 = 8'h08;
  localparam logic [7:0]  ADDR_WINDOW_34 = 8'h09;
  localparam logic [7:0]  ADDR_WINDOW_45 = 8'h0A;
  localparam logic [7:0]  ADDR_CUT_234   = 8'h0C;
  localparam logic [7:0]  ADDR_CUT_345   = 8'h0D;
  localparam logic [7:0]  ADDR_TOLERANCE = 8'h0E;
  localparam logic [7:0]  ADDR_EVENTS    = 8'h10;

  localparam logic [31:0] BLOCK_ID       = 32'h524F_4901;
  localparam logic [31:0] COMMIT         = 32'h1;
  localparam logic [31:0] CLEAR_STATUS   = 32'h2;

  localparam logic [31:0] COMMIT_PENDING = 32'h01;
  localparam logic [31:0] COMMIT_REFUSED = 32'h02;
  localparam logic [31:0] WRITE_REFUSED  = 32'h04;
  localparam logic [31:0] CORE_IN_RESET  = 32'h08;
  localparam logic [31:0] CONFIG_DIFFERS = 32'h10;

  localparam logic [7:0]  CONFIG_ADDRESS [6] = '{ADDR_WINDOW_23, ADDR_WINDOW_34, ADDR_WINDOW_45,
                                                 ADDR_CUT_234, ADDR_CUT_345, ADDR_TOLERANCE};

  // Age limit of a counter read, in clk_reg cycles
  localparam int SNAPSHOT_AGE = 40;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the unit
  // ---------------------------------------------------------------------------
  logic             clk_reg = 1'b0;
  logic             clk_core = 1'b0;
  logic             register_pin_n = 1'b0;
  logic             core_pin_n = 1'b0;
  logic             rst_reg_n;
  logic             rst_core_n;

  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [7:0]       reg_addr = 8'h00;
  logic [31:0]      reg_wdata = 32'h0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;

  config_t          config_set0;
  config_t          config_set1;
  logic             config_in_force;
  logic             configured;
  logic [1:0]       set_in_use;
  logic [7:0][15:0] counters;

  // Clock ratio 3.5014, so the phase walks through every relation
  localparam real REGISTER_PERIOD = 25.0;
  localparam real CORE_PERIOD     = 7.14;

  always #(REGISTER_PERIOD / 2.0) clk_reg = !clk_reg;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  sync_reset u_register_reset (
    .clk       (clk_reg),
    .rst_in_n  (register_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_reg_n)
  );

  sync_reset u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  reg_port dut (.*);

  // ---------------------------------------------------------------------------
  // Event control model
  // ---------------------------------------------------------------------------
  // Sets in use follow hold_request once a set has arrived, since no event
  // opens before that. Counters rise at different rates and clear on reset.
  logic [1:0] hold_request = 2'b00;
  int         core_cycle;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      set_in_use <= 2'b00;
    else
      set_in_use <= hold_request & {2{configured}};
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counters <= '0;
      core_cycle <= 0;
    end else begin
      core_cycle <= core_cycle + 1;
      for (int k = 0; k < 8; k++) begin
        if (core_cycle % (k + 2) == 0)
          counters[k] <= 16'(((int'(counters[k]) + 1 + 997 * k) > 65535) ? 65535 : (int'(counters[k]) + 1 + 997 * k));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t MISMATCH %s", $time, what);
    end
  endfunction

  function automatic config_t in_force_set();
    return config_in_force ? config_set1 : config_set0;
  endfunction

  function automatic logic [31:0] limit_word(limit_t limit);
    return {4'd0, limit.z, 4'd0, limit.phi};
  endfunction

  function automatic limit_t config_field(config_t set, int index);
    case (index)
      0:       return set.window_23;
      1:       return set.window_34;
      2:       return set.window_45;
      3:       return set.cut_234;
      4:       return set.cut_345;
      default: return set.tolerance;
    endcase
  endfunction

  function automatic config_t with_field(config_t set, int index, limit_t limit);
    config_t result = set;
    case (index)
      0:       result.window_23 = limit;
      1:       result.window_34 = limit;
      2:       result.window_45 = limit;
      3:       result.cut_234 = limit;
      4:       result.cut_345 = limit;
      default: result.tolerance = limit;
    endcase
    return result;
  endfunction

  function automatic config_t random_config();
    config_t set;
    for (int i = 0; i < 6; i++) begin
      limit_t limit;
      limit.phi = (i < 3) ? 12'($urandom_range(0, 255)) : 12'($urandom_range(0, 4095));
      limit.z = 12'($urandom_range(0, 4095));
      set = with_field(set, i, limit);
    end
    return set;
  endfunction

  // Reference state of the register side
  config_t staged_model;
  config_t transfer_model;
  config_t recent_transfers [$];

  function automatic void note_transfer(config_t set);
    transfer_model = set;
    recent_transfers.push_back(set);
    if (recent_transfers.size() > 6)
      void'(recent_transfers.pop_front());
  endfunction

  // A commit whose outcome is not read yet
  config_t commit_candidate;
  bit      candidate_valid = 1'b0;

  function automatic bit recent_transfer(config_t set);
    if (candidate_valid && set == commit_candidate)
      return 1'b1;
    foreach (recent_transfers[i]) begin
      if (recent_transfers[i] == set)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Arrivals at the core. Every switch must carry a set that the register
  // side has held, must not overwrite the set in force, and must wait for
  // the target set to be free.
  int      arrivals = 0;
  config_t last_arrival;
  realtime last_arrival_time = 0.0;

  initial begin
    config_t old_set0;
    config_t old_set1;
    logic    old_force;
    logic    old_reset_n;
    logic    old_pin_n;
    logic [1:0] old_use;
    forever begin
      @(posedge clk_core);
      old_set0 = config_set0;
      old_set1 = config_set1;
      old_force = config_in_force;
      old_use = set_in_use;
      old_reset_n = rst_core_n;
      old_pin_n = core_pin_n;
      #0.2;
      if (old_reset_n && rst_core_n && old_pin_n && core_pin_n) begin
        if (config_in_force != old_force) begin
          arrivals++;
          last_arrival = in_force_set();
          last_arrival_time = $realtime - 0.2;
          check(!old_use[config_in_force], "set taken while in use");
          check(old_force ? config_set1 == old_set1 : config_set0 == old_set0, "set in force overwritten");
          check(recent_transfer(last_arrival), "arrived set was never a transfer set");
          check(configured, "configured after an arrival");
        end else begin
          check(config_set0 == old_set0 && config_set1 == old_set1, "set changed without a switch");
        end
      end
    end
  end

  // Trace of the handshake states with +trace
  bit trace = 1'b0;

  always @(dut.snapshot_request or dut.snapshot_requested or dut.snapshot_acknowledge or dut.snapshot_acknowledged) begin
    if (trace)
      $display("%0t snapshot request %b seen %b acknowledge %b seen %b", $time,
               dut.snapshot_request, dut.snapshot_requested, dut.snapshot_acknowledge, dut.snapshot_acknowledged);
  end

  always @(dut.transfer_state or dut.transfer_request or dut.transfer_acknowledge or rst_core_n or rst_reg_n or dut.configured) begin
    if (trace)
      $display("%0t state %0d request %b seen %b acknowledge %b seen %b core_reset_n %b register_reset_n %b configured %b/%b active %b use %b", $time,
               dut.transfer_state, dut.transfer_request, dut.transfer_requested, dut.transfer_acknowledge, dut.transfer_acknowledged,
               rst_core_n, rst_reg_n, dut.configured, dut.core_configured, dut.core_active, set_in_use);
  end

  // Cases reached, printed at the end
  int abandoned_requests = 0;
  int resends = 0;
  int stale_requests = 0;
  int noted_core_resets = 0;
  int core_waits_for_idle = 0;
  int register_release_with_acknowledge = 0;
  int refused_commits = 0;

  always @(posedge clk_reg) begin
    if (rst_reg_n && dut.transfer_state == 2'd2 && !dut.transfer_acknowledged && !dut.core_active)
      abandoned_requests++;
    if (rst_reg_n && dut.transfer_state == 2'd0 && dut.resend && !dut.commit_accepted)
      resends++;
    if (rst_reg_n && dut.commit && !dut.commit_accepted)
      refused_commits++;
  end

  always @(posedge dut.stale_request)
    stale_requests++;

  always @(negedge dut.core_echo) begin
    if (rst_reg_n)
      noted_core_resets++;
  end

  always @(posedge rst_core_n) begin
    if (dut.transfer_requested)
      core_waits_for_idle++;
  end

  always @(posedge rst_reg_n) begin
    if (dut.transfer_acknowledged || dut.transfer_acknowledge)
      register_release_with_acknowledge++;
  end

  // Data crossings: at every edge where the far side copies the transfer set
  // or the snapshot, the data must have held still for a clk_reg period.
  // Every change counts, so that a reset of the data between clock edges is
  // caught too. The waits sit in initial loops because Verilator does not
  // wake an always block on a hierarchical vector.
  realtime last_transfer_change = 0.0;
  realtime last_snapshot_change = 0.0;

  initial begin
    forever begin
      @(dut.transfer_set);
      last_transfer_change = $realtime;
    end
  end

  initial begin
    forever begin
      @(dut.snapshot);
      last_snapshot_change = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && dut.take_transfer)
      check($realtime - last_transfer_change >= 25.0, "transfer set taken within a clk_reg period of a change");
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n && dut.snapshot_accept)
      check($realtime - last_snapshot_change >= 25.0, "snapshot copied within a clk_reg period of a change");
  end

  // The register side copies the snapshot and nothing else
  initial begin
    logic [7:0][15:0] old_copy;
    forever begin
      @(posedge clk_reg);
      old_copy = dut.counter_copy;
      #0.2;
      if (rst_reg_n && dut.counter_copy != old_copy)
        check(dut.counter_copy == dut.snapshot, "counter copy differs from the snapshot");
    end
  end

  // A request never starts while the far side still acknowledges
  always @(posedge dut.transfer_request) begin
    check(!dut.transfer_acknowledge, "transfer request raised over an acknowledge");
  end

  always @(posedge dut.snapshot_request) begin
    check(!dut.snapshot_acknowledge, "snapshot request raised over an acknowledge");
  end

  // Acknowledge and read data at the port
  int register_release_cycles = 0;

  always @(posedge clk_reg) begin
    if (!register_pin_n)
      register_release_cycles <= 0;
    else if (register_release_cycles < 1000)
      register_release_cycles <= register_release_cycles + 1;
  end

  always @(negedge clk_reg) begin
    if (reg_ack)
      check(register_pin_n && register_release_cycles >= 2, "reg_ack during reset or the two cycles after");
    if (!reg_ack)
      check(reg_rdata == 32'h0, "reg_rdata not zero while reg_ack is low");
  end

  // Counter history, one entry per clk_reg cycle: the value at the edge and
  // the highest value since the previous edge
  logic [15:0] counter_history [SNAPSHOT_AGE][8];
  logic [15:0] peak_history [SNAPSHOT_AGE][8];
  logic [15:0] counter_peak [8] = '{default: 16'h0};
  bit          reset_history [SNAPSHOT_AGE];
  int          history_index = 0;
  longint      register_edges = 0;

  initial begin
    forever begin
      @(posedge clk_core or negedge rst_core_n);
      #0.1;
      for (int k = 0; k < 8; k++) begin
        if (counters[k] > counter_peak[k])
          counter_peak[k] = counters[k];
      end
    end
  end

  always @(posedge clk_reg) begin
    for (int k = 0; k < 8; k++) begin
      counter_history[history_index][k] = counters[k];
      peak_history[history_index][k] = (counters[k] > counter_peak[k]) ? counters[k] : counter_peak[k];
      counter_peak[k] = counters[k];
    end
    reset_history[history_index] = !rst_reg_n;
    history_index = (history_index + 1) % SNAPSHOT_AGE;
    register_edges++;
  end

  function automatic void check_counter(int index, logic [31:0] value);
    int low = 65535;
    int high = int'(counters[index]);
    bit register_reset = 1'b0;
    for (int i = 0; i < SNAPSHOT_AGE; i++) begin
      if (int'(counter_history[i][index]) < low)
        low = int'(counter_history[i][index]);
      if (int'(peak_history[i][index]) > high)
        high = int'(peak_history[i][index]);
      register_reset |= reset_history[i];
    end
    if (register_edges < SNAPSHOT_AGE)
      low = 0;
    check(value[31:16] == 16'h0, "counter upper half");
    check((int'(value) >= low && int'(value) <= high) || (register_reset && value == 0), $sformatf("counter %0d read %0d outside %0d..%0d", index, value, low, high));
  endfunction

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------
  int slowest_ack = 0;
  int last_ack = 0;

  task automatic start_access(bit write, logic [7:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic finish_access(output logic [31:0] read_data);
    int cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end while (!reg_ack && cycles < 10);
    check(reg_ack && cycles <= 3, $sformatf("reg_ack after %0d cycles", cycles));
    if (cycles > slowest_ack)
      slowest_ack = cycles;
    last_ack = cycles;
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = $urandom();
    reg_wdata = $urandom();
    cycles = 0;
    while (reg_ack && cycles < 10) begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end
    check(!reg_ack, "reg_ack falls after reg_req");
  endtask

  task automatic access_register(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_reg);
    #2;
    start_access(write, address, data);
    finish_access(read_data);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access_register(1'b1, address, data, ignored);
    check(ignored == 32'h0, "read data of a write");
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    access_register(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // Staged writes through the model
  task automatic write_config(config_t set);
    for (int i = 0; i < 6; i++)
      write_register(CONFIG_ADDRESS[i], limit_word(config_field(set, i)));
    staged_model = set;
  endtask

  task automatic expect_staged(string what);
    for (int i = 0; i < 6; i++)
      expect_register(CONFIG_ADDRESS[i], limit_word(config_field(staged_model, i)), what);
  endtask

  // Commit with a clear in front, so that the refusal bit tells the outcome
  task automatic commit(output bit accepted);
    logic [31:0] status;
    commit_candidate = staged_model;
    candidate_valid = 1'b1;
    write_register(ADDR_CONTROL, COMMIT | CLEAR_STATUS);
    read_register(ADDR_STATUS, status);
    accepted = !(status & COMMIT_REFUSED);
    if (accepted)
      note_transfer(staged_model);
    candidate_valid = 1'b0;
  endtask

  task automatic wait_until_idle(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (((status & (COMMIT_PENDING | CORE_IN_RESET)) != 0 || !configured) && polls < 400);
    check((status & (COMMIT_PENDING | CORE_IN_RESET)) == 0 && configured, {what, ": transfer did not finish"});
  endtask

  task automatic wait_register_cycles(int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // ---------------------------------------------------------------------------
  // Resets at the pins
  // ---------------------------------------------------------------------------
  task automatic pulse_core_reset(real width);
    core_pin_n = 1'b0;
    #(width);
    core_pin_n = 1'b1;
  endtask

  task automatic assert_register_reset();
    register_pin_n = 1'b0;
    staged_model = CONFIG_DEFAULT;
    note_transfer(CONFIG_DEFAULT);
  endtask

  // Release on a clk_reg edge with an access in the same first cycle
  task automatic release_register_reset(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_reg);
    #2;
    register_pin_n = 1'b1;
    start_access(write, address, data);
    finish_access(read_data);
  endtask

  // Commit and wait for the set to arrive
  task automatic commit_and_arrive(config_t set, string what);
    bit accepted;
    int arrivals_at_start;
    write_config(set);
    arrivals_at_start = arrivals;
    commit(accepted);
    check(accepted, {what, ": commit accepted"});
    wait_until_idle(what);
    check(arrivals == arrivals_at_start + 1, $sformatf("%s: %0d arrivals", what, arrivals - arrivals_at_start));
    check(in_force_set() == set, {what, ": set in force"});
  endtask

  // ---------------------------------------------------------------------------
  // Directed tests
  // ---------------------------------------------------------------------------
  task automatic test_power_up();
    logic [31:0] value;
    $display("test power_up");
    staged_model = CONFIG_DEFAULT;
    note_transfer(CONFIG_DEFAULT);
    #100;
    core_pin_n = 1'b1;
    #50;
    release_register_reset(1'b0, ADDR_ID, 32'h0, value);
    check(value == BLOCK_ID, "ID in the first cycle after reset");
    wait_until_idle("power-up transfer");
    check(configured, "configured after power-up");
    check(arrivals == 1, "one power-up transfer");
    check(config_set0 == CONFIG_DEFAULT && config_set1 == CONFIG_DEFAULT, "default sets");
    expect_register(ADDR_STATUS, CONFIG_DIFFERS, "status after power-up");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    config_t set;
    $display("test registers");
    expect_register(ADDR_ID, BLOCK_ID, "ID");
    expect_register(ADDR_WINDOW_23, 32'h0040_0020, "WINDOW_23 reset");
    expect_register(ADDR_WINDOW_34, 32'h0040_0020, "WINDOW_34 reset");
    expect_register(ADDR_WINDOW_45, 32'h0040_0020, "WINDOW_45 reset");
    expect_register(ADDR_CUT_234, 32'h000C_0008, "CUT_234 reset");
    expect_register(ADDR_CUT_345, 32'h000C_0008, "CUT_345 reset");
    expect_register(ADDR_TOLERANCE, 32'h0020_0010, "TOLERANCE reset");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL reads 0");

    set = random_config();
    write_config(set);
    expect_staged("staged read back");

    // Bits not named
    write_register(ADDR_CUT_234, 32'hFFFF_FFFF);
    staged_model.cut_234 = '{phi: 12'hFFF, z: 12'hFFF};
    expect_register(ADDR_CUT_234, 32'h0FFF_0FFF, "CUT_234 named bits");
    write_register(ADDR_WINDOW_45, 32'hF123_F0FF);
    staged_model.window_45 = '{phi: 12'h0FF, z: 12'h123};
    expect_register(ADDR_WINDOW_45, 32'h0123_00FF, "WINDOW_45 named bits");

    // Unused and read-only addresses
    for (int address = 0; address < 256; address++) begin
      bit used = address inside {8'h00, 8'h01, 8'h02, 8'h08, 8'h09, 8'h0A, 8'h0C, 8'h0D, 8'h0E} || (address >= 8'h10 && address <= 8'h17);
      if (!used || address == 8'h00 || address == 8'h02 || address >= 8'h10) begin
        write_register(8'(address), 32'hFFFF_FFFF);
        read_register(8'(address), value);
        if (!used)
          check(value == 32'h0, $sformatf("unused address 0x%02h reads 0x%08h", address, value));
      end
    end
    expect_register(ADDR_ID, BLOCK_ID, "ID after write");
    expect_staged("staged after writes elsewhere");
    expect_register(ADDR_STATUS, CONFIG_DIFFERS, "status after writes elsewhere");
    check(arrivals == 1, "no transfer without a commit");
  endtask

  task automatic test_refused_writes();
    $display("test refused_writes");
    write_register(ADDR_WINDOW_34, 32'h0000_0100);
    expect_register(ADDR_WINDOW_34, limit_word(staged_model.window_34), "WINDOW_34 keeps its value");
    expect_register(ADDR_STATUS, CONFIG_DIFFERS | WRITE_REFUSED, "WRITE_REFUSED set");
    write_register(ADDR_CONTROL, CLEAR_STATUS);
    expect_register(ADDR_STATUS, CONFIG_DIFFERS, "WRITE_REFUSED cleared");

    write_register(ADDR_WINDOW_23, 32'h0FFF_0FFF);
    expect_register(ADDR_WINDOW_23, limit_word(staged_model.window_23), "WINDOW_23 keeps its value");
    write_register(ADDR_WINDOW_45, 32'h0FFF_0800);
    expect_register(ADDR_WINDOW_45, limit_word(staged_model.window_45), "WINDOW_45 keeps its value");

    write_register(ADDR_WINDOW_23, 32'h0FFF_00FF);
    staged_model.window_23 = '{phi: 12'd255, z: 12'hFFF};
    expect_register(ADDR_WINDOW_23, 32'h0FFF_00FF, "WINDOW_23 phi 255 taken");
    write_register(ADDR_TOLERANCE, 32'h0ABC_0FFF);
    staged_model.tolerance = '{phi: 12'hFFF, z: 12'hABC};
    expect_register(ADDR_TOLERANCE, 32'h0ABC_0FFF, "TOLERANCE phi above 255 taken");
    expect_register(ADDR_STATUS, CONFIG_DIFFERS | WRITE_REFUSED, "WRITE_REFUSED sticky");
    write_register(ADDR_CONTROL, CLEAR_STATUS);
    expect_register(ADDR_STATUS, CONFIG_DIFFERS, "WRITE_REFUSED cleared again");
  endtask

  task automatic test_commit();
    config_t before_other;
    config_t set;
    bit accepted;
    int arrivals_at_start;
    $display("test commit");
    set = random_config();
    write_config(set);
    arrivals_at_start = arrivals;
    before_other = in_force_set();
    note_transfer(set);
    write_register(ADDR_CONTROL, COMMIT);
    wait_until_idle("commit");
    check(arrivals == arrivals_at_start + 1, "one arrival per commit");
    check(in_force_set() == set, "committed set in force");
    check((config_in_force ? config_set0 : config_set1) == before_other, "older set kept");
    expect_register(ADDR_STATUS, 32'h0, "status after commit");

    for (int n = 0; n < 4; n++)
      commit_and_arrive(random_config(), $sformatf("commit %0d", n));

    // Commit with a clear, while idle
    write_register(ADDR_WINDOW_23, 32'h0000_0100);
    set = random_config();
    write_config(set);
    arrivals_at_start = arrivals;
    commit(accepted);
    check(accepted, "commit with clear accepted");
    wait_until_idle("commit with clear");
    check(in_force_set() == set, "commit with clear arrives");
    expect_register(ADDR_STATUS, 32'h0, "clear acted with the commit");
  endtask

  task automatic test_commit_while_pending();
    config_t first;
    config_t second;
    config_t kept;
    logic [31:0] value;
    int arrivals_at_start;
    $display("test commit_while_pending");

    // The set not in force is in use, so the transfer is held
    kept = in_force_set();
    hold_request = 2'b00;
    hold_request[!config_in_force] = 1'b1;
    wait_register_cycles(3);
    first = random_config();
    write_config(first);
    arrivals_at_start = arrivals;
    note_transfer(first);
    write_register(ADDR_CONTROL, COMMIT);
    expect_register(ADDR_STATUS, COMMIT_PENDING, "pending while held");
    wait_register_cycles(40);
    check(arrivals == arrivals_at_start && in_force_set() == kept, "transfer held by set in use");

    // Writes go to the staged set, a second commit is refused at once
    second = random_config();
    write_config(second);
    expect_staged("staged written during a transfer");
    write_register(ADDR_CONTROL, COMMIT);
    check(last_ack == 1, "refused commit acknowledged in one cycle");
    expect_register(ADDR_STATUS, COMMIT_PENDING | COMMIT_REFUSED, "second commit refused");
    write_register(ADDR_CONTROL, CLEAR_STATUS | COMMIT);
    expect_register(ADDR_STATUS, COMMIT_PENDING | COMMIT_REFUSED, "clear then refuse");
    check(arrivals == arrivals_at_start, "still held");

    // Release, the frozen set arrives
    hold_request = 2'b00;
    wait_until_idle("held transfer");
    check(arrivals == arrivals_at_start + 1, "held transfer arrives once");
    check(in_force_set() == first, "frozen set arrives, not the later writes");
    write_register(ADDR_CONTROL, CLEAR_STATUS);
    read_register(ADDR_STATUS, value);
    check(value == 32'h0, "status after held transfer");

    // Set in force in use does not hold a transfer
    hold_request = 2'b00;
    hold_request[config_in_force] = 1'b1;
    wait_register_cycles(3);
    commit_and_arrive(second, "set in force in use");
    hold_request = 2'b00;

    // Both in use: held until the older one frees
    hold_request = 2'b11;
    wait_register_cycles(3);
    first = random_config();
    write_config(first);
    arrivals_at_start = arrivals;
    note_transfer(first);
    write_register(ADDR_CONTROL, COMMIT);
    wait_register_cycles(30);
    check(arrivals == arrivals_at_start, "held while both sets in use");
    hold_request[config_in_force] = 1'b0;
    wait_register_cycles(30);
    check(arrivals == arrivals_at_start, "held while the older set is in use");
    hold_request = 2'b00;
    wait_until_idle("both in use");
    check(in_force_set() == first && arrivals == arrivals_at_start + 1, "taken once the older set frees");
  endtask

  task automatic test_core_reset();
    config_t committed;
    config_t uncommitted;
    logic [31:0] value;
    bit accepted;
    int arrivals_at_start;
    $display("test core_reset");
    committed = random_config();
    commit_and_arrive(committed, "before core reset");

    // Uncommitted writes must not travel with the resend
    uncommitted = random_config();
    write_config(uncommitted);

    core_pin_n = 1'b0;
    wait_register_cycles(4);
    check(!configured && !config_in_force && config_set0 == CONFIG_DEFAULT && config_set1 == CONFIG_DEFAULT, "core sets cleared by its reset");
    read_register(ADDR_STATUS, value);
    check((value & CORE_IN_RESET) != 0, "CORE_IN_RESET during core reset");
    arrivals_at_start = arrivals;
    commit(accepted);
    check(!accepted, "commit during core reset refused");
    wait_register_cycles(4);
    core_pin_n = 1'b1;
    wait_until_idle("resend after core reset");
    wait_register_cycles(80);
    check(configured, "configured after resend");
    check(arrivals == arrivals_at_start + 1, $sformatf("one resend after core reset, %0d arrivals", arrivals - arrivals_at_start));
    check(in_force_set() == committed, "resend carries the committed set");
    expect_register(ADDR_STATUS, COMMIT_REFUSED, "status after core reset");
    write_register(ADDR_CONTROL, CLEAR_STATUS);
    expect_staged("staged kept over core reset");

    // Read in the first clk_reg cycle after the core reset ends
    pulse_core_reset(100.0);
    @(posedge clk_reg);
    #2;
    core_pin_n = 1'b0;
    wait_register_cycles(3);
    @(posedge clk_reg);
    #2;
    core_pin_n = 1'b1;
    start_access(1'b0, ADDR_STATUS, 32'h0);
    finish_access(value);
    check((value & ~(COMMIT_PENDING | CORE_IN_RESET)) == 32'h0, "status read in the first cycle after core reset");
    wait_until_idle("resend after read");
    check(in_force_set() == committed, "resend after read");

    // Commit in the first clk_reg cycle after the core reset ends
    core_pin_n = 1'b0;
    wait_register_cycles(3);
    @(posedge clk_reg);
    #2;
    core_pin_n = 1'b1;
    arrivals_at_start = arrivals;
    commit_candidate = staged_model;
    candidate_valid = 1'b1;
    start_access(1'b1, ADDR_CONTROL, COMMIT | CLEAR_STATUS);
    finish_access(value);
    read_register(ADDR_STATUS, value);
    accepted = !(value & COMMIT_REFUSED);
    if (accepted)
      note_transfer(staged_model);
    candidate_valid = 1'b0;
    wait_until_idle("commit after core reset");
    wait_register_cycles(40);
    check(arrivals == arrivals_at_start + 1, $sformatf("one arrival after core reset and commit, %0d", arrivals - arrivals_at_start));
    check(in_force_set() == (accepted ? uncommitted : committed), "commit in the first cycle after core reset");
    $display("  commit in the first cycle after core reset %s", accepted ? "accepted" : "refused");
    if (accepted)
      committed = uncommitted;

    // Core reset during a held transfer
    hold_request = 2'b11;
    wait_register_cycles(3);
    uncommitted = random_config();
    write_config(uncommitted);
    arrivals_at_start = arrivals;
    commit(accepted);
    check(accepted, "commit before core reset accepted");
    wait_register_cycles(20);
    check(arrivals == arrivals_at_start, "held before core reset");
    pulse_core_reset(60.0);
    wait_until_idle("transfer after core reset");
    wait_register_cycles(40);
    check(arrivals == arrivals_at_start + 1 && in_force_set() == uncommitted, "abandoned transfer sent again after core reset");
    hold_request = 2'b00;

    // Short core resets at many phases
    for (int n = 0; n < 24; n++) begin
      #($urandom_range(0, 25000) / 1000.0);
      arrivals_at_start = arrivals;
      pulse_core_reset(0.2 + $urandom_range(0, 8000) / 1000.0);
      wait_until_idle("short core reset");
      wait_register_cycles(40);
      check(configured && in_force_set() == uncommitted, $sformatf("short core reset %0d resent", n));
      check(arrivals == arrivals_at_start + 1, $sformatf("short core reset %0d: %0d arrivals", n, arrivals - arrivals_at_start));
    end
    expect_register(ADDR_STATUS, 32'h0, "status after short core resets");

    // Short core resets that cut a snapshot request, with a transfer ready to
    // start, so that the core is configured again at once
    for (int n = 0; n < 60; n++) begin
      arrivals_at_start = arrivals;
      if (n % 2 == 1) begin
        hold_request = 2'b11;
        uncommitted = random_config();
        write_config(uncommitted);
        commit(accepted);
        check(accepted, "commit before a cut snapshot");
        hold_request = 2'b00;
      end
      @(posedge dut.snapshot_request);
      #($urandom_range(0, 12000) / 1000.0);
      pulse_core_reset(0.2 + $urandom_range(0, 5000) / 1000.0);
      wait_until_idle("cut snapshot");
      wait_register_cycles(40);
      check(configured && in_force_set() == uncommitted, $sformatf("cut snapshot %0d: set in force", n));
      for (int k = 0; k < 8; k++) begin
        read_register(ADDR_EVENTS + 8'(k), value);
        check_counter(k, value);
      end
    end
  endtask

  task automatic test_register_reset();
    config_t set0;
    config_t set1;
    config_t committed;
    logic    force_before;
    logic [31:0] value;
    bit accepted;
    int arrivals_at_start;
    $display("test register_reset");

    for (int commits = 1; commits <= 2; commits++) begin
      for (int n = 0; n < commits; n++)
        commit_and_arrive(random_config(), $sformatf("commit %0d before register reset", n));
      committed = in_force_set();
      write_config(random_config());
      set0 = config_set0;
      set1 = config_set1;
      force_before = config_in_force;
      arrivals_at_start = arrivals;

      assert_register_reset();
      wait_register_cycles(3);
      release_register_reset(1'b0, ADDR_STATUS, 32'h0, value);
      check(value == CONFIG_DIFFERS, $sformatf("status in the first cycle after register reset, 0x%08h", value));
      wait_register_cycles(100);
      check(arrivals == arrivals_at_start, $sformatf("no transfer from a register reset after %0d commits", commits));
      check(config_set0 == set0 && config_set1 == set1 && config_in_force == force_before && configured, "core keeps its sets");
      expect_staged("staged defaults after register reset");
      expect_register(ADDR_STATUS, CONFIG_DIFFERS, "CONFIG_DIFFERS after register reset");
      for (int k = 0; k < 8; k++) begin
        read_register(ADDR_EVENTS + 8'(k), value);
        check_counter(k, value);
      end

      // A core reset now sends the defaults
      pulse_core_reset(40.0);
      wait_until_idle("resend after both resets");
      wait_register_cycles(40);
      check(arrivals == arrivals_at_start + 1 && in_force_set() == CONFIG_DEFAULT, "defaults sent after both resets");
      expect_register(ADDR_STATUS, CONFIG_DIFFERS, "resend is not a commit");
      commit_and_arrive(committed, "commit after register reset");
      expect_register(ADDR_STATUS, 32'h0, "CONFIG_DIFFERS cleared by commit");
    end

    // Commit in the first cycle after the register reset ends
    commit_and_arrive(random_config(), "commit before register reset");
    write_config(random_config());
    arrivals_at_start = arrivals;
    assert_register_reset();
    #37.0;
    release_register_reset(1'b1, ADDR_CONTROL, COMMIT, value);
    wait_until_idle("commit in the first cycle");
    check(arrivals == arrivals_at_start + 1 && in_force_set() == CONFIG_DEFAULT, "commit in the first cycle after register reset");
    expect_register(ADDR_STATUS, 32'h0, "status after first-cycle commit");

    // Register reset during a held transfer
    committed = in_force_set();
    hold_request = 2'b11;
    wait_register_cycles(3);
    write_config(random_config());
    arrivals_at_start = arrivals;
    commit(accepted);
    check(accepted, "commit before register reset accepted");
    wait_register_cycles(20);
    set0 = config_set0;
    set1 = config_set1;
    assert_register_reset();
    #($urandom_range(1000, 60000) / 1000.0);
    release_register_reset(1'b0, ADDR_STATUS, 32'h0, value);
    check(value == CONFIG_DIFFERS, $sformatf("status after reset during transfer, 0x%08h", value));
    hold_request = 2'b00;
    wait_register_cycles(100);
    check(arrivals == arrivals_at_start && config_set0 == set0 && config_set1 == set1 && in_force_set() == committed, "dropped transfer leaves the core sets");

    // Register reset in the middle of an access
    @(posedge clk_reg);
    #2;
    start_access(1'b1, ADDR_CUT_345, 32'h0123_0456);
    #3;
    register_pin_n = 1'b0;
    staged_model = CONFIG_DEFAULT;
    note_transfer(CONFIG_DEFAULT);
    wait_register_cycles(3);
    check(!reg_ack, "no acknowledge during reset");
    reg_req = 1'b0;
    release_register_reset(1'b0, ADDR_CUT_345, 32'h0, value);
    check(value == 32'h000C_0008, "access cut by reset");
    commit_and_arrive(random_config(), "commit after reset in an access");
  endtask

  task automatic test_register_reset_in_transfer();
    config_t committed;
    config_t offered;
    logic [31:0] value;
    bit accepted;
    int arrivals_at_start;
    $display("test register_reset_in_transfer");

    // Reset at many points of a transfer, some held by a set in use
    for (int n = 0; n < 80; n++) begin
      committed = in_force_set();
      offered = random_config();
      write_config(offered);
      arrivals_at_start = arrivals;
      if (n % 4 == 3)
        hold_request[!config_in_force] = 1'b1;
      commit(accepted);
      check(accepted, "commit before register reset");
      if (n % 2 == 0) begin
        wait (dut.transfer_request);
        #($urandom_range(0, 60000) / 1000.0);
      end else begin
        #($urandom_range(0, 200000) / 1000.0);
      end
      assert_register_reset();
      hold_request = 2'b00;
      #($urandom_range(100, 40000) / 1000.0);
      release_register_reset(1'b0, ADDR_STATUS, 32'h0, value);
      check((value & ~CORE_IN_RESET) == CONFIG_DIFFERS, $sformatf("status after reset in transfer, 0x%08h", value));
      wait_register_cycles(60);
      check(arrivals <= arrivals_at_start + 1, "at most the committed set arrives");
      check(in_force_set() == committed || in_force_set() == offered, "core holds the old or the committed set");
      check(configured, "core stays configured");
    end
    wait_until_idle("after resets in transfer");
  endtask

  // A short core reset a few cycles after a register-port reset that ended
  // with a commit, while snapshots run
  task automatic test_resets_together();
    logic [31:0] value;
    $display("test resets_together");
    for (int n = 0; n < 150; n++) begin
      assert_register_reset();
      #($urandom_range(1000, 40000) / 1000.0);
      fork
        begin
          #($urandom_range(0, 90000) / 1000.0);
          pulse_core_reset(0.2 + $urandom_range(0, 6000) / 1000.0);
        end
      join_none
      release_register_reset(1'b1, ADDR_CONTROL, COMMIT, value);
      wait_register_cycles(6);
      wait_until_idle("resets together");
      wait_register_cycles(40);
      check(configured && in_force_set() == CONFIG_DEFAULT, $sformatf("resets together %0d: set in force", n));
      for (int k = 0; k < 8; k++) begin
        read_register(ADDR_EVENTS + 8'(k), value);
        check_counter(k, value);
      end
    end
  endtask

  task automatic test_counters();
    logic [31:0] value;
    $display("test counters");
    for (int n = 0; n < 200; n++) begin
      int k = $urandom_range(0, 7);
      read_register(ADDR_EVENTS + 8'(k), value);
      check_counter(k, value);
    end
    pulse_core_reset(80.0);
    for (int n = 0; n < 200; n++) begin
      int k = $urandom_range(0, 7);
      read_register(ADDR_EVENTS + 8'(k), value);
      check_counter(k, value);
    end
    wait_until_idle("counters");
  endtask

  // ---------------------------------------------------------------------------
  // Resets at the crossing edges
  // ---------------------------------------------------------------------------
  function automatic string field_name(int index);
    case (index)
      0:       return "window_23";
      1:       return "window_34";
      2:       return "window_45";
      3:       return "cut_234";
      4:       return "cut_345";
      default: return "tolerance";
    endcase
  endfunction

  function automatic bit fields_apart(config_t first, config_t second);
    for (int i = 0; i < 6; i++) begin
      if (config_field(first, i) == config_field(second, i))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every field differs from both sets, so that a mix shows in any field
  function automatic config_t distinct_config(config_t first, config_t second);
    config_t set;
    do
      set = random_config();
    while (!fields_apart(set, first) || !fields_apart(set, second));
    return set;
  endfunction

  function automatic string field_origins(config_t set, config_t old_set, config_t new_set);
    string text = "";
    for (int i = 0; i < 6; i++) begin
      string origin = "other";
      if (config_field(set, i) == config_field(new_set, i))
        origin = "committed";
      else if (config_field(set, i) == config_field(old_set, i))
        origin = "old";
      else if (config_field(set, i) == config_field(CONFIG_DEFAULT, i))
        origin = "default";
      text = {text, " ", field_name(i), " ", origin};
    end
    return text;
  endfunction

  function automatic string snapshot_origins(logic [7:0][15:0] copy, logic [7:0][15:0] offered,
                                             logic [7:0][15:0] previous);
    string text = "";
    for (int k = 0; k < 8; k++) begin
      string origin = "other";
      if (copy[k] == offered[k])
        origin = "offered";
      else if (copy[k] == previous[k])
        origin = "previous";
      else if (copy[k] == 16'h0)
        origin = "cleared";
      text = {text, $sformatf(" %0d %s", k, origin)};
    end
    return text;
  endfunction

  // Register-port reset just before the core copies the transfer set
  task automatic test_register_reset_at_copy();
    config_t     old_set;
    config_t     committed;
    logic [31:0] value;
    realtime     copy_edge;
    realtime     reset_time;
    real         offset;
    int          arrivals_at_start;
    int          cycles;
    int          landed = 0;
    int          taken = 0;
    int          offsets = 0;
    $display("test register_reset_at_copy");
    hold_request = 2'b00;
    for (int step = 1; step <= 70; step++) begin
      offset = 0.1 * step;
      if (!fields_apart(in_force_set(), CONFIG_DEFAULT))
        commit_and_arrive(distinct_config(in_force_set(), CONFIG_DEFAULT), "set in force apart from the defaults");
      old_set = in_force_set();
      committed = distinct_config(old_set, CONFIG_DEFAULT);
      write_config(committed);
      arrivals_at_start = arrivals;
      note_transfer(committed);
      write_register(ADDR_CONTROL, COMMIT);

      // Copy edge, the one after take_transfer is first seen
      cycles = 0;
      do begin
        @(posedge clk_core);
        copy_edge = $realtime + CORE_PERIOD;
        #0.05;
        cycles++;
      end while (!dut.take_transfer && cycles < 200);
      check(dut.take_transfer && arrivals == arrivals_at_start, $sformatf("copy edge not found ahead of the copy, offset %.1f ns", offset));

      #(copy_edge - $realtime - offset);
      assert_register_reset();
      reset_time = $realtime;
      offsets++;
      #30.0;
      release_register_reset(1'b0, ADDR_STATUS, 32'h0, value);
      check((value & ~CORE_IN_RESET) == CONFIG_DIFFERS, $sformatf("status after a register reset at the copy edge, 0x%08h", value));
      wait_until_idle("register reset at the copy edge");
      wait_register_cycles(20);

      if (arrivals == arrivals_at_start || last_arrival_time > reset_time)
        landed++;
      if (in_force_set() == committed)
        taken++;
      check(arrivals <= arrivals_at_start + 1, $sformatf("register reset %.1f ns before the copy edge: %0d arrivals", offset, arrivals - arrivals_at_start));
      check(in_force_set() == committed || in_force_set() == old_set,
            $sformatf("register reset %.1f ns before the copy edge: core holds neither the old nor the committed set,%s", offset, field_origins(in_force_set(), old_set, committed)));
    end
    $display("  %0d of %0d register resets landed before the copy edge, the core took the committed set after %0d", landed, offsets, taken);
    check(landed == offsets, "register resets landed before the copy edge");
  endtask

  // Core reset just before the register side copies the snapshot
  realtime last_snapshot_copy = 0.0;

  always @(posedge dut.snapshot_acknowledge)
    last_snapshot_copy = $realtime;

  task automatic test_core_reset_at_snapshot();
    logic [7:0][15:0] offered;
    logic [7:0][15:0] previous;
    realtime          copy_edge;
    realtime          reset_time;
    real              offset;
    int               cycles;
    int               landed = 0;
    int               offsets = 0;
    $display("test core_reset_at_snapshot");
    hold_request = 2'b00;
    for (int step = 0; step < 36; step++) begin
      offset = 0.1 + 0.2 * step;
      wait_register_cycles(20);

      // Copy edge, the one after snapshot_accept is first seen
      cycles = 0;
      do begin
        @(posedge clk_reg);
        copy_edge = $realtime + REGISTER_PERIOD;
        #0.05;
        cycles++;
      end while (!dut.snapshot_accept && cycles < 100);
      offered = dut.snapshot;
      previous = dut.counter_copy;
      check(dut.snapshot_accept, $sformatf("snapshot copy edge not found, offset %.1f ns", offset));
      check(offered != previous, "snapshot differs from the copy before it");
      for (int k = 0; k < 8; k++)
        check(offered[k] != 16'h0, $sformatf("counter %0d of the snapshot differs from the cleared value", k));

      #(copy_edge - $realtime - offset);
      core_pin_n = 1'b0;
      reset_time = $realtime;
      offsets++;
      @(posedge clk_reg);
      #0.2;
      if (last_snapshot_copy > reset_time)
        landed++;
      check(dut.counter_copy == offered || dut.counter_copy == previous,
            $sformatf("core reset %.1f ns before the snapshot copy edge: copy is neither the offered snapshot nor the one before,%s", offset, snapshot_origins(dut.counter_copy, offered, previous)));

      #10.0;
      core_pin_n = 1'b1;
      wait_until_idle("core reset at the snapshot copy edge");
      check(in_force_set() == transfer_model, "set sent again after a core reset at the snapshot copy edge");
    end
    $display("  %0d of %0d core resets landed before the snapshot copy edge", landed, offsets);
    check(landed == offsets, "core resets landed before the snapshot copy edge");
  endtask

  // Set in force whenever configured is high while short core resets run
  config_t guarded_set;
  bit      guard_configured = 1'b0;

  initial begin
    forever begin
      @(posedge clk_core);
      #0.2;
      if (guard_configured && configured)
        check(in_force_set() == guarded_set, "configured before the set arrived");
    end
  end

  // Core resets of one clk_core cycle and less, released at phases across a
  // clk_reg period. Those whose synchronised reset ends before the next
  // clk_reg edge cannot be sampled on clk_reg.
  task automatic test_short_core_resets();
    config_t committed;
    realtime register_edge;
    realtime internal_end;
    real     widths [5] = '{7.0, 5.0, 3.0, 1.0, 0.2};
    real     release_phase;
    int      arrivals_at_start;
    int      resets = 0;
    int      between = 0;
    $display("test short_core_resets");
    hold_request = 2'b00;
    committed = distinct_config(in_force_set(), CONFIG_DEFAULT);
    commit_and_arrive(committed, "set before short core resets");
    guarded_set = committed;
    guard_configured = 1'b1;
    foreach (widths[w]) begin
      for (int phase = 0; phase < 16; phase++) begin
        release_phase = widths[w] + 0.3 + phase * (24.4 - widths[w]) / 15.0;
        arrivals_at_start = arrivals;
        @(posedge clk_reg);
        register_edge = $realtime;
        #(release_phase - widths[w]);
        core_pin_n = 1'b0;
        #(widths[w]);
        core_pin_n = 1'b1;
        check(!configured, $sformatf("configured low after a %.1f ns core reset", widths[w]));
        @(posedge rst_core_n);
        internal_end = $realtime;
        resets++;
        if (internal_end < register_edge + REGISTER_PERIOD)
          between++;

        wait_until_idle("short core reset");
        wait_register_cycles(10);
        check(configured && in_force_set() == committed,
              $sformatf("%.1f ns core reset released %.1f ns after a clk_reg edge: set not sent again", widths[w], release_phase));
        check(arrivals == arrivals_at_start + 1,
              $sformatf("%.1f ns core reset released %.1f ns after a clk_reg edge: %0d arrivals", widths[w], release_phase, arrivals - arrivals_at_start));
      end
    end
    guard_configured = 1'b0;
    $display("  %0d of %0d short core resets ended between two clk_reg edges", between, resets);
    check(between > 0, "short core resets ended between two clk_reg edges");
  endtask

  // ---------------------------------------------------------------------------
  // Mixed traffic with resets of either side
  // ---------------------------------------------------------------------------
  // The core must end with one of the sets listed in expected_sets once all
  // is quiet. A register-port reset during a transfer leaves it open whether
  // the core took the committed set.
  config_t expected_sets [$];
  bit      core_reset_running = 1'b0;
  bit      random_holds = 1'b0;

  initial begin
    forever begin
      #($urandom_range(20, 600));
      if (random_holds)
        hold_request = 2'($urandom());
    end
  end

  function automatic bit expected_set(config_t set);
    foreach (expected_sets[i]) begin
      if (expected_sets[i] == set)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic core_reset_later();
    core_reset_running = 1'b1;
    fork
      begin
        #($urandom_range(0, 300000) / 1000.0);
        core_pin_n = 1'b0;
        #($urandom_range(200, 150000) / 1000.0);
        core_pin_n = 1'b1;
        expected_sets = '{transfer_model};
        core_reset_running = 1'b0;
      end
    join_none
  endtask

  task automatic quiet_check(string what);
    random_holds = 1'b0;
    hold_request = 2'b00;
    wait (!core_reset_running);
    wait_until_idle(what);
    wait_register_cycles(60);
    check(configured, {what, ": configured"});
    check(expected_set(in_force_set()), {what, ": set in force"});
    expected_sets = '{in_force_set()};
  endtask

  task automatic test_mixed();
    logic [31:0] value;
    bit accepted;
    int action;
    $display("test mixed");
    expected_sets = '{in_force_set()};
    for (int step = 0; step < 600; step++) begin
      action = $urandom_range(0, 99);
      random_holds = 1'b1;
      if (action < 30) begin
        int index = $urandom_range(0, 5);
        limit_t limit;
        limit.phi = 12'($urandom_range(0, (index < 3 && $urandom_range(0, 3) != 0) ? 255 : 4095));
        limit.z = 12'($urandom());
        write_register(CONFIG_ADDRESS[index], {4'($urandom()), limit.z, 4'($urandom()), limit.phi});
        if (!(index < 3 && limit.phi > 255))
          staged_model = with_field(staged_model, index, limit);
      end else if (action < 50) begin
        int address = $urandom_range(0, 31);
        read_register(8'(address), value);
        if (address >= 8'h10 && address <= 8'h17)
          check_counter(address - 8'h10, value);
        else if (address == ADDR_ID)
          check(value == BLOCK_ID, "mixed ID");
        else if (address == ADDR_STATUS)
          check(value[31:5] == 27'h0, "mixed status bits");
        else if (address inside {8'h08, 8'h09, 8'h0A, 8'h0C, 8'h0D, 8'h0E}) begin
          for (int i = 0; i < 6; i++) begin
            if (CONFIG_ADDRESS[i] == 8'(address))
              check(value == limit_word(config_field(staged_model, i)), $sformatf("mixed staged 0x%02h", address));
          end
        end else
          check(value == 32'h0, $sformatf("mixed unused 0x%02h", address));
      end else if (action < 70) begin
        commit(accepted);
        if (accepted)
          expected_sets = '{staged_model};
      end else if (action < 76) begin
        if (!core_reset_running)
          core_reset_later();
      end else if (action < 82) begin
        wait (!core_reset_running);
        if (!configured)
          expected_sets.push_back(CONFIG_DEFAULT);
        expected_sets.push_back(in_force_set());
        assert_register_reset();
        #($urandom_range(100, 80000) / 1000.0);
        if ($urandom_range(0, 1) == 0) begin
          release_register_reset(1'b0, ADDR_STATUS, 32'h0, value);
          check((value & ~(CORE_IN_RESET | COMMIT_PENDING)) == CONFIG_DIFFERS, $sformatf("mixed status after register reset 0x%08h", value));
        end else begin
          register_pin_n = 1'b1;
        end
      end else if (action < 95) begin
        #($urandom_range(0, 2000));
      end else begin
        quiet_check($sformatf("mixed step %0d", step));
      end
    end
    quiet_check("mixed end");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("reg_port_tb: seed %0d", seed);
    trace = $test$plusargs("trace");

    test_power_up();
    test_registers();
    test_refused_writes();
    test_commit();
    test_commit_while_pending();
    test_core_reset();
    test_register_reset();
    test_register_reset_in_transfer();
    test_resets_together();
    test_counters();
    test_register_reset_at_copy();
    test_core_reset_at_snapshot();
    test_short_core_resets();
    test_mixed();

    $display("reg_port_tb: abandoned requests %0d, resends %0d, refused commits %0d", abandoned_requests, resends, refused_commits);
    $display("reg_port_tb: core reset ends under a request %0d, register reset ends under an acknowledge %0d", core_waits_for_idle, register_release_with_acknowledge);
    $display("reg_port_tb: stale requests %0d, core resets noted %0d, slowest ack %0d", stale_requests, noted_core_resets, slowest_ack);
    $display("reg_port_tb: %0d checks, %0d errors, %0d arrivals", checks, errors, arrivals);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: time limit");
  end

endmodule
