// Page ingress

module page_ingress #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               port_enable,

  // Page port
  input  logic               pg_tvalid,
  output logic               pg_tready,
  input  logic [255:0]       pg_tdata,
  input  logic [2:0]         pg_tdest,
  input  logic               pg_tlast,

  // Schema shadow
  input  logic [7:0]         col_active,
  input  logic [7:0][2:0]    col_lane,
  input  logic [7:0]         col_nullable,

  // Lane write bus
  output logic [LANES-1:0]   wr_valid,
  output logic [255:0]       wr_data,
  output logic               wr_first,
  output logic               wr_last,
  output logic [LANES-1:0]   wr_abort,
  input  logic [LANES-1:0]   wr_ready,

  // Status and counters
  output logic               error_state,
  output logic [31:0]        pages_accepted,
  output logic [31:0]        pages_dropped,
  output logic [31:0]        beats_discarded,
  output logic               idle
);

  //--------------------------------------------------------------------------
  // Input slice
  //--------------------------------------------------------------------------

  logic         head_valid_q;
  logic [255:0] head_data_q;
  logic [2:0]   head_dest_q;
  logic         head_last_q;
  logic         spare_valid_q;
  logic [255:0] spare_data_q;
  logic [2:0]   spare_dest_q;
  logic         spare_last_q;
  logic         room_q;
  logic         accept;
  logic         head_take;

  // The room flag alone drives the port, gated only by reset
  assign pg_tready = room_q & port_enable;
  assign accept = pg_tvalid & pg_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      room_q <= 1'b1;
    end else begin
      if (!head_valid_q || head_take) begin
        head_valid_q <= spare_valid_q | accept;
        spare_valid_q <= 1'b0;
        room_q <= 1'b1;
      end else if (accept) begin
        spare_valid_q <= 1'b1;
        room_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid_q || head_take) begin
      if (spare_valid_q) begin
        head_data_q <= spare_data_q;
        head_dest_q <= spare_dest_q;
        head_last_q <= spare_last_q;
      end else begin
        head_data_q <= pg_tdata;
        head_dest_q <= pg_tdest;
        head_last_q <= pg_tlast;
      end
    end
    if (accept) begin
      spare_data_q <= pg_tdata;
      spare_dest_q <= pg_tdest;
      spare_last_q <= pg_tlast;
    end
  end

  //--------------------------------------------------------------------------
  // Header parse
  //--------------------------------------------------------------------------

  // Page length in words less one, L - 1 = B + V
  logic [15:0] header_rows;
  logic [15:0] header_value_bytes;
  logic [9:0]  bitmap_words;
  logic [12:0] value_words;
  logic [13:0] body_words;

  assign header_rows = head_data_q[15:0];
  assign header_value_bytes = head_data_q[31:16];
  assign bitmap_words = col_nullable[head_dest_q] ? (10'(header_rows[15:7]) + 10'(|header_rows[6:0])) : 10'd0;
  assign value_words = 13'(header_value_bytes[15:4]) + 13'(|header_value_bytes[3:0]);
  assign body_words = 14'(bitmap_words) + 14'(value_words);

  logic         parse_valid_q;
  logic [255:0] parse_data_q;
  logic [2:0]   parse_dest_q;
  logic         parse_last_q;
  logic         parse_bad_q;
  logic [5:0]   parse_beats_m1_q;
  logic         parse_single_q;
  logic         parse_advance;

  assign head_take = head_valid_q & (~parse_valid_q | parse_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid_q <= 1'b0;
    end else if (!parse_valid_q || parse_advance) begin
      parse_valid_q <= head_valid_q;
    end
  end

  // Beats of the page less one are (L - 1) / 2
  logic parse_clk;

  clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (head_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    parse_data_q <= head_data_q;
    parse_dest_q <= head_dest_q;
    parse_last_q <= head_last_q;
    parse_bad_q <= (body_words > 14'd127) | (header_rows == 16'd0);
    parse_beats_m1_q <= body_words[6:1];
    parse_single_q <= body_words[13:1] == 13'd0;
  end

  //--------------------------------------------------------------------------
  // Page check and write bus
  //--------------------------------------------------------------------------

  logic [7:0]       in_page_q;
  logic [7:0][5:0]  beats_left_q;
  logic [7:0]       last_due_q;
  logic             error_q;

  logic             bus_valid_q;
  logic [LANES-1:0] bus_strobe_q;
  logic             bus_abort_q;
  logic             bus_first_q;
  logic             bus_last_q;
  logic [255:0]     bus_data_q;
  logic             bus_done;
  logic             bus_free;

  // A beat leaves the bus when its lane is ready; an abort leaves at once
  assign bus_done = bus_valid_q & (bus_abort_q | (|(bus_strobe_q & wr_ready)));
  assign bus_free = ~bus_valid_q | bus_done;

  logic first;
  logic due_last;
  logic discard;
  logic fault;
  logic good;
  logic to_bus;

  assign first = ~in_page_q[parse_dest_q];
  assign due_last = first ? parse_single_q : last_due_q[parse_dest_q];
  assign discard = ~col_active[parse_dest_q] | error_q;
  assign fault = ~discard & ((first & parse_bad_q) | (parse_last_q != due_last));
  assign good = ~discard & ~fault;

  // A fault after the first beat aborts the lane's half-written page
  assign to_bus = good | (fault & ~first);
  assign parse_advance = parse_valid_q & (~to_bus | bus_free);

  // Page state of each column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_page_q <= '0;
      error_q <= 1'b0;
    end else if (parse_advance && !discard) begin
      if (fault) begin
        in_page_q[parse_dest_q] <= 1'b0;
        error_q <= 1'b1;
      end else begin
        in_page_q[parse_dest_q] <= ~parse_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_advance && good) begin
      if (first) begin
        beats_left_q[parse_dest_q] <= parse_beats_m1_q;
        last_due_q[parse_dest_q] <= parse_beats_m1_q == 6'd1;
      end else begin
        beats_left_q[parse_dest_q] <= beats_left_q[parse_dest_q] - 6'd1;
        last_due_q[parse_dest_q] <= beats_left_q[parse_dest_q] == 6'd2;
      end
    end
  end

  // Registered write bus
  logic [LANES-1:0] target;

  always_comb begin
    target = '0;
    for (int l = 0; l < LANES; l++) begin
      target[l] = col_lane[parse_dest_q] == 3'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
      bus_strobe_q <= '0;
    end else if (parse_advance && to_bus) begin
      bus_valid_q <= 1'b1;
      bus_strobe_q <= target;
    end else if (bus_done) begin
      bus_valid_q <= 1'b0;
      bus_strobe_q <= '0;
    end
  end

  logic bus_clk;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      ((parse_advance & to_bus) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // Clear the beat flags in reset, so that the lanes never see them unknown
  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      bus_abort_q <= 1'b0;
      bus_first_q <= 1'b0;
      bus_last_q <= 1'b0;
    end else begin
      bus_abort_q <= fault;
      bus_first_q <= first;
      bus_last_q <= parse_last_q;
    end
    bus_data_q <= parse_data_q;
  end

  assign wr_valid = bus_strobe_q & wr_ready & {LANES{~bus_abort_q}};
  assign wr_abort = bus_strobe_q & {LANES{bus_abort_q}};
  assign wr_data = bus_data_q;
  assign wr_first = bus_first_q;
  assign wr_last = bus_last_q;

  //--------------------------------------------------------------------------
  // Counters and status
  //--------------------------------------------------------------------------

  logic [31:0] pages_accepted_q;
  logic [31:0] pages_dropped_q;
  logic [31:0] beats_discarded_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_accepted_q <= '0;
      pages_dropped_q <= '0;
      beats_discarded_q <= '0;
    end else if (parse_advance) begin
      if (discard) begin
        beats_discarded_q <= beats_discarded_q + 32'd1;
      end
      if (fault) begin
        pages_dropped_q <= pages_dropped_q + 32'd1;
      end
      if (good && parse_last_q) begin
        pages_accepted_q <= pages_accepted_q + 32'd1;
      end
    end
  end

  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~head_valid_q & ~spare_valid_q & ~parse_valid_q & ~bus_valid_q & ~(|in_page_q) & ~accept;
    end
  end

  assign error_state = error_q;
  assign pages_accepted = pages_accepted_q;
  assign pages_dropped = pages_dropped_q;
  assign beats_discarded = beats_discarded_q;
  assign idle = idle_q;

endmodule
