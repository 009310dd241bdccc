// Row crossbar from lanes to banks

module row_crossbar #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_load,

  // Schema shadow
  input  logic [7:0]             col_active,
  input  logic [7:0][2:0]        col_lane,
  input  logic [LANES-1:0]       lane_active,
  input  logic [LANES-1:0][2:0]  lane_column,

  // Lane pairs
  input  logic [LANES-1:0]       pair_valid,
  output logic [LANES-1:0]       pair_ready,
  input  logic [LANES-1:0][63:0] pair_data,
  input  logic [LANES-1:0][1:0]  pair_null,
  input  logic [LANES-1:0]       pair_pad,
  input  logic [LANES-1:0]       pair_last,

  // Bank write ports
  output logic [3:0]             bank_write_enable,
  output logic [3:0][6:0]        bank_write_address,
  output logic [3:0][63:0]       bank_write_data,

  // Pair notices to the merge: flags are null[1:0], pad, last
  output logic [7:0]             note_valid,
  output logic [7:0][5:0]        note_address,
  output logic [7:0][3:0]        note_flags,

  output logic                   idle
);

  localparam int DEPTH = 2;

  //--------------------------------------------------------------------------
  // Bus registers at the lane side
  //--------------------------------------------------------------------------

  logic [LANES-1:0]       ready_q;
  logic [LANES-1:0]       bus_valid_q;
  logic [LANES-1:0][67:0] bus_q;
  logic [LANES-1:0]       take;

  assign pair_ready = ready_q;
  assign take = pair_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= '0;
    end else begin
      bus_valid_q <= take;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_bus
    logic        bus_clk;
    logic [67:0] lane_bus_q;

    clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (take[l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      lane_bus_q <= {pair_last[l], pair_pad[l], pair_null[l], pair_data[l]};
    end

    assign bus_q[l] = lane_bus_q;
  end

  //--------------------------------------------------------------------------
  // Column queues
  //--------------------------------------------------------------------------

  logic [7:0]                  push;
  logic [7:0][67:0]            push_data;
  logic [7:0]                  grant;
  logic [7:0][DEPTH-1:0][67:0] queue_q;
  logic [7:0]                  write_pointer_q;
  logic [7:0]                  read_pointer_q;
  logic [7:0][1:0]             count_q;
  logic [7:0][1:0]             count_next;
  logic [7:0][67:0]            head;
  logic [7:0][6:0]             pair_index_q;

  for (genvar c = 0; c < 8; c++) begin : g_queue
    // Route the lane of this column
    assign push[c] = col_active[c] & bus_valid_q[col_lane[c]];
    assign push_data[c] = bus_q[col_lane[c]];
    assign head[c] = queue_q[c][read_pointer_q[c]];
    assign count_next[c] = count_q[c] + 2'(push[c]) - 2'(grant[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q[c] <= '0;
        read_pointer_q[c] <= '0;
        count_q[c] <= '0;
      end else begin
        count_q[c] <= count_next[c];
        if (push[c]) begin
          write_pointer_q[c] <= ~write_pointer_q[c];
        end
        if (grant[c]) begin
          read_pointer_q[c] <= ~read_pointer_q[c];
        end
      end
    end

    // One gated group an entry
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [67:0] entry_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((push[c] & (write_pointer_q[c] == 1'(e))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= push_data[c];
      end

      assign queue_q[c][e] = entry_q;
    end

    // Pair index of the column
    // The index keeps a bit above the bank address. The window credits hold the heads of a bank's
    // two columns within 63 pairs of each other, so the 7-bit difference orders them exactly.
    always_ff @(posedge clk) begin
      if (!rst_n || cfg_load) begin
        pair_index_q[c] <= '0;
      end else if (grant[c]) begin
        pair_index_q[c] <= pair_index_q[c] + 7'd1;
      end
    end
  end

  // Lane ready: room for a pair on the way, one in the bus register and those queued
  for (genvar l = 0; l < LANES; l++) begin : g_ready
    logic [2:0] load;

    assign load = 3'(count_next[lane_column[l]]) + 3'(take[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[l] <= 1'b0;
      end else begin
        ready_q[l] <= lane_active[l] & (load < 3'(DEPTH));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Bank write arbiters
  //--------------------------------------------------------------------------

  logic [3:0] odd_first_q;

  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    logic       even_waiting;
    logic       odd_waiting;
    logic [6:0] lead;
    logic [6:0] lead_next;

    assign even_waiting = count_q[2 * b] != 2'd0;
    assign odd_waiting = count_q[2 * b + 1] != 2'd0;

    // Serve the lower pair index, the even column on a tie
    assign grant[2 * b] = even_waiting & (~odd_waiting | ~odd_first_q[b]);
    assign grant[2 * b + 1] = odd_waiting & (~even_waiting | odd_first_q[b]);

    // Register the order for the next cycle
    // The order is taken from the indices after this cycle's grant, so the grant sees only flops.
    assign lead = pair_index_q[2 * b] - pair_index_q[2 * b + 1];
    assign lead_next = lead + 7'(grant[2 * b]) - 7'(grant[2 * b + 1]);

    always_ff @(posedge clk) begin
      if (!rst_n || cfg_load) begin
        odd_first_q[b] <= 1'b0;
      end else begin
        odd_first_q[b] <= ~lead_next[6] & (lead_next != 7'd0);
      end
    end

    assign bank_write_enable[b] = grant[2 * b] | grant[2 * b + 1];
    assign bank_write_address[b] = grant[2 * b + 1] ? {1'b1, pair_index_q[2 * b + 1][5:0]} : {1'b0, pair_index_q[2 * b][5:0]};
    assign bank_write_data[b] = grant[2 * b + 1] ? head[2 * b + 1][63:0] : head[2 * b][63:0];
  end

  // Notices leave with the bank write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid <= '0;
    end else begin
      note_valid <= grant;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_note
    always_ff @(posedge clk) begin
      if (grant[c]) begin
        note_address[c] <= pair_index_q[c][5:0];
        note_flags[c] <= head[c][67:64];
      end
    end
  end

  // Idle when nothing is held or on its way to the merge
  logic idle_q;
  logic queues_empty;

  always_comb begin
    queues_empty = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (count_q[c] != 2'd0) begin
        queues_empty = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= queues_empty & ~(|bus_valid_q) & ~(|note_valid) & ~(|take);
    end
  end

  assign idle = idle_q;

`ifndef SYNTHESIS
  // Note a reset copy seen low, so that a random start does not fire the checks
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the order of each bank write port
  for (genvar b = 0; b < 4; b++) begin : g_order_check
    logic signed [6:0] lead;

    assign lead = pair_index_q[2 * b] - pair_index_q[2 * b + 1];

    lower_index_first: assert property (
      @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (count_q[2 * b] != 2'd0 && count_q[2 * b + 1] != 2'd0) |-> (grant[2 * b] == (lead <= 7'sd0))
    );
  end

  // Check each queue for room and each waiting column for a grant
  // While the lanes keep to their ready flags, a waiting column is granted within two cycles.
  for (genvar c = 0; c < 8; c++) begin : g_queue_check
    logic [1:0] waited;

    always_ff @(posedge clk) begin
      if (rst_n !== 1'b1 || count_q[c] == 2'd0 || grant[c]) begin
        waited <= '0;
      end else begin
        waited <= waited + 2'd1;
      end
    end

    queue_room: assert property (
      @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      count_next[c] <= 2'(DEPTH)
    );

    column_served: assert property (
      @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      waited <= 2'd2
    );
  end
`endif

endmodule
