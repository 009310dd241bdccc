// Directed tests for rare counter bits and page turns

  // Page sets whose turns the decoder joins at one row a cycle, by the seed of their draw
  localparam int TURN_SETS = 4;
  localparam int TURN_SEEDS [TURN_SETS] = '{0, 12, 31, 38};

  // Encode dense values as hybrid runs of two values or more, which the decoder must
  // join without a bubble
  function automatic void encode_joined_runs(int width, int dense_count, ref bit [31:0] dense [256]);
    int done;
    int value_size;
    value_size = (width + 7) / 8;
    done = 0;
    while (done < dense_count) begin
      int left;
      left = dense_count - done;
      if (chance(50) || left < 8) begin
        int count;
        bit [31:0] value;
        count = left <= 3 ? left : random_range(2, left < 40 ? left - 2 : 40);
        value = random_value(width);
        if (width < 32)
          value |= random_word() & ~((32'd1 << width) - 1);
        stream_put_header(count << 1);
        for (int i = 0; i < value_size; i++)
          stream_put_byte(value[8 * i +: 8]);
        for (int i = 0; i < count; i++) begin
          dense[done] = width == 32 ? value : value & ((32'd1 << width) - 1);
          done++;
        end
      end else begin
        int groups;
        groups = random_range(1, left / 8 < 4 ? left / 8 : 4);
        stream_put_header(groups << 1 | 1);
        for (int i = 0; i < groups * 8; i++) begin
          bit [31:0] value;
          value = random_value(width);
          stream_put_bits(8 * stream_length + i * width, value, width);
          dense[done] = value;
          done++;
        end
        stream_length += groups * width;
      end
    end
  endfunction

  // Build a page of column c, three rows in four present when the column is nullable, whose
  // hybrid runs all carry two values or more
  function automatic void build_joined_page(int c, int page_set, int first, int count, bit group_last);
    bit [31:0] config_word;
    int width;
    bit nullable;
    bit present [256];
    bit [31:0] dense [256];
    int dense_count;
    int bitmap_words;
    int length;
    int next;
    config_word = case_schema[c];
    width = int'(config_word[5:1]) + 1;
    nullable = config_word[7];
    dense_count = 0;
    for (int r = 0; r < count; r++) begin
      present[r] = !nullable || chance(75);
      if (present[r])
        dense_count++;
    end

    // Values
    stream_length = 0;
    for (int i = 0; i < 2048; i++)
      stream_bytes[i] = '0;
    if (config_word[6]) begin
      encode_joined_runs(width, dense_count, dense);
    end else begin
      for (int i = 0; i < dense_count; i++) begin
        dense[i] = random_value(width);
        stream_put_bits(i * width, dense[i], width);
      end
      stream_length = (dense_count * width + 7) / 8;
    end

    // Header, bitmap and value words
    bitmap_words = nullable ? (count + 127) / 128 : 0;
    length = 1 + bitmap_words + (stream_length + 15) / 16;
    built_words[c][page_set][0] = {95'd0, group_last, 16'(stream_length), 16'(count)};
    for (int w = 1; w <= bitmap_words; w++)
      built_words[c][page_set][w] = '0;
    for (int r = 0; r < count; r++)
      built_words[c][page_set][1 + r / 128][r % 128] = present[r];
    for (int k = 0; k < stream_length; k++)
      built_words[c][page_set][1 + bitmap_words + k / 16][8 * (k % 16) +: 8] = stream_bytes[k];
    for (int w = 1 + bitmap_words + (stream_length + 15) / 16; w < 128; w++)
      built_words[c][page_set][w] = {random_word(), random_word(), random_word(), random_word()};
    built_length[c][page_set] = length;

    // Expected rows
    next = 0;
    for (int r = 0; r < count; r++) begin
      case_rows[first + r][256 + c] = !present[r];
      case_rows[first + r][32 * c +: 32] = present[r] ? dense[next] : 32'd0;
      if (present[r])
        next++;
    end
  endfunction

  // Draw one page set of a single column on the given lane from its seed: four to nine
  // pages of 40 to 100 rows, each staged while the page before it decodes
  task automatic build_turn_set(int seed, int lane, output string what);
    int c;
    int width;
    bit hybrid;
    bit nullable;
    int row;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 7);
    c = random_range(0, 7);
    width = random_range(1, 32);
    hybrid = chance(50);
    nullable = chance(50);
    what = $sformatf("page turns of set %0d, column %0d on lane %0d, width %0d", seed, c, lane, width);
    if (hybrid)
      what = {what, ", hybrid"};
    if (nullable)
      what = {what, ", nullable"};
    for (int i = 0; i < 8; i++)
      case_schema[i] = 32'(i) << 8;
    case_schema[c] = {21'd0, 3'(lane), nullable, hybrid, 5'(width - 1), 1'b1};
    case_name = what;
    built_set_count = random_range(4, 9);
    row = 0;
    for (int page = 0; page < built_set_count; page++) begin
      built_set_first[page] = row;
      built_set_last[page] = page == built_set_count - 1;
      row += random_range(40, 100);
    end
    built_set_first[built_set_count] = row;
    case_row_count = row;
    for (int r = 0; r < row; r++)
      case_rows[r] = {3'd0, r == row - 1, 8'hFF, 256'd0};
    for (int page = 0; page < built_set_count; page++)
      build_joined_page(c, page, built_set_first[page], built_set_first[page + 1] - built_set_first[page],
                        built_set_last[page]);
    schedule_built();
    case_counts[0] = case_beat_count;
    case_counts[1] = case_row_count;
    case_counts[2] = built_set_count;
    for (int i = 3; i < 6; i++)
      case_counts[i] = 0;
  endtask

  // Every page set on every lane, each held to one row a cycle
  task automatic test_page_turns();
    for (int lane = 0; lane < lanes; lane++)
      for (int set = 0; set < TURN_SETS; set++) begin
        string what;
        build_turn_set(TURN_SEEDS[set], lane, what);
        apply_case(what);
        counters_as_base();
        start_stream(0, READY_ALWAYS, 100);
        finish_stream(50, what);
        check_case_end(0, what);
        check_row_rate(window_rate(), what);
        if (errors > 0)
          return;
      end
    $display("[bench] page turns: %0d page sets on each of %0d lanes at one row a cycle", TURN_SETS, lanes);
  endtask

  // BEATS_DISCARDED past bit 21, at one discarded beat a cycle
  task automatic test_long_count();
    longint target;
    longint sent;
    longint start_cycle;
    longint next_report;
    target = 64'd1 << 21;
    next_report = 64'd1 << 19;

    // Clear the counters and the schema, so that the ingress discards every beat
    core_reset_pulse("long_count");
    for (int i = 0; i < 1024; i++)
      case_beats[i] = {random_word() % 2 == 1, 3'(i % 8), random_word(), random_word(), 192'd0};
    case_name = "long_count";
    expect_rows = 1'b0;
    max_cycles = core_cycle + target + 20000;
    @(negedge core_clk);
    start_cycle = core_cycle;
    sent = beats_taken;
    send_gap = 0;
    send_next = 0;
    send_end = 1024;
    send_on = 1'b1;

    // Rewind the ring between the driver's falling edges, and end the stream at the target
    while (beats_taken - sent < target && !finished) begin
      @(posedge core_clk);
      if (send_next >= 512)
        send_next -= 512;
      send_end = target - (beats_taken - sent) < 1024 - send_next ? send_next + int'(target - (beats_taken - sent)) : 1024;
      if (beats_taken - sent >= next_report) begin
        $display("[bench] long_count: %0d beats discarded after %0d cycles", beats_taken - sent, core_cycle - start_cycle);
        next_report += 64'd1 << 19;
      end
      #(core_period * 200);
    end
    while (send_next < send_end && !finished)
      @(negedge core_clk);
    send_on = 1'b0;
    $display("[bench] long_count: %0d beats sent in %0d cycles", beats_taken - sent, core_cycle - start_cycle);
    core_cycles(20);
    check_counters(0, 0, int'(target), 0, "long_count");
  endtask

  // Run the directed tests named in a comma-separated list after the main test
  task automatic run_more(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        string name;
        name = names.substr(start, i - 1);
        start = i + 1;
        $display("[bench] then %s", name);
        case (name)
          "page_turns": test_page_turns();
          "long_count": test_long_count();
          "groups": begin
            counters_as_base();
            test_case_stream("groups", 10, READY_RANDOM, 70);
          end
          default: fail($sformatf("unknown test %s", name));
        endcase
      end
  endtask
