// =============================================================================
// angle_cut_array.sv : slope cuts between segments sharing a hit
// =============================================================================

module angle_cut_array
  import gemfish_pkg::*;
#(
  parameter int LANES = 16
)
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,
  input  config_t                   config_set0,
  input  config_t                   config_set1,

  // Event from the former
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,

  // Event to the updater
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,

  // Segment store reads
  output logic                      seg_read,
  output logic                      seg_slot,
  output logic [7:0]                seg_address,
  input  logic [63:0]               seg_data,

  // Neighbour table writes
  output logic                      nbr_write,
  output logic                      nbr_slot,
  output logic [7:0]                nbr_address,
  output logic [31:0]               nbr_data
);

endmodule
