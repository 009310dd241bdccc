// Row bank

module row_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;

  // Register every macro input beside the macro, for hold at the early clock tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  bank_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

`ifndef SYNTHESIS
  // Note a reset copy seen low. A random start can hold the copy high before the reset has reached
  // the bank, with both enables set and the addresses equal, so the check waits for a real reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // The macro does not define a read and a write of one location in one cycle
  one_port_per_location: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(read_enable_q && write_enable_q && (read_address_q == write_address_q))
  );
`endif

endmodule
