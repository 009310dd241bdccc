// Lane page headers

module lane_pager (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_nullable,

  input  logic [1:0]       committed,
  input  logic [1:0]       epoch,
  input  logic             release_valid,
  input  logic             release_half,

  output logic             pager_request,
  output logic [7:0]       pager_address,
  input  logic             pager_grant,
  input  logic             pager_return,
  input  logic [32:0]      read_data,

  output logic [1:0]       info_valid,
  output logic [1:0][15:0] rows,
  output logic [1:0][6:0]  value_base,
  output logic [1:0][6:0]  value_words,
  output logic [1:0]       group_last,
  output logic             idle
);

  typedef enum logic [1:0] {
    WAIT,
    HEADER,
    HEADER_WAIT
  } state_t;

  state_t      state;
  logic [1:0]  page;
  logic        half;
  logic [15:0] header_rows;
  logic [6:0]  bitmap_words;
  logic [15:0] header_bytes;

  assign half          = page[0];
  assign pager_request = (state == HEADER);
  assign pager_address = {half, 7'd0};

  // take the header fields straight from the macro
  logic unused_bytes;

  assign header_rows  = read_data[15:0];
  assign header_bytes = read_data[31:16];
  assign unused_bytes = ^header_bytes[15:11];
  assign bitmap_words = header_rows[13:7] + {6'd0, |header_rows[6:0]};

  // walk the pages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      page  <= 2'd0;
    end else begin
      case (state)
        WAIT: begin
          if (committed[half] && epoch[half] != page[1]) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (pager_grant) begin
            state <= HEADER_WAIT;
          end
        end
        HEADER_WAIT: begin
          if (pager_return) begin
            state <= WAIT;
            page  <= page + 2'd1;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // keep the page information by half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'b00;
    end else begin
      if (pager_return) begin
        info_valid[half] <= 1'b1;
      end
      if (release_valid) begin
        info_valid[release_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pager_return) begin
      rows[half]        <= header_rows;
      group_last[half]  <= read_data[32];
      value_base[half]  <= cfg_nullable ? bitmap_words + 7'd1 : 7'd1;
      value_words[half] <= header_bytes[10:4] + {6'd0, |header_bytes[3:0]};
    end
  end

  assign idle = (state == WAIT);

endmodule
