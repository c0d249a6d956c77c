module mou_return_buffer
  import mou_pkg::*;
#(
  parameter int ENTRIES = OT_ENTRIES,
  localparam int CW = $clog2(ENTRIES + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic [ENTRIES-1:0]         entry_alloc,
  input  logic [ENTRIES-1:0]         entry_valid,
  input  logic [ENTRIES-1:0]         entry_returned,
  input  logic [ENTRIES-1:0]         entry_link,
  input  logic [ENTRIES*2-1:0]       entry_lane,
  input  logic [ENTRIES*CLASS_W-1:0] entry_class,
  input  logic [ENTRIES*SLOT_W-1:0]  entry_slot,
  input  logic [ENTRIES*TAG_W-1:0]   entry_tag,
  input  logic [ENTRIES-1:0]         entry_error,
  input  logic [LANES*LANES-1:0]     alloc_source,
  input  logic [LANES*CLASS_W-1:0]   lane_head_class,

  input  logic [LINKS-1:0]           write_valid,
  input  logic [LINKS*SLOT_W-1:0]    write_slot,
  input  logic [LINKS*DATA_W-1:0]    write_data,

  output logic [LANES-1:0]           lane_rsp_valid,
  output logic [LANES*TAG_W-1:0]     lane_rsp_tag,
  output logic [LANES*DATA_W-1:0]    lane_rsp_data,
  output logic [LANES-1:0]           lane_rsp_error,
  input  logic [LANES-1:0]           lane_rsp_ready,

  output logic [ENTRIES-1:0]         free_entry,
  output logic [LINKS-1:0]           free_valid,
  output logic [LINKS*SLOT_W-1:0]    free_slot,
  output logic                       busy
);

  localparam int RSP_BITS = TAG_W + DATA_W + 1;

  logic [1:0]         lane_of [ENTRIES];
  logic [CLASS_W-1:0] class_of [ENTRIES];
  logic [SLOT_W-1:0]  slot_of [ENTRIES];
  logic [TAG_W-1:0]   tag_of [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_unpack
    assign lane_of[e] = entry_lane[e*2 +: 2];
    assign class_of[e] = entry_class[e*CLASS_W +: CLASS_W];
    assign slot_of[e] = entry_slot[e*SLOT_W +: SLOT_W];
    assign tag_of[e] = entry_tag[e*TAG_W +: TAG_W];
  end

  // responses picked this cycle, one per link
  logic [LINKS-1:0]   pick_valid;
  logic [1:0]         pick_lane [LINKS];
  logic [ENTRIES-1:0] pick [LINKS];
  logic [CLASS_W-1:0] pick_class [LINKS];

  // open responses per lane and class, and each entry's place among them
  logic [CW-1:0]      lane_count [LANES][CLASSES];

  // deliveries are applied one cycle late; an entry whose only older response left in the last
  // cycle counts as first already
  logic [LINKS-1:0]   delivered_valid_q;
  logic [1:0]         delivered_lane_q [LINKS];
  logic [CLASS_W-1:0] delivered_class_q [LINKS];
  logic [LANES-1:0]   delivered [CLASSES];

  for (genvar k = 0; k < LINKS; k++) begin : g_delivered
    always_ff @(posedge clk)
      if (!rst_n)
        delivered_valid_q[k] <= 1'b0;
      else
        delivered_valid_q[k] <= pick_valid[k];

    always_ff @(posedge clk)
      if (pick_valid[k]) begin
        delivered_lane_q[k] <= pick_lane[k];
        delivered_class_q[k] <= pick_class[k];
      end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      delivered[c] = '0;
      for (int k = 0; k < LINKS; k++)
        if (delivered_valid_q[k] && delivered_class_q[k] == CLASS_W'(c))
          delivered[c][delivered_lane_q[k]] = 1'b1;
    end
  end

  // allocations by lane, and each lane head's place, ahead of the allocation decision
  logic [CLASS_W-1:0] head_class [LANES];
  logic [LANES-1:0]   allocated;
  logic [CW-1:0]      head_place [LANES];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      head_class[l] = lane_head_class[l*CLASS_W +: CLASS_W];
      allocated[l] = 1'b0;
      for (int q = 0; q < LANES; q++)
        allocated[l] = allocated[l] | alloc_source[q*LANES + l];
      head_place[l] = lane_count[l][head_class[l]] - CW'(delivered[head_class[l]][l]);
    end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_count
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      logic added;

      assign added = allocated[l] && head_class[l] == CLASS_W'(c);

      always_ff @(posedge clk)
        if (!rst_n)
          lane_count[l][c] <= '0;
        else if (added && !delivered[c][l])
          lane_count[l][c] <= lane_count[l][c] + CW'(1);
        else if (!added && delivered[c][l])
          lane_count[l][c] <= lane_count[l][c] - CW'(1);
    end
  end

  logic [ENTRIES-1:0] first_now;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_place
    localparam int QUARTER = e % LANES;

    logic [CW-1:0]      new_place;
    logic [CW-1:0]      place_q;
    logic               moved;

    always_comb begin
      new_place = '0;
      for (int l = 0; l < LANES; l++)
        if (alloc_source[QUARTER*LANES + l])
          new_place = new_place | head_place[l];
    end

    always_comb begin
      moved = 1'b0;
      for (int k = 0; k < LINKS; k++)
        if (delivered_valid_q[k] && delivered_lane_q[k] == lane_of[e] && delivered_class_q[k] == class_of[e])
          moved = 1'b1;
    end

    always_ff @(posedge clk)
      if (entry_alloc[e])
        place_q <= new_place;
      else if (moved && place_q != '0)
        place_q <= place_q - CW'(1);

    assign first_now[e] = place_q == '0 || (place_q == CW'(1) && moved);
  end

  // room in each lane's output queue, counting the responses picked and read before
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0] hold_valid;
  logic [LANES-1:0] spare_valid;
  logic [LANES-1:0] arriving;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] room;

  logic [1:0]       picked_count [LANES];
  logic [1:0]       arriving_count [LANES];
  logic [LANES-1:0] room_two;
  logic [2:0]       occupied [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      taken[l] = out_valid[l] && lane_rsp_ready[l];
      occupied[l] = 3'(out_valid[l]) + 3'(hold_valid[l]) + 3'(spare_valid[l]) + 3'(arriving_count[l]) + 3'(picked_count[l]) - 3'(taken[l]);
      room[l] = occupied[l] <= 3'd2;
      room_two[l] = occupied[l] <= 3'd1;
    end
  end

  // eligible entries by link and lane, lowest index first
  logic [ENTRIES-1:0] eligible;
  logic [LANES-1:0]   offer [LINKS];
  logic [ENTRIES-1:0] first [LINKS][LANES];

  always_comb
    for (int e = 0; e < ENTRIES; e++)
      eligible[e] = entry_valid[e] && entry_returned[e] && first_now[e];

  for (genvar k = 0; k < LINKS; k++) begin : g_offer_link
    for (genvar l = 0; l < LANES; l++) begin : g_offer_lane
      logic [ENTRIES-1:0] candidates;
      logic [ENTRIES-1:0] earlier;

      always_comb
        for (int e = 0; e < ENTRIES; e++)
          candidates[e] = eligible[e] && entry_link[e] == 1'(k) && lane_of[e] == 2'(l);

      assign earlier[0] = 1'b0;

      for (genvar e = 1; e < ENTRIES; e++) begin : g_earlier
        assign earlier[e] = |candidates[e-1:0];
      end

      assign offer[k][l] = |candidates && room[l];
      assign first[k][l] = candidates & ~earlier;
    end
  end

  // class of each lane's first entry, ahead of the lane pick, which waits for lane_rsp_ready
  logic [CLASS_W-1:0] lane_class [LINKS][LANES];

  always_comb
    for (int k = 0; k < LINKS; k++)
      for (int l = 0; l < LANES; l++) begin
        lane_class[k][l] = '0;
        for (int e = 0; e < ENTRIES; e++)
          if (first[k][l][e])
            lane_class[k][l] = lane_class[k][l] | class_of[e];
      end

  // lanes are shared out between the links from a rotating start
  logic [1:0] turn_q;

  always_ff @(posedge clk)
    if (!rst_n)
      turn_q <= '0;
    else
      turn_q <= turn_q + 2'd1;

  always_comb begin
    pick_valid = '0;
    pick_lane[0] = '0;
    pick_lane[1] = '0;
    for (int i = LANES - 1; i >= 0; i--)
      if (offer[0][turn_q + 2'(i)]) begin
        pick_valid[0] = 1'b1;
        pick_lane[0] = turn_q + 2'(i);
      end
    // link 1 may pick for link 0's lane when the lane's queue has room for both
    for (int i = LANES - 1; i >= 0; i--)
      if (offer[1][turn_q + 2'(i + 2)] && !(pick_valid[0] && pick_lane[0] == turn_q + 2'(i + 2) && !room_two[turn_q + 2'(i + 2)])) begin
        pick_valid[1] = 1'b1;
        pick_lane[1] = turn_q + 2'(i + 2);
      end
    for (int k = 0; k < LINKS; k++) begin
      pick[k] = pick_valid[k] ? first[k][pick_lane[k]] : '0;
      pick_class[k] = lane_class[k][pick_lane[k]];
    end
  end

  assign free_entry = pick[0] | pick[1];

  // return data memories, one per link, and the read stage
  logic [LINKS-1:0] read_valid_q;
  logic [1:0]       read_lane_q [LINKS];
  logic [TAG_W-1:0] read_tag_q [LINKS];
  logic [LINKS-1:0] read_error_q;
  logic [DATA_W-1:0] read_data [LINKS];

  // A pick frees its entry at once. It is read from the memory one cycle later, after the
  // return's data has been written, and its slot goes back to the free list with the read.
  // Slot, tag and error are taken from the entry in that cycle. The entry still holds them,
  // because an entry allocated again in the cycle after its pick is written at the end of it.
  logic [LINKS-1:0]   picked_valid_q;
  logic [1:0]         picked_lane_q [LINKS];
  logic [ENTRIES-1:0] picked_q [LINKS];
  logic [SLOT_W-1:0]  picked_slot [LINKS];
  logic [TAG_W-1:0]   picked_tag [LINKS];
  logic [LINKS-1:0]   picked_error;

  always_comb
    for (int l = 0; l < LANES; l++)
      picked_count[l] = 2'(picked_valid_q[0] && picked_lane_q[0] == 2'(l)) + 2'(picked_valid_q[1] && picked_lane_q[1] == 2'(l));

  for (genvar k = 0; k < LINKS; k++) begin : g_picked
    always_ff @(posedge clk)
      if (!rst_n)
        picked_valid_q[k] <= 1'b0;
      else
        picked_valid_q[k] <= pick_valid[k];

    always_ff @(posedge clk)
      if (pick_valid[k])
        picked_lane_q[k] <= pick_lane[k];

    always_ff @(posedge clk)
      picked_q[k] <= pick[k];

    always_comb begin
      picked_slot[k] = '0;
      picked_tag[k] = '0;
      picked_error[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++)
        if (picked_q[k][e]) begin
          picked_slot[k] = picked_slot[k] | slot_of[e];
          picked_tag[k] = picked_tag[k] | tag_of[e];
          picked_error[k] = picked_error[k] | entry_error[e];
        end
    end
  end

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    mou_sram_64x64 u_data (
      .clk        (clk),
      .read_en    (picked_valid_q[k]),
      .read_addr  (picked_slot[k]),
      .read_data  (read_data[k]),
      .write_en   (write_valid[k]),
      .write_addr (write_slot[k*SLOT_W +: SLOT_W]),
      .write_data (write_data[k*DATA_W +: DATA_W])
    );

    always_ff @(posedge clk)
      if (!rst_n)
        read_valid_q[k] <= 1'b0;
      else
        read_valid_q[k] <= picked_valid_q[k];

    always_ff @(posedge clk)
      if (picked_valid_q[k]) begin
        read_lane_q[k] <= picked_lane_q[k];
        read_tag_q[k] <= picked_tag[k];
        read_error_q[k] <= picked_error[k];
      end

    assign free_valid[k] = picked_valid_q[k];
    assign free_slot[k*SLOT_W +: SLOT_W] = picked_slot[k];
  end

  // output queue per lane: the response offered and two behind it
  for (genvar l = 0; l < LANES; l++) begin : g_out
    logic                incoming_link;
    logic [RSP_BITS-1:0] incoming;
    logic                arriving_both;
    logic [RSP_BITS-1:0] second;
    logic [2:0]          second_place;
    logic [2:0]          valid_q;
    logic [2:0]          kept;
    logic [2:0]          place;
    logic [2:0]          load;
    logic [RSP_BITS-1:0] held [3];

    assign arriving[l] = (read_valid_q[0] && read_lane_q[0] == 2'(l)) || (read_valid_q[1] && read_lane_q[1] == 2'(l));
    assign incoming_link = !(read_valid_q[0] && read_lane_q[0] == 2'(l));
    assign incoming = {read_tag_q[incoming_link], read_data[incoming_link], read_error_q[incoming_link]};
    assign arriving_both = read_valid_q[0] && read_lane_q[0] == 2'(l) && read_valid_q[1] && read_lane_q[1] == 2'(l);
    assign arriving_count[l] = 2'(arriving[l]) + 2'(arriving_both);
    assign second = {read_tag_q[1], read_data[1], read_error_q[1]};
    assign second_place[0] = 1'b0;
    assign second_place[1] = arriving_both && !kept[0];
    assign second_place[2] = arriving_both && kept[0] && !kept[1];

    assign kept = taken[l] ? {1'b0, valid_q[2:1]} : valid_q;
    assign place[0] = arriving[l] && !kept[0];
    assign place[1] = arriving[l] && kept[0] && !kept[1];
    assign place[2] = arriving[l] && kept[1] && !kept[2];
    assign load[0] = (taken[l] && valid_q[1]) || place[0];
    assign load[1] = (taken[l] && valid_q[2]) || place[1] || second_place[1];
    assign load[2] = place[2] || second_place[2];

    // each position is a register of its own on its own gated clock, not one array, so that no
    // reader takes the queue for a memory with three write clocks
    for (genvar i = 0; i < 3; i++) begin : g_position
      logic                position_clk;
      logic [RSP_BITS-1:0] position_q;

      mou_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (test_enable),
        .gated_clk   (position_clk)
      );

      if (i < 2) begin : g_shift
        always_ff @(posedge position_clk)
          position_q <= place[i] ? incoming : second_place[i] ? second : held[i+1];
      end else begin : g_last
        always_ff @(posedge position_clk)
          position_q <= place[i] ? incoming : second;
      end

      assign held[i] = position_q;
    end

    always_ff @(posedge clk)
      if (!rst_n)
        valid_q <= '0;
      else
        valid_q <= kept | place | second_place;

    assign out_valid[l] = valid_q[0];
    assign hold_valid[l] = valid_q[1];
    assign spare_valid[l] = valid_q[2];
    assign lane_rsp_valid[l] = valid_q[0];
    assign lane_rsp_tag[l*TAG_W +: TAG_W] = held[0][RSP_BITS-1 -: TAG_W];
    assign lane_rsp_data[l*DATA_W +: DATA_W] = held[0][DATA_W:1];
    assign lane_rsp_error[l] = held[0][0];
  end

  assign busy = |picked_valid_q || |read_valid_q || |out_valid || |hold_valid || |spare_valid;

endmodule
