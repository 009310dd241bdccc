// Belfry-CPD top-level testbench

`timescale 1ns/1ps

module belfry_cpd_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_ROWS = 65536;
  localparam int MAX_ERRORS = 6;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_APPLY = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam bit [11:0] ADDR_PAGES_ACCEPTED = 12'h010;
  localparam bit [11:0] ADDR_COLUMN = 12'h100;

  localparam int STATUS_IN_RESET = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_VALID = 2;
  localparam int STATUS_ERROR = 3;

  // Row ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;

  // Ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic pg_tvalid = 1'b0;
  wire pg_tready;
  logic [255:0] pg_tdata = '0;
  logic [2:0] pg_tdest = '0;
  logic pg_tlast = 1'b0;

  wire row_tvalid;
  logic row_tready = 1'b0;
  wire [255:0] row_tdata;
  wire [7:0] row_tuser;
  wire row_tlast;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // A single slave on the bus, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  belfry_cpd dut (
    .core_clk,
    .hclk,
    .core_rst_n,
    .hresetn,
    .pg_tvalid,
    .pg_tready,
    .pg_tdata,
    .pg_tdest,
    .pg_tlast,
    .row_tvalid,
    .row_tready,
    .row_tdata,
    .row_tuser,
    .row_tlast,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Run settings
  string test_name = "widths";
  real core_period = 0.909;
  real hclk_period = 2.5;
  longint max_cycles = 400000;
  int errors = 0;
  bit finished = 1'b0;

  `include "bench_util.svh"
  `include "bench_ports.svh"
  `include "bench_ahb.svh"
  `include "bench_cases.svh"
  `include "bench_pages.svh"
  `include "bench_tests.svh"
  `include "bench_boundary.svh"
  `include "bench_staging.svh"
  `include "bench_mutants.svh"

  // Clocks
  initial begin : core_clock
    real high_time;
    real low_time;
    void'($value$plusargs("period_ns=%f", core_period));
    high_time = $floor(core_period * 500.0) / 1000.0;
    low_time = core_period - high_time;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    real half;
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    half = hclk_period / 2.0;
    #0.313;
    forever begin
      #(half) hclk = 1'b1;
      #(half) hclk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge core_clk)
    if (core_cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, max_cycles));
      finish_bench();
    end

  // Test selection
  initial begin : main
    int seed;
    string more_tests;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    $display("[bench] test %s, seed %0d, core period %0.3f ns, hclk period %0.3f ns",
             test_name, seed, core_period, hclk_period);

    power_on();
    case (test_name)
      "widths": begin
        test_case_stream("widths", 15, READY_RANDOM, 85);
        test_width_sweep(64);
      end
      "groups": test_case_stream("groups", 10, READY_RANDOM, 70);
      "interleave": test_case_stream("interleave", 5, READY_RANDOM, 60);
      "short": test_case_stream("short", 20, READY_RANDOM, 50);
      "errors": test_errors();
      "stall": test_stall();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "apply": test_apply();
      "workload": test_workload();
      "ahb": test_ahb();
      "boundary": test_boundary_classes();
      "boundary_sweep": test_boundary_sweep();
      "boundary_stall": test_boundary_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("then=%s", more_tests))
      run_more(more_tests);
    finish_bench();
  end

endmodule
