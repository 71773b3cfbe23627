// =============================================================================
// hit_loader_tb.sv : self-checking unit testbench of the hit loader
// =============================================================================

module hit_loader_tb
  import gemfish_pkg::*;
;

  // ---------------------------------------------------------------------------
  // Loader ports
  // ---------------------------------------------------------------------------

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic [15:0]           cycle;
  logic [63:0]           hit_data;
  logic                  hit_valid;
  logic                  hit_ready;
  logic                  configured;
  logic                  config_in_force;
  logic [1:0]            hit_slot_free;
  logic [1:0]            pixel_slot_free;
  logic                  open_valid;
  logic                  open_slot;
  logic                  header_valid;
  logic                  header_set;
  logic                  framing_error;
  logic [3:0]            hit_mem_enable;
  logic [3:0]            hit_mem_write;
  logic [3:0][7:0]       hit_mem_address;
  logic [3:0][31:0]      hit_mem_write_data;
  logic [3:0]            read_request;
  logic [3:0][7:0]       read_address;
  logic [3:0]            read_grant;
  logic                  table_slot;
  logic [3:0][15:0][6:0] sector_first;
  logic [3:0][15:0][6:0] sector_second;
  logic [3:0][15:0][7:0] sector_count;
  logic                  pixel_write;
  logic                  pixel_slot;
  logic [7:0]            pixel_address;
  logic [63:0]           pixel_data;
  logic                  event_valid;
  logic                  event_ready;
  event_t                event_out;

  hit_loader dut (.*);

  always #10 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Testbench state
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] word;
    logic [15:0] cycle;
  } accepted_t;

  typedef struct packed {
    logic slot;
    logic config_set;
  } open_record_t;

  // Knobs
  int valid_percent;
  int ready_percent;
  int read_percent;
  int release_max;
  int config_toggle_percent;

  // Source and scoreboard
  logic [63:0]  stream_words [$];
  accepted_t    accepted [$];
  open_record_t opens [$];
  logic         header_sets [$];
  logic         hit_taken;
  int           errors;
  int           events_checked;
  int           hits_checked;
  int           lists_walked;
  int           pixel_words_checked;
  int           words_accepted;
  int           dut_framing_errors;
  int           model_framing_errors;
  int           framing_checked;
  int           reads_granted;
  int           reads_refused;
  int           ready_low_cycles;
  int           same_sector_pairs [3];
  int           flagged_hit_overflow;
  int           flagged_pixel_overflow;
  int           flagged_framing_error;
  int           stall_header;
  int           stall_trailer;
  int           stall_queue;
  int           queues_full;

  // Stand-in for event control and the former
  logic         owned [2];
  int           hit_release_timer [2];
  int           pixel_release_timer [2];
  logic         config_previous;
  logic         descriptor_waiting;
  event_t       descriptor_previous;

  // Behavioural memories
  logic [31:0]  hit_memory [4][256];
  int           hit_writes [4][256];
  logic [63:0]  pixel_memory [2][256];
  int           pixel_writes [2][256];

  // Reference model state
  logic         model_in_event;
  logic         model_next_slot;
  logic         model_next_slot_opened;
  logic         model_next_header_slot;

  // Expected event
  logic         expect_slot;
  logic [15:0]  expect_number;
  logic [15:0]  expect_stamp;
  logic         expect_stamp_seen;
  logic         expect_hit_overflow;
  logic         expect_pixel_overflow;
  logic         expect_framing_error;
  int           expect_layer_hits [4];
  logic [11:0]  expect_phi [4][128];
  logic [11:0]  expect_z [4][128];
  int           expect_position [4][128];
  int           sector_hits [4][16][128];
  int           sector_length [4][16];
  logic [31:0]  expect_pixels [$];

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic logic [31:0] make_hit(int layer, int phi, int z, int size);
    return {3'(layer), 12'(phi), 12'(z), 5'(size)};
  endfunction

  function automatic logic [63:0] header_word(int number);
    return {3'd6, 1'b0, 28'($urandom), 16'($urandom), 16'(number)};
  endfunction

  function automatic logic [63:0] trailer_word();
    return {3'd6, 1'b1, 28'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [31:0] empty_half(bit lower);
    if (lower && $urandom_range(1) == 0) begin
      return {3'd6, 29'($urandom)};
    end
    return {3'd7, 29'($urandom)};
  endfunction

  // One random half: outer hit, pixel or empty
  function automatic logic [31:0] random_half(bit lower, int outer_percent, int pixel_percent,
                                              int sector_low, int sector_high);
    int draw;
    int phi;
    draw = $urandom_range(99);
    phi  = $urandom_range(sector_high, sector_low) * 256 + $urandom_range(255);
    if (draw < outer_percent) begin
      return make_hit($urandom_range(5, 2), phi, $urandom_range(4095), $urandom_range(31));
    end
    if (draw < outer_percent + pixel_percent) begin
      return make_hit($urandom_range(1), $urandom_range(4095), $urandom_range(4095), $urandom_range(31));
    end
    return empty_half(lower);
  endfunction

  // Random event with mixed layers, same-layer pairs and framing faults
  task automatic add_random_event(int number, int words, int sector_low, int sector_high);
    int          outer_percent;
    int          pixel_percent;
    logic [31:0] lower;
    logic [31:0] upper;
    outer_percent = $urandom_range(80, 20);
    pixel_percent = $urandom_range(100 - outer_percent);
    stream_words.push_back(header_word(number));
    for (int w = 0; w < words; w++) begin
      lower = random_half(1'b1, outer_percent, pixel_percent, sector_low, sector_high);
      upper = random_half(1'b0, outer_percent, pixel_percent, sector_low, sector_high);
      if ($urandom_range(99) < 20) begin
        // same layer, often the same sector
        upper = make_hit($urandom_range(5, 2), $urandom_range(4095), $urandom_range(4095), 0);
        lower = make_hit(int'(upper[31:29]), ($urandom_range(1) == 1) ? int'(upper[28:17]) : $urandom_range(4095),
                         $urandom_range(4095), 0);
      end
      if ($urandom_range(999) < 5) begin
        stream_words.push_back(header_word($urandom));
      end
      stream_words.push_back({upper, lower});
    end
    stream_words.push_back(trailer_word());
    if ($urandom_range(99) < 10) begin
      stream_words.push_back({random_half(1'b0, 50, 50, 0, 15), random_half(1'b1, 50, 50, 0, 15)});
    end
    if ($urandom_range(99) < 5) begin
      stream_words.push_back(trailer_word());
    end
  endtask

  // Full-occupancy hit mix. Order 0 pairs hits at random, order 1 puts both
  // halves of every word on one layer, and order 2 also sends the layers
  // one after another.
  task automatic add_full_event(int number, int order, int outer_per_layer, int pixels);
    bit          same_layer;
    logic [31:0] hits [$];
    logic [31:0] group [$];
    logic [63:0] words [$];
    int          pick;
    logic [31:0] swap;
    same_layer = order != 0;
    stream_words.push_back(header_word(number));
    for (int l = 2; l < 6; l++) begin
      group.delete();
      for (int h = 0; h < outer_per_layer; h++) begin
        group.push_back(make_hit(l, $urandom_range(4095), $urandom_range(4095), 0));
      end
      if (same_layer) begin
        for (int h = 0; h + 1 < group.size(); h += 2) begin
          words.push_back({group[h + 1], group[h]});
        end
        if (group.size() % 2 == 1) begin
          words.push_back({empty_half(1'b0), group[group.size() - 1]});
        end
      end else begin
        foreach (group[h]) hits.push_back(group[h]);
      end
    end
    group.delete();
    for (int p = 0; p < pixels; p++) begin
      group.push_back(make_hit($urandom_range(1), $urandom_range(4095), $urandom_range(4095), $urandom_range(31)));
    end
    if (same_layer) begin
      for (int h = 0; h + 1 < group.size(); h += 2) begin
        words.push_back({group[h + 1], group[h]});
      end
    end else begin
      foreach (group[h]) hits.push_back(group[h]);
      for (int h = hits.size() - 1; h > 0; h--) begin
        pick       = $urandom_range(h);
        swap       = hits[h];
        hits[h]    = hits[pick];
        hits[pick] = swap;
      end
      for (int h = 0; h + 1 < hits.size(); h += 2) begin
        words.push_back({hits[h + 1], hits[h]});
      end
    end
    if (order == 1) begin
      words.shuffle();
    end
    foreach (words[w]) stream_words.push_back(words[w]);
    stream_words.push_back(trailer_word());
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  // Consumes accepted words up to the next trailer that closes an event.

  task automatic model_reset();
    model_in_event       = 1'b0;
    model_next_slot      = 1'b0;
    model_framing_errors = 0;
    accepted.delete();
    opens.delete();
    header_sets.delete();
  endtask

  task automatic model_open(logic [63:0] word);
    model_in_event        = 1'b1;
    expect_slot           = model_next_slot;
    model_next_slot       = ~model_next_slot;
    expect_number         = word[15:0];
    expect_stamp_seen     = 1'b0;
    expect_hit_overflow   = 1'b0;
    expect_pixel_overflow = 1'b0;
    expect_framing_error  = 1'b0;
    expect_pixels.delete();
    for (int l = 0; l < 4; l++) begin
      expect_layer_hits[l] = 0;
      for (int c = 0; c < 16; c++) sector_length[l][c] = 0;
    end
  endtask

  task automatic model_half(logic [31:0] half);
    int layer;
    int number;
    int sector;
    layer = int'(half[31:29]);
    if (layer >= 2 && layer <= 5) begin
      layer = layer - 2;
      if (expect_layer_hits[layer] < 128) begin
        number = expect_layer_hits[layer];
        sector = int'(half[28:25]);
        expect_phi[layer][number]      = half[28:17];
        expect_z[layer][number]        = half[16:5];
        expect_position[layer][number] = sector_length[layer][sector];
        sector_hits[layer][sector][sector_length[layer][sector]] = number;
        sector_length[layer][sector]++;
        expect_layer_hits[layer]++;
      end else begin
        expect_hit_overflow = 1'b1;
      end
    end else if (layer <= 1) begin
      if (expect_pixels.size() < 512) begin
        expect_pixels.push_back(half);
      end else begin
        expect_pixel_overflow = 1'b1;
      end
    end
  endtask

  task automatic model_next_event(output bit found);
    accepted_t   entry;
    logic [63:0] word;
    logic [2:0]  lower_layer;
    logic [2:0]  upper_layer;
    found = 1'b0;
    while (accepted.size() > 0 && !found) begin
      entry = accepted.pop_front();
      word  = entry.word;
      lower_layer = word[31:29];
      upper_layer = word[63:61];
      if (upper_layer == 3'd6) begin
        if (!word[60]) begin
          if (model_in_event) begin
            model_framing_errors++;
            expect_framing_error = 1'b1;
          end else begin
            model_open(word);
          end
        end else if (!model_in_event) begin
          model_framing_errors++;
        end else begin
          if (!expect_stamp_seen) expect_stamp = entry.cycle;
          model_in_event = 1'b0;
          found          = 1'b1;
        end
      end else if (!model_in_event) begin
        model_framing_errors++;
      end else begin
        if ((lower_layer >= 2 && lower_layer <= 5) || (upper_layer >= 2 && upper_layer <= 5)) begin
          expect_stamp      = entry.cycle;
          expect_stamp_seen = 1'b1;
        end
        if (lower_layer < 6) model_half(word[31:0]);
        if (upper_layer < 6) model_half(word[63:32]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event checks
  // ---------------------------------------------------------------------------

  task automatic check_event();
    bit           found;
    open_record_t open_record;
    hit_entry_t   entry;
    int           position;
    int           count;
    int           walk [128];
    int           written;
    logic [63:0]  expected_word;
    logic [31:0]  odd_half;

    model_next_event(found);
    if (!found) begin
      fail("descriptor without a closed event in the accepted words");
      return;
    end
    events_checked++;

    // Descriptor
    if (opens.size() == 0) begin
      fail("descriptor without open_valid");
    end else begin
      open_record = opens.pop_front();
      if (event_out.config_set !== open_record.config_set) fail("descriptor config_set differs from open");
    end
    if (event_out.slot !== expect_slot) fail($sformatf("descriptor slot %0d, expected %0d", event_out.slot, expect_slot));
    if (event_out.number !== expect_number) fail($sformatf("descriptor number %h, expected %h", event_out.number, expect_number));
    if (event_out.stamp !== expect_stamp) fail($sformatf("descriptor stamp %0d, expected %0d", event_out.stamp, expect_stamp));
    if (event_out.pixels !== 10'(expect_pixels.size())) fail($sformatf("descriptor pixels %0d, expected %0d", event_out.pixels, expect_pixels.size()));
    if (event_out.flags.hit_overflow !== expect_hit_overflow) fail("hit_overflow flag");
    flagged_hit_overflow   += int'(expect_hit_overflow);
    flagged_pixel_overflow += int'(expect_pixel_overflow);
    flagged_framing_error  += int'(expect_framing_error);
    if (event_out.flags.pixel_overflow !== expect_pixel_overflow) fail("pixel_overflow flag");
    if (event_out.flags.framing_error !== expect_framing_error) fail("framing_error flag");
    if ({event_out.flags.segment_overflow, event_out.flags.neighbour_overflow, event_out.flags.window_overflow,
         event_out.flags.truncated, event_out.segments_23, event_out.segments_34, event_out.segments_45,
         event_out.sweeps, event_out.windows} !== '0) fail("descriptor fields owned by later stages not zero");

    // Hit memory entries
    for (int l = 0; l < 4; l++) begin
      written = 0;
      for (int a = 0; a < 128; a++) written += hit_writes[l][{expect_slot, 7'(a)}];
      if (written != expect_layer_hits[l]) fail($sformatf("layer %0d: %0d writes, expected %0d", l + 2, written, expect_layer_hits[l]));
      for (int n = 0; n < expect_layer_hits[l]; n++) begin
        entry    = hit_memory[l][{expect_slot, 7'(n)}];
        position = expect_position[l][n];
        hits_checked++;
        if (hit_writes[l][{expect_slot, 7'(n)}] != 1) fail($sformatf("layer %0d hit %0d written %0d times", l + 2, n, hit_writes[l][{expect_slot, 7'(n)}]));
        if (entry.phi !== expect_phi[l][n] || entry.z !== expect_z[l][n]) fail($sformatf("layer %0d hit %0d position", l + 2, n));
        if (entry.last !== (position < 2)) fail($sformatf("layer %0d hit %0d last flag", l + 2, n));
        if (position >= 2) begin
          if (entry.skip !== 7'(sector_hits[l][int'(expect_phi[l][n][11:8])][position - 2])) fail($sformatf("layer %0d hit %0d skip", l + 2, n));
        end else if (entry.skip !== 7'd0) begin
          fail($sformatf("layer %0d hit %0d skip not cleared", l + 2, n));
        end
      end
    end

    // Sector tables and list walks, newest first
    table_slot = expect_slot;
    #1;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 16; c++) begin
        count = int'(sector_count[l][c]);
        if (count != sector_length[l][c]) begin
          fail($sformatf("layer %0d sector %0d count %0d, expected %0d", l + 2, c, count, sector_length[l][c]));
          continue;
        end
        if (count >= 1) walk[0] = int'(sector_first[l][c]);
        if (count >= 2) walk[1] = int'(sector_second[l][c]);
        for (int i = 2; i < count; i++) begin
          entry   = hit_memory[l][{expect_slot, 7'(walk[i - 2])}];
          walk[i] = int'(entry.skip);
        end
        for (int i = 0; i < count; i++) begin
          entry = hit_memory[l][{expect_slot, 7'(walk[i])}];
          if (walk[i] != sector_hits[l][c][count - 1 - i]) begin
            fail($sformatf("layer %0d sector %0d list place %0d holds %0d, expected %0d", l + 2, c, i, walk[i], sector_hits[l][c][count - 1 - i]));
            break;
          end
          if (entry.last !== (i + 2 >= count)) fail($sformatf("layer %0d sector %0d list place %0d end flag", l + 2, c, i));
        end
        lists_walked++;
      end
    end

    // Pixel words
    written = 0;
    for (int a = 0; a < 256; a++) written += pixel_writes[expect_slot][a];
    if (written != (expect_pixels.size() + 1) / 2) fail($sformatf("%0d pixel writes, expected %0d", written, (expect_pixels.size() + 1) / 2));
    for (int k = 0; k < (expect_pixels.size() + 1) / 2; k++) begin
      odd_half      = (2 * k + 1 < expect_pixels.size()) ? expect_pixels[2 * k + 1] : PIXEL_EMPTY;
      expected_word = {odd_half, expect_pixels[2 * k]};
      pixel_words_checked++;
      if (pixel_writes[expect_slot][k] != 1) fail($sformatf("pixel word %0d written %0d times", k, pixel_writes[expect_slot][k]));
      if (pixel_memory[expect_slot][k] !== expected_word) fail($sformatf("pixel word %0d is %h, expected %h", k, pixel_memory[expect_slot][k], expected_word));
    end
  endtask

  // ---------------------------------------------------------------------------
  // One clock cycle
  // ---------------------------------------------------------------------------
  // Inputs change after the falling edge, and every transfer is sampled
  // shortly before the rising edge that performs it.

  task automatic tick();
    logic       grant_before;
    logic       ready_before;
    logic [3:0] request_first;
    logic       descriptor_taken;

    @(negedge clk);
    cycle = cycle + 16'd1;

    // Slot releases
    for (int s = 0; s < 2; s++) begin
      if (hit_release_timer[s] > 0) begin
        hit_release_timer[s]--;
        if (hit_release_timer[s] == 0) hit_slot_free[s] = 1'b1;
      end
      if (pixel_release_timer[s] > 0) begin
        pixel_release_timer[s]--;
        if (pixel_release_timer[s] == 0) pixel_slot_free[s] = 1'b1;
      end
    end

    // Hit source holds its word until the transfer
    if (hit_taken) begin
      hit_valid = 1'b0;
      hit_taken = 1'b0;
    end
    if (!hit_valid && stream_words.size() > 0 && $urandom_range(99) < valid_percent) begin
      hit_valid = 1'b1;
      hit_data  = stream_words.pop_front();
    end

    // Configuration set in force
    config_previous = config_in_force;
    if ($urandom_range(999) < config_toggle_percent) config_in_force = ~config_in_force;

    event_ready = $urandom_range(99) < ready_percent;
    table_slot  = 1'($urandom);
    for (int l = 0; l < 4; l++) begin
      request_first[l] = $urandom_range(99) < read_percent;
      read_address[l]  = 8'($urandom);
    end
    read_request = request_first;
    #1;

    // Grant and ready must not follow the requests of this cycle
    grant_before = 1'b0;
    ready_before = hit_ready;
    for (int l = 0; l < 4; l++) begin
      grant_before = read_grant[l];
      read_request[l] = $urandom_range(99) < read_percent;
      #1;
      if (read_grant[l] !== grant_before) fail("read_grant follows read_request");
    end
    hit_valid = ~hit_valid;
    #1;
    if (hit_ready !== ready_before) fail("hit_ready follows hit_valid");
    hit_valid = ~hit_valid;
    #1;

    // Flow control
    if (!configured && hit_ready) fail("hit_ready high while not configured");
    if (!hit_ready) ready_low_cycles++;
    if (dut.head_valid && !dut.take) begin
      if (dut.header) stall_header++;
      else if (dut.trailer) stall_trailer++;
      else stall_queue++;
    end
    if (!dut.queues_open) queues_full++;
    if (dut.link_lower_valid && dut.link_upper_valid && |dut.link_pair_read) begin
      same_sector_pairs[|dut.upper_last ? 0 : |dut.lower_short ? 1 : 2]++;
    end
    for (int l = 0; l < 4; l++) begin
      if (hit_ready && dut.queue_count[l] > 3'd2) fail("hit_ready high with fewer than two free queue entries");
      if (dut.queue_count[l] > 3'd4) fail("write queue over four entries");
    end

    // Hit memory ports
    for (int l = 0; l < 4; l++) begin
      if (hit_mem_write[l] && read_grant[l]) fail("write in a granted cycle");
      if (!read_grant[l] && !(hit_mem_enable[l] && hit_mem_write[l])) fail("refused cycle without a write");
      if (read_grant[l]) begin
        if (read_request[l]) begin
          reads_granted++;
          if (!hit_mem_enable[l] || hit_mem_write[l] || hit_mem_address[l] !== read_address[l])
            fail("granted read not driven to the memory");
        end else if (hit_mem_enable[l] || hit_mem_address[l] !== '0) begin
          fail("idle memory port not zero");
        end
        if (hit_mem_write_data[l] !== '0) fail("write data not zero without a write");
      end else if (read_request[l]) begin
        reads_refused++;
      end
    end

    // Descriptor, held until taken and checked before this cycle's writes land
    if (descriptor_waiting && (!event_valid || event_out !== descriptor_previous)) fail("descriptor changed before it was taken");
    descriptor_taken    = event_valid && event_ready;
    descriptor_waiting  = event_valid && !event_ready;
    descriptor_previous = event_out;
    if (event_valid) begin
      for (int l = 0; l < 4; l++) begin
        if (hit_mem_write[l] && hit_mem_address[l][7] == event_out.slot) fail("write to a slot whose descriptor is out");
      end
    end
    if (descriptor_taken) begin
      check_event();
      owned[event_out.slot]               = 1'b0;
      hit_release_timer[event_out.slot]   = $urandom_range(release_max, 1);
      pixel_release_timer[event_out.slot] = $urandom_range(release_max, 1);
    end

    // Memory writes
    for (int l = 0; l < 4; l++) begin
      if (hit_mem_enable[l] && hit_mem_write[l]) begin
        if (!owned[hit_mem_address[l][7]]) fail("hit write to a slot the loader does not hold");
        hit_memory[l][hit_mem_address[l]] = hit_mem_write_data[l];
        hit_writes[l][hit_mem_address[l]]++;
      end
    end
    if (pixel_write) begin
      if (!owned[pixel_slot]) fail("pixel write to a slot the loader does not hold");
      pixel_memory[pixel_slot][pixel_address] = pixel_data;
      pixel_writes[pixel_slot][pixel_address]++;
    end else if (pixel_slot !== 1'b0 || pixel_address !== '0 || pixel_data !== '0) begin
      fail("idle pixel port not zero");
    end

    // Header transfer and slot opening
    if (header_valid) begin
      if (header_set !== config_previous) fail("header_set is not the set in force at the header's transfer");
      if (!hit_slot_free[model_next_header_slot] || !pixel_slot_free[model_next_header_slot])
        fail("header transferred while its slot was not free");
      model_next_header_slot = ~model_next_header_slot;
      header_sets.push_back(header_set);
    end
    if (open_valid) begin
      if (!hit_slot_free[open_slot] || !pixel_slot_free[open_slot]) fail("slot opened while not free");
      if (open_slot !== model_next_slot_opened) fail("slots do not alternate");
      if (header_sets.size() == 0) fail("slot opened without a header transfer");
      model_next_slot_opened = ~model_next_slot_opened;
      hit_slot_free[open_slot]   = 1'b0;
      pixel_slot_free[open_slot] = 1'b0;
      owned[open_slot]           = 1'b1;
      opens.push_back('{slot: open_slot, config_set: header_sets.pop_front()});
      for (int l = 0; l < 4; l++) begin
        for (int a = 0; a < 128; a++) hit_writes[l][{open_slot, 7'(a)}] = 0;
      end
      for (int a = 0; a < 256; a++) pixel_writes[open_slot][a] = 0;
    end

    if (framing_error) dut_framing_errors++;

    // Hit transfer
    if (hit_valid && hit_ready) begin
      accepted.push_back('{word: hit_data, cycle: cycle});
      hit_taken = 1'b1;
      words_accepted++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic testbench_reset();
    model_reset();
    stream_words.delete();
    hit_valid              = 1'b0;
    hit_taken              = 1'b0;
    descriptor_waiting     = 1'b0;
    hit_slot_free          = 2'b11;
    pixel_slot_free        = 2'b11;
    model_next_slot_opened = 1'b0;
    model_next_header_slot = 1'b0;
    dut_framing_errors     = 0;
    for (int s = 0; s < 2; s++) begin
      owned[s]               = 1'b0;
      hit_release_timer[s]   = 0;
      pixel_release_timer[s] = 0;
    end
  endtask

  // Core reset in mid-traffic, with configured dropped unless kept
  task automatic core_reset(bit keep_configured, int hold);
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (hit_ready || open_valid || event_valid || framing_error || pixel_write || |hit_mem_write)
      fail("outputs active during reset");
    if (!keep_configured) configured = 1'b0;
    read_request = '0;
    testbench_reset();
    repeat (hold) begin
      @(negedge clk);
      cycle = cycle + 16'd1;
      if (hit_ready || open_valid || event_valid || framing_error || pixel_write || |hit_mem_enable)
        fail("outputs active during reset");
    end
    rst_n = 1'b1;
  endtask

  // A word offered in the first cycle after the reset ends is not taken
  task automatic first_cycle_access();
    hit_valid = 1'b1;
    hit_data  = header_word(42405);
    stream_words.push_back(trailer_word());
    #3;
    if (hit_ready) fail("hit_ready high in the first cycle after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_until_idle(int limit);
    int cycles;
    cycles = 0;
    while ((stream_words.size() > 0 || hit_valid || dut.head_valid || dut.in_event
            || dut.descriptor_pending) && cycles < limit) begin
      tick();
      cycles++;
    end
    if (cycles >= limit) fail("run did not finish");
  endtask

  task automatic finish_epoch(string name);
    bit found;
    model_next_event(found);
    if (found) fail("closed event without a descriptor");
    if (dut_framing_errors != model_framing_errors) begin
      fail($sformatf("%s: %0d framing errors, expected %0d", name, dut_framing_errors, model_framing_errors));
    end
    framing_checked += model_framing_errors;
    dut_framing_errors   = 0;
    model_framing_errors = 0;
  endtask

  // Sustained rate with the loader never held up by its neighbours
  // Fails below the given rate, or above 1,400 cycles per event (the 100 kHz trigger)
  task automatic measure_rate(string name, int order, int events, real least_rate);
    int cycles;
    int words;
    valid_percent         = 100;
    ready_percent         = 100;
    read_percent          = 0;
    release_max           = 1;
    config_toggle_percent = 0;
    while (!(&hit_slot_free && &pixel_slot_free)) tick();
    for (int e = 0; e < events; e++) add_full_event(e, order, 128, 512);
    words  = stream_words.size();
    while (!hit_valid) tick();
    cycles        = 0;
    stall_header  = 0;
    stall_trailer = 0;
    stall_queue   = 0;
    queues_full   = 0;
    while (stream_words.size() > 0 || hit_valid) begin
      tick();
      cycles++;
    end
    $display("RATE %s: %0d words in %0d cycles, %0.3f words per cycle, %0.1f cycles per event",
             name, words, cycles, real'(words) / real'(cycles), real'(cycles) / real'(events));
    $display("RATE %s: decode stalls at header %0d, trailer %0d, queue room %0d, cycles with a queue over two %0d",
             name, stall_header, stall_trailer, stall_queue, queues_full);
    if (real'(words) / real'(cycles) < least_rate || cycles > 1400 * events) fail($sformatf("%s: rate too low", name));
    run_until_idle(20000);
    finish_epoch(name);
  endtask

  int events;
  int words_before_configured;

  initial begin
    if (!$value$plusargs("events=%d", events)) events = 400;

    rst_n                 = 1'b0;
    cycle                 = '0;
    configured            = 1'b0;
    config_in_force       = 1'b0;
    config_previous       = 1'b0;
    event_ready           = 1'b0;
    table_slot            = 1'b0;
    read_request          = '0;
    read_address          = '0;
    hit_data              = '0;
    errors                = 0;
    events_checked        = 0;
    hits_checked          = 0;
    lists_walked          = 0;
    pixel_words_checked   = 0;
    words_accepted        = 0;
    framing_checked       = 0;
    reads_granted         = 0;
    reads_refused         = 0;
    ready_low_cycles      = 0;
    same_sector_pairs     = '{0, 0, 0};
    flagged_hit_overflow  = 0;
    flagged_pixel_overflow = 0;
    flagged_framing_error = 0;
    stall_header          = 0;
    stall_trailer         = 0;
    stall_queue           = 0;
    queues_full           = 0;
    for (int l = 0; l < 4; l++) for (int a = 0; a < 256; a++) hit_writes[l][a] = 0;
    for (int s = 0; s < 2; s++) for (int a = 0; a < 256; a++) pixel_writes[s][a] = 0;
    testbench_reset();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Not configured yet
    add_random_event(1, 4, 0, 15);
    valid_percent = 100;
    repeat (20) tick();
    if (words_accepted != 0) fail("words taken before configuration");
    configured = 1'b1;

    // Mixed traffic
    valid_percent         = 70;
    ready_percent         = 40;
    read_percent          = 50;
    release_max           = 60;
    config_toggle_percent = 20;
    for (int e = 0; e < events; e++) begin
      case ($urandom_range(9))
        0:       add_random_event(e, 0, 0, 15);
        1:       add_random_event(e, $urandom_range(300, 150), 3, 3);
        2:       add_full_event(e, 0, 140, 530);
        3:       add_full_event(e, $urandom_range(2, 1), $urandom_range(40), $urandom_range(41));
        4:       add_random_event(e, $urandom_range(120), 0, 1);
        default: add_random_event(e, $urandom_range(60), 0, 15);
      endcase
      if (e % 50 == 49) begin
        valid_percent = $urandom_range(100, 30);
        ready_percent = $urandom_range(100, 5);
        release_max   = $urandom_range(400, 1);
        run_until_idle(400000);
      end
    end
    run_until_idle(400000);
    finish_epoch("mixed traffic");
    $display("CHECKED mixed traffic decode stalls at header %0d, trailer %0d, queue room %0d",
             stall_header, stall_trailer, stall_queue);

    // Core reset in mid-traffic, configuration lost
    for (int e = 0; e < 6; e++) add_random_event(e, $urandom_range(80, 20), 0, 15);
    repeat ($urandom_range(300, 100)) tick();
    core_reset(1'b0, 3);
    first_cycle_access();
    words_before_configured = words_accepted;
    repeat (10) tick();
    if (words_accepted != words_before_configured) fail("word taken while not configured after reset");
    configured = 1'b1;
    for (int e = 0; e < 20; e++) add_random_event(e, $urandom_range(60), 0, 15);
    run_until_idle(100000);
    finish_epoch("after reset, configuration lost");

    // Core reset in mid-traffic, configuration kept
    for (int e = 0; e < 6; e++) add_random_event(e, $urandom_range(80, 20), 0, 15);
    repeat ($urandom_range(300, 100)) tick();
    core_reset(1'b1, 2);
    first_cycle_access();
    for (int e = 0; e < 20; e++) add_random_event(e, $urandom_range(60), 0, 15);
    run_until_idle(100000);
    finish_epoch("after reset, configuration kept");

    // Rates
    measure_rate("random pairing", 0, 8, 0.99);
    measure_rate("same layer", 1, 8, 0.0);
    measure_rate("same layer, layers in turn", 2, 8, 0.0);

    $display("CHECKED events %0d, hits %0d, lists %0d, pixel words %0d, framing errors %0d",
             events_checked, hits_checked, lists_walked, pixel_words_checked, framing_checked);
    $display("CHECKED reads granted %0d, refused %0d, cycles with hit_ready low %0d",
             reads_granted, reads_refused, ready_low_cycles);
    $display("CHECKED same-sector pairs on lists of length 0, 1, more: %0d, %0d, %0d",
             same_sector_pairs[0], same_sector_pairs[1], same_sector_pairs[2]);
    $display("CHECKED events flagged for hit overflow %0d, pixel overflow %0d, framing error %0d",
             flagged_hit_overflow, flagged_pixel_overflow, flagged_framing_error);
    if (errors == 0 && events_checked > 0) begin
      $display("PASS hit_loader_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL hit_loader_tb: %0d errors", errors);
    end
  end

endmodule
