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

  // ---------------------------------------------------------------------------
  // Types and signals
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] header_of(input event_t run);
    return {RES_HEADER, 11'd0, run.config_set, 32'd0, run.number};
  endfunction

  function automatic logic [63:0] trailer_of(input event_t run, input logic [9:0] match_total);
    logic [8:0] segments_total;
    segments_total = 9'(run.segments_23) + 9'(run.segments_34) + 9'(run.segments_45);
    return {
      RES_TRAILER,
      1'b0,
      run.flags.framing_error,
      run.flags.truncated,
      run.flags.window_overflow,
      run.flags.neighbour_overflow,
      run.flags.segment_overflow,
      run.flags.pixel_overflow,
      run.flags.hit_overflow,
      run.sweeps,
      match_total,
      run.windows,
      segments_total,
      run.pixels,
      run.number
    };
  endfunction

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_HEADER,
    RUN_WINDOWS,
    RUN_PIXELS,
    RUN_FLUSH,
    RUN_TRAILER
  } run_state_t;

  // Window intake
  logic                     waiting_valid;
  event_t                   intake_event;
  logic [4:0]               intake_count;
  logic [WINDOWS-1:0]       intake_select;
  logic                     windows_in;
  logic                     windows_in_next;
  logic [WINDOWS-1:0]       store_select;
  window_t                  store_window;
  logic [WINDOWS-1:0]       window_present;
  window_t [WINDOWS-1:0]    window_bounds;
  logic                     intake_accept;
  logic                     intake_write;
  logic                     windows_free_next;

  // Run control
  run_state_t               run_state;
  event_t                   run_event;
  logic                     run_start;
  logic                     run_idle;
  logic                     event_idle;
  logic                     select_idle;
  logic                     read_idle;
  logic                     event_reads;
  logic                     waiting_next;
  logic                     idle_next;
  logic [4:0]               remaining;
  logic [4:0]               remaining_next;
  logic [3:0]               emit_index;
  logic [WINDOWS-1:0]       emit_select;
  logic [WINDOWS-1:0]       following_select;
  logic [3:0][WINDOWS-1:0]  bound_select;
  logic [8:0]               word_count;
  logic [9:0]               match_count;
  logic                     compare_done;

  // Reads in flight
  logic [8:0]               read_pointer;
  logic                     read_phase;
  logic                     reads_left;
  logic                     pointer_last;
  logic                     read_issue;
  logic                     read_open;
  logic                     frame_open;
  logic                     consume_open;
  logic                     read_loss;
  logic                     issued_valid;
  logic [7:0]               issued_address;
  logic                     issued_last;
  logic                     capture_valid;
  logic [7:0]               capture_address;
  logic                     capture_last;
  logic                     hit_loss;

  // Bound check stage
  hit_t [1:0]                    pixels;
  logic [2*WINDOWS*4-1:0]        bound_checks;
  logic                          hit_valid;
  logic [2*WINDOWS*4-1:0]        hit_checks;
  logic [63:0]                   hit_pixels;
  logic [7:0]                    hit_address;
  logic                          hit_last;

  // Compare stage
  hit_t [1:0]               checked_pixels;
  logic [1:0]               pixel_match;
  logic                     compare_open;
  logic                     compare_take;
  logic                     compare_valid;
  logic [1:0]               compare_match;
  logic [63:0]              compare_pixels;
  logic                     compare_last;
  logic                     compare_consume;

  // Word selection and packing
  logic                     output_open;
  logic                     word_valid;
  logic [63:0]              word_data;
  logic                     window_ready;
  logic                     window_ready_next;
  logic                     emit_last;
  logic                     emit_last_next;
  logic                     windows_any_next;
  logic                     frame_window_next;
  logic [4:0]               frame_window;
  logic                     word_trailer;
  logic                     pending_valid;
  logic [31:0]              pending_pixel;
  logic                     next_pending_valid;
  logic [31:0]              next_pending_pixel;
  run_state_t               next_run_state;

  // One-hot copy of the run state for the word mux. state_formed marks a
  // word not taken from the compare stage.
  logic                     state_header;
  logic                     state_windows;
  logic                     state_pixels;
  logic                     state_flush;
  logic                     state_trailer;
  logic                     state_frame;
  logic                     state_pending;
  logic                     state_formed;
  logic                     header_next;
  logic                     windows_next;
  logic                     pixels_next;
  logic                     flush_next;
  logic                     trailer_next;

  // Frame word, formed a cycle ahead
  logic [3:0]               emit_index_next;
  logic [9:0]               match_count_next;
  logic                     pending_valid_next;
  logic                     window_step;
  logic [3:0]               take_stored;
  logic [3:0]               take_following;
  logic                     step_next;
  logic                     following_stored;
  logic                     current_stored;
  logic                     following_stored_next;
  logic                     current_stored_next;
  window_t                  window_following;
  window_t                  window_candidate;
  logic [WINDOWS-1:0]       select_copy;
  window_t                  window_next;
  logic [63:0]              frame_word;
  logic [63:0]              window_frame_word;
  logic [63:0]              trailer_frame_word;
  logic                     take_frame;
  logic                     take_low_pending;
  logic                     take_high_pending;
  logic                     take_pixels;

  // Output buffer
  logic                     push;
  logic                     main_enable;
  logic                     skid_valid;
  logic [63:0]              skid_data;
  logic                     skid_trailer;
  logic                     result_trailer;

  // ---------------------------------------------------------------------------
  // Window intake
  // ---------------------------------------------------------------------------

  // The window flops are shared by the event being filtered and the next
  // one. A new event is taken only after the running one has sent its window
  // words and checked its last pixel against them. event_ready is a flop,
  // formed a cycle ahead, so that the port net does not also carry the
  // intake clear.
  always_comb begin
    windows_free_next = idle_next
                      | ((compare_done | (compare_take & hit_last)) & !header_next & !windows_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_ready <= 1'b1;
    end else begin
      event_ready <= !waiting_next & windows_free_next;
    end
  end

  assign intake_accept = event_valid & event_ready;
  assign intake_write  = window_valid & !windows_in;

  // windows_in is intake_count == intake_event.windows, and intake_select is
  // intake_count decoded, both kept as flops for the read request and the
  // window write enables.
  always_comb begin
    if (intake_accept) begin
      windows_in_next = (event_in.windows == 5'd0);
    end else if (intake_write) begin
      windows_in_next = (intake_count + 5'd1 == intake_event.windows);
    end else begin
      windows_in_next = windows_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid  <= 1'b0;
      intake_count   <= '0;
      intake_select  <= WINDOWS'(1);
      windows_in     <= 1'b1;
      window_present <= '0;
    end else if (intake_accept) begin
      waiting_valid  <= 1'b1;
      intake_count   <= '0;
      intake_select  <= WINDOWS'(1);
      windows_in     <= windows_in_next;
      window_present <= '0;
    end else begin
      if (run_start) begin
        waiting_valid <= 1'b0;
      end
      window_present <= window_present | store_select;
      windows_in     <= windows_in_next;
      if (intake_write) begin
        intake_count   <= intake_count + 5'd1;
        intake_select  <= {intake_select[WINDOWS-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_accept) begin
      intake_event <= event_in;
    end
  end

  // Window words are stored a cycle after they arrive, so that the write
  // enables of the window flops come from flops and not from window_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_select <= '0;
    end else begin
      store_select <= intake_select & {WINDOWS{intake_write}};
    end
  end

  always_ff @(posedge clk) begin
    store_window <= window_word[47:0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOWS; i++) begin
      if (store_select[i]) begin
        window_bounds[i] <= store_window;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // run_start is (run_state == RUN_IDLE) & waiting_valid, formed a cycle
  // ahead. The registers of the run load on every idle cycle, the run start
  // included, so that run_start itself drives only the state and the header.
  assign run_idle = (run_state == RUN_IDLE);

  always_comb begin
    waiting_next = intake_accept | (waiting_valid & !run_start);
    idle_next    = !run_start & (frame_open ? (next_run_state == RUN_IDLE) : run_idle);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_state <= RUN_IDLE;
    end else begin
      run_start <= waiting_next & idle_next;
      if (run_start) begin
        run_state <= RUN_HEADER;
      end else if (output_open) begin
        run_state <= next_run_state;
      end
    end
  end

  // Without windows no pixel can match, so the buffer is not read
  assign event_reads = (intake_event.windows != 5'd0) && (intake_event.pixels != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= '0;
      emit_index   <= '1;
      match_count  <= '0;
      compare_done <= 1'b0;
    end else if (run_idle) begin
      remaining    <= remaining_next;
      emit_index   <= '1;
      match_count  <= '0;
      compare_done <= !event_reads;
    end else begin
      if (window_step) begin
        remaining <= remaining_next;
      end
      emit_index  <= emit_index_next;
      match_count <= match_count_next;
      if (compare_take && hit_last) begin
        compare_done <= 1'b1;
      end
    end
  end

  always_comb begin
    if (run_idle) begin
      remaining_next = intake_event.windows + 5'd1;
    end else if (window_step) begin
      remaining_next = remaining - 5'd1;
    end else begin
      remaining_next = remaining;
    end
  end

  // Copies of run_idle for the event registers, the window selects and the
  // read pointer, so that none of their load enables waits for the fanout
  // of the original. The keep attribute stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_idle <= 1'b1;
    end else begin
      event_idle <= idle_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_idle <= 1'b1;
    end else begin
      select_idle <= idle_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_idle <= 1'b1;
    end else begin
      read_idle <= idle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (event_idle) begin
      run_event  <= intake_event;
      word_count <= event_reads ? 9'((intake_event.pixels + 10'd1) >> 1) : 9'd0;
    end
  end

  // bound_select holds copies of following_select, one for each 12-bit
  // bound of the window mux, so that no select drives more than 12 mux
  // inputs
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_select      <= '0;
      following_select <= WINDOWS'(1);
      bound_select     <= {4{WINDOWS'(1)}};
    end else if (select_idle) begin
      emit_select      <= '0;
      following_select <= WINDOWS'(1);
      bound_select     <= {4{WINDOWS'(1)}};
    end else if (window_step) begin
      emit_select      <= following_select;
      following_select <= {following_select[WINDOWS-2:0], 1'b0};
      bound_select     <= {bound_select[3][WINDOWS-2:0], 1'b0, bound_select[2][WINDOWS-2:0], 1'b0,
                           bound_select[1][WINDOWS-2:0], 1'b0, bound_select[0][WINDOWS-2:0], 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel buffer reads
  // ---------------------------------------------------------------------------

  // Reads start once every window is in, and no earlier than four words
  // before the last window word, so that the first pixel pair reaches the
  // compare stage just as the output turns to pixels. The capture and bound
  // check registers load on every edge. A pair that reaches the end of the
  // bound check stage while the compare stage is held is dropped and read
  // again from its own address, together with the pairs behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= ((header_next | windows_next) & windows_in_next & (remaining_next <= 5'd4)) | pixels_next;
    end
  end

  assign read_loss  = hit_valid & compare_valid & !state_pixels;
  assign read_issue = read_phase & reads_left & !read_loss & read_open;

  assign pixel_read    = read_issue;
  assign pixel_slot    = read_issue & run_event.slot;
  assign pixel_address = read_issue ? read_pointer[7:0] : 8'd0;

  // The request takes its own copy of output_open, because the original's
  // fanout would otherwise stand in front of the macro address pins. With
  // the copy high, read_loss equals hit_loss.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open <= 1'b1;
    end else begin
      read_open <= main_enable | (read_open & !push);
    end
  end

  // reads_left is read_pointer < word_count, kept as a flop
  assign pointer_last = (read_pointer == word_count - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      reads_left    <= 1'b0;
      issued_valid  <= 1'b0;
      capture_valid <= 1'b0;
      hit_valid     <= 1'b0;
    end else begin
      if (read_idle) begin
        read_pointer <= '0;
        reads_left   <= event_reads;
      end else if (hit_loss) begin
        read_pointer <= {1'b0, hit_address};
        reads_left   <= 1'b1;
      end else if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
        reads_left   <= !pointer_last;
      end
      issued_valid  <= read_issue;
      capture_valid <= issued_valid & !hit_loss;
      hit_valid     <= capture_valid & !hit_loss;
    end
  end

  always_ff @(posedge clk) begin
    issued_address  <= read_pointer[7:0];
    issued_last     <= pointer_last;
    capture_address <= issued_address;
    capture_last    <= issued_last;
  end

  // ---------------------------------------------------------------------------
  // Bound check stage
  // ---------------------------------------------------------------------------

  // Each pixel against the four bounds of every window, one flop for each
  // comparison, four bits for each pixel and window. The read capture, the
  // slot mux and the fanout of every pixel bit to its 32 comparators take
  // this whole cycle, so the windows are joined in the next one.
  assign pixels = pixel_data;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < WINDOWS; i++) begin
        bound_checks[(j*WINDOWS + i)*4 +: 4] = {
          pixels[j].z <= window_bounds[i].z_high,
          pixels[j].z >= window_bounds[i].z_low,
          pixels[j].phi <= window_bounds[i].phi_high,
          pixels[j].phi >= window_bounds[i].phi_low
        };
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_checks  <= bound_checks;
    hit_pixels  <= pixel_data;
    hit_address <= capture_address;
    hit_last    <= capture_last;
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  assign checked_pixels = hit_pixels;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      pixel_match[j] = 1'b0;
      for (int i = 0; i < WINDOWS; i++) begin
        if (window_present[i] && hit_checks[(j*WINDOWS + i)*4 +: 4] == 4'b1111) begin
          pixel_match[j] = 1'b1;
        end
      end
      if (checked_pixels[j].layer[2:1] != 2'b00) begin
        pixel_match[j] = 1'b0;
      end
    end
  end

  assign compare_open = !compare_valid | compare_consume;
  assign compare_take = hit_valid & compare_open;
  assign hit_loss     = hit_valid & !compare_open;

  assign compare_consume = (run_state == RUN_PIXELS) & compare_valid & consume_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= compare_take | (compare_valid & !compare_consume);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_take) begin
      compare_match  <= pixel_match;
      compare_pixels <= hit_pixels;
      compare_last   <= hit_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Word selection and packing
  // ---------------------------------------------------------------------------

  // A word goes straight into the output buffer whenever the skid register
  // is empty
  assign output_open = !skid_valid;

  // Copies of output_open for the frame word and for the compare stage
  // hold, each with about a third of its loads. The keep attribute stops
  // synthesis from merging them with read_open.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b1;
    end else begin
      frame_open <= main_enable | (frame_open & !push);
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_open <= 1'b1;
    end else begin
      consume_open <= main_enable | (consume_open & !push);
    end
  end

  always_comb begin
    next_run_state     = run_state;
    word_valid         = 1'b0;
    word_trailer       = 1'b0;
    next_pending_valid = pending_valid;
    next_pending_pixel = pending_pixel;

    case (run_state)
      RUN_HEADER: begin
        word_valid = 1'b1;
        if (run_event.windows != 5'd0) begin
          next_run_state = RUN_WINDOWS;
        end else begin
          next_run_state = RUN_FLUSH;
        end
      end

      // Window words leave as they arrive
      RUN_WINDOWS: begin
        word_valid = window_ready;
        if (window_ready && emit_last) begin
          if (word_count != 9'd0) begin
            next_run_state = RUN_PIXELS;
          end else begin
            next_run_state = RUN_FLUSH;
          end
        end
      end

      // Matches in arrival order, a held odd pixel first
      RUN_PIXELS: begin
        if (compare_valid) begin
          case ({pending_valid, compare_match})
            3'b001: begin
              next_pending_valid = 1'b1;
              next_pending_pixel = compare_pixels[31:0];
            end
            3'b010: begin
              next_pending_valid = 1'b1;
              next_pending_pixel = compare_pixels[63:32];
            end
            3'b011: begin
              word_valid = 1'b1;
            end
            3'b101: begin
              word_valid         = 1'b1;
              next_pending_valid = 1'b0;
            end
            3'b110: begin
              word_valid         = 1'b1;
              next_pending_valid = 1'b0;
            end
            3'b111: begin
              word_valid         = 1'b1;
              next_pending_pixel = compare_pixels[63:32];
            end
            default: begin
            end
          endcase
          if (compare_last) begin
            next_run_state = RUN_FLUSH;
          end
        end
      end

      RUN_FLUSH: begin
        word_valid = 1'b1;
        if (pending_valid) begin
          next_pending_valid = 1'b0;
          next_run_state     = RUN_TRAILER;
        end else begin
          word_trailer   = 1'b1;
          next_run_state = RUN_IDLE;
        end
      end

      RUN_TRAILER: begin
        word_valid     = 1'b1;
        word_trailer   = 1'b1;
        next_run_state = RUN_IDLE;
      end

      default: begin
      end
    endcase
  end

  // The window in frame_word is the one at emit_select, and window_ready
  // marks it valid. A window step, which is every header or window word
  // sent, loads the next window from the window flops, or from the store
  // register if it is written in this cycle. A window that was missing at
  // its step is loaded from the store register when it is written. The
  // header counts as the window before window 0. current_stored and
  // following_stored flag a store to the window at emit_select and at
  // following_select, and are formed a cycle ahead from the intake.
  always_comb begin
    if (run_idle) begin
      current_stored_next   = 1'b0;
      following_stored_next = intake_write & intake_select[0];
    end else if (window_step) begin
      current_stored_next   = intake_write & ((intake_select & following_select) != '0);
      following_stored_next = intake_write & ((intake_select[WINDOWS-1:1] & following_select[WINDOWS-2:0]) != '0);
    end else begin
      current_stored_next   = intake_write & ((intake_select & emit_select) != '0);
      following_stored_next = intake_write & ((intake_select & following_select) != '0);
    end

    window_following = '0;
    for (int i = 0; i < WINDOWS; i++) begin
      window_candidate = window_bounds[i];
      for (int b = 0; b < 4; b++) begin
        select_copy = bound_select[b];
        window_following[b*12 +: 12] = window_following[b*12 +: 12] | (window_candidate[b*12 +: 12] & {12{select_copy[i]}});
      end
    end

    if (window_step) begin
      window_ready_next = ((window_present & following_select) != '0) | following_stored;
    end else begin
      window_ready_next = window_ready | current_stored;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready     <= 1'b0;
      emit_last        <= 1'b0;
      current_stored   <= 1'b0;
      following_stored <= 1'b0;
    end else begin
      window_ready     <= window_ready_next;
      current_stored   <= current_stored_next;
      following_stored <= following_stored_next;
      emit_last        <= emit_last_next;
    end
  end

  always_comb begin
    if (run_idle) begin
      emit_last_next = (intake_event.windows == 5'd1);
    end else if (window_step && run_state == RUN_WINDOWS) begin
      emit_last_next = (5'(emit_index) + 5'd2 == run_event.windows);
    end else begin
      emit_last_next = emit_last;
    end
  end

  // Values of the next cycle
  always_comb begin
    header_next  = state_header;
    windows_next = state_windows;
    pixels_next  = state_pixels;
    flush_next   = state_flush;
    trailer_next = state_trailer;
    if (run_start) begin
      header_next  = 1'b1;
      windows_next = 1'b0;
      pixels_next  = 1'b0;
      flush_next   = 1'b0;
      trailer_next = 1'b0;
    end else if (frame_open) begin
      header_next  = next_run_state == RUN_HEADER;
      windows_next = next_run_state == RUN_WINDOWS;
      pixels_next  = next_run_state == RUN_PIXELS;
      flush_next   = next_run_state == RUN_FLUSH;
      trailer_next = next_run_state == RUN_TRAILER;
    end

    emit_index_next  = window_step ? emit_index + 4'd1 : emit_index;
    match_count_next = match_count;
    if (compare_consume) begin
      match_count_next = match_count + 10'(compare_match[0]) + 10'(compare_match[1]);
    end

    pending_valid_next = frame_open ? next_pending_valid : pending_valid;

    for (int b = 0; b < 4; b++) begin
      if (take_stored[b]) begin
        window_next[b*12 +: 12] = store_window[b*12 +: 12];
      end else if (take_following[b]) begin
        window_next[b*12 +: 12] = window_following[b*12 +: 12];
      end else begin
        window_next[b*12 +: 12] = frame_word[b*12 +: 12];
      end
    end

    step_next = (main_enable | (frame_open & !push)) & (header_next | (windows_next & window_ready_next));

    windows_any_next  = run_idle ? (intake_event.windows != 5'd0) : (run_event.windows != 5'd0);
    frame_window_next = (header_next & windows_any_next) | (windows_next & !(step_next & emit_last_next));
  end

  // window_step is push while the run state is RUN_HEADER or RUN_WINDOWS,
  // formed a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_step <= 1'b0;
    end else begin
      window_step <= step_next;
    end
  end

  // Source of each 12-bit bound of the framed window, formed a cycle ahead
  // and kept in one copy for each bound: the store register, the following
  // window, or frame_word itself. Each copy is a cell of its own, because
  // synthesis narrows a register whose bits are all equal.
  for (genvar b = 0; b < 4; b++) begin : bound_source
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_stored[b]    <= 1'b0;
        take_following[b] <= 1'b0;
      end else begin
        take_stored[b]    <= step_next ? following_stored_next : current_stored_next;
        take_following[b] <= step_next & !following_stored_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_header  <= 1'b0;
      state_windows <= 1'b0;
      state_pixels  <= 1'b0;
      state_flush   <= 1'b0;
      state_trailer <= 1'b0;
      state_frame   <= 1'b0;
      state_pending <= 1'b0;
      state_formed  <= 1'b0;
    end else begin
      state_header  <= header_next;
      state_windows <= windows_next;
      state_pixels  <= pixels_next;
      state_flush   <= flush_next;
      state_trailer <= trailer_next;
      state_frame   <= windows_next | (flush_next & !pending_valid_next) | trailer_next;
      state_pending <= flush_next & pending_valid_next;
      state_formed  <= header_next | windows_next | flush_next | trailer_next;
    end
  end

  // Window and trailer words are formed a cycle ahead into frame_word, so
  // that the word mux in front of the output registers has register inputs
  // and selects that come straight from flops. The output registers sit at
  // the pins, far from the window flops. frame_word takes the window word
  // while a header or window word that is followed by another window is
  // being sent, and the trailer otherwise. frame_window is that choice,
  // formed a cycle ahead in one copy for each 12-bit bound and one for the
  // upper 16 bits. The header and a flushed odd pixel go to the word mux
  // from run_event and pending_pixel.
  for (genvar q = 0; q < 5; q++) begin : frame_choice
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_window[q] <= 1'b0;
      end else begin
        frame_window[q] <= frame_window_next;
      end
    end
  end

  always_comb begin
    window_frame_word  = {RES_WINDOW, emit_index_next, 8'd0, window_next};
    trailer_frame_word = trailer_of(run_event, match_count_next);
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      frame_word[q*12 +: 12] <= frame_window[q] ? window_frame_word[q*12 +: 12] : trailer_frame_word[q*12 +: 12];
    end
    frame_word[63:48] <= frame_window[4] ? window_frame_word[63:48] : trailer_frame_word[63:48];
  end

  always_comb begin
    take_frame        = state_frame;
    take_low_pending  = state_pixels & compare_valid & pending_valid & compare_match[0];
    take_high_pending = state_pixels & compare_valid & pending_valid & (compare_match == 2'b10);
    take_pixels       = !(state_formed | take_low_pending | take_high_pending);

    word_data = (frame_word & {64{take_frame}})
              | (header_of(run_event) & {64{state_header}})
              | (compare_pixels & {64{take_pixels}})
              | ({compare_pixels[31:0], pending_pixel} & {64{take_low_pending}})
              | ({compare_pixels[63:32], pending_pixel} & {64{take_high_pending}})
              | ({PIXEL_EMPTY, pending_pixel} & {64{state_pending}});
  end

  assign push = output_open & word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (output_open) begin
      pending_valid <= next_pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      pending_pixel <= next_pending_pixel;
    end
  end

  // ---------------------------------------------------------------------------
  // Output skid buffer
  // ---------------------------------------------------------------------------

  // res_ready reaches only the output register enable and the done pulse. The
  // skid register copies the selected word while empty, so its load needs no
  // res_ready.
  assign main_enable = !res_valid | res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid      <= 1'b0;
      result_trailer <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (main_enable) begin
        res_valid      <= skid_valid | push;
        result_trailer <= skid_valid ? skid_trailer : (push & word_trailer);
        skid_valid     <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_enable) begin
      res_data <= skid_valid ? skid_data : word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data    <= word_data;
      skid_trailer <= word_trailer;
    end
  end

  // ---------------------------------------------------------------------------
  // Event done
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= res_valid & res_ready & result_trailer;
    end
  end

  // The next trailer can overwrite the done descriptor only after this
  // trailer has left, because the next header must first pass through the
  // two-entry output buffer behind it.
  always_ff @(posedge clk) begin
    if (push && word_trailer) begin
      done_event <= run_event;
    end
  end

  assign pixel_release      = done_valid;
  assign pixel_release_slot = done_event.slot;

endmodule
