// the region and request schedule that the read_pending miter assumes, checked on every bench run
module noise_floor_read_environment (
  input logic       clk,
  input logic       rst_n,
  input logic       abort,
  input logic       read_req,
  input logic [7:0] read_addr,
  input logic       close,
  input logic [8:0] close_count,
  input logic [7:0] close_addr,
  input logic       close_update
);

  logic [4:0] since_close = 5'd31;
  logic       requested = 1'b0;
  logic [7:0] last_close_addr = '0;
  logic       last_close_update = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (close && since_close < 5'd16) begin
        $error("noise_floor read environment: region closes less than 16 cycles apart");
      end
      if (read_req && (close || since_close <= 5'd12)) begin
        $error("noise_floor read environment: read request within 12 cycles after a region close");
      end
      if (close && !abort && (close_update || close_count == '0) && !requested) begin
        $error("noise_floor read environment: region close that uses the floor without a request since the last close, abort or reset");
      end
      if (read_req && since_close <= 5'd16 && last_close_update && read_addr == last_close_addr) begin
        $error("noise_floor read environment: read request for the address of a region closed with an update less than 17 cycles before");
      end
    end
    since_close <= close ? 5'd1 : (since_close == 5'd31 ? 5'd31 : since_close + 5'd1);
    if (!rst_n || abort || close) begin
      requested <= 1'b0;
    end else if (read_req) begin
      requested <= 1'b1;
    end
    if (close) begin
      last_close_addr <= close_addr;
      last_close_update <= close_update;
    end
  end

endmodule
