// =============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam realtime CORE_HALF   = 3.57;
  localparam realtime REG_HALF    = 12.5;
  localparam int      RESET_TICKS = 8;
  localparam int      QUIET_TICKS = 400;
  localparam int      BUSY_TICKS  = 3000;
  localparam int      ACK_LIMIT   = 40;

  localparam logic [63:0] HEADER  = {3'd6, 1'b0, 44'd0, 16'h0001};
  localparam logic [63:0] TRAILER = {3'd6, 1'b1, 60'd0};

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [63:0] hit_data = '0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  gemfish_roi dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF)  clk_reg  = ~clk_reg;

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  // Sampled on the falling edge of each clock, after its flops have settled.
  // Checking starts once both resets have been low for two cycles.
  logic checking = 1'b0;
  int   checks   = 0;
  int   unknowns = 0;

  task automatic sample(input string clock);
    logic [11:0] control;
    control = {hit_ready, res_valid, reg_ack, scan_out};
    checks++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("reset_x: %0t ps %s: hit_ready=%b res_valid=%b reg_ack=%b scan_out=%b",
                 $realtime, clock, hit_ready, res_valid, reg_ack, scan_out);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample("clk_core");
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      sample("clk_reg");
    end
  end

  // Traffic counts
  int hit_words    = 0;
  int result_words = 0;
  int acks         = 0;

  always @(posedge clk_core) begin
    if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
      hit_words++;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_words++;
    end
  end

  always @(posedge reg_ack) begin
    acks++;
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hit words
  // ---------------------------------------------------------------------------
  // Each word waits for hit_ready up to a limit and is then withdrawn, so
  // that a block which never becomes ready still gets hit_valid activity.
  task automatic send_word(input logic [63:0] word);
    int waited;
    @(posedge clk_core);
    hit_data  <= word;
    hit_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (hit_ready !== 1'b1 && waited < 200);
    hit_valid <= 1'b0;
    hit_data  <= '0;
  endtask

  function automatic logic [31:0] hit(input int layer, input int phi, input int z);
    return {layer[2:0], phi[11:0], z[11:0], 5'd1};
  endfunction

  task automatic send_event();
    send_word(HEADER);
    for (int index = 0; index < 8; index++) begin
      send_word({hit(3, 100 + index, 200), hit(2, 100 + index, 200)});
      send_word({hit(5, 100 + index, 200), hit(4, 100 + index, 200)});
      send_word({hit(1, 100 + index, 200), hit(0, 100 + index, 200)});
    end
    send_word(TRAILER);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (2) @(posedge clk_reg);
    checking = 1'b1;
    repeat (RESET_TICKS) @(posedge clk_reg);

    // Both resets released
    @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (QUIET_TICKS) @(posedge clk_core);

    // Traffic on both ports
    fork
      begin
        register_access(1'b0, 8'h00, 32'd0);
        register_access(1'b1, 8'h08, 32'h0030_0018);
        register_access(1'b1, 8'h01, 32'd1);
        register_access(1'b0, 8'h02, 32'd0);
      end
      begin
        send_event();
        send_event();
      end
    join

    // Core reset alone, then register-port reset alone
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_TICKS) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    fork
      send_event();
      register_access(1'b0, 8'h10, 32'd0);
    join
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (RESET_TICKS) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b0, 8'h02, 32'd0);
    repeat (BUSY_TICKS) @(posedge clk_core);

    // Verdict
    $display("reset_x: %0d hit words, %0d result words, %0d register acknowledges",
             hit_words, result_words, acks);
    if (checks == 0) begin
      $display("reset_x: FAIL no samples taken");
    end else if (unknowns > 0) begin
      $display("reset_x: FAIL %0d of %0d samples unknown", unknowns, checks);
    end else if (hit_words == 0 || acks == 0) begin
      $display("reset_x: FAIL no traffic on a port");
    end else begin
      $display("reset_x: PASS %0d samples, none unknown", checks);
    end
    $finish;
  end

endmodule
