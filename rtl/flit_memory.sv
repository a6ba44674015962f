// Single-port flit memory, 64 x 540

module flit_memory
  import ring_stop_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [5:0]           address,
  input  logic [FLIT_BITS-1:0] write_data,
  output logic [FLIT_BITS-1:0] read_data
);

  // header word
  fakeram7_64x28 u_header (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[HEADER_BITS-1:0]),
    .rd_out(read_data[HEADER_BITS-1:0])
  );

  // data words
  fakeram7_64x256 u_data_low (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[HEADER_BITS+255:HEADER_BITS]),
    .rd_out(read_data[HEADER_BITS+255:HEADER_BITS])
  );

  fakeram7_64x256 u_data_high (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[FLIT_BITS-1:HEADER_BITS+256]),
    .rd_out(read_data[FLIT_BITS-1:HEADER_BITS+256])
  );

endmodule
