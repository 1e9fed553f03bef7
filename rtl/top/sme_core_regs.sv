module sme_core_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bus_req,
  input  logic [8:0]       bus_addr,
  input  logic             bus_write,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,

  input  logic [3:0][7:0]  part_status,
  output logic             cfg_wen,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic             slot_strobe,
  output logic             slot_start,

  output logic [15:0][31:0] seg_desc_a,
  output logic [15:0][31:0] seg_desc_b,
  input  logic             ctx_rd_en,
  input  logic [7:0]       ctx_rd_addr,
  output logic [31:0]      ctx_rd_data,
  input  logic             seg_drop,
  input  logic             rpt_drop
);

  localparam logic [7:0] CFG_CLEAR_STATUS = 8'h10;

  localparam logic [2:0] MISC_STATUS = 3'd0;
  localparam logic [2:0] MISC_SLOT_STATUS = 3'd1;
  localparam logic [2:0] MISC_SEG_DROPS = 3'd2;
  localparam logic [2:0] MISC_RPT_DROPS = 3'd3;
  localparam logic [2:0] MISC_SLOT_COUNT = 3'd4;
  localparam logic [2:0] MISC_CONTROL = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    APPLY,
    CONTEXT_READ,
    DONE
  } state_t;

  state_t      state;
  logic        req_seen;
  logic [8:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  logic        is_context;
  logic        is_misc;
  logic        is_seg_b;
  logic [3:0]  seg_index;
  logic [2:0]  misc_index;
  logic        apply;
  logic        register_apply;
  logic        context_access;

  logic        seg_a_write;
  logic        seg_b_write;
  logic        seg_drops_clear;
  logic        rpt_drops_clear;
  logic        status_clear;

  logic [3:0][7:0] status_q;
  logic [31:0] slot_status;
  logic [31:0] slot_count;
  logic [31:0] seg_drops;
  logic [31:0] rpt_drops;
  logic        slot_strobe_q;
  logic        slot_clear;
  logic        slot_copy;

  logic [31:0] misc_rdata;
  logic [31:0] seg_rdata;

  logic        ctx_ce;
  logic        ctx_we;
  logic [7:0]  ctx_addr;
  logic [31:0] ctx_rd_out;
  logic        pipeline_read_q;

  // request from fabric_clk
  // The synchronizer leaves a core reset showing a request and the handshake
  // starts in DONE, so a request still held from before the reset is waited
  // out and never applied or acknowledged twice.
  sme_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_req),
    .q     (req_seen)
  );

  // address fields
  assign is_context = addr_q[8];
  assign is_misc = addr_q[5];
  assign is_seg_b = addr_q[4];
  assign seg_index = addr_q[3:0];
  assign misc_index = addr_q[2:0];

  // an unapplied request is dropped as soon as the synchronized request falls
  assign apply = (state == APPLY) & req_seen;
  assign register_apply = apply & !is_context;
  assign context_access = apply & is_context & !ctx_rd_en;

  assign seg_a_write = register_apply & write_q & !is_misc & !is_seg_b;
  assign seg_b_write = register_apply & write_q & !is_misc & is_seg_b;
  assign seg_drops_clear = register_apply & write_q & is_misc & (misc_index == MISC_SEG_DROPS);
  assign rpt_drops_clear = register_apply & write_q & is_misc & (misc_index == MISC_RPT_DROPS);
  assign status_clear = register_apply & write_q & is_misc & (misc_index == MISC_CONTROL) & wdata_q[0];

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DONE;
      bus_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= APPLY;
          end
        end

        APPLY: begin
          if (!req_seen) begin
            state <= IDLE;
          end else if (!is_context) begin
            state <= DONE;
            bus_ack <= 1'b1;
          end else if (!ctx_rd_en) begin
            if (write_q) begin
              state <= DONE;
              bus_ack <= 1'b1;
            end else begin
              state <= CONTEXT_READ;
            end
          end
        end

        CONTEXT_READ: begin
          if (req_seen) begin
            state <= DONE;
            bus_ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        DONE: begin
          if (!req_seen) begin
            state <= IDLE;
            bus_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // capture of the held bus
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      addr_q <= bus_addr;
      write_q <= bus_write;
      wdata_q <= bus_wdata;
    end
  end

  // read data, held while bus_ack is high
  always_comb begin
    case (misc_index)
      MISC_STATUS: misc_rdata = status_q;
      MISC_SLOT_STATUS: misc_rdata = slot_status;
      MISC_SEG_DROPS: misc_rdata = seg_drops;
      MISC_RPT_DROPS: misc_rdata = rpt_drops;
      MISC_SLOT_COUNT: misc_rdata = slot_count;
      default: misc_rdata = 32'h0000_0000;
    endcase
  end

  assign seg_rdata = is_seg_b ? seg_desc_b[seg_index] : seg_desc_a[seg_index];

  always_ff @(posedge clk) begin
    if (register_apply && !write_q) begin
      bus_rdata <= is_misc ? misc_rdata : seg_rdata;
    end else if (state == CONTEXT_READ) begin
      bus_rdata <= ctx_rd_out;
    end
  end

  // segment descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_desc_a <= '0;
      seg_desc_b <= '0;
    end else begin
      if (seg_a_write) begin
        seg_desc_a[seg_index] <= wdata_q;
      end
      if (seg_b_write) begin
        seg_desc_b[seg_index] <= wdata_q;
      end
    end
  end

  // configuration broadcast to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wen <= 1'b0;
    end else begin
      cfg_wen <= seg_a_write | status_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_a_write || status_clear) begin
      cfg_addr <= seg_a_write ? {4'h0, seg_index} : CFG_CLEAR_STATUS;
      cfg_wdata <= wdata_q;
    end
  end

  // partition status and slot strobe
  // Each partition registers slot_start again and clears its status in the
  // cycle after, keeping an event of that cycle. slot_clear is high in that
  // cycle and status_q holds its status one edge later, when slot_copy takes
  // it, so every event is copied or kept. SLOT_COUNT counts with the copy so
  // that a new count always comes with its SLOT_STATUS.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      slot_status <= '0;
      slot_count <= '0;
      slot_strobe_q <= 1'b0;
      slot_start <= 1'b0;
      slot_clear <= 1'b0;
      slot_copy <= 1'b0;
    end else begin
      status_q <= part_status;
      slot_strobe_q <= slot_strobe;
      slot_start <= slot_strobe_q;
      slot_clear <= slot_start;
      slot_copy <= slot_clear;
      if (slot_copy) begin
        slot_status <= status_q;
        slot_count <= slot_count + 32'd1;
      end
    end
  end

  // drop counters, saturating
  // a drop in the cycle of the clearing write is counted after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_drops <= '0;
      rpt_drops <= '0;
    end else begin
      if (seg_drops_clear) begin
        seg_drops <= {31'd0, seg_drop};
      end else if (seg_drop && !(&seg_drops)) begin
        seg_drops <= seg_drops + 32'd1;
      end
      if (rpt_drops_clear) begin
        rpt_drops <= {31'd0, rpt_drop};
      end else if (rpt_drop && !(&rpt_drops)) begin
        rpt_drops <= rpt_drops + 32'd1;
      end
    end
  end

  // context table, tracker reads first
  assign ctx_ce = ctx_rd_en | context_access;
  assign ctx_we = context_access & write_q;
  assign ctx_addr = ctx_rd_en ? ctx_rd_addr : addr_q[7:0];

  sme_spram_256x32 u_context (
    .clk     (clk),
    .ce_in   (ctx_ce),
    .we_in   (ctx_we),
    .addr_in (ctx_addr),
    .wd_in   (wdata_q),
    .rd_out  (ctx_rd_out)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_read_q <= 1'b0;
    end else begin
      pipeline_read_q <= ctx_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (pipeline_read_q) begin
      ctx_rd_data <= ctx_rd_out;
    end
  end

endmodule
