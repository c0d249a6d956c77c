-- one slice, cycle by cycle
const
  ENTRIES: 3;
  CLASSES: 2;
  LINKS: 2;
  LANES: 2;
  CREDITS: 1;

  -- 0 reset masks, 1 class 1 behind class 0, 2 reset masks with class 0 spanning
  CONFIGURATION: 0;

  -- negative runs flip these
  WRITTEN_BIT: true;
  ALLOCATION_SEES_RELEASE: true;

type
  entry_t: scalarset(ENTRIES);
  position_t: 0..ENTRIES-1;
  class_t: 0..CLASSES-1;
  link_t: 0..LINKS-1;
  lane_t: 0..LANES-1;
  slot_t: scalarset(ENTRIES);

  operation_t: record
    class: class_t;
    link: link_t;
  end;

  entry_state_t: record
    valid: boolean;
    lane: lane_t;
    class: class_t;
    link: link_t;
    slot: slot_t;
    written: boolean;
    released: boolean;
    returned: boolean;
    responding: boolean;
    cleared: boolean;
  end;

var
  draining: boolean;
  class_span: boolean;
  class_order: array [class_t] of array [class_t] of boolean;

  -- lane buffers; the other lane's operation is older when other_older is set
  lane_buffer: array [lane_t] of operation_t;
  lane_waiting: array [lane_t] of boolean;
  other_older: array [lane_t] of boolean;

  -- ordering table
  entry: array [entry_t] of entry_state_t;
  depends: array [entry_t] of array [entry_t] of boolean;
  older: array [entry_t] of array [entry_t] of boolean;
  slot_busy: array [link_t] of array [slot_t] of boolean;

  -- staging buffer per link, oldest at 0
  staging: array [link_t] of array [position_t] of entry_t;
  staged: array [link_t] of 0..ENTRIES;

  -- request queue read, one cycle after release
  queue_read: array [link_t] of entry_t;
  credits: array [link_t] of 0..CREDITS;

  -- bank, return register and return buffer
  bank_holds: array [link_t] of array [slot_t] of boolean;
  return_reg: array [link_t] of slot_t;

  -- response register per lane, loaded by the return buffer read
  response_reg: array [lane_t] of entry_t;

  -- ghost contents of the memories, by owning entry
  queue_holds: array [link_t] of array [slot_t] of entry_t;
  buffer_holds: array [link_t] of array [slot_t] of entry_t;

function entry_ready(e: entry_t): boolean;
begin
  if !entry[e].valid | entry[e].released then
    return false;
  endif;
  if WRITTEN_BIT & !entry[e].written then
    return false;
  endif;
  if class_span & entry[e].class = 0 & !entry[e].cleared then
    return false;
  endif;
  for f: entry_t do
    if depends[e][f] then
      return false;
    endif;
  endfor;
  return true;
end;

function drained(): boolean;
begin
  return !lane_waiting[0] & !lane_waiting[1] & forall e: entry_t do !entry[e].valid end;
end;

function bank_busy(k: link_t): boolean;
begin
  return exists slot: slot_t do bank_holds[k][slot] end;
end;

-- next in class order on its lane, return written
function response_eligible(e: entry_t): boolean;
begin
  if !entry[e].valid | !entry[e].returned | entry[e].responding then
    return false;
  endif;
  for f: entry_t do
    if entry[f].valid & older[f][e] & entry[f].lane = entry[e].lane & entry[f].class = entry[e].class then
      return false;
    endif;
  endfor;
  return true;
end;

procedure reset_slice();
begin
  for l: lane_t do
    undefine lane_buffer[l];
    lane_waiting[l] := false;
    other_older[l] := false;
    undefine response_reg[l];
  endfor;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
    for f: entry_t do
      depends[e][f] := false;
      older[e][f] := false;
    endfor;
  endfor;
  for k: link_t do
    for slot: slot_t do
      slot_busy[k][slot] := false;
      bank_holds[k][slot] := false;
      undefine queue_holds[k][slot];
      undefine buffer_holds[k][slot];
    endfor;
    undefine staging[k];
    staged[k] := 0;
    undefine queue_read[k];
    undefine return_reg[k];
    credits[k] := CREDITS;
  endfor;
end;

startstate "reset"
begin
  for c: class_t do
    for d: class_t do
      class_order[c][d] := (c = d) | (CONFIGURATION = 1 & c = 1);
    endfor;
  endfor;
  class_span := CONFIGURATION = 2;
  reset_slice();
  draining := false;
end;

-- from here on no new operations, and the array and bank answer at once
rule "drain"
  !draining & !drained()
==>
begin
  draining := true;
end;

-- arrivals: class and link per lane, or nothing (CLASSES * LINKS); the bank holds one request per link
ruleset arrive0: 0..CLASSES*LINKS; arrive1: 0..CLASSES*LINKS;
        answer0: boolean; answer1: boolean;
        take0: boolean; take1: boolean; passes: boolean do
rule "cycle"
  (arrive0 = CLASSES*LINKS | !lane_waiting[0]) &
  (arrive1 = CLASSES*LINKS | !lane_waiting[1]) &
  (!answer0 | bank_busy(0)) &
  (!answer1 | bank_busy(1)) &
  (!take0 | !isundefined(response_reg[0])) &
  (!take1 | !isundefined(response_reg[1])) &
  (!passes | class_span) &
  (!draining | (passes = class_span & arrive0 = CLASSES*LINKS & arrive1 = CLASSES*LINKS &
                answer0 = bank_busy(0) & answer1 = bank_busy(1) &
                take0 = !isundefined(response_reg[0]) & take1 = !isundefined(response_reg[1])))
==>
var
  arrive: array [lane_t] of 0..CLASSES*LINKS;
  answer: array [link_t] of boolean;
  held: slot_t;
  take: array [lane_t] of boolean;
  release: array [entry_t] of boolean;
  freed: array [entry_t] of boolean;
  allocated: array [entry_t] of boolean;
  pick: entry_t;
  owner: entry_t;
  free_entry: entry_t;
  free_slot: slot_t;
  written_slot: array [link_t] of slot_t;
  buffer_write: array [link_t] of slot_t;
  read_granted: array [link_t] of boolean;
  new_read: array [lane_t] of entry_t;
  order: array [lane_t] of lane_t;
  blocked: boolean;
  was_waiting: array [lane_t] of boolean;
  e: entry_t;
  j: lane_t;
begin
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  answer[0] := answer0;
  answer[1] := answer1;
  take[0] := take0;
  take[1] := take1;
  for f: entry_t do
    release[f] := false;
    freed[f] := false;
    allocated[f] := false;
  endfor;

  -- release loop: masked AND over the row, oldest ready per link, credit in hand
  for k: link_t do
    if credits[k] > 0 then
      undefine pick;
      for f: entry_t do
        if entry_ready(f) & entry[f].link = k then
          if isundefined(pick) then
            pick := f;
          elsif older[f][pick] then
            pick := f;
          endif;
        endif;
      endfor;
      if !isundefined(pick) then
        release[pick] := true;
      endif;
    endif;
  endfor;

  -- rule 1
  for f: entry_t do
    if release[f] then
      for g: entry_t do
        if entry[g].valid & older[g][f] & class_order[entry[f].class][entry[g].class] & !entry[g].released then
          error "release before an older operation of an ordered class";
        endif;
      endfor;
    endif;
  endfor;

  -- staging write, one entry per link
  for k: link_t do
    undefine written_slot[k];
    if staged[k] > 0 then
      written_slot[k] := entry[staging[k][0]].slot;
    endif;
  endfor;

  -- request queue read, one cycle after release
  for k: link_t do
    if !isundefined(queue_read[k]) then
      e := queue_read[k];
      if !isundefined(written_slot[k]) then
        if written_slot[k] = entry[e].slot then
          error "request queue read and written at one word in one cycle";
        endif;
      endif;
      if isundefined(queue_holds[k][entry[e].slot]) then
        error "release read a request-queue slot before its payload was written";
      endif;
      if queue_holds[k][entry[e].slot] != e then
        error "release read a request-queue slot before its payload was written";
      endif;
      if bank_holds[k][entry[e].slot] then
        error "request for a slot that the bank still holds";
      endif;
    endif;
  endfor;

  -- registered return: slot check and return buffer write
  for k: link_t do
    undefine buffer_write[k];
    if !isundefined(return_reg[k]) then
      undefine owner;
      for f: entry_t do
        if entry[f].valid & entry[f].link = k then
          if entry[f].slot = return_reg[k] then
            owner := f;
          endif;
        endif;
      endfor;
      if isundefined(owner) then
        error "return for a slot that is not outstanding";
      endif;
      if !entry[owner].released | entry[owner].returned then
        error "return for a slot that is not outstanding";
      endif;
      buffer_write[k] := return_reg[k];
    endif;
  endfor;

  -- response: take, then one return buffer read per link for a lane with room
  for m: lane_t do
    undefine new_read[m];
    if take[m] then
      e := response_reg[m];
      for g: entry_t do
        if entry[g].valid & g != e & older[g][e] & entry[g].lane = m & entry[g].class = entry[e].class then
          error "response out of class order on the lane";
        endif;
      endfor;
      freed[e] := true;
    endif;
  endfor;
  for k: link_t do
    read_granted[k] := false;
  endfor;
  for m: lane_t do
    if isundefined(response_reg[m]) | take[m] then
      undefine pick;
      for f: entry_t do
        if response_eligible(f) & entry[f].lane = m & !read_granted[entry[f].link] then
          if isundefined(pick) then
            pick := f;
          elsif older[f][pick] then
            pick := f;
          endif;
        endif;
      endfor;
      if !isundefined(pick) then
        if !isundefined(buffer_write[entry[pick].link]) then
          if buffer_write[entry[pick].link] = entry[pick].slot then
            error "return buffer read and written at one word in one cycle";
          endif;
        endif;
        if isundefined(buffer_holds[entry[pick].link][entry[pick].slot]) then
          error "response read the return buffer before the return was written";
        endif;
        if buffer_holds[entry[pick].link][entry[pick].slot] != pick then
          error "response read the return buffer before the return was written";
        endif;
        read_granted[entry[pick].link] := true;
        new_read[m] := pick;
      endif;
    endif;
  endfor;

  -- allocation in stamp order, one per lane
  order[0] := 0;
  order[1] := 1;
  if other_older[0] then
    order[0] := 1;
    order[1] := 0;
  endif;
  blocked := false;
  for n: lane_t do
    j := order[n];
    if lane_waiting[j] & !blocked then
      undefine free_entry;
      for f: entry_t do
        if !entry[f].valid & !allocated[f] then
          free_entry := f;
        endif;
      endfor;
      undefine free_slot;
      for slot: slot_t do
        if !slot_busy[lane_buffer[j].link][slot] then
          free_slot := slot;
        endif;
      endfor;
      if isundefined(free_entry) | isundefined(free_slot) then
        blocked := true;
      else
        allocated[free_entry] := true;
        alias o: entry[free_entry] do
          o.lane := j;
          o.class := lane_buffer[j].class;
          o.link := lane_buffer[j].link;
          o.slot := free_slot;
          o.written := false;
          o.released := false;
          o.returned := false;
          o.responding := false;
          o.cleared := false;
        endalias;
        slot_busy[lane_buffer[j].link][free_slot] := true;
        for f: entry_t do
          if (entry[f].valid & !allocated[f]) | (allocated[f] & f != free_entry) then
            older[f][free_entry] := true;
            depends[free_entry][f] := class_order[lane_buffer[j].class][entry[f].class] & !entry[f].released;
            if ALLOCATION_SEES_RELEASE & release[f] then
              depends[free_entry][f] := false;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- memories and credits at the clock edge
  for k: link_t do
    undefine held;
    for slot: slot_t do
      if bank_holds[k][slot] then
        held := slot;
      endif;
    endfor;
    if !isundefined(written_slot[k]) then
      e := staging[k][0];
      queue_holds[k][entry[e].slot] := e;
      entry[e].written := true;
      for n: position_t do
        if n + 1 < staged[k] then
          staging[k][n] := staging[k][n + 1];
        endif;
      endfor;
      undefine staging[k][staged[k] - 1];
      staged[k] := staged[k] - 1;
    endif;
    if !isundefined(queue_read[k]) then
      bank_holds[k][entry[queue_read[k]].slot] := true;
    endif;
    undefine queue_read[k];
    if !isundefined(buffer_write[k]) then
      for f: entry_t do
        if entry[f].valid & entry[f].link = k then
          if entry[f].slot = buffer_write[k] then
            owner := f;
          endif;
        endif;
      endfor;
      buffer_holds[k][buffer_write[k]] := owner;
      entry[owner].returned := true;
      credits[k] := credits[k] + 1;
    endif;
    if answer[k] then
      bank_holds[k][held] := false;
      return_reg[k] := held;
    else
      undefine return_reg[k];
    endif;
  endfor;

  -- cross-slice check of the oldest uncleared spanning entry, passed when the other slices' watermark is later
  if passes then
    undefine pick;
    for f: entry_t do
      if entry[f].valid & entry[f].class = 0 & !entry[f].cleared then
        if isundefined(pick) then
          pick := f;
        elsif older[f][pick] then
          pick := f;
        endif;
      endif;
    endfor;
    if !isundefined(pick) then
      entry[pick].cleared := true;
    endif;
  endif;

  -- release tokens clear their column for the next decision
  for f: entry_t do
    if release[f] then
      entry[f].released := true;
      credits[entry[f].link] := credits[entry[f].link] - 1;
      queue_read[entry[f].link] := f;
      for g: entry_t do
        if !allocated[g] then
          depends[g][f] := false;
        endif;
      endfor;
    endif;
  endfor;

  -- newly allocated entries join the table and their link's staging buffer
  for n: lane_t do
    j := order[n];
    for f: entry_t do
      if allocated[f] & entry[f].lane = j & !entry[f].valid then
        entry[f].valid := true;
        staging[entry[f].link][staged[entry[f].link]] := f;
        staged[entry[f].link] := staged[entry[f].link] + 1;
        lane_waiting[j] := false;
        undefine lane_buffer[j];
        other_older[j] := false;
      endif;
    endfor;
  endfor;
  for m: lane_t do
    if lane_waiting[m] & !lane_waiting[1 - m] then
      other_older[m] := false;
    endif;
  endfor;

  -- response registers
  for m: lane_t do
    if take[m] then
      undefine response_reg[m];
    endif;
    if !isundefined(new_read[m]) then
      entry[new_read[m]].responding := true;
      response_reg[m] := new_read[m];
    endif;
  endfor;

  -- entry free on acceptance of the response
  for f: entry_t do
    if freed[f] then
      slot_busy[entry[f].link][entry[f].slot] := false;
      undefine queue_holds[entry[f].link][entry[f].slot];
      undefine buffer_holds[entry[f].link][entry[f].slot];
      undefine entry[f];
      entry[f].valid := false;
      for g: entry_t do
        depends[f][g] := false;
        depends[g][f] := false;
        older[f][g] := false;
        older[g][f] := false;
      endfor;
    endif;
  endfor;

  -- arrivals into empty lane buffers; lane 0 is older within a cycle
  for m: lane_t do
    was_waiting[m] := lane_waiting[m];
  endfor;
  for m: lane_t do
    if arrive[m] != CLASSES*LINKS then
      lane_buffer[m].class := arrive[m] / LINKS;
      lane_buffer[m].link := arrive[m] % LINKS;
      lane_waiting[m] := true;
      other_older[m] := was_waiting[1 - m] | (m = 1 & arrive[0] != CLASSES*LINKS);
    endif;
  endfor;
  if drained() then
    draining := false;
  endif;
end;
end;

function credits_accounted(k: link_t): boolean;
var
  total: 0..CREDITS + 2 * ENTRIES + 2;
begin
  total := credits[k];
  if !isundefined(queue_read[k]) then
    total := total + 1;
  endif;
  if !isundefined(return_reg[k]) then
    total := total + 1;
  endif;
  for slot: slot_t do
    if bank_holds[k][slot] then
      total := total + 1;
    endif;
  endfor;
  return total = CREDITS;
end;

invariant "every credit is at the slice, in flight or with the bank"
  forall k: link_t do credits_accounted(k) end;

invariant "no entry waits for a released entry"
  forall e: entry_t do forall f: entry_t do
    depends[e][f] -> (entry[f].valid & !entry[f].released)
  end end;
