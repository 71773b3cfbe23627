// =============================================================================
// sram_256x32.sv : 256x32 single-port macro with read capture
// =============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

endmodule
