// the noise-floor macro cut out of the miter: its read word is free
module sme_spram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* anyseq *) logic [127:0] word;

  assign rd_out = word;

endmodule
