module sme_tap_path (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0]       tap0_tdata,
  input  logic              tap0_tvalid,
  input  logic              tap0_tlast,
  input  logic [3:0]        tap0_tuser,
  input  logic [31:0]       tap1_tdata,
  input  logic              tap1_tvalid,
  input  logic              tap1_tlast,
  input  logic [3:0]        tap1_tuser,
  input  logic [31:0]       tap2_tdata,
  input  logic              tap2_tvalid,
  input  logic              tap2_tlast,
  input  logic [3:0]        tap2_tuser,
  input  logic [31:0]       tap3_tdata,
  input  logic              tap3_tvalid,
  input  logic              tap3_tlast,
  input  logic [3:0]        tap3_tuser,

  input  logic              list_start,
  input  logic [3:0]        list_tag,

  input  logic [15:0][31:0] seg_desc_a,
  input  logic [15:0][31:0] seg_desc_b,

  output logic              ctx_rd_en,
  output logic [7:0]        ctx_rd_addr,
  input  logic [31:0]       ctx_rd_data,

  output logic              rec_valid,
  output logic [63:0]       rec_data,
  output logic              seg_open,
  output logic [7:0]        seg_open_users,
  output logic              seg_close,
  output logic              seg_drop
);

  logic [31:0] retimed_data [4];
  logic [3:0]  retimed_valid;
  logic [3:0]  retimed_last;
  logic [3:0]  retimed_tag [4];

  logic [33:0] comb_data;
  logic        comb_valid;
  logic        comb_first;
  logic [3:0]  comb_tag;
  logic        comb_abort;
  logic        accept_ready;

  logic        init_done;
  logic        seg_start;
  logic [3:0]  seg_tag;
  logic        seg_format;
  logic [9:0]  seg_ext_margin;
  logic        seg_abort;
  logic        seg_done;

  logic        lead_valid;
  logic [7:0]  lead_tap;
  logic [15:0] tap_history;
  logic [17:0] tap_threshold;
  logic        update_valid;
  logic [7:0]  update_tap;
  logic [13:0] update_log;

  logic        floor_read;
  logic [7:0]  floor_addr;
  logic        noise_close;
  logic [41:0] noise_sum;
  logic [8:0]  noise_count;
  logic [7:0]  noise_addr;
  logic        noise_update;
  logic        noise_leak;
  logic [3:0]  noise_free;
  logic [1:0]  noise_peak;
  logic [4:0][16:0] noise_energy;
  logic        noise_valid;
  logic [3:0]  noise_region;
  logic [13:0] noise_log;

  logic        list_clear;
  logic        list_push;
  logic [13:0] list_entry;
  logic        result_push;
  logic [6:0]  result_slot;
  logic [21:0] result_entry;
  logic        miss_push;
  logic [6:0]  miss_slot;

  // retiming beside each partition
  sme_tap_retime u_retime0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (tap0_tdata),
    .in_tvalid  (tap0_tvalid),
    .in_tlast   (tap0_tlast),
    .in_tuser   (tap0_tuser),
    .out_tdata  (retimed_data[0]),
    .out_tvalid (retimed_valid[0]),
    .out_tlast  (retimed_last[0]),
    .out_tuser  (retimed_tag[0])
  );

  sme_tap_retime u_retime1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (tap1_tdata),
    .in_tvalid  (tap1_tvalid),
    .in_tlast   (tap1_tlast),
    .in_tuser   (tap1_tuser),
    .out_tdata  (retimed_data[1]),
    .out_tvalid (retimed_valid[1]),
    .out_tlast  (retimed_last[1]),
    .out_tuser  (retimed_tag[1])
  );

  sme_tap_retime u_retime2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (tap2_tdata),
    .in_tvalid  (tap2_tvalid),
    .in_tlast   (tap2_tlast),
    .in_tuser   (tap2_tuser),
    .out_tdata  (retimed_data[2]),
    .out_tvalid (retimed_valid[2]),
    .out_tlast  (retimed_last[2]),
    .out_tuser  (retimed_tag[2])
  );

  sme_tap_retime u_retime3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (tap3_tdata),
    .in_tvalid  (tap3_tvalid),
    .in_tlast   (tap3_tlast),
    .in_tuser   (tap3_tuser),
    .out_tdata  (retimed_data[3]),
    .out_tvalid (retimed_valid[3]),
    .out_tlast  (retimed_last[3]),
    .out_tuser  (retimed_tag[3])
  );

  sme_combiner u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap0_tdata   (retimed_data[0]),
    .tap0_tvalid  (retimed_valid[0]),
    .tap0_tlast   (retimed_last[0]),
    .tap0_tuser   (retimed_tag[0]),
    .tap1_tdata   (retimed_data[1]),
    .tap1_tvalid  (retimed_valid[1]),
    .tap1_tlast   (retimed_last[1]),
    .tap1_tuser   (retimed_tag[1]),
    .tap2_tdata   (retimed_data[2]),
    .tap2_tvalid  (retimed_valid[2]),
    .tap2_tlast   (retimed_last[2]),
    .tap2_tuser   (retimed_tag[2]),
    .tap3_tdata   (retimed_data[3]),
    .tap3_tvalid  (retimed_valid[3]),
    .tap3_tlast   (retimed_last[3]),
    .tap3_tuser   (retimed_tag[3]),
    .accept_ready (accept_ready),
    .comb_data    (comb_data),
    .comb_valid   (comb_valid),
    .comb_first   (comb_first),
    .comb_tag     (comb_tag),
    .comb_abort   (comb_abort),
    .seg_drop     (seg_drop)
  );

  sme_window_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .comb_data      (comb_data),
    .comb_valid     (comb_valid),
    .comb_first     (comb_first),
    .comb_tag       (comb_tag),
    .comb_abort     (comb_abort),
    .accept_ready   (accept_ready),
    .list_start     (list_start),
    .list_tag       (list_tag),
    .list_clear     (list_clear),
    .seg_desc_a     (seg_desc_a),
    .seg_desc_b     (seg_desc_b),
    .ctx_rd_en      (ctx_rd_en),
    .ctx_rd_addr    (ctx_rd_addr),
    .ctx_rd_data    (ctx_rd_data),
    .seg_open       (seg_open),
    .seg_open_users (seg_open_users),
    .seg_closed     (seg_close),
    .seg_start      (seg_start),
    .seg_tag        (seg_tag),
    .seg_format     (seg_format),
    .seg_ext_margin (seg_ext_margin),
    .seg_abort      (seg_abort),
    .seg_done       (seg_done),
    .lead_valid     (lead_valid),
    .lead_tap       (lead_tap),
    .tap_history    (tap_history),
    .tap_threshold  (tap_threshold),
    .update_valid   (update_valid),
    .update_tap     (update_tap),
    .update_log     (update_log),
    .floor_read     (floor_read),
    .floor_addr     (floor_addr),
    .noise_close    (noise_close),
    .noise_sum      (noise_sum),
    .noise_count    (noise_count),
    .noise_addr     (noise_addr),
    .noise_update   (noise_update),
    .noise_leak     (noise_leak),
    .noise_free     (noise_free),
    .noise_peak     (noise_peak),
    .noise_energy   (noise_energy),
    .list_push      (list_push),
    .list_entry     (list_entry),
    .result_push    (result_push),
    .result_slot    (result_slot),
    .result_entry   (result_entry),
    .miss_push      (miss_push),
    .miss_slot      (miss_slot)
  );

  sme_pdp_history u_pdp_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (seg_abort),
    .seg_start     (seg_start),
    .seg_tag       (seg_tag),
    .ext_margin    (seg_ext_margin),
    .seg_done      (seg_done),
    .lead_valid    (lead_valid),
    .lead_tap      (lead_tap),
    .update_valid  (update_valid),
    .update_tap    (update_tap),
    .update_log    (update_log),
    .tap_history   (tap_history),
    .tap_threshold (tap_threshold)
  );

  sme_noise_floor u_noise_floor (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_done    (init_done),
    .abort        (seg_abort),
    .read_req     (floor_read),
    .read_addr    (floor_addr),
    .close        (noise_close),
    .close_sum    (noise_sum),
    .close_count  (noise_count),
    .close_addr   (noise_addr),
    .close_update (noise_update),
    .close_leak   (noise_leak),
    .close_free   (noise_free),
    .close_peak   (noise_peak),
    .close_energy (noise_energy),
    .noise_valid  (noise_valid),
    .noise_region (noise_region),
    .noise_log    (noise_log)
  );

  sme_record_format u_record_format (
    .clk          (clk),
    .rst_n        (rst_n),
    .seg_start    (seg_start),
    .seg_tag      (seg_tag),
    .seg_format   (seg_format),
    .seg_abort    (seg_abort),
    .list_clear   (list_clear),
    .list_push    (list_push),
    .list_entry   (list_entry),
    .result_push  (result_push),
    .result_slot  (result_slot),
    .result_entry (result_entry),
    .miss_push    (miss_push),
    .miss_slot    (miss_slot),
    .noise_valid  (noise_valid),
    .noise_region (noise_region),
    .noise_log    (noise_log),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .seg_close    (seg_close)
  );

endmodule
