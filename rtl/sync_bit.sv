// =============================================================================
// sync_bit.sv : two-stage bit synchroniser
// =============================================================================

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

endmodule
