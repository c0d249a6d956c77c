module mou_order_table
  import mou_pkg::*;
#(
  parameter int ENTRIES = OT_ENTRIES,
  localparam int EW = $clog2(ENTRIES),
  localparam int CW = $clog2(ENTRIES + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic [2:0]                 slice_index,
  input  logic [TIME_W-1:0]          time_stamp,
  input  logic [CLASSES*CLASSES-1:0] class_order,
  input  logic [CLASSES-1:0]         class_span,
  input  logic [CLASSES*STAMP_W-1:0] remote_watermark,
  output logic [CLASSES*STAMP_W-1:0] watermark,

  output logic [LANES-1:0]           candidate_valid,
  output logic [LANES*EW-1:0]        candidate_entry,
  input  logic [LANES-1:0]           alloc_use,
  input  logic [LANES*2-1:0]         alloc_order,
  input  logic [LANES*2-1:0]         alloc_lane,
  input  logic [LANES*CLASS_W-1:0]   alloc_class,
  input  logic [LANES-1:0]           alloc_link,
  input  logic [LANES-1:0]           alloc_store,
  input  logic [LANES*TAG_W-1:0]     alloc_tag,
  input  logic [LANES*TIME_W-1:0]    alloc_time,
  input  logic [LANES*LANES-1:0]     alloc_source,
  input  logic [LANES*CLASS_W-1:0]   lane_head_class,
  input  logic [LANES*TIME_W-1:0]    lane_head_time,
  input  logic [LANES*2-1:0]         lane_order,
  input  logic [CLASSES-1:0]         waiting_valid,
  input  logic [CLASSES*TIME_W-1:0]  waiting_time,
  input  logic [CLASSES*2-1:0]       waiting_lane,

  input  logic [LINKS-1:0]           stage_write,
  input  logic [LINKS*EW-1:0]        stage_entry,
  input  logic [LINKS*SLOT_W-1:0]    stage_slot,

  input  logic [LINKS-1:0]           credit_ok,
  output logic [LINKS-1:0]           release_valid,
  output logic [LINKS*SLOT_W-1:0]    release_slot,

  input  logic [LINKS-1:0]           lookup_valid,
  input  logic [LINKS*SLOT_W-1:0]    lookup_slot,
  output logic [LINKS-1:0]           lookup_hit,
  output logic [LINKS-1:0]           lookup_store,
  input  logic [LINKS-1:0]           return_accept,
  input  logic [LINKS-1:0]           return_error,

  input  logic [ENTRIES-1:0]         free_entry,
  output logic [ENTRIES-1:0]         entry_alloc,
  output logic [ENTRIES-1:0]         entry_valid,
  output logic [ENTRIES-1:0]         entry_returned,
  output logic [ENTRIES-1:0]         entry_link,
  output logic [ENTRIES*2-1:0]       entry_lane,
  output logic [ENTRIES*CLASS_W-1:0] entry_class,
  output logic [ENTRIES*SLOT_W-1:0]  entry_slot,
  output logic [ENTRIES*TAG_W-1:0]   entry_tag,
  output logic [ENTRIES-1:0]         entry_error,
  output logic                       busy
);

  localparam int AGE_BITS = ENTRIES * (ENTRIES - 1) / 2;

  // entry state, gathered from the entries below
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] returned;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] cleared;
  logic [ENTRIES-1:0] span;
  logic [ENTRIES-1:0] link;
  logic [ENTRIES-1:0] store;
  logic [CLASS_W-1:0] class_of [ENTRIES];
  logic [1:0]         lane_of [ENTRIES];
  logic [TIME_W-1:0]  time_of [ENTRIES];
  logic [SLOT_W-1:0]  slot_of [ENTRIES];
  logic [CW-1:0]      rank [ENTRIES];
  logic [CW-1:0]      rank_kept [ENTRIES];
  logic [1:0]         rank_drop_of [ENTRIES];
  logic [CW-1:0]      span_rank [ENTRIES];
  logic [ENTRIES-1:0] dep [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [AGE_BITS-1:0] age;

  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] grant;

  // configuration rows
  logic [CLASSES-1:0] order_mask [CLASSES];
  logic [STAMP_W-1:0] remote [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_config
    assign order_mask[c] = class_order[c*CLASSES +: CLASSES];
    assign remote[c] = remote_watermark[c*STAMP_W +: STAMP_W];
  end

  // allocation ports
  logic [CLASS_W-1:0] new_class [LANES];
  logic [1:0]         new_order [LANES];
  logic [1:0]         new_lane [LANES];
  logic [LANES-1:0]   new_source [LANES];
  logic [LANES-1:0]   new_span;
  logic [1:0]         new_before [LANES];
  logic [CW-1:0]      new_rank [LANES];
  logic [CW-1:0]      new_span_rank [LANES];
  logic [CLASSES-1:0] new_mask [LANES];

  for (genvar q = 0; q < LANES; q++) begin : g_port
    assign new_class[q] = alloc_class[q*CLASS_W +: CLASS_W];
    assign new_order[q] = alloc_order[q*2 +: 2];
    assign new_lane[q] = alloc_lane[q*2 +: 2];
    assign new_source[q] = alloc_source[q*LANES +: LANES];
  end

  // per lane, from the heads of the lane buffers, ahead of the allocation decision
  logic [CLASS_W-1:0] head_class [LANES];
  logic [CLASSES-1:0] head_mask [LANES];
  logic [LANES-1:0]   head_same [LANES];

  logic [LANES-1:0]   lane_taken [LANES];
  logic [LANES-1:0]   head_span;
  logic [LANES-1:0]   first_of_class;

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign head_class[l] = lane_head_class[l*CLASS_W +: CLASS_W];
    assign head_mask[l] = order_mask[head_class[l]];
    assign head_span[l] = class_span[head_class[l]];
    for (genvar q = 0; q < LANES; q++) begin : g_port
      assign lane_taken[l][q] = new_source[q][l];
    end
  end

  always_comb
    for (int q = 0; q < LANES; q++) begin
      new_span[q] = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (new_source[q][l] && head_span[l])
          new_span[q] = 1'b1;
    end

  // first allocated operation of its class in this cycle
  always_comb
    for (int l = 0; l < LANES; l++) begin
      first_of_class[l] = |lane_taken[l];
      for (int m = 0; m < LANES; m++)
        if (m != l && |lane_taken[m] && head_same[l][m] && lane_order[m*2 +: 2] < lane_order[l*2 +: 2])
          first_of_class[l] = 1'b0;
    end

  assign pending = valid & ~released;

  always_comb
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < LANES; m++)
        head_same[l][m] = head_class[l] == head_class[m];

  // earlier operations of the same allocation cycle
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      new_before[q] = '0;
      for (int p = 0; p < LANES; p++) begin
        logic same;
        same = 1'b0;
        for (int l = 0; l < LANES; l++)
          for (int m = 0; m < LANES; m++)
            if (new_source[q][l] && new_source[p][m])
              same = same | head_same[l][m];
        if (alloc_use[p] && new_order[p] < new_order[q] && same)
          new_before[q] = new_before[q] + 2'd1;
      end
    end
  end

  // dependency rows are written one cycle after allocation, from the class mask of each port
  // An entry cannot be ready before its payload is written, which is one cycle after allocation
  // at the earliest, so the late row is never missed. Bits for entries that were not older and
  // pending at allocation are masked when the row is read.
  logic [CLASSES-1:0] row_mask_q [LANES];
  logic [ENTRIES-1:0] new_row [LANES];

  always_comb
    for (int q = 0; q < LANES; q++) begin
      new_mask[q] = '0;
      for (int l = 0; l < LANES; l++)
        if (new_source[q][l])
          new_mask[q] = new_mask[q] | head_mask[l];
    end

  always_ff @(posedge clk)
    for (int q = 0; q < LANES; q++)
      row_mask_q[q] <= new_mask[q];

  always_comb
    for (int q = 0; q < LANES; q++)
      for (int x = 0; x < ENTRIES; x++)
        new_row[q][x] = row_mask_q[q][class_of[x]];

  // free entry offered by each quarter
  logic [EW-1:0] candidate [LANES];

  for (genvar q = 0; q < LANES; q++) begin : g_candidate
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] free_other;
    logic               found;
    logic               found_other;
    logic [EW-1:0]      pick;
    logic [EW-1:0]      pick_other;
    logic               valid_q;
    logic [EW-1:0]      entry_q;

    // lowest free entry, and the lowest one beside the registered entry
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        free[e] = e % LANES == q && !valid[e];
        free_other[e] = free[e] && !(valid_q && entry_q == EW'(e));
      end
      found = 1'b0;
      pick = '0;
      found_other = 1'b0;
      pick_other = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (free[e]) begin
          found = 1'b1;
          pick = EW'(e);
        end
        if (free_other[e]) begin
          found_other = 1'b1;
          pick_other = EW'(e);
        end
      end
    end

    // An empty register offers the lowest free entry directly, so that an entry freed by a
    // response pick can be allocated in the next cycle. A direct offer that is used leaves the
    // register empty.
    always_ff @(posedge clk)
      if (!rst_n)
        valid_q <= 1'b0;
      else if (alloc_use[q])
        valid_q <= valid_q && found_other;
      else
        valid_q <= valid_q || found;

    always_ff @(posedge clk)
      if (!valid_q || alloc_use[q])
        entry_q <= valid_q ? pick_other : pick;

    assign candidate[q] = valid_q ? entry_q : pick;
    assign candidate_valid[q] = valid_q || found;
    assign candidate_entry[q*EW +: EW] = candidate[q];
  end

  // completion stage registers, one per link
  logic [LINKS-1:0]   done_valid;
  logic [ENTRIES-1:0] done_hit [LINKS];
  logic [CLASS_W-1:0] done_class [LINKS];
  logic [CW-1:0]      done_rank [LINKS];
  logic [LINKS-1:0]   done_error;
  logic [ENTRIES-1:0] done_any;

  always_comb begin
    done_any = '0;
    for (int k = 0; k < LINKS; k++)
      if (done_valid[k])
        done_any = done_any | done_hit[k];
  end

  // per-class counts of this cycle's events
  logic [1:0]  done_count [CLASSES];
  logic [2:0]  alloc_count [CLASSES];
  logic [1:0]  alloc_first_lane [CLASSES];
  logic [TIME_W-1:0] alloc_first_time [CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      done_count[c] = '0;
      for (int k = 0; k < LINKS; k++)
        if (done_valid[k] && done_class[k] == CLASS_W'(c))
          done_count[c] = done_count[c] + 2'd1;
      alloc_count[c] = '0;
      for (int l = 0; l < LANES; l++)
        if (|lane_taken[l] && head_class[l] == CLASS_W'(c))
          alloc_count[c] = alloc_count[c] + 3'd1;
      alloc_first_lane[c] = '0;
      alloc_first_time[c] = '0;
      for (int l = 0; l < LANES; l++)
        if (first_of_class[l] && head_class[l] == CLASS_W'(c)) begin
          alloc_first_lane[c] = alloc_first_lane[c] | 2'(l);
          alloc_first_time[c] = alloc_first_time[c] | lane_head_time[l*TIME_W +: TIME_W];
        end
    end
  end

  // per-class head of the incomplete entries and oldest uncleared spanning entry
  logic [CW-1:0]      open_count [CLASSES];
  logic [CW-1:0]      span_count [CLASSES];
  logic [CLASSES-1:0] pass;

  logic [CW-1:0] head_rank [LANES];
  logic [CW-1:0] head_span_rank [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_rank[l] = open_count[head_class[l]] - CW'(done_count[head_class[l]]);
      head_span_rank[l] = span_count[head_class[l]] - CW'(pass[head_class[l]]);
    end
    for (int q = 0; q < LANES; q++) begin
      new_rank[q] = CW'(new_before[q]);
      new_span_rank[q] = CW'(new_before[q]);
      for (int l = 0; l < LANES; l++)
        if (new_source[q][l]) begin
          new_rank[q] = new_rank[q] + head_rank[l];
          new_span_rank[q] = new_span_rank[q] + head_span_rank[l];
        end
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int QUARTER = e % LANES;
    localparam logic [EW-1:0] INDEX = EW'(e);

    logic               load_clk;
    logic               valid_q;
    logic               released_q;
    logic               returned_q;
    logic               written_q;
    logic               cleared_q;
    logic               error_q;
    logic               span_q;
    logic               link_q;
    logic               store_q;
    logic [CLASS_W-1:0] class_q;
    logic [1:0]         lane_q;
    logic [TAG_W-1:0]   tag_q;
    logic [TIME_W-1:0]  time_q;
    logic [SLOT_W-1:0]  slot_q;
    logic [CW-1:0]      rank_q;
    logic [CW-1:0]      span_rank_q;
    logic [LINKS-1:0]   stage_hit;
    logic [1:0]         rank_drop;
    logic               span_head;

    assign alloc[e] = alloc_use[QUARTER] && candidate[QUARTER] == INDEX;

    // fields written once at allocation
    mou_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (alloc[e]),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      class_q <= new_class[QUARTER];
      lane_q <= new_lane[QUARTER];
      link_q <= alloc_link[QUARTER];
      store_q <= alloc_store[QUARTER];
      tag_q <= alloc_tag[QUARTER*TAG_W +: TAG_W];
      time_q <= alloc_time[QUARTER*TIME_W +: TIME_W];
      span_q <= new_span[QUARTER];
    end

    always_ff @(posedge clk)
      if (!rst_n)
        valid_q <= 1'b0;
      else if (alloc[e])
        valid_q <= 1'b1;
      else if (free_entry[e])
        valid_q <= 1'b0;

    // progress flags
    always_comb
      for (int k = 0; k < LINKS; k++)
        stage_hit[k] = stage_write[k] && stage_entry[k*EW +: EW] == INDEX;

    always_ff @(posedge clk) begin
      if (alloc[e]) begin
        written_q <= 1'b0;
        released_q <= 1'b0;
        returned_q <= 1'b0;
        cleared_q <= !new_span[QUARTER];
      end else begin
        written_q <= written_q || |stage_hit;
        released_q <= released_q || grant[e];
        returned_q <= returned_q || done_any[e];
        cleared_q <= cleared_q || (span_head && pass[class_q]);
      end
    end

    always_ff @(posedge clk)
      if (stage_hit[0])
        slot_q <= stage_slot[0 +: SLOT_W];
      else if (stage_hit[1])
        slot_q <= stage_slot[SLOT_W +: SLOT_W];

    always_ff @(posedge clk)
      if (done_valid[0] && done_hit[0][e])
        error_q <= done_error[0];
      else if (done_valid[1] && done_hit[1][e])
        error_q <= done_error[1];

    // rank among the incomplete entries of the class
    always_comb begin
      rank_drop = '0;
      for (int k = 0; k < LINKS; k++)
        if (done_valid[k] && done_class[k] == class_q && rank_q > done_rank[k])
          rank_drop = rank_drop + 2'd1;
    end

    assign rank_kept[e] = rank_q - CW'(rank_drop);
    assign rank_drop_of[e] = rank_drop;

    always_ff @(posedge clk)
      if (alloc[e])
        rank_q <= new_rank[QUARTER];
      else
        rank_q <= rank_kept[e];

    // rank among the uncleared spanning entries of the class
    assign span_head = valid_q && span_q && !cleared_q && span_rank_q == '0;

    always_ff @(posedge clk)
      if (alloc[e])
        span_rank_q <= new_span_rank[QUARTER];
      else if (pass[class_q] && span_rank_q != '0)
        span_rank_q <= span_rank_q - CW'(1);

    // dependency row
    // A bit counts while its entry is older and not yet released. An entry that has been released
    // and allocated again is younger, so the row needs no clearing.
    logic               row_load_q;
    logic               row_clk;
    logic [ENTRIES-1:0] dep_q;

    always_ff @(posedge clk)
      row_load_q <= alloc[e];

    mou_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load_q),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      dep_q <= new_row[QUARTER];

    assign dep[e] = dep_q & older[e] & pending;

    assign valid[e] = valid_q;
    assign released[e] = released_q;
    assign returned[e] = returned_q;
    assign written[e] = written_q;
    assign cleared[e] = cleared_q;
    assign span[e] = span_q;
    assign link[e] = link_q;
    assign store[e] = store_q;
    assign class_of[e] = class_q;
    assign lane_of[e] = lane_q;
    assign time_of[e] = time_q;
    assign slot_of[e] = slot_q;
    assign rank[e] = rank_q;
    assign span_rank[e] = span_rank_q;

    assign entry_lane[e*2 +: 2] = lane_q;
    assign entry_class[e*CLASS_W +: CLASS_W] = class_q;
    assign entry_slot[e*SLOT_W +: SLOT_W] = slot_q;
    assign entry_tag[e*TAG_W +: TAG_W] = tag_q;
    assign entry_error[e] = error_q;
  end

  // age matrix, lower triangle: bit (x, y) with x > y is set while y is older than x
  for (genvar x = 1; x < ENTRIES; x++) begin : g_age_row
    for (genvar y = 0; y < x; y++) begin : g_age
      localparam int QX = x % LANES;
      localparam int QY = y % LANES;
      logic bit_q;

      if (QX == QY) begin : g_same_quarter
        always_ff @(posedge clk)
          if (alloc[x])
            bit_q <= 1'b1;
          else if (alloc[y])
            bit_q <= 1'b0;
      end else begin : g_cross_quarter
        always_ff @(posedge clk)
          if (alloc[x] && alloc[y])
            bit_q <= new_order[QY] < new_order[QX];
          else if (alloc[x])
            bit_q <= 1'b1;
          else if (alloc[y])
            bit_q <= 1'b0;
      end

      assign age[x*(x-1)/2 + y] = bit_q;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_older
    for (genvar x = 0; x < ENTRIES; x++) begin : g_bit
      if (x < e) begin : g_below
        assign older[e][x] = age[e*(e-1)/2 + x];
      end else if (x > e) begin : g_above
        assign older[e][x] = !age[x*(x-1)/2 + e];
      end else begin : g_self
        assign older[e][x] = 1'b0;
      end
    end
  end

  // release: masked AND over the row, then the oldest ready entry of each link
  logic [ENTRIES-1:0] blocked;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      ready[e] = valid[e] && written[e] && !released[e] && cleared[e] && credit_ok[link[e]] && !(|dep[e]);
    for (int e = 0; e < ENTRIES; e++)
      blocked[e] = |(ready & older[e] & (link[e] ? link : ~link));
    grant = ready & ~blocked;
  end

  // a link releases whenever it has a ready entry, so its valid does not wait for the pick
  always_comb begin
    release_slot = '0;
    for (int k = 0; k < LINKS; k++) begin
      release_valid[k] = |(ready & (k == 1 ? link : ~link));
      for (int e = 0; e < ENTRIES; e++)
        if (grant[e] && link[e] == k[0])
          release_slot[k*SLOT_W +: SLOT_W] = release_slot[k*SLOT_W +: SLOT_W] | slot_of[e];
    end
  end

  // return lookup by link and slot
  logic [ENTRIES-1:0] match [LINKS];
  logic [CLASS_W-1:0] match_class [LINKS];
  logic [CW-1:0]      match_rank [LINKS];
  logic [1:0]         match_drop [LINKS];

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      match_class[k] = '0;
      match_rank[k] = '0;
      match_drop[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        match[k][e] = lookup_valid[k] && valid[e] && released[e] && !returned[e] && !done_any[e] && link[e] == k[0] && slot_of[e] == lookup_slot[k*SLOT_W +: SLOT_W];
        if (match[k][e]) begin
          match_class[k] = match_class[k] | class_of[e];
          match_rank[k] = match_rank[k] | rank[e];
          match_drop[k] = match_drop[k] | rank_drop_of[e];
        end
      end
      lookup_hit[k] = |match[k];
      lookup_store[k] = |(match[k] & store);
    end
  end

  // The completing entry's rank is registered before this cycle's drop is taken off, and the drop
  // is applied in the next cycle. The rank compares of every entry loop back into the drop, and
  // the subtraction would otherwise sit in that loop.
  for (genvar k = 0; k < LINKS; k++) begin : g_done
    logic [CW-1:0] rank_q;
    logic [1:0]    drop_q;

    always_ff @(posedge clk)
      if (!rst_n)
        done_valid[k] <= 1'b0;
      else
        done_valid[k] <= return_accept[k];

    always_ff @(posedge clk) begin
      done_hit[k] <= match[k];
      done_class[k] <= match_class[k];
      rank_q <= match_rank[k];
      drop_q <= match_drop[k];
      done_error[k] <= return_error[k];
    end

    always_comb
      case (drop_q)
        2'd0:    done_rank[k] = rank_q;
        2'd1:    done_rank[k] = rank_q - CW'(1);
        default: done_rank[k] = rank_q - CW'(2);
      endcase
  end

  // new head of a class whose head completes: the entry ranked next
  logic [LINKS-1:0]   head_done;
  logic [CW-1:0]      head_target [LINKS];
  logic [TIME_W-1:0]  next_time [LINKS];
  logic [1:0]         next_lane [LINKS];

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      head_done[k] = done_valid[k] && done_rank[k] == '0;
      head_target[k] = CW'(1);
      for (int m = 0; m < LINKS; m++)
        if (m != k && done_valid[m] && done_class[m] == done_class[k] && done_rank[m] == CW'(1))
          head_target[k] = CW'(2);
      next_time[k] = '0;
      next_lane[k] = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (valid[e] && !returned[e] && class_of[e] == done_class[k] && rank[e] == head_target[k]) begin
          next_time[k] = next_time[k] | time_of[e];
          next_lane[k] = next_lane[k] | lane_of[e];
        end
    end
  end

  // refill of the spanning check: two searches per cycle
  // A class whose check register is empty is served first, so a class that clears every cycle
  // through its look-ahead cannot hold off another class's check.
  logic [CLASSES-1:0] need_empty;
  logic [CLASSES-1:0] need_ahead;
  logic [LINKS-1:0]   refill_valid;
  logic [LINKS-1:0]   refill_ahead;
  logic [CLASS_W-1:0] refill_class [LINKS];
  logic [TIME_W-1:0]  refill_time [LINKS];
  logic [1:0]         refill_lane [LINKS];
  logic [ENTRIES-1:0] span_open;
  logic [ENTRIES-1:0] span_first;
  logic [ENTRIES-1:0] span_second;

  // lowest empty class first on one search, highest look-ahead class first on the other
  always_comb begin
    logic [CLASS_W-1:0] lowest_empty;
    logic [CLASS_W-1:0] lowest_ahead;
    logic [CLASS_W-1:0] highest_empty;
    logic [CLASS_W-1:0] highest_ahead;

    lowest_empty = '0;
    lowest_ahead = '0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (need_empty[c])
        lowest_empty = CLASS_W'(c);
      if (need_ahead[c])
        lowest_ahead = CLASS_W'(c);
    end
    highest_empty = '0;
    highest_ahead = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (need_empty[c])
        highest_empty = CLASS_W'(c);
      if (need_ahead[c])
        highest_ahead = CLASS_W'(c);
    end

    refill_valid[0] = |need_empty || |need_ahead;
    refill_ahead[0] = !(|need_empty);
    refill_class[0] = |need_empty ? lowest_empty : lowest_ahead;
    refill_valid[1] = |need_empty || |need_ahead;
    refill_ahead[1] = |need_ahead;
    refill_class[1] = |need_ahead ? highest_ahead : highest_empty;
  end

  // an empty check loads span rank 0, a look-ahead loads span rank 1
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      span_open[e] = valid[e] && span[e] && !cleared[e];
      span_first[e] = span_rank[e] == '0;
      span_second[e] = span_rank[e] == CW'(1);
    end
    for (int k = 0; k < LINKS; k++) begin
      refill_time[k] = '0;
      refill_lane[k] = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (span_open[e] && class_of[e] == refill_class[k] && (refill_ahead[k] ? span_second[e] : span_first[e])) begin
          refill_time[k] = refill_time[k] | time_of[e];
          refill_lane[k] = refill_lane[k] | lane_of[e];
        end
    end
  end

  // per-class state
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    localparam logic [CLASS_W-1:0] CLASS = CLASS_W'(c);

    logic [CW-1:0]      open_q;
    logic [CW-1:0]      open_next;
    logic [CW-1:0]      open_left;
    logic [TIME_W-1:0]  head_time_q;
    logic [1:0]         head_lane_q;
    logic [TIME_W-1:0]  head_time;
    logic [1:0]         head_lane;
    logic [TIME_W-1:0]  mark_time;
    logic [1:0]         mark_lane;
    logic [CW-1:0]      span_q;
    logic [CW-1:0]      span_left;
    logic               check_valid_q;
    logic [TIME_W-1:0]  check_time_q;
    logic [1:0]         check_lane_q;
    logic               ahead_valid_q;
    logic [TIME_W-1:0]  ahead_time_q;
    logic [1:0]         ahead_lane_q;
    logic               alloc_head;
    logic               alloc_span_head;
    logic [STAMP_W-1:0] mark_q;

    // head of the incomplete entries
    assign open_left = open_q - CW'(done_count[c]);
    assign open_next = open_left + CW'(alloc_count[c]);
    assign alloc_head = alloc_count[c] != '0 && open_left == '0;

    always_comb begin
      mark_time = head_time_q;
      mark_lane = head_lane_q;
      if (head_done[0] && done_class[0] == CLASS) begin
        mark_time = next_time[0];
        mark_lane = next_lane[0];
      end else if (head_done[1] && done_class[1] == CLASS) begin
        mark_time = next_time[1];
        mark_lane = next_lane[1];
      end
      head_time = alloc_head ? alloc_first_time[c] : mark_time;
      head_lane = alloc_head ? alloc_first_lane[c] : mark_lane;
    end

    always_ff @(posedge clk)
      if (!rst_n)
        open_q <= '0;
      else
        open_q <= open_next;

    always_ff @(posedge clk) begin
      head_time_q <= head_time;
      head_lane_q <= head_lane;
    end

    // watermark: oldest incomplete entry, else oldest waiting operation of the class, else the
    // frontier; an entry allocated in this cycle is still covered by its waiting operation
    always_ff @(posedge clk)
      if (open_left != '0)
        mark_q <= {mark_time, slice_index, mark_lane};
      else if (waiting_valid[c])
        mark_q <= {waiting_time[c*TIME_W +: TIME_W], slice_index, waiting_lane[c*2 +: 2]};
      else
        mark_q <= {time_stamp, LANE_W'(0)};

    assign watermark[c*STAMP_W +: STAMP_W] = mark_q;

    // cross-slice check on the oldest uncleared spanning entry
    assign pass[c] = check_valid_q && stamp_older({check_time_q, slice_index, check_lane_q}, remote[c]);
    assign span_left = span_q - CW'(pass[c]);
    assign alloc_span_head = class_span[c] && alloc_count[c] != '0 && span_left == '0;
    assign need_empty[c] = !check_valid_q && span_q != '0;
    assign need_ahead[c] = check_valid_q && !ahead_valid_q && span_q > CW'(1);

    always_ff @(posedge clk)
      if (!rst_n)
        span_q <= '0;
      else if (class_span[c])
        span_q <= span_left + CW'(alloc_count[c]);
      else
        span_q <= span_left;

    // search result for this class
    logic               found;
    logic [TIME_W-1:0]  found_time;
    logic [1:0]         found_lane;

    always_comb begin
      found = 1'b0;
      found_time = refill_time[1];
      found_lane = refill_lane[1];
      if (refill_valid[0] && refill_class[0] == CLASS) begin
        found = 1'b1;
        found_time = refill_time[0];
        found_lane = refill_lane[0];
      end else if (refill_valid[1] && refill_class[1] == CLASS)
        found = 1'b1;
    end

    // A pass moves the look-ahead entry into the check, or the search result when the look-ahead
    // is being loaded in the same cycle, so a class can clear one entry every cycle.
    always_ff @(posedge clk)
      if (!rst_n)
        check_valid_q <= 1'b0;
      else if (alloc_span_head)
        check_valid_q <= 1'b1;
      else if (!check_valid_q)
        check_valid_q <= found;
      else if (pass[c])
        check_valid_q <= ahead_valid_q || found;

    always_ff @(posedge clk)
      if (alloc_span_head) begin
        check_time_q <= alloc_first_time[c];
        check_lane_q <= alloc_first_lane[c];
      end else if (pass[c] && ahead_valid_q) begin
        check_time_q <= ahead_time_q;
        check_lane_q <= ahead_lane_q;
      end else if (pass[c] || (found && !check_valid_q)) begin
        check_time_q <= found_time;
        check_lane_q <= found_lane;
      end

    // look-ahead: the entry of span rank 1
    always_ff @(posedge clk)
      if (!rst_n)
        ahead_valid_q <= 1'b0;
      else if (pass[c])
        ahead_valid_q <= 1'b0;
      else if (found && check_valid_q)
        ahead_valid_q <= 1'b1;

    always_ff @(posedge clk)
      if (found && check_valid_q && !pass[c]) begin
        ahead_time_q <= found_time;
        ahead_lane_q <= found_lane;
      end

    assign open_count[c] = open_q;
    assign span_count[c] = span_q;
  end

  assign entry_alloc = alloc;
  assign entry_valid = valid;
  assign entry_returned = returned | done_any;
  assign entry_link = link;
  assign busy = |valid;

endmodule
