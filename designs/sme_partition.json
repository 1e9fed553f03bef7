{
  "top": "sme_partition",
  "files": [
    "rtl/sme_pkg.sv",
    "rtl/lib/sme_clock_gate.sv",
    "rtl/lib/sme_ready_flop.sv",
    "rtl/lib/sme_regfile_128x64.sv",
    "rtl/lib/sme_regfile_32x46.sv",
    "rtl/lib/sme_regfile_64x64.sv",
    "rtl/lib/sme_reset_sync.sv",
    "rtl/lib/sme_spram_256x128.sv",
    "rtl/lib/sme_spram_256x32.sv",
    "rtl/lib/sme_spram_256x64.sv",
    "rtl/lib/sme_sync.sv",
    "rtl/partition/sme_accumulator.sv",
    "rtl/partition/sme_bf2.sv",
    "rtl/partition/sme_block_fifo.sv",
    "rtl/partition/sme_booth_rows.sv",
    "rtl/partition/sme_booth_sum.sv",
    "rtl/partition/sme_conj_mult.sv",
    "rtl/partition/sme_correlator.sv",
    "rtl/partition/sme_cos_rom.sv",
    "rtl/partition/sme_idft.sv",
    "rtl/partition/sme_part_config.sv",
    "rtl/partition/sme_part_input.sv",
    "rtl/partition/sme_partition.sv",
    "rtl/partition/sme_pipe_delay.sv",
    "rtl/partition/sme_pucch_buffer.sv",
    "rtl/partition/sme_pucch_phase_rom.sv",
    "rtl/partition/sme_ref_lookup.sv",
    "rtl/partition/sme_sdf_stage_mem.sv",
    "rtl/partition/sme_sdf_stage_reg.sv",
    "rtl/partition/sme_tap_energy.sv",
    "rtl/partition/sme_twiddle.sv",
    "rtl/partition/sme_twiddle_rom_16.sv",
    "rtl/partition/sme_twiddle_rom_256.sv",
    "rtl/partition/sme_twiddle_rom_64.sv",
    "rtl/partition/sme_zc_angle.sv",
    "rtl/partition/sme_zc_phase.sv",
    "rtl/partition/sme_zc_prime_rom.sv",
    "rtl/partition/sme_zc_reciprocal_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sme_tb",
    "files": [
      "rtl/top/sme.sv",
      "rtl/top/sme_ahb_slave.sv",
      "rtl/top/sme_combiner.sv",
      "rtl/top/sme_core_regs.sv",
      "rtl/top/sme_log2.sv",
      "rtl/top/sme_noise_floor.sv",
      "rtl/top/sme_pdp_history.sv",
      "rtl/top/sme_pending_buffer.sv",
      "rtl/top/sme_pulse_sync.sv",
      "rtl/top/sme_record_format.sv",
      "rtl/top/sme_report.sv",
      "rtl/top/sme_tap_path.sv",
      "rtl/top/sme_tap_retime.sv",
      "rtl/top/sme_window_tracker.sv",
      "tb/sme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stall",
      "+test=framing",
      "+test=context",
      "+test=pucch16",
      "+test=registers",
      "+test=tracker",
      "+test=block_queue",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sme_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sme_partition/config.mk",
    "sdc": [
      "flow/constraints/sme_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
