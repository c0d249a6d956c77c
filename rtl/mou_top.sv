module mou_top (
  input  logic          clk_core,
  input  logic          clk_fab,
  input  logic          rst_core_n,
  input  logic          rst_fab_n,

  input  logic [23:0]   lane_req_valid,
  output logic [23:0]   lane_req_ready,
  input  logic [23:0]   lane_req_store,
  input  logic [959:0]  lane_req_addr,
  input  logic [1535:0] lane_req_data,
  input  logic [191:0]  lane_req_strobe,
  input  logic [95:0]   lane_req_class,
  input  logic [191:0]  lane_req_tag,

  output logic [23:0]   lane_rsp_valid,
  input  logic [23:0]   lane_rsp_ready,
  output logic [191:0]  lane_rsp_tag,
  output logic [1535:0] lane_rsp_data,
  output logic [23:0]   lane_rsp_error,

  output logic [11:0]   link_req_valid,
  output logic [1535:0] link_req_payload,
  input  logic [11:0]   link_req_credit,
  input  logic [11:0]   link_rsp_valid,
  input  logic [959:0]  link_rsp_payload,

  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [55:0]   scan_in,
  output logic [55:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic fab_rst_n;

  mou_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mou_reset_sync u_reset_sync_fab (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  // The error path to ERROR is cleared by the fabric reset, so it has a copy on clk_core.
  logic error_rst_n;

  mou_reset_sync u_reset_sync_error (
    .clk       (clk_core),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (error_rst_n)
  );

  // port resets
  // Each slice's lane and link outputs are closed by a core reset synchronizer of their own,
  // placed beside them, because one copy in the west arm cannot reach the far ports in a cycle.
  logic [5:0] port_rst_n;

  for (genvar s = 0; s < 6; s++) begin : g_port_reset
    mou_reset_sync u_reset_sync (
      .clk       (clk_core),
      .rst_in_n  (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (port_rst_n[s])
    );
  end

  // lane edge
  logic                    lanes_open;
  logic [23:0]             lane_busy;
  logic [23:0]             edge_req_valid;
  logic [23:0]             edge_req_ready;
  logic [23:0]             edge_req_store;
  logic [23:0][39:0]       edge_req_addr;
  logic [23:0][63:0]       edge_req_data;
  logic [23:0][7:0]        edge_req_strobe;
  logic [23:0][3:0]        edge_req_class;
  logic [23:0][7:0]        edge_req_tag;
  logic [23:0]             edge_rsp_valid;
  logic [23:0]             edge_rsp_ready;
  logic [23:0][7:0]        edge_rsp_tag;
  logic [23:0][63:0]       edge_rsp_data;
  logic [23:0]             edge_rsp_error;

  for (genvar l = 0; l < 24; l++) begin : g_lane
    mou_lane_edge u_lane_edge (
      .clk_core         (clk_core),
      .rst_n            (core_rst_n),
      .port_rst_n       (port_rst_n[l / 4]),
      .lanes_open       (lanes_open),
      .port_req_valid   (lane_req_valid[l]),
      .port_req_ready   (lane_req_ready[l]),
      .port_req_store   (lane_req_store[l]),
      .port_req_addr    (lane_req_addr[40*l +: 40]),
      .port_req_data    (lane_req_data[64*l +: 64]),
      .port_req_strobe  (lane_req_strobe[8*l +: 8]),
      .port_req_class   (lane_req_class[4*l +: 4]),
      .port_req_tag     (lane_req_tag[8*l +: 8]),
      .slice_req_valid  (edge_req_valid[l]),
      .slice_req_ready  (edge_req_ready[l]),
      .slice_req_store  (edge_req_store[l]),
      .slice_req_addr   (edge_req_addr[l]),
      .slice_req_data   (edge_req_data[l]),
      .slice_req_strobe (edge_req_strobe[l]),
      .slice_req_class  (edge_req_class[l]),
      .slice_req_tag    (edge_req_tag[l]),
      .slice_rsp_valid  (edge_rsp_valid[l]),
      .slice_rsp_ready  (edge_rsp_ready[l]),
      .slice_rsp_tag    (edge_rsp_tag[l]),
      .slice_rsp_data   (edge_rsp_data[l]),
      .slice_rsp_error  (edge_rsp_error[l]),
      .port_rsp_valid   (lane_rsp_valid[l]),
      .port_rsp_ready   (lane_rsp_ready[l]),
      .port_rsp_tag     (lane_rsp_tag[8*l +: 8]),
      .port_rsp_data    (lane_rsp_data[64*l +: 64]),
      .port_rsp_error   (lane_rsp_error[l]),
      .busy             (lane_busy[l])
    );
  end

  // link edge
  logic [11:0]             link_busy;
  logic [11:0]             edge_link_req_valid;
  logic [11:0][127:0]      edge_link_req_payload;
  logic [11:0]             edge_link_req_credit;
  logic [11:0]             edge_link_rsp_valid;
  logic [11:0][79:0]       edge_link_rsp_payload;

  for (genvar k = 0; k < 12; k++) begin : g_link
    mou_link_edge u_link_edge (
      .clk_core          (clk_core),
      .rst_n             (core_rst_n),
      .port_rst_n        (port_rst_n[k / 2]),
      .slice_req_valid   (edge_link_req_valid[k]),
      .slice_req_payload (edge_link_req_payload[k]),
      .slice_req_credit  (edge_link_req_credit[k]),
      .slice_rsp_valid   (edge_link_rsp_valid[k]),
      .slice_rsp_payload (edge_link_rsp_payload[k]),
      .port_req_valid    (link_req_valid[k]),
      .port_req_payload  (link_req_payload[128*k +: 128]),
      .port_req_credit   (link_req_credit[k]),
      .port_rsp_valid    (link_rsp_valid[k]),
      .port_rsp_payload  (link_rsp_payload[80*k +: 80]),
      .busy              (link_busy[k])
    );
  end

  // token merge
  logic [5:0][15:0][20:0]  token_out;
  logic [5:0][15:0][20:0]  token_in;

  logic [1:0][15:0][20:0]  half_oldest;

  mou_token_merge u_token_merge (
    .clk_core    (clk_core),
    .watermark   (token_out),
    .merged      (token_in),
    .half_oldest (half_oldest)
  );

  // stamp counter and age guard
  logic [5:0][15:0]        time_stamp;
  logic                    age_hold;

  mou_time u_time (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .any_ready     (|lane_req_ready),
    .oldest_first  (half_oldest[0]),
    .oldest_second (half_oldest[1]),
    .time_stamp    (time_stamp),
    .age_hold      (age_hold)
  );

  // registers and configuration crossing
  logic [15:0][15:0]       fab_class_order;
  logic [15:0]             fab_class_span;
  logic                    fab_mask_commit;
  logic                    fab_write_ready;
  logic                    fab_config_pending;
  logic                    fab_idle;
  logic                    fab_core_reset;
  logic                    fab_age_hold;
  logic [5:0]              fab_fatal;
  logic [4:0]              fab_error_event;
  logic [15:0][15:0]       cfg_class_order;
  logic [15:0]             cfg_class_span;
  logic [5:0]              status_drained;
  logic [5:0]              status_idle;
  logic [5:0]              status_fatal;
  logic [5:0][4:0]         status_error;
  logic                    core_idle;

  mou_ahb_regs #(
    .ENTRIES (mou_pkg::OT_ENTRIES)
  ) u_ahb_regs (
    .clk_fab           (clk_fab),
    .rst_n             (fab_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .class_order_next  (fab_class_order),
    .class_span_next   (fab_class_span),
    .mask_commit       (fab_mask_commit),
    .write_ready       (fab_write_ready),
    .config_pending    (fab_config_pending),
    .status_idle       (fab_idle),
    .status_core_reset (fab_core_reset),
    .status_age_hold   (fab_age_hold),
    .status_fatal      (fab_fatal),
    .error_event       (fab_error_event)
  );

  mou_config_sync u_config_sync (
    .clk_fab            (clk_fab),
    .rst_fab_n          (fab_rst_n),
    .fab_class_order    (fab_class_order),
    .fab_class_span     (fab_class_span),
    .fab_mask_commit    (fab_mask_commit),
    .fab_write_ready    (fab_write_ready),
    .fab_config_pending (fab_config_pending),
    .fab_idle           (fab_idle),
    .fab_core_reset     (fab_core_reset),
    .fab_age_hold       (fab_age_hold),
    .fab_fatal          (fab_fatal),
    .fab_error_event    (fab_error_event),
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .rst_error_n        (error_rst_n),
    .core_drained       (status_drained),
    .core_edge_empty    (~(|edge_req_valid)),
    .core_idle          (core_idle),
    .core_age_hold      (age_hold),
    .core_fatal         (status_fatal),
    .core_error         (status_error),
    .core_class_order   (cfg_class_order),
    .core_class_span    (cfg_class_span),
    .core_lanes_open    (lanes_open)
  );

  assign core_idle = (&status_idle) & ~(|lane_busy) & ~(|link_busy);

  // configuration copies
  // Each slice takes the masks from a copy register of its own, placed beside it, so that the
  // crossing's core side stays small. The crossing reopens the lanes one cycle after a switch
  // to cover this stage.
  logic [5:0][15:0][15:0]  slice_class_order;
  logic [5:0][15:0]        slice_class_span;

  for (genvar s = 0; s < 6; s++) begin : g_config
    logic [15:0][15:0] class_order_q;
    logic [15:0]       class_span_q;

    always_ff @(posedge clk_core) begin
      class_order_q <= cfg_class_order;
      class_span_q  <= cfg_class_span;
    end

    assign slice_class_order[s] = class_order_q;
    assign slice_class_span[s]  = class_span_q;
  end

  // scan
  // The top's own chains are stitched in the layout, so their outputs are tied low here.
  logic [5:0][7:0]         slice_scan_out;

  assign scan_out[7:0] = 8'd0;
  assign scan_out[55:8] = slice_scan_out;

  // slices
  mou_slice u_slice_0 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (slice_scan_out[0]),
    .cfg_slice_index     (3'd0),
    .lane_req_valid      (edge_req_valid[3:0]),
    .lane_req_ready      (edge_req_ready[3:0]),
    .lane_req_store      (edge_req_store[3:0]),
    .lane_req_addr       (edge_req_addr[3:0]),
    .lane_req_data       (edge_req_data[3:0]),
    .lane_req_strobe     (edge_req_strobe[3:0]),
    .lane_req_class      (edge_req_class[3:0]),
    .lane_req_tag        (edge_req_tag[3:0]),
    .lane_rsp_valid      (edge_rsp_valid[3:0]),
    .lane_rsp_ready      (edge_rsp_ready[3:0]),
    .lane_rsp_tag        (edge_rsp_tag[3:0]),
    .lane_rsp_data       (edge_rsp_data[3:0]),
    .lane_rsp_error      (edge_rsp_error[3:0]),
    .link_req_valid      (edge_link_req_valid[1:0]),
    .link_req_payload    (edge_link_req_payload[1:0]),
    .link_req_credit     (edge_link_req_credit[1:0]),
    .link_rsp_valid      (edge_link_rsp_valid[1:0]),
    .link_rsp_payload    (edge_link_rsp_payload[1:0]),
    .time_stamp          (time_stamp[0]),
    .token_out_watermark (token_out[0]),
    .token_in_watermark  (token_in[0]),
    .cfg_class_order     (slice_class_order[0]),
    .cfg_class_span      (slice_class_span[0]),
    .status_drained      (status_drained[0]),
    .status_idle         (status_idle[0]),
    .status_fatal        (status_fatal[0]),
    .status_error        (status_error[0])
  );

  mou_slice u_slice_1 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (slice_scan_out[1]),
    .cfg_slice_index     (3'd1),
    .lane_req_valid      (edge_req_valid[7:4]),
    .lane_req_ready      (edge_req_ready[7:4]),
    .lane_req_store      (edge_req_store[7:4]),
    .lane_req_addr       (edge_req_addr[7:4]),
    .lane_req_data       (edge_req_data[7:4]),
    .lane_req_strobe     (edge_req_strobe[7:4]),
    .lane_req_class      (edge_req_class[7:4]),
    .lane_req_tag        (edge_req_tag[7:4]),
    .lane_rsp_valid      (edge_rsp_valid[7:4]),
    .lane_rsp_ready      (edge_rsp_ready[7:4]),
    .lane_rsp_tag        (edge_rsp_tag[7:4]),
    .lane_rsp_data       (edge_rsp_data[7:4]),
    .lane_rsp_error      (edge_rsp_error[7:4]),
    .link_req_valid      (edge_link_req_valid[3:2]),
    .link_req_payload    (edge_link_req_payload[3:2]),
    .link_req_credit     (edge_link_req_credit[3:2]),
    .link_rsp_valid      (edge_link_rsp_valid[3:2]),
    .link_rsp_payload    (edge_link_rsp_payload[3:2]),
    .time_stamp          (time_stamp[1]),
    .token_out_watermark (token_out[1]),
    .token_in_watermark  (token_in[1]),
    .cfg_class_order     (slice_class_order[1]),
    .cfg_class_span      (slice_class_span[1]),
    .status_drained      (status_drained[1]),
    .status_idle         (status_idle[1]),
    .status_fatal        (status_fatal[1]),
    .status_error        (status_error[1])
  );

  mou_slice u_slice_2 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (slice_scan_out[2]),
    .cfg_slice_index     (3'd2),
    .lane_req_valid      (edge_req_valid[11:8]),
    .lane_req_ready      (edge_req_ready[11:8]),
    .lane_req_store      (edge_req_store[11:8]),
    .lane_req_addr       (edge_req_addr[11:8]),
    .lane_req_data       (edge_req_data[11:8]),
    .lane_req_strobe     (edge_req_strobe[11:8]),
    .lane_req_class      (edge_req_class[11:8]),
    .lane_req_tag        (edge_req_tag[11:8]),
    .lane_rsp_valid      (edge_rsp_valid[11:8]),
    .lane_rsp_ready      (edge_rsp_ready[11:8]),
    .lane_rsp_tag        (edge_rsp_tag[11:8]),
    .lane_rsp_data       (edge_rsp_data[11:8]),
    .lane_rsp_error      (edge_rsp_error[11:8]),
    .link_req_valid      (edge_link_req_valid[5:4]),
    .link_req_payload    (edge_link_req_payload[5:4]),
    .link_req_credit     (edge_link_req_credit[5:4]),
    .link_rsp_valid      (edge_link_rsp_valid[5:4]),
    .link_rsp_payload    (edge_link_rsp_payload[5:4]),
    .time_stamp          (time_stamp[2]),
    .token_out_watermark (token_out[2]),
    .token_in_watermark  (token_in[2]),
    .cfg_class_order     (slice_class_order[2]),
    .cfg_class_span      (slice_class_span[2]),
    .status_drained      (status_drained[2]),
    .status_idle         (status_idle[2]),
    .status_fatal        (status_fatal[2]),
    .status_error        (status_error[2])
  );

  mou_slice u_slice_3 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (slice_scan_out[3]),
    .cfg_slice_index     (3'd3),
    .lane_req_valid      (edge_req_valid[15:12]),
    .lane_req_ready      (edge_req_ready[15:12]),
    .lane_req_store      (edge_req_store[15:12]),
    .lane_req_addr       (edge_req_addr[15:12]),
    .lane_req_data       (edge_req_data[15:12]),
    .lane_req_strobe     (edge_req_strobe[15:12]),
    .lane_req_class      (edge_req_class[15:12]),
    .lane_req_tag        (edge_req_tag[15:12]),
    .lane_rsp_valid      (edge_rsp_valid[15:12]),
    .lane_rsp_ready      (edge_rsp_ready[15:12]),
    .lane_rsp_tag        (edge_rsp_tag[15:12]),
    .lane_rsp_data       (edge_rsp_data[15:12]),
    .lane_rsp_error      (edge_rsp_error[15:12]),
    .link_req_valid      (edge_link_req_valid[7:6]),
    .link_req_payload    (edge_link_req_payload[7:6]),
    .link_req_credit     (edge_link_req_credit[7:6]),
    .link_rsp_valid      (edge_link_rsp_valid[7:6]),
    .link_rsp_payload    (edge_link_rsp_payload[7:6]),
    .time_stamp          (time_stamp[3]),
    .token_out_watermark (token_out[3]),
    .token_in_watermark  (token_in[3]),
    .cfg_class_order     (slice_class_order[3]),
    .cfg_class_span      (slice_class_span[3]),
    .status_drained      (status_drained[3]),
    .status_idle         (status_idle[3]),
    .status_fatal        (status_fatal[3]),
    .status_error        (status_error[3])
  );

  mou_slice u_slice_4 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[47:40]),
    .scan_out            (slice_scan_out[4]),
    .cfg_slice_index     (3'd4),
    .lane_req_valid      (edge_req_valid[19:16]),
    .lane_req_ready      (edge_req_ready[19:16]),
    .lane_req_store      (edge_req_store[19:16]),
    .lane_req_addr       (edge_req_addr[19:16]),
    .lane_req_data       (edge_req_data[19:16]),
    .lane_req_strobe     (edge_req_strobe[19:16]),
    .lane_req_class      (edge_req_class[19:16]),
    .lane_req_tag        (edge_req_tag[19:16]),
    .lane_rsp_valid      (edge_rsp_valid[19:16]),
    .lane_rsp_ready      (edge_rsp_ready[19:16]),
    .lane_rsp_tag        (edge_rsp_tag[19:16]),
    .lane_rsp_data       (edge_rsp_data[19:16]),
    .lane_rsp_error      (edge_rsp_error[19:16]),
    .link_req_valid      (edge_link_req_valid[9:8]),
    .link_req_payload    (edge_link_req_payload[9:8]),
    .link_req_credit     (edge_link_req_credit[9:8]),
    .link_rsp_valid      (edge_link_rsp_valid[9:8]),
    .link_rsp_payload    (edge_link_rsp_payload[9:8]),
    .time_stamp          (time_stamp[4]),
    .token_out_watermark (token_out[4]),
    .token_in_watermark  (token_in[4]),
    .cfg_class_order     (slice_class_order[4]),
    .cfg_class_span      (slice_class_span[4]),
    .status_drained      (status_drained[4]),
    .status_idle         (status_idle[4]),
    .status_fatal        (status_fatal[4]),
    .status_error        (status_error[4])
  );

  mou_slice u_slice_5 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[55:48]),
    .scan_out            (slice_scan_out[5]),
    .cfg_slice_index     (3'd5),
    .lane_req_valid      (edge_req_valid[23:20]),
    .lane_req_ready      (edge_req_ready[23:20]),
    .lane_req_store      (edge_req_store[23:20]),
    .lane_req_addr       (edge_req_addr[23:20]),
    .lane_req_data       (edge_req_data[23:20]),
    .lane_req_strobe     (edge_req_strobe[23:20]),
    .lane_req_class      (edge_req_class[23:20]),
    .lane_req_tag        (edge_req_tag[23:20]),
    .lane_rsp_valid      (edge_rsp_valid[23:20]),
    .lane_rsp_ready      (edge_rsp_ready[23:20]),
    .lane_rsp_tag        (edge_rsp_tag[23:20]),
    .lane_rsp_data       (edge_rsp_data[23:20]),
    .lane_rsp_error      (edge_rsp_error[23:20]),
    .link_req_valid      (edge_link_req_valid[11:10]),
    .link_req_payload    (edge_link_req_payload[11:10]),
    .link_req_credit     (edge_link_req_credit[11:10]),
    .link_rsp_valid      (edge_link_rsp_valid[11:10]),
    .link_rsp_payload    (edge_link_rsp_payload[11:10]),
    .time_stamp          (time_stamp[5]),
    .token_out_watermark (token_out[5]),
    .token_in_watermark  (token_in[5]),
    .cfg_class_order     (slice_class_order[5]),
    .cfg_class_span      (slice_class_span[5]),
    .status_drained      (status_drained[5]),
    .status_idle         (status_idle[5]),
    .status_fatal        (status_fatal[5]),
    .status_error        (status_error[5])
  );

endmodule
