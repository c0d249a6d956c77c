module mou_link_port
  import mou_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                queue_valid,
  input  logic [SLOT_W-1:0]   queue_slot,
  input  logic [DATA_W-1:0]   queue_control,
  input  logic [DATA_W-1:0]   queue_data,
  output logic                link_req_valid,
  output logic [REQ_W-1:0]    link_req_payload,

  input  logic                link_req_credit,
  input  logic                release_valid,
  output logic                credit_ok,

  input  logic                link_rsp_valid,
  input  logic [RSP_W-1:0]    link_rsp_payload,
  output logic                lookup_valid,
  output logic [SLOT_W-1:0]   lookup_slot,
  input  logic                lookup_hit,
  input  logic                lookup_store,
  output logic                return_accept,
  output logic                return_error,
  output logic                write_valid,
  output logic [SLOT_W-1:0]   write_slot,
  output logic [DATA_W-1:0]   write_data,

  output logic [ERR_W-1:0]    error_event
);

  // request payload with its parity
  logic [ADDR_W-1:0] address;
  logic [STRB_W-1:0] strobe;
  logic              store;
  logic [REQ_W-1:0]  payload;
  logic              payload_clk;
  logic              valid_q;
  logic [REQ_W-1:0]  payload_q;

  assign address = queue_control[AC_ADDR +: ADDR_W];
  assign strobe = queue_control[AC_STRB +: STRB_W];
  assign store = queue_control[AC_STORE];

  always_comb begin
    payload[REQ_ADDR +: ADDR_W] = address;
    payload[REQ_APAR] = ^{address, strobe, store, queue_slot};
    payload[REQ_DATA +: DATA_W] = queue_data;
    payload[REQ_DPAR +: 8] = byte_parity(queue_data);
    payload[REQ_STRB +: STRB_W] = strobe;
    payload[REQ_STORE] = store;
    payload[REQ_SLOT +: SLOT_W] = queue_slot;
  end

  mou_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (queue_valid),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk)
    payload_q <= payload;

  always_ff @(posedge clk)
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= queue_valid;

  assign link_req_valid = valid_q;
  assign link_req_payload = payload_q;

  // credits
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [CREDIT_W-1:0] credits_q;
  logic                overflow;

  assign overflow = link_req_credit && !release_valid && credits_q == CREDIT_W'(CREDITS);

  always_ff @(posedge clk)
    if (!rst_n)
      credits_q <= CREDIT_W'(CREDITS);
    else if (release_valid && !link_req_credit)
      credits_q <= credits_q - CREDIT_W'(1);
    else if (link_req_credit && !release_valid && !overflow)
      credits_q <= credits_q + CREDIT_W'(1);

  assign credit_ok = credits_q != '0;

  // return checks
  logic [DATA_W-1:0] data;
  logic              control_bad;
  logic              data_bad;
  logic              kind_ok;

  assign data = link_rsp_payload[RSP_DATA +: DATA_W];
  assign control_bad = ^link_rsp_payload[RSP_KIND:RSP_CPAR];
  assign data_bad = |(return_data_parity(data) ^ link_rsp_payload[RSP_DPAR +: 7]);
  assign kind_ok = lookup_store == link_rsp_payload[RSP_KIND];

  assign lookup_valid = link_rsp_valid;
  assign lookup_slot = link_rsp_payload[RSP_SLOT +: SLOT_W];
  assign return_accept = link_rsp_valid && !control_bad && lookup_hit && kind_ok;
  assign return_error = link_rsp_payload[RSP_ERROR] || data_bad;

  always_comb begin
    error_event = '0;
    error_event[ERR_UNKNOWN_SLOT] = link_rsp_valid && !lookup_hit;
    error_event[ERR_KIND] = link_rsp_valid && lookup_hit && !kind_ok;
    error_event[ERR_CONTROL_PARITY] = link_rsp_valid && control_bad;
    error_event[ERR_DATA_PARITY] = return_accept && data_bad;
    error_event[ERR_CREDIT_OVERFLOW] = overflow;
  end

  // accepted return, written to the return buffer next cycle
  logic              data_clk;
  logic              write_valid_q;
  logic [SLOT_W-1:0] write_slot_q;
  logic [DATA_W-1:0] write_data_q;

  // the hold registers load every return, because the slot lookup is too late for the gate enable
  mou_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (link_rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_slot_q <= lookup_slot;
    write_data_q <= data;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= return_accept;

  assign write_valid = write_valid_q;
  assign write_slot = write_slot_q;
  assign write_data = write_data_q;

endmodule
