// Page boundaries at the staging limit

  localparam int STAGING_LEAD_ROWS = 32;
  localparam int BOUNDARY_COLUMNS = 6;
  localparam int BOUNDARY_PAGES = 6;
  localparam int BOUNDARY_STAGGER = 20;
  localparam int BOUNDARY_MOST_PAGES = 16;

  // Rows by which a page is staged ahead of its first row, from the specification unless
  // +lead= asks for another margin
  int staging_lead = STAGING_LEAD_ROWS;

  // Pages of the pass by column, and the edges at which rows and last beats were taken. A
  // column that the pass leaves out has no pages.
  int boundary_pages [8];
  int boundary_first [8][BOUNDARY_MOST_PAGES + 1];
  longint boundary_staged [8][BOUNDARY_MOST_PAGES];
  longint boundary_row_cycle [MAX_ROWS];

  // Feeder state
  bit boundary_feeding = 1'b0;
  int feed_page [8];
  int feed_beat [8];
  bit feed_open [8];
  int feed_recent [8];
  bit feed_started [8][BOUNDARY_MOST_PAGES];
  bit feed_ended [8][BOUNDARY_MOST_PAGES];
  int beat_page [MAX_BEATS];

  // Columns whose pages go as fast as pg_tready allows, with no staging edge. Such a column
  // sends nothing from STREAMED_HOLD rows before a staged last beat falls due, so that the
  // input slice has room for that beat at its edge while the column's earlier beats still
  // wait in the ingress ahead of it. A lane takes a beat within about three cycles, and
  // with fewer rows the slice can still be full at the edge.
  localparam int STREAMED_HOLD = 4;
  bit [7:0] boundary_streamed = '0;

  // Edge of the last streamed beat taken, and the cycles from it to each staged last beat
  longint streamed_edge = -1;
  longint boundary_behind [8][BOUNDARY_MOST_PAGES];

  // Columns whose pages after the second are sent whole as fast as pg_tready allows, from
  // the row in rushed_from, so that the stream runs up to the page's latest edge
  bit [7:0] boundary_rushed = '0;
  int rushed_from [8][BOUNDARY_MOST_PAGES];
  int rushed_aim [8][BOUNDARY_MOST_PAGES];

  // Edges of each rushed page's first beat and last body beat, and the fewest of its body beats
  // that can still have been in the ingress when its last beat was taken
  longint rushed_start [8][BOUNDARY_MOST_PAGES];
  longint rushed_body_end [8][BOUNDARY_MOST_PAGES];
  int rushed_ahead [8][BOUNDARY_MOST_PAGES];

  // Port view of the page in flight: its beats taken, the last edge after which the ingress
  // held four beats, and the body beats taken since
  int rushed_taken [8];
  longint rushed_full [8];
  int rushed_since [8];

  // Set while a pass is streamed only to time its pages, so that a page that the bench sent
  // too late is reported but not failed
  bit staging_trial = 1'b0;

  // Window rows and cycles of the boundary passes of the run
  longint boundary_total_rows = 0;
  longint boundary_total_cycles = 0;

  function automatic int boundary_beats(int c, int page);
    return (built_length[c][page] + 1) / 2;
  endfunction

  // A page may start once every page with a lower first row has started, every page that
  // begins before its column's previous page has ended, and its lane has a free half. The
  // bench takes the half as free once the row port has taken the last row of the page two
  // back, because a first beat that waits for its lane would stall the whole port.
  function automatic bit boundary_may_start(int c, int rows_taken);
    int page;
    int first;
    page = feed_page[c];
    if (page >= boundary_pages[c] || feed_open[c])
      return 1'b0;
    first = boundary_first[c][page];
    for (int d = 0; d < 8; d++)
      for (int p = 0; p < boundary_pages[d]; p++) begin
        if (boundary_first[d][p] < first && !feed_started[d][p])
          return 1'b0;
        if (page >= 1 && boundary_first[d][p] < boundary_first[c][page - 1] && !feed_ended[d][p])
          return 1'b0;
      end
    if (boundary_rushed[c] && page >= 2 && rows_taken < rushed_from[c][page])
      return 1'b0;
    return page < 2 || rows_taken >= boundary_first[c][page - 1];
  endfunction

  // Follow the ingress of a rushed column from the port. pg_tready is low only while the
  // ingress holds four beats, and a lane takes at most one beat every two cycles, so the beats
  // that were inside at the last full edge and the body beats taken since, less one every two
  // cycles, are still inside when the page's last beat is taken. With one column in the pass,
  // every beat inside is the page's own.
  function automatic void note_rushed_port(int c, int page, bit taken, bit last, bit ready, longint cycle);
    if (!taken) begin
      if (!ready && rushed_taken[c] >= 4) begin
        rushed_full[c] = cycle - 1;
        rushed_since[c] = 0;
      end
      return;
    end
    if (rushed_taken[c] == 0)
      rushed_start[c][page] = cycle;
    if (!last) begin
      rushed_taken[c]++;
      rushed_since[c]++;
      rushed_body_end[c][page] = cycle;
      return;
    end
    rushed_ahead[c][page] = 0;
    if (rushed_full[c] >= 0)
      rushed_ahead[c][page] = 4 + rushed_since[c] - int'(cycle - rushed_full[c] + 1) / 2;
    if (rushed_ahead[c][page] < 0)
      rushed_ahead[c][page] = 0;
    if (rushed_ahead[c][page] > rushed_taken[c])
      rushed_ahead[c][page] = rushed_taken[c];
    rushed_taken[c] = 0;
    rushed_full[c] = -1;
    rushed_since[c] = 0;
  endfunction

  // A column is fresh when two beats of other columns follow its last one
  function automatic bit boundary_fresh(int c);
    return send_end - feed_recent[c] >= 3;
  endfunction

  // Order the body beats: fresh columns first, then the lower first row
  function automatic bit boundary_body_before(int c, int other);
    if (other < 0)
      return 1'b1;
    if (boundary_fresh(c) != boundary_fresh(other))
      return boundary_fresh(c);
    return boundary_first[c][feed_page[c]] < boundary_first[other][feed_page[other]];
  endfunction

  // Queue one beat for the driver
  function automatic void boundary_queue(int c, bit last);
    int page;
    int beat;
    page = feed_page[c];
    beat = feed_beat[c];
    case_beats[send_end] = {last, 3'(c), built_words[c][page][2 * beat + 1], built_words[c][page][2 * beat]};
    beat_page[send_end] = page;
    feed_recent[c] = send_end;
    send_end++;
    feed_started[c][page] = 1'b1;
    feed_open[c] = !last;
    feed_beat[c] = last ? 0 : beat + 1;
    if (last) begin
      feed_ended[c][page] = 1'b1;
      feed_page[c]++;
    end
  endfunction

  // Feed the pages beat by beat, each next page's last beat at the latest edge that the
  // staging rule allows. The feeder runs a tenth of a cycle after the driver, so a beat that
  // it queues goes out at the next falling edge and is taken at the rising edge after that.
  function automatic void boundary_feed_step();
    int rows_taken;
    bit slot_free;
    int pick;
    bit pick_last;
    int soon;
    int soon_first;
    bit hold_streamed;

    // Note the rows and last beats taken at the coming edge
    rows_taken = row_index + int'(row_take);
    if (row_take)
      boundary_row_cycle[row_index] = core_cycle + 1;
    if (beat_take && pg_tlast) begin
      boundary_staged[pg_tdest][beat_page[send_next]] = core_cycle + 1;
      if (!boundary_streamed[pg_tdest] && streamed_edge >= 0)
        boundary_behind[pg_tdest][beat_page[send_next]] = core_cycle + 1 - streamed_edge;
    end
    if (beat_take && boundary_streamed[pg_tdest])
      streamed_edge = core_cycle + 1;
    for (int c = 0; c < 8; c++)
      if (boundary_rushed[c] && (rushed_taken[c] > 0 || beat_take && pg_tdest == c))
        note_rushed_port(c, beat_page[send_next], beat_take && pg_tdest == c, pg_tlast, pg_tready === 1'b1, core_cycle + 1);

    slot_free = send_end == send_next + int'(pg_tvalid) && (beat_take || !pg_tvalid);
    pick = -1;
    pick_last = 1'b0;
    soon = 0;
    soon_first = 0;
    hold_streamed = 1'b0;

    // Take a last beat that falls due, and note the ones about to
    for (int c = 0; c < 8; c++) begin
      int page;
      int due_row;
      page = feed_page[c];
      if (boundary_streamed[c] || page == 0 || page >= boundary_pages[c] || feed_beat[c] != boundary_beats(c, page) - 1)
        continue;
      if (!feed_open[c] && !boundary_may_start(c, rows_taken))
        continue;
      due_row = boundary_first[c][page] - staging_lead;
      if (rows_taken >= due_row - STREAMED_HOLD)
        hold_streamed = 1'b1;
      if (rows_taken >= due_row - 5 && (soon == 0 || boundary_first[c][page] < soon_first))
        soon_first = boundary_first[c][page];
      if (rows_taken >= due_row - 3)
        soon = 2;
      else if (rows_taken >= due_row - 5 && soon == 0)
        soon = 1;
      if (rows_taken >= due_row && (pick < 0 || boundary_first[c][page] < boundary_first[pick][feed_page[pick]])) begin
        pick = c;
        pick_last = 1'b1;
      end
    end

    // Else a body beat by first row. A lane takes a beat every two cycles, so the beats
    // rotate over the columns. Before a last beat falls due only a fresh column may send,
    // and nothing in the last three cycles, so that pg_tready is high for the last beat. A
    // page that begins before that last beat's page still sends, or the two would wait on
    // each other.
    if (pick < 0)
      for (int c = 0; c < 8; c++) begin
        int page;
        page = feed_page[c];
        if (boundary_streamed[c])
          continue;
        if (page >= boundary_pages[c] || page > 0 && feed_beat[c] == boundary_beats(c, page) - 1)
          continue;
        if (boundary_first[c][page] > soon_first && (soon > 1 || soon > 0 && (!boundary_fresh(c) || pg_tready !== 1'b1)))
          continue;
        if (!feed_open[c] && !boundary_may_start(c, rows_taken))
          continue;
        if (boundary_body_before(c, pick))
          pick = c;
      end

    // Or a beat of a streamed column when it has waited longer, so that its beats alternate
    // with the staged column's body beats and both lanes write at their own rate
    if (!pick_last && !hold_streamed)
      for (int c = 0; c < 8; c++)
        if (boundary_streamed[c] && feed_page[c] < boundary_pages[c] && (feed_open[c] || boundary_may_start(c, rows_taken))
            && (pick < 0 || feed_recent[c] < feed_recent[pick]))
          pick = c;

    // Send first pages and streamed pages whole
    if (pick >= 0 && !pick_last && (feed_page[pick] == 0 || boundary_streamed[pick]))
      pick_last = feed_beat[pick] == boundary_beats(pick, feed_page[pick]) - 1;
    if (slot_free && pick >= 0)
      boundary_queue(pick, pick_last);
  endfunction

  always @(negedge core_clk)
    if (boundary_feeding) begin
      #(core_period * 0.1);
      boundary_feed_step();
    end

  // Build a hybrid page of column c that is not nullable, alternating RLE runs of 8 to 24
  // values with bit-packed runs of one or two groups, so that no run costs a cycle
  function automatic void build_run_mix_page(int c, int page, int first, int count, bit group_last);
    int width;
    int done;
    bit rle;
    width = int'(case_schema[c][5:1]) + 1;
    stream_length = 0;
    for (int i = 0; i < 2048; i++)
      stream_bytes[i] = '0;
    done = 0;
    rle = random_word() % 2;
    while (done < count) begin
      int left;
      left = count - done;
      if (rle && left >= 2) begin
        int run;
        bit [31:0] value;
        bit [31:0] stored;
        run = random_range(8, 24);
        if (run > left || left - run < 2)
          run = left;
        value = random_value(width);
        stored = width < 32 ? value | random_word() & ~((32'd1 << width) - 1) : value;
        stream_put_header(run << 1);
        for (int i = 0; i < (width + 7) / 8; i++)
          stream_put_byte(stored[8 * i +: 8]);
        for (int i = 0; i < run; i++)
          case_rows[first + done + i][32 * c +: 32] = value;
        done += run;
      end else begin
        int groups;
        groups = left <= 16 ? (left + 7) / 8 : random_range(1, 2);
        stream_put_header(groups << 1 | 1);
        for (int i = 0; i < 8 * groups; i++) begin
          bit [31:0] value;
          value = random_value(width);
          stream_put_bits(8 * stream_length + i * width, value, width);
          if (i < left)
            case_rows[first + done + i][32 * c +: 32] = value;
        end
        stream_length += groups * width;
        done += 8 * groups;
      end
      rle = !rle;
    end
    for (int r = 0; r < count; r++)
      case_rows[first + r][256 + c] = 1'b0;
    built_words[c][page][0] = {95'd0, group_last, 16'(stream_length), 16'(count)};
    for (int k = 0; k < stream_length; k++)
      built_words[c][page][1 + k / 16][8 * (k % 16) +: 8] = stream_bytes[k];
    for (int w = 1 + (stream_length + 15) / 16; w < 128; w++)
      built_words[c][page][w] = {random_word(), random_word(), random_word(), random_word()};
    built_length[c][page] = 1 + (stream_length + 15) / 16;
  endfunction

  // Rows of a middle page whose last values cross a lane word in a plain column. Kind 0 ends
  // the second-to-last value on a word end or up to 15 bits past it, kind 1 the third-to-last,
  // and kind 2 lets the last value straddle two words.
  function automatic int boundary_page_rows(int width, int kind);
    int choices [64];
    int count;
    count = 0;
    for (int rows = 121; rows <= 175; rows++) begin
      int spill;
      spill = ((rows - (kind == 2 ? 0 : kind == 1 ? 2 : 1)) * width) % 128;
      if (kind == 2 ? spill > 0 && spill < width : spill < 16) begin
        choices[count] = rows;
        count++;
      end
    end
    return count > 0 ? choices[random_range(0, count - 1)] : random_range(121, 175);
  endfunction

  // Build a pass of six columns of one width, plain and hybrid on alternate lanes. The pages
  // of column c end 20 c rows after the common cuts, so the last beats fall due one column
  // at a time and odd and even first rows alternate over the columns.
  task automatic build_boundary_case(string what, int width, int pass);
    int set_first [BOUNDARY_PAGES + 1];
    int rows;
    int pages;
    case_name = what;
    for (int i = 0; i < 8; i++)
      case_schema[i] = 32'(i) << 8;
    for (int c = 0; c < BOUNDARY_COLUMNS; c++)
      case_schema[c] = {21'd0, 3'((c + pass) % lanes), 1'b0, 1'((c + pass) % 2), 5'(width - 1), 1'b1};

    // Cut the group at the same rows in every column, shifted by column
    set_first[0] = 0;
    set_first[1] = 120;
    for (int p = 2; p < BOUNDARY_PAGES; p++)
      set_first[p] = set_first[p - 1] + boundary_page_rows(width, p % 3);
    rows = set_first[BOUNDARY_PAGES - 1] + 120 + BOUNDARY_STAGGER * (BOUNDARY_COLUMNS - 1);
    set_first[BOUNDARY_PAGES] = rows;
    case_row_count = rows;
    for (int r = 0; r < rows; r++)
      case_rows[r] = {3'd0, r == rows - 1, 8'hFF, 256'd0};

    pages = 0;
    for (int c = 0; c < 8; c++)
      boundary_pages[c] = c < BOUNDARY_COLUMNS ? BOUNDARY_PAGES : 0;
    for (int c = 0; c < BOUNDARY_COLUMNS; c++) begin
      for (int p = 0; p <= BOUNDARY_PAGES; p++)
        boundary_first[c][p] = p == 0 || p == BOUNDARY_PAGES ? set_first[p] : set_first[p] + BOUNDARY_STAGGER * c;
      for (int p = 0; p < BOUNDARY_PAGES; p++) begin
        int count;
        count = boundary_first[c][p + 1] - boundary_first[c][p];
        if (case_schema[c][6])
          build_run_mix_page(c, p, boundary_first[c][p], count, p == BOUNDARY_PAGES - 1);
        else
          build_packed_page(c, p, boundary_first[c][p], count, p == BOUNDARY_PAGES - 1);
        boundary_staged[c][p] = -1;
        pages++;
      end
    end
    case_counts[0] = 0;
    case_counts[1] = rows;
    case_counts[2] = pages;
    for (int i = 3; i < 6; i++)
      case_counts[i] = 0;
  endtask

  // Count the next pages that were not staged at their latest edge
  function automatic int boundary_staging_misses(string what);
    int misses;
    misses = 0;
    for (int c = 0; c < 8; c++)
      for (int p = 1; p < boundary_pages[c] && !boundary_streamed[c]; p++) begin
        longint due;
        due = boundary_row_cycle[boundary_first[c][p] - staging_lead - 1] + 1;
        if (boundary_staged[c][p] != due) begin
          misses++;
          $display("[bench] %s: column %0d page %0d staged at cycle %0d, due at %0d", what, c, p,
                   boundary_staged[c][p], due);
        end
      end
    return misses;
  endfunction

  // Name the page starts near a row that came late
  function automatic void boundary_show_gap(int row);
    string text;
    text = "";
    for (int c = 0; c < 8; c++)
      for (int p = 1; p < boundary_pages[c]; p++)
        if (row - boundary_first[c][p] >= -4 && row - boundary_first[c][p] <= 8)
          text = {text, $sformatf(" column %0d page %0d from row %0d,", c, p, boundary_first[c][p])};
    $display("[bench]   row %0d is near%s", row, text == "" ? " no page start" : text.substr(0, text.len() - 2));
    show_runs_near(row);
  endfunction

  // Stream a built pass with the feeder beside the driver, check its rows and its staging,
  // and report its window
  task automatic stream_boundary_pass(string what, output longint rows, output longint cycles, output longint rate);
    int misses;
    apply_case(what);
    counters_as_base();

    // Start every column at its first page
    streamed_edge = -1;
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
    start_stream(0, READY_ALWAYS, 100);
    send_end = 0;
    boundary_feeding = 1'b1;
    finish_stream(50, what);
    boundary_feeding = 1'b0;
    case_beat_count = send_end;
    check_case_end(0, what);

    // Check the staging, then report the rate
    misses = boundary_staging_misses(what);
    check(misses == 0 || staging_trial, $sformatf("%s: %0d pages not staged at their latest edge", what, misses));
    rate = window_rate();
    rows = window_rows;
    cycles = window_last - window_first + 1;
    $display("[bench] %s: %0d rows in %0d cycles, %0d rows per 1000 cycles, %0d cycles lost",
             what, rows, cycles, rate, cycles - rows);
    for (int g = 0; g < window_gaps && g < 4; g++) begin
      $display("[bench]   row %0d comes %0d cycles after the row before it, at core cycle %0d",
               gap_row[g], gap_length[g], gap_cycle[g]);
      boundary_show_gap(gap_row[g]);
    end
  endtask
