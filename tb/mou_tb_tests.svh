`include "latency_pairs.svh"
`include "config_writes.svh"
`include "return_errors.svh"

  localparam bit [9:0] STATUS_ALL = 10'h3ff;
  localparam bit [9:0] BIT_IDLE = 10'h001;
  localparam bit [9:0] BIT_PENDING = 10'h002;
  localparam bit [9:0] BIT_CORE_RESET = 10'h004;
  localparam bit [9:0] BIT_AGE_HOLD = 10'h008;
  localparam bit [9:0] BITS_FATAL = 10'h3f0;

  function automatic mou_config config_of(bit [15:0] span, int row_a, bit [15:0] value_a, int row_b = -1,
                                          bit [15:0] value_b = 0);
    mou_config values = new();
    values.span = span;
    if (row_a >= 0) values.order[row_a] = value_a;
    if (row_b >= 0) values.order[row_b] = value_b;
    return values;
  endfunction

  function automatic void random_traffic(int rate, bit [15:0] classes, int pool = 0);
    random_classes = classes;
    random_pool = pool;
    traffic(TRAFFIC_RANDOM, rate);
  endfunction

  // a reset asserted at a random point within the clock period
  task automatic random_phase();
    @(negedge clk_core);
    #(core_period_ns * (0.05 + 0.9 * below(1000) / 1000.0));
  endtask

  // read STATUS until it shows the wanted bits, or give up
  task automatic wait_status(bit [9:0] ones, bit [9:0] zeros, int limit, string label);
    bit [31:0] value;
    int tries = 0;
    do begin
      read_status(value);
      tries++;
    end while (((value[9:0] & ones) != ones || (value[9:0] & zeros) != 0) && tries < limit);
    if ((value[9:0] & ones) != ones || (value[9:0] & zeros) != 0)
      fail($sformatf("%s: STATUS reads %03h, waited for ones %03h and zeros %03h", label, value[9:0], ones, zeros));
  endtask

  // an AHB access whose address phase is the first clk_fab edge after rst_fab_n rises
  task automatic fab_release_with_access(bit write_access, bit [7:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    int waits;
    int served;
    @(negedge clk_fab);
    #(fab_period_ns / 8);
    rst_fab_n = 1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write_access;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #(fab_period_ns / 8);
    if (fab_release_edges != 1) fail($sformatf("bench: access at edge %0d after the fabric reset", fab_release_edges));
    @(negedge clk_fab);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge clk_fab);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("access at the first edge after a fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    fab_step(4);
  endtask

  // a minimum core reset empties every table, so each quarter offers its lowest entry again
  task automatic fresh_table(string label);
    random_phase();
    core_reset_pulse(16.0);
    for (int l = 0; l < LANES; l++) lane_offer[l] = null;
    wait_lanes_open(300, label);
    settle_config(label);
  endtask

  task automatic test_workload();
    real rate;
    real lowest;
    real start_ns;
    real round_trip;
    longint total;
    longint count;
    expect_status(BIT_IDLE, STATUS_ALL & ~BIT_IDLE, "after reset");
    check_registers("after reset");

    traffic(TRAFFIC_WORKLOAD);
    step(400);
    expect_status(0, BIT_IDLE | BIT_PENDING | BIT_CORE_RESET | BIT_AGE_HOLD | BITS_FATAL, "under load");
    start_ns = $realtime;
    total = model.release_to_response_total;
    count = model.release_to_response_count;
    measure(2000, rate, lowest);
    total = model.release_to_response_total - total;
    count = model.release_to_response_count - count;
    round_trip = count > 0 ? real'(total) / count + ROUND_TRIP_OFFSET : 0.0;
    $display("FIGURE steady_start_ns %0d", int'(start_ns));
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    $display("FIGURE ot_entries %0d", ot_entries);
    $display("FIGURE ops_per_kcycle_per_slice %0d", int'(rate));
    $display("FIGURE lowest_slice_ops_per_kcycle %0d", int'(lowest));
    $display("FIGURE round_trip_cycles %0.2f", round_trip);
    if (round_trip < 28.0)
      fail($sformatf("workload: round trip of %0.2f cycles, specified 28", round_trip));
    if (rate < 0.99 * target_rate())
      fail($sformatf("workload: %0.1f operations per 1000 cycles per slice, target %0.1f", rate, target_rate()));
    if (lowest < 0.99 * target_rate())
      fail($sformatf("workload: %0.1f operations per 1000 cycles in the slowest slice, target %0.1f", lowest, target_rate()));

    drain(600, "workload");

    // full tables, returns held
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < ot_entries; i++) begin
        mou_op op = make_op(4 * s + i % 4, i % 3 == 0, line_address(i % 2), 4 * (i % 4) + s % 4);
        op.hold = 1;
        lane_queue[4 * s + i % 4].push(op);
      end
    wait_accepted(0, LANES - 1, 200, "full tables");
    wait_quiet("full tables");
    void'(model.check_stuck("full tables"));
    release_holds();
    drain(600, "full tables");

    // full tables on one link of each slice, returns held; above 64 entries allocation waits for a slot
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < ot_entries; i++) begin
        mou_op op = make_op(4 * s + i % 4, i % 3 == 0, line_address(s % 2), 4 * (i % 4) + s % 4);
        op.hold = 1;
        lane_queue[4 * s + i % 4].push(op);
      end
    wait_accepted(0, LANES - 1, 200, "one link");
    wait_quiet("one link");
    void'(model.check_stuck("one link"));
    release_holds();
    drain(600, "one link");

    fab_step(12);
    expect_status(BIT_IDLE, STATUS_ALL & ~BIT_IDLE, "after the workload");
  endtask

  task automatic test_cross_latency();
    int worst = 0;
    int lanes [6] = '{0, 5, 10, 15, 20, 23};
    real rate;
    real lowest;
    int previous;
    set_config(config_of(16'h000f, -1, 0), "spanning classes");

    // uncontended paths, one operation in the unit at a time
    foreach (lanes[i]) begin
      mou_op local_op = make_op(lanes[i], i % 2, line_address(i % 2), 8 + i);
      mou_op span_op = make_op(lanes[i], (i + 1) % 2, line_address((i + 1) % 2), i % 4);
      lane_queue[lanes[i]].push(local_op);
      drain(100, "local latency");
      if (local_op.release_cycle - local_op.accept_cycle > 7)
        fail($sformatf("acceptance to request %0d cycles for %s", local_op.release_cycle - local_op.accept_cycle, local_op.text()));
      if (local_op.response_cycle - local_op.return_cycle > 6)
        fail($sformatf("return to response %0d cycles for %s", local_op.response_cycle - local_op.return_cycle, local_op.text()));
      lane_queue[lanes[i]].push(span_op);
      drain(100, "spanning latency");
      if (span_op.release_cycle - span_op.accept_cycle > 10)
        fail($sformatf("acceptance to request %0d cycles for spanning %s", span_op.release_cycle - span_op.accept_cycle, span_op.text()));
    end

    // return in one slice to the dependent request in another
    foreach (LATENCY_PAIRS[i]) begin
      int source = LATENCY_PAIRS[i][0];
      int target = LATENCY_PAIRS[i][1];
      int source_lane = 4 * source + LATENCY_PAIRS[i][2];
      int target_lane = 4 * target + (LATENCY_PAIRS[i][2] + 1) % 4;
      mou_op first = make_op(source_lane, LATENCY_PAIRS[i][3], line_address(i % 2), 1);
      mou_op second = make_op(target_lane, 0, line_address((i + 1) % 2), 1);
      int waited = 0;
      first.hold = 1;
      lane_queue[source_lane].push(first);
      wait_accepted(source_lane, source_lane, 50, "latency pair");
      lane_queue[target_lane].push(second);
      wait_accepted(target_lane, target_lane, 50, "latency pair");
      step(30);
      if (second.release_cycle >= 0) fail($sformatf("%s released before %s returned", second.text(), first.text()));
      first.hold = 0;
      while (second.release_cycle < 0 && waited < 60) begin
        step();
        waited++;
      end
      if (second.release_cycle < 0) fail($sformatf("%s not released after %s returned", second.text(), first.text()));
      else begin
        int latency = int'(second.release_cycle - first.return_cycle);
        $display("cross-slice %0d to %0d: %0d cycles", source, target, latency);
        if (latency > worst) worst = latency;
      end
      drain(100, "latency pair");
    end
    $display("FIGURE cross_slice_latency_cycles %0d", worst);
    if (worst > 10) fail($sformatf("cross-slice latency %0d cycles, specified at most 10", worst));

    // one spanning class used in turn by lanes of two slices
    lane_class[0] = 2;
    lane_class[4] = 2;
    lane_room[0] = 4;
    lane_room[4] = 4;
    traffic(TRAFFIC_FIXED, 100, 0, 0);
    traffic(TRAFFIC_FIXED, 100, 4, 4);
    step(200);
    previous = lane_responses[0] + lane_responses[4];
    step(2000);
    rate = (lane_responses[0] + lane_responses[4] - previous) / 2.0;
    $display("FIGURE span_pair_ops_per_kcycle %0d", int'(rate));
    if (rate < 0.97 * 1000.0 / (bank_latency + 10))
      fail($sformatf("spanning class over two slices: %0.1f operations per 1000 cycles, specified one per %0d cycles",
                     rate, bank_latency + 10));
    drain(2000, "spanning pair");
    lane_room[0] = 48;
    lane_room[4] = 48;

    // every class spanning, slice s on class (round + 3s) mod 16
    set_config(config_of(16'hffff, -1, 0), "every class spanning");

    // spanning latency of every slice and class, from both parities of the acceptance time
    worst = 0;
    for (int pass = 0; pass < 4; pass++)
      for (int round = 0; round < CLASSES; round++) begin
        mou_op ops [SLICES];
        if (pass < 2 && model.open_cycles % 2 != pass) step();
        for (int s = 0; s < SLICES; s++) begin
          int lane = 4 * s + (round + pass) % 4;
          ops[s] = make_op(lane, (round + s) % 2, line_address((round + s + pass) % 2), (round + 3 * s) % CLASSES);
          lane_queue[lane].push(ops[s]);
          step();
        end
        drain(100, "spanning latency sweep");
        foreach (ops[s]) begin
          int latency = int'(ops[s].release_cycle - ops[s].accept_cycle);
          if (latency > worst) worst = latency;
          if (ops[s].release_cycle < 0 || latency > 10)
            fail($sformatf("acceptance to request %0d cycles for spanning %s", latency, ops[s].text()));
        end
      end
    $display("FIGURE span_release_cycles %0d", worst);

    // six spanning operations accepted together
    begin
      mou_op ops [SLICES];
      worst = 0;
      for (int s = 0; s < SLICES; s++) begin
        ops[s] = make_op(4 * s, s % 2, line_address(s % 2), 3 * s % CLASSES);
        lane_queue[4 * s].push(ops[s]);
      end
      drain(100, "spanning operations accepted together");
      foreach (ops[s]) begin
        int latency = int'(ops[s].release_cycle - ops[s].accept_cycle);
        if (latency > worst) worst = latency;
        if (ops[s].release_cycle < 0 || latency > 10)
          fail($sformatf("acceptance to request %0d cycles for spanning %s, accepted with the other slices", latency,
                         ops[s].text()));
      end
      $display("FIGURE span_release_together_cycles %0d", worst);
    end

    // one spanning class per slice, all slices busy
    rate = 1.0e9;
    for (int round = 0; round < CLASSES; round += 4) begin
      int counted [SLICES];
      for (int l = 0; l < LANES; l++) lane_class[l] = 4'((round + 3 * (l / 4)) % CLASSES);
      traffic(TRAFFIC_FIXED, 100);
      step(60);
      for (int s = 0; s < SLICES; s++) counted[s] = slice_responses[s];
      step(300);
      for (int s = 0; s < SLICES; s++) begin
        real slice_rate = 1000.0 * (slice_responses[s] - counted[s]) / 300;
        if (slice_rate < rate) rate = slice_rate;
        if (slice_rate < 0.99 * one_per_cycle())
          fail($sformatf("spanning class %0d in slice %0d alone: %0.1f operations per 1000 cycles, specified %0.1f",
                         (round + 3 * s) % CLASSES, s, slice_rate, one_per_cycle()));
      end
      drain(400, "spanning class in one slice");
    end
    $display("FIGURE span_local_ops_per_kcycle %0d", int'(rate));

    // twenty spanning entries behind a held operation of the next slice
    worst = 0;
    for (int round = 0; round < CLASSES; round++) begin
      mou_op held [SLICES];
      mou_op ops [SLICES][20];
      for (int s = 0; s < SLICES; s++) begin
        int lane = 4 * ((s + 1) % SLICES) + 3;
        held[s] = make_op(lane, 0, line_address(s % 2), (round + 3 * s) % CLASSES);
        held[s].hold = 1;
        lane_queue[lane].push(held[s]);
      end
      wait_accepted(0, LANES - 1, 20, "spanning entries behind a held operation");
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 20; i++) begin
          ops[s][i] = make_op(4 * s + i % 4, i % 3 == 2, line_address(i % 2), (round + 3 * s) % CLASSES);
          lane_queue[4 * s + i % 4].push(ops[s][i]);
        end
      wait_accepted(0, LANES - 1, 100, "spanning entries behind a held operation");
      wait_quiet("spanning entries behind a held operation");
      void'(model.check_stuck("spanning entries behind a held operation"));
      foreach (held[s]) held[s].hold = 0;
      drain(400, "spanning entries behind a held operation");
      for (int s = 0; s < SLICES; s++) begin
        longint first = ops[s][0].release_cycle;
        longint last = ops[s][0].release_cycle;
        for (int i = 1; i < 20; i++) begin
          if (ops[s][i].release_cycle < first) first = ops[s][i].release_cycle;
          if (ops[s][i].release_cycle > last) last = ops[s][i].release_cycle;
        end
        if (last - first > worst) worst = int'(last - first);
        if (last - first > 19)
          fail($sformatf("slice %0d: 20 entries of spanning class %0d went out over %0d cycles, specified one per cycle",
                         s, (round + 3 * s) % CLASSES, last - first + 1));
      end
    end
    $display("FIGURE span_clear_20_cycles %0d", worst + 1);

    // four spanning classes clearing together in one slice
    begin
      mou_op held [CLASSES];
      for (int c = 0; c < CLASSES; c++) begin
        int lane = 16 + 4 * (c % 2) + c / 4;
        held[c] = make_op(lane, 0, line_address(c % 2), c);
        held[c].hold = 1;
        lane_queue[lane].push(held[c]);
      end
      wait_accepted(0, LANES - 1, 20, "four spanning classes in a slice");
      for (int l = 0; l < 16; l++)
        for (int i = 0; i < 5; i++) lane_queue[l].push(make_op(l, i % 2, line_address((l + i) % 2), l));
      wait_accepted(0, LANES - 1, 100, "four spanning classes in a slice");
      wait_quiet("four spanning classes in a slice");
      void'(model.check_stuck("four spanning classes in a slice"));
      foreach (held[c]) held[c].hold = 0;
      drain(400, "four spanning classes in a slice");
    end

    // spanning entries clear in order behind a held load of another slice
    for (int group = 0; group < 4; group++) begin
      mou_op held [4];
      for (int s = 0; s < SLICES; s++)
        for (int j = 0; j < 4; j++) begin
          lane_queue[4 * s + j].push(make_op(4 * s + j, 0, line_address(j % 2), 4 * group + j));
          lane_queue[4 * s + j].push(make_op(4 * s + j, 1, line_address(j % 2), 4 * group + j));
        end
      wait_accepted(0, LANES - 1, 50, "spanning entries in order");
      for (int j = 0; j < 4; j++) begin
        int lane = 4 * ((j + group) % 5) + j;
        held[j] = make_op(lane, 0, line_address((j + 1) % 2), 4 * group + j);
        held[j].hold = 1;
        lane_queue[lane].push(held[j]);
      end
      wait_accepted(0, LANES - 1, 50, "spanning entries in order");
      for (int s = 0; s < SLICES; s++)
        for (int j = 0; j < 4; j++) lane_queue[4 * s + j].push(make_op(4 * s + j, s % 2, line_address(j % 2), 4 * group + j));
      wait_accepted(0, LANES - 1, 50, "spanning entries in order");
      wait_quiet($sformatf("spanning entries in order, classes %0d to %0d", 4 * group, 4 * group + 3));
      void'(model.check_stuck($sformatf("spanning entries in order, classes %0d to %0d", 4 * group, 4 * group + 3)));
      foreach (held[j]) held[j].hold = 0;
      drain(1000, "spanning entries in order");
    end
  endtask

  task automatic test_reset_core();
    mou_op first;
    mou_op second;
    mou_op third;
    int waits;
    bit [31:0] value;
    set_config(config_of(16'h0001, 1, 16'h0003), "before the reset");

    // mid-traffic reset at the minimum length; the array keeps offering through it
    random_traffic(70, 16'h00ff);
    bank_shuffle = 1;
    bank_extra_max = 8;
    responses_ready(80, 8);
    step(300);
    random_phase();
    core_reset_assert();
    for (int l = 0; l < 8; l++) lane_offer[l] = null;
    traffic(TRAFFIC_OFF, 100, 0, 7);
    first = make_op(0, 1, line_address(0), 0);
    second = make_op(4, 0, line_address(1), 0);
    third = make_op(5, 0, line_address(0), 1);
    first.hold = 1;
    lane_queue[0].push(first);
    lane_queue[4].push(second);
    lane_queue[5].push(third);
    #16;
    rst_core_n = 1;
    wait_lanes_open(200, "mid-traffic core reset");
    step(2);
    if (first.accept_cycle != reload_cycle || second.accept_cycle != reload_cycle || third.accept_cycle != reload_cycle)
      fail("operations offered through the core reset were not accepted in the first open cycle");
    step(60);
    first.hold = 0;
    step(300);
    drain(5000, "after the mid-traffic core reset");
    bank_shuffle = 0;
    bank_extra_max = 0;
    responses_ready(100);
    probe_config("after the mid-traffic core reset");

    // registers written and read throughout a long core reset
    random_traffic(40, 16'hffff);
    step(100);
    random_phase();
    core_reset_assert();
    fab_step(4);
    for (int i = 0; i < 6; i++) begin
      expect_status(BIT_CORE_RESET, BIT_IDLE, "during a core reset");
      reg_write(8'(4 * (2 + i % 3)), 32'h0000_0100 << i, waits);
      if (waits != 0) fail($sformatf("write during a core reset took %0d wait states", waits));
      reg_read(8'(4 * (2 + i % 3)), value);
      if (value != 32'h0000_0100 << i) fail($sformatf("CLASS_ORDER read back %08h during a core reset", value));
    end
    reg_write(REG_CLASS_SPAN, 32'h0000_0006, waits);
    if (waits != 0) fail($sformatf("write during a core reset took %0d wait states", waits));
    rst_core_n = 1;
    traffic(TRAFFIC_OFF);
    wait_lanes_open(300, "long core reset");
    fab_step(12);
    expect_status(0, BIT_CORE_RESET | BITS_FATAL, "after the long core reset");
    settle_config("after the long core reset");
    drain(400, "after the long core reset");
    probe_config("after writes during a core reset");

    // a minimum core reset at each point of a configuration transfer
    for (int offset = 0; offset < 24; offset += 2) begin
      bit [15:0] row = offset % 4 == 0 ? 16'hffc0 : 16'h0040;
      write(8'h18, {16'h0, row});
      step(offset);
      #(core_period_ns * 0.37);
      core_reset_pulse(16.0);
      wait_lanes_open(300, $sformatf("core reset %0d cycles into a transfer", offset));
      settle_config("transfer sweep");
      probe_row(6, $sformatf("core reset %0d cycles into a transfer", offset));
    end
    check_registers("after the core reset sweep");

    // resets with test_mode high
    random_traffic(60, 16'h00ff);
    responses_ready(80, 8);
    step(150);
    test_mode = 1;
    random_phase();
    core_reset_assert();
    #16;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_lanes_open(300, "core reset with test_mode high");
    settle_config("core reset with test_mode high");
    step(100);
    @(negedge clk_fab);
    fab_reset_assert();
    #16;
    @(negedge clk_fab);
    rst_fab_n = 1;
    fab_step(4);
    settle_config("fabric reset with test_mode high");
    step(100);
    drain(5000, "resets with test_mode high");
    test_mode = 0;
    responses_ready(100);
    check_registers("after resets with test_mode high");
    probe_row(6, "after resets with test_mode high");
  endtask

  task automatic test_reset_fab();
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    int waits;
    int served;
    set_config(config_of(16'h0008, 3, 16'h000f), "before the reset");

    // mid-traffic reset at the minimum length, with accesses during and at once after it
    random_traffic(60, 16'hffff);
    responses_ready(80, 8);
    step(200);
    begin
      realtime asserted = $realtime;
      fab_reset_assert();
      fab_step(3);
      ahb_transfer(1, 8'h1c, 32'h0000_ffff, 3'd2, 2'b10, rdata, error, waits, served);
      if (served != 0) fail("bench: access meant for the fabric reset was served");
      if ($realtime < asserted + 16.0) #(asserted + 16.0 - $realtime);
      fab_release_with_access(1, 8'h24, 32'h0000_ffff);
    end
    step(50);
    settle_config("after the mid-traffic fabric reset");
    step(200);
    drain(5000, "after the mid-traffic fabric reset");
    responses_ready(100);
    check_registers("after the mid-traffic fabric reset");
    probe_config("after the mid-traffic fabric reset");

    // the fabric reset in each cycle of a transfer; the core must end with the reset values
    for (int offset = 0; offset < 14; offset++) begin
      write(8'h14, 32'h0000_ffff);
      fab_step(offset);
      #(fab_period_ns * 0.29 * (offset % 3));
      fab_reset_assert();
      #16;
      if (offset % 2 == 0) fab_release_with_access(0, REG_CLASS_SPAN, 0);
      else fab_release_with_access(1, 8'h14, 32'h0000_0f0f);
      settle_config($sformatf("fabric reset %0d cycles into a transfer", offset));
      reg_read(8'h14, value);
      if (value != 32'h0000_0020) fail($sformatf("CLASS_ORDER[5] reads %08h after a fabric reset", value));
      probe_row(5, $sformatf("fabric reset %0d cycles into a transfer", offset));
    end
    check_registers("after the fabric reset sweep");
    probe_span("after the fabric reset sweep");
  endtask

  task automatic test_reset_both();
    set_config(config_of(16'h0030, 4, 16'h00ff, 9, 16'hff00), "before the resets");

    // both resets together at the minimum length, in mid-traffic
    random_traffic(70, 16'hffff);
    responses_ready(80, 8);
    step(200);
    random_phase();
    fab_reset_assert();
    core_reset_assert();
    #16;
    rst_core_n = 1;
    fab_release_with_access(1, 8'h10, 32'h0000_ffff);
    wait_lanes_open(300, "both resets");
    settle_config("both resets");
    step(200);
    drain(5000, "both resets");
    responses_ready(100);
    check_registers("after both resets");
    probe_config("after both resets");

    // both resets at each point of a transfer
    for (int offset = 0; offset < 10; offset++) begin
      write(8'h14, 32'h0000_f0f0);
      fab_step(offset / 2);
      #(fab_period_ns * 0.41 * (offset % 2));
      fab_reset_assert();
      core_reset_assert();
      #16;
      rst_core_n = 1;
      #0.5;
      rst_fab_n = 1;
      wait_lanes_open(300, $sformatf("both resets %0d into a transfer", offset));
      fab_step(4);
      settle_config("both resets sweep");
      probe_row(5, $sformatf("both resets %0d into a transfer", offset));
    end

    // staggered releases
    write(8'h20, 32'h0000_0f00);
    settle_config("before staggered resets");
    fab_reset_assert();
    core_reset_assert();
    #16;
    rst_core_n = 1;
    #7;
    rst_fab_n = 1;
    wait_lanes_open(300, "core released first");
    fab_step(4);
    settle_config("core released first");
    write(8'h20, 32'h0000_0f00);
    settle_config("before staggered resets");
    core_reset_assert();
    fab_reset_assert();
    #16;
    rst_fab_n = 1;
    #9;
    rst_core_n = 1;
    wait_lanes_open(300, "fabric released first");
    fab_step(4);
    settle_config("fabric released first");
    check_registers("after staggered resets");
    probe_config("after staggered resets");
  endtask

  task automatic test_config_switch();
    bit [31:0] value;
    // full tables in slices 0 to 4; slice 5 stays light
    random_traffic(100, 16'hffff, 48);
    traffic(TRAFFIC_RANDOM, 15, 20, 23);
    responses_ready(75, 10);
    bank_shuffle = 1;
    bank_extra_max = 30;
    step(300);
    for (int i = 0; i < CONFIG_WRITE_COUNT; i++) begin
      write(CONFIG_WRITES[i][39:32], CONFIG_WRITES[i][31:0]);
      read_status(value);
      if (!value[STATUS_CONFIG_PENDING]) fail("CONFIG_PENDING low straight after a configuration write");
      settle_config($sformatf("configuration write %0d", i));
      step(150 + below(150));
    end

    // two writes back to back: the second waits for the first transfer
    write(8'h14, 32'h0000_0080);
    write(8'h14, 32'h0000_0020);
    settle_config("back-to-back writes");
    step(200);
    drain(6000, "configuration switches");
    bank_shuffle = 0;
    bank_extra_max = 0;
    responses_ready(100);
    check_registers("after configuration switches");
    probe_config("after configuration switches");
  endtask

  task automatic inject_fatal(int code, int k);
    int first_lane = 4 * (k / 2);
    if (code != 0) begin
      inject_next[k].push(code);
      return;
    end
    // a return for a slot with no request, sent once the link is quiet
    traffic(TRAFFIC_OFF, 100, first_lane, first_lane + 3);
    for (int waited = 0; waited < 300; waited++) begin
      if (model.unreleased(k / 2) == 0 && bank_queue[k].size() == 0 && lanes_quiet(first_lane, first_lane + 3)) break;
      step();
    end
    step(8);
    begin
      int slot = below(SLOTS);
      while (model.outstanding[k][slot] != null) slot = (slot + 1) % SLOTS;
      extra_returns[k].push(return_payload(random64(), 6'(slot), 0, 0));
    end
  endtask

  task automatic test_errors();
    bit [31:0] rdata;
    bit error;
    int waits;
    int served;
    bit [31:0] value;
    int sizes [3] = '{0, 1, 3};
    bit [7:0] bad_addresses [4] = '{8'h50, 8'hfc, 8'h06, 8'h41};

    // ERROR through a core reset
    test_error_reset();

    // data and bank errors: only the response is marked
    random_traffic(40, 16'h00ff);
    step(100);
    for (int i = 0; i < DATA_ERROR_COUNT; i++) begin
      inject_next[DATA_ERRORS[i][1]].push(DATA_ERRORS[i][0]);
      step(40);
    end
    expect_error("data errors");
    expect_status(0, BITS_FATAL | BIT_AGE_HOLD, "after data errors");
    write(REG_ERROR, 32'h0000_0000);
    expect_error("ERROR written with zeros");
    clear_errors();
    expect_error("ERROR cleared");

    // an excess credit on each quiet link of slice 3 is recorded and ignored
    traffic(TRAFFIC_OFF, 100, 12, 15);
    wait_accepted(12, 15, 200, "quiet slice 3");
    for (int k = 6; k < 8; k++) begin
      step(60);
      extra_credits[k] = 1;
      step(20);
      expect_error($sformatf("credit overflow on link %0d", k));
      credit_withhold[k] = 1;
      for (int i = 0; i < 30; i++) lane_queue[12 + i % 4].push(make_op(12 + i % 4, 0, line_address(k % 2), 4 + i % 4));
      step(80);
      if (model.credits[k] != 0) fail($sformatf("link %0d did not use its 24 credits", k));
      credit_withhold[k] = 0;
      step(80);
      clear_errors();
      expect_error($sformatf("ERROR cleared after the overflow on link %0d", k));
    end

    // illegal and idle transfers get their responses and change nothing
    foreach (sizes[i]) begin
      ahb_transfer(1, 8'h08, 32'h0000_ffff, 3'(sizes[i]), 2'b10, rdata, error, waits, served);
      if (!error) fail($sformatf("write with hsize %0d was not refused", sizes[i]));
    end
    foreach (bad_addresses[i]) begin
      ahb_transfer(i % 2, bad_addresses[i], 32'h0000_ffff, 3'd2, 2'b10, rdata, error, waits, served);
      if (!error) fail($sformatf("access to %02h was not refused", bad_addresses[i]));
    end
    for (int trans = 0; trans < 2; trans++) begin
      ahb_transfer(1, 8'h08, 32'h0000_ffff, 3'd2, 2'(trans), rdata, error, waits, served);
      if (error || waits != 0) fail($sformatf("htrans %0d: error %0b waits %0d", trans, error, waits));
    end
    write(REG_STATUS, 32'hffff_ffff);
    write(REG_ID, 32'hffff_ffff);
    other_slave_busy = 1;
    fork
      begin
        fab_step(3);
        other_slave_busy = 0;
      end
      write(8'h08, 32'h0000_0006);
    join
    settle_config("write behind another slave's wait states");
    write(8'h08, 32'h0000_0004);
    settle_config("CLASS_ORDER[2] back");
    check_registers("after illegal transfers");

    // every mask bit written as one and as zero
    begin
      mou_config kept = shadow.copy();
      for (int pass = 0; pass < 2; pass++) begin
        for (int c = 0; c <= CLASSES; c++) write(8'(4 * c), pass == 0 ? 32'h0000_ffff : 32'h0000_0000);
        settle_config("mask bits");
        check_registers(pass == 0 ? "every mask bit set" : "every mask bit clear");
      end
      set_config(kept, "masks back");
    end
    drain(600, "before fatal errors");

    // one fatal return per slice, each followed by a minimum core reset
    for (int s = 0; s < SLICES; s++) begin
      int code = FATAL_ERRORS[s][0];
      int k = FATAL_ERRORS[s][1];
      int row = 10 + s % 6;
      random_traffic(50, 16'hffff);
      responses_ready(90, 4);
      step(80);
      if (s == 1) begin
        // a write already waiting when the fatal error arrives must complete
        fork
          write(8'h2c, 32'h0000_0801);
          inject_fatal(code, k);
        join
      end else inject_fatal(code, k);
      for (int waited = 0; waited < 300 && model.fatal_slices == 0; waited++) step();
      if (model.fatal_slices == 0) fail($sformatf("fatal return on link %0d was not sent", k));
      step(FATAL_CLOSE_CYCLES + 40);
      traffic(TRAFFIC_OFF);
      fab_step(12);
      expect_status(10'(1) << (STATUS_FATAL + k / 2), BITS_FATAL & ~(10'(1) << (STATUS_FATAL + k / 2)),
                    $sformatf("fatal return on link %0d", k));
      expect_error($sformatf("fatal return on link %0d", k));
      reg_write(8'(4 * row), 32'h0000_ffff, waits);
      if (waits != 0) fail($sformatf("configuration write after a fatal error took %0d wait states", waits));
      expect_status(BIT_PENDING, 0, "write after a fatal error");
      expect_error("ERROR after a fatal error");
      random_phase();
      core_reset_pulse(16.0);
      for (int l = 0; l < LANES; l++) lane_offer[l] = null;
      wait_lanes_open(300, "core reset after a fatal error");
      fab_step(12);
      expect_status(0, BITS_FATAL, "core reset after a fatal error");
      settle_config("reload after a fatal error");
      clear_errors();
      expect_error("ERROR cleared after a fatal error");
      responses_ready(100);
      probe_row(row, "write made after a fatal error");
    end

    // a return sent again in the next cycle, for the operation of each table entry on each link
    // Groups of one operation per lane fill the table from empty, so lane q of group g takes entry
    // 4g + q, and each slice sends one return twice per round.
    for (int round = 0; round < 2 * ((ot_entries + SLICES - 1) / SLICES); round++) begin
      string label = $sformatf("returns sent twice, round %0d", round);
      int first_entry = round / 2 * SLICES;
      bit [9:0] fatal_bits;
      mou_op held [$];
      fresh_table(label);
      for (int group = 0; group < ot_entries / 4; group++) begin
        for (int l = 0; l < LANES; l++) begin
          mou_op op = make_op(l, group % 2, line_address((l + round) % 2), l % 4);
          op.hold = 1;
          if (4 * group + l % 4 == first_entry + l / 4) op.inject = INJECT_DUPLICATE * 100;
          lane_queue[l].push(op);
          held.push_back(op);
        end
        step(3);
      end
      wait_accepted(0, LANES - 1, 50, label);
      step(8);
      foreach (held[i]) held[i].hold = 0;
      drain(400, label);
      fatal_bits = 10'(model.fatal_slices) << STATUS_FATAL;
      fab_step(12);
      expect_status(fatal_bits, BITS_FATAL & ~fatal_bits, label);
      expect_error(label);
    end
    fresh_table("after returns sent twice");
    clear_errors();
    expect_error("ERROR cleared after returns sent twice");
  endtask

  task automatic test_credit_starve();
    mou_op stuck;
    mou_op held;
    mou_op pair_ops [$];
    mou_op held_loads [$];
    bit [39:0] shared = line_address(1);
    longint start;
    set_config(config_of(16'h0009, -1, 0), "classes 0 and 3 spanning");

    // link 0 of slice 0 loses its credits with a class-3 store at the head
    credit_withhold[0] = 1;
    for (int i = 0; i < LINK_CREDITS; i++) lane_queue[1].push(make_op(1, 0, line_address(0), 5));
    for (int waited = 0; waited < 200 && model.credits[0] != 0; waited++) step();
    if (model.credits[0] != 0) fail("link 0 did not use its credits");
    stuck = make_op(0, 1, line_address(0), 3);
    held = make_op(2, 0, line_address(1), 0);
    held.hold = 1;
    lane_queue[0].push(stuck);
    lane_queue[2].push(held);
    wait_accepted(0, 2, 20, "stuck operation");
    start = stuck.accept_cycle;
    step(10);
    lane_queue[4].push(make_op(4, 0, line_address(0), 3));

    // One held load per class in each half of the row, eight open cycles apart, each to close the
    // lanes by itself later. They are accepted here so that their lag grows with the stuck store's.
    for (int half = 0; half < 2; half++)
      for (int c = 0; c < CLASSES; c++) begin
        int lane = 4 * (3 * half + c % 3) + (c / 3) % 4;
        mou_op op = make_op(lane, 0, line_address(c % 2), c);
        op.hold = 1;
        lane_queue[lane].push(op);
        held_loads.push_back(op);
        wait_accepted(lane, lane, 20, "held loads");
        step(7);
      end
    for (int l = 8; l < 16; l++) lane_class[l] = 4'(1 + l % 2);
    traffic(TRAFFIC_FIXED, 3, 8, 15);

    // a class-0 load whose return is held, with slice 4 offering class 0 whenever its ports allow
    for (int l = 17; l < 20; l++) lane_class[l] = 0;
    traffic(TRAFFIC_FIXED, 100, 17, 19);

    // idle lanes stay open until the lag reaches the guard
    watch_idle_lanes = 1;
    while (model.oldest_lag() < GUARD_LAG - 8) wait_cycles(GUARD_LAG - 8 - model.oldest_lag());

    // same-address class-3 stores from slices 0 and 1 in every cycle until the guard closes the lanes
    while (lane_req_ready != 0 && cycle - start < 2 * GUARD_LAG) begin
      mou_op upper = make_op(4, 1, shared, 3);
      mou_op lower = make_op(0, 1, shared, 3);
      upper.strobe = 8'hff;
      lower.strobe = 8'hff;
      lane_queue[4].push(upper);
      lane_queue[0].push(lower);
      pair_ops.push_back(upper);
      pair_ops.push_back(lower);
      step();
    end
    traffic(TRAFFIC_OFF);
    watch_idle_lanes = 0;
    $display("lanes closed at a lag of %0d open cycles", model.oldest_lag());
    fab_step(14);
    expect_status(BIT_AGE_HOLD, BIT_IDLE, "age guard");

    // hold past 2^15 cycles, then give the credits back
    wait_cycles(2 * GUARD_LAG + 500 - (cycle - start));
    expect_status(BIT_AGE_HOLD, 0, "age guard past 2^15 cycles");
    held.hold = 0;
    credit_withhold[0] = 0;
    for (int waited = 0; waited < 400 && stuck.response_cycle < 0; waited++) step();
    if (stuck.response_cycle < 0) fail($sformatf("%s did not complete after the age guard", stuck.text()));

    // the held loads in turn, each closing the lanes until its return
    foreach (held_loads[i]) begin
      int waited = 0;
      while (lane_req_ready != 0 && waited < 60) begin
        step();
        waited++;
      end
      if (lane_req_ready != 0) fail($sformatf("lanes still open behind %s", held_loads[i].text()));
      held_loads[i].hold = 0;
      waited = 0;
      while ((held_loads[i].return_cycle < 0 || lane_req_ready == 0) && waited < 100) begin
        step();
        waited++;
      end
      if (lane_req_ready == 0) fail($sformatf("lanes still closed after the return of %s", held_loads[i].text()));
    end
    drain(4000, "after the age guard");
    fab_step(14);
    expect_status(BIT_IDLE, BIT_AGE_HOLD, "after the age guard");
    begin
      mou_op youngest = null;
      foreach (pair_ops[i]) if (pair_ops[i].accept_cycle >= 0 && (youngest == null || pair_ops[i].age > youngest.age)) youngest = pair_ops[i];
      if (youngest != null && memory[shared[39:3]] !== youngest.data)
        fail($sformatf("memory at %010h holds %016h, the youngest store wrote %016h", shared, memory[shared[39:3]], youngest.data));
    end
  endtask

  task automatic test_review_cases();
    real rate;
    real lowest;
    int waits;
    mou_op first;
    mou_op second;
    int previous [LANES];

    // bursts of four link-0 operations in one cycle behind a blocked head
    for (int round = 0; round < 6; round++) begin
      mou_op heads [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        credit_withhold[2 * s + 1] = 1;
        for (int i = 0; i < LINK_CREDITS; i++) lane_queue[4 * s + 3].push(make_op(4 * s + 3, 0, line_address(1), 9));
      end
      for (int waited = 0; waited < 200; waited++) begin
        bit done = 1;
        for (int s = 0; s < SLICES; s++) if (model.credits[2 * s + 1] != 0) done = 0;
        if (done) break;
        step();
      end
      for (int s = 0; s < SLICES; s++) lane_queue[4 * s + 3].push(make_op(4 * s + 3, 0, line_address(1), round));
      wait_accepted(0, LANES - 1, 100, "blocked head");
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 4; i++) begin
          int class_id = i == 0 ? round : (round + i) % CLASSES;
          lane_queue[4 * s + i].push(make_op(4 * s + i, (i + round) % 2, line_address(0), class_id));
        end
      wait_accepted(0, LANES - 1, 50, "bursts");
      wait_quiet($sformatf("burst behind a blocked head, round %0d", round));
      void'(model.check_stuck($sformatf("burst behind a blocked head, round %0d", round)));
      for (int s = 0; s < SLICES; s++) credit_withhold[2 * s + 1] = 0;
      drain(300, "bursts");
    end

    // one class alone issues at one per cycle per slice
    traffic(TRAFFIC_SINGLE);
    step(300);
    measure(1000, rate, lowest);
    $display("FIGURE single_class_ops_per_kcycle_per_slice %0d", int'(lowest));
    if (lowest < 0.99 * one_per_cycle())
      fail($sformatf("one class: %0.1f operations per 1000 cycles in the slowest slice, specified %0.1f", lowest, one_per_cycle()));
    drain(400, "single class");

    // S1: full tables, every lane stalling its responses on its own, and lane 2 holding back
    // responses of the spanning class for 600 cycles while the array keeps to its room rule
    set_config(config_of(16'h0001, -1, 0), "class 0 spanning");
    random_traffic(100, 16'hffff, 32);
    lane_class[2] = 0;
    traffic(TRAFFIC_FIXED, 100, 2, 2);
    responses_ready(50, 30);
    for (int l = 0; l < LANES; l++) lane_room[l] = 12;
    step(200);
    rsp_hold_until[2] = cycle + 600;
    begin
      int others = 0;
      for (int l = 0; l < LANES; l++) previous[l] = lane_responses[l];
      step(600);
      for (int l = 0; l < LANES; l++) if (l != 2) others += lane_responses[l] - previous[l];
      $display("other lanes gave %0d responses while lane 2 held its own back", others);
      if (others < 23 * 10) fail($sformatf("other lanes gave only %0d responses while lane 2 held its own back", others));
    end
    step(200);
    drain(8000, "independent response stalls");
    for (int l = 0; l < LANES; l++) lane_room[l] = 48;
    responses_ready(100);

    // S2: a core reset before the core acknowledges a transfer, a write during the reset
    write(8'h04, 32'h0000_0003);
    core_reset_assert();
    fork
      #16 rst_core_n = 1;
    join_none
    fab_step(2);
    reg_write(REG_CLASS_SPAN, 32'h0000_0008, waits);
    if (rst_core_n !== 1'b0) fail("bench: the write meant for the core reset ended after it");
    wait_lanes_open(300, "short core reset");
    first = make_op(4, 1, address_pool[1], 3);
    second = make_op(0, 1, address_pool[1], 3);
    first.strobe = 8'hff;
    second.strobe = 8'hff;
    first.hold = 1;
    lane_queue[4].push(first);
    wait_accepted(4, 4, 20, "S2");
    lane_queue[0].push(second);
    step(60);
    if (second.release_cycle >= 0) fail("class-3 store of slice 0 passed the older one of slice 1 after the reload");
    first.hold = 0;
    drain(200, "S2");
    if (memory[address_pool[1][39:3]] !== second.data) fail("same-address class-3 stores reached the banks out of order");
    settle_config("S2");
    probe_config("masks after a core reset during a transfer");

    // (d) and (e): a flipped slot bit is fatal, and a write afterwards completes
    random_traffic(50, 16'h00ff);
    step(100);
    inject_next[5].push(INJECT_SLOT_BIT * 100 + 99);
    for (int waited = 0; waited < 300 && model.fatal_slices == 0; waited++) step();
    if (model.fatal_slices != 6'b000100) fail($sformatf("flipped slot bit: fatal slices %06b, expected slice 2", model.fatal_slices));
    step(40);
    traffic(TRAFFIC_OFF);
    fab_step(12);
    expect_error("flipped slot bit");
    reg_write(8'h30, 32'h0000_aaaa, waits);
    if (waits != 0) fail($sformatf("write after a fatal error took %0d wait states", waits));
    expect_status(BIT_PENDING | 10'h040, BIT_IDLE, "after a flipped slot bit");
    random_phase();
    core_reset_pulse(16.0);
    for (int l = 0; l < LANES; l++) lane_offer[l] = null;
    wait_lanes_open(300, "core reset after a flipped slot bit");
    settle_config("reload after a flipped slot bit");
    clear_errors();
    expect_error("cleared");
    probe_row(12, "write after a flipped slot bit");

    // every class spanning: the head of a class completes while a younger entry stays open
    set_config(config_of(16'hffff, -1, 0), "every class spanning");
    for (int rotation = 0; rotation < SLICES; rotation++)
      for (int variant = 0; variant < 3; variant++) span_head_round(rotation, variant);

    // two spanning classes of one slice clearing together
    begin
      int lower [3][SLICES] = '{'{0, 2, 4, 6, 8, 10}, '{12, 14, 1, 3, 5, 7}, '{9, 11, 13, -1, -1, -1}};
      foreach (lower[round]) span_pair_round(lower[round], $sformatf("spanning pairs, round %0d", round));
    end
    probe_span("after the spanning heads and pairs");

    // a blocked operation in each table entry in turn, with the rest of the table behind it
    set_config(config_of(16'h0060, 7, 16'h0060), "classes 5 and 6 spanning, class 7 behind them");
    for (int entry = 0; entry < ot_entries; entry++) blocked_entry_round(entry);
    set_config(config_of(16'h0000, -1, 0), "reset values");
    probe_row(7, "after the blocked entries");
  endtask

  // From an empty table, lane q of group g takes entry 4g + q, so the spanning operation of lane
  // entry % 4 in group entry / 4 lands in the chosen entry. It is of class 5 in slice 0 and class 6
  // elsewhere, and a held, released operation of the other class in slice 1 or 0 keeps it in. Those
  // two are allocated first, into entry 0, so in slices 0 and 1 quarter 0 runs one group later.
  // Class 7 waits only for older operations of classes 5 and 6 that are not released, so each
  // class-7 operation depends on the blocked entry alone, and together they fill the other entries.
  task automatic blocked_entry_round(int entry);
    string label = $sformatf("blocked operation in entry %0d", entry);
    int group = entry / 4;
    int quarter = entry % 4;
    mou_op blockers [2];
    mou_op fillers [$];
    fresh_table(label);

    blockers[0] = make_op(0, 0, line_address(0), 6);
    blockers[1] = make_op(4, 0, line_address(0), 5);
    foreach (blockers[s]) begin
      blockers[s].hold = 1;
      lane_queue[4 * s].push(blockers[s]);
    end
    wait_accepted(0, LANES - 1, 20, label);
    step(8);

    for (int g = 0; g <= group; g++) begin
      for (int l = 0; l < LANES; l++) begin
        mou_op op;
        if (g == group && l % 4 == quarter) op = make_op(l, 0, line_address(1), l < 4 ? 5 : 6);
        else begin
          op = make_op(l, g % 2, line_address(l % 2), 8);
          op.hold = 1;
          fillers.push_back(op);
        end
        lane_queue[l].push(op);
      end
      step(3);
    end
    wait_accepted(0, LANES - 1, 50, label);
    step(8);
    foreach (fillers[i]) fillers[i].hold = 0;
    step(40);

    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < (ot_entries + 3) / 4; i++) lane_queue[l].push(make_op(l, i % 2, line_address((l + i) % 2), 7));
    step(60);
    wait_quiet(label);
    void'(model.check_stuck(label));
    foreach (blockers[s]) blockers[s].hold = 0;
    drain(800, label);
  endtask

  // Class c's older operations are accepted in slice (c + rotation) mod 6 on lane c / 6 of the
  // slice, so up to three classes of one slice are allocated in one cycle. Variant 0 and 1 put one
  // older operation on link 0 or 1, variant 2 one on each link, whose returns arrive together.
  // The dependent operation in the next slice lies between the older and the younger one and must
  // go out within the cross-slice latency of the older returns.
  task automatic span_head_round(int rotation, int variant);
    mou_op first [CLASSES];
    mou_op second [CLASSES];
    mou_op dependent [CLASSES];
    mou_op younger [CLASSES];
    int source [CLASSES];
    int waited = 0;
    bit done;
    string label = $sformatf("spanning head, rotation %0d variant %0d", rotation, variant);

    for (int c = 0; c < CLASSES; c++) begin
      source[c] = 4 * ((c + rotation) % SLICES) + c / SLICES;
      first[c] = make_op(source[c], 0, line_address(variant == 1), c);
      first[c].hold = 1;
      lane_queue[source[c]].push(first[c]);
      second[c] = null;
      if (variant == 2) begin
        second[c] = make_op(source[c], 1, line_address(1), c);
        second[c].hold = 1;
        lane_queue[source[c]].push(second[c]);
      end
    end
    wait_accepted(0, LANES - 1, 50, label);

    for (int c = 0; c < CLASSES; c++) begin
      int lane = (source[c] + 4) % LANES;
      dependent[c] = make_op(lane, c % 2, line_address(c % 2), c);
      lane_queue[lane].push(dependent[c]);
    end
    wait_accepted(0, LANES - 1, 50, label);

    for (int c = 0; c < CLASSES; c++) begin
      younger[c] = make_op(source[c], 0, line_address(c % 2), c);
      younger[c].hold = 1;
      lane_queue[source[c]].push(younger[c]);
    end
    wait_accepted(0, LANES - 1, 50, label);

    // the older operations wait at the bank until all are due, so that a pair returns in one cycle
    do begin
      step();
      waited++;
      done = 1;
      foreach (first[c]) if (first[c].release_cycle < 0 || (second[c] != null && second[c].release_cycle < 0)) done = 0;
    end while (!done && waited < 60);
    step(20);
    for (int c = 0; c < CLASSES; c++) begin
      first[c].hold = 0;
      if (second[c] != null) second[c].hold = 0;
    end
    waited = 0;
    do begin
      step();
      waited++;
      done = 1;
      foreach (dependent[c]) if (dependent[c].release_cycle < 0) done = 0;
    end while (!done && waited < 80);

    for (int c = 0; c < CLASSES; c++) begin
      longint returned = first[c].return_cycle;
      if (second[c] != null && second[c].return_cycle != returned)
        fail($sformatf("bench: %s and %s did not return in one cycle", first[c].text(), second[c].text()));
      if (dependent[c].release_cycle < 0 || returned < 0)
        fail($sformatf("%s: %s not released after the older class-%0d operations returned", label, dependent[c].text(), c));
      else if (dependent[c].release_cycle - returned > 10)
        fail($sformatf("%s: %s released %0d cycles after the return of %s, specified at most 10", label,
                       dependent[c].text(), dependent[c].release_cycle - returned, first[c].text()));
    end
    foreach (younger[c]) younger[c].hold = 0;
    drain(400, label);
  endtask

  // Slice s clears ten entries of class lower[s] on link 0 and ten of the next class on link 1,
  // behind one held operation of each class in the next slice. Both classes must go out at one
  // entry per cycle, which needs both refill searches.
  task automatic span_pair_round(int lower [SLICES], string label);
    mou_op held [SLICES][2];
    mou_op ops [SLICES][2][10];
    for (int s = 0; s < SLICES; s++) begin
      if (lower[s] < 0) continue;
      for (int j = 0; j < 2; j++) begin
        int lane = 4 * ((s + 1) % SLICES) + j;
        held[s][j] = make_op(lane, 0, line_address(j), lower[s] + j);
        held[s][j].hold = 1;
        lane_queue[lane].push(held[s][j]);
      end
    end
    wait_accepted(0, LANES - 1, 20, label);

    for (int s = 0; s < SLICES; s++) begin
      if (lower[s] < 0) continue;
      for (int j = 0; j < 2; j++)
        for (int i = 0; i < 10; i++) begin
          int lane = 4 * s + 2 * j + i % 2;
          ops[s][j][i] = make_op(lane, i % 3 == 2, line_address(j), lower[s] + j);
          lane_queue[lane].push(ops[s][j][i]);
        end
    end
    wait_accepted(0, LANES - 1, 100, label);
    wait_quiet(label);
    void'(model.check_stuck(label));
    release_holds();
    drain(400, label);

    for (int s = 0; s < SLICES; s++) begin
      if (lower[s] < 0) continue;
      for (int j = 0; j < 2; j++) begin
        longint first = ops[s][j][0].release_cycle;
        longint last = ops[s][j][0].release_cycle;
        for (int i = 1; i < 10; i++) begin
          if (ops[s][j][i].release_cycle < first) first = ops[s][j][i].release_cycle;
          if (ops[s][j][i].release_cycle > last) last = ops[s][j][i].release_cycle;
        end
        if (last - first > 9)
          fail($sformatf("%s: slice %0d sent 10 entries of spanning class %0d over %0d cycles beside class %0d, specified one per cycle",
                         label, s, lower[s] + j, last - first + 1, lower[s] + 1 - j));
      end
    end
  endtask

  task automatic test_stalls();
    real rate;
    real lowest;
    // every lane with a response pattern of its own
    set_config(config_of(16'h0101, 2, 16'h0005), "mixed classes");
    random_traffic(100, 16'hffff, 24);
    for (int l = 0; l < LANES; l++) begin
      rsp_ready_pct[l] = 10 + 4 * l;
      rsp_stall_limit[l] = 1 + (l * 7) % 40;
      lane_room[l] = 4 + l % 20;
    end
    bank_shuffle = 1;
    bank_extra_max = 20;
    inject_pct = 30;
    step(1500);
    inject_pct = 0;
    drain(6000, "independent stalls");
    expect_error("data errors under stalls");
    clear_errors();
    for (int l = 0; l < LANES; l++) lane_room[l] = 48;
    responses_ready(100);
    bank_shuffle = 0;
    bank_extra_max = 0;
    set_config(config_of(16'h0000, -1, 0), "reset values");

    // credits returned 18 cycles after each request, with the lanes' phases as the random traffic left them
    for (int k = 0; k < LINKS; k++) credit_mode[k] = CREDIT_LAG;
    credit_lag = 18;
    traffic(TRAFFIC_WORKLOAD);
    step(400);
    measure(1000, rate, lowest);
    $display("FIGURE phases_after_random_ops_per_kcycle_per_slice %0d", int'(rate));
    if (rate < 0.99 * target_rate())
      fail($sformatf("credits after 18 cycles, lanes as the random traffic left them: %0.1f operations per 1000 cycles per slice, target %0.1f",
                     rate, target_rate()));
    if (lowest < 0.99 * target_rate())
      fail($sformatf("credits after 18 cycles, lanes as the random traffic left them: %0.1f operations per 1000 cycles in the slowest slice, target %0.1f",
                     lowest, target_rate()));
    drain(600, "credit lag, lanes as the random traffic left them");

    // the same with the workload's own mix, started afresh
    for (int l = 0; l < LANES; l++) lane_generated[l] = 0;
    traffic(TRAFFIC_WORKLOAD);
    step(400);
    measure(1000, rate, lowest);
    $display("FIGURE credit18_ops_per_kcycle_per_slice %0d", int'(rate));
    if (rate < 0.99 * target_rate())
      fail($sformatf("credits after 18 cycles: %0.1f operations per 1000 cycles per slice, target %0.1f", rate, target_rate()));
    if (lowest < 0.99 * target_rate())
      fail($sformatf("credits after 18 cycles: %0.1f operations per 1000 cycles in the slowest slice, target %0.1f", lowest, target_rate()));
    drain(600, "credit lag");

    // the same mix with the four lanes of each slice on one link in every step
    for (int l = 0; l < LANES; l++) lane_generated[l] = l % 2;
    traffic(TRAFFIC_WORKLOAD);
    step(400);
    measure(1000, rate, lowest);
    $display("FIGURE out_of_step_ops_per_kcycle_per_slice %0d", int'(rate));
    if (rate < 0.99 * target_rate())
      fail($sformatf("lanes out of step: %0.1f operations per 1000 cycles per slice, target %0.1f", rate, target_rate()));
    if (lowest < 0.99 * target_rate())
      fail($sformatf("lanes out of step: %0.1f operations per 1000 cycles in the slowest slice, target %0.1f", lowest, target_rate()));
    drain(600, "lanes out of step");
    for (int k = 0; k < LINKS; k++) credit_mode[k] = CREDIT_WITH_ANSWER;
  endtask

  // counterexamples of the protocol models, as directed cases
  task automatic test_case_regression();
    real rate;
    mou_op older;
    mou_op younger;

    // payload written before release: old payloads in the slots, then two classes in one cycle on one link
    set_config(config_of(16'h0001, -1, 0), "class 0 spanning");
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        lane_class[4 * s] = 2;
        lane_class[4 * s + 1] = 3;
        lane_link[4 * s] = round % 2;
        lane_link[4 * s + 1] = round % 2;
        traffic(TRAFFIC_FIXED, 100, 4 * s, 4 * s + 1);
      end
      step(40);
      drain(400, "old payloads");
      for (int s = 0; s < SLICES; s++) begin
        lane_queue[4 * s].push(make_op(4 * s, round % 3 == 0, line_address(round % 2), 0));
        lane_queue[4 * s + 1].push(make_op(4 * s + 1, round % 3 == 1, line_address(round % 2), 1));
      end
      wait_accepted(0, LANES - 1, 50, "payload written before release");
      wait_quiet("payload written before release");
      void'(model.check_stuck("payload written before release"));
      drain(200, "payload written before release");
    end
    for (int l = 0; l < LANES; l++) lane_link[l] = -1;

    // allocation in a release cycle: one class on one link with the bank answering at once
    set_config(config_of(16'h0000, -1, 0), "reset values");
    bank_latency = 1;
    for (int s = 0; s < SLICES; s++) begin
      lane_class[4 * s] = 0;
      lane_class[4 * s + 1] = 0;
      lane_link[4 * s] = 0;
      lane_link[4 * s + 1] = 0;
      traffic(TRAFFIC_FIXED, 100, 4 * s, 4 * s + 1);
    end
    step(100);
    begin
      int previous [LINKS];
      real lowest = 1.0e9;
      for (int k = 0; k < LINKS; k += 2) previous[k] = link_requests[k];
      step(500);
      for (int k = 0; k < LINKS; k += 2) begin
        rate = 1000.0 * (link_requests[k] - previous[k]) / 500;
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE one_link_ops_per_kcycle %0d", int'(lowest));
      if (lowest < 0.99 * 1000.0)
        fail($sformatf("one class on one link: %0.1f requests per 1000 cycles, specified one per cycle", lowest));
    end
    drain(400, "allocation in a release cycle");
    bank_latency = BANK_ANSWER_CYCLES;
    for (int l = 0; l < LANES; l++) lane_link[l] = -1;

    // array obligation: lane 0 holds its responses while slice 0 is full of completed class-0 operations
    set_config(config_of(16'h0001, -1, 0), "class 0 spanning");
    rsp_hold_until[0] = cycle + 200;
    for (int i = 0; i < 30; i++) lane_queue[0].push(make_op(0, i % 2, line_address(i % 2), 0));
    step(120);
    younger = make_op(4, 0, line_address(0), 0);
    lane_queue[4].push(younger);
    drain(1000, "array obligation");
    if (younger.release_cycle < 0) fail("class-0 operation of slice 1 never released behind a held lane");

    // returns out of order: the younger return first, the older response first
    for (int s = 0; s < SLICES; s++) begin
      older = make_op(4 * s, 0, line_address(s % 2), 0);
      younger = make_op(4 * s, 1, line_address(s % 2), 0);
      older.hold = 1;
      lane_queue[4 * s].push(older);
      lane_queue[4 * s].push(younger);
      wait_accepted(4 * s, 4 * s, 20, "returns out of order");
      for (int waited = 0; waited < 100 && younger.return_cycle < 0; waited++) step();
      step(10);
      older.hold = 0;
      drain(200, "returns out of order");
      if (younger.return_cycle < 0 || older.return_cycle <= younger.return_cycle)
        fail($sformatf("bench: returns on lane %0d were not reordered", 4 * s));
      if (older.response_cycle < 0 || younger.response_cycle <= older.response_cycle)
        fail($sformatf("lane %0d: the younger class-0 response came first", 4 * s));
    end

    // lane 3 of every slice holds four open class-5 responses, and its fifth takes the third
    // allocation port into the second entry of that quarter, returns first and must wait
    begin
      mou_op fifth [SLICES];
      int waited = 0;
      fresh_table("fifth open response");
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 4; i++) begin
          mou_op op = make_op(4 * s + 3, i % 2, line_address(i % 2), 5);
          op.hold = 1;
          lane_queue[4 * s + 3].push(op);
        end
      wait_accepted(0, LANES - 1, 50, "fifth open response");
      step(4);
      for (int s = 0; s < SLICES; s++)
        for (int l = 0; l < 3; l++) lane_queue[4 * s + l].push(make_op(4 * s + l, 0, line_address(l % 2), 6 + l));
      wait_accepted(0, LANES - 1, 50, "fifth open response");
      step(4);
      for (int s = 0; s < SLICES; s++) begin
        fifth[s] = make_op(4 * s + 3, 0, line_address(0), 5);
        lane_queue[4 * s].push(make_op(4 * s, 0, line_address(0), 6));
        lane_queue[4 * s + 1].push(make_op(4 * s + 1, 0, line_address(1), 7));
        lane_queue[4 * s + 3].push(fifth[s]);
      end
      wait_accepted(0, LANES - 1, 50, "fifth open response");
      while (waited < 60) begin
        bit returned = 1;
        foreach (fifth[s]) if (fifth[s].return_cycle < 0) returned = 0;
        if (returned) break;
        step();
        waited++;
      end
      foreach (fifth[s])
        if (fifth[s].return_cycle < 0) fail($sformatf("bench: %s did not return ahead of the older ones", fifth[s].text()));
      step(12);
      release_holds();
      drain(200, "fifth open response");
    end
  endtask

  task automatic test_random();
    real rate;
    real lowest;
    mou_config values = new();
    int rate_percent;
    int pool = 0;
    int ready_percent;
    int stall_limit;
    int link;
    int code;
    bit [7:0] address;
    bit [15:0] bits;

    // links taken from random addresses, every class local
    random_traffic(100, 16'hffff);
    step(400);
    measure(1000, rate, lowest);
    $display("FIGURE random_ops_per_kcycle_per_slice %0d", int'(rate));
    drain(600, "random addresses");

    for (int c = 0; c < CLASSES; c++)
      if (chance(40)) begin
        bits = random32()[15:0];
        values.order[c] |= bits & random32()[15:0];
      end
    bits = random32()[15:0];
    values.span = bits & random32()[15:0];
    set_config(values, "random masks");
    rate_percent = 30 + below(70);
    if (chance(50)) pool = 16 + below(48);
    random_traffic(rate_percent, 16'hffff, pool);
    ready_percent = 50 + below(51);
    stall_limit = 1 + below(30);
    responses_ready(ready_percent, stall_limit);
    bank_shuffle = chance(70);
    bank_extra_max = below(24);
    for (int k = 0; k < LINKS; k++) credit_mode[k] = chance(50) ? CREDIT_LAG : CREDIT_WITH_ANSWER;
    credit_lag = 16 + below(3);
    for (int round = 0; round < 6; round++) begin
      step(300 + below(300));
      case (below(5))
        0: begin
          address = 8'(4 * below(CLASSES));
          write(address, random32() & 32'h0000_ffff);
          settle_config("random write");
        end
        1: begin
          write(REG_CLASS_SPAN, random32() & 32'h0000_ffff);
          settle_config("random span");
        end
        2: begin
          link = below(LINKS);
          code = INJECT_BANK_ERROR * 100;
          if (chance(50)) code = INJECT_DATA_BIT * 100 + below(64);
          inject_next[link].push(code);
        end
        4: begin
          // a detection shortly before a fabric reset may survive it, so none is left pending
          for (int k = 0; k < LINKS; k++) inject_next[k].clear();
          step(100);
          fab_reset_pulse(16.0 + below(20));
          fab_step(4);
          settle_config("random fabric reset");
        end
        3: begin
          random_phase();
          core_reset_pulse(16.0 + below(20));
          wait_lanes_open(300, "random core reset");
          settle_config("random core reset");
        end
        default: ;
      endcase
    end
    drain(8000, "random");
    responses_ready(100);
    bank_shuffle = 0;
    bank_extra_max = 0;
    for (int k = 0; k < LINKS; k++) credit_mode[k] = CREDIT_WITH_ANSWER;
    expect_error("random");
    check_registers("random");
    probe_config("random");
  endtask

  // a minimum core reset 2 to 14 cycles after a return that sets an ERROR bit
  task automatic test_error_reset();
    int codes [2] = '{INJECT_DATA_PARITY * 100, INJECT_CONTROL_PARITY * 100};
    string names [2] = '{"data parity", "control parity"};
    bit [31:0] value;

    for (int kind = 0; kind < 2; kind++)
      for (int delay = 2; delay <= 14; delay++) begin
        string label = $sformatf("%s, core reset %0d cycles after the return", names[kind], delay);
        int lane = 4 * (delay % SLICES) + kind;
        longint returned;
        mou_op op;

        // idle unit with ERROR clear
        clear_errors();
        expect_error({label, ", before the load"});
        expect_status(BIT_IDLE, BITS_FATAL | BIT_CORE_RESET | BIT_PENDING | BIT_AGE_HOLD, label);

        // one load whose return is corrupted
        op = make_op(lane, 0, line_address(delay % 2), 0);
        op.inject = codes[kind];
        lane_queue[lane].push(op);

        // The model records the detection at the edge that samples the return, so returned is that cycle.
        for (int waited = 0; waited < 100 && model.error_expected == 0; waited++) step();
        if (model.error_expected == 0) begin
          fail($sformatf("%s: %s not returned within 100 cycles", label, op.text()));
          continue;
        end
        returned = cycle;

        // core reset inside cycle returned + delay + 1
        step(delay);
        if (cycle != returned + delay) fail($sformatf("bench: %s: reset in cycle %0d", label, cycle));
        core_reset_pulse(16.0);
        wait_lanes_open(300, label);

        // ERROR keeps the bit through the reset
        fab_step(16);
        reg_read(REG_ERROR, value);
        if (!model.check_error_register(value)) $display("  (%s)", label);
        settle_config(label);
        expect_status(0, BITS_FATAL, label);
      end

    clear_errors();
    expect_error("ERROR cleared after the core resets");
  endtask

  // short run for four-state simulators: no control output may be unknown once a reset has acted
  task automatic test_power_up();
    int unknown = 0;
    random_traffic(30, 16'h00ff);
    for (int i = 0; i < 3; i++) begin
      step(150);
      random_phase();
      if (i != 1) core_reset_assert();
      if (i != 0) fab_reset_assert();
      #16;
      rst_core_n = 1;
      rst_fab_n = 1;
      for (int c = 0; c < 60; c++) begin
        step();
        if ($isunknown({lane_req_ready, lane_rsp_valid, link_req_valid, ahb_hreadyout, ahb_hresp, scan_out})) unknown++;
      end
      wait_lanes_open(300, "power-up run");
      settle_config("power-up run");
    end
    if (unknown != 0) fail($sformatf("control outputs unknown in %0d cycles after a reset", unknown));
    drain(2000, "power-up run");
    check_registers("power-up run");
  endtask

  task automatic run_test();
    bit [31:0] value;
    reg_read(REG_ID, value);
    ot_entries = value[7:0];
    case (test_name)
      "workload": test_workload();
      "cross_latency": test_cross_latency();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "config_switch": test_config_switch();
      "errors": test_errors();
      "credit_starve": test_credit_starve();
      "review_cases": test_review_cases();
      "stalls": test_stalls();
      "random": test_random();
      "power_up": test_power_up();
      "case_regression": test_case_regression();
      "error_reset": test_error_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask
