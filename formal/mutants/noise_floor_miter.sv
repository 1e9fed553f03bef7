// miter of sme_noise_floor against its mutant copy, under the window tracker's schedule
module noise_floor_miter (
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

  logic       initial_cycle = 1'b1;
  logic       read_req_q = 1'b0;
  logic       abort_q;
  logic       close_q = 1'b0;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    read_req_q <= read_req;
    abort_q <= abort;
    close_q <= close;
    read_addr_q <= read_addr;
  end

  // Both copies start from zeros, as the sign-off tool's own proofs do, and
  // from the power-on reset. The macro is cut out: both copies read the same
  // word, which holds as long as they send it the same requests.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      for (int i = 0; i < 5; i++) begin
        assume (u_original.u_leakage.operand[i] == u_mutant.u_leakage.operand[i]);
      end
    end
    assume (u_original.ram_rdata == u_mutant.ram_rdata);
  end

  // Environment, as the window tracker drives it: requests only once the
  // clearing sweep is done, the request address held in the cycle after a
  // request, and requests and region closes each at least two cycles apart.
  always_comb begin
    if (!initial_cycle && rst_n) begin
      assume (!read_req || original_init_done);
      if (read_req_q && !abort_q) begin
        assume (read_addr == read_addr_q);
      end
      assume (!(close && close_q));
      assume (!(read_req && read_req_q));
    end
  end

  // invariants for the induction: every register but the mutated one is equal
  always_comb begin
    if (!initial_cycle) begin
      assert (u_original.floor_q == u_mutant.floor_q);
      assert (u_original.floor_valid_q == u_mutant.floor_valid_q);
      assert (u_original.init_done == u_mutant.init_done);
      assert (u_original.noise_log == u_mutant.noise_log);
      assert (u_original.noise_region == u_mutant.noise_region);
      assert (u_original.noise_valid == u_mutant.noise_valid);
      assert (u_original.read_pending == u_mutant.read_pending);
      assert (u_original.read_return == u_mutant.read_return);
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
      assert (u_original.write_floor == u_mutant.write_floor);
      assert (u_original.write_pending == u_mutant.write_pending);
      assert (!(u_original.u_leakage.estimate_valid && u_original.u_leakage.step == u_original.u_leakage.LAST_STEP));
      assert (!(u_original.u_leakage.estimate_valid && u_original.stage_valid[0]));
      assert (!(u_original.stage_valid[0] && u_original.stage_valid[1]));
      assert (!(u_original.stage_valid[1] && u_original.stage_valid[2]));
      assert (!(u_original.write_pending && u_original.stage_valid[2]));
      assert (!u_original.read_pending || !u_original.sweep_active);
      assert (!u_original.read_pending || u_original.read_addr_q == u_mutant.read_addr_q
              || read_req_q);
      if (u_original.read_pending && read_req_q && !abort_q) begin
        assert (u_mutant.read_addr_q == read_addr_q);
      end
      assert (!(u_original.read_pending && !read_req_q && u_original.write_pending));
      assert (u_original.init_done == !u_original.sweep_active);
    end
  end

  // the ports and the macro requests
  always_comb begin
    if (!initial_cycle) begin
      assert (original_init_done == mutant_init_done);
      assert (original_noise_valid == mutant_noise_valid);
      assert (original_noise_region == mutant_noise_region);
      assert (original_noise_log == mutant_noise_log);
      assert (u_original.ram_ce == u_mutant.ram_ce);
      if (u_original.ram_ce) begin
        assert (u_original.ram_we == u_mutant.ram_we);
        assert (u_original.ram_addr == u_mutant.ram_addr);
      end
      if (u_original.ram_ce && u_original.ram_we) begin
        assert (u_original.ram_wdata == u_mutant.ram_wdata);
      end
    end
  end

endmodule
