// miter of sme_accumulator against a mutant that changes its macro reads, compared at the ports
module accumulator_miter
  import sme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    energy_valid,
  input  logic                    energy_first,
  input  logic [ENERGY_WIDTH-1:0] energy,
  input  logic                    blk_push,
  input  logic [1:0]              blk_seq,
  input  logic [3:0]              blk_antenna,
  input  logic [3:0]              blk_tag,
  input  logic                    blk_format,
  input  logic                    seg_abort,
  input  logic [1:0]              seg_abort_seq
);

  logic [TAP_WIDTH-1:0] original_tap_tdata;
  logic                 original_tap_tvalid;
  logic                 original_tap_tlast;
  logic [3:0]           original_tap_tuser;
  logic                 original_acc_overflow;
  logic [3:0]           original_acc_overflow_tag;
  logic [TAP_WIDTH-1:0] mutant_tap_tdata;
  logic                 mutant_tap_tvalid;
  logic                 mutant_tap_tlast;
  logic [3:0]           mutant_tap_tuser;
  logic                 mutant_acc_overflow;
  logic [3:0]           mutant_acc_overflow_tag;

  sme_accumulator u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .energy_valid     (energy_valid),
    .energy_first     (energy_first),
    .energy           (energy),
    .blk_push         (blk_push),
    .blk_seq          (blk_seq),
    .blk_antenna      (blk_antenna),
    .blk_tag          (blk_tag),
    .blk_format       (blk_format),
    .seg_abort        (seg_abort),
    .seg_abort_seq    (seg_abort_seq),
    .tap_tdata        (original_tap_tdata),
    .tap_tvalid       (original_tap_tvalid),
    .tap_tlast        (original_tap_tlast),
    .tap_tuser        (original_tap_tuser),
    .acc_overflow     (original_acc_overflow),
    .acc_overflow_tag (original_acc_overflow_tag)
  );

  sme_accumulator_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .energy_valid     (energy_valid),
    .energy_first     (energy_first),
    .energy           (energy),
    .blk_push         (blk_push),
    .blk_seq          (blk_seq),
    .blk_antenna      (blk_antenna),
    .blk_tag          (blk_tag),
    .blk_format       (blk_format),
    .seg_abort        (seg_abort),
    .seg_abort_seq    (seg_abort_seq),
    .tap_tdata        (mutant_tap_tdata),
    .tap_tvalid       (mutant_tap_tvalid),
    .tap_tlast        (mutant_tap_tlast),
    .tap_tuser        (mutant_tap_tuser),
    .acc_overflow     (mutant_acc_overflow),
    .acc_overflow_tag (mutant_acc_overflow_tag)
  );

  // One memory serves both copies. It takes the original's writes, which the
  // miter asserts to be the mutant's too. Each copy's read word changes only on
  // its own reads and holds otherwise, as the macro's does.
  logic [63:0] tap_memory [128];
  logic [63:0] original_word;
  logic [63:0] mutant_word;

  always_ff @(posedge clk) begin
    if (u_original.port_write_q) begin
      tap_memory[u_original.port_write_address_q] <= (u_original.port_write_data_q & u_original.port_write_mask_q)
                                                   | (tap_memory[u_original.port_write_address_q] & ~u_original.port_write_mask_q);
    end
    if (u_original.port_read_q) begin
      original_word <= tap_memory[u_original.port_read_address_q];
    end
    if (u_mutant.port_read_q) begin
      mutant_word <= tap_memory[u_mutant.port_read_address_q];
    end
  end

  always_comb begin
    assume (u_original.port_read_data == original_word);
    assume (u_mutant.port_read_data == mutant_word);
  end

  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // both copies start from zeros and from the power-on reset
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (original_word == mutant_word);
    end
  end

  // the ports and the macro writes
  always_comb begin
    if (!initial_cycle) begin
      assert (original_tap_tvalid == mutant_tap_tvalid);
      assert (original_tap_tlast == mutant_tap_tlast);
      assert (original_tap_tuser == mutant_tap_tuser);
      assert (original_tap_tdata == mutant_tap_tdata);
      assert (original_acc_overflow == mutant_acc_overflow);
      assert (original_acc_overflow_tag == mutant_acc_overflow_tag);
      assert (u_original.port_write_q == u_mutant.port_write_q);
      if (u_original.port_write_q) begin
        assert (u_original.port_write_address_q == u_mutant.port_write_address_q);
        assert ((u_original.port_write_data_q & u_original.port_write_mask_q)
                == (u_mutant.port_write_data_q & u_mutant.port_write_mask_q));
        assert (u_original.port_write_mask_q == u_mutant.port_write_mask_q);
      end
    end
  end

endmodule
