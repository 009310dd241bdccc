// Page ingress

module page_ingress #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    port_enable,

  // Page port
  input  logic                    pg_tvalid,
  output logic                    pg_tready,
  input  logic [255:0]            pg_tdata,
  input  logic [2:0]              pg_tdest,
  input  logic                    pg_tlast,

  // Schema shadow
  input  logic [7:0]              col_active,
  input  logic [7:0][2:0]         col_lane,
  input  logic [7:0]              col_nullable,
  input  logic                    apply_hold,
  input  logic                    apply_hold_next,

  // Lane write bus
  output logic [LANES-1:0]        wr_valid,
  output logic [255:0]            wr_data,
  output logic                    wr_first,
  output logic                    wr_last,
  output logic [LANES-1:0]        wr_abort,
  input  logic [LANES-1:0]        wr_ready,
  input  logic [LANES-1:0]        wr_soon,

  // Status and counters
  output logic                    error_state,
  output logic [31:0]             pages_accepted,
  output logic [31:0]             pages_dropped,
  output logic [31:0]             beats_discarded,
  output logic                    idle
);

  // Beats that wait for their lanes. The port takes a beat only while every beat inside the
  // ingress could still find a free entry, so the page check never waits and a beat for a busy
  // lane never holds back a beat for another lane.
  localparam int ENTRIES = 4;

  //--------------------------------------------------------------------------
  // Input register
  //--------------------------------------------------------------------------

  logic         head_valid_q;
  logic [255:0] head_data_q;
  logic [2:0]   head_dest_q;
  logic         head_last_q;
  logic         room_q;
  logic         accept;
  logic         head_take;

  // The room flag alone drives the port, gated only by reset
  assign pg_tready = room_q & port_enable;
  assign accept = pg_tvalid & pg_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (accept) begin
      head_valid_q <= 1'b1;
    end else if (head_take) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      head_data_q <= pg_tdata;
      head_dest_q <= pg_tdest;
      head_last_q <= pg_tlast;
    end
  end

  //--------------------------------------------------------------------------
  // Header parse
  //--------------------------------------------------------------------------

  logic         parse_valid_q;
  logic [255:0] parse_data_q;
  logic [2:0]   parse_dest_q;
  logic         parse_last_q;
  logic         parse_bad_q;
  logic [5:0]   parse_beats_m1_q;
  logic         parse_single_q;
  logic         parse_advance;
  logic         reparse;

  // Hold the page check while the core takes an apply, and parse the held beat again from its
  // own words, so that it is judged under the new shadow.
  assign parse_advance = parse_valid_q & ~apply_hold;
  assign head_take = head_valid_q & (~parse_valid_q | parse_advance);
  assign reparse = parse_valid_q & apply_hold;

  // Page length in words less one, L - 1 = B + V
  logic [31:0] header_word;
  logic [2:0]  header_dest;
  logic [15:0] header_rows;
  logic [15:0] header_value_bytes;
  logic [9:0]  bitmap_words;
  logic [12:0] value_words;
  logic [13:0] body_words;

  assign header_word = reparse ? parse_data_q[31:0] : head_data_q[31:0];
  assign header_dest = reparse ? parse_dest_q : head_dest_q;
  assign header_rows = header_word[15:0];
  assign header_value_bytes = header_word[31:16];
  assign bitmap_words = col_nullable[header_dest] ? (10'(header_rows[15:7]) + 10'(|header_rows[6:0])) : 10'd0;
  assign value_words = 13'(header_value_bytes[15:4]) + 13'(|header_value_bytes[3:0]);
  assign body_words = 14'(bitmap_words) + 14'(value_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid_q <= 1'b0;
    end else if (!parse_valid_q || parse_advance) begin
      parse_valid_q <= head_valid_q;
    end
  end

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
  end

  // Beats of the page less one are (L - 1) / 2
  always_ff @(posedge clk) begin
    if (head_take || reparse) begin
      parse_bad_q <= (body_words > 14'd127) | (header_rows == 16'd0);
      parse_beats_m1_q <= body_words[6:1];
      parse_single_q <= body_words[13:1] == 13'd0;
    end
  end

  //--------------------------------------------------------------------------
  // Page check
  //--------------------------------------------------------------------------

  logic [7:0]      in_page_q;
  logic [7:0][5:0] beats_left_q;
  logic [7:0]      last_due_q;
  logic            error_q;

  logic first;
  logic due_last;
  logic discard;
  logic fault;
  logic good;
  logic to_lane;
  logic store;

  assign first = ~in_page_q[parse_dest_q];
  assign due_last = first ? parse_single_q : last_due_q[parse_dest_q];
  assign discard = ~col_active[parse_dest_q] | error_q;
  assign fault = ~discard & ((first & parse_bad_q) | (parse_last_q != due_last));
  assign good = ~discard & ~fault;

  // A fault after the first beat aborts the lane's half-written page
  assign to_lane = good | (fault & ~first);
  assign store = parse_advance & to_lane;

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

  // Lane of the checked beat
  logic [LANES-1:0] target;

  always_comb begin
    target = '0;
    for (int l = 0; l < LANES; l++) begin
      target[l] = col_lane[parse_dest_q] == 3'(l);
    end
  end

  //--------------------------------------------------------------------------
  // Write bus and waiting beats
  //--------------------------------------------------------------------------

  logic                          bus_valid_q;
  logic [LANES-1:0]              bus_strobe_q;
  logic [ENTRIES-1:0]            bus_entry_q;
  logic                          bus_abort_q;
  logic                          bus_first_q;
  logic                          bus_last_q;
  logic [255:0]                  bus_data_q;
  logic                          bus_done;

  logic [ENTRIES-1:0]            entry_valid_q;
  logic [ENTRIES-1:0][LANES-1:0] entry_lane_q;
  logic [ENTRIES-1:0]            entry_abort_q;
  logic [ENTRIES-1:0]            entry_first_q;
  logic [ENTRIES-1:0]            entry_last_q;
  logic [ENTRIES-1:0][255:0]     entry_data_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older_q;

  // A beat leaves the bus when its lane is ready; an abort leaves at once
  assign bus_done = bus_valid_q & (bus_abort_q | (|(bus_strobe_q & wr_ready)));

  // Find the oldest waiting beat of each lane
  logic [ENTRIES-1:0] entry_head;
  logic [LANES-1:0]   lane_waiting;

  always_comb begin
    lane_waiting = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_head[e] = entry_valid_q[e];
      for (int o = 0; o < ENTRIES; o++) begin
        if (o != e && entry_valid_q[o] && entry_older_q[o][e] && (entry_lane_q[o] == entry_lane_q[e])) begin
          entry_head[e] = 1'b0;
        end
      end
      if (entry_valid_q[e]) begin
        lane_waiting = lane_waiting | entry_lane_q[e];
      end
    end
  end

  // Rank the waiting beats: a beat whose lane is sure to take it, then the beat on the bus that
  // still waits, then one whose lane writes its last pending word now, then a beat whose lane
  // may be ready by then. A lane whose ready is high and which takes nothing in this cycle is
  // still ready in the next, since only a beat lowers it. A bus beat waits only when a read
  // delayed its lane, and a lane seldom reads in two cycles running, so the bus beat goes
  // before a beat whose lane may still meet a read.
  logic [ENTRIES-1:0] entry_sure;
  logic [ENTRIES-1:0] entry_soon;
  logic [ENTRIES-1:0] entry_maybe;
  logic               bus_keep;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_maybe[e] = entry_head[e] & ~(|(entry_lane_q[e] & bus_strobe_q));
      entry_sure[e] = entry_maybe[e] & (entry_abort_q[e] | (|(entry_lane_q[e] & wr_ready)));
      entry_soon[e] = entry_maybe[e] & (|(entry_lane_q[e] & wr_soon));
    end
  end

  assign bus_keep = bus_valid_q & ~bus_done;

  logic [ENTRIES-1:0] sure_pick;
  logic [ENTRIES-1:0] soon_pick;
  logic [ENTRIES-1:0] maybe_pick;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sure_pick[e] = entry_sure[e];
      soon_pick[e] = entry_soon[e];
      maybe_pick[e] = entry_maybe[e];
      for (int o = 0; o < ENTRIES; o++) begin
        if (o != e && entry_older_q[o][e] && entry_sure[o]) begin
          sure_pick[e] = 1'b0;
        end
        if (o != e && entry_older_q[o][e] && entry_soon[o]) begin
          soon_pick[e] = 1'b0;
        end
        if (o != e && entry_older_q[o][e] && entry_maybe[o]) begin
          maybe_pick[e] = 1'b0;
        end
      end
    end
  end

  // Send the checked beat straight to the bus when its lane is sure to take it and no older beat
  // of that lane waits; otherwise it waits in the lowest free entry. It goes ahead of waiting
  // beats of other lanes, because a page's last beat must reach its lane in 3 cycles. A beat
  // for a lane that writes its last pending word goes to the bus from its new entry in the same
  // cycle, unless a sure beat or the bus beat goes first, so that the entry keeps it if a read
  // delays the lane.
  logic               open_lane;
  logic               direct;
  logic               direct_soon;
  logic               wait_store;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] bus_pick;
  logic               bus_load;

  assign open_lane = store & ~(|(target & lane_waiting)) & ~(|(target & bus_strobe_q));
  assign direct = open_lane & (fault | (|(target & wr_ready)));
  assign direct_soon = open_lane & ~direct & (|(target & wr_soon)) & ~(|sure_pick) & ~bus_keep;
  assign wait_store = store & ~direct;

  always_comb begin
    entry_load = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid_q[e]) begin
        entry_load = '0;
        entry_load[e] = wait_store;
      end
    end
  end

  always_comb begin
    if (direct) begin
      bus_pick = '0;
    end else if (|sure_pick) begin
      bus_pick = sure_pick;
    end else if (bus_keep) begin
      bus_pick = '0;
    end else if (direct_soon) begin
      bus_pick = entry_load;
    end else if (|soon_pick) begin
      bus_pick = soon_pick;
    end else begin
      bus_pick = maybe_pick;
    end
  end

  assign bus_load = direct | (|bus_pick);

  // Bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
      bus_strobe_q <= '0;
      bus_entry_q <= '0;
    end else if (bus_load) begin
      bus_valid_q <= 1'b1;
      bus_entry_q <= bus_pick;
      if (direct || direct_soon) begin
        bus_strobe_q <= target;
      end else begin
        bus_strobe_q <= '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (bus_pick[e]) begin
            bus_strobe_q <= entry_lane_q[e];
          end
        end
      end
    end else if (!bus_keep) begin
      bus_valid_q <= 1'b0;
      bus_strobe_q <= '0;
      bus_entry_q <= '0;
    end
  end

  logic bus_clk;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // Clear the beat flags in reset, so that the lanes never see them unknown
  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      bus_abort_q <= 1'b0;
      bus_first_q <= 1'b0;
      bus_last_q <= 1'b0;
    end else if (direct || direct_soon) begin
      bus_abort_q <= fault;
      bus_first_q <= first;
      bus_last_q <= parse_last_q;
    end else begin
      bus_abort_q <= |(bus_pick & entry_abort_q);
      bus_first_q <= |(bus_pick & entry_first_q);
      bus_last_q <= |(bus_pick & entry_last_q);
    end
  end

  logic [255:0] bus_source;

  always_comb begin
    bus_source = (direct | direct_soon) ? parse_data_q : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      bus_source = bus_source | (entry_data_q[e] & {256{bus_pick[e] & ~direct_soon}});
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_data_q <= bus_source;
  end

  assign wr_valid = bus_strobe_q & wr_ready & {LANES{~bus_abort_q}};
  assign wr_abort = bus_strobe_q & {LANES{bus_abort_q}};
  assign wr_data = bus_data_q;
  assign wr_first = bus_first_q;
  assign wr_last = bus_last_q;

  // Waiting beats
  logic [ENTRIES-1:0] entry_done;

  assign entry_done = bus_entry_q & {ENTRIES{bus_done}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~entry_done) | entry_load;
    end
  end

  // A new entry is younger than every entry held before it
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_load[e]) begin
        for (int o = 0; o < ENTRIES; o++) begin
          entry_older_q[o][e] <= entry_valid_q[o];
          entry_older_q[e][o] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_lane_q[e] <= '0;
        entry_abort_q[e] <= 1'b0;
        entry_first_q[e] <= 1'b0;
        entry_last_q[e] <= 1'b0;
      end else begin
        entry_lane_q[e] <= target;
        entry_abort_q[e] <= fault;
        entry_first_q[e] <= first;
        entry_last_q[e] <= parse_last_q;
      end
      entry_data_q[e] <= parse_data_q;
    end
  end

  //--------------------------------------------------------------------------
  // Room
  //--------------------------------------------------------------------------

  // Count the beats that the ingress will hold after this edge, and take the next beat only if
  // one more still leaves an entry for each of them.
  logic       head_valid_next;
  logic       parse_valid_next;
  logic [2:0] held_next;

  assign head_valid_next = accept | (head_valid_q & ~head_take);
  assign parse_valid_next = head_take | (parse_valid_q & ~parse_advance);

  always_comb begin
    held_next = 3'(head_valid_next) + 3'(parse_valid_next);
    for (int e = 0; e < ENTRIES; e++) begin
      held_next = held_next + 3'((entry_valid_q[e] & ~entry_done[e]) | entry_load[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else begin
      room_q <= ~apply_hold_next & (held_next < 3'(ENTRIES));
    end
  end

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
      idle_q <= ~head_valid_q & ~parse_valid_q & ~(|entry_valid_q) & ~bus_valid_q & ~(|in_page_q) & ~accept;
    end
  end

  assign error_state = error_q;
  assign pages_accepted = pages_accepted_q;
  assign pages_dropped = pages_dropped_q;
  assign beats_discarded = beats_discarded_q;
  assign idle = idle_q;

endmodule
