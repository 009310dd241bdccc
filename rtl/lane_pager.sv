// Lane page headers

module lane_pager (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_nullable,

  input  logic             header_take,
  input  logic             header_half,
  input  logic [32:0]      header_word,
  input  logic             release_valid,
  input  logic             release_half,

  output logic [1:0]       info_valid,
  output logic [1:0][15:0] rows,
  output logic [1:0][6:0]  value_base,
  output logic [1:0][6:0]  value_words,
  output logic [1:0]       group_last
);

  logic [15:0] header_rows;
  logic [15:0] header_bytes;
  logic [6:0]  bitmap_words;
  logic        unused_bytes;

  // Take the header fields from the first beat as the lane takes it, so that a page is known
  // before its last beat is written and never costs a read of the lane SRAM.
  assign header_rows  = header_word[15:0];
  assign header_bytes = header_word[31:16];
  assign unused_bytes = ^header_bytes[15:11];
  assign bitmap_words = header_rows[13:7] + {6'd0, |header_rows[6:0]};

  // keep the page information by half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'b00;
    end else begin
      if (release_valid) begin
        info_valid[release_half] <= 1'b0;
      end
      if (header_take) begin
        info_valid[header_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      rows[header_half]        <= header_rows;
      group_last[header_half]  <= header_word[32];
      value_base[header_half]  <= cfg_nullable ? bitmap_words + 7'd1 : 7'd1;
      value_words[header_half] <= header_bytes[10:4] + {6'd0, |header_bytes[3:0]};
    end
  end

endmodule
