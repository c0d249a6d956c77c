`timescale 1ns / 1ps

module xprop_tb;
  localparam int Lanes = 24;
  localparam int Links = 12;
  localparam realtime CorePeriod = 0.952ns;
  localparam realtime FabricPeriod = 2.857ns;
  // twice the specification's least reset length of 16 ns
  localparam realtime ResetLength = 32ns;
  localparam int CoreCycles = 200;
  localparam int FabricCycles = 70;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n;
  logic rst_fab_n;

  logic [Lanes-1:0] lane_req_valid;
  logic [Lanes-1:0] lane_req_ready;
  logic [Lanes-1:0] lane_req_store;
  logic [Lanes*40-1:0] lane_req_addr;
  logic [Lanes*64-1:0] lane_req_data;
  logic [Lanes*8-1:0] lane_req_strobe;
  logic [Lanes*4-1:0] lane_req_class;
  logic [Lanes*8-1:0] lane_req_tag;
  logic [Lanes-1:0] lane_rsp_valid;
  logic [Lanes-1:0] lane_rsp_ready;
  logic [Lanes*8-1:0] lane_rsp_tag;
  logic [Lanes*64-1:0] lane_rsp_data;
  logic [Lanes-1:0] lane_rsp_error;

  logic [Links-1:0] link_req_valid;
  logic [Links*128-1:0] link_req_payload;
  logic [Links-1:0] link_req_credit;
  logic [Links-1:0] link_rsp_valid;
  logic [Links*80-1:0] link_rsp_payload;

  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en;
  logic test_mode;
  logic [55:0] scan_in;
  logic [55:0] scan_out;

  mou_top dut (.*);

  always #(CorePeriod / 2) clk_core = ~clk_core;
  always #(FabricPeriod / 2) clk_fab = ~clk_fab;

  // stimulus
  // Every handshake is idle and every payload is unknown, so that an unknown control output can
  // also come from data that reaches control logic while no transfer is offered.
  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    lane_req_valid = '0;
    lane_req_store = 'x;
    lane_req_addr = 'x;
    lane_req_data = 'x;
    lane_req_strobe = 'x;
    lane_req_class = 'x;
    lane_req_tag = 'x;
    lane_rsp_ready = '1;
    link_req_credit = '0;
    link_rsp_valid = '0;
    link_rsp_payload = 'x;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(ResetLength);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
  end

  // unknown bits, sampled between edges
  int core_worst = 0;
  int fabric_worst = 0;
  string core_first = "";
  string fabric_first = "";
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  initial begin
    wait (rst_core_n === 1'b1);
    for (int cycle = 1; cycle <= CoreCycles; cycle++) begin
      int count;
      @(negedge clk_core);
      count = $countbits(lane_req_ready, 1'bx, 1'bz) + $countbits(lane_rsp_valid, 1'bx, 1'bz)
            + $countbits(link_req_valid, 1'bx, 1'bz);
      if (count > core_worst) core_worst = count;
      if (count > 0 && core_first == "") begin
        core_first = $sformatf("core cycle %0d after reset: lane_req_ready %b, lane_rsp_valid %b, link_req_valid %b",
                               cycle, lane_req_ready, lane_rsp_valid, link_req_valid);
      end
    end
    core_done = 1'b1;
  end

  initial begin
    wait (rst_fab_n === 1'b1);
    for (int cycle = 1; cycle <= FabricCycles; cycle++) begin
      int count;
      @(negedge clk_fab);
      count = $countbits({ahb_hreadyout, ahb_hresp}, 1'bx, 1'bz);
      if (count > fabric_worst) fabric_worst = count;
      if (count > 0 && fabric_first == "") begin
        fabric_first = $sformatf("fabric cycle %0d after reset: ahb_hreadyout %b, ahb_hresp %b",
                                 cycle, ahb_hreadyout, ahb_hresp);
      end
    end
    fabric_done = 1'b1;
  end

  // verdict
  initial begin
    wait (core_done && fabric_done);
    if (core_worst == 0 && fabric_worst == 0) begin
      $display("check-xprop: PASS 0 unknown control output bits in %0d core and %0d fabric cycles after reset",
               CoreCycles, FabricCycles);
    end else begin
      $display("check-xprop: FAIL %0d unknown control output bits at worst (core %0d, fabric %0d)",
               core_worst + fabric_worst, core_worst, fabric_worst);
      if (core_first != "") $display("  first %s", core_first);
      if (fabric_first != "") $display("  first %s", fabric_first);
      $error("control outputs unknown after reset");
    end
    $finish;
  end
endmodule
