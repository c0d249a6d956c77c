`timescale 1ns / 1ps

module mou_tb;
  import mou_ref_pkg::*;

  // two-state, so that a four-state simulator sees no clock edge at time zero
  bit clk_core;
  bit clk_fab;
  logic rst_core_n;
  logic rst_fab_n;

  logic [LANES-1:0] lane_req_valid;
  logic [LANES-1:0] lane_req_ready;
  logic [LANES-1:0] lane_req_store;
  logic [LANES*40-1:0] lane_req_addr;
  logic [LANES*64-1:0] lane_req_data;
  logic [LANES*8-1:0] lane_req_strobe;
  logic [LANES*4-1:0] lane_req_class;
  logic [LANES*8-1:0] lane_req_tag;
  logic [LANES-1:0] lane_rsp_valid;
  logic [LANES-1:0] lane_rsp_ready;
  logic [LANES*8-1:0] lane_rsp_tag;
  logic [LANES*64-1:0] lane_rsp_data;
  logic [LANES-1:0] lane_rsp_error;

  logic [LINKS-1:0] link_req_valid;
  logic [LINKS*128-1:0] link_req_payload;
  logic [LINKS-1:0] link_req_credit;
  logic [LINKS-1:0] link_rsp_valid;
  logic [LINKS*80-1:0] link_rsp_payload;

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

  mou_top dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req_store(lane_req_store),
    .lane_req_addr(lane_req_addr),
    .lane_req_data(lane_req_data),
    .lane_req_strobe(lane_req_strobe),
    .lane_req_class(lane_req_class),
    .lane_req_tag(lane_req_tag),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_ready(lane_rsp_ready),
    .lane_rsp_tag(lane_rsp_tag),
    .lane_rsp_data(lane_rsp_data),
    .lane_rsp_error(lane_rsp_error),
    .link_req_valid(link_req_valid),
    .link_req_payload(link_req_payload),
    .link_req_credit(link_req_credit),
    .link_rsp_valid(link_rsp_valid),
    .link_rsp_payload(link_rsp_payload),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  string test_name;
  int seed;
  real core_period_ns;
  real fab_period_ns;
  real fab_phase_ns;
  real watchdog_us;

  // traffic generators
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_SINGLE = 2;
  localparam int TRAFFIC_RANDOM = 3;
  localparam int TRAFFIC_FIXED = 4;

  // credit policies of the cache model
  localparam int CREDIT_WITH_ANSWER = 0;
  localparam int CREDIT_LAG = 1;

  // cache answer time of a 28-cycle round trip, and the entry's cycles outside release to response
  localparam int BANK_ANSWER_CYCLES = 18;
  localparam int ROUND_TRIP_OFFSET = 4;

  // return corruptions, code * 100 + bit
  localparam int INJECT_DATA_BIT = 1;
  localparam int INJECT_DATA_PARITY = 2;
  localparam int INJECT_BANK_ERROR = 3;
  localparam int INJECT_SLOT_BIT = 4;
  localparam int INJECT_KIND_FLIP = 5;
  localparam int INJECT_KIND_WRONG = 6;
  localparam int INJECT_ERROR_FLIP = 7;
  localparam int INJECT_CONTROL_PARITY = 8;
  localparam int INJECT_DUPLICATE = 9;

  mou_model model;
  mou_config shadow;
  longint cycle;
  int serial;
  bit [63:0] random_state;
  bit [63:0] port_random_state;

  // core reset tracking at the ports
  bit judging;
  bit core_in_reset;
  realtime last_core_rise;
  realtime last_fab_rise;
  int core_reset_edges;
  int core_release_edges;
  bit awaiting_reload;
  longint reload_cycle;
  int core_resets_seen;

  // array model
  mou_op lane_offer [LANES];
  mou_list #(mou_op) lane_queue [LANES];
  int lane_traffic [LANES];
  int lane_rate [LANES];
  int lane_room [LANES];
  int lane_outstanding [LANES];
  int lane_generated [LANES];
  bit [3:0] lane_class [LANES];
  int lane_link [LANES];
  bit [7:0] lane_next_tag [LANES];
  int rsp_ready_pct [LANES];
  int rsp_stall_limit [LANES];
  int rsp_stall [LANES];
  longint rsp_hold_until [LANES];
  bit rsp_ready_now [LANES];
  bit rsp_was_offered [LANES];
  bit [72:0] rsp_offered [LANES];
  int lane_responses [LANES];
  int slice_responses [SLICES];
  int lane_accepts [LANES];
  bit [15:0] random_classes;
  int random_store_pct;
  int random_pool;
  bit [39:0] address_pool [64];

  // cache model
  mou_list #(mou_op) bank_queue [LINKS];
  int bank_latency;
  int bank_extra_max;
  bit bank_shuffle;
  int credit_mode [LINKS];
  int credit_lag;
  bit credit_withhold [LINKS];
  int credit_owed [LINKS];
  mou_list #(longint) credit_due [LINKS];
  int extra_credits [LINKS];
  mou_list #(bit [79:0]) extra_returns [LINKS];
  mou_list #(int) inject_next [LINKS];
  int inject_pct;
  bit [63:0] memory [bit [36:0]];
  bit rsp_drive_valid [LINKS];
  bit [79:0] rsp_drive_payload [LINKS];
  mou_op rsp_drive_op [LINKS];
  bit credit_drive [LINKS];
  int link_requests [LINKS];

  // fabric side
  bit fab_in_reset;
  int fab_reset_edges;
  int fab_release_edges;
  bit other_slave_busy;
  int ahb_wait_limit;
  int ot_entries;
  longint last_write_cycle;
  bit watch_idle_lanes;
  longint last_activity;

  assign ahb_hready = ahb_hreadyout & !other_slave_busy;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Each draw is a statement of its own, never an operand of ?:, && or || nor one of two draws in an
  // expression. Simulators differ in the order in which they evaluate such operands.
  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(random32() % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    bit [31:0] high = random32();
    return {high, random32()};
  endfunction

  function automatic bit [79:0] random80();
    bit [63:0] high = random64();
    return {high, random32()[15:0]};
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // operations
  function automatic bit [39:0] line_address(int link_bit);
    bit [39:0] address = random64()[39:0];
    address[6] = link_bit[0];
    address[2:0] = 3'b000;
    return address;
  endfunction

  function automatic mou_op make_op(int lane, bit store, bit [39:0] address, int class_id);
    mou_op op;
    bit [63:0] data;
    bit [7:0] tag = lane_next_tag[lane];
    bit [7:0] strobe = 8'hff;
    while (model.tag_open(lane, tag)) tag++;
    if (!chance(80)) strobe = random32()[7:0];
    lane_next_tag[lane] = tag + 8'd1;
    serial++;
    data = {32'(serial), random32()};
    op = new(serial, lane, store, address, data, strobe, 4'(class_id), tag);
    return op;
  endfunction

  function automatic mou_op generate_op(int l);
    int n = lane_generated[l];
    int local_lane = l % 4;
    lane_generated[l] = n + 1;
    case (lane_traffic[l])
      TRAFFIC_WORKLOAD:
        return make_op(l, (n % 4) == 3, line_address((n + local_lane) % 2), local_lane + 4 * (n % 4));
      TRAFFIC_SINGLE:
        return make_op(l, (n % 4) == 3, line_address((n + local_lane) % 2), 0);
      TRAFFIC_FIXED:
        return make_op(l, (n % 3) == 2, line_address(lane_link[l] >= 0 ? lane_link[l] : (n + local_lane) % 2), lane_class[l]);
      default: begin
        int class_id;
        bit [39:0] address;
        do class_id = below(CLASSES); while (!random_classes[class_id]);
        if (random_pool > 0) address = address_pool[below(random_pool)];
        else address = line_address(below(2));
        return make_op(l, chance(random_store_pct), address, class_id);
      end
    endcase
  endfunction

  function automatic mou_op next_offer(int l);
    if (lane_queue[l].size() > 0) return lane_queue[l].pop();
    if (lane_traffic[l] == TRAFFIC_OFF) return null;
    if (lane_outstanding[l] >= lane_room[l]) return null;
    if (!chance(lane_rate[l])) return null;
    return generate_op(l);
  endfunction

  // cache model
  function automatic void bank_take(int k, mou_op op);
    bit [36:0] word = op.address[39:3];
    bit [63:0] value = memory.exists(word) ? memory[word] : {27'h5a5a5a5, word};
    if (op.store) begin
      for (int b = 0; b < 8; b++) if (op.strobe[b]) value[8 * b +: 8] = op.data[8 * b +: 8];
      memory[word] = value;
    end
    op.bank_data = value;
    op.return_due = cycle + bank_latency + below(bank_extra_max + 1);
    bank_queue[k].push(op);
    if (credit_mode[k] == CREDIT_LAG) credit_due[k].push(cycle + credit_lag);
    link_requests[k]++;
  endfunction

  function automatic int random_data_error();
    case (below(3))
      0: return INJECT_DATA_BIT * 100 + below(64);
      1: return INJECT_DATA_PARITY * 100 + below(7);
      default: return INJECT_BANK_ERROR * 100;
    endcase
  endfunction

  function automatic bit [79:0] build_return(mou_op op);
    bit [79:0] payload = return_payload(op.bank_data, 6'(op.slot), 0, op.store);
    int bit_index = op.inject % 100;
    case (op.inject / 100)
      INJECT_DATA_BIT: payload[bit_index] = !payload[bit_index];
      INJECT_DATA_PARITY: payload[64 + bit_index] = !payload[64 + bit_index];
      INJECT_BANK_ERROR: payload = return_payload(op.bank_data, 6'(op.slot), 1, op.store);
      INJECT_SLOT_BIT: begin
        // bit 99 picks a flip that lands on another outstanding slot where there is one
        if (bit_index == 99) begin
          bit_index = 0;
          for (int b = 5; b >= 0; b--) if (model.outstanding[op.link][op.slot ^ (1 << b)] != null) bit_index = b;
        end
        payload[72 + bit_index] = !payload[72 + bit_index];
      end
      INJECT_KIND_FLIP: payload[79] = !payload[79];
      INJECT_KIND_WRONG: payload = return_payload(op.bank_data, 6'(op.slot), 0, !op.store);
      INJECT_ERROR_FLIP: payload[78] = !payload[78];
      INJECT_CONTROL_PARITY: payload[71] = !payload[71];
      default: ;
    endcase
    return payload;
  endfunction

  function automatic void drive_bank(int k);
    int pick = -1;
    bit [79:0] filler;
    rsp_drive_valid[k] = 0;
    rsp_drive_op[k] = null;
    credit_drive[k] = 0;

    // the bank is reset with the core and sends nothing until the fourth edge after it
    if (rst_core_n !== 1'b1 || core_in_reset || core_release_edges < 3) begin
      link_rsp_valid[k] = 0;
      link_req_credit[k] = 0;
      link_rsp_payload[80 * k +: 80] = random80();
      return;
    end

    if (extra_returns[k].size() > 0) begin
      rsp_drive_valid[k] = 1;
      rsp_drive_payload[k] = extra_returns[k].pop();
    end else begin
      mou_list #(mou_op) waiting = bank_queue[k];
      foreach (waiting.items[i]) begin
        mou_op op = waiting.items[i];
        if (op.hold || op.return_due > cycle + 1) continue;
        if (pick < 0) pick = i;
        else if (bank_shuffle) begin
          if (chance(40)) pick = i;
        end
        if (!bank_shuffle) break;
      end
      if (pick >= 0) begin
        mou_op op = bank_queue[k].items[pick];
        bank_queue[k].remove(pick);
        if (op.inject == 0 && inject_next[k].size() > 0) op.inject = inject_next[k].pop();
        else if (op.inject == 0 && inject_pct > 0) begin
          if (chance(inject_pct)) op.inject = random_data_error();
        end
        rsp_drive_valid[k] = 1;
        rsp_drive_op[k] = op;
        rsp_drive_payload[k] = build_return(op);
        if (op.inject / 100 == INJECT_DUPLICATE) extra_returns[k].push(rsp_drive_payload[k]);
        if (credit_mode[k] == CREDIT_WITH_ANSWER) credit_owed[k]++;
      end
    end

    while (credit_due[k].size() > 0 && credit_due[k].items[0] <= cycle + 1) begin
      void'(credit_due[k].pop());
      credit_owed[k]++;
    end
    if (credit_owed[k] > 0 && !credit_withhold[k]) begin
      credit_drive[k] = 1;
      credit_owed[k]--;
    end else if (extra_credits[k] > 0) begin
      credit_drive[k] = 1;
      extra_credits[k]--;
    end

    link_rsp_valid[k] = rsp_drive_valid[k];
    // the filler is drawn in every cycle, because a simulator may evaluate both sides of a wide
    // conditional, even one written as if and else
    filler = random80();
    link_rsp_payload[80 * k +: 80] = rsp_drive_valid[k] ? rsp_drive_payload[k] : filler;
    link_req_credit[k] = credit_drive[k];
  endfunction

  function automatic void bank_reset();
    for (int k = 0; k < LINKS; k++) begin
      bank_queue[k].clear();
      credit_due[k].clear();
      credit_owed[k] = 0;
      extra_credits[k] = 0;
      extra_returns[k].clear();
      inject_next[k].clear();
    end
  endfunction

  // array model
  function automatic void drive_lanes();
    for (int l = 0; l < LANES; l++) begin
      mou_op op;
      if (lane_offer[l] == null) lane_offer[l] = next_offer(l);
      op = lane_offer[l];
      lane_req_valid[l] = op != null;
      if (op != null) begin
        lane_req_store[l] = op.store;
        lane_req_addr[40 * l +: 40] = op.address;
        lane_req_data[64 * l +: 64] = op.data;
        lane_req_strobe[8 * l +: 8] = op.strobe;
        lane_req_class[4 * l +: 4] = op.class_id;
        lane_req_tag[8 * l +: 8] = op.tag;
      end else begin
        lane_req_store[l] = random32()[0];
        lane_req_addr[40 * l +: 40] = random64()[39:0];
        lane_req_data[64 * l +: 64] = random64();
        lane_req_strobe[8 * l +: 8] = random32()[7:0];
        lane_req_class[4 * l +: 4] = random32()[3:0];
        lane_req_tag[8 * l +: 8] = random32()[7:0];
      end

      if (cycle < rsp_hold_until[l]) rsp_ready_now[l] = 0;
      else if (rsp_stall[l] >= rsp_stall_limit[l]) rsp_ready_now[l] = 1;
      else rsp_ready_now[l] = chance(rsp_ready_pct[l]);
      rsp_stall[l] = rsp_ready_now[l] ? 0 : rsp_stall[l] + 1;
      lane_rsp_ready[l] = rsp_ready_now[l];
    end
  endfunction

  function automatic void lanes_reset();
    for (int l = 0; l < LANES; l++) begin
      lane_outstanding[l] = 0;
      rsp_was_offered[l] = 0;
    end
  endfunction

  function automatic void on_core_reset();
    model.core_reset();
    lanes_reset();
    bank_reset();
    core_resets_seen++;
  endfunction

  // core ports, sampled at each rising edge
  function automatic void sample_core();
    bit any_ready;
    cycle++;
    model.cycle = cycle;

    if (rst_core_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_edges = 0;
        on_core_reset();
      end
      core_reset_edges++;
      if (core_reset_edges >= 3) judging = 1;

      // the port synchronizers close the ports as the pin falls, so no edge of a reset may carry a handshake
      if (lane_req_ready !== '0)
        fail($sformatf("lane_req_ready %06h at edge %0d of a core reset", lane_req_ready, core_reset_edges));
      if (lane_rsp_valid !== '0)
        fail($sformatf("lane_rsp_valid %06h at edge %0d of a core reset", lane_rsp_valid, core_reset_edges));
      if (link_req_valid !== '0)
        fail($sformatf("link_req_valid %03h at edge %0d of a core reset", link_req_valid, core_reset_edges));
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_edges = 0;
      awaiting_reload = 1;
    end
    core_release_edges++;
    if (!judging) return;

    if ($isunknown(lane_req_ready) || $isunknown(lane_rsp_valid) || $isunknown(link_req_valid)) begin
      fail($sformatf("unknown control output: ready %06h rsp_valid %06h req_valid %03h", lane_req_ready,
                     lane_rsp_valid, link_req_valid));
      return;
    end
    any_ready = lane_req_ready != 0;

    if (awaiting_reload) begin
      if (lane_rsp_valid != 0 || link_req_valid != 0)
        fail($sformatf("output valid after a core reset before any acceptance: rsp %06h req %03h", lane_rsp_valid,
                       link_req_valid));
      if (!any_ready) return;
      awaiting_reload = 0;
      reload_cycle = cycle;
      model.reload(shadow);
    end

    model.note_ready(any_ready);
    if (any_ready && model.fatal_slices != 0 && cycle >= model.fatal_cycle + FATAL_CLOSE_CYCLES)
      fail($sformatf("lane_req_ready %06h %0d cycles after a fatal return", lane_req_ready, cycle - model.fatal_cycle));
    if (watch_idle_lanes && model.oldest_lag() <= GUARD_LAG - 2 && lane_req_ready[23:20] != 4'hf)
      fail($sformatf("lanes 20 to 23 closed at a lag of %0d open cycles, before the age guard", model.oldest_lag()));
    if (any_ready && model.oldest_lag() >= GUARD_CLOSE_LIMIT)
      fail($sformatf("lane_req_ready %06h after %0d open cycles behind an operation that has not completed",
                     lane_req_ready, model.oldest_lag() + 1));

    for (int l = 0; l < LANES; l++)
      if (lane_req_valid[l] && lane_req_ready[l]) begin
        mou_op op = lane_offer[l];
        lane_offer[l] = null;
        last_activity = cycle;
        model.accept(op);
        lane_outstanding[l]++;
        lane_accepts[l]++;
      end

    for (int k = 0; k < LINKS; k++)
      if (link_req_valid[k]) begin
        mou_op op;
        if ($isunknown(link_req_payload[128 * k +: 128]))
          fail($sformatf("link %0d: unknown bits in request %032h", k, link_req_payload[128 * k +: 128]));
        last_activity = cycle;
        op = model.take_request(k, link_req_payload[128 * k +: 128]);
        if (op != null) bank_take(k, op);
      end

    for (int k = 0; k < LINKS; k++)
      if (rsp_drive_valid[k]) begin
        return_outcome_e outcome = model.returned(k, rsp_drive_payload[k]);
        last_activity = cycle;
        if (outcome == RETURN_FATAL && rsp_drive_op[k] != null) model.drop(rsp_drive_op[k]);
      end

    for (int k = 0; k < LINKS; k++)
      if (credit_drive[k]) model.credit(k);

    for (int l = 0; l < LANES; l++) begin
      bit [72:0] shown = {lane_rsp_error[l], lane_rsp_tag[8 * l +: 8], lane_rsp_data[64 * l +: 64]};
      if (rsp_was_offered[l] && (lane_rsp_valid[l] !== 1'b1 || shown !== rsp_offered[l]))
        fail($sformatf("lane %0d: response %019h withdrawn or changed before it was taken", l, rsp_offered[l]));
      rsp_was_offered[l] = 0;
      if (lane_rsp_valid[l]) begin
        if ($isunknown(shown)) fail($sformatf("lane %0d: unknown bits in response %019h", l, shown));
        if (rsp_ready_now[l]) begin
          model.respond(l, lane_rsp_tag[8 * l +: 8], lane_rsp_data[64 * l +: 64], lane_rsp_error[l]);
          last_activity = cycle;
          if (lane_outstanding[l] > 0) lane_outstanding[l]--;
          lane_responses[l]++;
          slice_responses[l / 4]++;
        end else begin
          rsp_was_offered[l] = 1;
          rsp_offered[l] = shown;
        end
      end
    end

    model.end_cycle();
  endfunction

  // the array and cache models draw from a stream of their own, so test code woken at the same edge
  // draws the same numbers in whatever order a simulator runs the two
  always @(posedge clk_core) begin
    bit [63:0] test_random_state;
    last_core_rise = $realtime;
    test_random_state = random_state;
    random_state = port_random_state;
    sample_core();
    port_random_state = random_state;
    random_state = test_random_state;
  end

  always @(negedge clk_core) begin
    bit [63:0] test_random_state;
    test_random_state = random_state;
    random_state = port_random_state;
    drive_lanes();
    for (int k = 0; k < LINKS; k++) drive_bank(k);
    port_random_state = random_state;
    random_state = test_random_state;
  end

  // fabric reset at the ports
  always @(posedge clk_fab) begin
    last_fab_rise = $realtime;
    if (rst_fab_n !== 1'b1) begin
      if (!fab_in_reset) begin
        fab_in_reset = 1;
        fab_reset_edges = 0;
      end
      fab_reset_edges++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
        fail($sformatf("AHB at edge %0d of a fabric reset: hreadyout %b hresp %b hrdata %08h", fab_reset_edges,
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end else begin
      if (fab_in_reset) begin
        fab_in_reset = 0;
        fab_release_edges = 0;
      end
      fab_release_edges++;
      if (judging && fab_release_edges > 2 && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("unknown AHB control output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // waiting
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk_core);
      #(core_period_ns / 4);
    end
  endtask

  // waits without waking every cycle, which keeps long runs fast
  task automatic wait_cycles(longint cycles);
    if (cycles > 1) #((cycles - 1) * core_period_ns);
    step();
  endtask

  task automatic fab_step(int cycles = 1);
    repeat (cycles) @(posedge clk_fab);
    #(fab_period_ns / 4);
  endtask

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++) if (lane_offer[l] != null || lane_queue[l].size() > 0) return 0;
    return 1;
  endfunction

  function automatic bit lanes_quiet(int first, int last);
    for (int l = first; l <= last; l++) if (lane_offer[l] != null || lane_queue[l].size() > 0) return 0;
    return 1;
  endfunction

  // operations that wait on each other across slices move one step per return and cross-slice path,
  // so a check for stuck operations waits until nothing has moved for a while
  task automatic wait_quiet(string label, int quiet = 30, int limit = 1000);
    int waited = 0;
    while (cycle - last_activity < quiet && waited < limit) begin
      step();
      waited++;
    end
    if (cycle - last_activity < quiet) fail($sformatf("%s: the unit did not come to rest within %0d cycles", label, limit));
  endtask

  task automatic wait_accepted(int first, int last, int limit, string label);
    int waited = 0;
    while (!lanes_quiet(first, last) && waited < limit) begin
      step();
      waited++;
    end
    if (!lanes_quiet(first, last)) fail($sformatf("%s: lanes %0d to %0d not accepted within %0d cycles", label, first, last, limit));
  endtask

  function automatic void traffic(int mode, int rate = 100, int first = 0, int last = LANES - 1);
    for (int l = first; l <= last; l++) begin
      lane_traffic[l] = mode;
      lane_rate[l] = rate;
    end
  endfunction

  function automatic void responses_ready(int percent, int stall_limit = 0, int first = 0, int last = LANES - 1);
    for (int l = first; l <= last; l++) begin
      rsp_ready_pct[l] = percent;
      rsp_stall_limit[l] = stall_limit;
    end
  endfunction

  // every accepted operation gets its response, apart from dropped ones
  task automatic drain(int limit, string label);
    int waited = 0;
    traffic(TRAFFIC_OFF);
    while ((model.live - model.dropped_live > 0 || !lanes_idle()) && waited < limit) begin
      step();
      waited++;
    end
    if (model.live - model.dropped_live > 0 || !lanes_idle()) begin
      fail($sformatf("%s: %0d operations still live after %0d cycles", label, model.live - model.dropped_live, limit));
      model.show_live(12);
      void'(model.check_stuck(label));
    end
  endtask

  // operations still waiting for a credit reach the bank later and must not carry their hold there
  function automatic void release_holds();
    for (int k = 0; k < LINKS; k++) begin
      mou_list #(mou_op) waiting = bank_queue[k];
      foreach (waiting.items[i]) waiting.items[i].hold = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      mou_list #(mou_op) waiting = model.awaiting_release[s];
      foreach (waiting.items[i]) waiting.items[i].hold = 0;
    end
  endfunction

  // AHB-Lite master, one transfer at a time; served is 0 for ignored, 1 for served, 2 for either
  task automatic ahb_transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata, input bit [2:0] size,
                              input bit [1:0] trans, output bit [31:0] rdata, output bit error, output int waits,
                              output int served);
    bit first_error = 0;
    bit abandoned = 0;
    bit ready_seen;
    bit readyout_seen;
    bit resp_seen;
    @(negedge clk_fab);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = random32();
    forever begin
      @(posedge clk_fab);
      ready_seen = ahb_hready === 1'b1;
      #(fab_period_ns / 8);
      if (ready_seen || fab_in_reset) break;
    end
    if (fab_in_reset || fab_release_edges <= 2) served = 0;
    else if (fab_release_edges == 3) served = 2;
    else served = 1;

    @(negedge clk_fab);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = random32()[7:0];
    ahb_hwrite = random32()[0];
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge clk_fab);
      readyout_seen = ahb_hreadyout === 1'b1;
      resp_seen = ahb_hresp === 1'b1;
      rdata = ahb_hrdata;
      if ($isunknown({ahb_hreadyout, ahb_hresp}) && rst_fab_n === 1'b1)
        fail($sformatf("AHB access %02h: unknown response", address));
      #(fab_period_ns / 8);
      if (fab_in_reset) begin
        abandoned = 1;
        break;
      end
      if (readyout_seen) break;
      if (waits == 0) first_error = resp_seen;
      waits++;
      if (waits > ahb_wait_limit) begin
        fail($sformatf("AHB %s of %02h: hreadyout low for %0d cycles", write ? "write" : "read", address, waits));
        break;
      end
    end
    error = resp_seen;
    if (abandoned) served = 0;
    else if (served == 0) begin
      if (waits != 0 || error) fail($sformatf("AHB access %02h in a fabric reset: waits %0d error %0b", address, waits, error));
    end else if (error && !(waits == 1 && first_error))
      fail($sformatf("AHB access %02h: ERROR response not in the two-cycle form (waits %0d)", address, waits));
    @(negedge clk_fab);
    ahb_hwdata = random32();
  endtask

  function automatic bit legal_address(bit [7:0] address);
    return address[1:0] == 0 && address <= REG_ID;
  endfunction

  function automatic bit core_side_closed();
    return rst_core_n !== 1'b1 || core_in_reset || awaiting_reload || model.fatal_slices != 0;
  endfunction

  function automatic mou_config with_write(mou_config values, bit [7:0] address, bit [31:0] data);
    mou_config result = values.copy();
    if (address < REG_CLASS_SPAN) result.order[address[5:2]] = data[15:0];
    else if (address == REG_CLASS_SPAN) result.span = data[15:0];
    return result;
  endfunction

  // register write as software does it; returns the wait states
  task automatic reg_write(input bit [7:0] address, input bit [31:0] data, output int waits);
    bit [31:0] rdata;
    bit error;
    int served;
    ahb_transfer(1, address, data, 3'd2, 2'b10, rdata, error, waits, served);
    if (served == 0) return;
    if (served == 2) begin
      fail("reg_write: a write at the third edge after a fabric reset needs reg_write_uncertain");
      return;
    end
    if (error) begin
      fail($sformatf("write of %08h to %02h got an ERROR response", data, address));
      return;
    end
    last_write_cycle = cycle;
    if (address <= REG_CLASS_SPAN) begin
      mou_config values = with_write(shadow, address, data);
      if (!core_side_closed()) model.close_windows();
      if (!values.same(shadow)) begin
        if (!core_side_closed() || model.fatal_slices != 0) model.open_window(model.latest(), values);
        shadow = values;
      end
    end else if (address == REG_ERROR) begin
      model.error_expected &= ~data[4:0];
    end
  endtask

  task automatic write(bit [7:0] address, bit [31:0] data);
    int waits;
    reg_write(address, data, waits);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit error;
    int waits;
    int served;
    ahb_transfer(0, address, 32'h0, 3'd2, 2'b10, data, error, waits, served);
    if (served == 1 && error) fail($sformatf("read of %02h got an ERROR response", address));
    if (served == 1 && waits > 0) fail($sformatf("read of %02h took %0d wait states", address, waits));
  endtask

  // reads every register that the bench can predict
  task automatic check_registers(string label);
    bit [31:0] value;
    for (int c = 0; c < CLASSES; c++) begin
      reg_read(8'(4 * c), value);
      if (value !== {16'h0, shadow.order[c]})
        fail($sformatf("%s: CLASS_ORDER[%0d] reads %08h, expected %08h", label, c, value, {16'h0, shadow.order[c]}));
    end
    reg_read(REG_CLASS_SPAN, value);
    if (value !== {16'h0, shadow.span}) fail($sformatf("%s: CLASS_SPAN reads %08h, expected %08h", label, value, {16'h0, shadow.span}));
    reg_read(REG_ID, value);
    if (value[31:8] !== 24'h000106 || value[7:0] < 24 || value[7:0] > 80)
      fail($sformatf("%s: ID reads %08h", label, value));
    reg_read(REG_ERROR, value);
    void'(model.check_error_register(value));
  endtask

  task automatic read_status(output bit [31:0] value);
    reg_read(REG_STATUS, value);
    if (value[31:10] !== '0) fail($sformatf("STATUS reads %08h with unused bits set", value));
  endtask

  // STATUS against bits that must be one and bits that must be zero
  task automatic expect_status(bit [9:0] ones, bit [9:0] zeros, string label);
    bit [31:0] value;
    read_status(value);
    if ((value[9:0] & ones) != ones || (value[9:0] & zeros) != 0)
      fail($sformatf("%s: STATUS reads %03h, expected ones %03h and zeros %03h", label, value[9:0], ones, zeros));
  endtask

  task automatic expect_error(string label);
    bit [31:0] value;
    fab_step(12);
    reg_read(REG_ERROR, value);
    if (!model.check_error_register(value)) $display("  (%s)", label);
  endtask

  task automatic clear_errors();
    write(REG_ERROR, 32'h1f);
  endtask

  // CONFIG_PENDING falls once every change has been applied
  task automatic settle_config(string label);
    bit [31:0] value;
    int tries = 0;
    do begin
      read_status(value);
      tries++;
    end while (value[STATUS_CONFIG_PENDING] && tries < 400);
    if (value[STATUS_CONFIG_PENDING]) fail($sformatf("%s: STATUS.CONFIG_PENDING still set after %0d reads", label, tries));
    model.close_windows();
  endtask

  task automatic set_config(mou_config values, string label);
    for (int c = 0; c < CLASSES; c++)
      if (values.order[c] != shadow.order[c]) begin
        write(8'(4 * c), {16'h0, values.order[c]});
        settle_config(label);
      end
    if (values.span != shadow.span) begin
      write(REG_CLASS_SPAN, {16'h0, values.span});
      settle_config(label);
    end
  endtask

  // resets
  // A reset pin that falls on a rising edge of its clock races that edge in simulation, so its fall is
  // moved just past the edge.
  function automatic bit at_rising_edge(realtime last_rise, real period_ns);
    real since = $realtime - last_rise;
    return since < 0.002 || since > period_ns - 0.002;
  endfunction

  task automatic core_reset_assert();
    if (at_rising_edge(last_core_rise, core_period_ns)) #0.01;
    rst_core_n = 0;
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic fab_reset_assert();
    mou_config reset_values = new();
    if (at_rising_edge(last_fab_rise, fab_period_ns)) #0.01;
    rst_fab_n = 0;
    if (!core_side_closed() || model.fatal_slices != 0) model.open_window(model.latest(), reset_values);
    shadow = reset_values;
    model.error_expected = '0;
  endtask

  task automatic fab_reset_pulse(real length_ns);
    fab_reset_assert();
    #(length_ns);
    rst_fab_n = 1;
  endtask

  task automatic wait_lanes_open(int limit, string label);
    int waited = 0;
    while ((awaiting_reload || rst_core_n !== 1'b1 || core_in_reset) && waited < limit) begin
      step();
      waited++;
    end
    if (awaiting_reload || core_in_reset) fail($sformatf("%s: lanes still closed %0d cycles after the core reset", label, limit));
  endtask

  // exact check of the masks in force, one blocked class per slice
  task automatic probe_round(int blocked [SLICES], bit [15:0] probe_classes, string label);
    mou_op blockers [SLICES];
    int waited;
    bit done;
    for (int s = 0; s < SLICES; s++) begin
      if (blocked[s] < 0) continue;
      credit_withhold[2 * s] = 1;
      for (int i = 0; i < LINK_CREDITS; i++) lane_queue[4 * s].push(make_op(4 * s, 0, line_address(0), blocked[s]));
    end
    waited = 0;
    do begin
      step();
      waited++;
      done = 1;
      for (int s = 0; s < SLICES; s++) if (blocked[s] >= 0 && model.credits[2 * s] != 0) done = 0;
    end while (!done && waited < 200);
    if (!done) fail($sformatf("%s: link credits not used up by the filler operations", label));

    for (int s = 0; s < SLICES; s++) begin
      bit store;
      if (blocked[s] < 0) continue;
      store = chance(50);
      blockers[s] = make_op(4 * s, store, line_address(0), blocked[s]);
      lane_queue[4 * s].push(blockers[s]);
    end
    wait_accepted(0, LANES - 1, 100, label);
    step(2);

    for (int s = 0; s < SLICES; s++) begin
      int lane = 1;
      if (blocked[s] < 0) continue;
      for (int c = 0; c < CLASSES; c++) begin
        bit store;
        if (!probe_classes[c] || c == blocked[s]) continue;
        store = chance(50);
        lane_queue[4 * s + lane].push(make_op(4 * s + lane, store, line_address(1), c));
        lane = lane == 3 ? 1 : lane + 1;
      end
    end
    wait_accepted(0, LANES - 1, 100, label);
    wait_quiet(label);
    void'(model.check_stuck(label));

    for (int s = 0; s < SLICES; s++) credit_withhold[2 * s] = 0;
    drain(400, label);
  endtask

  // every spanning class waits for a held return in slice 0
  task automatic probe_span(string label);
    for (int c = 0; c < CLASSES; c++) begin
      mou_op op = make_op(c % 4, 0, line_address(c % 2), c);
      op.hold = 1;
      lane_queue[c % 4].push(op);
    end
    wait_accepted(0, 3, 100, label);
    for (int waited = 0; waited < 100 && model.unreleased(0) > 0; waited++) step();
    if (model.unreleased(0) > 0) fail($sformatf("%s: slice 0 did not release its operations", label));
    for (int c = 0; c < CLASSES; c++) lane_queue[4 + c % 4].push(make_op(4 + c % 4, 0, line_address(c / 4 % 2), c));
    wait_accepted(4, 7, 100, label);
    wait_quiet(label);
    void'(model.check_stuck(label));
    release_holds();
    drain(400, label);
  endtask

  task automatic probe_config(string label);
    int blocked [SLICES];
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) blocked[s] = 6 * round + s < CLASSES ? 6 * round + s : -1;
      probe_round(blocked, 16'hffff, $sformatf("%s, masks round %0d", label, round));
    end
    probe_span({label, ", spanning classes"});
  endtask

  // one row of CLASS_ORDER against six blocked classes
  task automatic probe_row(int row, string label);
    int blocked [SLICES];
    for (int s = 0; s < SLICES; s++) blocked[s] = (row + 1 + s * 2) % CLASSES;
    probe_round(blocked, 16'(1) << row, label);
  endtask

  // throughput over a window, in operations per 1000 cycles per slice
  task automatic measure(int cycles, output real per_slice, output real lowest);
    int previous [SLICES];
    for (int s = 0; s < SLICES; s++) previous[s] = slice_responses[s];
    step(cycles);
    per_slice = 0;
    lowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      real rate = 1000.0 * (slice_responses[s] - previous[s]) / cycles;
      per_slice += rate / SLICES;
      if (rate < lowest) lowest = rate;
    end
  endtask

  // one class issues at one per cycle, unless the table is too small for that
  function automatic real one_per_cycle();
    real entries = ot_entries;
    return entries / 28.0 < 1.0 ? 1000.0 * entries / 28.0 : 1000.0;
  endfunction

  function automatic real target_rate();
    real entries = ot_entries;
    return 1000.0 * (entries / 28.0 < 2.0 ? entries / 28.0 : 2.0);
  endfunction

  function automatic void bench_defaults();
    for (int l = 0; l < LANES; l++) begin
      lane_traffic[l] = TRAFFIC_OFF;
      lane_rate[l] = 100;
      lane_room[l] = 48;
      lane_class[l] = 4'(l % CLASSES);
      lane_link[l] = -1;
      rsp_ready_pct[l] = 100;
      rsp_stall_limit[l] = 0;
      rsp_hold_until[l] = 0;
    end
    for (int k = 0; k < LINKS; k++) begin
      credit_mode[k] = CREDIT_WITH_ANSWER;
      credit_withhold[k] = 0;
    end
    bank_latency = BANK_ANSWER_CYCLES;
    bank_extra_max = 0;
    bank_shuffle = 0;
    credit_lag = 18;
    random_classes = 16'hffff;
    random_store_pct = 30;
    random_pool = 0;
    inject_pct = 0;
    ahb_wait_limit = 4000;
  endfunction

  function automatic void bench_init();
    model = new();
    shadow = new();
    cycle = 0;
    serial = 0;
    judging = 0;
    core_in_reset = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    awaiting_reload = 0;
    reload_cycle = 0;
    core_resets_seen = 0;
    fab_in_reset = 0;
    fab_reset_edges = 0;
    fab_release_edges = 0;
    other_slave_busy = 0;
    watch_idle_lanes = 0;
    last_activity = 0;
    ot_entries = 64;
    last_write_cycle = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_offer[l] = null;
      lane_queue[l] = new();
      lane_outstanding[l] = 0;
      lane_generated[l] = 0;
      lane_next_tag[l] = 8'(l * 8);
      rsp_stall[l] = 0;
      rsp_ready_now[l] = 1;
      rsp_was_offered[l] = 0;
      rsp_offered[l] = '0;
      lane_responses[l] = 0;
      lane_accepts[l] = 0;
    end
    for (int s = 0; s < SLICES; s++) slice_responses[s] = 0;
    for (int i = 0; i < 64; i++) address_pool[i] = line_address(i % 2);
    for (int k = 0; k < LINKS; k++) begin
      bank_queue[k] = new();
      credit_due[k] = new();
      extra_returns[k] = new();
      inject_next[k] = new();
      rsp_drive_valid[k] = 0;
      rsp_drive_op[k] = null;
      rsp_drive_payload[k] = '0;
      credit_drive[k] = 0;
      link_requests[k] = 0;
    end
    bank_reset();
    bench_defaults();
  endfunction

  `include "mou_tb_tests.svh"

  initial begin
    clk_core = 0;
    clk_fab = 0;
    rst_core_n = 1;
    rst_fab_n = 1;
    lane_req_valid = '0;
    lane_req_store = '0;
    lane_req_addr = '0;
    lane_req_data = '0;
    lane_req_strobe = '0;
    lane_req_class = '0;
    lane_req_tag = '0;
    lane_rsp_ready = '0;
    link_req_credit = '0;
    link_rsp_valid = '0;
    link_rsp_payload = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.952;
    if (!$value$plusargs("fab_ns=%f", fab_period_ns)) fab_period_ns = 2.857;
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase_ns)) fab_phase_ns = 0.31;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 200.0;
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    port_random_state = 64'hd1b54a32d192ed03 ^ (64'(seed) << 29) ^ 64'(seed);
    bench_init();
    if (!$value$plusargs("trace_op=%d", model.trace_serial)) model.trace_serial = -1;
    $display("test %s seed %0d clk_core %0.3f ns clk_fab %0.3f ns", test_name, seed, core_period_ns, fab_period_ns);

    fork
      forever #(core_period_ns / 2) clk_core = !clk_core;
      begin
        #(fab_phase_ns);
        forever #(fab_period_ns / 2) clk_fab = !clk_fab;
      end
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after %0.1f us at cycle %0d", test_name, watchdog_us, cycle);
        $finish;
      end
    join_none

    // both resets from power-up; nothing is judged before they act
    #1;
    rst_core_n = 0;
    rst_fab_n = 0;
    #40;
    rst_fab_n = 1;
    rst_core_n = 1;
    wait_lanes_open(400, "power-up");
    settle_config("power-up");

    run_test();

    model.settle_verdicts();
    $display("FIGURE cycles %0d", cycle);
    $display("operations released %0d, completed %0d, responses %0d", model.releases, model.completions, model.responses);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.failures);
    $finish;
  end

endmodule
