module mou_ingress
  import mou_pkg::*;
#(
  parameter int ENTRIES = OT_ENTRIES,
  localparam int EW = $clog2(ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      stop,

  input  logic [LANES-1:0]          lane_req_valid,
  output logic [LANES-1:0]          lane_req_ready,
  input  logic [LANES-1:0]          lane_req_store,
  input  logic [LANES*ADDR_W-1:0]   lane_req_addr,
  input  logic [LANES*DATA_W-1:0]   lane_req_data,
  input  logic [LANES*STRB_W-1:0]   lane_req_strobe,
  input  logic [LANES*CLASS_W-1:0]  lane_req_class,
  input  logic [LANES*TAG_W-1:0]    lane_req_tag,
  input  logic [TIME_W-1:0]         time_stamp,

  input  logic [LANES-1:0]          candidate_valid,
  input  logic [LANES*EW-1:0]       candidate_entry,
  output logic [LANES-1:0]          alloc_use,
  output logic [LANES*2-1:0]        alloc_order,
  output logic [LANES*2-1:0]        alloc_lane,
  output logic [LANES*CLASS_W-1:0]  alloc_class,
  output logic [LANES-1:0]          alloc_link,
  output logic [LANES-1:0]          alloc_store,
  output logic [LANES*TAG_W-1:0]    alloc_tag,
  output logic [LANES*TIME_W-1:0]   alloc_time,
  output logic [LANES*LANES-1:0]    alloc_source,
  output logic [LANES*CLASS_W-1:0]  lane_head_class,
  output logic [LANES*TIME_W-1:0]   lane_head_time,
  output logic [LANES*2-1:0]        lane_order,

  input  logic [LINKS-1:0]          slot_valid,
  output logic [LINKS-1:0]          stage_write,
  output logic [LINKS*EW-1:0]       stage_entry,
  output logic [LINKS*ADDR_W-1:0]   stage_addr,
  output logic [LINKS*DATA_W-1:0]   stage_data,
  output logic [LINKS*STRB_W-1:0]   stage_strobe,
  output logic [LINKS-1:0]          stage_store,

  output logic [CLASSES-1:0]        waiting_valid,
  output logic [CLASSES*TIME_W-1:0] waiting_time,
  output logic [CLASSES*2-1:0]      waiting_lane,
  output logic                      busy
);

  localparam int OP_BITS = TIME_W + TAG_W + CLASS_W + STRB_W + DATA_W + ADDR_W + 1;
  localparam int GROUPS = LANES * LANE_DEPTH;
  localparam int GW = $clog2(GROUPS);
  localparam int LW = $clog2(LANE_DEPTH);
  localparam int SW = $clog2(STAGE_DEPTH);
  localparam int BUFFER_SLOTS = LANES * LANE_DEPTH;
  localparam int OP_CLASS = STRB_W + DATA_W + ADDR_W + 1;
  localparam int OP_TIME = OP_BITS - TIME_W;

  // heads of the lane buffers
  logic [LANES-1:0]   head_store;
  logic [ADDR_W-1:0]  head_addr [LANES];
  logic [DATA_W-1:0]  head_data [LANES];
  logic [STRB_W-1:0]  head_strobe [LANES];
  logic [CLASS_W-1:0] head_class [LANES];
  logic [TAG_W-1:0]   head_tag [LANES];
  logic [TIME_W-1:0]  head_time [LANES];
  logic [LANES-1:0]   take;

  // every buffer slot, numbered l*LANE_DEPTH + i
  logic [BUFFER_SLOTS-1:0] buffer_valid;
  logic [BUFFER_SLOTS-1:0] buffer_write;
  logic [LW-1:0]           buffer_depth [BUFFER_SLOTS];
  logic [CLASS_W-1:0]      buffer_class [BUFFER_SLOTS];
  logic [TIME_W-1:0]       buffer_time [BUFFER_SLOTS];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [OP_BITS-1:0] arriving;
    logic [OP_BITS-1:0] slot [LANE_DEPTH];
    logic [OP_BITS-1:0] head;
    logic [LW-1:0]      write_q;
    logic [LW-1:0]      read_q;
    logic [LW:0]        count_q;
    logic [LW:0]        count_next;
    logic               ready_q;
    logic               ready_last_q;

    assign arriving = {time_stamp, lane_req_tag[l*TAG_W +: TAG_W], lane_req_class[l*CLASS_W +: CLASS_W], lane_req_strobe[l*STRB_W +: STRB_W], lane_req_data[l*DATA_W +: DATA_W], lane_req_addr[l*ADDR_W +: ADDR_W], lane_req_store[l]};

    for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_slot
      localparam int INDEX = l * LANE_DEPTH + i;

      logic               slot_clk;
      logic [OP_BITS-1:0] slot_q;

      assign buffer_write[INDEX] = lane_req_valid[l] && write_q == LW'(i);

      mou_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (buffer_write[INDEX]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_q <= arriving;

      assign slot[i] = slot_q;
      assign buffer_depth[INDEX] = LW'(i) - read_q;
      assign buffer_valid[INDEX] = (LW+1)'(buffer_depth[INDEX]) < count_q;
      assign buffer_class[INDEX] = slot_q[OP_CLASS +: CLASS_W];
      assign buffer_time[INDEX] = slot_q[OP_TIME +: TIME_W];
    end

    assign head = slot[read_q];
    assign {head_time[l], head_tag[l], head_class[l], head_strobe[l], head_data[l], head_addr[l], head_store[l]} = head;

    assign count_next = count_q + (LW+1)'(lane_req_valid[l]) - (LW+1)'(take[l]);

    always_ff @(posedge clk)
      if (!rst_n) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= '0;
      end else begin
        write_q <= write_q + LW'(lane_req_valid[l]);
        read_q <= read_q + LW'(take[l]);
        count_q <= count_next;
      end

    // ready: room for what the two cycles of the round trip can still bring, and one more
    always_ff @(posedge clk)
      if (!rst_n) begin
        ready_q <= 1'b0;
        ready_last_q <= 1'b0;
      end else begin
        ready_q <= !stop && 3'(count_next) + 3'(ready_q) + 3'(ready_last_q) < 3'(LANE_DEPTH);
        ready_last_q <= ready_q;
      end

    assign lane_req_ready[l] = ready_q;
  end

  // arrival groups in stamp order: one lane mask per cycle with arrivals; the two oldest are
  // held in registers so that allocation does not wait for a read of the group memory
  logic [LANES-1:0] group_mask [GROUPS];
  logic [GW-1:0]    group_write_q;
  logic [GW-1:0]    group_read_q;
  logic [GW:0]      group_count_q;
  logic [LANES-1:0] head_group;
  logic [LANES-1:0] next_group;
  logic [LANES-1:0] head_left;
  logic [LANES-1:0] next_left;
  logic [LANES-1:0] third_group;
  logic [LANES-1:0] fourth_group;
  logic [LANES-1:0] first_left;
  logic [LANES-1:0] second_left;
  logic [1:0]       group_pops;
  logic             group_push;
  logic [GW:0]      groups_left;

  assign head_left = head_group & ~take;
  assign next_left = next_group & ~(take & ~head_group);
  assign group_push = |lane_req_valid;
  assign group_pops = 2'(head_group != '0 && head_left == '0) + 2'(next_group != '0 && next_left == '0);
  assign groups_left = group_count_q - (GW+1)'(group_pops);
  assign third_group = group_mask[group_read_q + GW'(2)];
  assign fourth_group = group_mask[group_read_q + GW'(3)];

  always_comb begin
    case (group_pops)
      2'd0: begin
        first_left = head_left;
        second_left = next_group;
      end
      2'd1: begin
        first_left = next_left;
        second_left = third_group;
      end
      default: begin
        first_left = third_group;
        second_left = fourth_group;
      end
    endcase
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      group_write_q <= '0;
      group_read_q <= '0;
      group_count_q <= '0;
      head_group <= '0;
      next_group <= '0;
    end else begin
      group_write_q <= group_write_q + GW'(group_push);
      group_read_q <= group_read_q + GW'(group_pops);
      group_count_q <= groups_left + (GW+1)'(group_push);
      if (groups_left != '0)
        head_group <= first_left;
      else if (group_push)
        head_group <= lane_req_valid;
      else
        head_group <= '0;
      if (groups_left > (GW+1)'(1))
        next_group <= second_left;
      else if (groups_left == (GW+1)'(1) && group_push)
        next_group <= lane_req_valid;
      else
        next_group <= '0;
    end

  always_ff @(posedge clk)
    if (group_push)
      group_mask[group_write_q] <= lane_req_valid;

  assign busy = group_count_q != '0;

  // slot age: within a lane by buffer depth, across lanes by one bit per pair of slots
  logic [BUFFER_SLOTS-1:0] buffer_older [BUFFER_SLOTS];
  logic [BUFFER_SLOTS-1:0] class_first;

  for (genvar x = 0; x < BUFFER_SLOTS; x++) begin : g_buffer_self
    assign buffer_older[x][x] = 1'b0;
  end

  for (genvar x = 1; x < BUFFER_SLOTS; x++) begin : g_buffer_age_row
    for (genvar y = 0; y < x; y++) begin : g_buffer_age
      if (x / LANE_DEPTH == y / LANE_DEPTH) begin : g_same_lane
        assign buffer_older[x][y] = buffer_depth[y] < buffer_depth[x];
        assign buffer_older[y][x] = buffer_depth[x] < buffer_depth[y];
      end else begin : g_other_lane
        logic bit_q;

        // slots written in one cycle share a time value, so the lower lane (y) is the older
        always_ff @(posedge clk)
          if (buffer_write[x])
            bit_q <= 1'b1;
          else if (buffer_write[y])
            bit_q <= 1'b0;

        assign buffer_older[x][y] = bit_q;
        assign buffer_older[y][x] = !bit_q;
      end
    end
  end

  // oldest waiting operation of each class
  always_comb
    for (int s = 0; s < BUFFER_SLOTS; s++) begin
      class_first[s] = buffer_valid[s];
      for (int t = 0; t < BUFFER_SLOTS; t++)
        if (buffer_valid[t] && buffer_older[s][t] && buffer_class[t] == buffer_class[s])
          class_first[s] = 1'b0;
    end

  always_comb
    for (int c = 0; c < CLASSES; c++) begin
      waiting_valid[c] = 1'b0;
      waiting_time[c*TIME_W +: TIME_W] = '0;
      waiting_lane[c*2 +: 2] = '0;
      for (int s = 0; s < BUFFER_SLOTS; s++)
        if (class_first[s] && buffer_class[s] == CLASS_W'(c)) begin
          waiting_valid[c] = 1'b1;
          waiting_time[c*TIME_W +: TIME_W] = waiting_time[c*TIME_W +: TIME_W] | buffer_time[s];
          waiting_lane[c*2 +: 2] = waiting_lane[c*2 +: 2] | 2'(s / LANE_DEPTH);
        end
    end

  // staging buffers, one per link
  logic [SW:0]   stage_room [LINKS];
  logic [SW:0]   stage_added [LINKS];

  // allocation: a prefix in stamp order of the oldest group and of the lanes of the next group
  // whose operation is already at the head of its buffer
  logic [LANES-1:0] conflict;
  logic [LANES-1:0] next_ready;
  logic [LANES-1:0] offered;
  logic [2:0]       position [LANES];
  logic [2:0]       head_size;
  logic [2:0]       candidates;
  logic [1:0]       candidate_rank [LANES];
  logic [SW:0]      link_count [LANES][LINKS];
  logic [LANES-1:0] lane_link;
  logic [LANES-1:0] port_of_lane [LANES];
  logic [EW-1:0]    lane_entry [LANES];

  assign conflict = head_group & next_group;

  always_comb begin
    next_ready = next_group;
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m <= l; m++)
        if (conflict[m])
          next_ready[l] = 1'b0;
    offered = head_group | next_ready;
    candidates = '0;
    for (int q = 0; q < LANES; q++) begin
      candidate_rank[q] = candidates[1:0];
      candidates = candidates + 3'(candidate_valid[q]);
    end
    head_size = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_link[l] = head_addr[l][LINK_BIT];
      head_size = head_size + 3'(head_group[l]);
    end
    for (int l = 0; l < LANES; l++) begin
      position[l] = head_group[l] ? 3'd0 : head_size;
      for (int m = 0; m < l; m++)
        if (head_group[l] ? head_group[m] : next_ready[m])
          position[l] = position[l] + 3'd1;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LINKS; k++) begin
        link_count[l][k] = '0;
        for (int m = 0; m < LANES; m++)
          if (offered[m] && position[m] <= position[l] && lane_link[m] == 1'(k))
            link_count[l][k] = link_count[l][k] + (SW+1)'(1);
      end
      take[l] = offered[l] && position[l] < candidates && link_count[l][0] <= stage_room[0] && link_count[l][1] <= stage_room[1];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = '0;
      for (int q = 0; q < LANES; q++) begin
        port_of_lane[l][q] = take[l] && candidate_valid[q] && 3'(candidate_rank[q]) == position[l];
        if (port_of_lane[l][q])
          lane_entry[l] = lane_entry[l] | candidate_entry[q*EW +: EW];
      end
    end
  end

  always_comb begin
    alloc_order = '0;
    alloc_lane = '0;
    alloc_class = '0;
    alloc_link = '0;
    alloc_store = '0;
    alloc_tag = '0;
    alloc_time = '0;
    for (int q = 0; q < LANES; q++) begin
      alloc_use[q] = 1'b0;
      alloc_order[q*2 +: 2] = candidate_rank[q];
      for (int l = 0; l < LANES; l++) begin
        alloc_source[q*LANES + l] = port_of_lane[l][q];
        if (port_of_lane[l][q]) begin
          alloc_use[q] = 1'b1;
          alloc_lane[q*2 +: 2] = alloc_lane[q*2 +: 2] | 2'(l);
          alloc_class[q*CLASS_W +: CLASS_W] = alloc_class[q*CLASS_W +: CLASS_W] | head_class[l];
          alloc_link[q] = alloc_link[q] | lane_link[l];
          alloc_store[q] = alloc_store[q] | head_store[l];
          alloc_tag[q*TAG_W +: TAG_W] = alloc_tag[q*TAG_W +: TAG_W] | head_tag[l];
          alloc_time[q*TIME_W +: TIME_W] = alloc_time[q*TIME_W +: TIME_W] | head_time[l];
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_head_class
    assign lane_head_class[l*CLASS_W +: CLASS_W] = head_class[l];
    assign lane_head_time[l*TIME_W +: TIME_W] = head_time[l];
    assign lane_order[l*2 +: 2] = position[l][1:0];
  end

  localparam int STAGE_BITS = EW + ADDR_W + DATA_W + STRB_W + 1;

  for (genvar k = 0; k < LINKS; k++) begin : g_stage
    logic [STAGE_BITS-1:0] entry [STAGE_DEPTH];
    logic [STAGE_BITS-1:0] head;
    logic [SW-1:0]         write_q;
    logic [SW-1:0]         read_q;
    logic [SW:0]           count_q;
    logic                  pop;
    logic [SW-1:0]         place [LANES];

    assign pop = count_q != '0 && slot_valid[k];
    assign stage_room[k] = (SW+1)'(STAGE_DEPTH) - count_q + (SW+1)'(pop);

    always_comb begin
      stage_added[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        place[l] = write_q + SW'(stage_added[k]);
        if (take[l] && lane_link[l] == 1'(k))
          stage_added[k] = stage_added[k] + (SW+1)'(1);
      end
    end

    for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_entry
      logic [LANES-1:0]      source;
      logic [STAGE_BITS-1:0] value;
      logic                  entry_clk;
      logic [STAGE_BITS-1:0] entry_q;

      always_comb begin
        value = '0;
        for (int l = 0; l < LANES; l++) begin
          source[l] = take[l] && lane_link[l] == 1'(k) && place[l] == SW'(i);
          if (source[l])
            value = value | {lane_entry[l], head_addr[l], head_data[l], head_strobe[l], head_store[l]};
        end
      end

      mou_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (|source),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_q <= value;

      assign entry[i] = entry_q;
    end

    always_ff @(posedge clk)
      if (!rst_n) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= '0;
      end else begin
        write_q <= write_q + SW'(stage_added[k]);
        read_q <= read_q + SW'(pop);
        count_q <= count_q + stage_added[k] - (SW+1)'(pop);
      end

    assign head = entry[read_q];
    assign stage_write[k] = pop;
    assign {stage_entry[k*EW +: EW], stage_addr[k*ADDR_W +: ADDR_W], stage_data[k*DATA_W +: DATA_W], stage_strobe[k*STRB_W +: STRB_W], stage_store[k]} = head;
  end

endmodule
