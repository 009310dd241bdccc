// Case files and streaming

  function automatic void load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      case_schema[i] = 'x;
      case_counts[i] = 'x;
    end
    $readmemh({folder, "schema.hex"}, case_schema);
    $readmemh({folder, "counts.hex"}, case_counts);
    case_name = name;
    case_beat_count = case_counts[0];
    case_row_count = case_counts[1];
    if ($isunknown(case_counts[7]) || $isunknown(case_schema[7]) || case_beat_count <= 0 || case_beat_count > MAX_BEATS
        || case_row_count < 0 || case_row_count > MAX_ROWS) begin
      fail($sformatf("case %s cannot be read from %s (beats %0d, rows %0d)", name, folder, case_beat_count, case_row_count));
      finish_bench();
    end
    case_beats[case_beat_count - 1] = 'x;
    $readmemh({folder, "beats.hex"}, case_beats);
    if ($isunknown(case_beats[case_beat_count - 1])) begin
      fail($sformatf("case %s: beats.hex holds fewer than %0d beats", name, case_beat_count));
      finish_bench();
    end
    if (case_row_count > 0) begin
      case_rows[case_row_count - 1] = 'x;
      $readmemh({folder, "rows.hex"}, case_rows);
      if ($isunknown(case_rows[case_row_count - 1])) begin
        fail($sformatf("case %s: rows.hex holds fewer than %0d rows", name, case_row_count));
        finish_bench();
      end
    end
    $display("[bench] case %s: %0d beats, %0d rows, %0d pages accepted, %0d dropped, %0d beats discarded%s",
             name, case_beat_count, case_row_count, case_counts[2], case_counts[3], case_counts[4],
             case_counts[5] != 0 ? ", STATUS bit 3 set at the end" : "");
  endfunction

  function automatic void schema_of_case(output bit [31:0] values [8]);
    for (int c = 0; c < 8; c++)
      values[c] = case_schema[c];
  endfunction

  // Set the table to the loaded case and apply it
  task automatic apply_case(string what);
    bit [31:0] values [8];
    schema_of_case(values);
    write_table(values);
    apply_table(what);
  endtask

  // Start sending the case from its first beat and expecting its rows
  task automatic start_stream(int gap, int mode, int percent);
    @(negedge core_clk);
    send_gap = gap;
    ready_mode = mode;
    ready_percent = percent;
    first_page_done = '0;
    staged_cycle = -1;
    window_first = -1;
    window_last = -1;
    window_rows = 0;
    window_gaps = 0;
    window_longest = 1;
    mismatches_shown = 0;
    row_index = 0;
    rows_expected = case_row_count;
    expect_rows = 1'b1;
    send_next = 0;
    send_end = case_beat_count;
    send_on = 1'b1;
  endtask

  // Print the block's own view after a hang
  task automatic report_state();
    bit [31:0] status;
    bit [31:0] apply;
    ahb_read(ADDR_STATUS, status);
    ahb_read(ADDR_APPLY, apply);
    $display("[bench] STATUS %08h, APPLY %08h", status, apply);
    if (!status[STATUS_IN_RESET]) begin
      read_counters();
      $display("[bench] counters %0d accepted, %0d dropped, %0d discarded, %0d rows",
               counter_value[0], counter_value[1], counter_value[2], counter_value[3]);
    end
  endtask

  // Wait for rows, failing when nothing moves for a long time
  task automatic wait_rows(int count, string what);
    int idle;
    int last_rows;
    longint last_beats;
    int step;
    int next_report;
    idle = 0;
    last_rows = row_index;
    last_beats = beats_taken;
    step = case_row_count >= 4000 ? 2000 : case_row_count >= 800 ? 400 : 100;
    next_report = (row_index / step + 1) * step;
    while (row_index < count && !finished) begin
      @(negedge core_clk);
      if (row_index != last_rows || beats_taken != last_beats || row_hold || (ready_mode == READY_LONG && !ready_phase_high))
        idle = 0;
      else
        idle++;
      last_rows = row_index;
      last_beats = beats_taken;
      if (row_index >= next_report) begin
        $display("[bench] %s: %0d rows checked, %0d beats sent", what, row_index, send_next);
        next_report += step;
      end
      if (idle > 20000) begin
        fail($sformatf("%s: no beat or row moved for 20000 cycles, at row %0d of %0d and beat %0d of %0d (pg_tready %b, row_tvalid %b)",
                       what, row_index, rows_expected, send_next, send_end, pg_tready, row_tvalid));
        report_state();
        finish_bench();
      end
    end
  endtask

  // Finish the case and check that nothing follows its last row
  task automatic finish_stream(int quiet, string what);
    int idle;
    wait_rows(rows_expected, what);
    idle = 0;
    while (send_next < send_end && !finished) begin
      longint taken_before;
      taken_before = beats_taken;
      @(negedge core_clk);
      idle = beats_taken == taken_before ? idle + 1 : 0;
      if (idle > 20000) begin
        fail($sformatf("%s: beat %0d of %0d is not accepted", what, send_next, send_end));
        finish_bench();
      end
    end
    core_cycles(quiet);
    send_on = 1'b0;
    ready_mode = READY_ALWAYS;
    $display("[bench] %s: %0d rows checked, %0d beats sent", what, row_index, send_next);
  endtask
