// Page driver, row checker and port monitors

  // Case data
  logic [259:0] case_beats [MAX_BEATS];
  logic [267:0] case_rows [MAX_ROWS];
  logic [31:0] case_schema [8];
  logic [31:0] case_counts [8];
  string case_name = "";
  int case_beat_count = 0;
  int case_row_count = 0;

  // Schema as the bench knows it
  bit [31:0] table_mirror [8] = '{default: 0};
  bit [31:0] shadow_schema [8] = '{default: 0};

  // Page driver state
  bit send_on = 1'b0;
  int send_next = 0;
  int send_end = 0;
  int send_gap = 0;
  bit beat_take = 1'b0;
  longint beats_taken = 0;
  int beat_take_edge = 0;

  // Row checker state
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit row_hold = 1'b0;
  int ready_phase_left = 0;
  bit ready_phase_high = 1'b1;
  bit expect_rows = 1'b0;
  int row_index = 0;
  int rows_expected = 0;
  bit row_take = 1'b0;
  bit row_waiting = 1'b0;
  logic [264:0] row_seen = '0;
  longint rows_taken = 0;
  int mismatches_shown = 0;
  bit core_reset_event = 1'b0;
  bit release_watch = 1'b0;
  bit port_watch = 1'b0;

  // Throughput window
  bit [7:0] first_page_done = '0;
  longint staged_cycle = -1;
  longint window_first = -1;
  longint window_last = -1;
  longint window_rows = 0;
  int window_gaps = 0;
  int window_longest = 1;
  int gap_row [4];
  longint gap_cycle [4];
  int gap_length [4];

  function automatic bit [7:0] enabled_columns();
    bit [7:0] enabled;
    for (int c = 0; c < 8; c++)
      enabled[c] = shadow_schema[c][0];
    return enabled;
  endfunction

  function automatic void note_page_end(bit [2:0] column);
    first_page_done[column] = 1'b1;
    if (staged_cycle < 0 && (enabled_columns() & ~first_page_done) == 0)
      staged_cycle = core_cycle;
  endfunction

  function automatic string column_text(logic [264:0] row, int c);
    return row[256 + c] ? "null" : $sformatf("%08h", row[32 * c +: 32]);
  endfunction

  // Check one row against the case and the applied schema
  function automatic void check_row(logic [264:0] row);
    logic [264:0] expected;
    rows_taken++;
    if (staged_cycle >= 0 && core_cycle > staged_cycle) begin
      if (window_first < 0)
        window_first = core_cycle;

      // Note the first rows that come later than one a cycle
      if (window_last >= 0 && core_cycle != window_last + 1) begin
        if (window_gaps < 4) begin
          gap_row[window_gaps] = row_index;
          gap_cycle[window_gaps] = core_cycle;
          gap_length[window_gaps] = int'(core_cycle - window_last);
        end
        window_gaps++;
        if (core_cycle - window_last > window_longest)
          window_longest = int'(core_cycle - window_last);
      end
      window_last = core_cycle;
      window_rows++;
    end
    if (!expect_rows) begin
      fail($sformatf("row on the row port while none is expected (tdata %h)", row[255:0]));
      return;
    end
    if (row_index >= rows_expected) begin
      fail($sformatf("%s: extra row after the %0d expected rows", case_name, rows_expected));
      row_index++;
      return;
    end
    expected = case_rows[row_index][264:0];
    if (row !== expected) begin
      fail($sformatf("%s: row %0d differs from the case", case_name, row_index));
      if (mismatches_shown < 3) begin
        mismatches_shown++;
        if (row[264] !== expected[264])
          $display("[bench]   row %0d: tlast %b, case %b", row_index, row[264], expected[264]);
        for (int c = 0; c < 8; c++)
          if (row[256 + c] !== expected[256 + c] || row[32 * c +: 32] !== expected[32 * c +: 32])
            $display("[bench]   row %0d column %0d: %s, case %s", row_index, c,
                     column_text(row, c), column_text(expected, c));
      end
    end

    // Rules of the row port that hold for every row
    for (int c = 0; c < 8; c++) begin
      bit [31:0] config_word;
      int width;
      string problem;
      config_word = shadow_schema[c];
      width = int'(config_word[5:1]) + 1;
      problem = "";
      if (!config_word[0] && (row[256 + c] !== 1'b1 || row[32 * c +: 32] !== '0))
        problem = $sformatf("is disabled but reads %s", column_text(row, c));
      else if (row[256 + c] === 1'b1 && row[32 * c +: 32] !== '0)
        problem = $sformatf("is null with data %h", row[32 * c +: 32]);
      else if (config_word[0] && !config_word[7] && row[256 + c] !== 1'b0)
        problem = "is null in a column that is not nullable";
      else if (width < 32 && (row[32 * c +: 32] >> width) != 0)
        problem = $sformatf("holds %h, wider than %0d bits", row[32 * c +: 32], width);
      if (problem != "") begin
        fail($sformatf("row %0d column %0d %s", row_index, c, problem));
        break;
      end
    end
    row_index++;
  endfunction

  // Page driver and row checker, at the falling edge
  always @(negedge core_clk) begin
    if (beat_take) begin
      beats_taken++;
      beat_take_edge = core_edges_high;
      if (pg_tlast)
        note_page_end(pg_tdest);
      send_next++;
    end

    if (row_take)
      check_row(row_seen);

    // Hold a stalled row
    if (row_waiting && !core_reset_event && core_rst_n && port_watch)
      if (row_tvalid !== 1'b1 || {row_tlast, row_tuser, row_tdata} !== row_seen)
        fail("row_tvalid or the row changed before the row was accepted");

    // Offer a beat
    if (!send_on) begin
      pg_tvalid = 1'b0;
    end else if (!pg_tvalid || beat_take) begin
      if (send_next < send_end && !chance(send_gap)) begin
        pg_tvalid = 1'b1;
        {pg_tlast, pg_tdest, pg_tdata} = case_beats[send_next];
      end else begin
        pg_tvalid = 1'b0;
      end
    end
    if (!pg_tvalid) begin
      for (int i = 0; i < 8; i++)
        pg_tdata[32 * i +: 32] = random_word();
      pg_tdest = random_word() % 8;
      pg_tlast = random_word() % 2;
    end

    // Choose the row ready, holding it low until the first reset has acted
    if (row_hold || !port_watch) begin
      row_tready = 1'b0;
    end else begin
      case (ready_mode)
        READY_RANDOM: row_tready = chance(ready_percent);
        READY_LONG: begin
          if (ready_phase_left == 0) begin
            ready_phase_high = !ready_phase_high;
            ready_phase_left = ready_phase_high ? random_range(20, 300) : random_range(200, 900);
          end
          ready_phase_left--;
          row_tready = ready_phase_high;
        end
        default: row_tready = 1'b1;
      endcase
    end

    beat_take = pg_tvalid && pg_tready === 1'b1;
    row_take = row_tvalid === 1'b1 && row_tready;
    row_waiting = row_tvalid === 1'b1 && !row_tready;
    row_seen = {row_tlast, row_tuser, row_tdata};
    core_reset_event = 1'b0;
  end

  always @(negedge core_rst_n)
    core_reset_event = 1'b1;

  // Core reset table, seen at the ports
  always @(negedge core_clk) begin
    if (!core_rst_n && core_edges_low >= 2 && (pg_tready !== 1'b0 || row_tvalid !== 1'b0))
      fail($sformatf("pg_tready %b, row_tvalid %b after edge %0d of a core reset", pg_tready, row_tvalid, core_edges_low));
    if (core_rst_n && release_watch) begin
      if (core_edges_high <= 2 && (pg_tready !== 1'b0 || row_tvalid !== 1'b0))
        fail($sformatf("pg_tready %b, row_tvalid %b after edge %0d of the core reset release",
                       pg_tready, row_tvalid, core_edges_high));
      if (core_edges_high == 3 && pg_tready !== 1'b1)
        fail($sformatf("pg_tready %b after edge 3 of the core reset release", pg_tready));
      if (core_edges_high >= 3)
        release_watch = 1'b0;
    end
  end

  always @(posedge core_rst_n)
    release_watch = core_edges_low >= 2;

  // Fabric reset seen at the ports
  always @(negedge hclk)
    if (!hresetn && hclk_edges_low >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b in a fabric reset with no transfer", ahb_hreadyout, ahb_hresp));

  // Registered ports change only after their own clock edge
  always @(pg_tready or row_tvalid or row_tdata or row_tuser or row_tlast)
    if (port_watch && $realtime != core_edge_time)
      fail("a core_clk output port changed between clock edges");

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata)
    if (port_watch && $realtime != hclk_edge_time)
      fail("an AHB output port changed between hclk edges");
