// Row output

module row_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic [7:0]       col_active,

  // Bank read data and fills from the merge
  input  logic [3:0][63:0] bank_read_data,
  input  logic             fill_slot0,
  input  logic             fill_slot1,
  input  logic [15:0]      fill_null,
  input  logic             fill_pad,
  input  logic             fill_last,
  output logic             entry_free,

  // Row port
  output logic             row_tvalid,
  input  logic             row_tready,
  output logic [255:0]     row_tdata,
  output logic [7:0]       row_tuser,
  output logic             row_tlast,

  output logic [31:0]      rows_out,
  output logic             idle
);

  localparam int ENTRIES = 3;

  //--------------------------------------------------------------------------
  // Pair entries, filled one slot a cycle straight from the banks
  //--------------------------------------------------------------------------

  logic [ENTRIES-1:0][255:0] slot0_q;
  logic [ENTRIES-1:0][255:0] slot1_q;
  logic [ENTRIES-1:0][15:0]  null_q;
  logic [ENTRIES-1:0]        pad_q;
  logic [ENTRIES-1:0]        last_q;
  logic [ENTRIES-1:0]        valid_q;
  logic [1:0]                fill_pointer_q;
  logic [1:0]                head_pointer_q;
  logic [1:0]                fill_pointer_next;
  logic [1:0]                head_pointer_next;
  logic                      odd_row_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic slot0_clk;
    logic slot1_clk;
    logic fill0_here;
    logic fill1_here;

    assign fill0_here = fill_slot0 & (fill_pointer_q == 2'(e));
    assign fill1_here = fill_slot1 & (fill_pointer_q == 2'(e));

    clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      (fill0_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (fill1_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot1_clk)
    );

    logic [255:0] entry_slot0_q;
    logic [255:0] entry_slot1_q;
    logic [15:0]  entry_null_q;
    logic         entry_pad_q;
    logic         entry_last_q;

    always_ff @(posedge slot0_clk) begin
      entry_slot0_q <= bank_read_data;
    end

    always_ff @(posedge slot1_clk) begin
      entry_slot1_q <= bank_read_data;
      entry_null_q <= fill_null;
      entry_pad_q <= fill_pad;
      entry_last_q <= fill_last;
    end

    assign slot0_q[e] = entry_slot0_q;
    assign slot1_q[e] = entry_slot1_q;
    assign null_q[e] = entry_null_q;
    assign pad_q[e] = entry_pad_q;
    assign last_q[e] = entry_last_q;
  end

  //--------------------------------------------------------------------------
  // Row assembly from the head entry
  //--------------------------------------------------------------------------

  logic [255:0] row_data;
  logic [7:0]   row_user;
  logic         row_last;
  logic         row_end;
  logic         push;
  logic         slice_room_q;

  // The pointers wrap at ENTRIES - 1 and never reach 3. The head index maps 3 to entry 0, so
  // that no read of the three-entry arrays lies outside them, and simulation and synthesis
  // agree on every pointer value.
  logic [1:0] head_index;

  assign head_index = (head_pointer_q == 2'd3) ? 2'd0 : head_pointer_q;

  // Column c is in bank c / 2, slot c mod 2; even row in the low half of a word
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [63:0] word;
      word = (c % 2 == 0) ? slot0_q[head_index][64 * (c / 2) +: 64] : slot1_q[head_index][64 * (c / 2) +: 64];
      row_data[32 * c +: 32] = col_active[c] ? (odd_row_q ? word[63:32] : word[31:0]) : 32'd0;
      row_user[c] = ~col_active[c] | null_q[head_index][2 * c + 32'(odd_row_q)];
    end
  end

  assign row_end = odd_row_q | pad_q[head_index];
  assign row_last = row_end & last_q[head_index];
  assign push = valid_q[head_index] & slice_room_q;

  // Free the entry to the merge in the cycle of its last row, to keep the credit loop at three entries
  assign entry_free = push & row_end;

  assign fill_pointer_next = (fill_pointer_q == 2'(ENTRIES - 1)) ? 2'd0 : fill_pointer_q + 2'd1;
  assign head_pointer_next = (head_pointer_q == 2'(ENTRIES - 1)) ? 2'd0 : head_pointer_q + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      fill_pointer_q <= '0;
      head_pointer_q <= '0;
      odd_row_q <= 1'b0;
    end else begin
      if (fill_slot1) begin
        valid_q[fill_pointer_q] <= 1'b1;
        fill_pointer_q <= fill_pointer_next;
      end
      if (push && row_end) begin
        valid_q[head_index] <= 1'b0;
        head_pointer_q <= head_pointer_next;
        odd_row_q <= 1'b0;
      end else if (push) begin
        odd_row_q <= 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Two-entry output slice
  //--------------------------------------------------------------------------

  logic         out_valid_q;
  logic [264:0] out_q;
  logic         spare_valid_q;
  logic [264:0] spare_q;
  logic         transfer;
  logic [264:0] row_word;

  assign row_word = {row_last, row_user, row_data};

  // Close the port during reset
  assign row_tvalid = out_valid_q & port_enable;
  assign transfer = row_tvalid & row_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      slice_room_q <= 1'b1;
    end else begin
      if (!out_valid_q || transfer) begin
        out_valid_q <= spare_valid_q | push;
        spare_valid_q <= 1'b0;
        slice_room_q <= 1'b1;
      end else if (push) begin
        spare_valid_q <= 1'b1;
        slice_room_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid_q || transfer) begin
      out_q <= spare_valid_q ? spare_q : row_word;
    end
    if (push) begin
      spare_q <= row_word;
    end
  end

  assign row_tdata = out_q[255:0];
  assign row_tuser = out_q[263:256];
  // Hold the last flag low with the slice empty, which loads rows from entries not yet filled
  assign row_tlast = out_q[264] & out_valid_q;

  // Rows transferred
  logic [31:0] rows_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_out_q <= '0;
    end else if (transfer) begin
      rows_out_q <= rows_out_q + 32'd1;
    end
  end

  assign rows_out = rows_out_q;

  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~(|valid_q) & ~out_valid_q & ~spare_valid_q & ~fill_slot0 & ~fill_slot1;
    end
  end

  assign idle = idle_q;

endmodule
