module sme (
  input  logic [31:0] smp0_tdata,
  input  logic        smp0_tvalid,
  input  logic [9:0]  smp0_tuser,
  input  logic        smp0_tlast,
  output logic        smp0_tready,
  input  logic [31:0] smp1_tdata,
  input  logic        smp1_tvalid,
  input  logic [9:0]  smp1_tuser,
  input  logic        smp1_tlast,
  output logic        smp1_tready,
  input  logic [31:0] smp2_tdata,
  input  logic        smp2_tvalid,
  input  logic [9:0]  smp2_tuser,
  input  logic        smp2_tlast,
  output logic        smp2_tready,
  input  logic [31:0] smp3_tdata,
  input  logic        smp3_tvalid,
  input  logic [9:0]  smp3_tuser,
  input  logic        smp3_tlast,
  output logic        smp3_tready,

  input  logic        slot_strobe,

  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic                  core_reset_sync_n;
  logic                  core_reset_stage_n;
  logic                  core_rst_n;
  logic [3:0]            part_rst_n;
  logic [3:0]            part_released;
  logic                  core_released;
  logic                  fabric_reset_sync_n;

  logic [3:0]            part_smp_tvalid;
  logic [3:0]            part_smp_tready;
  logic [3:0][31:0]      tap_tdata;
  logic [3:0]            tap_tvalid;
  logic [3:0]            tap_tlast;
  logic [3:0][3:0]       tap_tuser;
  logic [3:0][7:0]       part_status;
  logic [3:0][7:0]       part_scan_out;

  logic                  cfg_wen;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  slot_start;

  logic                  bus_req;
  logic [8:0]            bus_addr;
  logic                  bus_write;
  logic [31:0]           bus_wdata;
  logic                  bus_ack;
  logic [31:0]           bus_rdata;

  logic [15:0][31:0]     seg_desc_a;
  logic [15:0][31:0]     seg_desc_b;
  logic                  ctx_rd_en;
  logic [7:0]            ctx_rd_addr;
  logic [31:0]           ctx_rd_data;
  logic                  rec_valid;
  logic [63:0]           rec_data;
  logic                  seg_open;
  logic [7:0]            seg_open_users;
  logic                  seg_close;
  logic                  seg_drop;
  logic                  rpt_drop;
  logic                  list_start;
  logic [3:0]            list_tag;
  logic                  port0_live;
  logic                  port0_valid;
  logic                  port0_ready;
  logic                  port0_last;
  logic [3:0]            port0_subcarrier;
  logic [3:0]            port0_tag;

  // core reset
  sme_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_sync_n)
  );

  // two stages to every partition and to the top core logic, so all of them
  // leave reset in the same cycle
  always_ff @(posedge clk) begin
    core_reset_stage_n <= core_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    part_rst_n <= {4{core_reset_stage_n}};
    core_rst_n <= core_reset_stage_n;
  end

  // no reset stage on the way to each partition is low
  assign part_released = {4{core_reset_sync_n && core_reset_stage_n}} & part_rst_n;

  // nor on the way to the top's core logic
  assign core_released = core_reset_sync_n && core_reset_stage_n && core_rst_n;

  // fabric reset
  sme_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_sync_n)
  );

  // partitions
  sme_partition u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (part_scan_out[0]),
    .smp_tdata  (smp0_tdata),
    .smp_tvalid (part_smp_tvalid[0]),
    .smp_tlast  (smp0_tlast),
    .smp_tuser  (smp0_tuser),
    .smp_tready (part_smp_tready[0]),
    .tap_tdata  (tap_tdata[0]),
    .tap_tvalid (tap_tvalid[0]),
    .tap_tlast  (tap_tlast[0]),
    .tap_tuser  (tap_tuser[0]),
    .cfg_wen    (cfg_wen),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .slot_start (slot_start),
    .part_id    (2'd0),
    .status     (part_status[0])
  );

  sme_partition u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[0]),
    .scan_out   (part_scan_out[1]),
    .smp_tdata  (smp1_tdata),
    .smp_tvalid (part_smp_tvalid[1]),
    .smp_tlast  (smp1_tlast),
    .smp_tuser  (smp1_tuser),
    .smp_tready (part_smp_tready[1]),
    .tap_tdata  (tap_tdata[1]),
    .tap_tvalid (tap_tvalid[1]),
    .tap_tlast  (tap_tlast[1]),
    .tap_tuser  (tap_tuser[1]),
    .cfg_wen    (cfg_wen),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .slot_start (slot_start),
    .part_id    (2'd1),
    .status     (part_status[1])
  );

  sme_partition u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[1]),
    .scan_out   (part_scan_out[2]),
    .smp_tdata  (smp2_tdata),
    .smp_tvalid (part_smp_tvalid[2]),
    .smp_tlast  (smp2_tlast),
    .smp_tuser  (smp2_tuser),
    .smp_tready (part_smp_tready[2]),
    .tap_tdata  (tap_tdata[2]),
    .tap_tvalid (tap_tvalid[2]),
    .tap_tlast  (tap_tlast[2]),
    .tap_tuser  (tap_tuser[2]),
    .cfg_wen    (cfg_wen),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .slot_start (slot_start),
    .part_id    (2'd2),
    .status     (part_status[2])
  );

  sme_partition u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[2]),
    .scan_out   (part_scan_out[3]),
    .smp_tdata  (smp3_tdata),
    .smp_tvalid (part_smp_tvalid[3]),
    .smp_tlast  (smp3_tlast),
    .smp_tuser  (smp3_tuser),
    .smp_tready (part_smp_tready[3]),
    .tap_tdata  (tap_tdata[3]),
    .tap_tvalid (tap_tvalid[3]),
    .tap_tlast  (tap_tlast[3]),
    .tap_tuser  (tap_tuser[3]),
    .cfg_wen    (cfg_wen),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .slot_start (slot_start),
    .part_id    (2'd3),
    .status     (part_status[3])
  );

  // Sample ready ports, one register beside each port. Each is cleared by the
  // raw reset, so it drops in the cycle the reset asserts, is held low until the
  // reset has reached its partition, and rises one cycle after its partition's
  // own ready.
  sme_ready_flop u_smp0_ready (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .released   (part_released[0]),
    .ready      (part_smp_tready[0]),
    .port_ready (smp0_tready)
  );

  sme_ready_flop u_smp1_ready (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .released   (part_released[1]),
    .ready      (part_smp_tready[1]),
    .port_ready (smp1_tready)
  );

  sme_ready_flop u_smp2_ready (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .released   (part_released[2]),
    .ready      (part_smp_tready[2]),
    .port_ready (smp2_tready)
  );

  sme_ready_flop u_smp3_ready (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .released   (part_released[3]),
    .ready      (part_smp_tready[3]),
    .port_ready (smp3_tready)
  );

  // The partition's own ready rises one cycle before the port register after a reset, and falls
  // only when the reset reaches the partition. A sample therefore goes on to the partition only
  // while its port shows ready.
  assign part_smp_tvalid[0] = smp0_tvalid && smp0_tready;
  assign part_smp_tvalid[1] = smp1_tvalid && smp1_tready;
  assign part_smp_tvalid[2] = smp2_tvalid && smp2_tready;
  assign part_smp_tvalid[3] = smp3_tvalid && smp3_tready;

  // last subcarrier of a segment at port 0
  // The tracker fetches the segment's user list from here, while the partitions still hold the
  // segment, so that the whole list is decoded before tap 0 arrives. The port is sampled before the
  // signals are combined, and port0_live drops a sample taken while the core was held in reset.
  always_ff @(posedge clk) begin
    port0_live <= core_rst_n;
    port0_valid <= smp0_tvalid;
    port0_ready <= smp0_tready;
    port0_last <= smp0_tlast;
    port0_subcarrier <= smp0_tuser[3:0];
    port0_tag <= smp0_tuser[9:6];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      list_start <= 1'b0;
    end else begin
      list_start <= port0_live && port0_valid && port0_ready && port0_last
                 && (port0_subcarrier == 4'hf);
    end
  end

  always_ff @(posedge clk) begin
    list_tag <= port0_tag;
  end

  // tap combiner, window tracker and histories
  sme_tap_path u_tap_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap0_tdata     (tap_tdata[0]),
    .tap0_tvalid    (tap_tvalid[0]),
    .tap0_tlast     (tap_tlast[0]),
    .tap0_tuser     (tap_tuser[0]),
    .tap1_tdata     (tap_tdata[1]),
    .tap1_tvalid    (tap_tvalid[1]),
    .tap1_tlast     (tap_tlast[1]),
    .tap1_tuser     (tap_tuser[1]),
    .tap2_tdata     (tap_tdata[2]),
    .tap2_tvalid    (tap_tvalid[2]),
    .tap2_tlast     (tap_tlast[2]),
    .tap2_tuser     (tap_tuser[2]),
    .tap3_tdata     (tap_tdata[3]),
    .tap3_tvalid    (tap_tvalid[3]),
    .tap3_tlast     (tap_tlast[3]),
    .tap3_tuser     (tap_tuser[3]),
    .list_start     (list_start),
    .list_tag       (list_tag),
    .seg_desc_a     (seg_desc_a),
    .seg_desc_b     (seg_desc_b),
    .ctx_rd_en      (ctx_rd_en),
    .ctx_rd_addr    (ctx_rd_addr),
    .ctx_rd_data    (ctx_rd_data),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .seg_open       (seg_open),
    .seg_open_users (seg_open_users),
    .seg_close      (seg_close),
    .seg_drop       (seg_drop)
  );

  // registers, context table and configuration
  sme_core_regs u_core_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bus_req     (bus_req),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .part_status (part_status),
    .cfg_wen     (cfg_wen),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .slot_strobe (slot_strobe),
    .slot_start  (slot_start),
    .seg_desc_a  (seg_desc_a),
    .seg_desc_b  (seg_desc_b),
    .ctx_rd_en   (ctx_rd_en),
    .ctx_rd_addr (ctx_rd_addr),
    .ctx_rd_data (ctx_rd_data),
    .seg_drop    (seg_drop),
    .rpt_drop    (rpt_drop)
  );

  // report buffer
  sme_report u_report (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .released       (core_released),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .seg_open       (seg_open),
    .seg_open_users (seg_open_users),
    .seg_close      (seg_close),
    .rpt_drop       (rpt_drop),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tlast      (rpt_tlast),
    .rpt_tready     (rpt_tready)
  );

  // ahb-lite slave on fabric_clk
  // hburst and hprot carry nothing the slave needs, every access is a single word
  sme_ahb_slave u_ahb_slave (
    .clk        (fabric_clk),
    .rst_n      (fabric_reset_sync_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .bus_req    (bus_req),
    .bus_addr   (bus_addr),
    .bus_write  (bus_write),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode)
  );

  // scan chains
  // Chain i runs through chain i of the partitions in turn. The top's own
  // flops are stitched in after placement, between the last partition and
  // scan_out[i], and on their own between scan_in[8] and scan_out[8].
  assign scan_out = {1'b0, part_scan_out[3]};

endmodule
