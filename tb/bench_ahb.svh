// AHB-Lite master

  localparam bit [1:0] HTRANS_IDLE = 2'd0;
  localparam bit [1:0] HTRANS_BUSY = 2'd1;
  localparam bit [1:0] HTRANS_NONSEQ = 2'd2;
  localparam bit OKAY = 1'b0;
  localparam bit ERROR = 1'b1;

  // Transfers of one pipelined sequence
  bit [11:0] transfer_addr [4];
  bit transfer_write [4];
  bit [2:0] transfer_size [4];
  bit [31:0] transfer_wdata [4];
  bit transfer_resp [4];
  bit [31:0] transfer_rdata [4];
  int transfer_waits [4];
  int transfer_error_waits [4];
  int transfer_edge [4];

  // Set while a reset may cut the transfers in flight, whose outcome is then not defined
  bit ahb_lenient = 1'b0;

  // Run transfers 0 to count-1 back to back. The first address phase is driven at once, so call at a falling
  // edge of hclk, or just after hresetn rises to place a transfer in the first cycle after the reset.
  task automatic ahb_sequence(int count);
    int address_index;
    int data_index;
    int next;
    int done;
    int stuck;
    bit ready;
    bit previous_ready;
    address_index = -1;
    data_index = -1;
    next = 0;
    done = 0;
    stuck = 0;
    previous_ready = 1'b1;
    for (int i = 0; i < count; i++) begin
      transfer_waits[i] = 0;
      transfer_error_waits[i] = 0;
    end
    while (done < count) begin
      if (previous_ready) begin
        data_index = address_index;
        if (data_index >= 0)
          transfer_edge[data_index] = hresetn ? hclk_edges_high : 0;
        address_index = next < count ? next : -1;
        if (next < count)
          next++;
        if (address_index >= 0) begin
          ahb_hsel = 1'b1;
          ahb_htrans = HTRANS_NONSEQ;
          ahb_haddr = transfer_addr[address_index];
          ahb_hwrite = transfer_write[address_index];
          ahb_hsize = transfer_size[address_index];
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = HTRANS_IDLE;
          ahb_haddr = random_word();
          ahb_hwrite = random_word() % 2;
          ahb_hsize = 3'd2;
        end
        ahb_hwdata = data_index >= 0 && transfer_write[data_index] ? transfer_wdata[data_index] : random_word();
      end

      ready = ahb_hreadyout === 1'b1;
      if (data_index >= 0) begin
        if (ready) begin
          transfer_resp[data_index] = ahb_hresp === 1'b1;
          transfer_rdata[data_index] = ahb_hrdata;
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
            fail($sformatf("ahb_hresp is %b at the end of a transfer to %03h", ahb_hresp, transfer_addr[data_index]));
          done++;
        end else begin
          transfer_waits[data_index]++;
          if (ahb_hresp !== 1'b0)
            transfer_error_waits[data_index]++;
          if (ahb_hreadyout !== 1'b0)
            fail($sformatf("ahb_hreadyout is %b in a transfer to %03h", ahb_hreadyout, transfer_addr[data_index]));
        end
      end else if (!ready && address_index >= 0) begin
        stuck++;
      end
      if (data_index >= 0 && transfer_waits[data_index] > 64 || stuck > 64) begin
        fail($sformatf("AHB transfer to %03h hangs with ahb_hreadyout low", transfer_addr[data_index >= 0 ? data_index : 0]));
        break;
      end
      previous_ready = ready;
      @(negedge hclk);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;

    // Response shapes
    for (int i = 0; i < count && !ahb_lenient; i++) begin
      if (transfer_write[i] && transfer_resp[i] == OKAY && transfer_size[i] == 3'd2 && transfer_addr[i][11:5] == 7'h08)
        table_mirror[transfer_addr[i][4:2]] = transfer_wdata[i];
      if (transfer_resp[i] == ERROR && (transfer_error_waits[i] != 1 || transfer_waits[i] != 1))
        fail($sformatf("ERROR response to %03h is not one cycle of ahb_hreadyout low with ahb_hresp high, then both high",
                       transfer_addr[i]));
      // A transfer whose address phase ends up to edge 3 after hresetn rises may wait for the slave's reset
      if (transfer_resp[i] == OKAY && transfer_waits[i] > (transfer_edge[i] <= 3 ? 8 : 0))
        fail($sformatf("OKAY response to %03h after %0d wait states", transfer_addr[i], transfer_waits[i]));
      if (transfer_resp[i] == OKAY && transfer_error_waits[i] != 0)
        fail($sformatf("ahb_hresp high during the wait states of an OKAY transfer to %03h", transfer_addr[i]));
    end
  endtask

  function automatic void set_transfer(int i, bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2);
    transfer_addr[i] = addr;
    transfer_write[i] = write;
    transfer_wdata[i] = wdata;
    transfer_size[i] = size;
  endfunction

  task automatic ahb_single(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, output bit resp, output bit [31:0] rdata);
    @(negedge hclk);
    set_transfer(0, addr, write, wdata, size);
    ahb_sequence(1);
    resp = transfer_resp[0];
    rdata = transfer_rdata[0];
  endtask

  // Record a transfer's outcome
  typedef struct packed {
    bit resp;
    bit [7:0] waits;
    bit [7:0] error_waits;
    bit [31:0] rdata;
  } outcome_t;

  function automatic outcome_t transfer_outcome(int i);
    outcome_t outcome;
    outcome.resp = transfer_resp[i];
    outcome.waits = 8'(transfer_waits[i]);
    outcome.error_waits = 8'(transfer_error_waits[i]);
    outcome.rdata = transfer_rdata[i];
    return outcome;
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    if (outcome.resp == ERROR)
      return $sformatf("ERROR after %0d wait states", outcome.waits);
    return $sformatf("OKAY %08h after %0d wait states", outcome.rdata, outcome.waits);
  endfunction

  // Compare two outcomes
  // The data bus is not defined at the end of an ERROR response, so it is left out there.
  function automatic bit same_outcome(outcome_t a, outcome_t b);
    return a.resp == b.resp && a.waits == b.waits && a.error_waits == b.error_waits && (a.resp == ERROR || a.rdata == b.rdata);
  endfunction

  // Number the size cases
  // Case 0 is the word, 1 to 4 are bytes at offsets 0 to 3, 5 and 6 halfwords at offsets 0
  // and 2, and 7 to 11 the sizes 3 to 7.
  localparam int NARROW_CASES = 7;
  localparam int SIZE_CASES = 12;

  function automatic bit [2:0] case_size(int k);
    return k == 0 ? 3'd2 : k < 5 ? 3'd0 : k < 7 ? 3'd1 : 3'(k - 4);
  endfunction

  function automatic bit [11:0] case_offset(int k);
    return k >= 1 && k < 5 ? 12'(k - 1) : k == 6 ? 12'd2 : 12'd0;
  endfunction

  function automatic string case_text(int k);
    if (k == 0)
      return "word";
    if (k < 5)
      return $sformatf("byte at offset %0d", case_offset(k));
    if (k < NARROW_CASES)
      return $sformatf("halfword at offset %0d", case_offset(k));
    return $sformatf("size %0d", case_size(k));
  endfunction

  task automatic ahb_outcome(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, output outcome_t outcome);
    @(negedge hclk);
    set_transfer(0, addr, write, wdata, size);
    ahb_sequence(1);
    outcome = transfer_outcome(0);
  endtask

  // Write, then read in the next address phase
  task automatic write_then_read(bit [11:0] write_addr, bit [31:0] wdata, bit [2:0] write_size, bit [11:0] read_addr,
                                 bit [2:0] read_size, output outcome_t written, output outcome_t read);
    @(negedge hclk);
    set_transfer(0, write_addr, 1'b1, wdata, write_size);
    set_transfer(1, read_addr, 1'b0, 0, read_size);
    ahb_sequence(2);
    written = transfer_outcome(0);
    read = transfer_outcome(1);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] wdata);
    bit resp;
    bit [31:0] rdata;
    ahb_single(addr, 1'b1, wdata, 3'd2, resp, rdata);
    check(resp == OKAY || ahb_lenient, $sformatf("write of %08h to %03h got ERROR", wdata, addr));
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] rdata);
    bit resp;
    ahb_single(addr, 1'b0, 0, 3'd2, resp, rdata);
    check(resp == OKAY, $sformatf("read of %03h got ERROR", addr));
  endtask

  task automatic ahb_expect(bit [11:0] addr, bit write, bit [31:0] wdata, bit expected, string what, bit [2:0] size = 3'd2);
    bit resp;
    bit [31:0] rdata;
    ahb_single(addr, write, wdata, size, resp, rdata);
    check(resp == expected, $sformatf("%s: %s of %03h got %s", what, write ? "write" : "read", addr, resp ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read_check(bit [11:0] addr, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    ahb_read(addr, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
  endtask

  // Poll a register until the masked value matches
  task automatic ahb_poll(bit [11:0] addr, bit [31:0] mask, bit [31:0] expected, int tries, string what);
    bit [31:0] value;
    for (int i = 0; i < tries; i++) begin
      ahb_read(addr, value);
      if ((value & mask) == (expected & mask))
        return;
    end
    fail($sformatf("%s: %03h still reads %08h after %0d reads, expected %08h under mask %08h",
                   what, addr, value, tries, expected, mask));
  endtask

  task automatic status_poll(int bit_index, bit expected, string what, int tries = 40);
    ahb_poll(ADDR_STATUS, 32'h1 << bit_index, {31'd0, expected} << bit_index, tries, what);
  endtask

  // Snapshot and read the core counters
  bit [31:0] counter_value [4];

  task automatic read_counters();
    ahb_write(ADDR_SNAPSHOT, 32'h1);
    ahb_poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 40, "snapshot");
    for (int i = 0; i < 4; i++)
      ahb_read(ADDR_PAGES_ACCEPTED + 12'(4 * i), counter_value[i]);
  endtask

  task automatic check_counters(int accepted, int dropped, int discarded, int rows, string what);
    read_counters();
    check(counter_value[0] == accepted, $sformatf("%s: PAGES_ACCEPTED %0d, expected %0d", what, counter_value[0], accepted));
    check(counter_value[1] == dropped, $sformatf("%s: PAGES_DROPPED %0d, expected %0d", what, counter_value[1], dropped));
    check(counter_value[2] == discarded, $sformatf("%s: BEATS_DISCARDED %0d, expected %0d", what, counter_value[2], discarded));
    check(counter_value[3] == rows, $sformatf("%s: ROWS_OUT %0d, expected %0d", what, counter_value[3], rows));
    $display("[bench] %s: counters %0d accepted, %0d dropped, %0d discarded, %0d rows", what,
             counter_value[0], counter_value[1], counter_value[2], counter_value[3]);
  endtask

  // Write the schema table and read it back
  task automatic write_table(bit [31:0] values [8]);
    for (int c = 0; c < 8; c++)
      ahb_write(ADDR_COLUMN + 12'(4 * c), values[c]);
    for (int c = 0; c < 8; c++)
      ahb_read_check(ADDR_COLUMN + 12'(4 * c), 32'h7FF, values[c], "schema table");
  endtask

  // Apply the table and wait for the shadow
  int applies = 0;

  task automatic apply_table(string what);
    ahb_write(ADDR_APPLY, 32'h1);
    applies++;
    ahb_poll(ADDR_APPLY, 32'h1, 32'h0, 200, $sformatf("%s: apply", what));
    status_poll(STATUS_VALID, 1'b1, $sformatf("%s: SCHEMA_VALID after the apply", what), 8);
    shadow_schema = table_mirror;
  endtask
