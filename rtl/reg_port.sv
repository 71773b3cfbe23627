// =============================================================================
// reg_port.sv : register file and configuration handover
// =============================================================================

module reg_port
  import gemfish_pkg::*;
(
  // Register side
  input  logic                      clk_reg,
  input  logic                      rst_reg_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // Core side
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  output config_t                   config_set0,
  output config_t                   config_set1,
  output logic                      config_in_force,
  output logic                      configured,
  input  logic [1:0]                set_in_use,
  input  logic [7:0][15:0]          counters
);

endmodule
