// =============================================================================
// pixel_filter.sv : pixel compare against windows, result stream
// =============================================================================

module pixel_filter
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Event from the projector
  input  logic                      event_valid,
  output logic                      event_ready,
  input  event_t                    event_in,

  // Window words, two register stages after the projector
  input  logic                      window_valid,
  input  logic [63:0]               window_word,

  // Pixel buffer reads
  output logic                      pixel_read,
  output logic                      pixel_slot,
  output logic [7:0]                pixel_address,
  input  logic [63:0]               pixel_data,

  // Result stream
  output logic [63:0]               res_data,
  output logic                      res_valid,
  input  logic                      res_ready,

  // Event done
  output logic                      pixel_release,
  output logic                      pixel_release_slot,
  output logic                      done_valid,
  output event_t                    done_event
);

endmodule
