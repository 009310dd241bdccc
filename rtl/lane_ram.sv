// Lane SRAM wrapper

module lane_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic         data_load,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] data_q;
  logic         data_clk;

  // register the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (read | write) begin
      address_q <= address;
    end
  end

  // clock the write data register only when it loads
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
