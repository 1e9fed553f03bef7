// the accumulator macro cut out of its miter: its read word is free
module sme_regfile_128x64 #(
  parameter DATA_WIDTH = 64
) (
  input                   clk,
  input                   test_enable,
  input                   write_enable,
  input  [6:0]            write_address,
  input  [DATA_WIDTH-1:0] write_data,
  input  [DATA_WIDTH-1:0] write_mask,
  input                   read_enable,
  input  [6:0]            read_address,
  output [DATA_WIDTH-1:0] read_data
);

  assign read_data = $anyseq;

endmodule
