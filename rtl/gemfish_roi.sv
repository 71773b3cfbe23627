// =============================================================================
// gemfish_roi.sv : region-of-interest pixel reduction engine, top level
// =============================================================================

module gemfish_roi
  import gemfish_pkg::*;
#(
  parameter int LANES = 12
)
(
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // Hit stream
  input  logic [63:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,

  // Result stream
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Resets
  logic                   core_rst_n;
  logic                   reg_rst_n;

  // Event control
  logic [15:0]            cycle;
  logic [1:0]             hit_slot_free;
  logic [1:0]             seg_slot_free;
  logic [1:0]             pixel_slot_free;
  logic [1:0]             set_in_use;
  logic [7:0][15:0]       counters;

  // Configuration
  config_t                config_set0;
  config_t                config_set1;
  logic                   config_in_force;
  logic                   configured;

  // Loader
  logic                   open_valid;
  logic                   open_slot;
  logic                   header_valid;
  logic                   header_set;
  logic                   framing_error;
  logic [3:0]             hit_mem_enable;
  logic [3:0]             hit_mem_write;
  logic [3:0][7:0]        hit_mem_address;
  logic [3:0][31:0]       hit_mem_write_data;
  logic [3:0][31:0]       hit_mem_read_data;
  logic [3:0]             hit_read_request;
  logic [3:0][7:0]        hit_read_address;
  logic [3:0]             hit_read_grant;
  logic                   table_slot;
  logic [3:0][15:0][6:0]  sector_first;
  logic [3:0][15:0][6:0]  sector_second;
  logic [3:0][15:0][7:0]  sector_count;
  logic                   loader_pixel_write;
  logic                   loader_pixel_slot;
  logic [7:0]             loader_pixel_address;
  logic [63:0]            loader_pixel_data;
  logic                   loaded_valid;
  logic                   loaded_ready;
  event_t                 loaded_event;

  // Former
  logic                   seg_claim;
  logic                   seg_claim_slot;
  logic                   hit_release;
  logic                   hit_release_slot;
  logic                   former_seg_write;
  logic                   former_seg_slot;
  logic [7:0]             former_seg_address;
  logic [63:0]            former_seg_data;
  logic                   formed_valid;
  logic                   formed_ready;
  event_t                 formed_event;

  // Angle-cut array
  logic                   angle_seg_read;
  logic                   angle_seg_slot;
  logic [7:0]             angle_seg_address;
  logic [63:0]            angle_seg_data;
  logic                   angle_nbr_write;
  logic                   angle_nbr_slot;
  logic [7:0]             angle_nbr_address;
  logic [31:0]            angle_nbr_data;
  logic                   cut_valid;
  logic                   cut_ready;
  event_t                 cut_event;

  // Updater
  logic                   updater_nbr_read;
  logic                   updater_nbr_slot;
  logic [7:0]             updater_nbr_address;
  logic [31:0]            updater_nbr_data;
  logic                   updated_valid;
  logic                   updated_ready;
  event_t                 updated_event;
  logic [SEG_SIZE_23-1:0] survivors;

  // Projector
  logic                   projector_seg_read;
  logic                   projector_seg_slot;
  logic [7:0]             projector_seg_address;
  logic [63:0]            projector_seg_data;
  logic                   seg_release;
  logic                   seg_release_slot;
  logic                   projected_valid;
  logic                   projected_ready;
  event_t                 projected_event;
  logic                   window_valid;
  logic [63:0]            window_word;
  logic                   window_valid_stage1;
  logic [63:0]            window_word_stage1;
  logic                   window_valid_stage2;
  logic [63:0]            window_word_stage2;

  // Filter
  logic                   filter_pixel_read;
  logic                   filter_pixel_slot;
  logic [7:0]             filter_pixel_address;
  logic [63:0]            filter_pixel_data;
  logic                   pixel_release;
  logic                   pixel_release_slot;
  logic                   done_valid;
  event_t                 done_event;

  // Macro requests and read data
  logic [1:0]             seg_enable;
  logic [1:0]             seg_write;
  logic [1:0][7:0]        seg_address;
  logic [1:0][63:0]       seg_write_data;
  logic [1:0][63:0]       seg_read_data;
  logic [1:0]             nbr_enable;
  logic [1:0]             nbr_write;
  logic [1:0][7:0]        nbr_address;
  logic [1:0][31:0]       nbr_write_data;
  logic [1:0][31:0]       nbr_read_data;
  logic [1:0]             pix_enable;
  logic [1:0]             pix_write;
  logic [1:0][7:0]        pix_address;
  logic [1:0][63:0]       pix_write_data;
  logic [1:0][63:0]       pix_read_data;

  // Read slots, aligned with the returned data
  logic [1:0]             angle_read_slot;
  logic [1:0]             projector_read_slot;
  logic [1:0]             updater_read_slot;
  logic [1:0]             filter_read_slot;

  // ---------------------------------------------------------------------------
  // Reset synchronisers
  // ---------------------------------------------------------------------------

  sync_reset u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sync_reset u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port and event control
  // ---------------------------------------------------------------------------

  reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .config_set0     (config_set0),
    .config_set1     (config_set1),
    .config_in_force (config_in_force),
    .configured      (configured),
    .set_in_use      (set_in_use),
    .counters        (counters)
  );

  event_ctrl u_event_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cycle              (cycle),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .hit_release        (hit_release),
    .hit_release_slot   (hit_release_slot),
    .seg_claim          (seg_claim),
    .seg_claim_slot     (seg_claim_slot),
    .seg_release        (seg_release),
    .seg_release_slot   (seg_release_slot),
    .pixel_release      (pixel_release),
    .pixel_release_slot (pixel_release_slot),
    .hit_slot_free      (hit_slot_free),
    .seg_slot_free      (seg_slot_free),
    .pixel_slot_free    (pixel_slot_free),
    .header_valid       (header_valid),
    .header_set         (header_set),
    .done_valid         (done_valid),
    .done_event         (done_event),
    .set_in_use         (set_in_use),
    .framing_error      (framing_error),
    .counters           (counters)
  );

  // ---------------------------------------------------------------------------
  // Processing units
  // ---------------------------------------------------------------------------

  hit_loader u_hit_loader (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cycle              (cycle),
    .hit_data           (hit_data),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .configured         (configured),
    .config_in_force    (config_in_force),
    .hit_slot_free      (hit_slot_free),
    .pixel_slot_free    (pixel_slot_free),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .header_valid       (header_valid),
    .header_set         (header_set),
    .framing_error      (framing_error),
    .hit_mem_enable     (hit_mem_enable),
    .hit_mem_write      (hit_mem_write),
    .hit_mem_address    (hit_mem_address),
    .hit_mem_write_data (hit_mem_write_data),
    .read_request       (hit_read_request),
    .read_address       (hit_read_address),
    .read_grant         (hit_read_grant),
    .table_slot         (table_slot),
    .sector_first       (sector_first),
    .sector_second      (sector_second),
    .sector_count       (sector_count),
    .pixel_write        (loader_pixel_write),
    .pixel_slot         (loader_pixel_slot),
    .pixel_address      (loader_pixel_address),
    .pixel_data         (loader_pixel_data),
    .event_valid        (loaded_valid),
    .event_ready        (loaded_ready),
    .event_out          (loaded_event)
  );

  doublet_former #(
    .LANES (LANES)
  ) u_doublet_former (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cycle            (cycle),
    .config_set0      (config_set0),
    .config_set1      (config_set1),
    .event_valid      (loaded_valid),
    .event_ready      (loaded_ready),
    .event_in         (loaded_event),
    .event_out_valid  (formed_valid),
    .event_out_ready  (formed_ready),
    .event_out        (formed_event),
    .seg_slot_free    (seg_slot_free),
    .seg_claim        (seg_claim),
    .seg_claim_slot   (seg_claim_slot),
    .hit_release      (hit_release),
    .hit_release_slot (hit_release_slot),
    .table_slot       (table_slot),
    .sector_first     (sector_first),
    .sector_second    (sector_second),
    .sector_count     (sector_count),
    .read_request     (hit_read_request),
    .read_address     (hit_read_address),
    .read_grant       (hit_read_grant),
    .read_data        (hit_mem_read_data),
    .seg_write        (former_seg_write),
    .seg_slot         (former_seg_slot),
    .seg_address      (former_seg_address),
    .seg_data         (former_seg_data)
  );

  angle_cut_array #(
    .LANES (LANES)
  ) u_angle_cut_array (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cycle           (cycle),
    .config_set0     (config_set0),
    .config_set1     (config_set1),
    .event_valid     (formed_valid),
    .event_ready     (formed_ready),
    .event_in        (formed_event),
    .event_out_valid (cut_valid),
    .event_out_ready (cut_ready),
    .event_out       (cut_event),
    .seg_read        (angle_seg_read),
    .seg_slot        (angle_seg_slot),
    .seg_address     (angle_seg_address),
    .seg_data        (angle_seg_data),
    .nbr_write       (angle_nbr_write),
    .nbr_slot        (angle_nbr_slot),
    .nbr_address     (angle_nbr_address),
    .nbr_data        (angle_nbr_data)
  );

  ca_updater u_ca_updater (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cycle           (cycle),
    .event_valid     (cut_valid),
    .event_ready     (cut_ready),
    .event_in        (cut_event),
    .event_out_valid (updated_valid),
    .event_out_ready (updated_ready),
    .event_out       (updated_event),
    .survivors       (survivors),
    .nbr_read        (updater_nbr_read),
    .nbr_slot        (updater_nbr_slot),
    .nbr_address     (updater_nbr_address),
    .nbr_data        (updater_nbr_data)
  );

  roi_projector u_roi_projector (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cycle            (cycle),
    .config_set0      (config_set0),
    .config_set1      (config_set1),
    .event_valid      (updated_valid),
    .event_ready      (updated_ready),
    .event_in         (updated_event),
    .survivors        (survivors),
    .event_out_valid  (projected_valid),
    .event_out_ready  (projected_ready),
    .event_out        (projected_event),
    .window_valid     (window_valid),
    .window_word      (window_word),
    .seg_release      (seg_release),
    .seg_release_slot (seg_release_slot),
    .seg_read         (projector_seg_read),
    .seg_slot         (projector_seg_slot),
    .seg_address      (projector_seg_address),
    .seg_data         (projector_seg_data)
  );

  // Window path to the filter
  // Two register stages, because the projector sits in the east corridor and
  // the filter at the west end of the south row.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_valid_stage1 <= 1'b0;
      window_valid_stage2 <= 1'b0;
    end else begin
      window_valid_stage1 <= window_valid;
      window_valid_stage2 <= window_valid_stage1;
    end
  end

  always_ff @(posedge clk_core) begin
    window_word_stage1 <= window_word;
    window_word_stage2 <= window_word_stage1;
  end

  pixel_filter u_pixel_filter (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .event_valid        (projected_valid),
    .event_ready        (projected_ready),
    .event_in           (projected_event),
    .window_valid       (window_valid_stage2),
    .window_word        (window_word_stage2),
    .pixel_read         (filter_pixel_read),
    .pixel_slot         (filter_pixel_slot),
    .pixel_address      (filter_pixel_address),
    .pixel_data         (filter_pixel_data),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .pixel_release      (pixel_release),
    .pixel_release_slot (pixel_release_slot),
    .done_valid         (done_valid),
    .done_event         (done_event)
  );

  // ---------------------------------------------------------------------------
  // Memory requests
  // ---------------------------------------------------------------------------

  // Idle users drive zeros, so each macro takes the OR of its users' requests
  // for its own slot.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      seg_enable[m]     = (former_seg_write & (former_seg_slot == 1'(m)))
                        | (angle_seg_read & (angle_seg_slot == 1'(m)))
                        | (projector_seg_read & (projector_seg_slot == 1'(m)));
      seg_write[m]      = former_seg_write & (former_seg_slot == 1'(m));
      seg_address[m]    = ({8{former_seg_write & (former_seg_slot == 1'(m))}} & former_seg_address)
                        | ({8{angle_seg_read & (angle_seg_slot == 1'(m))}} & angle_seg_address)
                        | ({8{projector_seg_read & (projector_seg_slot == 1'(m))}} & projector_seg_address);
      seg_write_data[m] = {64{former_seg_write & (former_seg_slot == 1'(m))}} & former_seg_data;

      nbr_enable[m]     = (angle_nbr_write & (angle_nbr_slot == 1'(m)))
                        | (updater_nbr_read & (updater_nbr_slot == 1'(m)));
      nbr_write[m]      = angle_nbr_write & (angle_nbr_slot == 1'(m));
      nbr_address[m]    = ({8{angle_nbr_write & (angle_nbr_slot == 1'(m))}} & angle_nbr_address)
                        | ({8{updater_nbr_read & (updater_nbr_slot == 1'(m))}} & updater_nbr_address);
      nbr_write_data[m] = {32{angle_nbr_write & (angle_nbr_slot == 1'(m))}} & angle_nbr_data;

      pix_enable[m]     = (loader_pixel_write & (loader_pixel_slot == 1'(m)))
                        | (filter_pixel_read & (filter_pixel_slot == 1'(m)));
      pix_write[m]      = loader_pixel_write & (loader_pixel_slot == 1'(m));
      pix_address[m]    = ({8{loader_pixel_write & (loader_pixel_slot == 1'(m))}} & loader_pixel_address)
                        | ({8{filter_pixel_read & (filter_pixel_slot == 1'(m))}} & filter_pixel_address);
      pix_write_data[m] = {64{loader_pixel_write & (loader_pixel_slot == 1'(m))}} & loader_pixel_data;
    end
  end

  // Read data return
  // A reader's slot falls to 0 when it goes idle, so the macro is selected by
  // the slot of its last read, delayed to line up with the capture register.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      angle_read_slot     <= '0;
      projector_read_slot <= '0;
      updater_read_slot   <= '0;
      filter_read_slot    <= '0;
    end else begin
      if (angle_seg_read) begin
        angle_read_slot[0] <= angle_seg_slot;
      end
      if (projector_seg_read) begin
        projector_read_slot[0] <= projector_seg_slot;
      end
      if (updater_nbr_read) begin
        updater_read_slot[0] <= updater_nbr_slot;
      end
      if (filter_pixel_read) begin
        filter_read_slot[0] <= filter_pixel_slot;
      end
      angle_read_slot[1]     <= angle_read_slot[0];
      projector_read_slot[1] <= projector_read_slot[0];
      updater_read_slot[1]   <= updater_read_slot[0];
      filter_read_slot[1]    <= filter_read_slot[0];
    end
  end

  assign angle_seg_data     = seg_read_data[angle_read_slot[1]];
  assign projector_seg_data = seg_read_data[projector_read_slot[1]];
  assign updater_nbr_data   = nbr_read_data[updater_read_slot[1]];
  assign filter_pixel_data  = pix_read_data[filter_read_slot[1]];

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Hit memories, layers 2 to 5
  sram_256x32 u_hit_mem_0 (
    .clk        (clk_core),
    .enable     (hit_mem_enable[0]),
    .write      (hit_mem_write[0]),
    .address    (hit_mem_address[0]),
    .write_data (hit_mem_write_data[0]),
    .read_data  (hit_mem_read_data[0])
  );

  sram_256x32 u_hit_mem_1 (
    .clk        (clk_core),
    .enable     (hit_mem_enable[1]),
    .write      (hit_mem_write[1]),
    .address    (hit_mem_address[1]),
    .write_data (hit_mem_write_data[1]),
    .read_data  (hit_mem_read_data[1])
  );

  sram_256x32 u_hit_mem_2 (
    .clk        (clk_core),
    .enable     (hit_mem_enable[2]),
    .write      (hit_mem_write[2]),
    .address    (hit_mem_address[2]),
    .write_data (hit_mem_write_data[2]),
    .read_data  (hit_mem_read_data[2])
  );

  sram_256x32 u_hit_mem_3 (
    .clk        (clk_core),
    .enable     (hit_mem_enable[3]),
    .write      (hit_mem_write[3]),
    .address    (hit_mem_address[3]),
    .write_data (hit_mem_write_data[3]),
    .read_data  (hit_mem_read_data[3])
  );

  // Segment stores
  sram_256x64 u_seg_mem_0 (
    .clk        (clk_core),
    .enable     (seg_enable[0]),
    .write      (seg_write[0]),
    .address    (seg_address[0]),
    .write_data (seg_write_data[0]),
    .read_data  (seg_read_data[0])
  );

  sram_256x64 u_seg_mem_1 (
    .clk        (clk_core),
    .enable     (seg_enable[1]),
    .write      (seg_write[1]),
    .address    (seg_address[1]),
    .write_data (seg_write_data[1]),
    .read_data  (seg_read_data[1])
  );

  // Neighbour tables
  sram_256x32 u_nbr_mem_0 (
    .clk        (clk_core),
    .enable     (nbr_enable[0]),
    .write      (nbr_write[0]),
    .address    (nbr_address[0]),
    .write_data (nbr_write_data[0]),
    .read_data  (nbr_read_data[0])
  );

  sram_256x32 u_nbr_mem_1 (
    .clk        (clk_core),
    .enable     (nbr_enable[1]),
    .write      (nbr_write[1]),
    .address    (nbr_address[1]),
    .write_data (nbr_write_data[1]),
    .read_data  (nbr_read_data[1])
  );

  // Pixel buffers
  sram_256x64 u_pix_mem_0 (
    .clk        (clk_core),
    .enable     (pix_enable[0]),
    .write      (pix_write[0]),
    .address    (pix_address[0]),
    .write_data (pix_write_data[0]),
    .read_data  (pix_read_data[0])
  );

  sram_256x64 u_pix_mem_1 (
    .clk        (clk_core),
    .enable     (pix_enable[1]),
    .write      (pix_write[1]),
    .address    (pix_address[1]),
    .write_data (pix_write_data[1]),
    .read_data  (pix_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Driven by the chains after scan insertion
  assign scan_out = '0;

endmodule
