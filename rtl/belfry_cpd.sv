// Belfry-CPD columnar page decoder

module belfry_cpd #(
  parameter int LANES = 6
) (
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  // Page ingress
  input  logic         pg_tvalid,
  output logic         pg_tready,
  input  logic [255:0] pg_tdata,
  input  logic [2:0]   pg_tdest,
  input  logic         pg_tlast,

  // Row output
  output logic         row_tvalid,
  input  logic         row_tready,
  output logic [255:0] row_tdata,
  output logic [7:0]   row_tuser,
  output logic         row_tlast,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .rst_in_n    (hresetn),
    .test_mode   (test_mode),
    .rst_out_n   (fabric_rst_sync_n)
  );

  // Registered reset copies, one for each unit
  logic             rst_ingress_n;
  logic             rst_crossbar_n;
  logic             rst_merge_n;
  logic             rst_output_n;
  logic             rst_control_n;
  logic [3:0]       rst_bank_n;
  logic [LANES-1:0] rst_lane_n;
  logic             rst_fabric_n;

  always_ff @(posedge core_clk) begin
    rst_ingress_n <= core_rst_sync_n;
    rst_crossbar_n <= core_rst_sync_n;
    rst_merge_n <= core_rst_sync_n;
    rst_output_n <= core_rst_sync_n;
    rst_control_n <= core_rst_sync_n;
    rst_bank_n <= {4{core_rst_sync_n}};
    rst_lane_n <= {LANES{core_rst_sync_n}};
  end

  always_ff @(posedge hclk) begin
    rst_fabric_n <= fabric_rst_sync_n;
  end

  // Open the stream ports only once the synchronizer and the copies have released.
  // Every copy loads from the synchronizer at the same edge, so the port unit's own copy
  // stands for all of them and the far copies stay off the port paths.
  logic ingress_port_enable;
  logic output_port_enable;

  assign ingress_port_enable = core_rst_sync_n & rst_ingress_n;
  assign output_port_enable = core_rst_sync_n & rst_output_n;

  // Schema shadow and lane configuration
  logic                  cfg_load;
  logic                  apply_hold;
  logic                  apply_hold_next;
  logic [7:0]            col_active;
  logic [7:0][2:0]       col_lane;
  logic [7:0]            col_nullable;
  logic [2:0]            ref_column;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0][2:0] lane_column;
  logic [LANES-1:0][4:0] lane_width_m1;
  logic [LANES-1:0]      lane_encoding;
  logic [LANES-1:0]      lane_nullable;

  // Status and counters
  logic        ingress_idle;
  logic        crossbar_idle;
  logic        merge_idle;
  logic        output_idle;
  logic [LANES-1:0] lane_idle;
  logic        error_state;
  logic [31:0] pages_accepted;
  logic [31:0] pages_dropped;
  logic [31:0] beats_discarded;
  logic [31:0] rows_out;

  // Lane write bus
  logic [LANES-1:0] wr_valid;
  logic [255:0]     wr_data;
  logic             wr_first;
  logic             wr_last;
  logic [LANES-1:0] wr_abort;
  logic [LANES-1:0] wr_ready;
  logic [LANES-1:0] wr_soon;

  // Lane pairs
  logic [LANES-1:0]       pair_valid;
  logic [LANES-1:0]       pair_ready;
  logic [LANES-1:0][63:0] pair_data;
  logic [LANES-1:0][1:0]  pair_null;
  logic [LANES-1:0]       pair_pad;
  logic [LANES-1:0]       pair_last;
  logic [LANES-1:0]       pop;

  // Bank ports
  logic [3:0]       bank_write_enable;
  logic [3:0][6:0]  bank_write_address;
  logic [3:0][63:0] bank_write_data;
  logic             bank_read_enable;
  logic [6:0]       bank_read_address;
  logic [3:0][63:0] bank_read_data;

  // Pair notices to the merge
  logic [7:0]      note_valid;
  logic [7:0][5:0] note_address;
  logic [7:0][3:0] note_flags;

  // Merge to output
  logic        fill_slot0;
  logic        fill_slot1;
  logic [15:0] fill_null;
  logic        fill_pad;
  logic        fill_last;
  logic        entry_free;

  page_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk             (core_clk),
    .rst_n           (rst_ingress_n),
    .scan_en         (scan_en),
    .port_enable     (ingress_port_enable),
    .pg_tvalid       (pg_tvalid),
    .pg_tready       (pg_tready),
    .pg_tdata        (pg_tdata),
    .pg_tdest        (pg_tdest),
    .pg_tlast        (pg_tlast),
    .col_active      (col_active),
    .col_lane        (col_lane),
    .col_nullable    (col_nullable),
    .apply_hold      (apply_hold),
    .apply_hold_next (apply_hold_next),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .wr_abort        (wr_abort),
    .wr_ready        (wr_ready),
    .wr_soon         (wr_soon),
    .error_state     (error_state),
    .pages_accepted  (pages_accepted),
    .pages_dropped   (pages_dropped),
    .beats_discarded (beats_discarded),
    .idle            (ingress_idle)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    unpack_lane #(
      .LANE (i)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (rst_lane_n[i]),
      .scan_en      (scan_en),
      .cfg_enable   (lane_active[i]),
      .cfg_width_m1 (lane_width_m1[i]),
      .cfg_encoding (lane_encoding[i]),
      .cfg_nullable (lane_nullable[i]),
      .wr_valid     (wr_valid[i]),
      .wr_data      (wr_data),
      .wr_first     (wr_first),
      .wr_last      (wr_last),
      .wr_abort     (wr_abort[i]),
      .wr_ready     (wr_ready[i]),
      .wr_soon      (wr_soon[i]),
      .pair_valid   (pair_valid[i]),
      .pair_ready   (pair_ready[i]),
      .pair_data    (pair_data[i]),
      .pair_null    (pair_null[i]),
      .pair_pad     (pair_pad[i]),
      .pair_last    (pair_last[i]),
      .pop          (pop[i]),
      .idle         (lane_idle[i])
    );
  end

  row_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk                (core_clk),
    .rst_n              (rst_crossbar_n),
    .scan_en            (scan_en),
    .cfg_load           (cfg_load),
    .col_active         (col_active),
    .col_lane           (col_lane),
    .lane_active        (lane_active),
    .lane_column        (lane_column),
    .pair_valid         (pair_valid),
    .pair_ready         (pair_ready),
    .pair_data          (pair_data),
    .pair_null          (pair_null),
    .pair_pad           (pair_pad),
    .pair_last          (pair_last),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .note_valid         (note_valid),
    .note_address       (note_address),
    .note_flags         (note_flags),
    .idle               (crossbar_idle)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    row_bank u_bank (
      .clk           (core_clk),
      .rst_n         (rst_bank_n[b]),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_data[b])
    );
  end

  ordered_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk               (core_clk),
    .rst_n             (rst_merge_n),
    .scan_en           (scan_en),
    .cfg_load          (cfg_load),
    .col_active        (col_active),
    .ref_column        (ref_column),
    .lane_active       (lane_active),
    .note_valid        (note_valid),
    .note_address      (note_address),
    .note_flags        (note_flags),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .entry_free        (entry_free),
    .fill_slot0        (fill_slot0),
    .fill_slot1        (fill_slot1),
    .fill_null         (fill_null),
    .fill_pad          (fill_pad),
    .fill_last         (fill_last),
    .pop               (pop),
    .idle              (merge_idle)
  );

  row_output u_output (
    .clk            (core_clk),
    .rst_n          (rst_output_n),
    .scan_en        (scan_en),
    .port_enable    (output_port_enable),
    .col_active     (col_active),
    .bank_read_data (bank_read_data),
    .fill_slot0     (fill_slot0),
    .fill_slot1     (fill_slot1),
    .fill_null      (fill_null),
    .fill_pad       (fill_pad),
    .fill_last      (fill_last),
    .entry_free     (entry_free),
    .row_tvalid     (row_tvalid),
    .row_tready     (row_tready),
    .row_tdata      (row_tdata),
    .row_tuser      (row_tuser),
    .row_tlast      (row_tlast),
    .rows_out       (rows_out),
    .idle           (output_idle)
  );

  ahb_control #(
    .LANES (LANES)
  ) u_control (
    .hclk            (hclk),
    .hrst_n          (rst_fabric_n),
    .hrst_sync_n     (fabric_rst_sync_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .core_clk        (core_clk),
    .rst_n           (rst_control_n),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .ingress_idle    (ingress_idle),
    .crossbar_idle   (crossbar_idle),
    .merge_idle      (merge_idle),
    .output_idle     (output_idle),
    .lane_idle       (lane_idle),
    .error_state     (error_state),
    .pages_accepted  (pages_accepted),
    .pages_dropped   (pages_dropped),
    .beats_discarded (beats_discarded),
    .rows_out        (rows_out),
    .cfg_load        (cfg_load),
    .apply_hold      (apply_hold),
    .apply_hold_next (apply_hold_next),
    .col_active      (col_active),
    .col_lane        (col_lane),
    .col_nullable    (col_nullable),
    .ref_column      (ref_column),
    .lane_active     (lane_active),
    .lane_column     (lane_column),
    .lane_width_m1   (lane_width_m1),
    .lane_encoding   (lane_encoding),
    .lane_nullable   (lane_nullable)
  );

endmodule
