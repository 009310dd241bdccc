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
  input  logic [15:0]  next_rows,
  input  logic [6:0]   next_base,
  input  logic [6:0]   next_words,

  input  logic         count_valid,
  input  logic         count_half,
  input  logic         count_last,
  input  logic [4:0]   count_bits,
  input  logic         count_any,
  input  logic         release_valid,
  input  logic         release_half,

  output logic         value_request,
  output logic [7:0]   value_address,
  output logic [7:0]   value_tag,
  input  logic         value_issue,
  input  logic [7:0]   issue_tag,
  input  logic         value_return,
  input  logic [7:0]   return_tag,
  input  logic [127:0] read_data,

  output logic         out_valid,
  output logic [31:0]  out_value,
  input  logic         out_pop,
  input  logic         walk_valid,
  input  logic [2:0]   walk_bits,
  input  logic [1:0]   walk_next,
  input  logic         walk_queued,
  input  logic [3:0]   walk_row,
  input  logic         walk_last,
  output logic         idle
);

  logic        hybrid;
  logic [5:0]  width;
  logic [31:0] value_mask;
  logic [2:0]  value_bytes;

  assign hybrid      = cfg_encoding;
  assign width       = {1'b0, cfg_width_m1} + 6'd1;
  assign value_bytes = {1'b0, cfg_width_m1[4:3]} + 3'd1;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      value_mask[i] = (5'(i) <= cfg_width_m1);
    end
  end

  // decode a run header of up to three LEB128 bytes
  function automatic logic [22:0] leb_header(input logic [22:0] bytes);
    if (!bytes[7]) begin
      leb_header = {2'd1, 14'd0, bytes[6:0]};
    end else if (!bytes[15]) begin
      leb_header = {2'd2, 7'd0, bytes[14:8], bytes[6:0]};
    end else begin
      leb_header = {2'd3, bytes[22:16], bytes[14:8], bytes[6:0]};
    end
  endfunction

  // count the values of a run, saturated to the run counter
  function automatic logic [16:0] run_values(input logic [20:0] header);
    if (header[0]) begin
      run_values = (header[20:15] != 6'd0) ? 17'h1ffff : {header[14:1], 3'b000};
    end else begin
      run_values = (header[20:18] != 3'd0) ? 17'h1ffff : header[17:1];
    end
  endfunction

  function automatic logic [10:0] run_groups(input logic [19:0] count);
    run_groups = (count[19:11] != 9'd0) ? 11'h7ff : count[10:0];
  endfunction

  logic        active;
  logic [15:0] rows_left;
  logic        fresh;
  logic        origin;
  logic        origin_next;
  logic        ahead_tried;
  logic        ahead_sent;
  logic        held;
  logic        fresh_take;
  logic        ahead_wait;
  logic        ahead_due;
  logic        far_soon;
  logic        far_take;

  // hold two window words, the slot chosen by word parity
  logic [127:0]      slot_data_0;
  logic [127:0]      slot_data_1;
  logic [1:0][6:0]   slot_word;
  logic [1:0]        slot_loaded;
  logic [13:0]       bit_pos;
  logic [6:0]        base_word;
  logic [6:0]        next_word;
  logic [6:0]        far_word;
  logic              low_slot;
  logic              low_ok;
  logic              high_ok;
  logic              straddle;
  logic              data_ok;
  logic [255:0]      window;
  logic [31:0]       extracted;

  assign base_word = bit_pos[13:7];
  assign next_word = base_word + 7'd1;
  assign far_word  = base_word + 7'd2;
  assign low_slot  = bit_pos[7];
  assign low_ok    = slot_loaded[low_slot] & (slot_word[low_slot] == base_word);
  assign high_ok   = slot_loaded[~low_slot] & (slot_word[~low_slot] == next_word);
  assign straddle  = bit_pos[6:0] > {2'b11, ~cfg_width_m1};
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
  logic [23:0] head_known;
  logic [6:0]  head_word;
  logic [3:0]  head_byte;
  logic        head_ok_first;
  logic        head_ok_next;
  logic        head_in_first;
  logic        head_in_next;
  logic [2:0]  head_inside;
  logic [2:0]  head_avail;
  logic        head_complete;
  logic [22:0] head_field;
  logic [1:0]  head_length;
  logic [20:0] head_value;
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
  assign unused_continuation = head_known[23];

  assign head_word = head_pos[10:4];
  assign head_byte = head_pos[3:0];

  // read header bytes only inside the value stream
  // The words past the stream may never have been written, so their bytes read as zero, and a
  // header that would start there becomes one run to the page end, so that a stream too short
  // for its rows still ends the page. No well-formed page reaches that run.
  logic [7:0] stream_end;
  logic [7:0] stream_last;

  assign stream_end     = {1'b0, value_words} + {7'd0, origin};
  assign stream_last    = stream_end - 8'd1;
  assign head_in_first  = {1'b0, head_word} < stream_end;
  assign head_in_next   = (stream_end != 8'd0) & ({1'b0, head_word} < stream_last);
  assign head_inside[0] = head_in_first;
  assign head_inside[1] = (head_byte <= 4'd14) ? head_in_first : head_in_next;
  assign head_inside[2] = (head_byte <= 4'd13) ? head_in_first : head_in_next;
  assign head_known     = head_bytes & {{8{head_inside[2]}}, {8{head_inside[1]}}, {8{head_inside[0]}}};

  assign head_ok_first = (head_word == base_word & low_ok) | (head_word == next_word & high_ok);
  assign head_ok_next  = (head_word + 7'd1 == next_word & high_ok);
  assign head_avail[0] = head_ok_first;
  assign head_avail[1] = ~head_inside[1] | ((head_byte <= 4'd14) ? head_ok_first : head_ok_next);
  assign head_avail[2] = ~head_inside[2] | ((head_byte <= 4'd13) ? head_ok_first : head_ok_next);
  assign head_complete = ~head_in_first |
                         (head_avail[0] & (~head_known[7] | (head_avail[1] & (~head_known[15] | head_avail[2]))));

  assign head_field  = head_in_first ? leb_header(head_known[22:0]) : {2'd0, 21'h1ffffe};
  assign head_length = head_field[22:21];
  assign head_value  = head_field[20:0];

  // add to the header pointer before the header length is known
  logic [10:0] head_plus [0:3];
  logic [10:0] head_skip [0:3];
  logic [10:0] head_next_pos;

  always_comb begin
    for (int k = 0; k <= 3; k++) begin
      head_plus[k] = head_pos + 11'(k);
      head_skip[k] = head_pos + 11'(k) + {8'd0, value_bytes};
    end
  end

  assign head_data_pos = head_plus[head_length];
  assign head_next_pos = head_skip[head_length];

  // decode the first header of a page straight from the macro
  // Word 0 of a hybrid page starts with a header, so its first run loads from the returning word,
  // or from the slot that holds it, and the page's first value follows the previous page's last.
  logic        first_in;
  logic [22:0] first_field;
  logic [1:0]  first_length;
  logic [20:0] first_value;
  logic        first_nonzero;
  logic [3:0]  first_head_pos;

  assign first_field    = ~first_in ? {2'd0, 21'h1ffffe} :
                          ~held ? leb_header(read_data[22:0]) :
                          origin_next ? leb_header(slot_data_1[22:0]) : leb_header(slot_data_0[22:0]);
  assign first_length   = first_field[22:21];
  assign first_value    = first_field[20:0];
  assign first_nonzero  = first_value[20:1] != 20'd0;
  assign first_head_pos = first_value[0] ? {2'd0, first_length} : {2'd0, first_length} + {1'b0, value_bytes};

  // count the dense values of a nullable page from its bitmap chunks
  // Each half counts the set bits of the chunks read for its page, less the values decoded,
  // so the decoder stops at the page's last dense value.
  logic [1:0][5:0] avail;
  logic [1:0]      counted;
  logic [5:0]      avail_now;
  logic            counted_now;
  logic            count_here;

  assign avail_now   = avail[page[0]];
  assign counted_now = counted[page[0]];
  assign count_here  = count_valid & (count_half == page[0]) & count_any;

  // queue the values
  logic [1:0][31:0] queue;
  logic [1:0]       queue_count;
  logic             queue_write;
  logic             queue_read;

  // decide the cycle's work
  logic more;
  logic last_value;
  logic ended;
  logic near_end;
  logic emit;
  logic page_done;
  logic activate;
  logic start;
  logic parse;
  logic promote;

  assign more       = cfg_nullable ? (avail_now != 6'd0) | count_here : (rows_left != 16'd0);
  assign last_value = cfg_nullable ? counted_now & (avail_now == 6'd1) : (rows_left == 16'd1);
  assign ended      = cfg_nullable ? counted_now & (avail_now == 6'd0) : (rows_left == 16'd0);
  assign near_end   = cfg_nullable ? counted_now & (avail_now <= 6'd3) : (rows_left <= 16'd3);
  assign emit       = active & cur_has & more & data_ok & ~queue_count[1];
  assign page_done  = active & (ended | (emit & last_value));
  assign activate   = ~active & page_ready;
  assign start      = activate | (page_done & next_ready);
  assign parse      = active & hybrid & ~fresh & head_ready & ~next_valid & head_complete;
  assign promote    = active & hybrid & next_valid & ((emit & cur_last) | (~cur_has & ~emit));

  // find whether the page's last values lie in the low word alone
  // The flag is registered from the state that the cycle leaves, so it holds in the cycle that
  // it describes and stays set to the page end.
  logic [7:0] width_three;

  assign width_three = {2'd0, width} + {1'b0, width, 1'b0};

  function automatic logic [7:0] rest_bits(input logic [2:0] rest, input logic packed_run,
                                           input logic [5:0] value_width, input logic [7:0] three);
    if (!packed_run || rest <= 3'd1) begin
      rest_bits = {2'd0, value_width};
    end else if (rest == 3'd2) begin
      rest_bits = {1'b0, value_width, 1'b0};
    end else if (rest == 3'd3) begin
      rest_bits = three;
    end else begin
      rest_bits = {value_width, 2'b00};
    end
  endfunction

  function automatic logic fits_low(input logic [6:0] pos, input logic [15:0] left, input logic packed_run,
                                    input logic has_run, input logic [16:0] run_left, input logic hybrid_page,
                                    input logic [5:0] value_width, input logic [7:0] three);
    fits_low = (left <= 16'd4) & (~hybrid_page | (has_run & ({14'd0, left[2:0]} <= run_left))) &
               ({1'b0, pos} + rest_bits(left[2:0], packed_run, value_width, three) <= 8'd128);
  endfunction

  logic confined;
  logic confined_next;

  // find the parity of the word that holds the page's last value
  logic [7:0] rows_end;
  logic [7:0] avail_end;
  logic       end_parity;
  logic       end_parity_next;
  logic       unused_end;

  assign unused_end = ^{rows_end[6:0], avail_end[6:0]};

  assign rows_end  = bit_pos[7:0] + rest_bits(rows_left[2:0], cur_packed, width, width_three) - 8'd1;
  assign avail_end = bit_pos[7:0] + rest_bits(avail_now[2:0], cur_packed, width, width_three) - 8'd1;

  assign end_parity_next = active & (cfg_nullable ? avail_end[7] : rows_end[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confined   <= 1'b0;
      end_parity <= 1'b0;
    end else begin
      confined   <= active & ~start & ~fresh_take & confined_next;
      end_parity <= end_parity_next;
    end
  end

  // find the words in flight from the issue and return registers
  logic flight_low;
  logic flight_high;
  logic flight_far;

  assign flight_low  = (value_issue & (issue_tag == {page[0], base_word})) |
                       (value_return & (return_tag == {page[0], base_word}));
  assign flight_high = (value_issue & (issue_tag == {page[0], next_word})) |
                       (value_return & (return_tag == {page[0], next_word}));
  assign flight_far  = (value_issue & (issue_tag == {page[0], far_word})) |
                       (value_return & (return_tag == {page[0], far_word}));

  // number the next page's words from the slot its first word can take
  // A page's word 0 sits at window word 0 or 1, chosen by the early read of the next page as the
  // slot opposite the word of the page's last value, so the word can be held there before the
  // end. The new page takes its origin from a register: the first early read of a plain page
  // never leaves in the cycle of the last value, and a timed read of a nullable page that does
  // carries the origin that origin_next already holds.
  logic origin_pick;
  logic ahead_issue;
  logic origin_new;

  assign origin_pick = ahead_tried ? origin_next : ~end_parity;
  assign origin_new  = ahead_tried & origin_next;

  // hold the next page's first word once the page's last values no longer need its slot
  // The word can return before the last value when the value queue stalls the decoder, and
  // holding it keeps the next page's first value one cycle behind the last one.
  logic ahead_back;
  logic crossing;
  logic hold_take;
  logic hold_move;
  logic hold_load;

  assign ahead_back = value_return & (return_tag == {~page[0], 6'd0, origin_next});
  assign crossing   = bit_pos[6:0] >= {2'b11, ~cfg_width_m1};
  assign hold_take  = ahead_back & active & next_ready & confined & (low_slot != origin_next) & ~held;
  assign hold_move  = ahead_back & active & next_ready & near_end & ~held & cur_packed & crossing &
                      (low_slot == origin_next) & (~hybrid | (cur_has & ~cur_last)) & emit;
  assign hold_load  = hold_take | hold_move;

  // fetch the window words, the word after them once the window is about to move, and the next
  // page's first two words in the cycles before the last value
  logic       early_select;
  logic       need_low;
  logic       need_high;
  logic       moving;
  logic       need_far;
  logic       ahead_again;
  logic       ahead_first;
  logic       ahead_second;
  logic       fetch_next;
  logic [6:0] fetch_word;
  logic [6:0] fetch_offset;
  logic [6:0] page_base;

  assign moving   = (cur_has & next_valid & cur_last & (next_pos[10:4] == next_word)) |
                    (~cur_has & next_valid & (next_pos[10:4] == next_word)) |
                    (cur_has & cur_packed & ~(cur_last & next_valid) & crossing);

  assign need_low     = active & ~low_ok & ~flight_low;
  assign need_high    = active & ~high_ok & ~flight_high & ~confined;
  assign need_far     = active & moving & ~near_end & ~flight_far & ~queue_count[1];
  assign ahead_again  = ~queue_count[1] & (~ahead_sent | (ahead_back & ~hold_take));
  assign ahead_first  = active & next_ready & near_end &
                        (ahead_tried ? ahead_again : ~last_value & ~ended);
  assign ahead_second = active & next_ready & value_issue & (issue_tag == {~page[0], 6'd0, origin_next});
  assign ahead_issue  = ahead_first & ~need_low & ~need_high & ~early_select;
  assign page_base    = value_base - {6'd0, origin};

  always_comb begin
    fetch_next   = 1'b0;
    fetch_word   = far_word;
    fetch_offset = page_base + far_word;
    if (activate) begin
      fetch_word   = 7'd0;
      fetch_offset = value_base;
    end else if (need_low) begin
      fetch_word   = base_word;
      fetch_offset = page_base + base_word;
    end else if (need_high) begin
      fetch_word   = next_word;
      fetch_offset = page_base + next_word;
    end else if (ahead_first) begin
      fetch_next   = 1'b1;
      fetch_word   = {6'd0, origin_pick};
      fetch_offset = next_base;
    end else if (ahead_second) begin
      fetch_next   = 1'b1;
      fetch_word   = {6'd0, origin_next} + 7'd1;
      fetch_offset = next_base + 7'd1;
    end
  end

  // issue the reads timed a cycle ahead
  // These reads are decided in registers a cycle early and only override the requests above at
  // the port, because the request path into the lane SRAM has almost no slack. The timed first
  // read of a nullable page goes ahead of every other request. The early far word takes the
  // far-word address above, so it goes only when nothing else asks for the port.
  logic       early_request;
  logic [7:0] early_address;
  logic [7:0] early_tag;

  assign early_select  = ahead_due;
  assign early_request = ahead_due | (far_soon & ~queue_count[1]);
  assign early_address = {~page[0], next_base};
  assign early_tag     = {~page[0], 6'd0, origin_next};

  assign value_request = (activate | need_low | need_high | ahead_first | ahead_second | need_far) | early_request;
  assign value_address = early_select ? early_address : {page[0] ^ fetch_next, fetch_offset};
  assign value_tag     = early_select ? early_tag : {page[0] ^ fetch_next, fetch_word};

  // take a returning word into its slot while the window wants it
  logic accept;
  logic accept_now;
  logic accept_start;
  logic take_now;
  logic take_start;
  logic start_take;

  assign accept_now   = active & (return_tag[7] == page[0]) & ~(held & (return_tag[0] == origin_next)) &
                        ((return_tag[6:0] == base_word) | (return_tag[6:0] == next_word) | far_take);
  assign accept_start = active & next_ready & (return_tag[7] != page[0]) & (return_tag[6:2] == 5'd0) &
                        ((return_tag[1:0] == {1'b0, origin_new}) | (return_tag[1:0] == {1'b0, origin_new} + 2'd1));
  assign take_now     = value_return & accept_now;
  assign take_start   = value_return & accept_start;
  assign accept       = page_done ? take_start : take_now;
  assign start_take   = hybrid & (held | (take_start & (return_tag[1:0] == {1'b0, origin_new})));
  assign fresh_take   = hybrid & fresh & take_now & (return_tag[6:0] == {6'd0, origin});
  assign first_in     = (held | (return_tag[7] != page[0])) ? (next_words != 7'd0) : (value_words != 7'd0);

  // clock each window word only when its read is taken
  logic slot_clk_0;
  logic slot_clk_1;

  clock_gate u_slot_gate_0 (
    .clk         (clk),
    .enable      (((accept | hold_load) & ~return_tag[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk_0)
  );

  clock_gate u_slot_gate_1 (
    .clk         (clk),
    .enable      (((accept | hold_load) & return_tag[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk_1)
  );

  always_ff @(posedge slot_clk_0) begin
    slot_data_0 <= read_data;
  end

  always_ff @(posedge slot_clk_1) begin
    slot_data_1 <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      page        <= 2'd0;
      slot_loaded <= 2'b00;
      cur_has     <= 1'b0;
      next_valid  <= 1'b0;
      head_ready  <= 1'b1;
      fresh       <= 1'b0;
      origin      <= 1'b0;
      origin_next <= 1'b0;
      ahead_tried <= 1'b0;
      ahead_sent  <= 1'b0;
      ahead_wait  <= 1'b0;
      held        <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      page        <= page + {1'b0, page_done};
      slot_loaded <= {(held & origin_next) | (take_start & return_tag[0]),
                      (held & ~origin_next) | (take_start & ~return_tag[0])};
      cur_has     <= ~hybrid | (start_take & first_nonzero);
      next_valid  <= 1'b0;
      head_ready  <= ~start_take | ~first_value[0] | ~first_nonzero;
      fresh       <= hybrid & ~start_take;
      origin      <= origin_new;
      // A nullable page waits for its timed read. Marking the first try as sent holds off the
      // early read by value count until then.
      ahead_tried <= cfg_nullable;
      ahead_sent  <= cfg_nullable;
      ahead_wait  <= cfg_nullable;
      held        <= 1'b0;
    end else if (page_done) begin
      active      <= 1'b0;
      page        <= page + 2'd1;
      ahead_tried <= 1'b0;
      ahead_sent  <= 1'b0;
      ahead_wait  <= 1'b0;
      held        <= 1'b0;
    end else begin
      // update the window slots
      if (accept) begin
        slot_loaded[return_tag[0]] <= 1'b1;
      end

      // read the next page early and hold its first word
      // Until the timed read leaves, origin_next follows the slot opposite the page's last value,
      // so that the read takes its tag from a register. A timed read that leaves with the last
      // value reads the next page's first word at the origin that the page starts with.
      if (ahead_due) begin
        ahead_tried <= 1'b1;
        ahead_sent  <= 1'b1;
        ahead_wait  <= 1'b0;
      end else if (ahead_wait) begin
        origin_next <= ~end_parity_next;
      end else if (ahead_issue) begin
        ahead_tried <= 1'b1;
        ahead_sent  <= 1'b1;
        origin_next <= origin_pick;
      end else if (ahead_back && !hold_load) begin
        ahead_sent <= 1'b0;
      end
      if (hold_load) begin
        held                     <= 1'b1;
        slot_loaded[origin_next] <= 1'b0;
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
        if (head_value[0] && head_value[20:1] != 20'd0) begin
          head_ready <= 1'b0;
        end
      end else if (!head_ready && groups_left == 11'd1) begin
        head_ready <= 1'b1;
      end

      // load the first run of the page
      if (fresh_take) begin
        cur_has    <= first_nonzero;
        next_valid <= 1'b0;
        head_ready <= ~first_value[0] | ~first_nonzero;
        fresh      <= 1'b0;
      end
    end
  end

  // update the pointers and counts
  always_ff @(posedge clk) begin
    if (accept || hold_load) begin
      slot_word[return_tag[0]] <= return_tag[6:0];
    end

    if (start) begin
      rows_left   <= active ? next_rows : rows;
      bit_pos     <= {6'd0, origin_new, 2'd0, start_take ? first_length : 2'd0, 3'b000};
      head_pos    <= {6'd0, origin_new, start_take ? first_head_pos : 4'd0};
      cur_packed  <= ~hybrid | (start_take & first_value[0]);
      cur_left    <= run_values(first_value);
      cur_last    <= ~first_value[0] & (first_value[20:1] == 20'd1);
      groups_left <= run_groups(first_value[20:1]);
    end else begin
      if (emit) begin
        rows_left <= rows_left - 16'd1;
        if (cur_packed) begin
          bit_pos <= bit_pos + {8'd0, width};
        end
      end else if (hybrid && !cur_has && head_ready) begin
        bit_pos <= {head_pos, 3'b000};
      end
      if (emit && hybrid) begin
        cur_left <= cur_left - 17'd1;
        cur_last <= (cur_left == 17'd2);
      end
      if (promote) begin
        cur_packed <= next_packed;
        cur_left   <= next_count;
        cur_last   <= next_one;
        bit_pos    <= {next_pos, 3'b000};
      end

      if (parse) begin
        next_packed  <= head_value[0];
        next_pos     <= head_data_pos;
        next_count   <= run_values(head_value);
        next_nonzero <= (head_value[20:1] != 20'd0);
        next_one     <= ~head_value[0] & (head_value[20:1] == 20'd1);
        head_pos     <= head_value[0] ? head_data_pos : head_next_pos;
        groups_left  <= run_groups(head_value[20:1]);
      end
      if (!parse && !head_ready) begin
        head_pos    <= head_pos + {5'd0, width};
        groups_left <= groups_left - 11'd1;
      end

      if (fresh_take) begin
        bit_pos     <= {6'd0, origin, 2'd0, first_length, 3'b000};
        head_pos    <= {6'd0, origin, first_head_pos};
        cur_packed  <= first_value[0];
        cur_left    <= run_values(first_value);
        cur_last    <= ~first_value[0] & (first_value[20:1] == 20'd1);
        groups_left <= run_groups(first_value[20:1]);
      end
    end
  end

  // keep the dense counts by half
  logic [1:0][5:0] avail_sum;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      avail_sum[h] = avail[h] + ((count_valid && count_half == h[0]) ? {1'b0, count_bits} : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail   <= '0;
      counted <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        avail[h] <= (emit && cfg_nullable && page[0] == h[0]) ? avail_sum[h] - 6'd1 : avail_sum[h];
        if (count_valid && count_half == h[0] && count_last) begin
          counted[h] <= 1'b1;
        end
        if (release_valid && release_half == h[0]) begin
          counted[h] <= 1'b0;
        end
      end
    end
  end

  // move the queue pointers
  logic queue_head;
  logic queue_tail;

  assign queue_write = emit;
  assign queue_read  = out_pop & out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};
      if (queue_read) begin
        queue_head <= ~queue_head;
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

  // count the values that a chunk count adds to the page in this cycle
  logic       count_arrives;
  logic [5:0] count_add;
  logic       counted_next;

  assign count_arrives = count_valid & (count_half == page[0]);
  assign count_add     = count_arrives ? {1'b0, count_bits} : 6'd0;
  assign counted_next  = counted_now | (count_arrives & count_last);

  // predict the expander's pops in the next two cycles
  // The walk is taken to step each cycle, as it does at one row a cycle. A set row steps only
  // with a value, and a null row whenever its chunk is held. Rows of a chunk still in flight
  // count as null.
  logic [2:0] row_set;
  logic       walk_moves;
  logic       pop_next;
  logic       pop_after;
  logic [7:0] owed_target;
  logic       last_soon;

  assign row_set[0]   = walk_bits[0];
  assign row_set[1]   = ~walk_last & ((walk_row == 4'd15) ? walk_queued & walk_next[0] : walk_bits[1]);
  assign row_set[2]   = ~walk_last & ((walk_row == 4'd15) ? walk_queued & walk_next[1] :
                                      (walk_row == 4'd14) ? walk_queued & walk_next[0] : walk_bits[2]);
  assign walk_moves   = ~walk_bits[0] | queue_read;
  assign pop_next     = walk_valid & (walk_moves ? row_set[1] : row_set[0]);
  assign pop_after    = walk_valid & (walk_moves ? row_set[2] : row_set[1]);

  // find the page's last value leaving three cycles on
  // Three values are owed after the next cycle's pop and the pop after it takes one. The count
  // that arrives is compared last, since its adder tree is the slowest input.
  assign owed_target  = 8'd3 + {7'd0, pop_next} + {7'd0, queue_read} - {6'd0, queue_count} - {2'd0, avail_now};
  assign last_soon    = ({2'd0, count_add} == owed_target) & pop_after;

  // find whether the last values lie in the low word after this cycle
  // A cycle in which a count arrives for the page leaves the flag clear, which only allows a
  // read of the high word as before.
  logic [15:0] count_stay;
  logic [15:0] count_move;
  logic [6:0]  pos_move;
  logic        confined_stay;
  logic        confined_move;
  logic        promoted_stay;
  logic        promoted_move;

  assign count_stay        = cfg_nullable ? {10'd0, avail_now} : rows_left;
  assign count_move        = count_stay - 16'd1;
  assign pos_move          = cur_packed ? bit_pos[6:0] + {1'b0, width} : bit_pos[6:0];
  assign confined_stay     = fits_low(bit_pos[6:0], count_stay, cur_packed, cur_has, cur_left, hybrid, width, width_three);
  assign confined_move     = fits_low(pos_move, count_move, cur_packed, cur_has & ~(hybrid & cur_last), cur_left - 17'd1,
                                      hybrid, width, width_three);
  assign promoted_stay     = hybrid & next_valid & ~cur_has &
                             fits_low({next_pos[3:0], 3'b000}, count_stay, next_packed, next_nonzero, next_count, hybrid,
                                      width, width_three);
  assign promoted_move     = hybrid & next_valid & cur_last &
                             fits_low({next_pos[3:0], 3'b000}, count_move, next_packed, next_nonzero, next_count, hybrid,
                                      width, width_three);
  assign confined_next     = (~cfg_nullable | (counted_now & ~count_arrives)) &
                             ((emit & (promoted_move | (~(hybrid & next_valid & cur_last) & confined_move))) |
                              (~emit & (promoted_stay | (~(hybrid & next_valid & ~cur_has) & confined_stay))));

  // find the packed value before a word crossing
  logic [7:0] zone_start;
  logic [7:0] zone_end;
  logic [7:0] pos_after;
  logic [7:0] pos_promoted;
  logic       zone_after;
  logic       zone_promoted;
  logic [6:0] far_after;
  logic       far_flight;
  logic       near_next;
  logic       far_back;
  logic       pos_straddle;
  logic       pos_crossing;
  logic       more_next;

  assign zone_start    = 8'd128 - {1'b0, width, 1'b0};
  assign zone_end      = 8'd128 - {2'd0, width};
  assign pos_after     = {1'b0, bit_pos[6:0]} + {2'd0, width};
  assign pos_promoted  = {1'b0, next_pos[3:0], 3'b000};
  assign zone_after    = (pos_after >= zone_start) & (pos_after < zone_end);
  assign zone_promoted = (pos_promoted >= zone_start) & (pos_promoted < zone_end);
  assign far_after     = promote ? next_pos[10:4] + 7'd2 : far_word;
  assign far_flight    = value_issue & (issue_tag == {page[0], far_after});
  assign near_next     = cfg_nullable ? counted_now & ~count_arrives & (avail_now <= 6'd3 + {5'd0, emit}) :
                                        (rows_left <= 16'd3 + {15'd0, emit});

  // find a far word that returns as the window moves
  // The word may take the low slot only if the value that crosses is certain to leave in that
  // cycle: either it waits now behind a full queue that a pop frees, or the value before it
  // leaves now with the queue kept below two and its data in the window.
  assign far_back      = value_issue & (issue_tag == {page[0], far_word});
  assign pos_straddle  = pos_after[6:0] > {2'b11, ~cfg_width_m1};
  assign pos_crossing  = ~pos_after[7] & (pos_after[6:0] >= {2'b11, ~cfg_width_m1});
  assign more_next     = cfg_nullable ? (avail_now >= 6'd2) : (rows_left >= 16'd2);

  // register the timed reads and the far-word take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_due <= 1'b0;
      far_soon  <= 1'b0;
      far_take  <= 1'b0;
    end else begin
      ahead_due <= cfg_nullable & ahead_wait & ~ahead_due & active & ~page_done & next_ready &
                   counted_next & last_soon;
      far_soon  <= active & ~page_done & ~fresh_take & ~far_flight & ~near_next &
                   ((far_soon & queue_count[1]) |
                    (~far_soon & emit & cur_packed & (~hybrid | ~cur_last) & ~promote & zone_after &
                     ~(hybrid & (cur_left == 17'd2) & (next_valid | parse))) |
                    (~far_soon & promote & next_packed & next_nonzero & zone_promoted));
      far_take  <= active & ~page_done & ~hold_load & far_back & cur_has & cur_packed &
                   ((~emit & crossing & more & data_ok & queue_count[1] & queue_read) |
                    (emit & (~hybrid | ~cur_last) & ~promote & pos_crossing & more_next & low_ok &
                     (~pos_straddle | high_ok) & (~queue_count[0] | queue_read)));
    end
  end

  assign out_valid = (queue_count != 2'd0);
  assign out_value = queue[queue_head];
  assign idle      = ~active & (queue_count == 2'd0);

endmodule
