module sme_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        bus_req,
  output logic [8:0]  bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        core_rst_n,
  input  logic        test_mode
);

  localparam logic [31:0] ID_VALUE = 32'h534D_4501;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;

  logic        ack_seen;
  logic        core_out_of_reset;
  logic        core_out_of_reset_q;
  logic        core_unbroken;
  logic        core_running;

  logic        transfer;
  logic        word_access;
  logic        is_id;
  logic        is_segment;
  logic        is_misc;
  logic        is_context;
  logic        misc_read_only;
  logic        core_access;
  logic        access_error;

  // crossings from core_clk
  // the synchronizers come out of fabric reset showing a busy, running core,
  // so a stale acknowledge is always waited out and the first access after the
  // reset is not refused
  sme_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_ack),
    .q     (ack_seen)
  );

  sme_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_out_of_reset)
  );

  // A core reset can be shorter than a fabric_clk period and fall between two
  // samples of the level, so a flop that it clears asynchronously holds it
  // until the next edge. That path releases one cycle after the level, so in
  // the level's first cycle high the level alone shows the core running.
  sme_pulse_sync u_core_reset_catch (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .pulse_n   (core_rst_n),
    .q         (core_unbroken)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_out_of_reset_q <= 1'b1;
    end else begin
      core_out_of_reset_q <= core_out_of_reset;
    end
  end

  assign core_running = core_out_of_reset & (core_unbroken | !core_out_of_reset_q);

  // address phase decode
  assign transfer = hsel & hready & htrans[1] & ready_q;
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign is_id = haddr[15:2] == 14'h0000;
  assign is_segment = haddr[15:7] == 9'b0000_0001_0;
  assign is_misc = (haddr[15:7] == 9'b0000_0001_1) & (haddr[6:5] == 2'b00) & (haddr[4:2] <= 3'd5);
  assign is_context = haddr[15:10] == 6'b0001_00;
  assign misc_read_only = (haddr[4:2] == 3'd0) | (haddr[4:2] == 3'd1) | (haddr[4:2] == 3'd4);
  assign core_access = is_segment | is_context | (is_misc & !(hwrite & misc_read_only));
  assign access_error = !word_access | !((is_id & !hwrite) | core_access) | (core_access & !core_running);

  // transfer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      case (state)
        IDLE,
        ERROR_SECOND: begin
          resp_q <= 1'b0;
          if (transfer) begin
            if (access_error) begin
              state <= ERROR_FIRST;
              ready_q <= 1'b0;
              resp_q <= 1'b1;
            end else if (core_access) begin
              state <= DATA;
              ready_q <= 1'b0;
            end else begin
              state <= IDLE;
            end
          end else begin
            state <= IDLE;
          end
        end

        DATA: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (!ack_seen) begin
            state <= REQUEST;
            bus_req <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            state <= IDLE;
            ready_q <= 1'b1;
            bus_req <= 1'b0;
          end else if (!core_running) begin
            state <= ERROR_FIRST;
            resp_q <= 1'b1;
            bus_req <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ready_q <= 1'b1;
        end

        default: begin
          state <= IDLE;
          ready_q <= 1'b1;
          resp_q <= 1'b0;
          bus_req <= 1'b0;
        end
      endcase
    end
  end

  // held bus, changed only while bus_req is low
  always_ff @(posedge clk) begin
    if (rst_n && transfer) begin
      bus_addr <= {haddr[12], haddr[9:2]};
      bus_write <= hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DATA) begin
      bus_wdata <= hwdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (rst_n && transfer && is_id) begin
      rdata_q <= ID_VALUE;
    end else if (state == REQUEST && ack_seen) begin
      rdata_q <= bus_rdata;
    end
  end

  // the fabric reset synchronizer clears the response in the cycle the reset asserts
  assign hreadyout = ready_q & rst_n;
  assign hresp = resp_q & rst_n;
  assign hrdata = rdata_q;

endmodule
