// miter of sme_zc_phase against its mutant copy, fed as the correlator feeds it
// The proof runs once for each prime of the table, which keeps the modulo in
// the invariants a constant.
module zc_phase_miter #(
  parameter logic [7:0] PRIME = 8'd31
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic signed [8:0] in_offset,
  input  logic [1:0]        in_comb,
  input  logic [4:0]        in_length,
  input  logic [7:0]        in_root
);

  logic [7:0] prime;
  logic [7:0] sequence_length;
  logic       original_use;
  logic [8:0] original_phase;
  logic       mutant_use;
  logic [8:0] mutant_phase;

  // the correlator takes prime and length from this table
  sme_zc_prime_rom u_prime_rom (
    .length          (in_length),
    .prime           (prime),
    .sequence_length (sequence_length)
  );

  sme_zc_phase u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_offset          (in_offset),
    .in_comb            (in_comb),
    .in_sequence_length (sequence_length),
    .in_prime           (prime),
    .in_root            (in_root),
    .out_use            (original_use),
    .out_phase          (original_phase)
  );

  sme_zc_phase_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_offset          (in_offset),
    .in_comb            (in_comb),
    .in_sequence_length (sequence_length),
    .in_prime           (prime),
    .in_root            (in_root),
    .out_use            (mutant_use),
    .out_phase          (mutant_phase)
  );

  logic       initial_cycle = 1'b1;
  logic [3:0] age;
  logic       started;
  logic       loaded;
  logic       steady_1;
  logic [4:2] steady = '0;
  logic [1:0] comb_q;
  logic [4:0] length_q;
  logic [7:0] root_q;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    age <= initial_cycle ? 4'd1 : (age == 4'd15 ? age : age + 4'd1);
    comb_q <= in_comb;
    length_q <= in_length;
    root_q <= in_root;
    steady <= {steady[3:2], steady_1};
    if (!rst_n) begin
      started <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (in_first) begin
        started <= 1'b1;
      end
      if (u_original.first_4) begin
        loaded <= 1'b1;
      end
    end
  end

  // Both copies start from one state, which the power-on reset then clears. No
  // subcarrier is in use or starting in that first cycle, as in the tool's own
  // proofs from zeros, so the phase state is equal when the reset releases.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (!u_original.use_5 && !u_original.first_4);
      assume (u_original.use_2 == u_mutant.use_2);
      assume (u_original.first_2 == u_mutant.first_2);
      assume (u_original.use_3 == u_mutant.use_3);
      assume (u_original.first_3 == u_mutant.first_3);
      assume (u_original.use_4 == u_mutant.use_4);
      assume (u_original.first_4 == u_mutant.first_4);
      assume (u_original.use_5 == u_mutant.use_5);
      assume (u_original.out_use == u_mutant.out_use);
      assume (u_original.root_2 == u_mutant.root_2);
      assume (u_original.root_3 == u_mutant.root_3);
      assume (u_original.root_4 == u_mutant.root_4);
      assume (u_original.prime_2 == u_mutant.prime_2);
      assume (u_original.prime_3 == u_mutant.prime_3);
      assume (u_original.prime_4 == u_mutant.prime_4);
      assume (u_original.step_5 == u_mutant.step_5);
      assume (u_original.step_minus_5 == u_mutant.step_minus_5);
      assume (u_original.last_5 == u_mutant.last_5);
      assume (u_original.phase_state == u_mutant.phase_state);
      assume (u_original.delta_state == u_mutant.delta_state);
      assume (u_original.delta_minus_state == u_mutant.delta_minus_state);
      assume (u_original.remaining_state == u_mutant.remaining_state);
      assume (u_original.out_phase == u_mutant.out_phase);
    end
  end

  // case of this run
  always_comb begin
    assume (prime == PRIME);
  end

  // Environment, as the correlator's first stage presents it after the input
  // framing: after a reset no subcarrier comes before a block start, and the
  // descriptor fields change only with a block start.
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assume (!in_valid || in_first || started);
      if (started && !in_first) begin
        assume (in_comb == comb_q);
        assume (in_length == length_q);
        assume (in_root == root_q);
      end
    end
  end

  // the input of this cycle equals that of the last, and steady[k] says the same of stage k
  assign steady_1 = rst_n && started && !in_first;

  // the root reduction, one stage of it at a time
  function automatic logic [9:0] reduce_16(logic [7:0] root, logic [7:0] prime_value);
    logic [9:0]  twice;
    logic [11:0] limit;
    twice = {1'b0, root, 1'b0};
    limit = {prime_value, 4'b0000};
    return {2'b00, twice} >= limit ? twice - limit[9:0] : twice;
  endfunction

  function automatic logic [9:0] reduce_8(logic [9:0] root, logic [7:0] prime_value);
    logic [11:0] limit;
    limit = {1'b0, prime_value, 3'b000};
    return {2'b00, root} >= limit ? root - limit[9:0] : root;
  endfunction

  function automatic logic [9:0] reduce_4(logic [9:0] root, logic [7:0] prime_value);
    logic [10:0] limit;
    limit = {1'b0, prime_value, 2'b00};
    return {1'b0, root} >= limit ? root - limit[9:0] : root;
  endfunction

  // Invariants for the induction. After a block start the state holds step k of
  // the incremental phase, k = N_zc - remaining, so delta is k times the step
  // modulo 2 N_zc, and the step is even. The phase q m (m + 1) equals its
  // mirror q r (r + 1) for r = remaining, which is 0 at the wrap. The mutant's
  // remaining count differs once it has passed the wrap, and nothing reads it.
  logic [8:0]  length;
  logic [9:0]  period;
  logic [18:0] product;
  logic [26:0] phase_product;

  assign length = {1'b0, PRIME};
  assign period = {length, 1'b0};
  assign product = 19'(u_original.step_5) * 19'(length - {1'b0, u_original.remaining_state});
  assign phase_product = 27'(u_original.step_5[9:1]) * 27'(u_original.remaining_state)
                       * 27'({1'b0, u_original.remaining_state} + 9'd1);

  always_comb begin
    if (!initial_cycle) begin
      assert (u_original.use_2 == u_mutant.use_2);
      assert (u_original.first_2 == u_mutant.first_2);
      assert (u_original.use_3 == u_mutant.use_3);
      assert (u_original.first_3 == u_mutant.first_3);
      assert (u_original.use_4 == u_mutant.use_4);
      assert (u_original.first_4 == u_mutant.first_4);
      assert (u_original.use_5 == u_mutant.use_5);
      assert (u_original.out_use == u_mutant.out_use);
      assert (u_original.root_2 == u_mutant.root_2);
      assert (u_original.root_3 == u_mutant.root_3);
      assert (u_original.root_4 == u_mutant.root_4);
      assert (u_original.prime_2 == u_mutant.prime_2);
      assert (u_original.prime_3 == u_mutant.prime_3);
      assert (u_original.prime_4 == u_mutant.prime_4);
      assert (u_original.step_5 == u_mutant.step_5);
      assert (u_original.step_minus_5 == u_mutant.step_minus_5);
      assert (u_original.last_5 == u_mutant.last_5);
      assert (u_original.phase_state == u_mutant.phase_state);
      assert (u_original.delta_state == u_mutant.delta_state);
      assert (u_original.out_phase == u_mutant.out_phase);
      assert (started == (loaded || u_original.first_2 || u_original.first_3 || u_original.first_4));
      assert (loaded || !u_original.use_5);
      assert (age >= 4'd2 || !started);
      assert (age >= 4'd2 || !u_original.first_2);
      assert (age >= 4'd3 || !u_original.first_3);
      assert (age >= 4'd4 || !u_original.first_4);
      assert (age >= 4'd5 || !loaded);
      assert (age != 4'd0);
      assert (loaded || u_original.first_4 || !u_original.use_4);
      assert (loaded || u_original.first_4 || u_original.first_3 || !u_original.use_3);
      assert (loaded || u_original.first_4 || u_original.first_3 || u_original.first_2 || !u_original.use_2);
      if (age >= 4'd2) begin
        assert (u_original.prime_2 == PRIME);
        assert (!u_original.root_2[0]);
        assert ({2'b00, u_original.root_2} < {u_original.prime_2, 4'b0000});
      end
      if (age >= 4'd3) begin
        assert (u_original.prime_3 == PRIME);
        assert (!u_original.root_3[0]);
        assert ({2'b00, u_original.root_3} < {1'b0, u_original.prime_3, 3'b000});
      end
      if (age >= 4'd4) begin
        assert (u_original.prime_4 == PRIME);
        assert (!u_original.root_4[0]);
        assert ({1'b0, u_original.root_4} < {1'b0, u_original.prime_4, 2'b00});
      end
      if (age >= 4'd5) begin
        assert (u_original.last_5 == PRIME - 8'd1);
        assert (!u_original.step_5[0]);
        assert (u_original.step_5 >= 0 && 10'(u_original.step_5) < period);
        assert (10'(u_original.step_minus_5) == 10'(u_original.step_5) - period);
      end
      if (steady_1) begin
        assert (u_original.prime_2 == prime && u_original.root_2 == reduce_16(in_root, prime));
      end
      if (steady[2]) begin
        assert (u_original.prime_3 == u_original.prime_2 && u_original.root_3 == reduce_8(u_original.root_2, u_original.prime_2));
      end
      if (steady[3]) begin
        assert (u_original.prime_4 == u_original.prime_3 && u_original.root_4 == reduce_4(u_original.root_3, u_original.prime_3));
      end
      if (steady[4]) begin
        assert (u_original.step == u_original.step_5 && u_original.last == u_original.last_5);
      end
      if (loaded && !u_original.first_4) begin
        assert (steady[4]);
      end
      if (rst_n && (loaded || u_original.first_4) && !u_original.first_3) begin
        assert (steady[3]);
      end
      if (rst_n && (loaded || u_original.first_4 || u_original.first_3) && !u_original.first_2) begin
        assert (steady[2]);
      end
      if (loaded && age >= 4'd5) begin
        assert (u_original.delta_minus_state == u_mutant.delta_minus_state);
        assert (u_original.remaining_state <= u_original.last_5);
        assert ({1'b0, u_original.phase_state} < period);
        assert (u_original.delta_state >= 0);
        assert (10'(u_original.delta_state) < period);
        assert (10'(u_original.delta_minus_state) == 10'(u_original.delta_state) - period);
        assert (19'(u_original.delta_state) == product % 19'(period));
        assert (27'(u_original.phase_state) == phase_product % 27'(period));
      end
    end
  end

  // the ports
  always_comb begin
    if (!initial_cycle) begin
      assert (original_use == mutant_use);
      assert (original_phase == mutant_phase);
    end
  end

endmodule
