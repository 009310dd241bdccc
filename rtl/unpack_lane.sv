// Unpack lane

module unpack_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_enable,
  input  logic [4:0]   cfg_width_m1,
  input  logic         cfg_encoding,
  input  logic         cfg_nullable,

  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic         wr_abort,
  output logic         wr_ready,
  output logic         wr_soon,

  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [63:0]  pair_data,
  output logic [1:0]   pair_null,
  output logic         pair_pad,
  output logic         pair_last,

  input  logic         pop,
  output logic         idle
);

  logic             unused_inputs;

  logic [1:0]       committed;
  logic [1:0]       epoch;
  logic             release_valid;
  logic             release_half;
  logic             buffer_empty;
  logic             write_waiting;

  logic             value_request;
  logic [7:0]       value_address;
  logic [7:0]       value_tag;
  logic             chunk_request;
  logic [7:0]       chunk_address;
  logic [7:0]       chunk_tag;
  logic             chunk_grant;
  logic             header_take;
  logic             header_half;
  logic             value_issue;
  logic [7:0]       issue_tag;
  logic             value_return;
  logic             chunk_return;
  logic [7:0]       return_tag;
  logic [127:0]     read_data;

  logic [1:0]       info_valid;
  logic [1:0][15:0] rows;
  logic [1:0][6:0]  value_base;
  logic [1:0][6:0]  value_words;
  logic [1:0]       group_last;

  logic [1:0]       decoder_page;
  logic             decoder_half;
  logic             decoder_ready;
  logic             decoder_next_ready;
  logic             decoder_idle;
  logic             value_valid;
  logic [31:0]      value;
  logic             value_pop;
  logic             walk_valid;
  logic [2:0]       walk_bits;
  logic [1:0]       walk_next;
  logic             walk_queued;
  logic [3:0]       walk_row;
  logic             walk_last;
  logic             expander_idle;
  logic             count_valid;
  logic             count_half;
  logic             count_last;
  logic [4:0]       count_bits;
  logic             count_any;

  assign unused_inputs = cfg_enable;

  lane_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .wr_abort      (wr_abort),
    .wr_ready      (wr_ready),
    .wr_soon       (wr_soon),
    .committed     (committed),
    .epoch         (epoch),
    .header_take   (header_take),
    .header_half   (header_half),
    .release_valid (release_valid),
    .release_half  (release_half),
    .empty         (buffer_empty),
    .write_waiting (write_waiting),
    .value_request (value_request),
    .value_address (value_address),
    .value_tag     (value_tag),
    .chunk_request (chunk_request),
    .chunk_address (chunk_address),
    .chunk_tag     (chunk_tag),
    .chunk_grant   (chunk_grant),
    .value_issue   (value_issue),
    .issue_tag     (issue_tag),
    .value_return  (value_return),
    .chunk_return  (chunk_return),
    .return_tag    (return_tag),
    .read_data     (read_data)
  );

  lane_pager u_pager (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_nullable  (cfg_nullable),
    .header_take   (header_take),
    .header_half   (header_half),
    .header_word   (wr_data[32:0]),
    .release_valid (release_valid),
    .release_half  (release_half),
    .info_valid    (info_valid),
    .rows          (rows),
    .value_base    (value_base),
    .value_words   (value_words),
    .group_last    (group_last)
  );

  // find the decoder's page and the next one
  assign decoder_half  = decoder_page[0];
  assign decoder_ready = committed[decoder_half] & (epoch[decoder_half] != decoder_page[1]) &
                         info_valid[decoder_half];
  assign decoder_next_ready = committed[~decoder_half] &
                              (epoch[~decoder_half] != (decoder_page[1] ^ decoder_page[0])) &
                              info_valid[~decoder_half];

  hybrid_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_encoding  (cfg_encoding),
    .cfg_nullable  (cfg_nullable),
    .page          (decoder_page),
    .page_ready    (decoder_ready),
    .rows          (rows[decoder_half]),
    .value_base    (value_base[decoder_half]),
    .value_words   (value_words[decoder_half]),
    .next_ready    (decoder_next_ready),
    .next_rows     (rows[~decoder_half]),
    .next_base     (value_base[~decoder_half]),
    .next_words    (value_words[~decoder_half]),
    .count_valid   (count_valid),
    .count_half    (count_half),
    .count_last    (count_last),
    .count_bits    (count_bits),
    .count_any     (count_any),
    .release_valid (release_valid),
    .release_half  (release_half),
    .value_request (value_request),
    .value_address (value_address),
    .value_tag     (value_tag),
    .value_issue   (value_issue),
    .issue_tag     (issue_tag),
    .value_return  (value_return),
    .return_tag    (return_tag),
    .read_data     (read_data),
    .out_valid     (value_valid),
    .out_value     (value),
    .out_pop       (value_pop),
    .walk_valid    (walk_valid),
    .walk_bits     (walk_bits),
    .walk_next     (walk_next),
    .walk_queued   (walk_queued),
    .walk_row      (walk_row),
    .walk_last     (walk_last),
    .idle          (decoder_idle)
  );

  null_expander u_expander (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_nullable  (cfg_nullable),
    .committed     (committed),
    .epoch         (epoch),
    .info_valid    (info_valid),
    .rows          (rows),
    .group_last    (group_last),
    .decoder_page  (decoder_page),
    .release_valid (release_valid),
    .release_half  (release_half),
    .chunk_request (chunk_request),
    .chunk_address (chunk_address),
    .chunk_tag     (chunk_tag),
    .chunk_grant   (chunk_grant),
    .chunk_return  (chunk_return),
    .write_waiting (write_waiting),
    .return_tag    (return_tag[4:0]),
    .read_data     (read_data),
    .value_valid   (value_valid),
    .value         (value),
    .value_pop     (value_pop),
    .walk_valid    (walk_valid),
    .walk_bits     (walk_bits),
    .walk_next     (walk_next),
    .walk_queued   (walk_queued),
    .walk_row      (walk_row),
    .walk_last     (walk_last),
    .count_valid   (count_valid),
    .count_half    (count_half),
    .count_last    (count_last),
    .count_bits    (count_bits),
    .count_any     (count_any),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .pair_null     (pair_null),
    .pair_pad      (pair_pad),
    .pair_last     (pair_last),
    .pop           (pop),
    .idle          (expander_idle)
  );

  // register the lane idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= buffer_empty & decoder_idle & expander_idle & ~wr_valid & ~wr_abort & ~pop;
    end
  end

endmodule
