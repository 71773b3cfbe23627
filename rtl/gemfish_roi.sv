// =============================================================================
// gemfish_roi.sv : region-of-interest pixel reduction engine, top level
// =============================================================================

module gemfish_roi
  import gemfish_pkg::*;
#(
  parameter int LANES = 16
)
(
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // Hit stream
  input  logic [63:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,

  // Result stream
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
