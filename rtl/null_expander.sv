// Lane null expansion and pairing

module null_expander (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_nullable,

  input  logic [1:0]       committed,
  input  logic [1:0]       epoch,
  input  logic [1:0]       info_valid,
  input  logic [1:0][15:0] rows,
  input  logic [1:0]       group_last,
  input  logic [1:0]       decoder_page,
  output logic             release_valid,
  output logic             release_half,

  output logic             chunk_request,
  output logic [7:0]       chunk_address,
  output logic [7:0]       chunk_tag,
  input  logic             chunk_grant,
  input  logic             chunk_return,
  input  logic             write_waiting,
  input  logic [4:0]       return_tag,
  input  logic [127:0]     read_data,

  input  logic             value_valid,
  input  logic [31:0]      value,
  output logic             value_pop,
  output logic             walk_valid,
  output logic [2:0]       walk_bits,
  output logic [1:0]       walk_next,
  output logic             walk_queued,
  output logic [3:0]       walk_row,
  output logic             walk_last,

  output logic             count_valid,
  output logic             count_half,
  output logic             count_last,
  output logic [4:0]       count_bits,
  output logic             count_any,

  output logic             pair_valid,
  input  logic             pair_ready,
  output logic [63:0]      pair_data,
  output logic [1:0]       pair_null,
  output logic             pair_pad,
  output logic             pair_last,
  input  logic             pop,
  output logic             idle
);

  logic [1:0]  page;
  logic        half;
  logic        active;
  logic [15:0] rows_left;
  logic        last_row;
  logic        group_end_page;
  logic [3:0]  row_in_chunk;
  logic        odd;
  logic [31:0] even_value;
  logic        even_null;
  logic        pair_full;
  logic [6:0]  credit;
  logic        credit_ok;

  logic        page_ready;
  logic        next_ready;
  logic [1:0]  next_page;

  assign half       = page[0];
  assign next_page  = page + 2'd1;
  assign page_ready = committed[half] & (epoch[half] != page[1]) & info_valid[half];
  assign next_ready = committed[~half] & (epoch[~half] != next_page[1]) & info_valid[~half];

  // hold the bitmap chunks
  logic [15:0] chunk_bits;
  logic        chunk_valid;
  logic [15:0] chunk_next;
  logic        chunk_next_valid;
  logic [15:0] chunk_spare;
  logic        chunk_spare_valid;
  logic [1:0]  chunk_land;
  logic [1:0]  chunk_flight;
  logic        chunk_pop;
  logic        chunk_take;
  logic [15:0] chunk_slice;

  // step one row a cycle
  logic bit_set;
  logic group_end;
  logic makes_pair;
  logic transfer;
  logic step;
  logic [31:0] row_value;

  assign bit_set    = ~cfg_nullable | chunk_bits[0];
  assign group_end  = last_row & group_end_page;
  assign makes_pair = odd | group_end;
  assign transfer   = pair_valid & pair_ready;
  // A pair waits one cycle for the pair register rather than use pair_ready, which keeps the
  // crossbar's ready out of the row step.
  assign step       = active & (~cfg_nullable | chunk_valid) & (~bit_set | value_valid) &
                      (~makes_pair | ~pair_full) & (~last_row | (decoder_page != page));
  assign row_value  = bit_set ? value : 32'd0;
  assign value_pop  = step & bit_set;
  assign chunk_pop  = step & cfg_nullable & ((row_in_chunk == 4'd15) | last_row);

  assign release_valid = step & last_row;
  assign release_half  = half;

  // show the decoder the walk's registers
  assign walk_valid  = chunk_valid;
  assign walk_bits   = chunk_bits[2:0];
  assign walk_next   = chunk_next[1:0];
  assign walk_queued = chunk_next_valid;
  assign walk_row    = row_in_chunk;
  assign walk_last   = last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page      <= 2'd0;
      active    <= 1'b0;
      odd       <= 1'b0;
      pair_full <= 1'b0;
      credit    <= 7'd64;
      credit_ok <= 1'b1;
    end else begin
      if (!active) begin
        active <= page_ready;
      end else if (step && last_row) begin
        page   <= next_page;
        active <= next_ready;
      end
      if (step) begin
        odd <= ~makes_pair;
      end
      if (step && makes_pair) begin
        pair_full <= 1'b1;
      end else if (transfer) begin
        pair_full <= 1'b0;
      end
      credit    <= credit - {6'd0, transfer} + {6'd0, pop};
      credit_ok <= pop | (credit > 7'd1) | ((credit != 7'd0) & ~transfer);
    end
  end

  // count the page rows
  always_ff @(posedge clk) begin
    if (!active || (step && last_row)) begin
      rows_left      <= rows[active ? ~half : half];
      last_row       <= rows[active ? ~half : half] == 16'd1;
      group_end_page <= group_last[active ? ~half : half];
      row_in_chunk   <= 4'd0;
    end else if (step) begin
      rows_left    <= rows_left - 16'd1;
      last_row     <= (rows_left == 16'd2);
      row_in_chunk <= row_in_chunk + 4'd1;
    end
  end

  // form the pairs
  always_ff @(posedge clk) begin
    if (step && !makes_pair) begin
      even_value <= row_value;
      even_null  <= ~bit_set;
    end
    if (step && makes_pair) begin
      if (odd) begin
        pair_data <= {row_value, even_value};
        pair_null <= {~bit_set, even_null};
        pair_pad  <= 1'b0;
      end else begin
        pair_data <= {32'd0, row_value};
        pair_null <= {1'b0, ~bit_set};
        pair_pad  <= 1'b1;
      end
      pair_last <= group_end;
    end
  end

  assign pair_valid = pair_full & credit_ok;

  // request chunks one page after another
  logic [1:0]  request_page;
  logic        request_half;
  logic        request_active;
  logic [11:0] request_chunk;
  logic [15:0] request_rows;
  logic [11:0] request_chunks;
  logic        request_last;
  logic        request_ready;
  logic [2:0]  queued;

  assign request_half   = request_page[0];
  assign request_rows   = rows[request_half];
  assign request_chunks = request_rows[15:4] + {11'd0, |request_rows[3:0]};
  assign request_last   = (request_chunk + 12'd1 == request_chunks);
  assign request_ready  = committed[request_half] & (epoch[request_half] != request_page[1]) &
                          info_valid[request_half];
  assign queued         = {2'b0, chunk_valid} + {2'b0, chunk_next_valid} + {2'b0, chunk_spare_valid} +
                          {1'b0, chunk_flight};

  // read the third chunk only in a cycle that no beat write is waiting for
  assign chunk_request = request_active & ((queued < 3'd2) | ((queued == 3'd2) & ~write_waiting));
  assign chunk_address = {request_half, 7'd1 + request_chunk[9:3]};
  assign chunk_tag     = {3'd0, request_last, request_half, request_chunk[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_page   <= 2'd0;
      request_active <= 1'b0;
      request_chunk  <= 12'd0;
    end else if (!cfg_nullable) begin
      request_page   <= page;
      request_active <= 1'b0;
    end else if (!request_active) begin
      request_active <= request_ready;
      request_chunk  <= 12'd0;
    end else if (chunk_grant) begin
      request_chunk <= request_chunk + 12'd1;
      if (request_last) begin
        request_page   <= request_page + 2'd1;
        request_active <= 1'b0;
      end
    end
  end

  // queue the chunks
  // Three chunks are held or in flight, so the next page's first chunk is read while the
  // walk still has the last full chunk of the page ahead of it.
  logic [15:0] bits_after;
  logic [15:0] next_after;
  logic [15:0] spare_after;
  logic [2:0]  held_after;
  logic [1:0]  land_after;

  assign chunk_take  = chunk_return;
  assign chunk_slice = read_data[16 * return_tag[2:0] +: 16];

  // place a returning chunk in the first free entry, for a cycle with a pop and one without
  logic [15:0] bits_pop;
  logic [15:0] next_pop;
  logic [15:0] spare_pop;
  logic [2:0]  held_pop;
  logic [1:0]  land_pop;
  logic [15:0] bits_stay;
  logic [15:0] next_stay;
  logic [15:0] spare_stay;
  logic [2:0]  held_stay;
  logic [1:0]  land_stay;

  always_comb begin
    bits_pop  = chunk_next;
    next_pop  = chunk_spare;
    spare_pop = chunk_spare;
    held_pop  = {1'b0, chunk_spare_valid, chunk_next_valid};
    land_pop  = 2'd0;
    if (chunk_take) begin
      if (!chunk_next_valid) begin
        bits_pop    = chunk_slice;
        held_pop[0] = 1'b1;
      end else if (!chunk_spare_valid) begin
        next_pop    = chunk_slice;
        held_pop[1] = 1'b1;
        land_pop    = 2'd1;
      end else begin
        spare_pop   = chunk_slice;
        held_pop[2] = 1'b1;
        land_pop    = 2'd2;
      end
    end
  end

  always_comb begin
    bits_stay  = chunk_bits;
    next_stay  = chunk_next;
    spare_stay = chunk_spare;
    held_stay  = {chunk_spare_valid, chunk_next_valid, chunk_valid};
    land_stay  = 2'd0;
    if (chunk_take) begin
      if (!chunk_valid) begin
        bits_stay    = chunk_slice;
        held_stay[0] = 1'b1;
      end else if (!chunk_next_valid) begin
        next_stay    = chunk_slice;
        held_stay[1] = 1'b1;
        land_stay    = 2'd1;
      end else begin
        spare_stay   = chunk_slice;
        held_stay[2] = 1'b1;
        land_stay    = 2'd2;
      end
    end
  end

  // shift the walked chunk by a row, which only a held chunk does
  assign bits_after  = chunk_pop ? bits_pop : step ? {1'b0, chunk_bits[15:1]} : bits_stay;
  assign next_after  = chunk_pop ? next_pop : next_stay;
  assign spare_after = chunk_pop ? spare_pop : spare_stay;
  assign held_after  = chunk_pop ? held_pop : held_stay;
  assign land_after  = chunk_pop ? land_pop : land_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid       <= 1'b0;
      chunk_next_valid  <= 1'b0;
      chunk_spare_valid <= 1'b0;
      chunk_flight      <= 2'd0;
    end else begin
      chunk_flight      <= chunk_flight + {1'b0, chunk_grant} - {1'b0, chunk_take};
      chunk_valid       <= held_after[0];
      chunk_next_valid  <= held_after[1];
      chunk_spare_valid <= held_after[2];
    end
  end

  always_ff @(posedge clk) begin
    chunk_bits  <= bits_after;
    chunk_next  <= next_after;
    chunk_spare <= spare_after;
    if (chunk_take) begin
      chunk_land <= land_after;
    end
  end

  // count the set bits of each chunk for the decoder
  // The count is taken from the chunk's queue entry one cycle after the chunk returns, before
  // the walk shifts it, with the bits past the page's last row masked.
  logic [3:0]  count_tail;
  logic [15:0] count_mask;
  logic [15:0] count_chunk;
  logic [3:0]  return_tail;

  assign return_tail = return_tag[4] ? rows[return_tag[3]][3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= chunk_take;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_take) begin
      count_half <= return_tag[3];
      count_last <= return_tag[4];
      count_tail <= return_tail;
    end
  end

  assign count_mask  = (count_tail != 4'd0) ? ~(16'hffff << count_tail) : 16'hffff;
  assign count_chunk = ((chunk_land == 2'd0) ? chunk_bits : (chunk_land == 2'd1) ? chunk_next : chunk_spare) &
                       count_mask;
  assign count_any   = |count_chunk;

  // add the set bits as a tree of pairs
  logic [7:0][1:0] count_two;
  logic [3:0][2:0] count_four;
  logic [1:0][3:0] count_eight;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_two[i] = {1'b0, count_chunk[2 * i]} + {1'b0, count_chunk[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      count_four[i] = {1'b0, count_two[2 * i]} + {1'b0, count_two[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      count_eight[i] = {1'b0, count_four[2 * i]} + {1'b0, count_four[2 * i + 1]};
    end
  end

  assign count_bits = {1'b0, count_eight[0]} + {1'b0, count_eight[1]};

  assign idle = ~active & ~odd & ~pair_full & (credit == 7'd64);

endmodule
