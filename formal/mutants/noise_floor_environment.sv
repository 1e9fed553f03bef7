// the environment that the noise_floor miter assumes, checked on every bench run
module noise_floor_environment (
  input logic       clk,
  input logic       rst_n,
  input logic       init_done,
  input logic       abort,
  input logic       read_req,
  input logic [7:0] read_addr,
  input logic       close
);

  logic       read_req_q = 1'b0;
  logic       abort_q = 1'b0;
  logic       close_q = 1'b0;
  logic [7:0] read_addr_q;

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_req && !init_done) begin
        $error("noise_floor environment: read request during the clearing sweep");
      end
      if (read_req_q && !abort_q && read_addr != read_addr_q) begin
        $error("noise_floor environment: request address changed in the cycle after the request");
      end
      if (close && close_q) begin
        $error("noise_floor environment: region closes in consecutive cycles");
      end
      if (read_req && read_req_q) begin
        $error("noise_floor environment: read requests in consecutive cycles");
      end
    end
    read_req_q <= read_req;
    abort_q <= abort;
    close_q <= close;
    read_addr_q <= read_addr;
  end

endmodule
