module mou_link_edge (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         slice_req_valid,
  input  logic [127:0] slice_req_payload,
  output logic         slice_req_credit,
  output logic         slice_rsp_valid,
  output logic [79:0]  slice_rsp_payload,

  output logic         port_req_valid,
  output logic [127:0] port_req_payload,
  input  logic         port_req_credit,
  input  logic         port_rsp_valid,
  input  logic [79:0]  port_rsp_payload,

  output logic         busy
);

  logic         req_valid_q;
  logic [127:0] req_payload_q;
  logic         credit_q;
  logic         rsp_valid_q;
  logic [79:0]  rsp_payload_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      credit_q    <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      req_valid_q <= slice_req_valid;
      credit_q    <= port_req_credit;
      rsp_valid_q <= port_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    req_payload_q <= slice_req_payload;
    rsp_payload_q <= port_rsp_payload;
  end

  assign port_req_valid    = req_valid_q & port_rst_n;
  assign port_req_payload  = req_payload_q;
  assign slice_req_credit  = credit_q;
  assign slice_rsp_valid   = rsp_valid_q;
  assign slice_rsp_payload = rsp_payload_q;

  assign busy = req_valid_q | rsp_valid_q;

endmodule
