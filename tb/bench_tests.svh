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
    version = 2;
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
    ahb_expect(ADDR_COLUMN + 12'h008, 1'b0, 0, ERROR, "apply: byte read of COLUMN 2", 3'd0);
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

  task automatic test_workload();
    longint rate;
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
  endtask
