// =============================================================================
// reg_port.sv : register file and configuration handover
// =============================================================================

module reg_port
  import gemfish_pkg::*;
(
  // Register side
  input  logic                      clk_reg,
  input  logic                      rst_reg_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // Core side
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  output config_t                   config_set0,
  output config_t                   config_set1,
  output logic                      config_in_force,
  output logic                      configured,
  input  logic [1:0]                set_in_use,
  input  logic [7:0][15:0]          counters
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [31:0] BLOCK_ID       = 32'h524F_4901;

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_WINDOW_23 = 8'h08;
  localparam logic [7:0]  ADDR_WINDOW_34 = 8'h09;
  localparam logic [7:0]  ADDR_WINDOW_45 = 8'h0A;
  localparam logic [7:0]  ADDR_CUT_234   = 8'h0C;
  localparam logic [7:0]  ADDR_CUT_345   = 8'h0D;
  localparam logic [7:0]  ADDR_TOLERANCE = 8'h0E;
  localparam logic [4:0]  ADDR_COUNTERS  = 5'b00010;

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_WAIT,
    TRANSFER_REQUEST,
    TRANSFER_RELEASE
  } transfer_state_t;

  function automatic logic [31:0] limit_word(limit_t limit);
    return {4'd0, limit.z, 4'd0, limit.phi};
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Register side
  config_t                staged_set;
  config_t                transfer_set;
  transfer_state_t        transfer_state;
  logic                   transfer_request;
  logic                   transfer_from_commit;
  logic                   load_staged;
  logic                   load_default;
  logic [1:0]             settle;
  logic                   commit_refused;
  logic                   write_refused;
  logic                   config_differs;
  logic                   core_echo;
  logic                   snapshot_acknowledge;
  logic [7:0][15:0]       counter_copy;

  logic                   access;
  logic                   write_access;
  logic                   window_write;
  logic                   window_refused;
  limit_t                 write_limit;
  logic [7:0]             unused_write_bits;
  logic                   commit;
  logic                   clear_status;
  logic                   commit_pending;
  logic                   core_in_reset;
  logic                   commit_accepted;
  logic                   resend;
  logic                   start_request;
  logic                   snapshot_accept;
  logic [31:0]            status_word;
  logic [31:0]            read_word;

  // Core side
  logic                   transfer_acknowledge;
  logic                   stale_request;
  logic                   core_running;
  logic                   snapshot_request;
  logic [7:0][15:0]       snapshot;
  logic                   take_transfer;
  logic                   snapshot_start;

  // Far side as seen through the synchronisers
  logic                   core_active;
  logic                   core_configured;
  logic                   transfer_acknowledged;
  logic                   snapshot_requested;
  logic                   register_active;
  logic                   transfer_requested;
  logic                   snapshot_acknowledged;
  logic                   core_echoed;

  // ---------------------------------------------------------------------------
  // Synchronisers
  // ---------------------------------------------------------------------------
  // The synchronisers that watch the far side are never reset, so that each
  // side sees the other correctly in the first cycle after its own reset.
  // Each reset crosses as the level of a flop that it clears.

  // Core to register side
  sync_bit u_sync_core_active (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_active)
  );

  sync_bit u_sync_core_configured (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (configured),
    .q     (core_configured)
  );

  sync_bit u_sync_transfer_acknowledge (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (transfer_acknowledge),
    .q     (transfer_acknowledged)
  );

  sync_bit u_sync_snapshot_request (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_requested)
  );

  // Register to core side
  sync_bit u_sync_register_active (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (settle[0]),
    .q     (register_active)
  );

  sync_bit u_sync_transfer_request (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (transfer_request),
    .q     (transfer_requested)
  );

  sync_bit u_sync_snapshot_acknowledge (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledged)
  );

  sync_bit u_sync_core_echo (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_echo),
    .q     (core_echoed)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  assign access = reg_req && !reg_ack;
  assign write_access = access && reg_write;

  assign window_write = write_access && (reg_addr == ADDR_WINDOW_23 || reg_addr == ADDR_WINDOW_34 || reg_addr == ADDR_WINDOW_45);
  assign window_refused = window_write && reg_wdata[11:8] != 4'd0;

  assign write_limit.phi = reg_wdata[11:0];
  assign write_limit.z = reg_wdata[27:16];

  // Bits not named are ignored
  assign unused_write_bits = {reg_wdata[31:28], reg_wdata[15:12]};

  assign commit = write_access && reg_addr == ADDR_CONTROL && reg_wdata[0];
  assign clear_status = write_access && reg_addr == ADDR_CONTROL && reg_wdata[1];

  // Status
  assign commit_pending = transfer_state != TRANSFER_IDLE;
  assign core_in_reset = !core_active || (transfer_acknowledged && (transfer_state == TRANSFER_IDLE || transfer_state == TRANSFER_WAIT));

  assign status_word = {27'd0, config_differs, core_in_reset, write_refused, commit_refused, commit_pending};

  // Read data
  always_comb begin
    read_word = '0;
    case (reg_addr)
      ADDR_ID:        read_word = BLOCK_ID;
      ADDR_STATUS:    read_word = status_word;
      ADDR_WINDOW_23: read_word = limit_word(staged_set.window_23);
      ADDR_WINDOW_34: read_word = limit_word(staged_set.window_34);
      ADDR_WINDOW_45: read_word = limit_word(staged_set.window_45);
      ADDR_CUT_234:   read_word = limit_word(staged_set.cut_234);
      ADDR_CUT_345:   read_word = limit_word(staged_set.cut_345);
      ADDR_TOLERANCE: read_word = limit_word(staged_set.tolerance);
      default: begin
        if (reg_addr[7:3] == ADDR_COUNTERS)
          read_word = {16'd0, counter_copy[reg_addr[2:0]]};
      end
    endcase
  end

  // Acknowledge and read data
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= reg_write ? '0 : read_word;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // Staged set
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      staged_set <= CONFIG_DEFAULT;
    end else if (write_access && !window_refused) begin
      case (reg_addr)
        ADDR_WINDOW_23: staged_set.window_23 <= write_limit;
        ADDR_WINDOW_34: staged_set.window_34 <= write_limit;
        ADDR_WINDOW_45: staged_set.window_45 <= write_limit;
        ADDR_CUT_234:   staged_set.cut_234 <= write_limit;
        ADDR_CUT_345:   staged_set.cut_345 <= write_limit;
        ADDR_TOLERANCE: staged_set.tolerance <= write_limit;
        default: ;
      endcase
    end
  end

  // Sticky status bits, clear before set
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      commit_refused <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      if (clear_status) begin
        commit_refused <= 1'b0;
        write_refused <= 1'b0;
      end
      if (commit && !commit_accepted)
        commit_refused <= 1'b1;
      if (window_refused)
        write_refused <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer, register side
  // ---------------------------------------------------------------------------
  assign commit_accepted = commit && transfer_state == TRANSFER_IDLE && !core_in_reset;
  assign resend = transfer_state == TRANSFER_IDLE && !core_in_reset && !core_configured;
  assign start_request = settle[1] && !load_staged && core_active && !transfer_acknowledged;

  // Core reset noted here, returned to the core
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      core_echo <= 1'b0;
    else
      core_echo <= core_active;
  end

  // Settling after reset
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  // A register-port reset leaves the transfer set as it was, and the defaults
  // are loaded two cycles after the release. The core may go on reading the
  // old set for three core cycles after the request falls, while the reset
  // lasts at least one clk_reg period, so the old set is still held then.
  assign load_default = settle[0] && !settle[1];

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      load_staged <= 1'b0;
    else
      load_staged <= commit_accepted;
  end

  always_ff @(posedge clk_reg) begin
    if (load_staged)
      transfer_set <= staged_set;
    else if (load_default)
      transfer_set <= CONFIG_DEFAULT;
  end

  // Handshake. After a register-port reset a request waits two cycles, until
  // the synchronised acknowledge shows the core after the reset, so that an
  // acknowledge already on its way is never taken for the new transfer.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      transfer_state <= TRANSFER_IDLE;
      transfer_request <= 1'b0;
    end else begin
      case (transfer_state)
        TRANSFER_IDLE: begin
          if (commit_accepted || resend)
            transfer_state <= TRANSFER_WAIT;
        end
        TRANSFER_WAIT: begin
          if (start_request) begin
            transfer_state <= TRANSFER_REQUEST;
            transfer_request <= 1'b1;
          end
        end
        TRANSFER_REQUEST: begin
          if (transfer_acknowledged) begin
            transfer_state <= TRANSFER_RELEASE;
            transfer_request <= 1'b0;
          end else if (!core_active) begin
            transfer_state <= TRANSFER_WAIT;
            transfer_request <= 1'b0;
          end
        end
        default: begin
          if (!transfer_acknowledged)
            transfer_state <= TRANSFER_IDLE;
        end
      endcase
    end
  end

  // Commit bookkeeping
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      transfer_from_commit <= 1'b0;
      config_differs <= 1'b1;
    end else begin
      if (commit_accepted)
        transfer_from_commit <= 1'b1;
      if (transfer_state == TRANSFER_REQUEST && transfer_acknowledged && transfer_from_commit)
        config_differs <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer, core side
  // ---------------------------------------------------------------------------
  assign take_transfer = transfer_requested && !transfer_acknowledge && core_running && register_active && !stale_request && !set_in_use[!config_in_force];

  // After a core reset the core stays out of both handshakes until the
  // register side has noted the reset and both handshakes are idle. A reset
  // too short to sample on clk_reg is then still seen there, and no request
  // or acknowledge from before the reset is taken for a new one.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_running <= 1'b0;
    else if (!core_echoed && !transfer_requested && !snapshot_acknowledged)
      core_running <= 1'b1;
  end

  // Request still seen across a register-port reset is not taken
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      stale_request <= 1'b0;
    else if (!transfer_requested)
      stale_request <= 1'b0;
    else if (!register_active)
      stale_request <= 1'b1;
  end

  // Configuration sets
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_set0 <= CONFIG_DEFAULT;
      config_set1 <= CONFIG_DEFAULT;
    end else if (take_transfer) begin
      if (config_in_force)
        config_set0 <= transfer_set;
      else
        config_set1 <= transfer_set;
    end
  end

  // Set in force and acknowledge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_in_force <= 1'b0;
      configured <= 1'b0;
      transfer_acknowledge <= 1'b0;
    end else if (take_transfer) begin
      config_in_force <= !config_in_force;
      configured <= 1'b1;
      transfer_acknowledge <= 1'b1;
    end else if (!transfer_requested) begin
      transfer_acknowledge <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------
  // Snapshots resume only once a set has arrived after a core reset. By then
  // the register side has seen the reset and no longer copies the old one.
  assign snapshot_start = configured && !snapshot_request && !snapshot_acknowledged && register_active;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      snapshot_request <= 1'b0;
    else if (snapshot_start)
      snapshot_request <= 1'b1;
    else if (snapshot_acknowledged)
      snapshot_request <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (snapshot_start)
      snapshot <= counters;
  end

  // Register side copy
  assign snapshot_accept = snapshot_requested && !snapshot_acknowledge && core_active;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      snapshot_acknowledge <= 1'b0;
      counter_copy <= '0;
    end else if (snapshot_accept) begin
      snapshot_acknowledge <= 1'b1;
      counter_copy <= snapshot;
    end else if (!snapshot_requested || !core_active) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

endmodule
