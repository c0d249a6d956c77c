`timescale 1ns / 1ps

package mou_ref_pkg;

  localparam int LANES = 24;
  localparam int SLICES = 6;
  localparam int LINKS = 12;
  localparam int CLASSES = 16;
  localparam int SLOTS = 64;
  localparam int LINK_CREDITS = 24;
  localparam int GUARD_LAG = 1 << 14;
  localparam int GUARD_CLOSE_LIMIT = GUARD_LAG + 4;
  localparam int FATAL_CLOSE_CYCLES = 6;
  localparam int HYPOTHESES = 32;

  // register map
  localparam bit [7:0] REG_CLASS_ORDER = 8'h00;
  localparam bit [7:0] REG_CLASS_SPAN = 8'h40;
  localparam bit [7:0] REG_STATUS = 8'h44;
  localparam bit [7:0] REG_ERROR = 8'h48;
  localparam bit [7:0] REG_ID = 8'h4c;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CONFIG_PENDING = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_AGE_HOLD = 3;
  localparam int STATUS_FATAL = 4;

  localparam int ERROR_UNKNOWN_SLOT = 0;
  localparam int ERROR_KIND = 1;
  localparam int ERROR_CONTROL_PARITY = 2;
  localparam int ERROR_DATA_PARITY = 3;
  localparam int ERROR_CREDIT_OVERFLOW = 4;

  // link payloads
  function automatic bit [127:0] request_payload(bit [39:0] address, bit [63:0] data, bit [7:0] strobe,
                                                 bit store, bit [5:0] slot);
    bit [127:0] payload;
    payload[39:0] = address;
    payload[40] = ^{address, strobe, store, slot};
    payload[104:41] = data;
    for (int i = 0; i < 8; i++) payload[105 + i] = ^data[8 * i +: 8];
    payload[120:113] = strobe;
    payload[121] = store;
    payload[127:122] = slot;
    return payload;
  endfunction

  function automatic bit [6:0] return_data_parity(bit [63:0] data);
    bit [6:0] parity;
    for (int i = 0; i < 6; i++) parity[i] = ^data[9 * i +: 9];
    parity[6] = ^data[63:54];
    return parity;
  endfunction

  function automatic bit return_control_parity(bit [5:0] slot, bit error, bit kind);
    return ^{slot, error, kind};
  endfunction

  function automatic bit [79:0] return_payload(bit [63:0] data, bit [5:0] slot, bit error, bit kind);
    bit [79:0] payload;
    payload[63:0] = data;
    payload[70:64] = return_data_parity(data);
    payload[71] = return_control_parity(slot, error, kind);
    payload[77:72] = slot;
    payload[78] = error;
    payload[79] = kind;
    return payload;
  endfunction

  // push_back on an element of an array of queues is lost inside a subroutine in the 5.046 release of
  // the bench simulator, so every such array holds these lists and is changed only through their methods.
  class mou_list #(type T = int);
    T items [$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class mou_config;
    bit [15:0] order [CLASSES];
    bit [15:0] span;

    function new();
      for (int c = 0; c < CLASSES; c++) order[c] = 16'(1) << c;
      span = '0;
    endfunction

    function mou_config copy();
      mou_config result = new();
      for (int c = 0; c < CLASSES; c++) result.order[c] = order[c];
      result.span = span;
      return result;
    endfunction

    function bit same(mou_config other);
      for (int c = 0; c < CLASSES; c++) if (order[c] != other.order[c]) return 0;
      return span == other.span;
    endfunction

    function string text();
      string s = $sformatf("span=%04h order=", span);
      for (int c = 0; c < CLASSES; c++) s = {s, $sformatf("%04h%s", order[c], c < CLASSES - 1 ? "," : "")};
      return s;
    endfunction
  endclass

  // a configuration change not yet known to be in force
  class mou_window;
    int index;
    longint open_cycle;
    mou_config old_config;
    mou_config new_config;
    int gaps;
    int candidates;
    int operations;
    bit [HYPOTHESES-1:0] violated;
    string first_reason;

    function new(int index, longint open_cycle, mou_config old_config, mou_config new_config);
      this.index = index;
      this.open_cycle = open_cycle;
      this.old_config = old_config;
      this.new_config = new_config;
      gaps = 0;
      candidates = 0;
      operations = 0;
      violated = '0;
      first_reason = "";
    endfunction
  endclass

  class mou_op;
    int serial;
    int lane;
    int slice_index;
    int link;
    bit store;
    bit [39:0] address;
    bit [63:0] data;
    bit [7:0] strobe;
    bit [3:0] class_id;
    bit [7:0] tag;

    longint accept_cycle;
    longint age;
    longint open_count;
    mou_config config_old;
    mou_config config_new;
    mou_window window;
    int gaps;

    longint release_cycle;
    int slot;
    longint return_cycle;
    bit [63:0] return_data;
    bit return_error;
    longint response_cycle;
    bit dropped;

    // cache bank side
    bit [63:0] bank_data;
    longint return_due;
    bit hold;
    int inject;

    function new(int serial, int lane, bit store, bit [39:0] address, bit [63:0] data, bit [7:0] strobe,
                 bit [3:0] class_id, bit [7:0] tag);
      this.serial = serial;
      this.lane = lane;
      this.slice_index = lane / 4;
      this.link = 2 * (lane / 4) + int'(address[6]);
      this.store = store;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      this.class_id = class_id;
      this.tag = tag;
      accept_cycle = -1;
      age = -1;
      open_count = 0;
      config_old = null;
      config_new = null;
      window = null;
      gaps = 0;
      release_cycle = -1;
      slot = -1;
      return_cycle = -1;
      return_data = '0;
      return_error = 0;
      response_cycle = -1;
      dropped = 0;
      bank_data = '0;
      return_due = -1;
      hold = 0;
      inject = 0;
    endfunction

    function string text();
      return $sformatf("op %0d (lane %0d class %0d %s addr %010h tag %02h accepted %0d released %0d returned %0d)",
                       serial, lane, class_id, store ? "store" : "load", address, tag, accept_cycle,
                       release_cycle, return_cycle);
    endfunction
  endclass

  typedef enum int { RETURN_DONE, RETURN_FATAL } return_outcome_e;

  class mou_model;
    longint cycle;
    int failures;
    int message_limit;

    mou_config base;
    mou_window windows[$];
    mou_window settled[$];
    int window_count;

    bit in_gap;
    int gaps_total;
    longint open_cycles;

    mou_op pending_data[bit [63:0]];
    mou_list #(mou_op) awaiting_release [SLICES];
    mou_list #(mou_op) incomplete [SLICES][CLASSES];
    mou_list #(mou_op) awaiting_response [LANES][CLASSES];
    mou_op outstanding[LINKS][SLOTS];
    mou_op released_now[$];
    int credits[LINKS];
    int live;
    int dropped_live;

    bit [4:0] error_expected;
    bit [5:0] fatal_slices;
    longint fatal_cycle;

    int releases;
    int completions;
    int responses;
    int trace_serial;
    longint release_to_response_total;
    longint release_to_response_count;

    function new();
      cycle = 0;
      failures = 0;
      message_limit = 30;
      trace_serial = -1;
      base = new();
      window_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        awaiting_release[s] = new();
        for (int c = 0; c < CLASSES; c++) incomplete[s][c] = new();
      end
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < CLASSES; c++) awaiting_response[l][c] = new();
      error_expected = '0;
      clear();
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= message_limit) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    // core reset: every operation held in the unit is dropped
    function void clear();
      pending_data.delete();
      for (int s = 0; s < SLICES; s++) begin
        awaiting_release[s].clear();
        for (int c = 0; c < CLASSES; c++) incomplete[s][c].clear();
      end
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < CLASSES; c++) awaiting_response[l][c].clear();
      for (int k = 0; k < LINKS; k++) begin
        credits[k] = LINK_CREDITS;
        for (int i = 0; i < SLOTS; i++) outstanding[k][i] = null;
      end
      released_now.delete();
      live = 0;
      dropped_live = 0;
      fatal_slices = '0;
      fatal_cycle = -1;
      in_gap = 0;
      open_cycles = 0;
    endfunction

    // a switch that had not happened before the reset is allowed for the dropped operations
    function void core_reset();
      foreach (windows[i]) begin
        if (windows[i].operations > 0) begin
          windows[i].candidates = windows[i].gaps + 1;
          settled.push_back(windows[i]);
        end
        windows[i].operations = 0;
      end
      settle_verdicts();
      clear();
    endfunction

    // configuration changes and switch points
    function void open_window(mou_config old_config, mou_config new_config);
      mou_window window;
      if (old_config.same(new_config)) return;
      window = new(window_count++, cycle, old_config.copy(), new_config.copy());
      windows.push_back(window);
    endfunction

    function mou_config latest();
      if (windows.size() > 0) return windows[$].new_config;
      return base;
    endfunction

    // CONFIG_PENDING has fallen, so every change so far is in force
    function void close_windows();
      if (windows.size() == 0) return;
      if (windows[$].gaps == 0 && !in_gap)
        fail($sformatf("configuration change %0d (cycle %0d) acknowledged with no cycle in which every lane_req_ready was low",
                       windows[$].index, windows[$].open_cycle));
      base = windows[$].new_config;
      foreach (windows[i]) begin
        windows[i].candidates = windows[i].gaps + int'(in_gap);
        if (windows[i].operations > 0) settled.push_back(windows[i]);
      end
      windows.delete();
    endfunction

    // after a core reset the reload carries these values
    function void reload(mou_config values);
      base = values.copy();
      windows.delete();
    endfunction

    function void judge_window(mou_window window);
      bit [HYPOTHESES-1:0] allowed;
      int candidates = window.candidates;
      allowed = candidates >= HYPOTHESES ? '1 : (HYPOTHESES'(1) << candidates) - 1;
      if ((~window.violated & allowed) == 0)
        fail($sformatf("configuration change %0d (cycle %0d, %s): no switch point among %0d is consistent with the releases seen; first conflict: %s",
                       window.index, window.open_cycle, window.new_config.text(), candidates, window.first_reason));
    endfunction

    function void settle_verdicts();
      foreach (settled[i]) judge_window(settled[i]);
      settled.delete();
    endfunction

    // one call per cycle, before acceptances
    function void note_ready(bit any_ready);
      if (!any_ready) in_gap = 1;
      else begin
        if (in_gap) begin
          gaps_total++;
          foreach (windows[i]) windows[i].gaps++;
        end
        in_gap = 0;
        open_cycles++;
      end
    endfunction

    function void accept(mou_op op);
      op.accept_cycle = cycle;
      op.age = cycle * 32 + op.lane;
      op.open_count = open_cycles;
      if (windows.size() == 0) begin
        op.config_old = base;
        op.config_new = base;
        op.window = null;
      end else begin
        if (windows.size() > 1)
          fail($sformatf("%s accepted while %0d configuration changes are open; the bench cannot judge it", op.text(), windows.size()));
        op.config_old = windows[$].old_config;
        op.config_new = windows[$].new_config;
        op.window = windows[$];
        op.gaps = windows[$].gaps;
        windows[$].operations++;
      end
      if (pending_data.exists(op.data)) fail($sformatf("bench reused data %016h", op.data));
      if (tag_open(op.lane, op.tag)) fail($sformatf("bench reused tag %02h of lane %0d while it is open", op.tag, op.lane));
      pending_data[op.data] = op;
      awaiting_release[op.slice_index].push(op);
      incomplete[op.slice_index][op.class_id].push(op);
      awaiting_response[op.lane][op.class_id].push(op);
      live++;
      if (op.serial == trace_serial) $display("trace cycle %0d: accepted %s", cycle, op.text());
    endfunction

    function bit tag_open(int l, bit [7:0] tag);
      for (int c = 0; c < CLASSES; c++) begin
        mou_list #(mou_op) waiting = awaiting_response[l][c];
        foreach (waiting.items[i]) if (waiting.items[i].tag == tag) return 1;
      end
      return 0;
    endfunction

    function void record(mou_op op, bit old_bad, bit new_bad, string old_reason, string new_reason);
      if (op.window == null) begin
        if (old_bad) fail(old_reason);
        return;
      end
      for (int h = 0; h < HYPOTHESES; h++) begin
        bit bad = (op.gaps > h) ? new_bad : old_bad;
        if (bad) begin
          if (op.window.violated == 0) op.window.first_reason = (op.gaps > h) ? new_reason : old_reason;
          op.window.violated[h] = 1;
        end
      end
    endfunction

    // rules 1 and 2 at the release of op in this cycle
    function void check_rules(mou_op op);
      bit old_bad = 0;
      bit new_bad = 0;
      string old_reason = "";
      string new_reason = "";
      int s = op.slice_index;
      int c = op.class_id;
      mou_list #(mou_op) waiting = awaiting_release[s];
      foreach (waiting.items[i]) begin
        mou_op older = waiting.items[i];
        if (older.age >= op.age) break;
        if (older.release_cycle >= 0 && older.release_cycle < cycle) continue;
        if (op.config_old.order[c][older.class_id] && !old_bad) begin
          old_bad = 1;
          old_reason = $sformatf("rule 1: %s released before older %s", op.text(), older.text());
        end
        if (op.config_new.order[c][older.class_id] && !new_bad) begin
          new_bad = 1;
          new_reason = $sformatf("rule 1: %s released before older %s", op.text(), older.text());
        end
      end
      for (int other = 0; other < SLICES; other++) begin
        mou_op older;
        mou_list #(mou_op) open = incomplete[other][c];
        if (other == s || open.size() == 0) continue;
        older = open.items[0];
        if (older.age >= op.age) continue;
        if (op.config_old.span[c] && !old_bad) begin
          old_bad = 1;
          old_reason = $sformatf("rule 2: %s released before older %s completed", op.text(), older.text());
        end
        if (op.config_new.span[c] && !new_bad) begin
          new_bad = 1;
          new_reason = $sformatf("rule 2: %s released before older %s completed", op.text(), older.text());
        end
      end
      record(op, old_bad, new_bad, old_reason, new_reason);
    endfunction

    // a request seen at link_req_valid of link k
    function mou_op take_request(int k, bit [127:0] payload);
      mou_op op;
      bit [63:0] data = payload[104:41];
      bit [5:0] slot = payload[127:122];
      bit [127:0] expected;
      if (!pending_data.exists(data)) begin
        fail($sformatf("link %0d: request %032h matches no accepted operation that waits for release", k, payload));
        return null;
      end
      op = pending_data[data];
      if (op.link != k) fail($sformatf("%s sent on link %0d, expected link %0d", op.text(), k, op.link));
      expected = request_payload(op.address, op.data, op.strobe, op.store, slot);
      if (payload !== expected)
        fail($sformatf("link %0d: payload %032h for %s, expected %032h", k, payload, op.text(), expected));
      if (outstanding[k][slot] != null)
        fail($sformatf("link %0d: slot %0d reused while %s is outstanding", k, slot, outstanding[k][slot].text()));
      if (credits[k] <= 0) fail($sformatf("link %0d: request for %s without a credit", k, op.text()));
      else credits[k]--;
      check_rules(op);
      if (op.serial == trace_serial) $display("trace cycle %0d: released %s in slot %0d", cycle, op.text(), slot);
      op.release_cycle = cycle;
      op.slot = slot;
      outstanding[k][slot] = op;
      pending_data.delete(data);
      released_now.push_back(op);
      releases++;
      return op;
    endfunction

    // a return seen at link_rsp_valid of link k
    function return_outcome_e returned(int k, bit [79:0] payload);
      bit [63:0] data = payload[63:0];
      bit [5:0] slot = payload[77:72];
      bit error = payload[78];
      bit kind = payload[79];
      bit control_bad = payload[71] != return_control_parity(slot, error, kind);
      bit data_bad = payload[70:64] != return_data_parity(data);
      mou_op op = outstanding[k][slot];
      bit [4:0] detected = '0;
      if (control_bad) detected[ERROR_CONTROL_PARITY] = 1;
      if (op == null) detected[ERROR_UNKNOWN_SLOT] = 1;
      else if (kind != op.store) detected[ERROR_KIND] = 1;
      if (detected != 0) begin
        error_expected |= detected;
        if (fatal_slices == 0) fatal_cycle = cycle;
        fatal_slices[k / 2] = 1;
        return RETURN_FATAL;
      end
      if (data_bad) error_expected[ERROR_DATA_PARITY] = 1;
      op.return_cycle = cycle;
      if (op.serial == trace_serial) $display("trace cycle %0d: returned %s", cycle, op.text());
      op.return_data = data;
      op.return_error = error | data_bad;
      outstanding[k][slot] = null;
      begin
        mou_list #(mou_op) open = incomplete[op.slice_index][op.class_id];
        foreach (open.items[i])
          if (open.items[i] == op) begin
            open.remove(i);
            break;
          end
      end
      completions++;
      return RETURN_DONE;
    endfunction

    // the bank dropped this operation's return as fatal, so it never completes
    function void drop(mou_op op);
      if (!op.dropped) dropped_live++;
      op.dropped = 1;
    endfunction

    // a credit seen at link_req_credit; the bench sends an excess one only on a quiet link
    function void credit(int k);
      if (credits[k] >= LINK_CREDITS) error_expected[ERROR_CREDIT_OVERFLOW] = 1;
      else credits[k]++;
    endfunction

    // a response taken at lane l
    function void respond(int l, bit [7:0] tag, bit [63:0] data, bit error);
      mou_op op = null;
      int position = -1;
      int c_found = -1;
      for (int c = 0; c < CLASSES && op == null; c++) begin
        mou_list #(mou_op) waiting = awaiting_response[l][c];
        foreach (waiting.items[i])
          if (waiting.items[i].tag == tag) begin
            op = waiting.items[i];
            position = i;
            c_found = c;
            break;
          end
      end
      if (op == null) begin
        fail($sformatf("lane %0d: response with tag %02h matches no operation", l, tag));
        return;
      end
      if (position != 0)
        fail($sformatf("rule 3: lane %0d gave %s before older %s of the same class", l, op.text(),
                       awaiting_response[l][c_found].items[0].text()));
      if (op.return_cycle < 0 || op.return_cycle >= cycle)
        fail($sformatf("lane %0d: response for %s before its return", l, op.text()));
      else begin
        if (data !== op.return_data)
          fail($sformatf("lane %0d: response data %016h for %s, expected %016h", l, data, op.text(), op.return_data));
        if (error !== op.return_error)
          fail($sformatf("lane %0d: response error %0b for %s, expected %0b", l, error, op.text(), op.return_error));
      end
      awaiting_response[l][c_found].remove(position);
      op.response_cycle = cycle;
      if (op.release_cycle >= 0) begin
        release_to_response_total += cycle - op.release_cycle;
        release_to_response_count++;
      end
      if (op.serial == trace_serial) $display("trace cycle %0d: response for %s", cycle, op.text());
      live--;
      responses++;
    endfunction

    function void end_cycle();
      foreach (released_now[i]) begin
        mou_op op = released_now[i];
        mou_list #(mou_op) waiting = awaiting_release[op.slice_index];
        foreach (waiting.items[j])
          if (waiting.items[j] == op) begin
            waiting.remove(j);
            break;
          end
      end
      released_now.delete();
    endfunction

    // open cycles since the acceptance of the oldest operation that has not completed
    function longint oldest_lag();
      longint oldest = -1;
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CLASSES; c++) begin
          mou_list #(mou_op) open = incomplete[s][c];
          if (open.size() > 0 && (oldest < 0 || open.items[0].open_count < oldest)) oldest = open.items[0].open_count;
        end
      return oldest < 0 ? 0 : open_cycles - oldest;
    endfunction

    // can op be released now under the masks that apply to it
    function bit eligible(mou_op op);
      int s = op.slice_index;
      int c = op.class_id;
      mou_list #(mou_op) waiting = awaiting_release[s];
      if (op.release_cycle >= 0 || op.window != null) return 0;
      if (credits[op.link] <= 0) return 0;
      foreach (waiting.items[i]) begin
        mou_op older = waiting.items[i];
        if (older.age >= op.age) break;
        if (older.release_cycle < 0 && op.config_old.order[c][older.class_id]) return 0;
      end
      if (op.config_old.span[c])
        for (int other = 0; other < SLICES; other++)
          if (other != s && incomplete[other][c].size() > 0 && incomplete[other][c].items[0].age < op.age) return 0;
      return 1;
    endfunction

    // after a quiet spell every eligible operation must have been released
    function int check_stuck(string where);
      int count = 0;
      for (int s = 0; s < SLICES; s++) begin
        mou_list #(mou_op) waiting = awaiting_release[s];
        foreach (waiting.items[i])
          if (eligible(waiting.items[i])) begin
            count++;
            if (count <= 4) begin
              fail($sformatf("%s: %s can be released but was not", where, waiting.items[i].text()));
              if (count == 1) explain(waiting.items[i]);
            end
          end
      end
      return count;
    endfunction

    // what an operation could wait for: older operations of its slice, and spanning ones elsewhere
    function void explain(mou_op op);
      mou_list #(mou_op) waiting = awaiting_release[op.slice_index];
      $display("  masks of the operation: %s", op.config_old.text());
      $display("  credits on link %0d: %0d", op.link, credits[op.link]);
      foreach (waiting.items[i])
        if (waiting.items[i].age < op.age) $display("  older, not released: %s", waiting.items[i].text());
      for (int other = 0; other < SLICES; other++)
        if (other != op.slice_index && incomplete[other][op.class_id].size() > 0)
          $display("  oldest incomplete of class %0d in slice %0d: %s", op.class_id, other, incomplete[other][op.class_id].items[0].text());
    endfunction

    function int unreleased(int s);
      return awaiting_release[s].size();
    endfunction

    function void show_live(int limit);
      int shown = 0;
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < CLASSES; c++) begin
          mou_list #(mou_op) waiting = awaiting_response[l][c];
          foreach (waiting.items[i])
            if (shown++ < limit) $display("  live: %s%s", waiting.items[i].text(), waiting.items[i].dropped ? " dropped" : "");
        end
    endfunction

    function bit check_error_register(bit [31:0] value);
      if (value[31:5] != 0 || value[4:0] != error_expected) begin
        fail($sformatf("ERROR reads %08h, expected %08h", value, 32'(error_expected)));
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
