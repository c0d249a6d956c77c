module mou_slice
  import mou_pkg::LANES, mou_pkg::LINKS, mou_pkg::CLASSES, mou_pkg::ADDR_W, mou_pkg::DATA_W, mou_pkg::STRB_W, mou_pkg::CLASS_W, mou_pkg::TAG_W, mou_pkg::TIME_W, mou_pkg::STAMP_W, mou_pkg::SLOT_W, mou_pkg::REQ_W, mou_pkg::RSP_W, mou_pkg::ERR_W, mou_pkg::ERR_UNKNOWN_SLOT, mou_pkg::ERR_KIND, mou_pkg::ERR_CONTROL_PARITY;
#(
  parameter int OT_ENTRIES = mou_pkg::OT_ENTRIES,
  localparam int EW = $clog2(OT_ENTRIES)
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out,
  input  logic [2:0]                 cfg_slice_index,

  input  logic [LANES-1:0]           lane_req_valid,
  output logic [LANES-1:0]           lane_req_ready,
  input  logic [LANES-1:0]           lane_req_store,
  input  logic [LANES*ADDR_W-1:0]    lane_req_addr,
  input  logic [LANES*DATA_W-1:0]    lane_req_data,
  input  logic [LANES*STRB_W-1:0]    lane_req_strobe,
  input  logic [LANES*CLASS_W-1:0]   lane_req_class,
  input  logic [LANES*TAG_W-1:0]     lane_req_tag,

  output logic [LANES-1:0]           lane_rsp_valid,
  output logic [LANES*TAG_W-1:0]     lane_rsp_tag,
  output logic [LANES*DATA_W-1:0]    lane_rsp_data,
  output logic [LANES-1:0]           lane_rsp_error,
  input  logic [LANES-1:0]           lane_rsp_ready,

  output logic [LINKS-1:0]           link_req_valid,
  output logic [LINKS*REQ_W-1:0]     link_req_payload,
  input  logic [LINKS-1:0]           link_req_credit,
  input  logic [LINKS-1:0]           link_rsp_valid,
  input  logic [LINKS*RSP_W-1:0]     link_rsp_payload,

  input  logic [TIME_W-1:0]          time_stamp,
  output logic [CLASSES*STAMP_W-1:0] token_out_watermark,
  input  logic [CLASSES*STAMP_W-1:0] token_in_watermark,
  input  logic [CLASSES*CLASSES-1:0] cfg_class_order,
  input  logic [CLASSES-1:0]         cfg_class_span,

  output logic                       status_drained,
  output logic                       status_idle,
  output logic                       status_fatal,
  output logic [ERR_W-1:0]           status_error
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // configuration and remote watermarks
  logic [CLASSES*CLASSES-1:0] class_order_q;
  logic [CLASSES-1:0]         class_span_q;
  logic [CLASSES*STAMP_W-1:0] remote_q;
  logic [2:0]                 slice_index_q;

  // the slice index is static, but it arrives late at the pins and feeds every stamp compare
  always_ff @(posedge clk_core) begin
    slice_index_q <= cfg_slice_index;
    class_order_q <= cfg_class_order;
    class_span_q <= cfg_class_span;
    remote_q <= token_in_watermark;
  end

  // ingress to ordering table and request queue
  logic [LANES-1:0]         candidate_valid;
  logic [LANES*EW-1:0]      candidate_entry;
  logic [LANES-1:0]         alloc_use;
  logic [LANES*2-1:0]       alloc_order;
  logic [LANES*2-1:0]       alloc_lane;
  logic [LANES*CLASS_W-1:0] alloc_class;
  logic [LANES-1:0]         alloc_link;
  logic [LANES-1:0]         alloc_store;
  logic [LANES*TAG_W-1:0]   alloc_tag;
  logic [LANES*TIME_W-1:0]  alloc_time;
  logic [LANES*LANES-1:0]   alloc_source;
  logic [LANES*CLASS_W-1:0] lane_head_class;
  logic [LANES*TIME_W-1:0]  lane_head_time;
  logic [LANES*2-1:0]       lane_order;
  logic                     ingress_busy;
  logic [LINKS-1:0]         slot_valid;
  logic [LINKS*SLOT_W-1:0]  slot_next;
  logic [LINKS-1:0]         stage_write;
  logic [LINKS*EW-1:0]      stage_entry;
  logic [LINKS*ADDR_W-1:0]  stage_addr;
  logic [LINKS*DATA_W-1:0]  stage_data;
  logic [LINKS*STRB_W-1:0]  stage_strobe;
  logic [LINKS-1:0]         stage_store;

  // oldest waiting operation of each class
  logic [CLASSES-1:0]        waiting_valid;
  logic [CLASSES*TIME_W-1:0] waiting_time;
  logic [CLASSES*2-1:0]      waiting_lane;

  // ordering table to the queues and links
  logic [LINKS-1:0]         credit_ok;
  logic [LINKS-1:0]         release_valid;
  logic [LINKS*SLOT_W-1:0]  release_slot;
  logic [LINKS-1:0]         lookup_valid;
  logic [LINKS*SLOT_W-1:0]  lookup_slot;
  logic [LINKS-1:0]         lookup_hit;
  logic [LINKS-1:0]         lookup_store;
  logic [LINKS-1:0]         return_accept;
  logic [LINKS-1:0]         return_error;
  logic                     table_busy;

  // entry state for the response order
  logic [OT_ENTRIES-1:0]         free_entry;
  logic [OT_ENTRIES-1:0]         entry_alloc;
  logic [OT_ENTRIES-1:0]         entry_valid;
  logic [OT_ENTRIES-1:0]         entry_returned;
  logic [OT_ENTRIES-1:0]         entry_link;
  logic [OT_ENTRIES*2-1:0]       entry_lane;
  logic [OT_ENTRIES*CLASS_W-1:0] entry_class;
  logic [OT_ENTRIES*SLOT_W-1:0]  entry_slot;
  logic [OT_ENTRIES*TAG_W-1:0]   entry_tag;
  logic [OT_ENTRIES-1:0]         entry_error;

  // queue, return buffer and links
  logic [LINKS-1:0]         queue_valid;
  logic [LINKS*SLOT_W-1:0]  queue_slot;
  logic [LINKS*DATA_W-1:0]  queue_control;
  logic [LINKS*DATA_W-1:0]  queue_data;
  logic [LINKS-1:0]         free_valid;
  logic [LINKS*SLOT_W-1:0]  free_slot;
  logic [LINKS-1:0]         write_valid;
  logic [LINKS*SLOT_W-1:0]  write_slot;
  logic [LINKS*DATA_W-1:0]  write_data;
  logic [ERR_W-1:0]         error_event [LINKS];
  logic                     response_busy;

  logic status_fatal_q;

  mou_ingress #(
    .ENTRIES (OT_ENTRIES)
  ) u_ingress (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .stop            (status_fatal_q),
    .lane_req_valid  (lane_req_valid),
    .lane_req_ready  (lane_req_ready),
    .lane_req_store  (lane_req_store),
    .lane_req_addr   (lane_req_addr),
    .lane_req_data   (lane_req_data),
    .lane_req_strobe (lane_req_strobe),
    .lane_req_class  (lane_req_class),
    .lane_req_tag    (lane_req_tag),
    .time_stamp      (time_stamp),
    .candidate_valid (candidate_valid),
    .candidate_entry (candidate_entry),
    .alloc_use       (alloc_use),
    .alloc_order     (alloc_order),
    .alloc_lane      (alloc_lane),
    .alloc_class     (alloc_class),
    .alloc_link      (alloc_link),
    .alloc_store     (alloc_store),
    .alloc_tag       (alloc_tag),
    .alloc_time      (alloc_time),
    .alloc_source    (alloc_source),
    .lane_head_class (lane_head_class),
    .lane_head_time  (lane_head_time),
    .lane_order      (lane_order),
    .slot_valid      (slot_valid),
    .stage_write     (stage_write),
    .stage_entry     (stage_entry),
    .stage_addr      (stage_addr),
    .stage_data      (stage_data),
    .stage_strobe    (stage_strobe),
    .stage_store     (stage_store),
    .waiting_valid   (waiting_valid),
    .waiting_time    (waiting_time),
    .waiting_lane    (waiting_lane),
    .busy            (ingress_busy)
  );

  mou_order_table #(
    .ENTRIES (OT_ENTRIES)
  ) u_order_table (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .slice_index      (slice_index_q),
    .time_stamp       (time_stamp),
    .class_order      (class_order_q),
    .class_span       (class_span_q),
    .remote_watermark (remote_q),
    .watermark        (token_out_watermark),
    .candidate_valid  (candidate_valid),
    .candidate_entry  (candidate_entry),
    .alloc_use        (alloc_use),
    .alloc_order      (alloc_order),
    .alloc_lane       (alloc_lane),
    .alloc_class      (alloc_class),
    .alloc_link       (alloc_link),
    .alloc_store      (alloc_store),
    .alloc_tag        (alloc_tag),
    .alloc_time       (alloc_time),
    .alloc_source     (alloc_source),
    .lane_head_class  (lane_head_class),
    .lane_head_time   (lane_head_time),
    .lane_order       (lane_order),
    .waiting_valid    (waiting_valid),
    .waiting_time     (waiting_time),
    .waiting_lane     (waiting_lane),
    .stage_write      (stage_write),
    .stage_entry      (stage_entry),
    .stage_slot       (slot_next),
    .credit_ok        (credit_ok),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_hit       (lookup_hit),
    .lookup_store     (lookup_store),
    .return_accept    (return_accept),
    .return_error     (return_error),
    .free_entry       (free_entry),
    .entry_alloc      (entry_alloc),
    .entry_valid      (entry_valid),
    .entry_returned   (entry_returned),
    .entry_link       (entry_link),
    .entry_lane       (entry_lane),
    .entry_class      (entry_class),
    .entry_slot       (entry_slot),
    .entry_tag        (entry_tag),
    .entry_error      (entry_error),
    .busy             (table_busy)
  );

  mou_request_queue u_request_queue (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .slot_valid    (slot_valid),
    .slot_next     (slot_next),
    .write_valid   (stage_write),
    .write_addr    (stage_addr),
    .write_data    (stage_data),
    .write_strobe  (stage_strobe),
    .write_store   (stage_store),
    .read_valid    (release_valid),
    .read_slot     (release_slot),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .queue_valid   (queue_valid),
    .queue_slot    (queue_slot),
    .queue_control (queue_control),
    .queue_data    (queue_data)
  );

  mou_return_buffer #(
    .ENTRIES (OT_ENTRIES)
  ) u_return_buffer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .entry_alloc    (entry_alloc),
    .entry_valid    (entry_valid),
    .entry_returned (entry_returned),
    .entry_link     (entry_link),
    .entry_lane     (entry_lane),
    .entry_class    (entry_class),
    .entry_slot     (entry_slot),
    .entry_tag      (entry_tag),
    .entry_error    (entry_error),
    .alloc_source    (alloc_source),
    .lane_head_class (lane_head_class),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_tag   (lane_rsp_tag),
    .lane_rsp_data  (lane_rsp_data),
    .lane_rsp_error (lane_rsp_error),
    .lane_rsp_ready (lane_rsp_ready),
    .free_entry     (free_entry),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .busy           (response_busy)
  );

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    mou_link_port u_link_port (
      .clk              (clk_core),
      .rst_n            (rst_n),
      .test_enable      (scan_en),
      .queue_valid      (queue_valid[k]),
      .queue_slot       (queue_slot[k*SLOT_W +: SLOT_W]),
      .queue_control    (queue_control[k*DATA_W +: DATA_W]),
      .queue_data       (queue_data[k*DATA_W +: DATA_W]),
      .link_req_valid   (link_req_valid[k]),
      .link_req_payload (link_req_payload[k*REQ_W +: REQ_W]),
      .link_req_credit  (link_req_credit[k]),
      .release_valid    (release_valid[k]),
      .credit_ok        (credit_ok[k]),
      .link_rsp_valid   (link_rsp_valid[k]),
      .link_rsp_payload (link_rsp_payload[k*RSP_W +: RSP_W]),
      .lookup_valid     (lookup_valid[k]),
      .lookup_slot      (lookup_slot[k*SLOT_W +: SLOT_W]),
      .lookup_hit       (lookup_hit[k]),
      .lookup_store     (lookup_store[k]),
      .return_accept    (return_accept[k]),
      .return_error     (return_error[k]),
      .write_valid      (write_valid[k]),
      .write_slot       (write_slot[k*SLOT_W +: SLOT_W]),
      .write_data       (write_data[k*DATA_W +: DATA_W]),
      .error_event      (error_event[k])
    );
  end

  // status
  logic [ERR_W-1:0] errors;
  logic             fatal;
  logic             status_drained_q;
  logic             status_idle_q;
  logic [ERR_W-1:0] status_error_q;

  assign errors = error_event[0] | error_event[1];
  assign fatal = errors[ERR_UNKNOWN_SLOT] || errors[ERR_KIND] || errors[ERR_CONTROL_PARITY];

  always_ff @(posedge clk_core)
    if (!rst_n) begin
      status_drained_q <= 1'b0;
      status_idle_q <= 1'b0;
      status_fatal_q <= 1'b0;
    end else begin
      status_drained_q <= !ingress_busy && !(|lane_req_valid);
      status_idle_q <= !ingress_busy && !(|lane_req_valid) && !table_busy && !response_busy;
      status_fatal_q <= status_fatal_q || fatal;
    end

  // no reset, so that a detection in the cycle before a core reset is still passed on
  always_ff @(posedge clk_core)
    status_error_q <= errors;

  assign status_drained = status_drained_q;
  assign status_idle = status_idle_q;
  assign status_fatal = status_fatal_q;
  assign status_error = status_error_q;

endmodule
