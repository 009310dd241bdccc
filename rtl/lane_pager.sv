// Lane page headers and dense counts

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
  output logic [7:0]       pager_tag,
  input  logic             pager_grant,
  input  logic             pager_return,
  input  logic [1:0]       return_tag,
  input  logic [127:0]     read_data,

  output logic [1:0]       info_valid,
  output logic [1:0]       dense_final,
  output logic [1:0][15:0] rows,
  output logic [1:0][15:0] dense,
  output logic [1:0][6:0]  value_base,
  output logic [1:0]       group_last,
  output logic             idle
);

  typedef enum logic [2:0] {
    WAIT,
    HEADER,
    HEADER_WAIT,
    COUNT,
    COUNT_WAIT
  } state_t;

  state_t      state;
  logic [1:0]  page;
  logic [6:0]  word;
  logic        half;
  logic [13:0] page_rows;
  logic [2:0]  tail_part;
  logic        tail_full;
  logic [6:0]  bitmap_words;
  logic        last_word;

  logic [15:0] header_rows;
  logic [6:0]  header_words;
  logic [7:0][4:0] part_count;
  logic [7:0][4:0] part_q;
  logic        part_valid;
  logic        part_last;
  logic [7:0]  word_count;

  assign half         = page[0];
  assign page_rows    = rows[half][13:0];
  assign bitmap_words = page_rows[13:7] + {6'd0, |page_rows[6:0]};
  assign last_word    = (word == bitmap_words);

  // header fields straight from the macro
  assign header_rows  = read_data[15:0];
  assign header_words = header_rows[13:7] + {6'd0, |header_rows[6:0]};

  always_comb begin
    pager_request = 1'b0;
    pager_address = {half, 7'd0};
    pager_tag     = 8'd0;
    if (state == HEADER) begin
      pager_request = 1'b1;
    end else if (state == COUNT) begin
      pager_request = 1'b1;
      pager_address = {half, word};
      pager_tag     = {6'd0, last_word, 1'b1};
    end
  end

  // page walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      page  <= 2'd0;
      word  <= 7'd1;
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
            word <= 7'd1;
            if (cfg_nullable) begin
              state <= COUNT;
            end else begin
              state <= WAIT;
              page  <= page + 2'd1;
            end
          end
        end
        COUNT: begin
          if (pager_grant) begin
            word <= word + 7'd1;
            if (last_word) begin
              state <= COUNT_WAIT;
            end
          end
        end
        COUNT_WAIT: begin
          if (dense_final[half]) begin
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

  // mask the rows past the end in the last bitmap word
  logic [15:0]  tail_low;
  logic [127:0] mask;
  logic [127:0] masked;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (!return_tag[1] || tail_full || 3'(i) < tail_part) begin
        mask[16 * i +: 16] = 16'hffff;
      end else if (3'(i) == tail_part) begin
        mask[16 * i +: 16] = tail_low;
      end else begin
        mask[16 * i +: 16] = 16'h0000;
      end
    end
  end

  assign masked = read_data & mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      part_count[i] = '0;
      for (int j = 0; j < 16; j++) begin
        part_count[i] = part_count[i] + {4'd0, masked[16 * i + j]};
      end
    end
  end

  always_comb begin
    word_count = '0;
    for (int i = 0; i < 8; i++) begin
      word_count = word_count + {3'd0, part_q[i]};
    end
  end

  // popcount stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= pager_return & return_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    part_last <= return_tag[1];
    part_q    <= part_count;
  end

  // page information by half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid  <= 2'b00;
      dense_final <= 2'b00;
    end else begin
      if (pager_return && !return_tag[0]) begin
        info_valid[half]  <= 1'b1;
        dense_final[half] <= ~cfg_nullable;
      end
      if (part_valid && part_last) begin
        dense_final[half] <= 1'b1;
      end
      if (release_valid) begin
        info_valid[release_half]  <= 1'b0;
        dense_final[release_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pager_return && !return_tag[0]) begin
      rows[half]       <= header_rows;
      tail_part        <= header_rows[6:4];
      tail_full        <= (header_rows[6:0] == 7'd0);
      for (int k = 0; k < 16; k++) begin
        tail_low[k] <= (4'(k) < header_rows[3:0]);
      end
      group_last[half] <= read_data[32];
      value_base[half] <= cfg_nullable ? header_words + 7'd1 : 7'd1;
      dense[half]      <= cfg_nullable ? 16'd0 : header_rows;
    end else if (part_valid) begin
      dense[half] <= dense[half] + {8'd0, word_count};
    end
  end

  assign idle = (state == WAIT);

endmodule
