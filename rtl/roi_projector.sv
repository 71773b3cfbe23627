// =============================================================================
// roi_projector.sv : windows from surviving chains
// =============================================================================

module roi_projector
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,
  input  config_t                   config_set0,
  input  config_t                   config_set1,

  // Event and surviving chains from the updater
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,
  input  logic [SEG_SIZE_23-1:0]    survivors,

  // Event to the filter
  output logic                      event_out_valid,
  input  logic                      event_out_ready,
  output event_t                    event_out,

  // Window words to the filter
  output logic                      window_valid,
  output logic [63:0]               window_word,

  // Slot ownership
  output logic                      seg_release,
  output logic                      seg_release_slot,

  // Segment store reads
  output logic                      seg_read,
  output logic                      seg_slot,
  output logic [7:0]                seg_address,
  input  logic [63:0]               seg_data
);

endmodule
