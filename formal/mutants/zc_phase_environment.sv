// the environment that the zc_phase miter assumes, checked on every bench run
module zc_phase_environment (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_first,
  input logic [1:0] in_comb,
  input logic [7:0] in_sequence_length,
  input logic [7:0] in_prime,
  input logic [7:0] in_root
);

  logic       started = 1'b0;
  logic [1:0] comb_q;
  logic [7:0] sequence_length_q;
  logic [7:0] prime_q;
  logic [7:0] root_q;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && !in_first && !started) begin
        $error("zc_phase environment: subcarrier without a block start since reset");
      end
      if (started && !in_first && {in_comb, in_sequence_length, in_prime, in_root}
                                   != {comb_q, sequence_length_q, prime_q, root_q}) begin
        $error("zc_phase environment: descriptor fields changed inside a block");
      end
    end
    started <= rst_n && (started || in_first);
    comb_q <= in_comb;
    sequence_length_q <= in_sequence_length;
    prime_q <= in_prime;
    root_q <= in_root;
  end

endmodule
