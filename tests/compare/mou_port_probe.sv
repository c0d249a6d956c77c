`timescale 1ns / 1ps

module mou_port_probe #(
  parameter int LANES = 24,
  parameter int LINKS = 12
) (
  input logic                clk_core,
  input logic                clk_fab,
  input logic                rst_core_n,
  input logic                rst_fab_n,

  input logic [LANES-1:0]    lane_req_valid,
  input logic [LANES-1:0]    lane_req_ready,
  input logic [LANES-1:0]    lane_req_store,
  input logic [LANES*40-1:0] lane_req_addr,
  input logic [LANES*64-1:0] lane_req_data,
  input logic [LANES*8-1:0]  lane_req_strobe,
  input logic [LANES*4-1:0]  lane_req_class,
  input logic [LANES*8-1:0]  lane_req_tag,

  input logic [LANES-1:0]    lane_rsp_valid,
  input logic [LANES-1:0]    lane_rsp_ready,
  input logic [LANES*8-1:0]  lane_rsp_tag,
  input logic [LANES*64-1:0] lane_rsp_data,
  input logic [LANES-1:0]    lane_rsp_error,

  input logic [LINKS-1:0]     link_req_valid,
  input logic [LINKS*128-1:0] link_req_payload,
  input logic [LINKS-1:0]     link_req_credit,
  input logic [LINKS-1:0]     link_rsp_valid,
  input logic [LINKS*80-1:0]  link_rsp_payload,

  input logic                ahb_hsel,
  input logic [7:0]          ahb_haddr,
  input logic [1:0]          ahb_htrans,
  input logic                ahb_hwrite,
  input logic [2:0]          ahb_hsize,
  input logic [31:0]         ahb_hwdata,
  input logic                ahb_hready,
  input logic                ahb_hreadyout,
  input logic                ahb_hresp,
  input logic [31:0]         ahb_hrdata
);

  // Every line is: kind, port, cycle of the port's clock, fields. Cycles count rising edges from
  // time zero, as the testbench's own cycle count does.
  int events;
  string path;
  longint core_cycle;
  longint fab_cycle;

  initial begin
    core_cycle = 0;
    fab_cycle = 0;
    if (!$value$plusargs("port_events=%s", path)) $fatal(1, "port probe: no +port_events=FILE");
    events = $fopen(path, "w");
    if (events == 0) $fatal(1, "port probe: cannot write %s", path);
  end

  // core ports
  always @(posedge clk_core) begin
    core_cycle++;

    for (int l = 0; l < LANES; l++)
      if (lane_req_valid[l] === 1'b1 && lane_req_ready[l] === 1'b1)
        $fwrite(events, "accept %0d %0d tag=%02h class=%0d store=%b addr=%010h strobe=%02h data=%016h\n", l,
                core_cycle, lane_req_tag[8 * l +: 8], lane_req_class[4 * l +: 4], lane_req_store[l],
                lane_req_addr[40 * l +: 40], lane_req_strobe[8 * l +: 8], lane_req_data[64 * l +: 64]);

    for (int k = 0; k < LINKS; k++)
      if (link_req_valid[k] === 1'b1)
        $fwrite(events, "request %0d %0d payload=%032h\n", k, core_cycle, link_req_payload[128 * k +: 128]);

    for (int k = 0; k < LINKS; k++)
      if (link_rsp_valid[k] === 1'b1)
        $fwrite(events, "return %0d %0d payload=%020h\n", k, core_cycle, link_rsp_payload[80 * k +: 80]);

    for (int k = 0; k < LINKS; k++)
      if (link_req_credit[k] === 1'b1)
        $fwrite(events, "credit %0d %0d\n", k, core_cycle);

    for (int l = 0; l < LANES; l++)
      if (lane_rsp_valid[l] === 1'b1 && lane_rsp_ready[l] === 1'b1)
        $fwrite(events, "response %0d %0d tag=%02h error=%b data=%016h\n", l, core_cycle, lane_rsp_tag[8 * l +: 8],
                lane_rsp_error[l], lane_rsp_data[64 * l +: 64]);
  end

  // AHB-Lite, one line a transfer at the end of its data phase, with the cycle of its address phase
  logic        ahb_open;
  longint      ahb_cycle;
  int          ahb_waits;
  logic        ahb_write;
  logic [7:0]  ahb_addr;
  logic [2:0]  ahb_size;
  logic [1:0]  ahb_trans;

  initial ahb_open = 0;

  function automatic void write_ahb(string outcome);
    $fwrite(events, "ahb 0 %0d write=%b addr=%02h size=%0d trans=%0d data=%08h resp=%b waits=%0d %s\n", ahb_cycle,
            ahb_write, ahb_addr, ahb_size, ahb_trans, ahb_write ? ahb_hwdata : ahb_hrdata, ahb_hresp, ahb_waits,
            outcome);
  endfunction

  always @(posedge clk_fab) begin
    fab_cycle++;

    if (ahb_open) begin
      if (ahb_hready === 1'b1) begin
        write_ahb("done");
        ahb_open = 0;
      end else begin
        ahb_waits++;
      end
    end

    if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
      ahb_open = 1;
      ahb_cycle = fab_cycle;
      ahb_waits = 0;
      ahb_write = ahb_hwrite;
      ahb_addr = ahb_haddr;
      ahb_size = ahb_hsize;
      ahb_trans = ahb_htrans;
    end
  end

  // reset pins, with both cycle counts; the start-up value at time zero is no edge
  always @(rst_core_n)
    if ($realtime > 0)
      $fwrite(events, "reset core %0d level=%b fab=%0d\n", core_cycle, rst_core_n, fab_cycle);

  always @(rst_fab_n)
    if ($realtime > 0)
      $fwrite(events, "reset fab %0d level=%b core=%0d\n", fab_cycle, rst_fab_n, core_cycle);

  final begin
    if (ahb_open) write_ahb("open");
    $fwrite(events, "end - %0d fab=%0d\n", core_cycle, fab_cycle);
    $fclose(events);
  end

endmodule

bind mou_top mou_port_probe u_port_probe (.*);
