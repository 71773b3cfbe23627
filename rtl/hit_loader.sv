// =============================================================================
// hit_loader.sv : event framing, hit and pixel writes, sector lists
// =============================================================================

module hit_loader
  import gemfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cycle,

  // Hit stream
  input  logic [63:0]               hit_data,
  input  logic                      hit_valid,
  output logic                      hit_ready,

  // Configuration state
  input  logic                      configured,
  input  logic                      config_in_force,

  // Slot ownership
  input  logic [1:0]                hit_slot_free,
  input  logic [1:0]                pixel_slot_free,
  output logic                      open_valid,
  output logic                      open_slot,
  output logic                      open_config_set,
  output logic                      framing_error,

  // Hit memories, layers 2 to 5
  output logic [3:0]                hit_mem_enable,
  output logic [3:0]                hit_mem_write,
  output logic [3:0][7:0]           hit_mem_address,
  output logic [3:0][31:0]          hit_mem_write_data,

  // Former reads
  input  logic [3:0]                read_request,
  input  logic [3:0][7:0]           read_address,
  output logic [3:0]                read_grant,

  // Sector tables of one slot
  input  logic                      table_slot,
  output logic [3:0][15:0][6:0]     sector_first,
  output logic [3:0][15:0][6:0]     sector_second,
  output logic [3:0][15:0][7:0]     sector_count,

  // Pixel buffer writes
  output logic                      pixel_write,
  output logic                      pixel_slot,
  output logic [7:0]                pixel_address,
  output logic [63:0]               pixel_data,

  // Loaded event
  output logic                      event_valid,
  input  logic                      event_ready,
  output event_t                    event_out
);

endmodule
