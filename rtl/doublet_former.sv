// =============================================================================
// doublet_former.sv : lane array pairing hits of adjacent layers
// =============================================================================

module doublet_former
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

  // Event from the loader
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,

  // Event to the angle-cut array
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,

  // Slot ownership
  input  logic [1:0]                seg_slot_free,
  output logic                      seg_claim,
  output logic                      seg_claim_slot,
  output logic                      hit_release,
  output logic                      hit_release_slot,

  // Sector tables
  output logic                      table_slot,
  input  logic [3:0][15:0][6:0]     sector_first,
  input  logic [3:0][15:0][6:0]     sector_second,
  input  logic [3:0][15:0][7:0]     sector_count,

  // Hit memory reads, layers 2 to 5
  output logic [3:0]                read_request,
  output logic [3:0][7:0]           read_address,
  input  logic [3:0]                read_grant,
  input  logic [3:0][31:0]          read_data,

  // Segment store writes
  output logic                      seg_write,
  output logic                      seg_slot,
  output logic [7:0]                seg_address,
  output logic [63:0]               seg_data
);

endmodule
