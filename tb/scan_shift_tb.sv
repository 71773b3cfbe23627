// =============================================================================
// scan_shift_tb.sv : shift test of every scan chain on a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths traced from the netlist (CHAIN_LENGTH, CHAINS)
  `include "scan_chains.svh"

  localparam int MARGIN    = 64;
  localparam int REG_CHAIN = 8;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic [63:0] hit_data = '0;
  logic        hit_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  gemfish_roi dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .hit_data   (hit_data),
    .hit_valid  (1'b0),
    .hit_ready  (hit_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // One xorshift sequence per chain, so that a chain that reaches another
  // chain's output shows up as a mismatch. The table has a fixed size,
  // because Verilator leaves a dynamic array inside an unpacked array empty
  // and the chains would then shift only zeros.
  localparam int LONGEST = 4096;

  bit pattern [CHAINS][LONGEST];

  task automatic make_patterns();
    logic [31:0] state;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] + MARGIN > LONGEST) begin
        $display("scan_shift: FAIL chain %0d of %0d flops is longer than the pattern table",
                 chain, CHAIN_LENGTH[chain]);
        $finish;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int index = 0; index < LONGEST; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][index] = state[0];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Chains on one clock shift while the other clock stands, so that a flop
  // of the wrong clock breaks its chain.
  int checked [CHAINS];
  int wrong   [CHAINS];
  int ones    [CHAINS];

  task automatic shift(input bit register_clock);
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == REG_CHAIN) == register_clock && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    for (int edge_count = 1; edge_count <= longest + MARGIN; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == REG_CHAIN) == register_clock) begin
          scan_in[chain] = pattern[chain][edge_count - 1];
        end
      end
      #10;
      if (register_clock) clk_reg = 1'b1;
      else                clk_core = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == REG_CHAIN) == register_clock && edge_count >= CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] === 1'b1) begin
            ones[chain]++;
          end
          if (scan_out[chain] !== pattern[chain][edge_count - CHAIN_LENGTH[chain]]) begin
            wrong[chain]++;
          end
        end
      end
      clk_core = 1'b0;
      clk_reg  = 1'b0;
      #10;
    end
  endtask

  function automatic string clock_name(input int chain);
    return chain == REG_CHAIN ? "clk_reg" : "clk_core";
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int failed;
    make_patterns();
    #100;
    shift(1'b0);
    shift(1'b1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d clock %s checked %0d ones %0d wrong %0d",
               chain, CHAIN_LENGTH[chain], clock_name(chain),
               checked[chain], ones[chain], wrong[chain]);

      // A chain that shows only one value has not carried the pattern
      if (wrong[chain] != 0 || checked[chain] < MARGIN || ones[chain] == 0 || ones[chain] == checked[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

// =============================================================================
// Clock gate model
// =============================================================================
// Liberty gives the gate's behaviour as a state table, which Yosys does not
// read, so the cell is modelled here: a latch open while the clock is low.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
