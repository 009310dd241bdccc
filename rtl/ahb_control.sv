// AHB-Lite slave, schema table and core crossings

module ahb_control #(
  parameter int LANES = 6
) (
  // Fabric domain
  input  logic                  hclk,
  input  logic                  hrst_n,
  input  logic                  hrst_sync_n,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // Core domain
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  core_rst_sync_n,
  input  logic                  scan_en,
  input  logic                  ingress_idle,
  input  logic                  crossbar_idle,
  input  logic                  merge_idle,
  input  logic                  output_idle,
  input  logic [LANES-1:0]      lane_idle,
  input  logic                  error_state,
  input  logic [31:0]           pages_accepted,
  input  logic [31:0]           pages_dropped,
  input  logic [31:0]           beats_discarded,
  input  logic [31:0]           rows_out,
  output logic                  cfg_load,
  output logic                  apply_hold,
  output logic                  apply_hold_next,
  output logic [7:0]            col_active,
  output logic [7:0][2:0]       col_lane,
  output logic [7:0]            col_nullable,
  output logic [2:0]            ref_column,
  output logic [LANES-1:0]      lane_active,
  output logic [LANES-1:0][2:0] lane_column,
  output logic [LANES-1:0][4:0] lane_width_m1,
  output logic [LANES-1:0]      lane_encoding,
  output logic [LANES-1:0]      lane_nullable
);

  // Word addresses
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_APPLY    = 10'h001;
  localparam logic [9:0] ADDR_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h003;
  localparam logic [9:0] ADDR_PAGES_ACCEPTED  = 10'h004;
  localparam logic [9:0] ADDR_PAGES_DROPPED   = 10'h005;
  localparam logic [9:0] ADDR_BEATS_DISCARDED = 10'h006;
  localparam logic [9:0] ADDR_ROWS_OUT        = 10'h007;
  localparam logic [6:0] ADDR_COLUMN_BLOCK    = 7'h08;

  localparam logic [3:0]  LANE_COUNT = 4'(LANES);
  localparam logic [31:0] ID_VALUE = {16'hBCD0, 4'h0, LANE_COUNT, 8'h05};

  // Crossing signals
  logic apply_request_q;
  logic apply_request_core;
  logic apply_ack_q;
  logic apply_ack_fabric;
  logic snapshot_request_q;
  logic snapshot_request_core;
  logic snapshot_ack_q;
  logic snapshot_ack_fabric;
  logic core_in_reset_fabric;
  logic core_idle_q;
  logic core_idle_fabric;
  logic shadow_valid_q;
  logic shadow_valid_fabric;
  logic error_fabric;
  logic [7:0][10:0] table_q;
  logic [31:0] hold_pages_accepted_q;
  logic [31:0] hold_pages_dropped_q;
  logic [31:0] hold_beats_discarded_q;
  logic [31:0] hold_rows_out_q;

  //--------------------------------------------------------------------------
  // Fabric domain
  //--------------------------------------------------------------------------

  sync_bit u_in_reset_sync (
    .clk (hclk),
    .d   (~core_rst_sync_n),
    .q   (core_in_reset_fabric)
  );

  sync_bit u_idle_sync (
    .clk (hclk),
    .d   (core_idle_q),
    .q   (core_idle_fabric)
  );

  sync_bit u_schema_valid_sync (
    .clk (hclk),
    .d   (shadow_valid_q),
    .q   (shadow_valid_fabric)
  );

  sync_bit u_error_sync (
    .clk (hclk),
    .d   (error_state),
    .q   (error_fabric)
  );

  sync_bit u_apply_ack_sync (
    .clk (hclk),
    .d   (apply_ack_q),
    .q   (apply_ack_fabric)
  );

  sync_bit u_snapshot_ack_sync (
    .clk (hclk),
    .d   (snapshot_ack_q),
    .q   (snapshot_ack_fabric)
  );

  // Address and data phase state
  logic       held_q;
  logic       held_write_q;
  logic [9:0] held_address_q;
  logic [2:0] held_size_q;
  logic       data_write_q;
  logic [9:0] data_address_q;
  logic       error_second_q;
  logic       hreadyout_q;
  logic       hresp_q;
  logic [31:0] hrdata_q;

  logic       live;
  logic       live_q;
  logic       transfer;
  logic       transfer_write;
  logic [9:0] transfer_address;
  logic [2:0] transfer_size;
  logic       held_next;

  assign live = ahb_hready & ahb_hsel & ahb_htrans[1];

  // Serve a transfer held over the reset before any new one
  assign transfer = held_q | live;
  assign transfer_write = held_q ? held_write_q : ahb_hwrite;
  assign transfer_address = held_q ? held_address_q : ahb_haddr[11:2];
  assign transfer_size = held_q ? held_size_q : ahb_hsize;

  // Write that completes at this edge
  logic       commit;
  logic       commit_apply;
  logic       commit_snapshot;
  logic [7:0] commit_column;

  assign commit = data_write_q & ahb_hready;
  assign commit_apply = commit & (data_address_q == ADDR_APPLY);
  assign commit_snapshot = commit & (data_address_q == ADDR_SNAPSHOT);

  for (genvar c = 0; c < 8; c++) begin : g_commit
    assign commit_column[c] = commit & (data_address_q == {ADDR_COLUMN_BLOCK, 3'(c)});
  end

  // Forward the completing write to the checks and reads of this edge
  logic             apply_pending;
  logic             snapshot_pending;
  logic [7:0][10:0] table_next;

  assign apply_pending = apply_request_q | apply_ack_fabric | commit_apply;
  assign snapshot_pending = snapshot_request_q | snapshot_ack_fabric | commit_snapshot;

  for (genvar c = 0; c < 8; c++) begin : g_table_next
    assign table_next[c] = commit_column[c] ? ahb_hwdata[10:0] : table_q[c];
  end

  // Check the table: at most one enabled column a lane, and only on existing lanes
  logic table_invalid;

  always_comb begin
    table_invalid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (table_next[i][0] && ({1'b0, table_next[i][10:8]} >= 4'(LANES))) begin
        table_invalid = 1'b1;
      end
      for (int j = i + 1; j < 8; j++) begin
        if (table_next[i][0] && table_next[j][0] && (table_next[i][10:8] == table_next[j][10:8])) begin
          table_invalid = 1'b1;
        end
      end
    end
  end

  // Decode the transfer
  logic is_apply;
  logic is_snapshot;
  logic is_counter;
  logic is_column;
  logic transfer_error;

  assign is_apply = transfer_address == ADDR_APPLY;
  assign is_snapshot = transfer_address == ADDR_SNAPSHOT;
  assign is_counter = transfer_address[9:2] == 8'h01;
  assign is_column = transfer_address[9:3] == ADDR_COLUMN_BLOCK;

  // Serve byte and halfword reads as word reads, and refuse narrow writes and sizes above a word
  logic size_error;

  assign size_error = (transfer_size > 3'd2) | (transfer_write & (transfer_size != 3'd2));

  assign transfer_error = size_error
                        | (transfer_write & is_apply & (core_in_reset_fabric | apply_pending | table_invalid))
                        | (transfer_write & is_column & apply_pending)
                        | (transfer_write & is_snapshot & (core_in_reset_fabric | snapshot_pending))
                        | (~transfer_write & is_counter & (core_in_reset_fabric | snapshot_pending));

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (transfer_address)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_APPLY:           read_value = {31'd0, apply_pending};
      ADDR_STATUS:          read_value = {28'd0, error_fabric, shadow_valid_fabric, core_idle_fabric, core_in_reset_fabric};
      ADDR_SNAPSHOT:        read_value = {31'd0, snapshot_pending};
      ADDR_PAGES_ACCEPTED:  read_value = hold_pages_accepted_q;
      ADDR_PAGES_DROPPED:   read_value = hold_pages_dropped_q;
      ADDR_BEATS_DISCARDED: read_value = hold_beats_discarded_q;
      ADDR_ROWS_OUT:        read_value = hold_rows_out_q;
      default: begin
        if (is_column) begin
          read_value = {21'd0, table_next[transfer_address[2:0]]};
        end
      end
    endcase
  end

  // Capture an address phase that arrives while the slave is still in reset
  always_ff @(posedge hclk) begin
    if (!hrst_n && live) begin
      held_write_q <= ahb_hwrite;
      held_address_q <= ahb_haddr[11:2];
      held_size_q <= ahb_hsize;
    end
  end

  // Keep a capture through the reset's release
  // Masters are idle while hresetn is low, which clears a held flag of unknown value. The
  // synchronizer's output still shows the reset one edge after a capture at the first edge
  // after hresetn rises, so the capture of the previous cycle also keeps the flag.
  always_ff @(posedge hclk) begin
    live_q <= live;
  end

  assign held_next = live | (held_q & (hrst_sync_n | live_q));

  // Slave state and registered outputs
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      held_q <= held_next;
      hreadyout_q <= ~held_next;
      hresp_q <= 1'b0;
      error_second_q <= 1'b0;
      data_write_q <= 1'b0;
    end else if (transfer) begin
      held_q <= 1'b0;
      if (transfer_error) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
        error_second_q <= 1'b1;
        data_write_q <= 1'b0;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
        error_second_q <= 1'b0;
        data_write_q <= transfer_write;
      end
    end else if (error_second_q) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b1;
      error_second_q <= 1'b0;
      data_write_q <= 1'b0;
    end else if (ahb_hready) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      data_write_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && !transfer_error) begin
      data_address_q <= transfer_address;
    end
    if (transfer && !transfer_error && !transfer_write) begin
      hrdata_q <= read_value;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // Apply and snapshot requests, held until acknowledged
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      apply_request_q <= 1'b0;
      snapshot_request_q <= 1'b0;
    end else begin
      if (commit_apply) begin
        apply_request_q <= 1'b1;
      end else if (apply_ack_fabric) begin
        apply_request_q <= 1'b0;
      end
      if (commit_snapshot) begin
        snapshot_request_q <= 1'b1;
      end else if (snapshot_ack_fabric) begin
        snapshot_request_q <= 1'b0;
      end
    end
  end

  // Schema table, one gated group a column
  for (genvar c = 0; c < 8; c++) begin : g_table
    logic table_clk;

    clock_gate u_table_gate (
      .clk         (hclk),
      .enable      (commit_column[c] | ~hrst_n),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    logic [10:0] column_q;

    always_ff @(posedge table_clk) begin
      if (!hrst_n) begin
        column_q <= '0;
      end else begin
        column_q <= ahb_hwdata[10:0];
      end
    end

    assign table_q[c] = column_q;
  end

  //--------------------------------------------------------------------------
  // Core domain
  //--------------------------------------------------------------------------

  sync_bit u_apply_request_sync (
    .clk (core_clk),
    .d   (apply_request_q),
    .q   (apply_request_core)
  );

  sync_bit u_snapshot_request_sync (
    .clk (core_clk),
    .d   (snapshot_request_q),
    .q   (snapshot_request_core)
  );

  // Idle flag
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= ingress_idle & crossbar_idle & merge_idle & output_idle & (&lane_idle);
    end
  end

  // Apply sequence: copy the table once, wait three cycles, then commit if the request is still up
  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_LOAD,
    APPLY_WAIT1,
    APPLY_WAIT2,
    APPLY_WAIT3,
    APPLY_DONE
  } apply_state_t;

  apply_state_t apply_state_q;

  assign cfg_load = apply_state_q == APPLY_LOAD;

  // Hold the ingress's page check from the load to the commit, so that no beat is judged
  // against the cleared flags; beats accepted just before the load then wait for the new shadow.
  assign apply_hold = (apply_state_q == APPLY_LOAD) | (apply_state_q == APPLY_WAIT1) |
                      (apply_state_q == APPLY_WAIT2) | (apply_state_q == APPLY_WAIT3);

  always_comb begin
    case (apply_state_q)
      APPLY_IDLE:                           apply_hold_next = apply_request_core & core_idle_q;
      APPLY_LOAD, APPLY_WAIT1, APPLY_WAIT2: apply_hold_next = apply_request_core;
      default:                              apply_hold_next = 1'b0;
    endcase
  end

  // Shadow of the table, and the lane view derived from it
  logic             shadow_clk;
  logic             view_clk;
  logic [7:0][10:0] shadow_q;
  logic [LANES-1:0] lane_found_q;
  logic [2:0]       ref_column_q;
  logic [7:0]       col_active_q;
  logic [LANES-1:0] lane_active_q;

  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (cfg_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_view_gate (
    .clk         (core_clk),
    .enable      ((apply_state_q == APPLY_WAIT1) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  // Find the column of each lane
  logic [LANES-1:0]      lane_found;
  logic [LANES-1:0][2:0] lane_column_next;
  logic [2:0]            ref_column_next;

  always_comb begin
    lane_found = '0;
    lane_column_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 8; c++) begin
        if (shadow_q[c][0] && (shadow_q[c][10:8] == 3'(l))) begin
          lane_found[l] = 1'b1;
          lane_column_next[l] = 3'(c);
        end
      end
    end
    ref_column_next = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_found[l]) begin
        ref_column_next = lane_column_next[l];
      end
    end
  end

  // Copy the table only at the edge that ends the load cycle. A fabric reset clears the table and
  // drops the request at one hclk edge, so the request checked three cycles later rules out a cleared copy.
  always_ff @(posedge shadow_clk) begin
    shadow_q <= table_q;
  end

  // Derive the lane view from the settled copy
  always_ff @(posedge view_clk) begin
    lane_found_q <= lane_found;
    lane_column <= lane_column_next;
    ref_column_q <= ref_column_next;
    for (int l = 0; l < LANES; l++) begin
      lane_width_m1[l] <= shadow_q[lane_column_next[l]][5:1];
      lane_encoding[l] <= shadow_q[lane_column_next[l]][6];
      lane_nullable[l] <= shadow_q[lane_column_next[l]][7];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      apply_state_q <= APPLY_IDLE;
      apply_ack_q <= 1'b0;
      shadow_valid_q <= 1'b0;
      col_active_q <= '0;
      lane_active_q <= '0;
    end else begin
      case (apply_state_q)
        APPLY_IDLE: begin
          if (apply_request_core && core_idle_q) begin
            apply_state_q <= APPLY_LOAD;
            shadow_valid_q <= 1'b0;
            col_active_q <= '0;
            lane_active_q <= '0;
          end
        end
        APPLY_LOAD: begin
          apply_state_q <= apply_request_core ? APPLY_WAIT1 : APPLY_IDLE;
        end
        APPLY_WAIT1: begin
          apply_state_q <= apply_request_core ? APPLY_WAIT2 : APPLY_IDLE;
        end
        APPLY_WAIT2: begin
          apply_state_q <= apply_request_core ? APPLY_WAIT3 : APPLY_IDLE;
        end
        APPLY_WAIT3: begin
          if (apply_request_core) begin
            apply_state_q <= APPLY_DONE;
            apply_ack_q <= 1'b1;
            shadow_valid_q <= 1'b1;
            for (int c = 0; c < 8; c++) begin
              col_active_q[c] <= shadow_q[c][0];
            end
            lane_active_q <= lane_found_q;
          end else begin
            apply_state_q <= APPLY_IDLE;
          end
        end
        APPLY_DONE: begin
          if (!apply_request_core) begin
            apply_state_q <= APPLY_IDLE;
            apply_ack_q <= 1'b0;
          end
        end
        default: begin
          apply_state_q <= APPLY_IDLE;
        end
      endcase
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_column_view
    assign col_lane[c] = shadow_q[c][10:8];
    assign col_nullable[c] = shadow_q[c][7];
  end

  assign col_active = col_active_q;
  assign lane_active = lane_active_q;
  assign ref_column = ref_column_q;

  // Snapshot: copy the counters once a request, then hold the acknowledge
  logic snapshot_load;
  logic hold_clk;

  assign snapshot_load = snapshot_request_core & ~snapshot_ack_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_ack_q <= 1'b1;
    end else if (!snapshot_request_core) begin
      snapshot_ack_q <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (snapshot_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Keep the holding registers through a core reset
  always_ff @(posedge hold_clk) begin
    if (rst_n && snapshot_load) begin
      hold_pages_accepted_q <= pages_accepted;
      hold_pages_dropped_q <= pages_dropped;
      hold_beats_discarded_q <= beats_discarded;
      hold_rows_out_q <= rows_out;
    end
  end

endmodule
