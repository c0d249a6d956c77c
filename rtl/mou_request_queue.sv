module mou_request_queue
  import mou_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  output logic [LINKS-1:0]         slot_valid,
  output logic [LINKS*SLOT_W-1:0]  slot_next,
  input  logic [LINKS-1:0]         write_valid,
  input  logic [LINKS*ADDR_W-1:0]  write_addr,
  input  logic [LINKS*DATA_W-1:0]  write_data,
  input  logic [LINKS*STRB_W-1:0]  write_strobe,
  input  logic [LINKS-1:0]         write_store,

  input  logic [LINKS-1:0]         read_valid,
  input  logic [LINKS*SLOT_W-1:0]  read_slot,
  input  logic [LINKS-1:0]         free_valid,
  input  logic [LINKS*SLOT_W-1:0]  free_slot,

  output logic [LINKS-1:0]         queue_valid,
  output logic [LINKS*SLOT_W-1:0]  queue_slot,
  output logic [LINKS*DATA_W-1:0]  queue_control,
  output logic [LINKS*DATA_W-1:0]  queue_data
);

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic [SLOTS-1:0]  free_q;
    logic              freed_valid_q;
    logic [SLOT_W-1:0] freed_slot_q;
    logic [SLOTS-1:0]  free_now;
    logic [7:0]        group_free;
    logic [2:0]        group_low [8];
    logic              found;
    logic [SLOT_W-1:0] pick;
    logic              load;
    logic              slot_valid_q;
    logic [SLOT_W-1:0] slot_q;
    logic [DATA_W-1:0] control;
    logic              queue_valid_q;
    logic [SLOT_W-1:0] queue_slot_q;

    // A freed slot is registered and decoded in the next cycle, in which the list first offers it
    // anyway. It arrives at the end of the response pick, too late for the decode.
    always_ff @(posedge clk)
      if (!rst_n)
        freed_valid_q <= 1'b0;
      else
        freed_valid_q <= free_valid[k];

    always_ff @(posedge clk)
      freed_slot_q <= free_slot[k*SLOT_W +: SLOT_W];

    always_comb
      for (int s = 0; s < SLOTS; s++)
        free_now[s] = free_q[s] || (freed_valid_q && freed_slot_q == SLOT_W'(s));

    // free list: the lowest free slot is offered one cycle ahead and leaves the list when offered
    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group_free[g] = |free_now[8*g +: 8];
        group_low[g] = '0;
        for (int b = 7; b >= 0; b--)
          if (free_now[8*g + b])
            group_low[g] = 3'(b);
      end
      found = |group_free;
      pick = '0;
      for (int g = 7; g >= 0; g--)
        if (group_free[g])
          pick = {3'(g), group_low[g]};
    end

    assign load = !slot_valid_q || write_valid[k];

    always_ff @(posedge clk)
      if (!rst_n)
        free_q <= '1;
      else
        for (int s = 0; s < SLOTS; s++)
          free_q[s] <= free_now[s] && !(load && found && pick == SLOT_W'(s));

    always_ff @(posedge clk)
      if (!rst_n)
        slot_valid_q <= 1'b0;
      else if (load)
        slot_valid_q <= found;

    always_ff @(posedge clk)
      if (load)
        slot_q <= pick;

    assign slot_valid[k] = slot_valid_q;
    assign slot_next[k*SLOT_W +: SLOT_W] = slot_q;

    // address and control word, and data
    always_comb begin
      control = '0;
      control[AC_ADDR +: ADDR_W] = write_addr[k*ADDR_W +: ADDR_W];
      control[AC_STRB +: STRB_W] = write_strobe[k*STRB_W +: STRB_W];
      control[AC_STORE] = write_store[k];
    end

    mou_sram_64x64 u_control (
      .clk        (clk),
      .read_en    (read_valid[k]),
      .read_addr  (read_slot[k*SLOT_W +: SLOT_W]),
      .read_data  (queue_control[k*DATA_W +: DATA_W]),
      .write_en   (write_valid[k]),
      .write_addr (slot_q),
      .write_data (control)
    );

    mou_sram_64x64 u_data (
      .clk        (clk),
      .read_en    (read_valid[k]),
      .read_addr  (read_slot[k*SLOT_W +: SLOT_W]),
      .read_data  (queue_data[k*DATA_W +: DATA_W]),
      .write_en   (write_valid[k]),
      .write_addr (slot_q),
      .write_data (write_data[k*DATA_W +: DATA_W])
    );

    always_ff @(posedge clk)
      if (!rst_n)
        queue_valid_q <= 1'b0;
      else
        queue_valid_q <= read_valid[k];

    always_ff @(posedge clk)
      if (read_valid[k])
        queue_slot_q <= read_slot[k*SLOT_W +: SLOT_W];

    assign queue_valid[k] = queue_valid_q;
    assign queue_slot[k*SLOT_W +: SLOT_W] = queue_slot_q;
  end

endmodule
