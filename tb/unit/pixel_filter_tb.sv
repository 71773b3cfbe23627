// =============================================================================
// pixel_filter_tb.sv : unit testbench for the pixel filter
// =============================================================================

module pixel_filter_tb;
  import gemfish_pkg::*;

  // ---------------------------------------------------------------------------
  // Event record
  // ---------------------------------------------------------------------------

  class event_record;
    event_t      descriptor;
    logic [63:0] buffer_words [$];
    logic [63:0] window_words [$];
    logic [63:0] expected [$];
  endclass

  // ---------------------------------------------------------------------------
  // Design under test and pixel buffers
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        event_valid;
  logic        event_ready;
  event_t      event_in;
  logic        window_valid;
  logic [63:0] window_word;
  logic        pixel_read;
  logic        pixel_slot;
  logic [7:0]  pixel_address;
  logic [63:0] pixel_data;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        pixel_release;
  logic        pixel_release_slot;
  logic        done_valid;
  event_t      done_event;

  pixel_filter dut (.*);

  always #3.57 clk = ~clk;

  // Loader side of the buffers
  logic        load_write;
  logic        load_slot;
  logic [7:0]  load_address;
  logic [63:0] load_data;

  logic [1:0]       buffer_enable;
  logic [1:0]       buffer_write;
  logic [1:0][7:0]  buffer_address;
  logic [1:0][63:0] buffer_read_data;
  logic [1:0]       read_slot;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      buffer_enable[m]  = (load_write && load_slot == 1'(m)) || (pixel_read && pixel_slot == 1'(m));
      buffer_write[m]   = load_write && load_slot == 1'(m);
      buffer_address[m] = (load_write && load_slot == 1'(m)) ? load_address : pixel_address;
    end
  end

  sram_256x64 u_pix_mem_0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (load_data),
    .read_data  (buffer_read_data[0])
  );

  sram_256x64 u_pix_mem_1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (load_data),
    .read_data  (buffer_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (pixel_read) begin
      read_slot[0] <= pixel_slot;
    end
    read_slot[1] <= read_slot[0];
  end

  assign pixel_data = buffer_read_data[read_slot[1]];

  // Window path registers of the top level
  logic        projector_window_valid;
  logic [63:0] projector_window_word;
  logic        window_valid_stage1;
  logic [63:0] window_word_stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_stage1 <= 1'b0;
      window_valid        <= 1'b0;
    end else begin
      window_valid_stage1 <= projector_window_valid;
      window_valid        <= window_valid_stage1;
    end
  end

  always_ff @(posedge clk) begin
    window_word_stage1 <= projector_window_word;
    window_word        <= window_word_stage1;
  end

  // ---------------------------------------------------------------------------
  // Event generation and expected result
  // ---------------------------------------------------------------------------

  typedef enum int {
    PIXELS_RANDOM,
    PIXELS_NEAR,
    PIXELS_ALL_MATCH,
    PIXELS_SPARSE
  } pixel_mode_t;

  function automatic logic [11:0] random_code();
    return 12'($urandom_range(0, 4095));
  endfunction

  function automatic event_record make_event(int number, int slot, int window_count,
                                             int pixel_count, pixel_mode_t mode);
    event_record record;
    window_t     bounds [$];
    hit_t        pixels [$];
    hit_t        matched [$];
    window_t     box;
    hit_t        pixel;
    int          low;
    int          width;
    int          segments;

    record = new();
    record.descriptor             = '0;
    record.descriptor.slot        = 1'(slot);
    record.descriptor.config_set  = 1'($urandom);
    record.descriptor.number      = 16'(number);
    record.descriptor.stamp       = 16'($urandom);
    record.descriptor.flags       = 7'($urandom);
    record.descriptor.pixels      = 10'(pixel_count);
    record.descriptor.segments_23 = 7'($urandom_range(0, 86));
    record.descriptor.segments_34 = 7'($urandom_range(0, 85));
    record.descriptor.segments_45 = 7'($urandom_range(0, 85));
    record.descriptor.sweeps      = 2'($urandom_range(0, 3));
    record.descriptor.windows     = 5'(window_count);

    // Windows, a few of them empty or touching the code limits
    for (int i = 0; i < window_count; i++) begin
      if (mode == PIXELS_ALL_MATCH) begin
        box = '{phi_low: 12'd0, phi_high: 12'd4095, z_low: 12'd0, z_high: 12'd4095};
      end else begin
        width        = (mode == PIXELS_SPARSE) ? $urandom_range(0, 40) : $urandom_range(0, 500);
        low          = $urandom_range(0, 4095);
        box.phi_low  = 12'(low);
        box.phi_high = 12'((low + width > 4095) ? 4095 : low + width);
        width        = (mode == PIXELS_SPARSE) ? $urandom_range(0, 40) : $urandom_range(0, 500);
        low          = $urandom_range(0, 4095);
        box.z_low    = 12'(low);
        box.z_high   = 12'((low + width > 4095) ? 4095 : low + width);
        if ($urandom_range(0, 15) == 0) begin
          box.phi_low  = box.phi_high + 12'd1;
        end
      end
      bounds.push_back(box);
      record.window_words.push_back({RES_WINDOW, 4'(i), 8'd0, box});
    end

    // Pixels, near a window edge in some modes to hit the bounds
    for (int p = 0; p < pixel_count; p++) begin
      pixel.layer = (mode != PIXELS_ALL_MATCH && $urandom_range(0, 31) == 0) ? 3'($urandom_range(2, 7)) : 3'($urandom_range(0, 1));
      pixel.phi   = random_code();
      pixel.z     = random_code();
      pixel.size  = 5'($urandom);
      if (mode == PIXELS_NEAR && window_count > 0 && $urandom_range(0, 1) == 1) begin
        box         = bounds[$urandom_range(0, window_count - 1)];
        pixel.phi   = ($urandom_range(0, 1) == 1) ? box.phi_low - 12'($urandom_range(0, 1))
                                                  : box.phi_high + 12'($urandom_range(0, 1));
        pixel.z     = 12'($urandom_range(int'(box.z_low), int'(box.z_high)));
      end
      pixels.push_back(pixel);
    end

    for (int p = 0; p < pixel_count; p += 2) begin
      if (p + 1 < pixel_count) begin
        record.buffer_words.push_back({pixels[p + 1], pixels[p]});
      end else begin
        record.buffer_words.push_back({PIXEL_EMPTY, pixels[p]});
      end
    end

    // Reference result
    foreach (pixels[p]) begin
      logic match;
      match = 1'b0;
      foreach (bounds[i]) begin
        if (pixels[p].phi >= bounds[i].phi_low && pixels[p].phi <= bounds[i].phi_high &&
            pixels[p].z >= bounds[i].z_low && pixels[p].z <= bounds[i].z_high) begin
          match = 1'b1;
        end
      end
      if (pixels[p].layer > 3'd1) begin
        match = 1'b0;
      end
      if (match) begin
        matched.push_back(pixels[p]);
      end
    end

    record.expected.push_back({RES_HEADER, 11'd0, record.descriptor.config_set, 32'd0,
                               record.descriptor.number});
    foreach (record.window_words[i]) begin
      record.expected.push_back(record.window_words[i]);
    end
    for (int p = 0; p < matched.size(); p += 2) begin
      if (p + 1 < matched.size()) begin
        record.expected.push_back({matched[p + 1], matched[p]});
      end else begin
        record.expected.push_back({PIXEL_EMPTY, matched[p]});
      end
    end
    segments = int'(record.descriptor.segments_23) + int'(record.descriptor.segments_34) +
               int'(record.descriptor.segments_45);
    record.expected.push_back({RES_TRAILER, 1'b0,
                               record.descriptor.flags.framing_error,
                               record.descriptor.flags.truncated,
                               record.descriptor.flags.window_overflow,
                               record.descriptor.flags.neighbour_overflow,
                               record.descriptor.flags.segment_overflow,
                               record.descriptor.flags.pixel_overflow,
                               record.descriptor.flags.hit_overflow,
                               record.descriptor.sweeps,
                               10'(matched.size()),
                               record.descriptor.windows,
                               9'(segments),
                               record.descriptor.pixels,
                               record.descriptor.number});
    return record;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus and checking state
  // ---------------------------------------------------------------------------

  event_record generated [$];
  event_record loaded [$];
  logic [63:0] expected_words [$];
  event_t      expected_done [$];
  int          next_number = 0;
  int          next_slot = 0;

  int          errors = 0;
  int          words_checked = 0;
  int          events_done = 0;
  int          trailers_sent = 0;
  int          losses = 0;
  longint      now = 0;

  // Sink behaviour: 0 always ready, 1 random, 2 long stalls
  int          ready_mode = 0;
  int          projector_gap = 0;

  // Loader
  bit [1:0]    slot_free;
  event_record loading;
  int          load_index;

  // Projector
  event_record presenting;
  event_record first_after_reset = null;
  int          window_index;
  int          send_delay;
  bit          sending;

  // Pixel path latency, for the all-match event
  bit          measure_latency = 1'b0;
  longint      read_cycle [256];
  int          pixel_word_index;
  int          latency_max = 0;

  // Trailer times, for the rate
  longint      trailer_cycles [$];

  task automatic add_event(int window_count, int pixel_count, pixel_mode_t mode);
    event_record record;
    record = make_event(next_number, next_slot, window_count, pixel_count, mode);
    next_number++;
    next_slot = 1 - next_slot;
    generated.push_back(record);
    foreach (record.expected[i]) begin
      expected_words.push_back(record.expected[i]);
    end
    expected_done.push_back(record.descriptor);
  endtask

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", now, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocked testbench behaviour
  // ---------------------------------------------------------------------------

  logic        last_res_valid;
  logic        last_res_ready;
  logic [63:0] last_res_data;

  always @(posedge clk) begin
    now++;

    if (!rst_n) begin
      event_valid            <= 1'b0;
      event_in               <= '0;
      projector_window_valid <= 1'b0;
      projector_window_word  <= '0;
      load_write             <= 1'b0;
      load_slot              <= 1'b0;
      load_address           <= '0;
      load_data              <= '0;
      res_ready              <= 1'b0;
      slot_free               = 2'b11;
      loading                 = null;
      presenting              = null;
      sending                 = 1'b0;
      last_res_valid          = 1'b0;
      if (first_after_reset != null) begin
        presenting        = first_after_reset;
        first_after_reset = null;
        event_valid      <= 1'b1;
        event_in         <= presenting.descriptor;
      end
      if (res_valid !== 1'b0 || done_valid !== 1'b0 || pixel_read !== 1'b0) begin
        error("outputs active in reset");
      end
    end else begin

      // Result stream rules
      if (last_res_valid && !last_res_ready && (!res_valid || res_data !== last_res_data)) begin
        error("result word withdrawn or changed before transfer");
      end
      last_res_valid = res_valid;
      last_res_ready = res_ready;
      last_res_data  = res_data;

      // Result words
      if (res_valid && res_ready) begin
        words_checked++;
        if (expected_words.size() == 0) begin
          error($sformatf("unexpected word %h", res_data));
        end else begin
          if (res_data !== expected_words[0]) begin
            error($sformatf("word %0d is %h, expected %h", words_checked, res_data, expected_words[0]));
          end
          void'(expected_words.pop_front());
        end
        if (res_data[63:60] == RES_TRAILER) begin
          trailers_sent++;
          trailer_cycles.push_back(now);
        end
        if (measure_latency) begin
          if (res_data[63:60] <= 4'h3) begin
            if (now - read_cycle[pixel_word_index] > longint'(latency_max)) begin
              latency_max = int'(now - read_cycle[pixel_word_index]);
            end
            pixel_word_index++;
          end
        end
      end

      // Done and release
      if (done_valid) begin
        events_done++;
        if (!pixel_release || pixel_release_slot !== done_event.slot) begin
          error("pixel release does not match done");
        end
        if (trailers_sent < events_done) begin
          error("done before the trailer was sent");
        end
        if (expected_done.size() == 0) begin
          error("unexpected done");
        end else begin
          if (done_event !== expected_done[0]) begin
            error($sformatf("done event %h, expected %h", done_event, expected_done[0]));
          end
          void'(expected_done.pop_front());
        end
        slot_free[done_event.slot] = 1'b1;
      end else if (pixel_release) begin
        error("pixel release without done");
      end

      if (pixel_read) begin
        read_cycle[pixel_address] = now;
        if (load_write && load_slot == pixel_slot) begin
          error("read of the buffer being loaded");
        end
      end
      if (dut.hit_loss) begin
        losses++;
      end

      // Sink
      case (ready_mode)
        0: res_ready <= 1'b1;
        1: res_ready <= ($urandom_range(0, 2) != 0);
        default: res_ready <= ($urandom_range(0, 40) == 0) ? ~res_ready : res_ready;
      endcase

      // Loader: one word a cycle into a released buffer
      load_write <= 1'b0;
      if (loading == null && generated.size() > 0 && slot_free[generated[0].descriptor.slot]) begin
        loading    = generated.pop_front();
        load_index = 0;
        slot_free[loading.descriptor.slot] = 1'b0;
      end
      if (loading != null) begin
        if (load_index < loading.buffer_words.size()) begin
          load_write   <= 1'b1;
          load_slot    <= loading.descriptor.slot;
          load_address <= 8'(load_index);
          load_data    <= loading.buffer_words[load_index];
          load_index++;
        end else begin
          loaded.push_back(loading);
          loading = null;
        end
      end

      // Projector: descriptor, then its window words on consecutive cycles
      projector_window_valid <= 1'b0;
      if (event_valid && event_ready) begin
        event_valid  <= 1'b0;
        sending       = 1'b1;
        window_index  = 0;
        send_delay    = (projector_gap == 0) ? 0 : $urandom_range(0, 3);
      end else if (sending) begin
        if (send_delay > 0) begin
          send_delay--;
        end else if (window_index < presenting.window_words.size()) begin
          projector_window_valid <= 1'b1;
          projector_window_word  <= presenting.window_words[window_index];
          window_index++;
        end else begin
          sending    = 1'b0;
          presenting = null;
        end
      end else if (!event_valid && loaded.size() > 0 &&
                   (projector_gap == 0 || $urandom_range(0, 7) == 0)) begin
        presenting = loaded.pop_front();
        event_valid <= 1'b1;
        event_in    <= presenting.descriptor;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected_words.size() > 0 || expected_done.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected_words.size() > 0 || expected_done.size() > 0) begin
      error($sformatf("stream stalled with %0d words and %0d events outstanding",
                      expected_words.size(), expected_done.size()));
    end
  endtask

  task automatic clear_expected();
    generated.delete();
    loaded.delete();
    expected_words.delete();
    expected_done.delete();
    next_slot = 0;
  endtask

  int     rate_cycles;
  int     first_error_count;

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Random events, sink always ready
    ready_mode    = 0;
    projector_gap = 1;
    for (int e = 0; e < 30; e++) begin
      add_event($urandom_range(0, 16), $urandom_range(0, 512), pixel_mode_t'($urandom_range(0, 1)));
    end
    drain(40000);
    $display("random, ready high: %0d words, %0d events, %0d errors", words_checked, events_done, errors);

    // Random sink, corner sizes
    ready_mode = 1;
    add_event(0, 0, PIXELS_RANDOM);
    add_event(16, 0, PIXELS_RANDOM);
    add_event(0, 512, PIXELS_RANDOM);
    add_event(1, 1, PIXELS_ALL_MATCH);
    add_event(16, 511, PIXELS_ALL_MATCH);
    add_event(16, 512, PIXELS_NEAR);
    add_event(3, 2, PIXELS_ALL_MATCH);
    for (int e = 0; e < 40; e++) begin
      add_event($urandom_range(0, 16), $urandom_range(0, 512), pixel_mode_t'($urandom_range(0, 2)));
    end
    drain(100000);
    $display("random sink: %0d words, %0d events, %0d errors, %0d replayed reads", words_checked,
             events_done, errors, losses);

    // Long stalls
    ready_mode = 2;
    for (int e = 0; e < 20; e++) begin
      add_event($urandom_range(0, 16), $urandom_range(0, 512), pixel_mode_t'($urandom_range(0, 2)));
    end
    drain(200000);
    $display("long stalls: %0d words, %0d events, %0d errors, %0d replayed reads", words_checked,
             events_done, errors, losses);

    // Window-only events back to back while the output stalls
    projector_gap = 0;
    for (int e = 0; e < 12; e++) begin
      add_event($urandom_range(1, 16), 0, PIXELS_RANDOM);
    end
    add_event(16, 64, PIXELS_NEAR);
    drain(20000);
    projector_gap = 1;
    $display("window-only events: %0d words, %0d events, %0d errors", words_checked, events_done, errors);

    // Pixel path latency: every pixel matches, sink always ready
    ready_mode = 0;
    repeat (4) @(posedge clk);
    measure_latency  = 1'b1;
    pixel_word_index = 0;
    add_event(16, 512, PIXELS_ALL_MATCH);
    drain(5000);
    measure_latency = 1'b0;
    $display("FIGURE pixel_path_cycles %0d", latency_max + 1);
    if (latency_max + 1 > 6 || pixel_word_index != 256) begin
      error($sformatf("pixel path %0d cycles over %0d words", latency_max + 1, pixel_word_index));
    end

    // Event rate with full windows and full buffers
    projector_gap = 0;
    trailer_cycles.delete();
    for (int e = 0; e < 8; e++) begin
      add_event(16, 512, PIXELS_SPARSE);
    end
    drain(10000);
    rate_cycles = int'(trailer_cycles[7] - trailer_cycles[3]) / 4;
    $display("FIGURE filter_event_cycles %0d", rate_cycles);
    trailer_cycles.delete();
    for (int e = 0; e < 8; e++) begin
      add_event(0, 512, PIXELS_SPARSE);
    end
    drain(10000);
    $display("FIGURE filter_event_cycles_no_windows %0d", int'(trailer_cycles[7] - trailer_cycles[3]) / 4);

    // Reset in mid-traffic
    ready_mode    = 1;
    projector_gap = 1;
    for (int e = 0; e < 6; e++) begin
      add_event(16, 512, PIXELS_NEAR);
    end
    repeat (700) @(posedge clk);
    #1;
    rst_n = 1'b0;
    clear_expected();
    repeat (3) @(posedge clk);
    #1;
    if (res_valid !== 1'b0 || done_valid !== 1'b0 || pixel_read !== 1'b0) begin
      error("outputs active in reset");
    end

    // An event offered in the first cycle after reset
    first_error_count = errors;
    add_event(3, 0, PIXELS_RANDOM);
    first_after_reset = generated.pop_front();
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (!event_valid) begin
      error("event not offered at reset release");
    end
    @(posedge clk);
    #1;
    if (event_valid) begin
      error("event offered at reset release not taken in the first cycle");
    end
    projector_gap = 0;
    add_event(5, 100, PIXELS_NEAR);
    add_event(16, 512, PIXELS_NEAR);
    drain(5000);
    $display("after reset: %0d words, %0d events, %0d new errors", words_checked, events_done,
             errors - first_error_count);

    $display("pixel_filter_tb: %0d words checked, %0d events, %0d replayed reads, %0d errors",
             words_checked, events_done, losses, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
