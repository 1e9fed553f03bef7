// miter of sme_noise_floor against a mutant that changes its macro reads, compared at the ports
module noise_floor_port_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,
  input  logic             read_req,
  input  logic [7:0]       read_addr,
  input  logic             close,
  input  logic [41:0]      close_sum,
  input  logic [8:0]       close_count,
  input  logic [7:0]       close_addr,
  input  logic             close_update,
  input  logic             close_leak,
  input  logic [3:0]       close_free,
  input  logic [1:0]       close_peak,
  input  logic [4:0][16:0] close_energy
);

  logic        original_init_done;
  logic        original_noise_valid;
  logic [3:0]  original_noise_region;
  logic [13:0] original_noise_log;
  logic        mutant_init_done;
  logic        mutant_noise_valid;
  logic [3:0]  mutant_noise_region;
  logic [13:0] mutant_noise_log;

  sme_noise_floor u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_done    (original_init_done),
    .abort        (abort),
    .read_req     (read_req),
    .read_addr    (read_addr),
    .close        (close),
    .close_sum    (close_sum),
    .close_count  (close_count),
    .close_addr   (close_addr),
    .close_update (close_update),
    .close_leak   (close_leak),
    .close_free   (close_free),
    .close_peak   (close_peak),
    .close_energy (close_energy),
    .noise_valid  (original_noise_valid),
    .noise_region (original_noise_region),
    .noise_log    (original_noise_log)
  );

  sme_noise_floor_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_done    (mutant_init_done),
    .abort        (abort),
    .read_req     (read_req),
    .read_addr    (read_addr),
    .close        (close),
    .close_sum    (close_sum),
    .close_count  (close_count),
    .close_addr   (close_addr),
    .close_update (close_update),
    .close_leak   (close_leak),
    .close_free   (close_free),
    .close_peak   (close_peak),
    .close_energy (close_energy),
    .noise_valid  (mutant_noise_valid),
    .noise_region (mutant_noise_region),
    .noise_log    (mutant_noise_log)
  );

  // One memory serves both copies. It takes the original's writes, which the
  // miter asserts to be the mutant's too, and each copy reads it at its own
  // times. Only the 17 low bits of a word are ever read.
  logic [16:0] floor_memory [256];
  logic [16:0] original_word;
  logic [16:0] mutant_word;
  logic [16:0] requested_word;

  always_ff @(posedge clk) begin
    if (u_original.ram_ce && u_original.ram_we) begin
      floor_memory[u_original.ram_addr] <= u_original.ram_wdata[16:0];
    end
    if (u_original.ram_ce && !u_original.ram_we) begin
      original_word <= floor_memory[u_original.ram_addr];
    end
    if (u_mutant.ram_ce && !u_mutant.ram_we) begin
      mutant_word <= floor_memory[u_mutant.ram_addr];
    end
  end

  assign requested_word = floor_memory[u_original.read_addr_q];

  always_comb begin
    if (u_original.read_return) begin
      assume (u_original.ram_rdata[16:0] == original_word);
    end
    if (u_mutant.read_return) begin
      assume (u_mutant.ram_rdata[16:0] == mutant_word);
    end
  end

  // schedule seen at the inputs
  logic       initial_cycle = 1'b1;
  logic       read_req_q = 1'b0;
  logic [4:0] since_close = 5'd31;
  logic [4:0] since_request = 5'd31;
  logic       requested = 1'b0;
  logic       covered = 1'b0;
  logic       fresh = 1'b0;
  logic       dirty = 1'b1;
  logic [7:0] last_close_addr = '0;
  logic       last_close_update = 1'b0;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    read_req_q <= read_req;
    since_close <= close ? 5'd1 : (since_close == 5'd31 ? 5'd31 : since_close + 5'd1);
    since_request <= read_req ? 5'd1 : (since_request == 5'd31 ? 5'd31 : since_request + 5'd1);
    if (close) begin
      last_close_addr <= close_addr;
      last_close_update <= close_update;
    end
    if (!rst_n || abort || close) begin
      requested <= 1'b0;
    end else if (read_req) begin
      requested <= 1'b1;
    end
    if (!rst_n || abort) begin
      covered <= 1'b0;
      fresh <= 1'b0;
    end else begin
      if (close) begin
        covered <= requested;
      end
      if (read_req) begin
        fresh <= 1'b1;
      end
    end
    dirty <= !read_req && (dirty || (u_original.ram_ce && u_original.ram_we
                                     && u_original.ram_addr == u_original.read_addr_q));
  end

  // Both copies start from zeros, as the sign-off tool's own proofs do, and
  // from the power-on reset.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      for (int i = 0; i < 5; i++) begin
        assume (u_original.u_leakage.operand[i] == u_mutant.u_leakage.operand[i]);
      end
    end
  end

  // environment, as both checkers see it on every bench run
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assume (!read_req || original_init_done);
      assume (!(read_req && read_req_q));
      assume (!(close && since_close < 5'd16));
      assume (!(read_req && (close || since_close <= 5'd12)));
      if (close && !abort && (close_update || close_count == '0)) begin
        assume (requested);
      end
      if (read_req && since_close <= 5'd16 && last_close_update) begin
        assume (read_addr != last_close_addr);
      end
    end
  end

  // registers that the mutant leaves alone
  always_comb begin
    if (!initial_cycle) begin
      assert (u_original.init_done == u_mutant.init_done);
      assert (u_original.noise_log == u_mutant.noise_log);
      assert (u_original.noise_region == u_mutant.noise_region);
      assert (u_original.noise_valid == u_mutant.noise_valid);
      assert (u_original.read_addr_q == u_mutant.read_addr_q);
      assert (u_original.region_addr == u_mutant.region_addr);
      assert (u_original.region_count == u_mutant.region_count);
      assert (u_original.region_update == u_mutant.region_update);
      assert (u_original.stage_valid == u_mutant.stage_valid);
      assert (u_original.sweep_active == u_mutant.sweep_active);
      assert (u_original.sweep_addr == u_mutant.sweep_addr);
      assert (u_original.u_count_log.exponent_q == u_mutant.u_count_log.exponent_q);
      assert (u_original.u_count_log.log_out == u_mutant.u_count_log.log_out);
      assert (u_original.u_count_log.nonzero_q == u_mutant.u_count_log.nonzero_q);
      assert (u_original.u_leakage.apply == u_mutant.u_leakage.apply);
      assert (u_original.u_leakage.estimate_valid == u_mutant.u_leakage.estimate_valid);
      assert (u_original.u_leakage.numerator == u_mutant.u_leakage.numerator);
      for (int i = 0; i < 5; i++) begin
        assert (u_original.u_leakage.operand[i] == u_mutant.u_leakage.operand[i]);
      end
      assert (u_original.u_leakage.pattern == u_mutant.u_leakage.pattern);
      assert (u_original.u_leakage.product_carry == u_mutant.u_leakage.product_carry);
      assert (u_original.u_leakage.product_sum == u_mutant.u_leakage.product_sum);
      assert (u_original.u_leakage.slice == u_mutant.u_leakage.slice);
      assert (u_original.u_leakage.step == u_mutant.u_leakage.step);
      assert (u_original.u_leakage.sum == u_mutant.u_leakage.sum);
      assert (u_original.u_leakage.tap == u_mutant.u_leakage.tap);
      assert (u_original.u_sum_log.exponent_q == u_mutant.u_sum_log.exponent_q);
      assert (u_original.u_sum_log.log_out == u_mutant.u_sum_log.log_out);
      assert (u_original.u_sum_log.nonzero_q == u_mutant.u_sum_log.nonzero_q);
      assert (u_original.write_addr == u_mutant.write_addr);
      assert (u_original.write_pending == u_mutant.write_pending);
      if (u_original.write_pending) begin
        assert (u_original.write_floor == u_mutant.write_floor);
      end
    end
  end

  // invariants for the induction
  always_comb begin
    if (!initial_cycle) begin
      assert (!(u_original.u_leakage.estimate_valid && u_original.u_leakage.step == u_original.u_leakage.LAST_STEP));
      assert (!(u_original.u_leakage.estimate_valid && u_original.stage_valid[0]));
      assert (!(u_original.stage_valid[0] && u_original.stage_valid[1]));
      assert (!(u_original.stage_valid[1] && u_original.stage_valid[2]));
      assert (!(u_original.write_pending && u_original.stage_valid[2]));
      assert (u_original.init_done == !u_original.sweep_active);
      assert (!u_original.read_pending || !u_original.sweep_active);

      // the region pipeline counts from its close
      assert (u_original.u_leakage.step == 4'd15 || (u_original.u_leakage.step >= 4'd1 && u_original.u_leakage.step <= 4'd11));
      assert (u_original.u_leakage.step == 4'd15 || since_close == 5'(u_original.u_leakage.step));
      assert (!u_original.u_leakage.estimate_valid || since_close == 5'd12);
      assert (!u_original.stage_valid[0] || since_close == 5'd13);
      assert (!u_original.stage_valid[1] || since_close == 5'd14);
      assert (!u_original.stage_valid[2] || since_close == 5'd15);
      assert (!u_original.write_pending || since_close == 5'd16);
      assert (u_original.region_addr == last_close_addr);
      assert (!u_original.region_update || last_close_update);
      assert (!u_original.write_pending || (u_original.write_addr == u_original.region_addr && u_original.region_update));

      // a region that uses the floor had its request ahead of its close
      if ((u_original.u_leakage.step != 4'd15 || u_original.u_leakage.estimate_valid || u_original.stage_valid != '0)
          && (u_original.region_count == '0 || u_original.region_update)) begin
        assert (covered);
      end

      // the original reads once a request
      assert (!u_original.read_pending || since_request <= 5'd2);
      assert (!u_original.read_return || since_request <= 5'd3);

      // the requested word stays put until it is used
      if (requested) begin
        assert (fresh && !dirty && original_init_done);
        if (since_close <= 5'd16 && last_close_update) begin
          assert (u_original.read_addr_q != last_close_addr);
        end
      end
      if (covered && since_close <= 5'd13) begin
        assert (fresh && !dirty && since_request > since_close);
      end
      assert (!fresh || original_init_done);

      // both copies hold the requested word
      if (fresh && !dirty && since_request >= 5'd6) begin
        assert ({u_original.floor_valid_q, u_original.floor_q} == requested_word);
        assert ({u_mutant.floor_valid_q, u_mutant.floor_q} == requested_word);
        assert (!u_mutant.read_return || mutant_word == requested_word);
      end

      // and still at the region's estimate and update
      if (covered && since_close == 5'd14) begin
        assert ({u_mutant.floor_valid_q, u_mutant.floor_q} == {u_original.floor_valid_q, u_original.floor_q});
        assert (!u_mutant.read_return || mutant_word == {u_original.floor_valid_q, u_original.floor_q});
      end
      if (covered && since_close == 5'd15) begin
        assert ({u_mutant.floor_valid_q, u_mutant.floor_q} == {u_original.floor_valid_q, u_original.floor_q});
      end
    end
  end

  // the ports and the macro writes
  always_comb begin
    if (!initial_cycle) begin
      assert (original_init_done == mutant_init_done);
      assert (original_noise_valid == mutant_noise_valid);
      assert (original_noise_region == mutant_noise_region);
      assert (original_noise_log == mutant_noise_log);
      assert ((u_original.ram_ce && u_original.ram_we) == (u_mutant.ram_ce && u_mutant.ram_we));
      if (u_original.ram_ce && u_original.ram_we) begin
        assert (u_original.ram_addr == u_mutant.ram_addr);
        assert (u_original.ram_wdata == u_mutant.ram_wdata);
      end
    end
  end

endmodule
