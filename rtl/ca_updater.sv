// =============================================================================
// ca_updater.sv : cellular-automaton state array and sweeps
// =============================================================================

module ca_updater
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,

  // Event from the angle-cut array
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,

  // Event and surviving chains to the projector
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,
  output logic [SEG_SIZE_23-1:0]    survivors,

  // Neighbour table reads
  output logic                      nbr_read,
  output logic                      nbr_slot,
  output logic [7:0]                nbr_address,
  input  logic [31:0]               nbr_data
);

endmodule
