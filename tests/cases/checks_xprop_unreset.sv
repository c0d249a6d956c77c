// A stand-in for mou_top whose link request register has no reset, so link_req_valid stays
// unknown after reset until the first request arrives.
module mou_top (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic [23:0] lane_req_valid,
  output logic [23:0] lane_req_ready,
  output logic [23:0] lane_rsp_valid,
  output logic [11:0] link_req_valid,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_req_ready <= '0;
      lane_rsp_valid <= '0;
    end else begin
      lane_req_ready <= '1;
      lane_rsp_valid <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (|lane_req_valid) begin
      link_req_valid <= lane_req_valid[11:0];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

endmodule
