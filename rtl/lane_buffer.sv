// Lane page buffer

module lane_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic         wr_abort,
  output logic         wr_ready,
  output logic         wr_soon,

  output logic [1:0]   committed,
  output logic [1:0]   epoch,
  output logic         header_take,
  output logic         header_half,
  input  logic         release_valid,
  input  logic         release_half,
  output logic         empty,
  output logic         write_waiting,

  input  logic         value_request,
  input  logic [7:0]   value_address,
  input  logic [7:0]   value_tag,
  input  logic         chunk_request,
  input  logic [7:0]   chunk_address,
  input  logic [7:0]   chunk_tag,
  output logic         chunk_grant,

  output logic         value_issue,
  output logic [7:0]   issue_tag,
  output logic         value_return,
  output logic         chunk_return,
  output logic [7:0]   return_tag,
  output logic [127:0] read_data
);

  logic [1:0]   busy;
  logic         writing;
  logic         write_half;
  logic [5:0]   beat_index;
  logic [1:0]   pending;
  logic [127:0] hold_word;
  logic         hold_clk;
  logic [7:0]   hold_address;
  logic         commit_pending;
  logic         commit_half;

  logic         read_now;
  logic [7:0]   read_address;
  logic         take;
  logic [7:0]   beat_address;
  logic         write_now;
  logic [7:0]   write_address;
  logic         data_load;
  logic [127:0] load_word;
  logic [1:0]   pending_next;
  logic         cancel;
  logic         commit_now;
  logic         writing_next;
  logic         write_half_next;
  logic [1:0]   busy_next;

  // arbitrate the reads
  assign chunk_grant = chunk_request & ~value_request;
  assign read_now    = value_request | chunk_request;
  assign read_address = value_request ? value_address : chunk_address;

  // capture beats
  assign take         = wr_valid & ~wr_abort;
  assign beat_address = {write_half, (wr_first ? 6'd0 : beat_index), 1'b0};
  assign cancel       = wr_abort & writing;

  // hand a page's header word to the pager as the first beat is taken
  assign header_take  = take & wr_first;
  assign header_half  = write_half;

  // load the half that is written next
  // The write data register follows the registered pending count alone, never the read
  // requests, because a select that waits for the decoder's request lies at the end of the
  // block's longest path and drives 128 loads. The low half loads whenever wr_ready is high,
  // since the holding register is empty then, and stays while it waits behind reads; the high
  // half loads in every cycle in which it is the one pending.
  assign data_load = (pending == 2'd1) | ((pending == 2'd0) & wr_ready);
  assign load_word = (pending == 2'd1) ? hold_word : wr_data[127:0];

  // write in the cycles the reads leave
  always_comb begin
    write_now     = 1'b0;
    write_address = hold_address;
    pending_next  = pending;
    if (cancel) begin
      pending_next = 2'd0;
    end else if (take) begin
      write_address = beat_address;
      if (read_now) begin
        pending_next = 2'd2;
      end else begin
        write_now    = 1'b1;
        pending_next = 2'd1;
      end
    end else if (!read_now && pending == 2'd2) begin
      write_now    = 1'b1;
      pending_next = 2'd1;
    end else if (!read_now && pending == 2'd1) begin
      write_now     = 1'b1;
      write_address = hold_address | 8'd1;
      pending_next  = 2'd0;
    end
  end

  assign commit_now    = commit_pending & (pending == 2'd1) & ~read_now;
  assign write_waiting = (pending != 2'd0);

  // track the page halves
  always_comb begin
    writing_next    = writing;
    write_half_next = write_half;
    busy_next       = busy;
    if (release_valid) begin
      busy_next[release_half] = 1'b0;
    end
    if (cancel) begin
      writing_next          = 1'b0;
      busy_next[write_half] = 1'b0;
    end else if (take) begin
      if (wr_first) begin
        busy_next[write_half] = 1'b1;
      end
      writing_next = ~wr_last;
      if (wr_last) begin
        write_half_next = ~write_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 2'b00;
      committed      <= 2'b00;
      epoch          <= 2'b00;
      writing        <= 1'b0;
      write_half     <= 1'b0;
      beat_index     <= 6'd0;
      pending        <= 2'd0;
      commit_pending <= 1'b0;
      commit_half    <= 1'b0;
      wr_ready       <= 1'b0;
    end else begin
      busy       <= busy_next;
      writing    <= writing_next;
      write_half <= write_half_next;
      pending    <= pending_next;
      if (take) begin
        beat_index <= (wr_first ? 6'd0 : beat_index) + 6'd1;
      end
      if (take && wr_last) begin
        commit_pending <= 1'b1;
        commit_half    <= write_half;
      end else if (commit_now) begin
        commit_pending <= 1'b0;
      end
      if (commit_now) begin
        committed[commit_half] <= 1'b1;
        epoch[commit_half]     <= ~epoch[commit_half];
      end
      if (release_valid) begin
        committed[release_half] <= 1'b0;
      end
      wr_ready <= (pending_next == 2'd0) & ~(take & wr_last) & (writing_next | ~busy_next[write_half_next]);
    end
  end

  // A lane that writes its last pending word now is ready in the next cycle unless a read
  // takes its port
  assign wr_soon = (pending == 2'd1) & (writing | ~busy[write_half]);

  // clock the holding register only while the lane can take a beat
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (wr_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= wr_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_address <= beat_address;
    end
  end


  lane_ram u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (read_now),
    .write      (write_now),
    .address    (read_now ? read_address : write_address),
    .data_load  (data_load),
    .write_data (load_word),
    .read_data  (read_data)
  );

  // align the read tags with the macro output
  logic [1:0] source_issue;
  logic [7:0] tag_issue;
  logic [1:0] source_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_issue <= 2'b00;
      source_out   <= 2'b00;
    end else begin
      source_issue <= {chunk_grant, value_request};
      source_out   <= source_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      tag_issue <= value_request ? value_tag : chunk_tag;
    end
    return_tag <= tag_issue;
  end

  assign empty = (busy == 2'b00) & ~writing & (pending == 2'd0) & ~commit_pending &
                 (source_issue == 2'b00) & (source_out == 2'b00);

  assign value_issue  = source_issue[0];
  assign issue_tag    = tag_issue;
  assign value_return = source_out[0];
  assign chunk_return = source_out[1];

endmodule
