--- a/tb/bench_ahb.svh
+++ b/tb/bench_ahb.svh
@@ -122,6 +122,77 @@
     rdata = transfer_rdata[0];
   endtask
 
+  // Record a transfer's outcome
+  typedef struct packed {
+    bit resp;
+    bit [7:0] waits;
+    bit [7:0] error_waits;
+    bit [31:0] rdata;
+  } outcome_t;
+
+  function automatic outcome_t transfer_outcome(int i);
+    outcome_t outcome;
+    outcome.resp = transfer_resp[i];
+    outcome.waits = 8'(transfer_waits[i]);
+    outcome.error_waits = 8'(transfer_error_waits[i]);
+    outcome.rdata = transfer_rdata[i];
+    return outcome;
+  endfunction
+
+  function automatic string outcome_text(outcome_t outcome);
+    if (outcome.resp == ERROR)
+      return $sformatf("ERROR after %0d wait states", outcome.waits);
+    return $sformatf("OKAY %08h after %0d wait states", outcome.rdata, outcome.waits);
+  endfunction
+
+  // Compare two outcomes
+  // The data bus is not defined at the end of an ERROR response, so it is left out there.
+  function automatic bit same_outcome(outcome_t a, outcome_t b);
+    return a.resp == b.resp && a.waits == b.waits && a.error_waits == b.error_waits && (a.resp == ERROR || a.rdata == b.rdata);
+  endfunction
+
+  // Number the size cases
+  // Case 0 is the word, 1 to 4 are bytes at offsets 0 to 3, 5 and 6 halfwords at offsets 0
+  // and 2, and 7 to 11 the sizes 3 to 7.
+  localparam int NARROW_CASES = 7;
+  localparam int SIZE_CASES = 12;
+
+  function automatic bit [2:0] case_size(int k);
+    return k == 0 ? 3'd2 : k < 5 ? 3'd0 : k < 7 ? 3'd1 : 3'(k - 4);
+  endfunction
+
+  function automatic bit [11:0] case_offset(int k);
+    return k >= 1 && k < 5 ? 12'(k - 1) : k == 6 ? 12'd2 : 12'd0;
+  endfunction
+
+  function automatic string case_text(int k);
+    if (k == 0)
+      return "word";
+    if (k < 5)
+      return $sformatf("byte at offset %0d", case_offset(k));
+    if (k < NARROW_CASES)
+      return $sformatf("halfword at offset %0d", case_offset(k));
+    return $sformatf("size %0d", case_size(k));
+  endfunction
+
+  task automatic ahb_outcome(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, output outcome_t outcome);
+    @(negedge hclk);
+    set_transfer(0, addr, write, wdata, size);
+    ahb_sequence(1);
+    outcome = transfer_outcome(0);
+  endtask
+
+  // Write, then read in the next address phase
+  task automatic write_then_read(bit [11:0] write_addr, bit [31:0] wdata, bit [2:0] write_size, bit [11:0] read_addr,
+                                 bit [2:0] read_size, output outcome_t written, output outcome_t read);
+    @(negedge hclk);
+    set_transfer(0, write_addr, 1'b1, wdata, write_size);
+    set_transfer(1, read_addr, 1'b0, 0, read_size);
+    ahb_sequence(2);
+    written = transfer_outcome(0);
+    read = transfer_outcome(1);
+  endtask
+
   task automatic ahb_write(bit [11:0] addr, bit [31:0] wdata);
     bit resp;
     bit [31:0] rdata;
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -111,7 +111,7 @@
     ahb_read_check(ADDR_STATUS, 32'hF, 32'h2, "STATUS after power-on");
     ahb_read(ADDR_ID, id);
     lanes = id[11:8];
-    version = 2;
+    version = 3;
     void'($value$plusargs("id_version=%d", version));
     check(id[31:16] == 16'hBCD0 && id[15:12] == 0 && id[7:0] == 8'(version) && lanes >= 6 && lanes <= 8,
           $sformatf("ID reads %08h", id));
@@ -380,7 +380,9 @@
     ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, "apply: APPLY after a byte write");
     ahb_expect(ADDR_COLUMN + 12'h008, 1'b1, 32'h7FF, ERROR, "apply: halfword write to COLUMN 2", 3'd1);
     ahb_read_check(ADDR_COLUMN + 12'h008, 32'h7FF, table_mirror[2], "apply: COLUMN 2 after a halfword write");
-    ahb_expect(ADDR_COLUMN + 12'h008, 1'b0, 0, ERROR, "apply: byte read of COLUMN 2", 3'd0);
+    ahb_expect(ADDR_COLUMN + 12'h008, 1'b0, 0, OKAY, "apply: byte read of COLUMN 2", 3'd0);
+    check(transfer_rdata[0] == (table_mirror[2] & 32'h7FF),
+          $sformatf("apply: byte read of COLUMN 2 gives %08h, expected %08h", transfer_rdata[0], table_mirror[2] & 32'h7FF));
     ahb_expect(ADDR_STATUS, 1'b0, 0, ERROR, "apply: doubleword read of STATUS", 3'd3);
     ahb_expect(ADDR_SNAPSHOT, 1'b1, 1, ERROR, "apply: halfword write to SNAPSHOT", 3'd1);
     ahb_read_check(ADDR_SNAPSHOT, 32'h1, 32'h0, "apply: SNAPSHOT after a halfword write");
@@ -978,4 +980,328 @@
     apply_case("ahb: short");
     counters_as_base();
     stream_case(0, READY_ALWAYS, 100, "ahb: short");
+
+    test_ahb_sizes();
+  endtask
+
+  // Name the registers of the size checks
+  // The list holds the eight words from ID, the eight COLUMN registers and the unmapped word
+  // after ROWS_OUT.
+  localparam int SIZE_REGISTERS = 17;
+
+  function automatic bit [11:0] register_address(int r);
+    return r < 8 ? 12'(4 * r) : r < 16 ? ADDR_COLUMN + 12'(4 * (r - 8)) : 12'h020;
+  endfunction
+
+  function automatic string register_text(int r);
+    case (r)
+      0: return "ID";
+      1: return "APPLY";
+      2: return "STATUS";
+      3: return "SNAPSHOT";
+      4: return "PAGES_ACCEPTED";
+      5: return "PAGES_DROPPED";
+      6: return "BEATS_DISCARDED";
+      7: return "ROWS_OUT";
+      16: return "unmapped 020";
+      default: return $sformatf("COLUMN %0d", r - 8);
+    endcase
+  endfunction
+
+  function automatic bit is_counter(int r);
+    return r >= 4 && r < 8;
+  endfunction
+
+  function automatic bit is_column(int r);
+    return r >= 8 && r < 16;
+  endfunction
+
+  // Keep the ID for the checks
+  bit [31:0] size_check_id;
+
+  // Check a word read against the map
+  function automatic void check_word_read(int r, outcome_t word, bit counters_closed, string what);
+    bit [31:0] expected;
+    check(word.resp == (is_counter(r) && counters_closed ? ERROR : OKAY) && word.error_waits == word.resp,
+          $sformatf("%s: word read of %s gives %s", what, register_text(r), outcome_text(word)));
+    if (word.resp == ERROR || !(r == 0 || r >= 8))
+      return;
+    expected = r == 0 ? size_check_id : is_column(r) ? table_mirror[r - 8] & 32'h7FF : 0;
+    check(word.rdata == expected, $sformatf("%s: word read of %s gives %08h, expected %08h", what, register_text(r),
+                                            word.rdata, expected));
+  endfunction
+
+  function automatic bit compare_narrow(int r, int k, outcome_t narrow, outcome_t word, string what);
+    if (same_outcome(narrow, word))
+      return 1'b1;
+    fail($sformatf("%s: %s read of %s gives %s, the word read %s", what, case_text(k), register_text(r),
+                   outcome_text(narrow), outcome_text(word)));
+    return 1'b0;
+  endfunction
+
+  // Compare narrow reads in a steady state
+  task automatic compare_sizes(bit counters_closed, string what);
+    int matched;
+    matched = 0;
+    for (int r = 0; r < SIZE_REGISTERS; r++) begin
+      outcome_t word;
+      ahb_outcome(register_address(r), 1'b0, 0, 3'd2, word);
+      check_word_read(r, word, counters_closed, what);
+      for (int k = 1; k < NARROW_CASES; k++) begin
+        outcome_t narrow;
+        ahb_outcome(register_address(r) + case_offset(k), 1'b0, 0, case_size(k), narrow);
+        matched += compare_narrow(r, k, narrow, word, what);
+      end
+    end
+    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched,
+             SIZE_REGISTERS * (NARROW_CASES - 1));
+  endtask
+
+  // Refuse narrow writes and wide transfers
+  task automatic check_refused_sizes(string what);
+    int refused;
+    int attempts;
+    refused = 0;
+    attempts = 0;
+    for (int r = 0; r < SIZE_REGISTERS; r++) begin
+      bit [11:0] addr;
+      bit [31:0] original;
+      addr = register_address(r);
+      ahb_read(addr, original);
+      for (int k = 1; k < SIZE_CASES; k++) begin
+        outcome_t written;
+        outcome_t read;
+        write_then_read(addr + case_offset(k), ~original, case_size(k), addr, 3'd2, written, read);
+        attempts++;
+        refused += written.resp == ERROR;
+        check(written.resp == ERROR, $sformatf("%s: %s write of %08h to %s gives %s", what, case_text(k), ~original,
+                                               register_text(r), outcome_text(written)));
+        check(read.resp == OKAY && read.rdata == original,
+              $sformatf("%s: %s reads %s after the %s write, expected %08h", what, register_text(r), outcome_text(read),
+                        case_text(k), original));
+        if (k >= NARROW_CASES) begin
+          ahb_outcome(addr, 1'b0, 0, case_size(k), read);
+          attempts++;
+          refused += read.resp == ERROR;
+          check(read.resp == ERROR, $sformatf("%s: %s read of %s gives %s", what, case_text(k), register_text(r),
+                                              outcome_text(read)));
+        end
+      end
+    end
+    hclk_cycles(20);
+    ahb_read_check(ADDR_APPLY, 32'h1, 32'h0, $sformatf("%s: APPLY after the refused writes", what));
+    ahb_read_check(ADDR_SNAPSHOT, 32'h1, 32'h0, $sformatf("%s: SNAPSHOT after the refused writes", what));
+    for (int c = 0; c < 8; c++)
+      ahb_read_check(ADDR_COLUMN + 12'(4 * c), 32'hFFFF_FFFF, table_mirror[c] & 32'h7FF,
+                     $sformatf("%s: schema table after the refused writes", what));
+    $display("[bench] %s: %0d of %0d transfers refused with ERROR", what, refused, attempts);
+  endtask
+
+  // Compare narrow reads after a write
+  // Each COLUMN register is set to the same value before each of its writes, so that every
+  // size meets the same state.
+  task automatic compare_after_write(string what);
+    bit [31:0] saved [8];
+    int matched;
+    saved = table_mirror;
+    matched = 0;
+    for (int r = 0; r < SIZE_REGISTERS; r++) begin
+      bit [11:0] addr;
+      bit [31:0] original;
+      bit [31:0] value;
+      outcome_t word;
+      addr = register_address(r);
+      original = random_word();
+      value = random_word();
+      for (int k = 0; k < NARROW_CASES; k++) begin
+        outcome_t written;
+        outcome_t read;
+        if (is_column(r))
+          ahb_write(addr, original);
+        write_then_read(addr, value, 3'd2, addr + case_offset(k), case_size(k), written, read);
+        check(written.resp == OKAY, $sformatf("%s: write of %08h to %s gives %s", what, value, register_text(r),
+                                              outcome_text(written)));
+
+        // Wait out the apply or snapshot
+        if (r == 1) begin
+          applies++;
+          ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 200, $sformatf("%s: apply", what));
+          status_poll(STATUS_VALID, 1'b1, $sformatf("%s: SCHEMA_VALID after the apply", what), 8);
+        end
+        if (r == 3)
+          ahb_poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 40, $sformatf("%s: snapshot", what));
+
+        if (k == 0) begin
+          word = read;
+          check_word_read(r, word, 1'b0, what);
+          if (r == 1 || r == 3)
+            check(word.rdata == 1, $sformatf("%s: %s reads %08h after its write", what, register_text(r), word.rdata));
+        end else begin
+          matched += compare_narrow(r, k, read, word, what);
+        end
+      end
+    end
+    for (int c = 0; c < 8; c++)
+      ahb_write(ADDR_COLUMN + 12'(4 * c), saved[c]);
+    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched,
+             SIZE_REGISTERS * (NARROW_CASES - 1));
+  endtask
+
+  // Compare narrow reads with a snapshot pending
+  task automatic compare_snapshot_pending(string what);
+    int matched;
+    matched = 0;
+    for (int r = 0; r < SIZE_REGISTERS; r++) begin
+      outcome_t word;
+      for (int k = 0; k < NARROW_CASES; k++) begin
+        outcome_t written;
+        outcome_t read;
+        write_then_read(ADDR_SNAPSHOT, 1, 3'd2, register_address(r) + case_offset(k), case_size(k), written, read);
+        check(written.resp == OKAY, $sformatf("%s: SNAPSHOT write gives %s", what, outcome_text(written)));
+        ahb_poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 40, $sformatf("%s: snapshot", what));
+        if (k == 0) begin
+          word = read;
+          check_word_read(r, word, 1'b1, what);
+          if (r == 3)
+            check(word.rdata == 1, $sformatf("%s: SNAPSHOT reads %08h", what, word.rdata));
+        end else begin
+          matched += compare_narrow(r, k, read, word, what);
+        end
+      end
+    end
+    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched,
+             SIZE_REGISTERS * (NARROW_CASES - 1));
+  endtask
+
+  // Present a transfer after a fabric reset
+  // hresetn rises after the falling hclk edge, so that the transfer's address phase ends at
+  // first_edge for every fraction.
+  task automatic transfer_after_fabric_reset(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, int first_edge,
+                                             real fraction, output outcome_t outcome);
+    fabric_reset_assert();
+    hclk_cycles(6);
+    @(posedge hclk);
+    #(hclk_period * fraction);
+    hresetn = 1'b1;
+    for (int c = 0; c < 8; c++)
+      table_mirror[c] = 0;
+    repeat (first_edge - 1) @(negedge hclk);
+
+    // Check the response shape here
+    // A refused transfer waits out the reset before its ERROR, which ahb_sequence does not allow.
+    set_transfer(0, addr, write, wdata, size);
+    ahb_lenient = 1'b1;
+    ahb_sequence(1);
+    ahb_lenient = 1'b0;
+    outcome = transfer_outcome(0);
+    check(outcome.error_waits == outcome.resp && outcome.waits <= 8,
+          $sformatf("%s of %03h at edge %0d after the fabric reset: %s with ahb_hresp high in %0d of them",
+                    write ? "write" : "read", addr, first_edge, outcome_text(outcome), outcome.error_waits));
+  endtask
+
+  // Compare narrow reads held over a fabric reset
+  task automatic compare_over_fabric_reset(string what);
+    int registers [4];
+    bit [31:0] rows_out;
+    int matched;
+    int refused;
+    registers = '{0, 2, 7, 13};
+    ahb_read(ADDR_PAGES_ACCEPTED + 12'h00C, rows_out);
+    matched = 0;
+    foreach (registers[i]) begin
+      int r;
+      r = registers[i];
+      for (int first_edge = 1; first_edge <= 3; first_edge++) begin
+        real fraction;
+        outcome_t word;
+        fraction = real'(random_range(60, 85)) / 100.0;
+        for (int k = 0; k < NARROW_CASES; k++) begin
+          outcome_t read;
+          transfer_after_fabric_reset(register_address(r) + case_offset(k), 1'b0, 0, case_size(k), first_edge, fraction, read);
+          if (k == 0) begin
+            word = read;
+            $display("[bench] %s: word read of %s at edge %0d gives %s", what, register_text(r), first_edge,
+                     outcome_text(word));
+            check_word_read(r, word, 1'b0, $sformatf("%s, edge %0d", what, first_edge));
+            if (r == 7)
+              check(word.rdata == rows_out, $sformatf("%s, edge %0d: ROWS_OUT reads %08h, expected %08h", what, first_edge,
+                                                      word.rdata, rows_out));
+          end else begin
+            matched += compare_narrow(r, k, read, word, $sformatf("%s, edge %0d", what, first_edge));
+          end
+        end
+      end
+    end
+    $display("[bench] %s: %0d of %0d byte and halfword reads match the word read", what, matched, 4 * 3 * (NARROW_CASES - 1));
+
+    // Refuse held narrow writes and wide transfers
+    refused = 0;
+    for (int k = 0; k < SIZE_CASES; k++) begin
+      outcome_t outcome;
+      bit [31:0] value;
+      value = random_word() | 32'h1;
+      transfer_after_fabric_reset(ADDR_COLUMN + 12'h014 + case_offset(k), 1'b1, value, case_size(k), 1,
+                                  real'(random_range(60, 85)) / 100.0, outcome);
+      if (k == 0) begin
+        check(outcome.resp == OKAY, $sformatf("%s: word write to COLUMN 5 gives %s", what, outcome_text(outcome)));
+        table_mirror[5] = value;
+      end else begin
+        refused += outcome.resp == ERROR;
+        check(outcome.resp == ERROR, $sformatf("%s: %s write to COLUMN 5 gives %s", what, case_text(k), outcome_text(outcome)));
+      end
+      ahb_read_check(ADDR_COLUMN + 12'h014, 32'hFFFF_FFFF, table_mirror[5] & 32'h7FF,
+                     $sformatf("%s: COLUMN 5 after a %s write", what, case_text(k)));
+      if (k >= NARROW_CASES) begin
+        transfer_after_fabric_reset(ADDR_ID, 1'b0, 0, case_size(k), 1, real'(random_range(60, 85)) / 100.0, outcome);
+        refused += outcome.resp == ERROR;
+        check(outcome.resp == ERROR, $sformatf("%s: %s read of ID gives %s", what, case_text(k), outcome_text(outcome)));
+      end
+    end
+    $display("[bench] %s: %0d of %0d refused transfers got ERROR", what, refused, SIZE_CASES - 1 + SIZE_CASES - NARROW_CASES);
+  endtask
+
+  // Check transfer sizes
+  task automatic test_ahb_sizes();
+    // Compare in normal operation
+    ahb_read(ADDR_ID, size_check_id);
+    status_poll(STATUS_IDLE, 1'b1, "ahb sizes: CORE_IDLE");
+    compare_sizes(1'b0, "ahb sizes: normal operation");
+    check_refused_sizes("ahb sizes: refused sizes");
+
+    // Read right after a write
+    compare_after_write("ahb sizes: after a write");
+    compare_snapshot_pending("ahb sizes: snapshot pending");
+
+    // Hold an apply pending
+    counters_as_base();
+    start_stream(0, READY_RANDOM, 70);
+    wait_rows(case_row_count / 3, "ahb sizes: short");
+    row_hold = 1'b1;
+    core_cycles(100);
+    ahb_write(ADDR_APPLY, 1);
+    applies++;
+    core_cycles(20);
+    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "ahb sizes: APPLY pending while rows are held");
+    compare_sizes(1'b0, "ahb sizes: apply pending");
+    ahb_read_check(ADDR_APPLY, 32'h1, 32'h1, "ahb sizes: APPLY still pending after the reads");
+    row_hold = 1'b0;
+    finish_stream(500, "ahb sizes: short against a pending apply");
+    ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 100, "ahb sizes: pending apply after the traffic");
+    status_poll(STATUS_VALID, 1'b1, "ahb sizes: SCHEMA_VALID after the pending apply", 8);
+    check_case_end(0, "ahb sizes: short against a pending apply");
+
+    // Hold the core in reset
+    drop_stream();
+    core_reset_assert();
+    status_poll(STATUS_IN_RESET, 1'b1, "ahb sizes: CORE_IN_RESET in the core reset");
+    hclk_cycles(4);
+    compare_sizes(1'b1, "ahb sizes: core in reset");
+    core_reset_release(1'b0);
+    core_cycles(8);
+    status_poll(STATUS_IN_RESET, 1'b0, "ahb sizes: CORE_IN_RESET after the core reset");
+    for (int i = 0; i < 4; i++)
+      counter_base[i] = 0;
+
+    // Reset the fabric
+    compare_over_fabric_reset("ahb sizes: over a fabric reset");
   endtask
