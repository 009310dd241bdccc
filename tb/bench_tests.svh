// Test sequences

  int lanes = 8;

  // Counters before a case that runs without a core reset
  bit [31:0] counter_base [4] = '{0, 0, 0, 0};

  // Resets
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * random_fraction());
    core_rst_n = 1'b0;
  endtask

  // Release the core reset, optionally offering the first beat of the case in the same instant
  task automatic core_reset_release(bit offer_beat);
    @(posedge core_clk);
    #(core_period * random_fraction());
    core_rst_n = 1'b1;
    if (offer_beat) begin
      send_next = 0;
      send_end = 1;
      send_gap = 0;
      send_on = 1'b1;
      {pg_tlast, pg_tdest, pg_tdata} = case_beats[0];
      pg_tvalid = 1'b1;
    end
  endtask

  task automatic fabric_reset_assert();
    @(posedge hclk);
    #(hclk_period * random_fraction());
    hresetn = 1'b0;
  endtask

  task automatic fabric_reset_release();
    @(posedge hclk);
    #(hclk_period * random_fraction());
    hresetn = 1'b1;
  endtask

  // Give up the stream in flight
  task automatic drop_stream();
    send_on = 1'b0;
    row_hold = 1'b0;
    expect_rows = 1'b0;
    ready_mode = READY_ALWAYS;
  endtask

  // Reset the core alone with no traffic and wait until it is out of reset
  task automatic core_reset_pulse(string what);
    drop_stream();
    core_reset_assert();
    core_cycles(random_range(3, 12));
    core_reset_release(1'b0);
    core_cycles(8);
    status_poll(STATUS_IN_RESET, 1'b0, $sformatf("%s: CORE_IN_RESET after the core reset", what));
    status_poll(STATUS_VALID, 1'b0, $sformatf("%s: SCHEMA_VALID after the core reset", what), 4);
    for (int i = 0; i < 4; i++)
      counter_base[i] = 0;
  endtask

  task automatic fabric_reset_pulse(string what);
    fabric_reset_assert();
    hclk_cycles(random_range(4, 10));
    fabric_reset_release();
    hclk_cycles(4);
    for (int c = 0; c < 8; c++)
      table_mirror[c] = 0;
  endtask

  task automatic counters_as_base();
    read_counters();
    counter_base = counter_value;
  endtask

  // Check the counters and STATUS against the case
  task automatic check_case_end(int extra_discarded, string what);
    bit [31:0] status;
    check_counters(counter_base[0] + case_counts[2], counter_base[1] + case_counts[3],
                   counter_base[2] + case_counts[4] + extra_discarded, counter_base[3] + case_row_count, what);
    ahb_read(ADDR_STATUS, status);
    check(status[STATUS_ERROR] == case_counts[5][0],
          $sformatf("%s: STATUS.ERROR %b, expected %0d", what, status[STATUS_ERROR], case_counts[5]));
    check(status[STATUS_VALID] == 1'b1, $sformatf("%s: STATUS.SCHEMA_VALID low at the end", what));
    check(status[STATUS_IN_RESET] == 1'b0, $sformatf("%s: STATUS.CORE_IN_RESET high", what));
    if (case_counts[5] == 0)
      check(status[STATUS_IDLE] == 1'b1, $sformatf("%s: STATUS.CORE_IDLE low after the last row", what));
  endtask

  // Stream a whole case and check it
  task automatic stream_case(int gap, int mode, int percent, string what);
    start_stream(gap, mode, percent);
    finish_stream(1500, what);
    check_case_end(0, what);
  endtask

  // First reset of both domains
  task automatic power_on();
    bit [31:0] id;
    int version;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(6);
    fabric_reset_release();
    core_reset_release(1'b0);
    core_cycles(6);
    port_watch = 1'b1;
    status_poll(STATUS_IN_RESET, 1'b0, "CORE_IN_RESET after power-on");
    hclk_cycles(4);
    ahb_read_check(ADDR_STATUS, 32'hF, 32'h2, "STATUS after power-on");
    ahb_read(ADDR_ID, id);
    lanes = id[11:8];
    version = 5;
    void'($value$plusargs("id_version=%d", version));
    check(id[31:16] == 16'hBCD0 && id[15:12] == 0 && id[7:0] == 8'(version) && lanes >= 6 && lanes <= 8,
          $sformatf("ID reads %08h", id));
    $display("[bench] out of reset, ID %08h, %0d lanes", id, lanes);
  endtask

  // One case streamed with random gaps and stalls
  task automatic test_case_stream(string name, int gap, int mode, int percent);
    load_case(name);
    apply_case(name);
    stream_case(gap, mode, percent, name);
  endtask

  // Every width in both encodings on every lane, from pages built by the bench. Lane l takes
  // width 1 + (pass + 11 l) mod 32, so 64 passes give each lane each width and encoding once.
  task automatic test_width_sweep(int passes);
    int short_runs;
    short_runs = 0;
    for (int pass = 0; pass < passes; pass++) begin
      string what;
      what = $sformatf("width sweep pass %0d", pass);
      for (int c = 0; c < 8; c++)
        case_schema[c] = 32'(c) << 8;
      for (int lane = 0; lane < lanes; lane++) begin
        int c;
        int width;
        bit hybrid;
        c = (lane + pass) % 8;
        width = 1 + (pass + 11 * lane) % 32;
        hybrid = ((pass / 32) + lane) % 2;
        case_schema[c] = {21'd0, 3'(lane), chance(40), hybrid, 5'(width - 1), 1'b1};
      end
      build_case(what, 20, 160);
      short_runs += built_short_runs;
      apply_case(what);
      counters_as_base();
      start_stream(random_range(0, 10), READY_RANDOM, random_range(60, 100));
      finish_stream(100, what);
      check_case_end(0, what);
      if (errors > 0) begin
        for (int c = 0; c < 8; c++)
          $display("[bench] %s: COLUMN %0d %03h", what, c, case_schema[c][10:0]);
        return;
      end
    end
    $display("[bench] width sweep: %0d passes, %0d runs of fewer than two values", passes, short_runs);
  endtask

  // Error cases, each after a core reset and a fresh apply
  task automatic test_errors();
    string names [4];
    names = '{"malformed", "overlong_header", "tlast_late", "disabled"};
    foreach (names[i]) begin
      if (i > 0) begin
        core_reset_pulse(names[i]);
        ahb_read_check(ADDR_STATUS, 32'h8, 32'h0, $sformatf("%s: STATUS.ERROR after the core reset", names[i]));
        check_counters(0, 0, 0, 0, $sformatf("%s: after the core reset", names[i]));
      end
      load_case(names[i]);
      apply_case(names[i]);
      start_stream(10, READY_RANDOM, 80);
      finish_stream(3000, names[i]);
      check_case_end(0, names[i]);
    end
  endtask

  // Long row stalls
  task automatic test_stall();
    load_case("interleave");
    apply_case("stall");
    stream_case(0, READY_LONG, 0, "stall: interleave with long stalls");

    // Hold the row port for long enough that every lane fills its window
    core_reset_pulse("stall");
    apply_case("stall");
    hold_full_window("interleave");

    // Fill the window of every even column, so that a bank written with no pair to write
    // overwrites a pair that the merge has yet to read
    load_case("groups");
    core_reset_pulse("stall");
    apply_case("stall");
    hold_full_window("groups");
  endtask

  task automatic hold_full_window(string name);
    start_stream(0, READY_ALWAYS, 100);
    wait_rows(case_row_count / 5, "stall");
    row_hold = 1'b1;
    core_cycles(3000);
    check(row_tvalid === 1'b1, "stall: row_tvalid low while rows are held back");
    $display("[bench] stall: row port held for 3000 cycles at row %0d, beat %0d, pg_tready %b",
             row_index, send_next, pg_tready);
    row_hold = 1'b0;
    ready_mode = READY_LONG;
    finish_stream(1500, $sformatf("stall: %s after a full window", name));
    check_case_end(0, $sformatf("stall: %s after a full window", name));
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    string name;
    name = "interleave";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    for (int round = 0; round < 2; round++) begin
      string what;
      longint taken_before;
      what = $sformatf("reset_core round %0d", round);
      if (round > 0)
        core_reset_pulse(what);
      apply_case(what);
      start_stream(10, READY_RANDOM, 75);
      wait_rows(random_range(case_row_count / 8, case_row_count / 2), what);
      if (round == 1) begin
        row_hold = 1'b1;
        core_cycles(random_range(50, 300));
      end
      $display("[bench] %s: core reset at row %0d, beat %0d", what, row_index, send_next);
      core_reset_assert();

      // Core state is closed during the reset
      status_poll(STATUS_IN_RESET, 1'b1, $sformatf("%s: CORE_IN_RESET during the core reset", what));
      for (int i = 0; i < 4; i++)
        ahb_expect(ADDR_PAGES_ACCEPTED + 12'(4 * i), 1'b0, 0, ERROR, $sformatf("%s: counter read in the core reset", what));
      ahb_expect(ADDR_SNAPSHOT, 1'b1, 1, ERROR, $sformatf("%s: SNAPSHOT write in the core reset", what));
      ahb_expect(ADDR_APPLY, 1'b1, 1, ERROR, $sformatf("%s: APPLY write in the core reset", what));
      ahb_read_check(ADDR_STATUS, 32'h1, 32'h1, $sformatf("%s: STATUS read in the core reset", what));
      ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, $sformatf("%s: APPLY after the refused write", what));
      ahb_read_check(ADDR_SNAPSHOT, 32'h1, 32'h0, $sformatf("%s: SNAPSHOT after the refused write", what));
      for (int c = 0; c < 8; c++)
        ahb_read_check(ADDR_COLUMN + 12'(4 * c), 32'h7FF, table_mirror[c], $sformatf("%s: schema table in the core reset", what));

      // Release with a beat offered in the first cycle
      drop_stream();
      core_cycles(random_range(5, 40));
      taken_before = beats_taken;
      core_reset_release(1'b1);
      for (int i = 0; i < 8 && beats_taken == taken_before; i++)
        @(negedge core_clk);
      check(beats_taken == taken_before + 1 && beat_take_edge == 4,
            $sformatf("%s: the beat offered as the core reset ended was taken at edge %0d (%0d beats), expected edge 4",
                      what, beat_take_edge, beats_taken - taken_before));
      send_on = 1'b0;
      status_poll(STATUS_IN_RESET, 1'b0, $sformatf("%s: CORE_IN_RESET after the core reset", what));
      hclk_cycles(4);
      ahb_read_check(ADDR_STATUS, 32'hD, 32'h0, $sformatf("%s: STATUS after the core reset", what));
      for (int i = 0; i < 4; i++)
        counter_base[i] = 0;
      check_counters(0, 0, 1, 0, $sformatf("%s: after the core reset", what));

      // No row may leave before the next apply
      core_cycles(300);
      apply_case(what);
      start_stream(10, READY_RANDOM, 75);
      finish_stream(1500, what);
      check_case_end(1, what);
    end
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_reset_fabric();
    bit [31:0] id;
    load_case("interleave");
    apply_case("reset_fabric");
    ahb_read(ADDR_ID, id);
    start_stream(5, READY_RANDOM, 80);
    for (int round = 0; round < 3; round++) begin
      string what;
      int first_edge;
      bit [31:0] value;
      what = $sformatf("reset_fabric round %0d", round);
      first_edge = round + 1;
      wait_rows(case_row_count * (round + 1) / 4, what);
      $display("[bench] %s: fabric reset at row %0d, first transfer ends its address phase at edge %0d", what, row_index, first_edge);
      fabric_reset_assert();
      hclk_cycles(random_range(4, 12));
      fabric_reset_release();
      for (int c = 0; c < 8; c++)
        table_mirror[c] = 0;
      repeat (first_edge - 1) @(negedge hclk);

      // Transfers in the first cycles after the reset are held, not lost
      value = random_word() & 32'h7FF;
      case (round)
        0: begin
          set_transfer(0, ADDR_ID, 1'b0, 0);
          ahb_sequence(1);
          check(transfer_resp[0] == OKAY && transfer_rdata[0] == id,
                $sformatf("%s: first read of ID gives %s %08h", what, transfer_resp[0] ? "ERROR" : "OKAY", transfer_rdata[0]));
        end
        1: begin
          set_transfer(0, ADDR_COLUMN + 12'h00C, 1'b1, value);
          set_transfer(1, ADDR_COLUMN + 12'h00C, 1'b0, 0);
          ahb_sequence(2);
          check(transfer_resp[0] == OKAY && transfer_resp[1] == OKAY && (transfer_rdata[1] & 32'h7FF) == value,
                $sformatf("%s: first write of %03h to COLUMN 3 reads back %08h", what, value, transfer_rdata[1]));
        end
        default: begin
          set_transfer(0, ADDR_COLUMN + 12'h018, 1'b0, 0);
          ahb_sequence(1);
          check(transfer_resp[0] == OKAY && (transfer_rdata[0] & 32'h7FF) == 0,
                $sformatf("%s: first read of COLUMN 6 gives %08h", what, transfer_rdata[0]));
        end
      endcase

      // The table is reset and the core keeps its shadow
      for (int c = 0; c < 8; c++)
        ahb_read_check(ADDR_COLUMN + 12'(4 * c), 32'h7FF, table_mirror[c], $sformatf("%s: schema table after the fabric reset", what));
      ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, $sformatf("%s: APPLY after the fabric reset", what));
      ahb_read_check(ADDR_STATUS, 32'h5, 32'h4, $sformatf("%s: STATUS after the fabric reset", what));
    end
    finish_stream(1500, "reset_fabric");
    check_case_end(0, "reset_fabric");
  endtask

  // Schema apply rules
  task automatic test_apply();
    bit [31:0] short_schema [8];
    bit [31:0] widths_schema [8];
    bit [31:0] values [8];
    if ($test$plusargs("meeting_only")) begin
      apply_meeting_sweep();
      return;
    end
    load_case("widths");
    schema_of_case(widths_schema);
    load_case("short");
    schema_of_case(short_schema);

    // Invalid tables
    for (int c = 0; c < 8; c++)
      values[c] = 32'(c) << 8;
    values[2] = 32'h0000_0301;
    values[5] = 32'h0000_0341;
    write_table(values);
    ahb_expect(ADDR_APPLY, 1'b1, 1, ERROR, "apply: two enabled columns on lane 3");
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, "apply: APPLY after the refused apply");
    hclk_cycles(20);
    ahb_read_check(ADDR_STATUS, 32'h4, 32'h0, "apply: SCHEMA_VALID after the refused apply");
    if (lanes < 8) begin
      values[5] = 32'h0000_0001 | (32'(lanes) << 8);
      write_table(values);
      ahb_expect(ADDR_APPLY, 1'b1, 1, ERROR, "apply: enabled column on a lane beyond LANES");
    end
    values[5] = 32'h0000_0340;
    values[6] = 32'h0000_0300;
    write_table(values);
    apply_table("apply: disabled columns share a lane");

    // A COLUMN write that completes in the cycle before the APPLY counts
    @(negedge hclk);
    set_transfer(0, ADDR_COLUMN + 12'h014, 1'b1, 32'h0000_0341);
    set_transfer(1, ADDR_APPLY, 1'b1, 1);
    ahb_sequence(2);
    check(transfer_resp[0] == OKAY && transfer_resp[1] == ERROR,
          $sformatf("apply: COLUMN write making lane 3 shared, then APPLY, gave %b %b", transfer_resp[0], transfer_resp[1]));
    @(negedge hclk);
    set_transfer(0, ADDR_COLUMN + 12'h014, 1'b1, 32'h0000_0541);
    set_transfer(1, ADDR_APPLY, 1'b1, 1);
    ahb_sequence(2);
    check(transfer_resp[0] == OKAY && transfer_resp[1] == OKAY,
          $sformatf("apply: COLUMN write moving column 5 to lane 5, then APPLY, gave %b %b", transfer_resp[0], transfer_resp[1]));
    applies++;
    ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 200, "apply: back-to-back apply");
    shadow_schema = table_mirror;

    // Transfers of another size
    ahb_expect(ADDR_APPLY, 1'b1, 1, ERROR, "apply: byte write to APPLY", 3'd0);
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, "apply: APPLY after a byte write");
    ahb_expect(ADDR_COLUMN + 12'h008, 1'b1, 32'h7FF, ERROR, "apply: halfword write to COLUMN 2", 3'd1);
    ahb_read_check(ADDR_COLUMN + 12'h008, 32'h7FF, table_mirror[2], "apply: COLUMN 2 after a halfword write");
    ahb_expect(ADDR_COLUMN + 12'h008, 1'b0, 0, OKAY, "apply: byte read of COLUMN 2", 3'd0);
    check(transfer_rdata[0] == (table_mirror[2] & 32'h7FF),
          $sformatf("apply: byte read of COLUMN 2 gives %08h, expected %08h", transfer_rdata[0], table_mirror[2] & 32'h7FF));
    ahb_expect(ADDR_STATUS, 1'b0, 0, ERROR, "apply: doubleword read of STATUS", 3'd3);
    ahb_expect(ADDR_SNAPSHOT, 1'b1, 1, ERROR, "apply: halfword write to SNAPSHOT", 3'd1);
    ahb_read_check(ADDR_SNAPSHOT, 32'h1, 32'h0, "apply: SNAPSHOT after a halfword write");

    // Apply against traffic waits for the core to be idle
    write_table(short_schema);
    apply_table("apply: short");
    counters_as_base();
    start_stream(0, READY_RANDOM, 70);
    wait_rows(case_row_count / 3, "apply: short");
    row_hold = 1'b1;
    core_cycles(100);
    write_table(widths_schema);
    ahb_write(ADDR_APPLY, 1);
    applies++;
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "apply: APPLY pending while rows are held");
    ahb_expect(ADDR_COLUMN, 1'b1, 0, ERROR, "apply: COLUMN write while an apply is pending");
    ahb_expect(ADDR_APPLY, 1'b1, 1, ERROR, "apply: APPLY write while an apply is pending");
    ahb_read_check(ADDR_COLUMN, 32'h7FF, widths_schema[0], "apply: COLUMN 0 after the refused write");
    core_cycles(400);
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "apply: APPLY still pending while rows are held");
    ahb_read_check(ADDR_STATUS, 32'h4, 32'h4, "apply: SCHEMA_VALID while the apply waits");
    row_hold = 1'b0;
    finish_stream(500, "apply: short against a pending apply");
    ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 100, "apply: pending apply after the traffic");
    status_poll(STATUS_VALID, 1'b1, "apply: SCHEMA_VALID after the pending apply", 8);
    check_case_end(0, "apply: short against a pending apply");
    shadow_schema = table_mirror;
    load_case("widths");
    counters_as_base();
    stream_case(5, READY_RANDOM, 80, "apply: widths after the pending apply");

    // Core reset alone after an odd and an even number of applies
    load_case("short");
    write_table(short_schema);
    for (int parity = 0; parity < 2; parity++) begin
      string what;
      what = $sformatf("apply: core reset after %0d applies", applies + (applies % 2 != parity));
      if (applies % 2 != parity)
        apply_table(what);
      core_reset_pulse(what);
      hclk_cycles(100);
      ahb_read_check(ADDR_STATUS, 32'h4, 32'h0, $sformatf("%s: SCHEMA_VALID before the next apply", what));
      ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, $sformatf("%s: APPLY before the next apply", what));
      apply_table(what);
      stream_case(10, READY_RANDOM, 80, what);
    end

    // Fabric reset alone after an odd and an even number of applies
    for (int parity = 0; parity < 2; parity++) begin
      string what;
      what = $sformatf("apply: fabric reset after %0d applies", applies + (applies % 2 != parity));
      if (applies % 2 != parity)
        apply_table(what);
      fabric_reset_pulse(what);
      for (int c = 0; c < 8; c++)
        ahb_read_check(ADDR_COLUMN + 12'(4 * c), 32'h7FF, 0, $sformatf("%s: schema table", what));
      ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, $sformatf("%s: APPLY", what));
      hclk_cycles(100);
      ahb_read_check(ADDR_STATUS, 32'h4, 32'h4, $sformatf("%s: SCHEMA_VALID kept by the core", what));

      // The core keeps decoding with its shadow, not the cleared table
      counters_as_base();
      stream_case(10, READY_RANDOM, 80, $sformatf("%s, old shadow", what));
      write_table(short_schema);
      apply_table(what);
      counters_as_base();
      stream_case(10, READY_RANDOM, 80, $sformatf("%s, new apply", what));
    end

    // A pending apply completes after a core reset
    counters_as_base();
    start_stream(0, READY_RANDOM, 70);
    wait_rows(case_row_count / 3, "apply: pending across a core reset");
    row_hold = 1'b1;
    core_cycles(100);
    ahb_write(ADDR_APPLY, 1);
    applies++;
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "apply: APPLY pending before the core reset");
    core_reset_assert();
    core_cycles(3);
    drop_stream();
    core_cycles(random_range(10, 60));
    core_reset_release(1'b0);
    ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 100, "apply: pending apply after the core reset");
    status_poll(STATUS_VALID, 1'b1, "apply: SCHEMA_VALID after the pending apply and the core reset", 8);
    for (int i = 0; i < 4; i++)
      counter_base[i] = 0;
    stream_case(10, READY_RANDOM, 80, "apply: short after a pending apply and a core reset");

    // A pending apply falls with a fabric reset
    counters_as_base();
    start_stream(0, READY_RANDOM, 70);
    wait_rows(case_row_count / 3, "apply: pending across a fabric reset");
    row_hold = 1'b1;
    core_cycles(100);
    ahb_write(ADDR_APPLY, 1);
    applies++;
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "apply: APPLY pending before the fabric reset");
    fabric_reset_pulse("apply: pending across a fabric reset");
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, "apply: APPLY after the fabric reset");
    row_hold = 1'b0;
    finish_stream(500, "apply: short across a fabric reset");
    write_table(short_schema);
    apply_table("apply: after a fabric reset with an apply pending");
    check_case_end(0, "apply: short across a fabric reset");
    counters_as_base();
    stream_case(10, READY_RANDOM, 80, "apply: short after the fabric reset");

    // Cut an apply by a reset at each point of its load, from the APPLY write's data phase on. The table is
    // applied again unchanged, so whichever shadow survives decodes the case alike.
    for (int step = 0; step < 32; step++) begin
      string what;
      bit [31:0] status;
      bit fabric;
      real delay;
      fabric = step < 16;
      delay = fabric ? 0.1 + 0.3 * (step % 16) : 0.1 + 0.5 * core_period * (step % 16);
      what = $sformatf("apply: %s reset %0.1f ns after the APPLY address phase", fabric ? "fabric" : "core", delay);
      ahb_lenient = 1'b1;
      fork
        ahb_write(ADDR_APPLY, 1);
        begin
          @(negedge hclk);
          @(posedge hclk);
          #(delay);
          if (fabric)
            hresetn = 1'b0;
          else
            core_rst_n = 1'b0;
        end
      join
      ahb_lenient = 1'b0;
      applies++;
      if (fabric) begin
        hclk_cycles(6);
        fabric_reset_release();
        hclk_cycles(4);
        for (int c = 0; c < 8; c++)
          table_mirror[c] = 0;
        write_table(short_schema);
      end else begin
        core_cycles(6);
        core_reset_release(1'b0);
        core_cycles(8);
        status_poll(STATUS_IN_RESET, 1'b0, $sformatf("%s: CORE_IN_RESET", what));
        for (int i = 0; i < 4; i++)
          counter_base[i] = 0;
      end
      ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 100, $sformatf("%s: APPLY pending", what));
      hclk_cycles(4);
      ahb_read(ADDR_STATUS, status);
      if (!status[STATUS_VALID])
        apply_table(what);
      if (fabric)
        counters_as_base();
      stream_case(0, READY_ALWAYS, 100, what);
    end

    // Fabric reset against a pending apply as the core turns idle, sweeping the reset across the load
    for (int step = 0; step < 21; step++) begin
      string what;
      bit [31:0] status;
      real offset;
      offset = core_period * (step - 6 + 0.37);
      what = $sformatf("apply: fabric reset %0.1f ns after the row port frees a pending apply", offset);
      counters_as_base();
      row_hold = 1'b1;
      start_stream(0, READY_ALWAYS, 100);
      while (send_next < send_end)
        @(negedge core_clk);
      core_cycles(200);
      ahb_write(ADDR_APPLY, 1);
      applies++;
      @(negedge core_clk);
      if (offset < 0) begin
        #(-offset) hresetn = 1'b0;
        row_hold = 1'b0;
      end else begin
        row_hold = 1'b0;
        #(offset) hresetn = 1'b0;
      end
      hclk_cycles(6);
      fabric_reset_release();
      hclk_cycles(4);
      for (int c = 0; c < 8; c++)
        table_mirror[c] = 0;
      finish_stream(100, what);
      write_table(short_schema);
      ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 100, $sformatf("%s: APPLY pending", what));
      hclk_cycles(4);
      ahb_read(ADDR_STATUS, status);
      $display("[bench] %s: SCHEMA_VALID %b after the reset", what, status[STATUS_VALID]);
      if (!status[STATUS_VALID])
        apply_table(what);
      check_case_end(0, what);
      counters_as_base();
      stream_case(0, READY_ALWAYS, 100, $sformatf("%s, next case", what));
    end

    apply_behind_last_pair();
    apply_meeting_sweep();
  endtask

  // An apply written while the last page is in its lane waits until that page's rows have
  // left the core. The table it loads disables the column, so a load taken while the last
  // pair is still on its way drops the row.
  task automatic apply_behind_last_pair();
    for (int pass = 0; pass < 2; pass++)
      for (int lane = 0; lane < lanes; lane++) begin
        string what;
        bit [31:0] values [8];
        int c;
        int other;
        c = pass == 0 ? lane : 7 - lane;
        other = (c + 1 + random_range(0, 6)) % 8;
        what = $sformatf("apply: behind the last pair of column %0d on lane %0d", c, lane);
        for (int i = 0; i < 8; i++)
          case_schema[i] = 32'(i) << 8;
        case_schema[c] = {21'd0, 3'(lane), chance(30), chance(50), 5'(random_range(0, 31)), 1'b1};
        build_single_page(what, c, random_range(1, 2));
        apply_case(what);
        counters_as_base();

        // Hold back the page's last beat while the apply is written
        start_stream(0, READY_ALWAYS, 100);
        send_end = case_beat_count - 1;
        while (send_next < send_end)
          @(negedge core_clk);
        schema_of_case(values);
        values[c][0] = 1'b0;
        values[other] = {21'd0, 3'((lane + 1) % lanes), 8'h01};
        write_table(values);
        ahb_write(ADDR_APPLY, 1);
        applies++;
        core_cycles(40);
        ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, $sformatf("%s: APPLY pending while the page is open", what));

        // Release the last beat and expect the page's rows under the old schema
        send_end = case_beat_count;
        finish_stream(100, what);
        ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 100, $sformatf("%s: pending apply after the rows", what));
        status_poll(STATUS_VALID, 1'b1, $sformatf("%s: SCHEMA_VALID after the apply", what), 8);
        check_case_end(0, what);
        shadow_schema = table_mirror;
      end
  endtask

  // Pages that meet the load of an apply
  // Columns 0 and 2 are plain and nullable, on lanes 0 and 2. A lead group of lead_rows rows in one page
  // of each column comes first when lead_rows is not 0, then a group of two rows in a two-beat
  // page of each column, column 0's page whole before column 2's.
  int meeting_lead_beats = 0;

  task automatic build_meeting_pages(string what, int lead_rows);
    int columns [2] = '{0, 2};
    int sets;
    case_name = what;
    for (int i = 0; i < 8; i++)
      case_schema[i] = 32'(i) << 8;
    foreach (columns[k])
      case_schema[columns[k]] = {21'd0, 3'(2 * k), 2'b10, 5'(random_range(0, 31)), 1'b1};

    // Cut the groups
    sets = lead_rows > 0 ? 2 : 1;
    built_set_count = sets;
    built_set_first[0] = 0;
    built_set_first[sets - 1] = lead_rows;
    built_set_first[sets] = lead_rows + 2;
    for (int s = 0; s < sets; s++)
      built_set_last[s] = 1'b1;
    case_row_count = lead_rows + 2;
    for (int r = 0; r < case_row_count; r++)
      case_rows[r] = {3'd0, r == lead_rows - 1 || r == lead_rows + 1, 8'hFF, 256'd0};

    // Build the pages, and give each two-row page a stream of one or two words
    foreach (columns[k]) begin
      int c;
      int value_bytes;
      c = columns[k];
      for (int s = 0; s < sets; s++)
        build_page(c, s, built_set_first[s], built_set_first[s + 1] - built_set_first[s], 1'b1);
      value_bytes = int'(built_words[c][sets - 1][0][31:16]);
      value_bytes = value_bytes == 0 ? 16 : value_bytes > 32 ? 32 : value_bytes;
      built_words[c][sets - 1][0][31:16] = 16'(value_bytes);
      built_length[c][sets - 1] = 2 + (value_bytes + 15) / 16;
    end

    // Interleave the lead pages beat by beat, then send the two-row pages one after the other
    case_beat_count = 0;
    if (lead_rows > 0)
      for (int k = 0; k < 64; k++)
        foreach (columns[i]) begin
          int c;
          c = columns[i];
          if (k < (built_length[c][0] + 1) / 2) begin
            case_beats[case_beat_count] = {k == (built_length[c][0] + 1) / 2 - 1, 3'(c), built_words[c][0][2 * k + 1],
                                           built_words[c][0][2 * k]};
            case_beat_count++;
          end
        end
    meeting_lead_beats = case_beat_count;
    foreach (columns[i]) begin
      int c;
      c = columns[i];
      for (int k = 0; k < 2; k++) begin
        case_beats[case_beat_count] = {k == 1, 3'(c), built_words[c][sets - 1][2 * k + 1], built_words[c][sets - 1][2 * k]};
        case_beat_count++;
      end
    end
    case_counts[0] = case_beat_count;
    case_counts[1] = case_row_count;
    case_counts[2] = 2 * sets;
    for (int i = 3; i < 6; i++)
      case_counts[i] = 0;
  endtask

  // Wait for the rows and the apply under time limits, and list what went wrong
  task automatic finish_meeting(output string problems);
    bit [31:0] apply;
    bit [31:0] status;
    int waited;

    // Wait for the rows
    for (waited = 0; waited < 2000 && row_index < rows_expected; waited++)
      @(negedge core_clk);
    core_cycles(50);
    send_on = 1'b0;

    // Wait for the apply to finish loading
    for (int i = 0; i < 40; i++) begin
      ahb_read(ADDR_APPLY, apply);
      if (!apply[0])
        break;
    end
    hclk_cycles(4);
    ahb_read(ADDR_STATUS, status);
    read_counters();

    // Compare with the case
    problems = "";
    if (row_index < rows_expected)
      problems = {problems, $sformatf(", %0d of %0d rows", row_index, rows_expected)};
    if (send_next < send_end)
      problems = {problems, $sformatf(", %0d of %0d beats taken", send_next, send_end)};
    if (counter_value[0] != counter_base[0] + case_counts[2])
      problems = {problems, $sformatf(", PAGES_ACCEPTED +%0d of %0d", counter_value[0] - counter_base[0], case_counts[2])};
    if (counter_value[1] != counter_base[1])
      problems = {problems, $sformatf(", PAGES_DROPPED +%0d", counter_value[1] - counter_base[1])};
    if (counter_value[2] != counter_base[2])
      problems = {problems, $sformatf(", BEATS_DISCARDED +%0d", counter_value[2] - counter_base[2])};
    if (counter_value[3] != counter_base[3] + case_row_count)
      problems = {problems, $sformatf(", ROWS_OUT +%0d of %0d", counter_value[3] - counter_base[3], case_row_count)};
    if (status[STATUS_ERROR])
      problems = {problems, ", STATUS.ERROR set"};
    if (!status[STATUS_VALID])
      problems = {problems, ", STATUS.SCHEMA_VALID low"};
    if (apply[0])
      problems = {problems, ", APPLY still pending"};
    $display("[bench] %s: %0d of %0d rows, counters %0d accepted, %0d dropped, %0d discarded, STATUS %h", case_name,
             row_index, rows_expected, counter_value[0] - counter_base[0], counter_value[1] - counter_base[1],
             counter_value[2] - counter_base[2], status[3:0]);
    drop_stream();
    shadow_schema = table_mirror;
  endtask

  // Offer the two-row pages offset cycles after the core turns idle with an apply pending. The
  // rows are held at the row port while APPLY is written, so the apply waits for them, and the
  // core is idle from the edge after the one that takes the last lead row.
  task automatic meet_after_rows(int offset, output string problems);
    string what;
    int lead_rows;
    bit found;
    what = $sformatf("apply: pages %0d cycles after the core turns idle with an apply pending", offset);
    lead_rows = random_range(20, 100);
    build_meeting_pages(what, lead_rows);
    core_reset_pulse(what);
    apply_case(what);
    counters_as_base();

    // Stream the lead pages with the row port held
    row_hold = 1'b1;
    start_stream(0, READY_ALWAYS, 100);
    send_end = meeting_lead_beats;
    for (int i = 0; i < 2000 && send_next < send_end; i++)
      @(negedge core_clk);
    core_cycles(100);
    ahb_write(ADDR_APPLY, 1);
    applies++;
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, {what, ": APPLY pending while rows are held"});

    // Find the edge that takes the last lead row
    row_hold = 1'b0;
    found = 1'b0;
    for (int i = 0; i < 2000 && !found; i++) begin
      @(posedge core_clk);
      found = row_take && row_index == lead_rows - 1;
    end
    if (!found) begin
      problems = $sformatf(", the last of %0d lead rows never left (%0d rows)", lead_rows, row_index);
      drop_stream();
      return;
    end

    // Offer the pages offset edges after the core turns idle
    repeat (offset + 1) @(posedge core_clk);
    send_end = case_beat_count;
    finish_meeting(problems);
  endtask

  // Offer the two-row pages offset core cycles after an APPLY write to an idle core, counted
  // from the first core edge after the hclk edge that ends the write
  task automatic meet_after_write(int offset, output string problems);
    string what;
    what = $sformatf("apply: pages %0d core cycles after an APPLY write to an idle core", offset);
    build_meeting_pages(what, 0);
    core_reset_pulse(what);
    apply_case(what);
    counters_as_base();
    start_stream(0, READY_ALWAYS, 100);
    send_end = 0;
    core_cycles(20);

    // Count from the hclk edge that ends the write's data phase
    @(negedge hclk);
    set_transfer(0, ADDR_APPLY, 1'b1, 1);
    fork
      ahb_sequence(1);
      begin
        repeat (2) @(posedge hclk);
        repeat (offset + 1) @(posedge core_clk);
        send_end = case_beat_count;
      end
    join
    applies++;
    finish_meeting(problems);
    if (transfer_resp[0] != OKAY)
      problems = {", the APPLY write got ERROR", problems};
  endtask

  // Sweep the pages over the apply's load, from the core turning idle with an apply pending
  // and from an APPLY write to an idle core. Every page is well formed and its column stays
  // enabled, so each must be committed and each row must leave.
  task automatic apply_meeting_sweep();
    for (int method = 0; method < 2; method++) begin
      string failing;
      failing = "";
      for (int offset = 0; offset <= 4; offset++) begin
        string problems;
        string found;
        if (method == 0)
          meet_after_rows(offset, problems);
        else
          meet_after_write(offset, problems);
        found = problems == "" ? "" : problems.substr(2, problems.len() - 1);
        $display("[bench] %s: %s", case_name, found == "" ? "holds" : {"FAILS with ", found});
        if (found != "")
          failing = {failing, $sformatf("\n[bench]   offset %0d: %s", offset, found)};
      end
      check(failing == "", {method == 0 ? "apply: pages offered as the core turns idle with an apply pending are lost"
                                        : "apply: pages offered just after an APPLY write to an idle core are lost", failing});
    end
  endtask

  // Rows of a page whose last values cross into a new lane word. Kind 0 ends the
  // second-to-last value on a word end or up to 15 bits past it, kind 1 the third-to-last,
  // and kind 2 lets the last value straddle two words.
  function automatic int page_end_rows(int width, int offset, int kind);
    int choices [32];
    int count;
    count = 0;
    for (int rows = 72; rows <= 100; rows++) begin
      int spill;
      spill = (offset + (rows - (kind == 2 ? 0 : kind == 1 ? 2 : 1)) * width) % 128;
      if (kind == 2 ? spill > 0 && spill < width : spill < 16) begin
        choices[count] = rows;
        count++;
      end
    end
    return count > 0 ? choices[random_range(0, count - 1)] : random_range(72, 100);
  endfunction

  // Pages of one column at widths 17 to 32, each staged while the page before it decodes,
  // whose last values cross lane words in every way. Pages follow each other without a
  // bubble, so every cycle of the window carries a row.
  task automatic test_page_ends();
    for (int width = 17; width <= 32; width++)
      for (int lane = 0; lane < lanes; lane++) begin
        string what;
        int c;
        bit hybrid;
        int row;
        c = (lane + width) % 8;
        hybrid = (width + lane) % 2;
        what = $sformatf("page ends at width %0d on lane %0d", width, lane);
        if (hybrid)
          what = {what, ", hybrid"};
        for (int i = 0; i < 8; i++)
          case_schema[i] = 32'(i) << 8;
        case_schema[c] = {21'd0, 3'(lane), 1'b0, hybrid, 5'(width - 1), 1'b1};

        // Cut the group into a long first page and six that end on a crossing
        case_name = what;
        built_set_count = 7;
        row = 0;
        for (int page = 0; page < built_set_count; page++) begin
          int count;
          count = page == 0 ? 120 : page_end_rows(width, hybrid ? 8 : 0, page % 3);
          if (page == built_set_count - 1 && (row + count) % 2 != 0)
            count++;
          built_set_first[page] = row;
          built_set_last[page] = page == built_set_count - 1;
          row += count;
        end
        built_set_first[built_set_count] = row;
        case_row_count = row;
        for (int r = 0; r < row; r++)
          case_rows[r] = {3'd0, r == row - 1, 8'hFF, 256'd0};
        for (int page = 0; page < built_set_count; page++)
          build_packed_page(c, page, built_set_first[page], built_set_first[page + 1] - built_set_first[page],
                            built_set_last[page]);
        schedule_built();
        case_counts[0] = case_beat_count;
        case_counts[1] = case_row_count;
        case_counts[2] = built_set_count;
        for (int i = 3; i < 6; i++)
          case_counts[i] = 0;

        apply_case(what);
        counters_as_base();
        start_stream(0, READY_ALWAYS, 100);
        finish_stream(50, what);
        check_case_end(0, what);
        check_row_rate(window_rate(), what);
      end
    $display("[bench] page ends: %0d passes of every width from 17 to 32 on every lane", 16 * lanes);
  endtask

  // Sustained workload and the throughput figure
  // Rows per 1000 cycles in the window of the Throughput section, or -1 when the window is empty
  function automatic longint window_rate();
    if (window_first < 0 || window_rows == 0)
      return -1;
    return window_rows * 1000 / (window_last - window_first + 1);
  endfunction

  // Two columns of one bank, the odd one with an RLE run of one value after every 48 values.
  // Each such run may cost one cycle and nothing else may, so the rows of the window lose at
  // most one cycle a run, and never two cycles at once. The odd column's page ends up to
  // three beats after the even one's, so its lane starts up to a pair behind and falls
  // further back with each run, which the bank write port must not add to.
  task automatic test_bank_order();
    for (int bank = 0; bank < 4; bank++)
      for (int delay = 0; delay < 4; delay++) begin
        string what;
        int even;
        int odd;
        int width;
        int rows;
        int singles;
        int beats;
        int value_bytes;
        longint lost;
        even = 2 * bank;
        odd = even + 1;
        width = random_range(1, 32);
        rows = 384 + 2 * random_range(0, 20);
        what = $sformatf("bank %0d order, odd column %0d beats behind", bank, delay);
        for (int i = 0; i < 8; i++)
          case_schema[i] = 32'(i) << 8;
        case_schema[even] = {21'd0, 3'(even % lanes), 8'h41 | 8'(width - 1) << 1};
        case_schema[odd] = {21'd0, 3'(odd % lanes), 8'h41 | 8'(width - 1) << 1};
        case_name = what;
        case_row_count = rows;
        for (int r = 0; r < rows; r++)
          case_rows[r] = {3'd0, r == rows - 1, 8'hFF, 256'd0};

        // Give both pages the longer stream, so that their beats pair up
        value_bytes = 1 + (rows + 7) / 8 * width + rows / 16 * (1 + (width + 7) / 8);
        void'(build_run_page(even, 0, rows, 0, value_bytes));
        singles = build_run_page(odd, 0, rows, 48, value_bytes);

        if (built_length[even][0] != built_length[odd][0]) begin
          fail($sformatf("%s: the pages take %0d and %0d words", what, built_length[even][0], built_length[odd][0]));
          return;
        end

        // Alternate the beats, with beats of a disabled column before the odd column's last
        beats = (built_length[even][0] + 1) / 2;
        case_beat_count = 0;
        for (int k = 0; k < beats; k++)
          for (int side = 0; side < 2; side++) begin
            int c;
            c = side == 0 ? even : odd;
            if (c == odd && k == beats - 1)
              for (int i = 0; i < delay; i++) begin
                case_beats[case_beat_count] = {1'b1, 3'((odd + 1) % 8), random_word(), random_word(), 192'd0};
                case_beat_count++;
              end
            case_beats[case_beat_count] = {k == beats - 1, 3'(c), built_words[c][0][2 * k + 1], built_words[c][0][2 * k]};
            case_beat_count++;
          end
        case_counts[0] = case_beat_count;
        case_counts[1] = rows;
        case_counts[2] = 2;
        case_counts[3] = 0;
        case_counts[4] = delay;
        case_counts[5] = 0;

        apply_case(what);
        counters_as_base();
        start_stream(0, READY_ALWAYS, 100);
        finish_stream(50, what);
        check_case_end(0, what);
        lost = window_last - window_first + 1 - window_rows;
        $display("[bench] %s: %0d cycles lost to %0d runs of one value", what, lost, singles);
        if (window_rows == 0 || lost > singles || window_longest > 2) begin
          fail($sformatf("%s: %0d cycles lost to %0d runs of one value, up to %0d at once", what, lost, singles,
                         window_longest - 1));
          for (int i = 0; i < window_gaps && i < 4; i++)
            $display("[bench]   row %0d comes %0d cycles after the row before it, at core cycle %0d",
                     gap_row[i], gap_length[i], gap_cycle[i]);
        end
      end
  endtask

  // Fail below one row a cycle and name the rows that came late
  function automatic void check_row_rate(longint rate, string what);
    if (rate >= 1000)
      return;
    fail($sformatf("%s: %0d rows per 1000 cycles, below one row a cycle", what, rate));
    for (int i = 0; i < window_gaps && i < 4; i++)
      $display("[bench]   row %0d comes %0d cycles after the row before it, at core cycle %0d",
               gap_row[i], gap_length[i], gap_cycle[i]);
  endfunction

  // Move every enabled column of the loaded case to the lane k places on
  task automatic apply_rotated(int k, string what);
    bit [31:0] values [8];
    schema_of_case(values);
    for (int c = 0; c < 8; c++)
      if (values[c][0])
        values[c][10:8] = 3'((int'(values[c][10:8]) + k) % lanes);
    write_table(values);
    apply_table(what);
  endtask

  // Ingress rate over lanes in turn
  // Columns of the two-column cases: their width, and the first column and lane of the pair.
  // Each case's second column sits 3 columns and 3 lanes further on.
  localparam int ROTATION_PAIRS = 4;
  localparam int ROTATION_WIDTHS [ROTATION_PAIRS] = '{16, 23, 29, 32};
  localparam int ROTATION_COLUMNS [ROTATION_PAIRS] = '{0, 2, 4, 6};
  localparam int ROTATION_LANES [ROTATION_PAIRS] = '{0, 1, 2, 3};

  // Send the first page of each listed column, beat k of every column before beat k + 1 of any,
  // with row_tready held low so that nothing leaves. Each lane takes a beat every two cycles,
  // so while the beats rotate over two lanes or more the port must take one a cycle. Then
  // release the rows and check them. Returns the beats and the cycles from the first beat taken
  // to the last, both counted.
  task automatic stream_rotation(string what, int count, int columns [8], int widths [8], int lanes_used [8],
                                 output int beats, output longint cycles);
    int rows;
    int page_beats;
    longint first;
    longint last;
    int taken;
    int idle;
    case_name = what;
    for (int i = 0; i < 8; i++)
      case_schema[i] = 32'(i) << 8;
    for (int k = 0; k < count; k++)
      case_schema[columns[k]] = {21'd0, 3'(lanes_used[k]), chance(50), 1'b0, 5'(widths[k] - 1), 1'b1};

    // Build pages of one length, their value streams padded to fill 52 to 64 beats
    rows = random_range(200, 390);
    page_beats = random_range(52, 64);
    case_row_count = rows;
    for (int r = 0; r < rows; r++)
      case_rows[r] = {3'd0, r == rows - 1, 8'hFF, 256'd0};
    for (int k = 0; k < count; k++) begin
      int c;
      int bitmap_words;
      c = columns[k];
      bitmap_words = case_schema[c][7] ? (rows + 127) / 128 : 0;
      build_long_page(c, 0, 0, rows, 1'b1, 20, 16 * (2 * page_beats - 1 - bitmap_words));
    end

    // Order the beats
    case_beat_count = 0;
    for (int b = 0; b < page_beats; b++)
      for (int k = 0; k < count; k++) begin
        int c;
        c = columns[k];
        case_beats[case_beat_count] = {b == page_beats - 1, 3'(c), built_words[c][0][2 * b + 1], built_words[c][0][2 * b]};
        case_beat_count++;
      end
    case_counts[0] = case_beat_count;
    case_counts[1] = rows;
    case_counts[2] = count;
    for (int i = 3; i < 6; i++)
      case_counts[i] = 0;

    // Offer every beat with the rows held, and time the port
    apply_case(what);
    counters_as_base();
    row_hold = 1'b1;
    start_stream(0, READY_ALWAYS, 100);
    first = -1;
    last = -1;
    taken = 0;
    idle = 0;
    while (taken < case_beat_count && idle < 2000) begin
      #(core_period * 0.1);
      idle = beat_take ? 0 : idle + 1;
      if (beat_take) begin
        if (first < 0)
          first = core_cycle + 1;
        last = core_cycle + 1;
        taken++;
      end
      @(negedge core_clk);
    end
    beats = taken;
    cycles = first < 0 ? 0 : last - first + 1;
    check(taken == case_beat_count, $sformatf("%s: %0d of %0d beats taken with the rows held", what, taken, case_beat_count));

    // Release the rows
    row_hold = 1'b0;
    finish_stream(50, what);
    check_case_end(0, what);
  endtask

  // Two columns of one width alternating beat by beat at several widths, then a column on every
  // lane in turn. Each case is drawn from the run's seed and its own number, so +rotation_only
  // repeats the cases of the whole run.
  task automatic test_beat_rotation();
    int columns [8];
    int widths [8];
    int lanes_used [8];
    int beats;
    longint cycles;
    string what;
    string failing;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    failing = "";
    for (int i = 0; i <= ROTATION_PAIRS; i++) begin
      int count;
      random_state = 32'h9E37_79B9 ^ ((16 * seed + i) * 32'h0101_0101 + 37);
      count = i < ROTATION_PAIRS ? 2 : lanes;
      for (int k = 0; k < count; k++)
        if (i < ROTATION_PAIRS) begin
          columns[k] = (ROTATION_COLUMNS[i] + 3 * k) % 8;
          widths[k] = ROTATION_WIDTHS[i];
          lanes_used[k] = (ROTATION_LANES[i] + 3 * k) % lanes;
        end else begin
          columns[k] = k;
          widths[k] = random_range(16, 32);
          lanes_used[k] = lanes - 1 - k;
        end
      if (i < ROTATION_PAIRS)
        what = $sformatf("beat rotation, columns %0d and %0d at width %0d on lanes %0d and %0d", columns[0], columns[1],
                         widths[0], lanes_used[0], lanes_used[1]);
      else
        what = $sformatf("beat rotation, %0d columns at widths 16 to 32 on every lane", count);
      stream_rotation(what, count, columns, widths, lanes_used, beats, cycles);
      if (finished)
        return;
      $display("[bench] %s: %0d beats in %0d cycles, %s", what, beats, cycles,
               cycles <= beats + 2 ? "holds" : $sformatf("FAILS, at most %0d allowed", beats + 2));
      if (cycles > beats + 2)
        failing = {failing, $sformatf("\n[bench]   %s: %0d beats in %0d cycles", what, beats, cycles)};
    end
    check(failing == "", {"beat rotation: the port took fewer than one beat a cycle while the beats rotated over lanes", failing});
  endtask

  task automatic test_workload();
    longint rate;
    if ($test$plusargs("rotation_only")) begin
      test_beat_rotation();
      return;
    end
    load_case("workload");
    apply_case("workload");
    start_stream(0, READY_ALWAYS, 100);
    finish_stream(1000, "workload");
    check_case_end(0, "workload");
    rate = window_rate();
    if (rate < 0) begin
      fail("workload: no row was accepted after every lane held a staged page");
      return;
    end
    $display("[bench] workload: every lane staged at cycle %0d, %0d rows from cycle %0d to %0d",
             staged_cycle, window_rows, window_first, window_last);
    $display("FIGURE rows_per_kcycle %0d", rate);

    // Hold the goal of one row a cycle
    // The workload has no RLE run of one value and no padded pair, so every cycle of the
    // window must carry a row. The figure is rounded down, and any lost cycle shows as 999.
    check_row_rate(rate, "workload");

    // Repeat with each column on every other lane
    for (int k = 1; k < lanes; k++) begin
      string what;
      what = $sformatf("workload on lanes rotated by %0d", k);
      apply_rotated(k, what);
      counters_as_base();
      start_stream(0, READY_ALWAYS, 100);
      finish_stream(1000, what);
      check_case_end(0, what);
      rate = window_rate();
      $display("[bench] %s: %0d rows per 1000 cycles", what, rate);
      check_row_rate(rate, what);
    end

    test_page_ends();
    test_bank_order();
    test_beat_rotation();
  endtask

  // Drive IDLE or BUSY cycles and check the zero-wait OKAY response
  task automatic ahb_idle_cycles(bit [1:0] trans, int count);
    for (int i = 0; i < count; i++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = trans;
      ahb_haddr = ADDR_COLUMN;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      ahb_hwdata = 32'h7FF;
      if (i > 0)
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
              $sformatf("ahb: %s cycle gives ahb_hreadyout %b, ahb_hresp %b", trans == HTRANS_IDLE ? "IDLE" : "BUSY",
                        ahb_hreadyout, ahb_hresp));
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
  endtask

  // Register access rules
  task automatic test_ahb();
    bit [31:0] values [8];
    bit [31:0] id;
    ahb_read(ADDR_ID, id);

    // Reset values and transfers that are not transfers
    for (int c = 0; c < 8; c++)
      ahb_read_check(ADDR_COLUMN + 12'(4 * c), 32'h7FF, 0, "ahb: schema table after reset");
    ahb_idle_cycles(HTRANS_IDLE, 4);
    ahb_idle_cycles(HTRANS_BUSY, 4);
    ahb_read_check(ADDR_COLUMN, 32'h7FF, 0, "ahb: COLUMN 0 after IDLE and BUSY cycles");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = ADDR_COLUMN + 12'h004;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h7FF;
    check(ahb_hreadyout === 1'b1, "ahb: unselected transfer holds ahb_hreadyout low");
    ahb_read_check(ADDR_COLUMN + 12'h004, 32'h7FF, 0, "ahb: COLUMN 1 after an unselected write");

    // Schema table read-back, also in the directly following transfer
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 8; c++)
        values[c] = random_word();
      write_table(values);
      for (int c = 0; c < 8; c++) begin
        bit [31:0] value;
        value = random_word();
        @(negedge hclk);
        set_transfer(0, ADDR_COLUMN + 12'(4 * c), 1'b1, value);
        set_transfer(1, ADDR_COLUMN + 12'(4 * c), 1'b0, 0);
        ahb_sequence(2);
        check(transfer_resp[0] == OKAY && transfer_resp[1] == OKAY && (transfer_rdata[1] & 32'h7FF) == (value & 32'h7FF),
              $sformatf("ahb: COLUMN %0d written %08h reads %08h in the next transfer", c, value, transfer_rdata[1]));
      end
    end
    @(negedge hclk);
    set_transfer(0, ADDR_COLUMN + 12'h01C, 1'b1, 32'h123);
    set_transfer(1, ADDR_COLUMN + 12'h01C, 1'b1, 32'h456);
    set_transfer(2, ADDR_COLUMN + 12'h01C, 1'b0, 0);
    set_transfer(3, ADDR_COLUMN + 12'h018, 1'b0, 0);
    ahb_sequence(4);
    check((transfer_rdata[2] & 32'h7FF) == 32'h456 && (transfer_rdata[3] & 32'h7FF) == (table_mirror[6] & 32'h7FF),
          $sformatf("ahb: back-to-back writes and reads give %08h %08h", transfer_rdata[2], transfer_rdata[3]));

    // Unmapped and read-only addresses
    foreach (values[i]) begin
      bit [11:0] addr;
      addr = i < 4 ? 12'h020 + 12'(4 * random_range(0, 55)) : 12'h120 + 12'(4 * random_range(0, 951));
      ahb_write(addr, random_word());
      ahb_read_check(addr, 32'hFFFF_FFFF, 0, "ahb: unmapped address");
    end
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_read_check(ADDR_ID, 32'hFFFF_FFFF, id, "ahb: ID after a write");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_read_check(ADDR_STATUS, 32'hF, 32'h2, "ahb: STATUS after a write");

    // Snapshot rules
    read_counters();
    check(counter_value[0] == 0 && counter_value[1] == 0 && counter_value[2] == 0 && counter_value[3] == 0,
          "ahb: counters not 0 after reset");
    @(negedge hclk);
    set_transfer(0, ADDR_SNAPSHOT, 1'b1, 1);
    set_transfer(1, ADDR_SNAPSHOT, 1'b1, 1);
    set_transfer(2, ADDR_PAGES_ACCEPTED + 12'h00C, 1'b0, 0);
    ahb_sequence(3);
    check(transfer_resp[0] == OKAY && transfer_resp[1] == ERROR && transfer_resp[2] == ERROR,
          $sformatf("ahb: SNAPSHOT, SNAPSHOT, ROWS_OUT back to back gave %b %b %b",
                    transfer_resp[0], transfer_resp[1], transfer_resp[2]));
    ahb_poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 40, "ahb: snapshot");

    // Apply rules
    for (int c = 0; c < 8; c++)
      values[c] = 32'(7 - c) << 8;
    write_table(values);
    @(negedge hclk);
    set_transfer(0, ADDR_APPLY, 1'b1, 1);
    set_transfer(1, ADDR_APPLY, 1'b1, 1);
    set_transfer(2, ADDR_COLUMN + 12'h010, 1'b1, 32'h1);
    set_transfer(3, ADDR_APPLY, 1'b0, 0);
    ahb_sequence(4);
    check(transfer_resp[0] == OKAY && transfer_resp[1] == ERROR && transfer_resp[2] == ERROR
          && transfer_resp[3] == OKAY && transfer_rdata[3][0] == 1'b1,
          $sformatf("ahb: APPLY, APPLY, COLUMN write, APPLY read back to back gave %b %b %b %b, APPLY %08h",
                    transfer_resp[0], transfer_resp[1], transfer_resp[2], transfer_resp[3], transfer_rdata[3]));
    applies++;
    ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 200, "ahb: apply");
    ahb_read_check(ADDR_COLUMN + 12'h010, 32'h7FF, values[4], "ahb: COLUMN 4 after the refused write");
    status_poll(STATUS_VALID, 1'b1, "ahb: SCHEMA_VALID after the apply", 8);
    shadow_schema = table_mirror;

    // Beats with every column disabled are discarded
    load_case("short");
    start_stream(0, READY_ALWAYS, 100);
    expect_rows = 1'b0;
    while (send_next < send_end)
      @(negedge core_clk);
    core_cycles(500);
    send_on = 1'b0;
    check_counters(0, 0, case_beat_count, 0, "ahb: short with every column disabled");

    // Counters after a case
    apply_case("ahb: short");
    counters_as_base();
    stream_case(0, READY_ALWAYS, 100, "ahb: short");

    test_ahb_sizes();
  endtask

  // Name the registers of the size checks
  // The list holds the eight words from ID, the eight COLUMN registers and the unmapped word
  // after ROWS_OUT.
  localparam int SIZE_REGISTERS = 17;

  function automatic bit [11:0] register_address(int r);
    return r < 8 ? 12'(4 * r) : r < 16 ? ADDR_COLUMN + 12'(4 * (r - 8)) : 12'h020;
  endfunction

  function automatic string register_text(int r);
    case (r)
      0: return "ID";
      1: return "APPLY";
      2: return "STATUS";
      3: return "SNAPSHOT";
      4: return "PAGES_ACCEPTED";
      5: return "PAGES_DROPPED";
      6: return "BEATS_DISCARDED";
      7: return "ROWS_OUT";
      16: return "unmapped 020";
      default: return $sformatf("COLUMN %0d", r - 8);
    endcase
  endfunction

  function automatic bit is_counter(int r);
    return r >= 4 && r < 8;
  endfunction

  function automatic bit is_column(int r);
    return r >= 8 && r < 16;
  endfunction

  // Keep the ID for the checks
  bit [31:0] size_check_id;

  // Check a word read against the map
  function automatic void check_word_read(int r, outcome_t word, bit counters_closed, string what);
    bit [31:0] expected;
    check(word.resp == (is_counter(r) && counters_closed ? ERROR : OKAY) && word.error_waits == word.resp,
          $sformatf("%s: word read of %s gives %s", what, register_text(r), outcome_text(word)));
    if (word.resp == ERROR || !(r == 0 || r >= 8))
      return;
    expected = r == 0 ? size_check_id : is_column(r) ? table_mirror[r - 8] & 32'h7FF : 0;
    check(word.rdata == expected, $sformatf("%s: word read of %s gives %08h, expected %08h", what, register_text(r),
                                            word.rdata, expected));
  endfunction

  function automatic bit compare_narrow(int r, int k, outcome_t narrow, outcome_t word, string what);
    if (same_outcome(narrow, word))
      return 1'b1;
    fail($sformatf("%s: %s read of %s gives %s, the word read %s", what, case_text(k), register_text(r),
                   outcome_text(narrow), outcome_text(word)));
    return 1'b0;
  endfunction

  // Compare narrow reads in a steady state
  task automatic compare_sizes(bit counters_closed, string what);
    int matched;
    matched = 0;
    for (int r = 0; r < SIZE_REGISTERS; r++) begin
      outcome_t word;
      ahb_outcome(register_address(r), 1'b0, 0, 3'd2, word);
      check_word_read(r, word, counters_closed, what);
      for (int k = 1; k < NARROW_CASES; k++) begin
        outcome_t narrow;
        ahb_outcome(register_address(r) + case_offset(k), 1'b0, 0, case_size(k), narrow);
        matched += compare_narrow(r, k, narrow, word, what);
      end
    end
    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched,
             SIZE_REGISTERS * (NARROW_CASES - 1));
  endtask

  // Refuse narrow writes and wide transfers
  task automatic check_refused_sizes(string what);
    int refused;
    int attempts;
    refused = 0;
    attempts = 0;
    for (int r = 0; r < SIZE_REGISTERS; r++) begin
      bit [11:0] addr;
      bit [31:0] original;
      addr = register_address(r);
      ahb_read(addr, original);
      for (int k = 1; k < SIZE_CASES; k++) begin
        outcome_t written;
        outcome_t read;
        write_then_read(addr + case_offset(k), ~original, case_size(k), addr, 3'd2, written, read);
        attempts++;
        refused += written.resp == ERROR;
        check(written.resp == ERROR, $sformatf("%s: %s write of %08h to %s gives %s", what, case_text(k), ~original,
                                               register_text(r), outcome_text(written)));
        check(read.resp == OKAY && read.rdata == original,
              $sformatf("%s: %s reads %s after the %s write, expected %08h", what, register_text(r), outcome_text(read),
                        case_text(k), original));
        if (k >= NARROW_CASES) begin
          ahb_outcome(addr, 1'b0, 0, case_size(k), read);
          attempts++;
          refused += read.resp == ERROR;
          check(read.resp == ERROR, $sformatf("%s: %s read of %s gives %s", what, case_text(k), register_text(r),
                                              outcome_text(read)));
        end
      end
    end
    hclk_cycles(20);
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, $sformatf("%s: APPLY after the refused writes", what));
    ahb_read_check(ADDR_SNAPSHOT, 32'h1, 32'h0, $sformatf("%s: SNAPSHOT after the refused writes", what));
    for (int c = 0; c < 8; c++)
      ahb_read_check(ADDR_COLUMN + 12'(4 * c), 32'hFFFF_FFFF, table_mirror[c] & 32'h7FF,
                     $sformatf("%s: schema table after the refused writes", what));
    $display("[bench] %s: %0d of %0d transfers refused with ERROR", what, refused, attempts);
  endtask

  // Compare narrow reads after a write
  // Each COLUMN register is set to the same value before each of its writes, so that every
  // size meets the same state.
  task automatic compare_after_write(string what);
    bit [31:0] saved [8];
    int matched;
    saved = table_mirror;
    matched = 0;
    for (int r = 0; r < SIZE_REGISTERS; r++) begin
      bit [11:0] addr;
      bit [31:0] original;
      bit [31:0] value;
      outcome_t word;
      addr = register_address(r);
      original = random_word();
      value = random_word();
      for (int k = 0; k < NARROW_CASES; k++) begin
        outcome_t written;
        outcome_t read;
        if (is_column(r))
          ahb_write(addr, original);
        write_then_read(addr, value, 3'd2, addr + case_offset(k), case_size(k), written, read);
        check(written.resp == OKAY, $sformatf("%s: write of %08h to %s gives %s", what, value, register_text(r),
                                              outcome_text(written)));

        // Wait out the apply or snapshot
        if (r == 1) begin
          applies++;
          ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 200, $sformatf("%s: apply", what));
          status_poll(STATUS_VALID, 1'b1, $sformatf("%s: SCHEMA_VALID after the apply", what), 8);
        end
        if (r == 3)
          ahb_poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 40, $sformatf("%s: snapshot", what));

        if (k == 0) begin
          word = read;
          check_word_read(r, word, 1'b0, what);
          if (r == 1 || r == 3)
            check(word.rdata == 1, $sformatf("%s: %s reads %08h after its write", what, register_text(r), word.rdata));
        end else begin
          matched += compare_narrow(r, k, read, word, what);
        end
      end
    end
    for (int c = 0; c < 8; c++)
      ahb_write(ADDR_COLUMN + 12'(4 * c), saved[c]);
    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched,
             SIZE_REGISTERS * (NARROW_CASES - 1));
  endtask

  // Compare narrow reads with a snapshot pending
  task automatic compare_snapshot_pending(string what);
    int matched;
    matched = 0;
    for (int r = 0; r < SIZE_REGISTERS; r++) begin
      outcome_t word;
      for (int k = 0; k < NARROW_CASES; k++) begin
        outcome_t written;
        outcome_t read;
        write_then_read(ADDR_SNAPSHOT, 1, 3'd2, register_address(r) + case_offset(k), case_size(k), written, read);
        check(written.resp == OKAY, $sformatf("%s: SNAPSHOT write gives %s", what, outcome_text(written)));
        ahb_poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 40, $sformatf("%s: snapshot", what));
        if (k == 0) begin
          word = read;
          check_word_read(r, word, 1'b1, what);
          if (r == 3)
            check(word.rdata == 1, $sformatf("%s: SNAPSHOT reads %08h", what, word.rdata));
        end else begin
          matched += compare_narrow(r, k, read, word, what);
        end
      end
    end
    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched,
             SIZE_REGISTERS * (NARROW_CASES - 1));
  endtask

  // Present a transfer after a fabric reset
  // hresetn rises after the falling hclk edge, so that the transfer's address phase ends at
  // first_edge for every fraction.
  task automatic transfer_after_fabric_reset(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, int first_edge,
                                             real fraction, output outcome_t outcome);
    fabric_reset_assert();
    hclk_cycles(6);
    @(posedge hclk);
    #(hclk_period * fraction);
    hresetn = 1'b1;
    for (int c = 0; c < 8; c++)
      table_mirror[c] = 0;
    repeat (first_edge - 1) @(negedge hclk);

    // Check the response shape here
    // A refused transfer waits out the reset before its ERROR, which ahb_sequence does not allow.
    set_transfer(0, addr, write, wdata, size);
    ahb_lenient = 1'b1;
    ahb_sequence(1);
    ahb_lenient = 1'b0;
    outcome = transfer_outcome(0);
    check(outcome.error_waits == outcome.resp && outcome.waits <= 8,
          $sformatf("%s of %03h at edge %0d after the fabric reset: %s with ahb_hresp high in %0d of them",
                    write ? "write" : "read", addr, first_edge, outcome_text(outcome), outcome.error_waits));
  endtask

  // Compare narrow reads held over a fabric reset
  task automatic compare_over_fabric_reset(string what);
    int registers [4];
    bit [31:0] rows_out;
    int matched;
    int refused;
    registers = '{0, 2, 7, 13};
    ahb_read(ADDR_PAGES_ACCEPTED + 12'h00C, rows_out);
    matched = 0;
    foreach (registers[i]) begin
      int r;
      r = registers[i];
      for (int first_edge = 1; first_edge <= 3; first_edge++) begin
        real fraction;
        outcome_t word;
        fraction = real'(random_range(60, 85)) / 100.0;
        for (int k = 0; k < NARROW_CASES; k++) begin
          outcome_t read;
          transfer_after_fabric_reset(register_address(r) + case_offset(k), 1'b0, 0, case_size(k), first_edge, fraction, read);
          if (k == 0) begin
            word = read;
            $display("[bench] %s: word read of %s at edge %0d gives %s", what, register_text(r), first_edge,
                     outcome_text(word));
            check_word_read(r, word, 1'b0, $sformatf("%s, edge %0d", what, first_edge));
            if (r == 7)
              check(word.rdata == rows_out, $sformatf("%s, edge %0d: ROWS_OUT reads %08h, expected %08h", what, first_edge,
                                                      word.rdata, rows_out));
          end else begin
            matched += compare_narrow(r, k, read, word, $sformatf("%s, edge %0d", what, first_edge));
          end
        end
      end
    end
    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched, 4 * 3 * (NARROW_CASES - 1));

    // Refuse held narrow writes and wide transfers
    refused = 0;
    for (int k = 0; k < SIZE_CASES; k++) begin
      outcome_t outcome;
      bit [31:0] value;
      value = random_word() | 32'h1;
      transfer_after_fabric_reset(ADDR_COLUMN + 12'h014 + case_offset(k), 1'b1, value, case_size(k), 1,
                                  real'(random_range(60, 85)) / 100.0, outcome);
      if (k == 0) begin
        check(outcome.resp == OKAY, $sformatf("%s: word write to COLUMN 5 gives %s", what, outcome_text(outcome)));
        table_mirror[5] = value;
      end else begin
        refused += outcome.resp == ERROR;
        check(outcome.resp == ERROR, $sformatf("%s: %s write to COLUMN 5 gives %s", what, case_text(k), outcome_text(outcome)));
      end
      ahb_read_check(ADDR_COLUMN + 12'h014, 32'hFFFF_FFFF, table_mirror[5] & 32'h7FF,
                     $sformatf("%s: COLUMN 5 after a %s write", what, case_text(k)));
      if (k >= NARROW_CASES) begin
        transfer_after_fabric_reset(ADDR_ID, 1'b0, 0, case_size(k), 1, real'(random_range(60, 85)) / 100.0, outcome);
        refused += outcome.resp == ERROR;
        check(outcome.resp == ERROR, $sformatf("%s: %s read of ID gives %s", what, case_text(k), outcome_text(outcome)));
      end
    end
    $display("[bench] %s: %0d of %0d refused transfers got ERROR", what, refused, SIZE_CASES - 1 + SIZE_CASES - NARROW_CASES);
  endtask

  // Check transfer sizes
  task automatic test_ahb_sizes();
    // Compare in normal operation
    ahb_read(ADDR_ID, size_check_id);
    status_poll(STATUS_IDLE, 1'b1, "ahb sizes: CORE_IDLE");
    compare_sizes(1'b0, "ahb sizes: normal operation");
    check_refused_sizes("ahb sizes: refused sizes");

    // Read right after a write
    compare_after_write("ahb sizes: after a write");
    compare_snapshot_pending("ahb sizes: snapshot pending");

    // Hold an apply pending
    counters_as_base();
    start_stream(0, READY_RANDOM, 70);
    wait_rows(case_row_count / 3, "ahb sizes: short");
    row_hold = 1'b1;
    core_cycles(100);
    ahb_write(ADDR_APPLY, 1);
    applies++;
    core_cycles(20);
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "ahb sizes: APPLY pending while rows are held");
    compare_sizes(1'b0, "ahb sizes: apply pending");
    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "ahb sizes: APPLY still pending after the reads");
    row_hold = 1'b0;
    finish_stream(500, "ahb sizes: short against a pending apply");
    ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 100, "ahb sizes: pending apply after the traffic");
    status_poll(STATUS_VALID, 1'b1, "ahb sizes: SCHEMA_VALID after the pending apply", 8);
    check_case_end(0, "ahb sizes: short against a pending apply");

    // Hold the core in reset
    drop_stream();
    core_reset_assert();
    status_poll(STATUS_IN_RESET, 1'b1, "ahb sizes: CORE_IN_RESET in the core reset");
    hclk_cycles(4);
    compare_sizes(1'b1, "ahb sizes: core in reset");
    core_reset_release(1'b0);
    core_cycles(8);
    status_poll(STATUS_IN_RESET, 1'b0, "ahb sizes: CORE_IN_RESET after the core reset");
    for (int i = 0; i < 4; i++)
      counter_base[i] = 0;

    // Reset the fabric
    compare_over_fabric_reset("ahb sizes: over a fabric reset");
  endtask
