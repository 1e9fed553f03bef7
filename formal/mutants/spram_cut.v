// the noise-floor macro cut out of the miters: its read word is free
// This file is read by the Verilog frontend, because read_slang drives an
// anyseq wire with x, which setundef then ties to zero.
module sme_spram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  assign rd_out = $anyseq;

endmodule
