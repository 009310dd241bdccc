// Lane value decoder

module hybrid_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   cfg_width_m1,
  input  logic         cfg_encoding,
  input  logic         cfg_nullable,

  output logic [1:0]   page,
  input  logic         page_ready,
  input  logic [15:0]  rows,
  input  logic [6:0]   value_base,
  input  logic [6:0]   value_words,
  input  logic         next_ready,
  input  logic [6:0]   next_base,
  input  logic         flush,

  output logic         value_request,
  output logic [7:0]   value_address,
  output logic [7:0]   value_tag,
  input  logic         value_return,
  input  logic [7:0]   return_tag,
  input  logic [127:0] read_data,

  output logic         out_valid,
  output logic [31:0]  out_value,
  input  logic         out_pop,
  output logic         idle
);

  logic        hybrid;
  logic [5:0]  width;
  logic [31:0] value_mask;

  assign hybrid = cfg_encoding;
  assign width  = {1'b0, cfg_width_m1} + 6'd1;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      value_mask[i] = (5'(i) <= cfg_width_m1);
    end
  end

  logic        active;
  logic [15:0] produced;

  // hold two window words, the slot chosen by word parity
  logic [127:0]      slot_data_0;
  logic [127:0]      slot_data_1;
  logic [1:0][6:0]   slot_word;
  logic [1:0]        slot_requested;
  logic [1:0]        slot_loaded;
  logic [13:0]       bit_pos;
  logic [6:0]        base_word;
  logic [6:0]        next_word;
  logic              low_slot;
  logic              low_ok;
  logic              high_ok;
  logic              straddle;
  logic              data_ok;
  logic [255:0]      window;
  logic [31:0]       extracted;

  assign base_word = bit_pos[13:7];
  assign next_word = base_word + 7'd1;
  assign low_slot  = bit_pos[7];
  assign low_ok    = slot_loaded[low_slot] & (slot_word[low_slot] == base_word);
  assign high_ok   = slot_loaded[~low_slot] & (slot_word[~low_slot] == next_word);
  assign straddle  = ({1'b0, bit_pos[6:0]} + {3'd0, cfg_width_m1}) >= 8'd128;
  assign data_ok   = low_ok & (~straddle | high_ok);
  assign window    = {slot_data_1, slot_data_0};

  // select the value by shifting the window and its wrapped first bits
  logic [286:0] value_wide;
  logic [158:0] value_shift7;
  logic [94:0]  value_shift6;
  logic [62:0]  value_shift5;
  logic [46:0]  value_shift4;
  logic [38:0]  value_shift3;
  logic [34:0]  value_shift2;
  logic [32:0]  value_shift1;
  logic [31:0]  value_shift0;

  assign value_wide   = {window[30:0], window};
  assign value_shift7 = bit_pos[7] ? value_wide[128 +: 159] : value_wide[0 +: 159];
  assign value_shift6 = bit_pos[6] ? value_shift7[64 +: 95] : value_shift7[0 +: 95];
  assign value_shift5 = bit_pos[5] ? value_shift6[32 +: 63] : value_shift6[0 +: 63];
  assign value_shift4 = bit_pos[4] ? value_shift5[16 +: 47] : value_shift5[0 +: 47];
  assign value_shift3 = bit_pos[3] ? value_shift4[8 +: 39] : value_shift4[0 +: 39];
  assign value_shift2 = bit_pos[2] ? value_shift3[4 +: 35] : value_shift3[0 +: 35];
  assign value_shift1 = bit_pos[1] ? value_shift2[2 +: 33] : value_shift2[0 +: 33];
  assign value_shift0 = bit_pos[0] ? value_shift1[1 +: 32] : value_shift1[0 +: 32];
  assign extracted    = value_shift0 & value_mask;

  // clock each window word only when its read returns
  logic slot_clk_0;
  logic slot_clk_1;

  clock_gate u_slot_gate_0 (
    .clk         (clk),
    .enable      ((accept & ~return_tag[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk_0)
  );

  clock_gate u_slot_gate_1 (
    .clk         (clk),
    .enable      ((accept & return_tag[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk_1)
  );

  always_ff @(posedge slot_clk_0) begin
    slot_data_0 <= read_data;
  end

  always_ff @(posedge slot_clk_1) begin
    slot_data_1 <= read_data;
  end

  // track the current run, the next run and the header pointer
  logic        cur_packed;
  logic [16:0] cur_left;
  logic        cur_has;
  logic        cur_last;
  logic        next_valid;
  logic        next_packed;
  logic [16:0] next_count;
  logic        next_nonzero;
  logic        next_one;
  logic [10:0] next_pos;
  logic [10:0] head_pos;
  logic        head_ready;
  logic [10:0] groups_left;

  // select the header bytes at the header pointer
  logic [23:0] head_bytes;
  logic [6:0]  head_word;
  logic [3:0]  head_byte;
  logic        head_ok_first;
  logic        head_ok_next;
  logic        head_in_first;
  logic        head_in_next;
  logic [2:0]  head_avail;
  logic        head_complete;
  logic [1:0]  head_length;
  logic [20:0] head_value;
  logic [19:0] head_count;
  logic [10:0] head_data_pos;

  logic [271:0] head_wide;
  logic [143:0] head_shift4;
  logic [79:0]  head_shift3;
  logic [47:0]  head_shift2;
  logic [31:0]  head_shift1;

  assign head_wide   = {window[15:0], window};
  assign head_shift4 = head_pos[4] ? head_wide[128 +: 144] : head_wide[0 +: 144];
  assign head_shift3 = head_pos[3] ? head_shift4[64 +: 80] : head_shift4[0 +: 80];
  assign head_shift2 = head_pos[2] ? head_shift3[32 +: 48] : head_shift3[0 +: 48];
  assign head_shift1 = head_pos[1] ? head_shift2[16 +: 32] : head_shift2[0 +: 32];
  assign head_bytes  = head_pos[0] ? head_shift1[8 +: 24] : head_shift1[0 +: 24];

  logic unused_continuation;
  assign unused_continuation = head_bytes[23];

  assign head_word     = head_pos[10:4];
  assign head_byte     = head_pos[3:0];
  // parse only header bytes inside the value stream
  // The words past the stream may never have been written, and a header read there would
  // steer the run state from unknown data.
  assign head_in_first = head_word < value_words;
  assign head_in_next  = {1'b0, head_word} + 8'd1 < {1'b0, value_words};
  assign head_ok_first = ((head_word == base_word & low_ok) | (head_word == next_word & high_ok)) & head_in_first;
  assign head_ok_next  = (head_word + 7'd1 == next_word & high_ok) & head_in_next;
  assign head_avail[0] = head_ok_first;
  assign head_avail[1] = (head_byte <= 4'd14) ? head_ok_first : head_ok_next;
  assign head_avail[2] = (head_byte <= 4'd13) ? head_ok_first : head_ok_next;
  assign head_complete = head_avail[0] & (~head_bytes[7] | (head_avail[1] & (~head_bytes[15] | head_avail[2])));

  always_comb begin
    if (!head_bytes[7]) begin
      head_length = 2'd1;
      head_value  = {14'd0, head_bytes[6:0]};
    end else if (!head_bytes[15]) begin
      head_length = 2'd2;
      head_value  = {7'd0, head_bytes[14:8], head_bytes[6:0]};
    end else begin
      head_length = 2'd3;
      head_value  = {head_bytes[22:16], head_bytes[14:8], head_bytes[6:0]};
    end
  end

  assign head_count    = head_value[20:1];

  // add to the header pointer before the header length is known
  logic [2:0]  value_bytes;
  logic [10:0] head_plus [1:3];
  logic [10:0] head_skip [1:3];
  logic [10:0] head_next_pos;

  assign value_bytes = {1'b0, cfg_width_m1[4:3]} + 3'd1;

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      head_plus[k] = head_pos + 11'(k);
      head_skip[k] = head_pos + 11'(k) + {8'd0, value_bytes};
    end
  end

  assign head_data_pos = head_plus[head_length];
  assign head_next_pos = head_skip[head_length];

  // queue the values
  logic [1:0][31:0] queue;
  logic [1:0]       queue_count;
  logic             queue_write;
  logic             queue_read;

  // decide the cycle's work
  logic more;
  logic last_value;
  logic emit;
  logic page_done;
  logic activate;
  logic start;
  logic start_half;
  logic parse;
  logic promote;

  // A nullable page ends when the null expander has walked its rows, and the values decoded
  // past its dense count are dropped from the queue then. Other pages end at their row count.
  assign more       = cfg_nullable | (produced < rows);
  assign last_value = produced + 16'd1 == rows;
  assign emit       = active & cur_has & more & data_ok & ~queue_count[1];
  assign page_done  = cfg_nullable ? flush : active & ((produced == rows) | (emit & last_value));
  assign activate   = ~active & page_ready;
  assign start      = (activate & ~page_done) | (page_done & next_ready);
  assign start_half = page[0] ^ page_done;
  assign parse      = active & hybrid & head_ready & ~next_valid & head_complete;
  assign promote    = active & hybrid & next_valid & ((emit & cur_last) | (~cur_has & ~emit));

  // fetch the window words
  logic need_low;
  logic need_high;
  logic [6:0] fetch_word;

  assign need_low   = ~slot_requested[low_slot] | (slot_word[low_slot] != base_word);
  assign need_high  = ~slot_requested[~low_slot] | (slot_word[~low_slot] != next_word);
  assign fetch_word = (start | need_low) ? (start ? 7'd0 : base_word) : next_word;

  // fetch the first word of the next page in the cycle of the last value
  assign value_request = start | (active & ~page_done & (need_low | need_high));
  assign value_address = start ? {start_half, page_done ? next_base : value_base} :
                                 {page[0], value_base + fetch_word};
  assign value_tag     = {start ? start_half : page[0], fetch_word};

  logic accept;
  assign accept = value_return & active & (return_tag[7] == page[0]) &
                  slot_requested[return_tag[0]] & (slot_word[return_tag[0]] == return_tag[6:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      page           <= 2'd0;
      slot_requested <= 2'b00;
      slot_loaded    <= 2'b00;
      cur_has        <= 1'b0;
      next_valid     <= 1'b0;
      head_ready     <= 1'b1;
    end else if (start) begin
      active         <= 1'b1;
      page           <= page + {1'b0, page_done};
      slot_requested <= 2'b01;
      slot_loaded    <= 2'b00;
      cur_has        <= ~hybrid;
      next_valid     <= 1'b0;
      head_ready     <= 1'b1;
    end else if (page_done) begin
      active <= 1'b0;
      page   <= page + 2'd1;
    end else begin
      // update the window slots
      if (accept) begin
        slot_loaded[return_tag[0]] <= 1'b1;
      end
      if (value_request) begin
        slot_requested[fetch_word[0]] <= 1'b1;
        slot_loaded[fetch_word[0]]    <= 1'b0;
      end

      // end and promote runs
      if (emit && hybrid && cur_last) begin
        cur_has <= 1'b0;
      end
      if (promote) begin
        cur_has    <= next_nonzero;
        next_valid <= 1'b0;
      end

      // parse headers
      // A bit-packed run moves the header pointer by one group a cycle, which always ends
      // before the run's eight values a group are out.
      if (parse) begin
        next_valid <= 1'b1;
        if (head_value[0] && head_count != 20'd0) begin
          head_ready <= 1'b0;
        end
      end else if (!head_ready && groups_left == 11'd1) begin
        head_ready <= 1'b1;
      end
    end
  end

  // update the pointers and counts
  always_ff @(posedge clk) begin
    if (start) begin
      bit_pos    <= 14'd0;
      produced   <= 16'd0;
      head_pos   <= 11'd0;
      cur_packed <= 1'b1;
      slot_word[0] <= 7'd0;
    end else begin
      if (value_request) begin
        slot_word[fetch_word[0]] <= fetch_word;
      end

      if (emit) begin
        produced <= produced + 16'd1;
        if (cur_packed) begin
          bit_pos <= bit_pos + {8'd0, width};
        end
        cur_left <= cur_left - 17'd1;
        cur_last <= (cur_left == 17'd2);
      end else if (hybrid && !cur_has && head_ready) begin
        bit_pos <= {head_pos, 3'b000};
      end
      if (promote) begin
        cur_packed <= next_packed;
        cur_left   <= next_count;
        cur_last   <= next_one;
        bit_pos    <= {next_pos, 3'b000};
      end

      if (parse) begin
        next_packed <= head_value[0];
        next_pos    <= head_data_pos;
        if (head_value[0]) begin
          next_count   <= (head_count[19:14] != 6'd0) ? 17'h1ffff : {head_count[13:0], 3'b000};
          next_nonzero <= (head_count != 20'd0);
          next_one     <= 1'b0;
          head_pos     <= head_data_pos;
          groups_left  <= (head_count[19:11] != 9'd0) ? 11'h7ff : head_count[10:0];
        end else begin
          next_count   <= (head_count[19:17] != 3'd0) ? 17'h1ffff : head_count[16:0];
          next_nonzero <= (head_count != 20'd0);
          next_one     <= (head_count == 20'd1);
          head_pos     <= head_next_pos;
        end
      end
      if (!parse && !head_ready) begin
        head_pos    <= head_pos + {5'd0, width};
        groups_left <= groups_left - 11'd1;
      end
    end
  end

  // move the queue pointers
  logic queue_head;
  logic queue_tail;

  assign queue_write = emit & ~(cfg_nullable & flush);
  assign queue_read  = out_pop & out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (cfg_nullable && flush) begin
        queue_count <= 2'd0;
        queue_head  <= queue_tail;
      end else begin
        queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};
        if (queue_read) begin
          queue_head <= ~queue_head;
        end
      end
      if (queue_write) begin
        queue_tail <= ~queue_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[queue_tail] <= extracted;
    end
  end

  assign out_valid = (queue_count != 2'd0);
  assign out_value = queue[queue_head];
  assign idle      = ~active & (queue_count == 2'd0);

endmodule
