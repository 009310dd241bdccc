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
  function automatic void encode_paired_runs(int width, int dense_count, ref bit [31:0] dense [256], input bit aim);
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
    bit present [256];
    bit [31:0] dense [256];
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
      case_schema[c] = {21'd0, 3'((k + pass) % lanes), null_percent > 0, hybrid, 5'(width - 1), 1'b1};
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

  // Stream one pass of a class as one column, plain and hybrid, and as six columns
  task automatic run_class_passes(string name, int width, int null_percent, int shape, int pass);
    string what;
    longint rate;
    what = $sformatf("boundary pass %0d, %s at width %0d, six columns", pass, name, width);
    build_staged_pass(what, 6, width, ENCODING_ALTERNATE, null_percent, shape, pass, pass);
    run_staged_pass({name, ", six columns"}, what, rate);
    for (int hybrid = 0; hybrid < 2; hybrid++) begin
      what = $sformatf("boundary pass %0d, %s at width %0d, one column, %s", pass + 1 + hybrid, name, width,
                       encoding_name(hybrid));
      build_staged_pass(what, 1, width, hybrid, null_percent, shape, pass + 1 + hybrid, pass + 1 + hybrid);
      run_staged_pass({name, ", one column"}, what, rate);
    end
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
        run_class_passes(kinds[k], CLASS_WIDTHS[i], densities[k], shapes[k], 15 * i + 3 * k);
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
    if (finished)
      return;

    // Stall the row port
    test_boundary_stall();
    if (finished)
      return;

    // Give the figure over every class, then fail on the classes that lost cycles
    $display("[bench] boundary: %0d rows in %0d cycles over %0d classes", boundary_total_rows, boundary_total_cycles,
             class_order.size());
    $display("FIGURE boundary_rows_per_kcycle %0d", boundary_total_rows * 1000 / boundary_total_cycles);
    if (classes_short != "")
      fail($sformatf("boundary: passes below one row a cycle, by class:%s", classes_short.substr(0, classes_short.len() - 2)));
  endtask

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
