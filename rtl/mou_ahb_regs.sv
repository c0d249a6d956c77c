module mou_ahb_regs #(
  parameter int ENTRIES = 64
) (
  input  logic              clk_fab,
  input  logic              rst_n,

  input  logic              ahb_hsel,
  input  logic [7:0]        ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,

  output logic [15:0][15:0] class_order_next,
  output logic [15:0]       class_span_next,
  output logic              mask_commit,
  input  logic              write_ready,
  input  logic              config_pending,

  input  logic              status_idle,
  input  logic              status_core_reset,
  input  logic              status_age_hold,
  input  logic [5:0]        status_fatal,
  input  logic [4:0]        error_event
);

  localparam int INDEX_SPAN   = 16;
  localparam int INDEX_STATUS = 17;
  localparam int INDEX_ERROR  = 18;
  localparam int INDEX_ID     = 19;

  // address phase
  logic       select;
  logic       legal;
  logic [5:0] index;

  assign select = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[7:2];
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & (index <= 6'(INDEX_ID));

  // data phase
  logic       read_q;
  logic       write_q;
  logic [4:0] index_q;
  logic       error_first_q;
  logic       error_second_q;
  logic       mask_index;
  logic       ready;
  logic       commit;

  assign mask_index = index_q <= 5'(INDEX_SPAN);

  // a mask write waits while a transfer is open, unless the core is in reset or stopped
  assign ready = ~error_first_q & ~(write_q & mask_index & ~write_ready);
  assign commit = write_q & ready;

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      read_q         <= 1'b0;
      write_q        <= 1'b0;
      index_q        <= 5'd0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      error_second_q <= error_first_q;
      if (error_first_q) begin
        error_first_q <= 1'b0;
      end else if (ready) begin
        read_q        <= select & legal & ~ahb_hwrite;
        write_q       <= select & legal & ahb_hwrite;
        error_first_q <= select & ~legal;
        if (select) begin
          index_q <= index[4:0];
        end
      end
    end
  end

  // forced idle from the moment the fabric reset pin falls
  assign ahb_hreadyout = ~rst_n | ready;
  assign ahb_hresp     = rst_n & (error_first_q | error_second_q);

  // registers
  logic [15:0][15:0] class_order_q;
  logic [15:0]       class_span_q;
  logic [4:0]        error_q;

  always_comb begin
    class_order_next = class_order_q;
    class_span_next  = class_span_q;
    if (commit & (index_q < 5'(INDEX_SPAN))) begin
      class_order_next[index_q[3:0]] = ahb_hwdata[15:0];
    end
    if (commit & (index_q == 5'(INDEX_SPAN))) begin
      class_span_next = ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        class_order_q[c] <= 16'(1) << c;
      end
      class_span_q <= 16'd0;
      error_q      <= 5'd0;
    end else begin
      class_order_q <= class_order_next;
      class_span_q  <= class_span_next;
      if (commit & (index_q == 5'(INDEX_ERROR))) begin
        error_q <= (error_q & ~ahb_hwdata[4:0]) | error_event;
      end else begin
        error_q <= error_q | error_event;
      end
    end
  end

  assign mask_commit = commit & mask_index;

  // read data
  logic [31:0] status_word;
  logic [31:0] id_word;
  logic [31:0] read_word;

  assign status_word = {22'd0, status_fatal, status_age_hold, status_core_reset, config_pending, status_idle};
  assign id_word = {16'd1, 8'd6, 8'(ENTRIES)};

  always_comb begin
    read_word = 32'd0;
    if (index_q < 5'(INDEX_SPAN)) begin
      read_word = {16'd0, class_order_q[index_q[3:0]]};
    end else if (index_q == 5'(INDEX_SPAN)) begin
      read_word = {16'd0, class_span_q};
    end else if (index_q == 5'(INDEX_STATUS)) begin
      read_word = status_word;
    end else if (index_q == 5'(INDEX_ERROR)) begin
      read_word = {27'd0, error_q};
    end else if (index_q == 5'(INDEX_ID)) begin
      read_word = id_word;
    end
  end

  assign ahb_hrdata = (read_q & rst_n) ? read_word : 32'd0;

endmodule
