module mou_lane_edge (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        lanes_open,

  input  logic        port_req_valid,
  output logic        port_req_ready,
  input  logic        port_req_store,
  input  logic [39:0] port_req_addr,
  input  logic [63:0] port_req_data,
  input  logic [7:0]  port_req_strobe,
  input  logic [3:0]  port_req_class,
  input  logic [7:0]  port_req_tag,

  output logic        slice_req_valid,
  input  logic        slice_req_ready,
  output logic        slice_req_store,
  output logic [39:0] slice_req_addr,
  output logic [63:0] slice_req_data,
  output logic [7:0]  slice_req_strobe,
  output logic [3:0]  slice_req_class,
  output logic [7:0]  slice_req_tag,

  input  logic        slice_rsp_valid,
  output logic        slice_rsp_ready,
  input  logic [7:0]  slice_rsp_tag,
  input  logic [63:0] slice_rsp_data,
  input  logic        slice_rsp_error,

  output logic        port_rsp_valid,
  input  logic        port_rsp_ready,
  output logic [7:0]  port_rsp_tag,
  output logic [63:0] port_rsp_data,
  output logic        port_rsp_error,

  output logic        busy
);

  // request registers
  logic        req_ready_q;
  logic        req_valid_q;
  logic        req_store_q;
  logic [39:0] req_addr_q;
  logic [63:0] req_data_q;
  logic [7:0]  req_strobe_q;
  logic [3:0]  req_class_q;
  logic [7:0]  req_tag_q;

  // The port reset is asserted asynchronously, so the port closes as soon as the core reset
  // pin falls. It comes from a synchronizer of its own to keep the output path short.
  assign port_req_ready = req_ready_q & port_rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      req_ready_q <= slice_req_ready & lanes_open;
      req_valid_q <= port_req_valid & port_req_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    req_store_q  <= port_req_store;
    req_addr_q   <= port_req_addr;
    req_data_q   <= port_req_data;
    req_strobe_q <= port_req_strobe;
    req_class_q  <= port_req_class;
    req_tag_q    <= port_req_tag;
  end

  assign slice_req_valid  = req_valid_q;
  assign slice_req_store  = req_store_q;
  assign slice_req_addr   = req_addr_q;
  assign slice_req_data   = req_data_q;
  assign slice_req_strobe = req_strobe_q;
  assign slice_req_class  = req_class_q;
  assign slice_req_tag    = req_tag_q;

  // response buffer
  logic        head_valid_q;
  logic [7:0]  head_tag_q;
  logic [63:0] head_data_q;
  logic        head_error_q;
  logic        tail_valid_q;
  logic [7:0]  tail_tag_q;
  logic [63:0] tail_data_q;
  logic        tail_error_q;
  logic        rsp_ready_q;
  logic        take;
  logic        head_free;
  logic        tail_valid_next;

  assign take = slice_rsp_valid & rsp_ready_q;
  assign head_free = ~head_valid_q | port_rsp_ready;

  always_comb begin
    if (head_free) begin
      tail_valid_next = tail_valid_q & take;
    end else begin
      tail_valid_next = tail_valid_q | take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      tail_valid_q <= 1'b0;
      rsp_ready_q   <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= tail_valid_q | take;
      end
      tail_valid_q <= tail_valid_next;
      rsp_ready_q   <= ~tail_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_free) begin
      if (tail_valid_q) begin
        head_tag_q   <= tail_tag_q;
        head_data_q  <= tail_data_q;
        head_error_q <= tail_error_q;
      end else begin
        head_tag_q   <= slice_rsp_tag;
        head_data_q  <= slice_rsp_data;
        head_error_q <= slice_rsp_error;
      end
    end
    if (take) begin
      tail_tag_q   <= slice_rsp_tag;
      tail_data_q  <= slice_rsp_data;
      tail_error_q <= slice_rsp_error;
    end
  end

  assign slice_rsp_ready = rsp_ready_q;
  assign port_rsp_valid  = head_valid_q & port_rst_n;
  assign port_rsp_tag    = head_tag_q;
  assign port_rsp_data   = head_data_q;
  assign port_rsp_error  = head_error_q;

  assign busy = req_valid_q | head_valid_q | tail_valid_q;

endmodule
