// =============================================================================
// sync_reset.sv : reset synchroniser with test-mode bypass
// =============================================================================

module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

endmodule
