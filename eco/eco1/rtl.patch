--- a/rtl/hybrid_decoder.sv
+++ b/rtl/hybrid_decoder.sv
@@ -38,6 +38,13 @@
   output logic         out_valid,
   output logic [31:0]  out_value,
   input  logic         out_pop,
+  input  logic         header_return,
+  input  logic         walk_valid,
+  input  logic [2:0]   walk_bits,
+  input  logic [1:0]   walk_next,
+  input  logic         walk_queued,
+  input  logic [3:0]   walk_row,
+  input  logic         walk_last,
   output logic         idle
 );
 
@@ -88,6 +95,11 @@
   logic        ahead_tried;
   logic        ahead_sent;
   logic        held;
+  logic        fresh_take;
+  logic        ahead_wait;
+  logic        ahead_due;
+  logic        far_soon;
+  logic        far_take;
 
   // hold two window words, the slot chosen by word parity
   logic [127:0]      slot_data_0;
@@ -293,8 +305,8 @@
   assign promote    = active & hybrid & next_valid & ((emit & cur_last) | (~cur_has & ~emit));
 
   // find whether the page's last values lie in the low word alone
-  // The flag is registered from the last four values, so it holds for the last three in the
-  // next cycle and stays set to the page end.
+  // The flag is registered from the state that the cycle leaves, so it holds in the cycle that
+  // it describes and stays set to the page end.
   logic [7:0] width_three;
 
   assign width_three = {2'd0, width} + {1'b0, width, 1'b0};
@@ -312,26 +324,21 @@
     end
   endfunction
 
-  logic confined;
-  logic confined_now;
-  logic run_covers_rows;
-  logic run_covers_avail;
-  logic rows_confined;
-  logic avail_confined;
-
-  assign run_covers_rows  = ~hybrid | (cur_has & ({14'd0, rows_left[2:0]} <= cur_left));
-  assign run_covers_avail = ~hybrid | (cur_has & ({14'd0, avail_now[2:0]} <= cur_left));
-  assign rows_confined    = (rows_left <= 16'd4) & run_covers_rows &
-                            ({1'b0, bit_pos[6:0]} + rest_bits(rows_left[2:0], cur_packed, width, width_three) <= 8'd128);
-  assign avail_confined   = counted_now & (avail_now <= 6'd4) & run_covers_avail &
-                            ({1'b0, bit_pos[6:0]} + rest_bits(avail_now[2:0], cur_packed, width, width_three) <= 8'd128);
+  function automatic logic fits_low(input logic [6:0] pos, input logic [15:0] left, input logic packed_run,
+                                    input logic has_run, input logic [16:0] run_left, input logic hybrid_page,
+                                    input logic [5:0] value_width, input logic [7:0] three);
+    fits_low = (left <= 16'd4) & (~hybrid_page | (has_run & ({14'd0, left[2:0]} <= run_left))) &
+               ({1'b0, pos} + rest_bits(left[2:0], packed_run, value_width, three) <= 8'd128);
+  endfunction
 
-  assign confined_now     = cfg_nullable ? avail_confined : rows_confined;
+  logic confined;
+  logic confined_next;
 
   // find the parity of the word that holds the page's last value
   logic [7:0] rows_end;
   logic [7:0] avail_end;
   logic       end_parity;
+  logic       end_parity_next;
   logic       unused_end;
 
   assign unused_end = ^{rows_end[6:0], avail_end[6:0]};
@@ -339,13 +346,15 @@
   assign rows_end  = bit_pos[7:0] + rest_bits(rows_left[2:0], cur_packed, width, width_three) - 8'd1;
   assign avail_end = bit_pos[7:0] + rest_bits(avail_now[2:0], cur_packed, width, width_three) - 8'd1;
 
+  assign end_parity_next = active & (cfg_nullable ? avail_end[7] : rows_end[7]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       confined   <= 1'b0;
       end_parity <= 1'b0;
     end else begin
-      confined   <= active & ~start & confined_now;
-      end_parity <= active & (cfg_nullable ? avail_end[7] : rows_end[7]);
+      confined   <= active & ~start & ~fresh_take & confined_next;
+      end_parity <= end_parity_next;
     end
   end
 
@@ -391,6 +400,7 @@
 
   // fetch the window words, the word after them once the window is about to move, and the next
   // page's first two words in the cycles before the last value
+  logic       early_select;
   logic       need_low;
   logic       need_high;
   logic       moving;
@@ -414,7 +424,7 @@
   assign ahead_first  = active & next_ready & near_end &
                         (ahead_tried ? ahead_again : ~last_value & ~ended);
   assign ahead_second = active & next_ready & value_issue & (issue_tag == {~page[0], 6'd0, origin_next});
-  assign ahead_issue  = ahead_first & ~need_low & ~need_high;
+  assign ahead_issue  = ahead_first & ~need_low & ~need_high & ~early_select;
   assign page_base    = value_base - {6'd0, origin};
 
   always_comb begin
@@ -441,9 +451,23 @@
     end
   end
 
-  assign value_request = activate | need_low | need_high | ahead_first | ahead_second | need_far;
-  assign value_address = {page[0] ^ fetch_next, fetch_offset};
-  assign value_tag     = {page[0] ^ fetch_next, fetch_word};
+  // issue the reads timed a cycle ahead
+  // These reads are decided in registers a cycle early and only override the requests above at
+  // the port, because the request path into the lane SRAM has almost no slack. The timed first
+  // read of a nullable page goes ahead of every other request. The early far word takes the
+  // far-word address above, so it goes only when nothing else asks for the port.
+  logic       early_request;
+  logic [7:0] early_address;
+  logic [7:0] early_tag;
+
+  assign early_select  = ahead_due;
+  assign early_request = ahead_due | (far_soon & ~queue_count[1]);
+  assign early_address = {~page[0], next_base};
+  assign early_tag     = {~page[0], 6'd0, origin_next};
+
+  assign value_request = (activate | need_low | need_high | ahead_first | ahead_second | need_far) | early_request;
+  assign value_address = early_select ? early_address : {page[0] ^ fetch_next, fetch_offset};
+  assign value_tag     = early_select ? early_tag : {page[0] ^ fetch_next, fetch_word};
 
   // take a returning word into its slot while the window wants it
   logic accept;
@@ -452,10 +476,9 @@
   logic take_now;
   logic take_start;
   logic start_take;
-  logic fresh_take;
 
   assign accept_now   = active & (return_tag[7] == page[0]) & ~(held & (return_tag[0] == origin_next)) &
-                        ((return_tag[6:0] == base_word) | (return_tag[6:0] == next_word));
+                        ((return_tag[6:0] == base_word) | (return_tag[6:0] == next_word) | far_take);
   assign accept_start = active & next_ready & (return_tag[7] != page[0]) & (return_tag[6:2] == 5'd0) &
                         ((return_tag[1:0] == {1'b0, origin_new}) | (return_tag[1:0] == {1'b0, origin_new} + 2'd1));
   assign take_now     = value_return & accept_now;
@@ -504,6 +527,7 @@
       origin_next <= 1'b0;
       ahead_tried <= 1'b0;
       ahead_sent  <= 1'b0;
+      ahead_wait  <= 1'b0;
       held        <= 1'b0;
     end else if (start) begin
       active      <= 1'b1;
@@ -515,14 +539,18 @@
       head_ready  <= ~start_take | ~first_value[0] | ~first_nonzero;
       fresh       <= hybrid & ~start_take;
       origin      <= origin_new;
-      ahead_tried <= 1'b0;
-      ahead_sent  <= 1'b0;
+      // A nullable page waits for its timed read. Marking the first try as sent holds off the
+      // early read by value count until then.
+      ahead_tried <= cfg_nullable;
+      ahead_sent  <= cfg_nullable;
+      ahead_wait  <= cfg_nullable;
       held        <= 1'b0;
     end else if (page_done) begin
       active      <= 1'b0;
       page        <= page + 2'd1;
       ahead_tried <= 1'b0;
       ahead_sent  <= 1'b0;
+      ahead_wait  <= 1'b0;
       held        <= 1'b0;
     end else begin
       // update the window slots
@@ -531,7 +559,16 @@
       end
 
       // read the next page early and hold its first word
-      if (ahead_issue) begin
+      // Until the timed read leaves, origin_next follows the slot opposite the page's last value,
+      // so that the read takes its tag from a register. A timed read that leaves with the last
+      // value reads the next page's first word at the origin that the page starts with.
+      if (ahead_due) begin
+        ahead_tried <= 1'b1;
+        ahead_sent  <= 1'b1;
+        ahead_wait  <= 1'b0;
+      end else if (ahead_wait) begin
+        origin_next <= ~end_parity_next;
+      end else if (ahead_issue) begin
         ahead_tried <= 1'b1;
         ahead_sent  <= 1'b1;
         origin_next <= origin_pick;
@@ -688,6 +725,123 @@
     end
   end
 
+  // count the values that a chunk count adds to the page in this cycle
+  logic       count_arrives;
+  logic [5:0] count_add;
+  logic       counted_next;
+
+  assign count_arrives = count_valid & (count_half == page[0]);
+  assign count_add     = count_arrives ? {1'b0, count_bits} : 6'd0;
+  assign counted_next  = counted_now | (count_arrives & count_last);
+
+  // predict the expander's pops in the next two cycles
+  // The walk is taken to step each cycle, as it does at one row a cycle. A set row steps only
+  // with a value, and a null row whenever its chunk is held. Rows of a chunk still in flight
+  // count as null.
+  logic [2:0] row_set;
+  logic       walk_moves;
+  logic       pop_next;
+  logic       pop_after;
+  logic [7:0] owed_target;
+  logic       last_soon;
+
+  assign row_set[0]   = walk_bits[0];
+  assign row_set[1]   = ~walk_last & ((walk_row == 4'd15) ? walk_queued & walk_next[0] : walk_bits[1]);
+  assign row_set[2]   = ~walk_last & ((walk_row == 4'd15) ? walk_queued & walk_next[1] :
+                                      (walk_row == 4'd14) ? walk_queued & walk_next[0] : walk_bits[2]);
+  assign walk_moves   = ~walk_bits[0] | queue_read;
+  assign pop_next     = walk_valid & (walk_moves ? row_set[1] : row_set[0]);
+  assign pop_after    = walk_valid & (walk_moves ? row_set[2] : row_set[1]);
+
+  // find the page's last value leaving three cycles on
+  // Three values are owed after the next cycle's pop and the pop after it takes one. The count
+  // that arrives is compared last, since its adder tree is the slowest input.
+  assign owed_target  = 8'd3 + {7'd0, pop_next} + {7'd0, queue_read} - {6'd0, queue_count} - {2'd0, avail_now};
+  assign last_soon    = ({2'd0, count_add} == owed_target) & pop_after;
+
+  // find whether the last values lie in the low word after this cycle
+  // A cycle in which a count arrives for the page leaves the flag clear, which only allows a
+  // read of the high word as before.
+  logic [15:0] count_stay;
+  logic [15:0] count_move;
+  logic [6:0]  pos_move;
+  logic        confined_stay;
+  logic        confined_move;
+  logic        promoted_stay;
+  logic        promoted_move;
+
+  assign count_stay        = cfg_nullable ? {10'd0, avail_now} : rows_left;
+  assign count_move        = count_stay - 16'd1;
+  assign pos_move          = cur_packed ? bit_pos[6:0] + {1'b0, width} : bit_pos[6:0];
+  assign confined_stay     = fits_low(bit_pos[6:0], count_stay, cur_packed, cur_has, cur_left, hybrid, width, width_three);
+  assign confined_move     = fits_low(pos_move, count_move, cur_packed, cur_has & ~(hybrid & cur_last), cur_left - 17'd1,
+                                      hybrid, width, width_three);
+  assign promoted_stay     = hybrid & next_valid & ~cur_has &
+                             fits_low({next_pos[3:0], 3'b000}, count_stay, next_packed, next_nonzero, next_count, hybrid,
+                                      width, width_three);
+  assign promoted_move     = hybrid & next_valid & cur_last &
+                             fits_low({next_pos[3:0], 3'b000}, count_move, next_packed, next_nonzero, next_count, hybrid,
+                                      width, width_three);
+  assign confined_next     = (~cfg_nullable | (counted_now & ~count_arrives)) &
+                             ((emit & (promoted_move | (~(hybrid & next_valid & cur_last) & confined_move))) |
+                              (~emit & (promoted_stay | (~(hybrid & next_valid & ~cur_has) & confined_stay))));
+
+  // find the packed value before a word crossing
+  logic [7:0] zone_start;
+  logic [7:0] zone_end;
+  logic [7:0] pos_after;
+  logic [7:0] pos_promoted;
+  logic       zone_after;
+  logic       zone_promoted;
+  logic [6:0] far_after;
+  logic       far_flight;
+  logic       near_next;
+  logic       far_back;
+  logic       pos_straddle;
+  logic       pos_crossing;
+  logic       more_next;
+
+  assign zone_start    = 8'd128 - {1'b0, width, 1'b0};
+  assign zone_end      = 8'd128 - {2'd0, width};
+  assign pos_after     = {1'b0, bit_pos[6:0]} + {2'd0, width};
+  assign pos_promoted  = {1'b0, next_pos[3:0], 3'b000};
+  assign zone_after    = (pos_after >= zone_start) & (pos_after < zone_end);
+  assign zone_promoted = (pos_promoted >= zone_start) & (pos_promoted < zone_end);
+  assign far_after     = promote ? next_pos[10:4] + 7'd2 : far_word;
+  assign far_flight    = value_issue & (issue_tag == {page[0], far_after});
+  assign near_next     = cfg_nullable ? counted_now & ~count_arrives & (avail_now <= 6'd3 + {5'd0, emit}) :
+                                        (rows_left <= 16'd3 + {15'd0, emit});
+
+  // find a far word that returns as the window moves
+  // The word may take the low slot only if the value that crosses is certain to leave in that
+  // cycle: either it waits now behind a full queue that a pop frees, or the value before it
+  // leaves now with the queue kept below two and its data in the window.
+  assign far_back      = value_issue & (issue_tag == {page[0], far_word});
+  assign pos_straddle  = pos_after[6:0] > {2'b11, ~cfg_width_m1};
+  assign pos_crossing  = ~pos_after[7] & (pos_after[6:0] >= {2'b11, ~cfg_width_m1});
+  assign more_next     = cfg_nullable ? (avail_now >= 6'd2) : (rows_left >= 16'd2);
+
+  // register the timed reads and the far-word take
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ahead_due <= 1'b0;
+      far_soon  <= 1'b0;
+      far_take  <= 1'b0;
+    end else begin
+      ahead_due <= cfg_nullable & ahead_wait & ~ahead_due & active & ~page_done & (next_ready | header_return) &
+                   counted_next & last_soon;
+      far_soon  <= active & ~page_done & ~fresh_take & ~far_flight & ~near_next &
+                   ((far_soon & queue_count[1]) |
+                    (~far_soon & emit & cur_packed & (~hybrid | ~cur_last) & ~promote & zone_after &
+                     ~(hybrid & (cur_left == 17'd2) & (next_valid | parse))) |
+                    (~far_soon & promote & next_packed & next_nonzero & zone_promoted));
+      far_take  <= active & ~page_done & ~hold_load & far_back & cur_has & cur_packed &
+                   ((~emit & crossing & more & data_ok & queue_count[1] & queue_read) |
+                    (emit & (~hybrid | ~cur_last) & ~promote & pos_crossing & more_next & low_ok &
+                     (~pos_straddle | high_ok) & (~queue_count[0] | queue_read)));
+    end
+  end
+
   assign out_valid = (queue_count != 2'd0);
   assign out_value = queue[queue_head];
   assign idle      = ~active & (queue_count == 2'd0);
--- a/rtl/null_expander.sv
+++ b/rtl/null_expander.sv
@@ -26,6 +26,12 @@
   input  logic             value_valid,
   input  logic [31:0]      value,
   output logic             value_pop,
+  output logic             walk_valid,
+  output logic [2:0]       walk_bits,
+  output logic [1:0]       walk_next,
+  output logic             walk_queued,
+  output logic [3:0]       walk_row,
+  output logic             walk_last,
 
   output logic             count_valid,
   output logic             count_half,
@@ -102,6 +108,14 @@
   assign release_valid = step & last_row;
   assign release_half  = half;
 
+  // show the decoder the walk's registers
+  assign walk_valid  = chunk_valid;
+  assign walk_bits   = chunk_bits[2:0];
+  assign walk_next   = chunk_next[1:0];
+  assign walk_queued = chunk_next_valid;
+  assign walk_row    = row_in_chunk;
+  assign walk_last   = last_row;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       page      <= 2'd0;
--- a/rtl/unpack_lane.sv
+++ b/rtl/unpack_lane.sv
@@ -72,6 +72,12 @@
   logic             value_valid;
   logic [31:0]      value;
   logic             value_pop;
+  logic             walk_valid;
+  logic [2:0]       walk_bits;
+  logic [1:0]       walk_next;
+  logic             walk_queued;
+  logic [3:0]       walk_row;
+  logic             walk_last;
   logic             expander_idle;
   logic             count_valid;
   logic             count_half;
@@ -180,6 +186,13 @@
     .out_valid     (value_valid),
     .out_value     (value),
     .out_pop       (value_pop),
+    .header_return (pager_return),
+    .walk_valid    (walk_valid),
+    .walk_bits     (walk_bits),
+    .walk_next     (walk_next),
+    .walk_queued   (walk_queued),
+    .walk_row      (walk_row),
+    .walk_last     (walk_last),
     .idle          (decoder_idle)
   );
 
@@ -206,6 +219,12 @@
     .value_valid   (value_valid),
     .value         (value),
     .value_pop     (value_pop),
+    .walk_valid    (walk_valid),
+    .walk_bits     (walk_bits),
+    .walk_next     (walk_next),
+    .walk_queued   (walk_queued),
+    .walk_row      (walk_row),
+    .walk_last     (walk_last),
     .count_valid   (count_valid),
     .count_half    (count_half),
     .count_last    (count_last),
