--- a/rtl/hybrid_decoder.sv
+++ b/rtl/hybrid_decoder.sv
@@ -38,6 +38,7 @@
   output logic         out_valid,
   output logic [31:0]  out_value,
   input  logic         out_pop,
+  input  logic         next_row_set,
   output logic         idle
 );
 
@@ -395,6 +396,9 @@
   logic       need_high;
   logic       moving;
   logic       need_far;
+  logic       crossing_next;
+  logic [6:0] values_owed;
+  logic       last_in_two;
   logic       ahead_again;
   logic       ahead_first;
   logic       ahead_second;
@@ -403,16 +407,30 @@
   logic [6:0] fetch_offset;
   logic [6:0] page_base;
 
+  // The far word is fetched one value before the window moves, so that a run header which
+  // straddles into it is parsed before the run's last value.
+  assign crossing_next = bit_pos[6:0] >= {1'b1, ~cfg_width_m1, 1'b0};
+
   assign moving   = (cur_has & next_valid & cur_last & (next_pos[10:4] == next_word)) |
                     (~cur_has & next_valid & (next_pos[10:4] == next_word)) |
-                    (cur_has & cur_packed & ~(cur_last & next_valid) & crossing);
+                    (cur_has & cur_packed & ~(cur_last & next_valid) & crossing_next);
 
+  // The high word is skipped from the cycle in which the last values fit in the low word. A read
+  // there would hold back the early read of the next page.
   assign need_low     = active & ~low_ok & ~flight_low;
-  assign need_high    = active & ~high_ok & ~flight_high & ~confined;
+  assign need_high    = active & ~high_ok & ~flight_high & ~confined_now;
   assign need_far     = active & moving & ~near_end & ~flight_far & ~queue_count[1];
-  assign ahead_again  = ~queue_count[1] & (~ahead_sent | (ahead_back & ~hold_take));
+
+  // time the early read of a nullable page from the expander
+  // Null rows take no value, so the value queue stalls the decoder at random. The page's last
+  // value then leaves two cycles on when the expander has three values of the page left to take
+  // after this cycle and its next row takes one.
+  assign values_owed  = {1'b0, avail_now} + {5'd0, queue_count} - {6'd0, queue_read};
+  assign last_in_two  = counted_now & next_row_set & (values_owed == 7'd3);
+  assign ahead_again  = cfg_nullable ? last_in_two & ~held :
+                        ~queue_count[1] & (~ahead_sent | (ahead_back & ~hold_take));
   assign ahead_first  = active & next_ready & near_end &
-                        (ahead_tried ? ahead_again : ~last_value & ~ended);
+                        (ahead_tried | cfg_nullable ? ahead_again : ~last_value & ~ended);
   assign ahead_second = active & next_ready & value_issue & (issue_tag == {~page[0], 6'd0, origin_next});
   assign ahead_issue  = ahead_first & ~need_low & ~need_high;
   assign page_base    = value_base - {6'd0, origin};
@@ -454,8 +472,10 @@
   logic start_take;
   logic fresh_take;
 
+  // A far word that returns as a packed value crosses takes the slot that the low word leaves.
   assign accept_now   = active & (return_tag[7] == page[0]) & ~(held & (return_tag[0] == origin_next)) &
-                        ((return_tag[6:0] == base_word) | (return_tag[6:0] == next_word));
+                        ((return_tag[6:0] == base_word) | (return_tag[6:0] == next_word) |
+                         ((return_tag[6:0] == far_word) & emit & cur_packed & crossing));
   assign accept_start = active & next_ready & (return_tag[7] != page[0]) & (return_tag[6:2] == 5'd0) &
                         ((return_tag[1:0] == {1'b0, origin_new}) | (return_tag[1:0] == {1'b0, origin_new} + 2'd1));
   assign take_now     = value_return & accept_now;
--- a/rtl/null_expander.sv
+++ b/rtl/null_expander.sv
@@ -26,6 +26,7 @@
   input  logic             value_valid,
   input  logic [31:0]      value,
   output logic             value_pop,
+  output logic             next_row_set,
 
   output logic             count_valid,
   output logic             count_half,
@@ -99,6 +100,12 @@
   assign value_pop  = step & bit_set;
   assign chunk_pop  = step & cfg_nullable & ((row_in_chunk == 4'd15) | last_row);
 
+  // show the decoder the next row's bit
+  // The bit reads as clear while the walk waits for a chunk. The decoder may then not read every
+  // cycle, which would keep the chunk read from the port.
+  assign next_row_set = chunk_valid & (((row_in_chunk == 4'd15) | last_row) ? chunk_next_valid & chunk_next[0] :
+                                                                              chunk_bits[1]);
+
   assign release_valid = step & last_row;
   assign release_half  = half;
 
--- a/rtl/unpack_lane.sv
+++ b/rtl/unpack_lane.sv
@@ -72,6 +72,7 @@
   logic             value_valid;
   logic [31:0]      value;
   logic             value_pop;
+  logic             next_row_set;
   logic             expander_idle;
   logic             count_valid;
   logic             count_half;
@@ -180,6 +181,7 @@
     .out_valid     (value_valid),
     .out_value     (value),
     .out_pop       (value_pop),
+    .next_row_set  (next_row_set),
     .idle          (decoder_idle)
   );
 
@@ -206,6 +208,7 @@
     .value_valid   (value_valid),
     .value         (value),
     .value_pop     (value_pop),
+    .next_row_set  (next_row_set),
     .count_valid   (count_valid),
     .count_half    (count_half),
     .count_last    (count_last),
