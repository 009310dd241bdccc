// Page boundaries with nulls, runs and single columns

  // Page shapes of a pass
  localparam int SHAPE_SPREAD = 0;
  localparam int SHAPE_EDGES = 1;
  localparam int SHAPE_CHUNK = 2;
  localparam int SHAPE_MIXED = 3;
  localparam int SHAPE_WORD_ENDS = 4;

  // Column encodings of a pass
  localparam int ENCODING_PLAIN = 0;
  localparam int ENCODING_HYBRID = 1;
  localparam int ENCODING_ALTERNATE = 2;

  // Trial families: page sets of one column, plain or hybrid and nullable in about half of
  // them, and hybrid sets that are not nullable at width 1 + seed mod 32
  localparam int FAMILY_MIXED = 0;
  localparam int FAMILY_HYBRID = 1;
  localparam int MIXED_TRIALS = 60;
  localparam int HYBRID_TRIALS = 200;

  // Trial sets that lost cycles on release 1.0, by seed, and the widths where they did
  localparam int LOSING_MIXED_SEEDS [6] = '{2, 7, 9, 13, 35, 43};
  localparam int LOSING_HYBRID_SEEDS [3] = '{94, 189, 190};
  localparam int CLASS_WIDTHS [7] = '{16, 24, 28, 29, 30, 31, 32};
  localparam int RUN_DRAWS = 6;

  // Sweep passes that the boundary run repeats, by the run seed of the sweep and the pass. Pass
  // 223 of seed 12 loses a cycle when the confined flag misses the last values after a value
  // leaves.
  localparam int SWEEP_REPEATS = 1;
  localparam int REPEAT_SEEDS [SWEEP_REPEATS] = '{12};
  localparam int REPEAT_PASSES [SWEEP_REPEATS] = '{223};

  // Runs of the hybrid pages of a pass, by column and page: the row where each starts and the
  // lane word and byte of its header
  localparam int MOST_RUNS = 128;
  int run_count [8][BOUNDARY_MOST_PAGES];
  int run_row [8][BOUNDARY_MOST_PAGES][MOST_RUNS];
  int run_word [8][BOUNDARY_MOST_PAGES][MOST_RUNS];
  int run_byte [8][BOUNDARY_MOST_PAGES][MOST_RUNS];
  bit run_repeats [8][BOUNDARY_MOST_PAGES][MOST_RUNS];
  int encoded_runs = 0;
  int encoded_dense [MOST_RUNS];
  int encoded_byte [MOST_RUNS];
  bit encoded_repeats [MOST_RUNS];

  // Stream byte that ends each dense value of the page being built, and the lane word that ends
  // each row's value, or the value before a null row. The rushed passes time their lane's
  // reads from it.
  int dense_end [512];
  int row_word [MAX_ROWS];

  // Lanes by which a built pass is turned from its own, to repeat it on other lanes
  int lane_turn = 0;

  // Class passes that the boundary run repeats on every lane. A value that ends at a lane word's
  // end, or up to 15 bits past it, lost a cycle in these passes when the decoder missed it as
  // crossing, and each lane has a decoder of its own.
  localparam int LANE_REPEATS [3] = '{56, 89, 101};

  // Totals by class, in the order of each class's first pass
  string class_order [$];
  longint class_rows [string];
  longint class_cycles [string];
  int class_passes [string];
  int class_short [string];
  string class_losses [string];

  // Write a run header in exactly size bytes of LEB128
  function automatic void stream_put_sized_header(int header, int size);
    for (int i = 0; i < size; i++)
      stream_put_byte({i < size - 1 ? 1'b1 : 1'b0, 7'((header >> (7 * i)) & 127)});
  endfunction

  // Encode dense values as hybrid runs of two values or more. A bit-packed run may end in a
  // partly filled group, but no run leaves a single value for the next. With aim set, each run
  // is chosen where one fits so that the next header starts in one of the last two bytes of a
  // lane word.
  function automatic void encode_paired_runs(int width, int dense_count, ref bit [31:0] dense [512], input bit aim);
    int done;
    int value_size;
    value_size = (width + 7) / 8;
    done = 0;
    while (done < dense_count) begin
      int left;
      bit repeats;
      int groups;
      int header_size;
      left = dense_count - done;
      if (encoded_runs < MOST_RUNS) begin
        encoded_dense[encoded_runs] = done;
        encoded_byte[encoded_runs] = stream_length;
        encoded_repeats[encoded_runs] = 1'b0;
      end

      // Draw the kind of run, or aim it at a word end
      repeats = chance(50);
      groups = random_range(1, 4);
      if (left - 8 * groups == 1)
        groups++;
      if (8 * groups > left)
        groups = (left + 7) / 8;
      header_size = 0;
      if (aim) begin
        bit rle_first;
        rle_first = chance(50);
        for (int h = 1; h <= 3 && header_size == 0; h++)
          for (int kind = 0; kind < 2 && header_size == 0; kind++)
            if ((kind == 0) == rle_first) begin
              if ((stream_length + h + value_size) % 16 >= 14) begin
                repeats = 1'b1;
                header_size = h;
              end
            end else begin
              for (int g = 1; g <= 4 && header_size == 0; g++)
                if ((stream_length + h + g * width) % 16 >= 14 && 8 * (g - 1) < left && left - 8 * g != 1) begin
                  repeats = 1'b0;
                  groups = g;
                  header_size = h;
                end
            end
      end

      if (repeats) begin
        int count;
        bit [31:0] value;
        bit [31:0] stored;
        count = random_range(2, left < 40 ? left : 40);
        if (left - count == 1)
          count = left;
        value = random_value(width);
        stored = width < 32 ? value | random_word() & ~((32'd1 << width) - 1) : value;
        if (header_size > 0)
          stream_put_sized_header(count << 1, header_size);
        else
          stream_put_header(count << 1);
        for (int i = 0; i < value_size; i++)
          stream_put_byte(stored[8 * i +: 8]);
        for (int i = 0; i < count; i++) begin
          dense[done] = value;
          dense_end[done] = stream_length - 1;
          done++;
        end
        if (encoded_runs < MOST_RUNS)
          encoded_repeats[encoded_runs] = 1'b1;
      end else begin
        if (header_size > 0)
          stream_put_sized_header(groups << 1 | 1, header_size);
        else
          stream_put_header(groups << 1 | 1);
        for (int i = 0; i < 8 * groups; i++) begin
          bit [31:0] value;
          value = random_value(width);
          stream_put_bits(8 * stream_length + i * width, value, width);
          if (done < dense_count) begin
            dense[done] = value;
            dense_end[done] = (8 * stream_length + (i + 1) * width - 1) / 8;
            done++;
          end
        end
        stream_length += groups * width;
      end
      encoded_runs++;
    end
  endfunction

  // Build one page of column c. A nullable column gets about null_percent of its rows null,
  // with a run of nulls at the page's start, end or both for SHAPE_EDGES, and a last row that
  // is set on even pages and clear on odd ones for SHAPE_CHUNK. Every page keeps two values
  // or more, so that a hybrid page has no run of one value.
  function automatic void build_staged_page(int c, int page, int first, int count, bit group_last, int null_percent,
                                            int shape);
    bit [31:0] config_word;
    int width;
    bit nullable;
    bit present [512];
    bit [31:0] dense [512];
    int dense_count;
    int lead;
    int trail;
    int bitmap_words;
    int length;
    int next;
    config_word = case_schema[c];
    width = int'(config_word[5:1]) + 1;
    nullable = config_word[7];

    // Draw the nulls
    lead = 0;
    trail = 0;
    if (nullable && shape == SHAPE_EDGES) begin
      int ends;
      ends = random_range(0, 2);
      lead = ends != 1 ? random_range(1, 12) : 0;
      trail = ends != 0 ? random_range(1, 12) : 0;
    end
    dense_count = 0;
    for (int r = 0; r < count; r++) begin
      present[r] = !nullable || r >= lead && r < count - trail && !chance(null_percent);
      if (nullable && shape == SHAPE_CHUNK && r == count - 1)
        present[r] = page % 2 == 0;
      if (present[r])
        dense_count++;
    end
    for (int r = lead; r < count - trail - 1 && dense_count < 2; r++)
      if (!present[r]) begin
        present[r] = 1'b1;
        dense_count++;
      end

    // Encode the values
    stream_length = 0;
    for (int i = 0; i < 2048; i++)
      stream_bytes[i] = '0;
    encoded_runs = 0;
    if (config_word[6]) begin
      encode_paired_runs(width, dense_count, dense, shape == SHAPE_WORD_ENDS);
    end else begin
      for (int i = 0; i < dense_count; i++) begin
        dense[i] = random_value(width);
        dense_end[i] = ((i + 1) * width - 1) / 8;
        stream_put_bits(i * width, dense[i], width);
      end
      stream_length = (dense_count * width + 7) / 8;
    end

    // Stretch the stream of a page of one beat to two lane words. A page of one beat starts
    // only at its latest edge, and pages of other columns that begin after it could not
    // start before that.
    bitmap_words = nullable ? (count + 127) / 128 : 0;
    if (1 + bitmap_words + (stream_length + 15) / 16 < 3) begin
      while (stream_length < 16 * (2 - bitmap_words))
        stream_put_byte(8'(random_word()));
    end

    // Lay out the header, bitmap and value words
    length = 1 + bitmap_words + (stream_length + 15) / 16;
    built_words[c][page][0] = {95'd0, group_last, 16'(stream_length), 16'(count)};
    for (int w = 1; w <= bitmap_words; w++)
      built_words[c][page][w] = '0;
    for (int r = 0; r < count; r++)
      if (nullable)
        built_words[c][page][1 + r / 128][r % 128] = present[r];
    for (int k = 0; k < stream_length; k++)
      built_words[c][page][1 + bitmap_words + k / 16][8 * (k % 16) +: 8] = stream_bytes[k];
    for (int w = length; w < 128; w++)
      built_words[c][page][w] = {random_word(), random_word(), random_word(), random_word()};
    built_length[c][page] = length;
    if (length > 128)
      fail($sformatf("page builder: column %0d page %0d takes %0d words", c, page, length));

    // Note the expected rows and where the runs start
    next = 0;
    run_count[c][page] = encoded_runs < MOST_RUNS ? encoded_runs : MOST_RUNS;
    for (int r = 0; r < count; r++) begin
      case_rows[first + r][256 + c] = !present[r];
      case_rows[first + r][32 * c +: 32] = present[r] ? dense[next] : 32'd0;
      row_word[first + r] = present[r] ? 1 + bitmap_words + dense_end[next] / 16 : r > 0 ? row_word[first + r - 1]
                                                                                          : 1 + bitmap_words;
      for (int i = 0; i < run_count[c][page]; i++)
        if (present[r] && encoded_dense[i] == next) begin
          run_row[c][page][i] = first + r;
          run_word[c][page][i] = 1 + bitmap_words + encoded_byte[i] / 16;
          run_byte[c][page][i] = encoded_byte[i] % 16;
          run_repeats[c][page][i] = encoded_repeats[i];
        end
      if (present[r])
        next++;
    end
  endfunction

  // Name the hybrid runs that start near a row that came late, and forget the runs of the pass
  // once it has ended
  function automatic void show_runs_near(int row);
    for (int c = 0; c < 8; c++)
      for (int p = 0; p < boundary_pages[c]; p++)
        for (int i = 0; i < run_count[c][p]; i++)
          if (row - run_row[c][p][i] >= -2 && row - run_row[c][p][i] <= 4)
            $display("[bench]   row %0d is near column %0d page %0d %s run %0d from row %0d, header in byte %0d of word %0d",
                     row, c, p, run_kind_name(run_repeats[c][p][i]), i, run_row[c][p][i], run_byte[c][p][i],
                     run_word[c][p][i]);
  endfunction

  function automatic void forget_runs();
    for (int c = 0; c < 8; c++)
      for (int p = 0; p < BOUNDARY_MOST_PAGES; p++)
        run_count[c][p] = 0;
  endfunction

  // Rows of a middle page of the given shape. A chunk page holds a whole number of 16-row
  // bitmap chunks, 128 of them ending a bitmap word as well.
  function automatic int staged_page_rows(int shape);
    return shape == SHAPE_CHUNK ? 16 * random_range(8, 11) : random_range(121, 175);
  endfunction

  // Shape of page p of a pass
  function automatic int page_shape(int shape, int page);
    return shape == SHAPE_MIXED ? page % 3 : shape;
  endfunction

  // Build the pages of every column from the first rows in boundary_first, and the rows
  function automatic void build_staged_columns(int null_percent, int shape);
    int rows;
    int pages;
    rows = 0;
    for (int c = 0; c < 8; c++)
      if (boundary_pages[c] > 0 && boundary_first[c][boundary_pages[c]] > rows)
        rows = boundary_first[c][boundary_pages[c]];
    case_row_count = rows;
    for (int r = 0; r < rows; r++)
      case_rows[r] = {3'd0, r == rows - 1, 8'hFF, 256'd0};
    pages = 0;
    for (int c = 0; c < 8; c++)
      for (int p = 0; p < boundary_pages[c]; p++) begin
        build_staged_page(c, p, boundary_first[c][p], boundary_first[c][p + 1] - boundary_first[c][p],
                          p == boundary_pages[c] - 1, null_percent, page_shape(shape, p));
        boundary_staged[c][p] = -1;
        pages++;
      end
    case_counts[0] = 0;
    case_counts[1] = rows;
    case_counts[2] = pages;
    for (int i = 3; i < 6; i++)
      case_counts[i] = 0;
  endfunction

  // Build a pass of one column, or six at once cut as in the boundary passes. Six columns are
  // shifted 20 rows apart, or 16 for chunk pages, so that every page of a chunk pass ends on a
  // chunk. A single column takes column and lane from the pass number and has eight pages. The
  // pass is drawn from its own seed, so that it can be repeated alone.
  task automatic build_staged_pass(string what, int columns, int width, int encoding, int null_percent, int shape,
                                   int pass, int seed);
    int set_first [BOUNDARY_MOST_PAGES + 1];
    int page_count;
    int stagger;
    int edge_rows;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 23);
    case_name = what;
    for (int c = 0; c < 8; c++) begin
      case_schema[c] = 32'(c) << 8;
      boundary_pages[c] = 0;
    end
    page_count = columns == 1 ? 8 : BOUNDARY_PAGES;
    stagger = columns == 1 ? 0 : shape == SHAPE_CHUNK ? 16 : BOUNDARY_STAGGER;
    edge_rows = shape == SHAPE_CHUNK ? 128 : 120;

    // Cut the group at common rows
    set_first[0] = 0;
    set_first[1] = edge_rows;
    for (int p = 2; p < page_count; p++)
      set_first[p] = set_first[p - 1] + staged_page_rows(page_shape(shape, p - 1));
    set_first[page_count] = set_first[page_count - 1] + edge_rows + stagger * (columns - 1);

    // Place the columns and shift their cuts
    for (int k = 0; k < columns; k++) begin
      int c;
      bit hybrid;
      c = columns == 1 ? pass % 8 : k;
      hybrid = encoding == ENCODING_ALTERNATE ? 1'((k + pass) % 2) : encoding == ENCODING_HYBRID;
      case_schema[c] = {21'd0, 3'((k + pass + lane_turn) % lanes), null_percent > 0, hybrid, 5'(width - 1), 1'b1};
      boundary_pages[c] = page_count;
      for (int p = 0; p <= page_count; p++)
        boundary_first[c][p] = p == 0 || p == page_count ? set_first[p] : set_first[p] + stagger * k;
    end
    build_staged_columns(null_percent, shape);
  endtask

  // Rows of the pages of a trial set, 40 to 100 each. A page is lengthened where needed to
  // give the next page of its column time to arrive, at two cycles a beat, before its latest
  // edge.
  function automatic void trial_page_rows(int width, int page_count, ref int counts [BOUNDARY_MOST_PAGES]);
    for (int p = 0; p < page_count; p++)
      counts[p] = random_range(40, 100);
    for (int p = page_count - 1; p > 0; p--)
      if (counts[p - 1] < 44 + counts[p] * (width + 4) / 128)
        counts[p - 1] = 44 + counts[p] * (width + 4) / 128;
  endfunction

  // Draw a trial set from its seed: one column on any lane, in four to nine pages. A nullable
  // column has a quarter of its rows null.
  task automatic build_trial_set(int family, int seed, output string what);
    int c;
    int width;
    bit hybrid;
    int null_percent;
    int counts [BOUNDARY_MOST_PAGES];
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 17 + 2 * family);
    c = random_range(0, 7);
    if (family == FAMILY_MIXED) begin
      width = random_range(1, 32);
      hybrid = chance(50);
      null_percent = chance(50) ? 25 : 0;
    end else begin
      width = 1 + seed % 32;
      hybrid = 1'b1;
      null_percent = 0;
    end
    what = $sformatf("%s trial %0d, column %0d, width %0d, %s", family_name(family), seed, c, width,
                     encoding_name(hybrid));
    if (null_percent > 0)
      what = {what, $sformatf(", %0d %% nulls", null_percent)};
    for (int i = 0; i < 8; i++) begin
      case_schema[i] = 32'(i) << 8;
      boundary_pages[i] = 0;
    end
    case_schema[c] = {21'd0, 3'(random_range(0, lanes - 1)), null_percent > 0, hybrid, 5'(width - 1), 1'b1};
    case_name = what;

    // Cut the pages
    boundary_pages[c] = random_range(4, 9);
    trial_page_rows(width, boundary_pages[c], counts);
    boundary_first[c][0] = 0;
    for (int p = 0; p < boundary_pages[c]; p++)
      boundary_first[c][p + 1] = boundary_first[c][p] + counts[p];
    build_staged_columns(null_percent, SHAPE_SPREAD);
  endtask

  function automatic string run_kind_name(bit repeats);
    return repeats ? "RLE" : "bit-packed";
  endfunction

  function automatic string encoding_name(bit hybrid);
    return hybrid ? "hybrid" : "plain";
  endfunction

  function automatic string family_name(int family);
    return family == FAMILY_MIXED ? "mixed" : "hybrid";
  endfunction

  function automatic string columns_name(int columns);
    return columns == 1 ? "one column" : "six columns";
  endfunction

  function automatic string nulls_name(int null_percent);
    return null_percent == 0 ? "no nulls" : $sformatf("%0d %% nulls", null_percent);
  endfunction

  // Add a pass to its class
  function automatic void note_class_pass(string name, string what, longint rows, longint cycles, longint rate);
    if (!class_rows.exists(name)) begin
      class_order.push_back(name);
      class_rows[name] = 0;
      class_cycles[name] = 0;
      class_passes[name] = 0;
      class_short[name] = 0;
      class_losses[name] = "";
    end
    class_rows[name] += rows;
    class_cycles[name] += cycles;
    class_passes[name]++;
    if (rate < 1000) begin
      class_short[name]++;
      class_losses[name] = {class_losses[name], $sformatf("\n[bench]     %s: %0d cycles lost", what, cycles - rows)};
    end
  endfunction

  // Stream one pass under a watchdog of its own, and add it to its class and the totals
  task automatic run_staged_pass(string name, string what, output longint rate);
    longint rows;
    longint cycles;
    max_cycles = core_cycle + 100000;
    stream_boundary_pass(what, rows, cycles, rate);
    forget_runs();
    note_class_pass(name, what, rows, cycles, rate);
    boundary_total_rows += rows;
    boundary_total_cycles += cycles;
  endtask

  // Print the classes, and fail when a pass of any class lost a cycle
  function automatic void report_classes(string run);
    string short;
    short = "";
    $display("[bench] %s: rows per 1000 cycles by class", run);
    foreach (class_order[i]) begin
      string name;
      name = class_order[i];
      $display("[bench]   %s: %0d passes, %0d rows in %0d cycles, %0d per 1000, %0d cycles lost, %0d passes short", name,
               class_passes[name], class_rows[name], class_cycles[name],
               class_cycles[name] > 0 ? class_rows[name] * 1000 / class_cycles[name] : -1,
               class_cycles[name] - class_rows[name], class_short[name]);
      if (class_short[name] > 0) begin
        $display("[bench]   passes below one row a cycle:%s", class_losses[name]);
        short = {short, $sformatf(" %s (%0d),", name, class_short[name])};
      end
    end
    $display("[bench] %s: %0d rows in %0d cycles", run, boundary_total_rows, boundary_total_cycles);
    if (short != "")
      fail($sformatf("%s: passes below one row a cycle, by class:%s", run, short.substr(0, short.len() - 2)));
  endfunction

  // Stream the passes of a class at one width as six columns and as one column, plain and hybrid
  task automatic run_class_passes(string kind, int null_percent, int shape, int pass);
    for (int layout = 0; layout < 3; layout++) begin
      string what;
      longint rate;
      build_class_pass(pass + layout, kind, null_percent, shape, what);
      run_staged_pass({kind, layout == 0 ? ", six columns" : ", one column"}, what, rate);
    end
  endtask

  // Build class pass n again, as six columns or one column, plain or hybrid
  task automatic build_class_pass(int pass, string kind, int null_percent, int shape, output string what);
    int width;
    int layout;
    width = CLASS_WIDTHS[pass / 15];
    layout = pass % 3;
    what = $sformatf("boundary pass %0d, %s at width %0d, %s", pass, kind, width,
                     layout == 0 ? "six columns" : {"one column, ", encoding_name(layout == 2)});
    if (lane_turn > 0)
      what = {what, $sformatf(", lanes turned by %0d", lane_turn)};
    build_staged_pass(what, layout == 0 ? 6 : 1, width, layout == 0 ? ENCODING_ALTERNATE : layout - 1, null_percent,
                      shape, pass, pass);
  endtask

  // Report a class once its last pass has run, and note it when a pass lost a cycle
  // The boundary pages hold no RLE run of one value, the only page content that the
  // specification lets cost a cycle, so every pass of a class must keep one row a cycle.
  string classes_short = "";

  function automatic void close_class(string name);
    longint lost;
    lost = class_cycles[name] - class_rows[name];
    $display("[bench] boundary class %s: %0d passes, %0d rows in %0d cycles, %0d per 1000, %0d cycles lost, %s", name,
             class_passes[name], class_rows[name], class_cycles[name],
             class_cycles[name] > 0 ? class_rows[name] * 1000 / class_cycles[name] : -1, lost,
             class_short[name] == 0 ? "holds" : $sformatf("FAILS in %0d passes", class_short[name]));
    if (class_short[name] > 0) begin
      $display("[bench]   passes below one row a cycle:%s", class_losses[name]);
      classes_short = {classes_short, $sformatf(" %s (%0d),", name, class_short[name])};
    end
  endfunction

  // Passes of a staged column behind a streamed one: the staged column, its width and lane,
  // the streamed column and its lane, and the seed of the pass. Each of these seeds lost one
  // or two cycles on release 2.1.
  localparam int STREAMED_PASS_PAGES = 5;
  localparam int STREAMED_PASSES = 3;
  localparam int STREAMED_STAGED [STREAMED_PASSES] = '{1, 6, 1};
  localparam int STREAMED_WIDTHS [STREAMED_PASSES] = '{25, 29, 30};
  localparam int STREAMED_STAGED_LANES [STREAMED_PASSES] = '{0, 4, 0};
  localparam int STREAMED_COLUMNS [STREAMED_PASSES] = '{4, 3, 4};
  localparam int STREAMED_LANES [STREAMED_PASSES] = '{1, 5, 1};
  localparam int STREAMED_SEEDS [STREAMED_PASSES] = '{184, 121, 110};

  // Build a plain page of column c of up to 512 rows, with about null_percent of its rows null
  // when the column is nullable, and its value stream padded to least_bytes
  function automatic void build_long_page(int c, int page, int first, int count, bit group_last, int null_percent,
                                          int least_bytes);
    bit [31:0] config_word;
    int width;
    bit nullable;
    bit present [512];
    bit [31:0] dense [512];
    int dense_count;
    int value_bytes;
    int bitmap_words;
    int length;
    int next;
    config_word = case_schema[c];
    width = int'(config_word[5:1]) + 1;
    nullable = config_word[7];

    // Draw the nulls and values
    dense_count = 0;
    for (int r = 0; r < count; r++) begin
      present[r] = !nullable || !chance(null_percent);
      if (present[r]) begin
        dense[dense_count] = random_value(width);
        dense_count++;
      end
    end

    // Pack the values and pad the stream
    stream_length = 0;
    for (int i = 0; i < 2048; i++)
      stream_bytes[i] = '0;
    for (int i = 0; i < dense_count; i++)
      stream_put_bits(i * width, dense[i], width);
    stream_length = (dense_count * width + 7) / 8;
    value_bytes = stream_length < least_bytes ? least_bytes : stream_length;
    for (int i = stream_length; i < value_bytes; i++)
      stream_bytes[i] = 8'(random_word());

    // Lay out the header, bitmap and value words
    bitmap_words = nullable ? (count + 127) / 128 : 0;
    length = 1 + bitmap_words + (value_bytes + 15) / 16;
    built_words[c][page][0] = {95'd0, group_last, 16'(value_bytes), 16'(count)};
    for (int w = 1; w <= bitmap_words; w++)
      built_words[c][page][w] = '0;
    for (int r = 0; r < count; r++)
      if (nullable)
        built_words[c][page][1 + r / 128][r % 128] = present[r];
    for (int k = 0; k < value_bytes; k++)
      built_words[c][page][1 + bitmap_words + k / 16][8 * (k % 16) +: 8] = stream_bytes[k];
    for (int w = length; w < 128; w++)
      built_words[c][page][w] = {random_word(), random_word(), random_word(), random_word()};
    built_length[c][page] = length;
    if (length > 128)
      fail($sformatf("page builder: column %0d page %0d takes %0d words", c, page, length));

    // Note the expected rows
    next = 0;
    for (int r = 0; r < count; r++) begin
      case_rows[first + r][256 + c] = !present[r];
      case_rows[first + r][32 * c +: 32] = present[r] ? dense[next] : 32'd0;
      if (present[r])
        next++;
    end
  endfunction

  // Build a pass of a staged column and a streamed one. The staged column is plain and
  // nullable, in pages of 250 to 400 rows, each next page staged at its latest edge. The
  // streamed column is plain at width 32, in pages of 150 rows whose streams are padded to
  // 1,120 to 1,248 bytes, so that each page takes 36 to 40 beats and its lane writes most of
  // the time.
  task automatic build_streamed_pass(string what, int staged, int width, int staged_lane, int streamed,
                                     int streamed_lane, int seed);
    int rows;
    int pages;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 29);
    case_name = what;
    for (int c = 0; c < 8; c++) begin
      case_schema[c] = 32'(c) << 8;
      boundary_pages[c] = 0;
    end
    case_schema[staged] = {21'd0, 3'(staged_lane % lanes), 2'b10, 5'(width - 1), 1'b1};
    case_schema[streamed] = {21'd0, 3'(streamed_lane % lanes), 2'b00, 5'd31, 1'b1};

    // Cut both columns
    boundary_pages[staged] = STREAMED_PASS_PAGES;
    boundary_first[staged][0] = 0;
    for (int p = 0; p < STREAMED_PASS_PAGES; p++)
      boundary_first[staged][p + 1] = boundary_first[staged][p] + random_range(250, 400);
    rows = boundary_first[staged][STREAMED_PASS_PAGES];
    boundary_pages[streamed] = (rows + 149) / 150;
    for (int p = 0; p < boundary_pages[streamed]; p++)
      boundary_first[streamed][p] = 150 * p;
    boundary_first[streamed][boundary_pages[streamed]] = rows;
    case_row_count = rows;
    for (int r = 0; r < rows; r++)
      case_rows[r] = {3'd0, r == rows - 1, 8'hFF, 256'd0};

    // Build the pages
    pages = 0;
    foreach (boundary_pages[c])
      for (int p = 0; p < boundary_pages[c]; p++) begin
        build_long_page(c, p, boundary_first[c][p], boundary_first[c][p + 1] - boundary_first[c][p],
                        p == boundary_pages[c] - 1, c == staged ? random_range(5, 30) : 0,
                        c == streamed ? random_range(1120, 1248) : 0);
        boundary_staged[c][p] = -1;
        boundary_behind[c][p] = -1;
        pages++;
      end
    boundary_streamed = 8'd1 << streamed;
    case_counts[0] = 0;
    case_counts[1] = rows;
    case_counts[2] = pages;
    for (int i = 3; i < 6; i++)
      case_counts[i] = 0;
  endtask

  // Stage pages of one column while another column's beats stream through the ingress at its
  // lane's write rate. Each pass must keep one row a cycle, and at least one staged last beat
  // must follow a streamed beat closely, or the pass did not test the ingress order.
  // +streamed_seed=N draws pass i from seed N + i instead of its own.
  task automatic run_streamed_passes();
    string name;
    int seed;
    name = "staged pages behind a streamed column";
    seed = -1;
    void'($value$plusargs("streamed_seed=%d", seed));
    for (int i = 0; i < STREAMED_PASSES; i++) begin
      string what;
      longint rate;
      int close;
      int boundaries;
      what = $sformatf("boundary pass with column %0d staged at width %0d on lane %0d behind column %0d streamed on lane %0d",
                       STREAMED_STAGED[i], STREAMED_WIDTHS[i], STREAMED_STAGED_LANES[i] % lanes, STREAMED_COLUMNS[i],
                       STREAMED_LANES[i] % lanes);
      build_streamed_pass(what, STREAMED_STAGED[i], STREAMED_WIDTHS[i], STREAMED_STAGED_LANES[i], STREAMED_COLUMNS[i],
                          STREAMED_LANES[i], seed < 0 ? STREAMED_SEEDS[i] : seed + i);
      run_staged_pass(name, what, rate);

      // Count the last beats that came close behind a streamed beat
      close = 0;
      boundaries = 0;
      for (int p = 1; p < STREAMED_PASS_PAGES; p++) begin
        longint behind;
        behind = boundary_behind[STREAMED_STAGED[i]][p];
        $display("[bench] %s: page %0d staged %0d cycles after a beat of column %0d", what, p, behind, STREAMED_COLUMNS[i]);
        boundaries++;
        if (behind >= 0 && behind <= 8)
          close++;
      end
      boundary_streamed = '0;
      check(close > 0, $sformatf("%s: no staged page came within 8 cycles of a streamed beat", what));
      check(rate >= 1000, $sformatf("%s: %0d cycles lost at %0d page boundaries, %0d of them close behind streamed beats",
                                    what, window_last - window_first + 1 - window_rows, boundaries, close));
      if (finished)
        return;
    end
    close_class(name);
  endtask

  // Passes of one column whose pages after the second are each sent whole, as fast as
  // pg_tready allows, so that the last beat arrives at its latest edge behind body beats
  // that are still in the ingress: width, encoding, nullable flag, column, lane and seed. The
  // seeds of widths 25, 26, 29, 30 and 32 lost cycles on release 3.0.
  localparam int RUSHED_PASS_PAGES = 6;
  localparam int RUSHED_PASSES = 9;
  localparam int RUSHED_WIDTHS [RUSHED_PASSES] = '{24, 25, 26, 27, 28, 29, 30, 31, 32};
  localparam bit RUSHED_HYBRID [RUSHED_PASSES] = '{1, 0, 1, 0, 1, 0, 1, 0, 1};
  localparam bit RUSHED_NULLABLE [RUSHED_PASSES] = '{0, 1, 1, 0, 0, 1, 1, 0, 0};
  localparam int RUSHED_COLUMNS [RUSHED_PASSES] = '{0, 3, 5, 6, 1, 2, 7, 4, 0};
  localparam int RUSHED_LANES [RUSHED_PASSES] = '{0, 1, 2, 3, 4, 0, 5, 1, 2};
  localparam int RUSHED_SEEDS [RUSHED_PASSES] = '{1, 401, 802, 4, 5, 105, 806, 8, 808};

  // Beats that enter the ingress before the port waits for the lane, the rows by which the
  // decoder runs ahead of the row port, the cycles between the last body beat and the latest
  // edge that a page's start aims at, and the streams that a pass may take to meet its edges
  localparam int RUSHED_AHEAD = 4;
  localparam int RUSHED_LAG = 13;
  localparam int RUSHED_TARGET = 2;
  localparam int RUSHED_ATTEMPTS = 3;

  // Cycles from a rushed page's first beat to its latest edge. While the page arrives, its lane
  // decodes the page before it. Walking back from the latest edge, a row whose value ends in a
  // new lane word, or that opens a bitmap chunk of a nullable page, takes a cycle of the SRAM
  // port for a read, and the other cycles write the beats, two to a beat.
  function automatic int rushed_lead(int c, int page);
    int start;
    int row;
    int writes;
    int lead;
    start = boundary_first[c][page - 1];
    row = boundary_first[c][page] - staging_lead - 1 - RUSHED_TARGET + RUSHED_LAG;
    writes = 0;
    lead = RUSHED_TARGET;
    while (writes < 2 * (boundary_beats(c, page) - RUSHED_AHEAD)) begin
      if (row <= start || row_word[row] == row_word[row - 1] && !(case_schema[c][7] && (row - start) % 16 == 0))
        writes++;
      row--;
      lead++;
    end
    return lead;
  endfunction

  // Build a pass of one column in pages of 250 to 400 rows, and set the row at which each
  // page after the second starts. A nullable column has 5 to 30 % of its rows null.
  task automatic build_rushed_pass(string what, int c, int width, bit hybrid, bit nullable, int lane, int seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 31);
    case_name = what;
    for (int i = 0; i < 8; i++) begin
      case_schema[i] = 32'(i) << 8;
      boundary_pages[i] = 0;
    end
    case_schema[c] = {21'd0, 3'(lane % lanes), nullable, hybrid, 5'(width - 1), 1'b1};

    // Cut and build the pages
    boundary_pages[c] = RUSHED_PASS_PAGES;
    boundary_first[c][0] = 0;
    for (int p = 0; p < RUSHED_PASS_PAGES; p++)
      boundary_first[c][p + 1] = boundary_first[c][p] + random_range(250, 400);
    build_staged_columns(nullable ? random_range(5, 30) : 0, SHAPE_SPREAD);

    // Set the starts
    for (int p = 0; p < RUSHED_PASS_PAGES; p++) begin
      rushed_from[c][p] = p < 2 ? 0 : boundary_first[c][p] - staging_lead - rushed_lead(c, p);
      rushed_aim[c][p] = RUSHED_TARGET;
    end
    boundary_rushed = 8'd1 << c;
  endtask

  // Forget the port view of the last stream
  function automatic void reset_rushed_port(int c);
    for (int p = 0; p < BOUNDARY_MOST_PAGES; p++) begin
      rushed_start[c][p] = -1;
      rushed_body_end[c][p] = -1;
      rushed_ahead[c][p] = 0;
    end
    rushed_taken[c] = 0;
    rushed_full[c] = -1;
    rushed_since[c] = 0;
  endfunction

  // Judge the rushed pages of a streamed pass. A page meets its latest edge when its last
  // beat is taken there behind two of its body beats still in the ingress. Gives the pages
  // that met it and the pages of the pass that came late, and moves the start of every other
  // page by the cycles that its body missed its aim by. A page whose last beat came late aims
  // a cycle further ahead of its edge.
  function automatic void judge_rushed_pages(int c, string what, output int met, output int late);
    met = 0;
    late = 0;
    for (int p = 1; p < boundary_pages[c]; p++) begin
      longint due;
      int done;
      due = boundary_row_cycle[boundary_first[c][p] - staging_lead - 1] + 1;
      if (boundary_staged[c][p] != due)
        late++;
      if (p < 2)
        continue;
      done = int'(due - rushed_body_end[c][p]);
      $display("[bench] %s: page %0d, %0d beats from %0d cycles before its latest edge, body taken %0d cycles before it, last beat %0d cycles after it behind at least %0d beats",
               what, p, boundary_beats(c, p), due - rushed_start[c][p], done, boundary_staged[c][p] - due,
               rushed_ahead[c][p]);
      if (boundary_staged[c][p] == due && rushed_ahead[c][p] >= 2) begin
        met++;
        continue;
      end
      if (boundary_staged[c][p] != due)
        rushed_aim[c][p] = (done > rushed_aim[c][p] ? done : rushed_aim[c][p]) + 1;
      rushed_from[c][p] += done - rushed_aim[c][p];
    end
  endfunction

  // Stream each rushed pass, hold it to one row a cycle, and show how each page met its latest
  // edge. The start of a page is a guess, so a pass in which a page missed its edge is streamed
  // again with the starts moved, up to RUSHED_ATTEMPTS times, and only the last stream counts.
  // A stream with every page staged in time that loses a cycle is not repeated, since it
  // already breaks the staging rule's promise. A pass in which no page met its edge did not
  // test the ingress, and fails.
  // +rushed_seed=N draws pass i from seed N + i instead of its own.
  task automatic run_rushed_passes();
    string name;
    string invalid;
    int seed;
    name = "pages streamed whole into their latest edge";
    invalid = "";
    seed = -1;
    void'($value$plusargs("rushed_seed=%d", seed));
    for (int i = 0; i < RUSHED_PASSES; i++) begin
      string what;
      longint rows;
      longint cycles;
      longint rate;
      int c;
      int met;
      int late;
      c = RUSHED_COLUMNS[i];
      what = $sformatf("boundary pass with column %0d streamed at width %0d on lane %0d, %s, %s", c, RUSHED_WIDTHS[i],
                       RUSHED_LANES[i] % lanes, encoding_name(RUSHED_HYBRID[i]), RUSHED_NULLABLE[i] ? "nullable" : "no nulls");
      build_rushed_pass(what, c, RUSHED_WIDTHS[i], RUSHED_HYBRID[i], RUSHED_NULLABLE[i], RUSHED_LANES[i],
                        seed < 0 ? RUSHED_SEEDS[i] : seed + i);

      // Stream until every page meets its edge
      for (int attempt = 1; attempt <= RUSHED_ATTEMPTS; attempt++) begin
        string tried;
        tried = $sformatf("%s, attempt %0d", what, attempt);
        max_cycles = core_cycle + 100000;
        staging_trial = attempt < RUSHED_ATTEMPTS;
        reset_rushed_port(c);
        stream_boundary_pass(tried, rows, cycles, rate);
        staging_trial = 1'b0;
        if (finished)
          return;
        judge_rushed_pages(c, tried, met, late);
        if (late == 0 && (met == RUSHED_PASS_PAGES - 2 || rate < 1000) || attempt == RUSHED_ATTEMPTS) begin
          what = tried;
          break;
        end
      end
      boundary_rushed = '0;
      forget_runs();
      note_class_pass(name, what, rows, cycles, rate);
      boundary_total_rows += rows;
      boundary_total_cycles += cycles;
      if (met == 0)
        invalid = {invalid, $sformatf("\n[bench]   %s", what)};
    end
    close_class(name);
    check(invalid == "", {"boundary: no page took its last beat at its latest edge behind two beats in the ingress in", invalid});
  endtask

  // Every class of page boundary, each next page staged at its latest edge and held to one row
  // a cycle, then the stall passes, whose rows are checked but not their rate
  task automatic test_boundary_classes();
    int widths [11] = '{17, 19, 21, 23, 25, 27, 29, 31, 1, 16, 32};
    string kinds [5] = '{"nulls at 10 %", "nulls at 50 %", "nulls at 90 %", "null rows at page edges",
                         "pages ending on a bitmap chunk"};
    int densities [5] = '{10, 50, 90, 25, 25};
    int shapes [5] = '{SHAPE_SPREAD, SHAPE_SPREAD, SHAPE_SPREAD, SHAPE_EDGES, SHAPE_CHUNK};
    string name;
    string what;
    int pass;
    longint rate;
    void'($value$plusargs("lead=%d", staging_lead));
    $display("[bench] boundary: next pages staged %0d rows ahead", staging_lead);
    boundary_total_rows = 0;
    boundary_total_cycles = 0;
    if ($test$plusargs("streamed_only")) begin
      run_streamed_passes();
      if (!finished)
        report_boundary_figure();
      return;
    end
    if ($test$plusargs("rushed_only")) begin
      run_rushed_passes();
      if (!finished)
        report_boundary_figure();
      return;
    end

    // Run six columns without nulls at each width, drawn from the run's seed
    name = "no nulls, six columns, plain and hybrid";
    foreach (widths[i]) begin
      what = $sformatf("boundary width %0d", widths[i]);
      build_boundary_case(what, widths[i], i);
      run_staged_pass(name, what, rate);
      if (finished)
        return;
    end
    close_class(name);

    // Run each class with nulls at the widths where trial sets lost cycles
    foreach (kinds[k]) begin
      foreach (CLASS_WIDTHS[i]) begin
        run_class_passes(kinds[k], densities[k], shapes[k], 15 * i + 3 * k);
        if (finished)
          return;
      end
      close_class({kinds[k], ", six columns"});
      close_class({kinds[k], ", one column"});
    end
    pass = 15 * $size(CLASS_WIDTHS);

    // Join hybrid runs of two values or more at the widest widths
    for (int width = 29; width <= 32; width++)
      for (int columns = 6; columns >= 1; columns -= 5) begin
        name = $sformatf("hybrid runs at width %0d, %s", width, columns_name(columns));
        for (int draw = 0; draw < RUN_DRAWS; draw++) begin
          what = $sformatf("boundary pass %0d, %s", pass, name);
          build_staged_pass(what, columns, width, ENCODING_HYBRID, 0, SHAPE_SPREAD, pass, pass);
          run_staged_pass(name, what, rate);
          pass++;
        end
        close_class(name);
        if (finished)
          return;
      end

    // Put run headers at the end of a lane word at the widest widths. One column only, because
    // six columns of such pages could not all be staged at their latest edge.
    name = "run headers at word ends, one column";
    for (int width = 29; width <= 32; width++)
      for (int draw = 0; draw < 2; draw++) begin
        what = $sformatf("boundary pass %0d, run headers at word ends, width %0d", pass, width);
        build_staged_pass(what, 1, width, ENCODING_HYBRID, 0, SHAPE_WORD_ENDS, pass, pass);
        run_staged_pass(name, what, rate);
        pass++;
      end
    close_class(name);

    // Repeat the trial sets that lost cycles on release 1.0
    name = "mixed trial sets that lost cycles";
    foreach (LOSING_MIXED_SEEDS[i]) begin
      build_trial_set(FAMILY_MIXED, LOSING_MIXED_SEEDS[i], what);
      run_staged_pass(name, what, rate);
    end
    close_class(name);
    name = "hybrid trial sets that lost cycles";
    foreach (LOSING_HYBRID_SEEDS[i]) begin
      build_trial_set(FAMILY_HYBRID, LOSING_HYBRID_SEEDS[i], what);
      run_staged_pass(name, what, rate);
    end
    close_class(name);

    // Repeat single passes of the sweep
    name = "sweep passes repeated alone";
    foreach (REPEAT_PASSES[i]) begin
      string sweep_class;
      build_sweep_pass(REPEAT_SEEDS[i], REPEAT_PASSES[i], sweep_class, what);
      run_staged_pass(name, $sformatf("%s, seed %0d", what, REPEAT_SEEDS[i]), rate);
    end
    close_class(name);

    // Repeat class passes on every lane
    name = "passes repeated on every lane";
    foreach (LANE_REPEATS[i]) begin
      int k;
      k = LANE_REPEATS[i] % 15 / 3;
      for (lane_turn = 1; lane_turn < lanes; lane_turn++) begin
        build_class_pass(LANE_REPEATS[i], kinds[k], densities[k], shapes[k], what);
        run_staged_pass(name, what, rate);
      end
      lane_turn = 0;
    end
    close_class(name);
    if (finished)
      return;

    // Stage pages behind another column's beats, then behind their own
    run_streamed_passes();
    if (finished)
      return;
    run_rushed_passes();
    if (finished)
      return;

    // Stall the row port
    test_boundary_stall();
    if (finished)
      return;
    report_boundary_figure();
  endtask

  // Give the figure over every class, then fail on the classes that lost cycles
  function automatic void report_boundary_figure();
    $display("[bench] boundary: %0d rows in %0d cycles over %0d classes", boundary_total_rows, boundary_total_cycles,
             class_order.size());
    $display("FIGURE boundary_rows_per_kcycle %0d", boundary_total_rows * 1000 / boundary_total_cycles);
    if (classes_short != "")
      fail($sformatf("boundary: passes below one row a cycle, by class:%s", classes_short.substr(0, classes_short.len() - 2)));
  endfunction

  // Build pass n of the sweep of a run seed. The passes go by density, then by layout (one column
  // plain, one column hybrid, six columns alternating, six columns hybrid), then by width.
  localparam int SWEEP_PASSES = 512;

  task automatic build_sweep_pass(int seed, int pass, output string name, output string what);
    int densities [4] = '{0, 10, 50, 90};
    int density;
    int layout;
    int width;
    int columns;
    int encoding;
    density = densities[pass / 128];
    layout = pass / 32 % 4;
    width = pass % 32 + 1;
    columns = layout < 2 ? 1 : 6;
    encoding = layout == 0 ? ENCODING_PLAIN : layout == 2 ? ENCODING_ALTERNATE : ENCODING_HYBRID;
    name = $sformatf("%s, %s, %s", columns_name(columns),
                     encoding == ENCODING_ALTERNATE ? "plain and hybrid" : encoding_name(encoding), nulls_name(density));
    what = $sformatf("sweep pass %0d, %s, width %0d", pass, name, width);
    build_staged_pass(what, columns, width, encoding, density, density > 0 ? SHAPE_MIXED : SHAPE_SPREAD, pass,
                      4096 * seed + pass);
  endtask

  // Every width at each density, as one column plain or hybrid and as six columns alternating or
  // all hybrid, then the trial sets of both families. Pass n is drawn from its own seed, 4096
  // times the run's seed plus n. +pass=n runs pass n alone and no trial set unless their counts
  // are given, and +pass=-1 runs the trial sets alone.
  task automatic test_boundary_sweep();
    int trials [2];
    int first_trial;
    int only_pass;
    int seed;
    seed = 1;
    only_pass = -2;
    first_trial = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lead=%d", staging_lead));
    void'($value$plusargs("pass=%d", only_pass));
    trials[FAMILY_MIXED] = only_pass == -2 ? MIXED_TRIALS : 0;
    trials[FAMILY_HYBRID] = only_pass == -2 ? HYBRID_TRIALS : 0;
    void'($value$plusargs("mixed_trials=%d", trials[FAMILY_MIXED]));
    void'($value$plusargs("hybrid_trials=%d", trials[FAMILY_HYBRID]));
    void'($value$plusargs("first_trial=%d", first_trial));
    $display("[bench] boundary sweep: next pages staged %0d rows ahead, %0d mixed and %0d hybrid trial sets from seed %0d",
             staging_lead, trials[FAMILY_MIXED], trials[FAMILY_HYBRID], first_trial);
    boundary_total_rows = 0;
    boundary_total_cycles = 0;

    // Sweep the widths by class
    for (int pass = 0; pass < SWEEP_PASSES; pass++) begin
      string name;
      string what;
      longint rate;
      if (only_pass < -1 || pass == only_pass) begin
        build_sweep_pass(seed, pass, name, what);
        run_staged_pass(name, what, rate);
      end
      if (finished)
        return;
    end

    // Draw the trial sets and name the seeds that lose
    for (int family = FAMILY_MIXED; family <= FAMILY_HYBRID; family++) begin
      string name;
      string seeds;
      int losing;
      name = {family_name(family), " trial sets"};
      seeds = "";
      losing = 0;
      for (int trial = first_trial; trial < trials[family]; trial++) begin
        string what;
        longint rate;
        build_trial_set(family, trial, what);
        run_staged_pass(name, what, rate);
        if (rate < 1000) begin
          seeds = {seeds, $sformatf(" %0d", trial)};
          losing++;
        end
        if (finished)
          return;
      end
      if (trials[family] > first_trial)
        $display("[bench] %s: %0d of %0d lose cycles, seeds:%s", name, losing, trials[family] - first_trial,
                 losing > 0 ? seeds : " none");
    end

    report_classes("boundary sweep");
    if (boundary_total_cycles > 0)
      $display("FIGURE boundary_sweep_rows_per_kcycle %0d", boundary_total_rows * 1000 / boundary_total_cycles);
  endtask

  // Stream a built pass with row_tready low at times, and check its rows. The rate and the
  // staging edges depend on the ready pattern, so neither is held.
  task automatic stream_stalled_pass(string what, int mode, int percent);
    apply_case(what);
    counters_as_base();
    for (int c = 0; c < 8; c++) begin
      feed_page[c] = 0;
      feed_beat[c] = 0;
      feed_open[c] = 1'b0;
      feed_recent[c] = -3;
      for (int p = 0; p < BOUNDARY_MOST_PAGES; p++) begin
        feed_started[c][p] = 1'b0;
        feed_ended[c][p] = 1'b0;
      end
    end
    case_beat_count = 0;
    max_cycles = core_cycle + 200000;
    start_stream(0, mode, percent);
    send_end = 0;
    boundary_feeding = 1'b1;
    finish_stream(50, what);
    boundary_feeding = 1'b0;
    case_beat_count = send_end;
    check_case_end(0, what);
    forget_runs();
  endtask

  // The classes of page boundary with row_tready high in 60 % of the cycles, then the trial
  // sets that lost cycles. +ready=N sets another share, and +long_stalls holds row_tready in
  // long phases as the stall test does. Pass n is drawn from seed 4096 times the run's seed
  // plus n.
  task automatic test_boundary_stall();
    int densities [3] = '{10, 50, 90};
    int mode;
    int percent;
    int seed;
    int pass;
    string what;
    mode = $test$plusargs("long_stalls") ? READY_LONG : READY_RANDOM;
    percent = 60;
    seed = 1;
    void'($value$plusargs("ready=%d", percent));
    void'($value$plusargs("seed=%d", seed));
    if (mode == READY_LONG)
      $display("[bench] boundary stall: row_tready in long phases, seed %0d", seed);
    else
      $display("[bench] boundary stall: row_tready high in %0d %% of the cycles, seed %0d", percent, seed);

    // Run the classes at each width
    pass = 0;
    foreach (CLASS_WIDTHS[i]) begin
      foreach (densities[d])
        for (int layout = 0; layout < 3; layout++) begin
          int columns;
          int encoding;
          columns = layout == 0 ? 6 : 1;
          encoding = layout == 0 ? ENCODING_ALTERNATE : layout == 1 ? ENCODING_PLAIN : ENCODING_HYBRID;
          what = $sformatf("stall pass %0d, %s at width %0d, %s, %s", pass, nulls_name(densities[d]), CLASS_WIDTHS[i],
                           columns_name(columns), encoding == ENCODING_ALTERNATE ? "plain and hybrid" : encoding_name(encoding));
          build_staged_pass(what, columns, CLASS_WIDTHS[i], encoding, densities[d], SHAPE_MIXED, pass, 4096 * seed + pass);
          stream_stalled_pass(what, mode, percent);
          pass++;
          if (finished)
            return;
        end
    end

    // Put run headers at the end of a lane word
    for (int width = 29; width <= 32; width++) begin
      what = $sformatf("stall pass %0d, run headers at word ends, width %0d", pass, width);
      build_staged_pass(what, 1, width, ENCODING_HYBRID, 0, SHAPE_WORD_ENDS, pass, 4096 * seed + pass);
      stream_stalled_pass(what, mode, percent);
      pass++;
    end

    // Repeat the trial sets that lost cycles
    foreach (LOSING_MIXED_SEEDS[i]) begin
      build_trial_set(FAMILY_MIXED, LOSING_MIXED_SEEDS[i], what);
      stream_stalled_pass(what, mode, percent);
    end
    foreach (LOSING_HYBRID_SEEDS[i]) begin
      build_trial_set(FAMILY_HYBRID, LOSING_HYBRID_SEEDS[i], what);
      stream_stalled_pass(what, mode, percent);
    end
    $display("[bench] boundary stall: %0d passes and %0d trial sets streamed", pass,
             $size(LOSING_MIXED_SEEDS) + $size(LOSING_HYBRID_SEEDS));
  endtask
