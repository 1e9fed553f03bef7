module sme_leak_check (
  input logic        clk,
  input logic        rst_n,
  input logic        acc_valid,
  input logic        leak,
  input logic [33:0] acc_energy
);

  localparam logic [33:0] LIMIT = 34'd131072;

  // Both start from their initializers, because gate simulation fills every
  // uninitialized variable. The check stays off until the tracker's reset has
  // been sampled low once, so that a register state from before the reset
  // synchronizer has acted is never judged.
  bit reset_seen = 1'b0;
  int checked = 0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && acc_valid && leak) begin
      checked++;
      leak_energy_range: assert (acc_energy < LIMIT)
        else $error("leak_energy_range: tap energy %0d with the leak bit set, limit %0d", acc_energy, LIMIT);
    end
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
  end

  final begin
    $display("leak_energy_range: %0d taps checked", checked);
  end

endmodule
