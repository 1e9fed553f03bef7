module sme_pulse_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pulse_n,
  output logic q
);

  logic clear_n;
  logic caught_n;

  // the clear is held off in test mode, so that no scan flop drives an
  // asynchronous pin during capture
  assign clear_n = pulse_n | test_mode;

  // catch a low pulse shorter than a clk period
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  sme_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (caught_n),
    .q     (q)
  );

endmodule
