// Ordered merge

module ordered_merge #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_load,

  // Schema shadow
  input  logic [7:0]            col_active,
  input  logic [2:0]            ref_column,
  input  logic [LANES-1:0]      lane_active,

  // Pair notices: flags are null[1:0], pad, last
  input  logic [7:0]            note_valid,
  input  logic [7:0][5:0]       note_address,
  input  logic [7:0][3:0]       note_flags,

  // Bank reads, registered in the banks
  output logic                  bank_read_enable,
  output logic [6:0]            bank_read_address,

  // Row output
  input  logic                  entry_free,
  output logic                  fill_slot0,
  output logic                  fill_slot1,
  output logic [15:0]           fill_null,
  output logic                  fill_pad,
  output logic                  fill_last,

  output logic [LANES-1:0]      pop,
  output logic                  idle
);

  localparam logic [2:0] ENTRIES = 3'd3;

  //--------------------------------------------------------------------------
  // Pair counts and release
  //--------------------------------------------------------------------------

  logic [7:0][6:0] count_q;
  logic [7:0]      holds_q;
  logic            second_read_q;
  logic [5:0]      release_pointer_q;
  logic [2:0]      credit_q;
  logic            credit_ok_q;
  logic            release_pair;

  // Every flag used here comes straight from a register, to close in one cycle
  assign release_pair = (&(holds_q | ~col_active)) & (|col_active) & ~second_read_q & credit_ok_q;

  for (genvar c = 0; c < 8; c++) begin : g_count
    logic taken;

    assign taken = release_pair & col_active[c];

    always_ff @(posedge clk) begin
      if (!rst_n || cfg_load) begin
        count_q[c] <= '0;
        holds_q[c] <= 1'b0;
      end else begin
        count_q[c] <= count_q[c] + 7'(note_valid[c]) - 7'(taken);
        if (taken) begin
          holds_q[c] <= (count_q[c] > 7'd1) | note_valid[c];
        end else begin
          holds_q[c] <= (count_q[c] != 7'd0) | note_valid[c];
        end
      end
    end
  end

  // Two bank reads a pair, slot 0 then slot 1
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_load) begin
      second_read_q <= 1'b0;
      release_pointer_q <= '0;
    end else begin
      second_read_q <= release_pair;
      if (second_read_q) begin
        release_pointer_q <= release_pointer_q + 6'd1;
      end
    end
  end

  assign bank_read_enable = release_pair | second_read_q;
  assign bank_read_address = {second_read_q, release_pointer_q};

  // Output entries free for pairs in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= ENTRIES;
      credit_ok_q <= 1'b1;
    end else begin
      credit_q <= credit_q + 3'(entry_free) - 3'(release_pair);
      if (release_pair) begin
        credit_ok_q <= (credit_q > 3'd1) | entry_free;
      end else begin
        credit_ok_q <= (credit_q != 3'd0) | entry_free;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Flag arrays
  //--------------------------------------------------------------------------

  // Null flags of every column
  logic [7:0][63:0][1:0] null_flags;

  for (genvar c = 0; c < 8; c++) begin : g_flags
    logic             flag_clk;
    logic [63:0][1:0] column_null_q;

    clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (note_valid[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (note_valid[c]) begin
        column_null_q[note_address[c]] <= note_flags[c][1:0];
      end
    end

    assign null_flags[c] = column_null_q;
  end

  // Padding and group end come from the reference column alone
  logic             end_clk;
  logic             end_write;
  logic [63:0][1:0] end_flags_q;

  assign end_write = note_valid[ref_column];

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (end_write) begin
      end_flags_q[note_address[ref_column]] <= note_flags[ref_column][3:2];
    end
  end

  // Read the released pair's flags, then hold them for the slot 1 fill
  logic [15:0] released_null_q;
  logic [1:0]  released_end_q;
  logic [15:0] fill_null_q;
  logic [1:0]  fill_end_q;
  logic        fill_slot0_q;
  logic        fill_slot1_q;

  always_ff @(posedge clk) begin
    if (release_pair) begin
      for (int c = 0; c < 8; c++) begin
        released_null_q[2 * c +: 2] <= null_flags[c][release_pointer_q];
      end
      released_end_q <= end_flags_q[release_pointer_q];
    end
    if (fill_slot0_q) begin
      fill_null_q <= released_null_q;
      fill_end_q <= released_end_q;
    end
  end

  //--------------------------------------------------------------------------
  // Fill and pop
  //--------------------------------------------------------------------------

  logic [LANES-1:0] pop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot0_q <= 1'b0;
      fill_slot1_q <= 1'b0;
      pop_q <= '0;
    end else begin
      fill_slot0_q <= second_read_q;
      fill_slot1_q <= fill_slot0_q;
      pop_q <= {LANES{fill_slot1_q}} & lane_active;
    end
  end

  // The pop leaves once both slots and the flags are in the output entry
  assign pop = pop_q;
  assign fill_slot0 = fill_slot0_q;
  assign fill_slot1 = fill_slot1_q;

  assign fill_null = fill_null_q;
  assign fill_pad = fill_end_q[0];
  assign fill_last = fill_end_q[1];

  // Idle
  logic counts_zero;
  logic idle_q;

  always_comb begin
    counts_zero = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (count_q[c] != 7'd0) begin
        counts_zero = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= counts_zero & ~(|note_valid) & ~second_read_q & ~fill_slot0_q & ~fill_slot1_q & ~(|pop_q) & ~release_pair;
    end
  end

  assign idle = idle_q;

endmodule
