// =============================================================================
// event_ctrl.sv : cycle count, store ownership and event counters
// =============================================================================

module event_ctrl
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic [15:0]               cycle,

  // Ownership of hit halves, segment stores and pixel buffers
  input  logic                      open_valid,
  input  logic                      open_slot,
  input  logic                      open_config_set,
  input  logic                      hit_release,
  input  logic                      hit_release_slot,
  input  logic                      seg_claim,
  input  logic                      seg_claim_slot,
  input  logic                      seg_release,
  input  logic                      seg_release_slot,
  input  logic                      pixel_release,
  input  logic                      pixel_release_slot,
  output logic [1:0]                hit_slot_free,
  output logic [1:0]                seg_slot_free,
  output logic [1:0]                pixel_slot_free,

  // Configuration sets in use
  input  logic                      done_valid,
  input  event_t                    done_event,
  output logic [1:0]                set_in_use,

  // Counters, in register order from EVENTS
  input  logic                      framing_error,
  output logic [7:0][15:0]          counters
);

endmodule
