-- two slices, one lane and one link each, class 0 spanning
const
  TIME_RANGE: 16;
  HALF_RANGE: 8;
  GUARD_AGE: 4;
  CLASSES: 1;
  ENTRIES: 2;
  CREDITS: 2;
  DEPTH: 3;

  -- negative runs flip these
  AGE_GUARD: true;
  ARRAY_D7: true;

type
  time_t: 0..TIME_RANGE-1;
  slice_t: 0..1;
  class_t: 0..CLASSES-1;
  slot_t: 0..ENTRIES-1;
  index_t: 0..DEPTH-1;
  place_t: enum { AT_EDGE, IN_BUFFER, IN_TABLE };

  -- a stamp is held as its age behind the counter, because every compare is of differences and this divides the states by the counter's range
  stamp_t: record
    age: time_t;
    lane: 0..1;
  end;

  operation_t: record
    place: place_t;
    class: class_t;
    stamp: stamp_t;
    slot: slot_t;
    released: boolean;
    answered: boolean;
    completed: boolean;
    cleared: boolean;
    older_elsewhere: 0..DEPTH;
  end;

  slice_state_t: record
    count: 0..DEPTH;
    operation: array [index_t] of operation_t;
    slot_busy: array [slot_t] of boolean;
    credits: 0..CREDITS;
    bank_holds: array [slot_t] of boolean;
    return_edge: slot_t;
    return_reg: slot_t;
    credit_edge: boolean;
    watermark: stamp_t;
    merged: stamp_t;
    token_in: stamp_t;
  end;

var
  time_stamp_age: 0..1;
  guard_open: boolean;
  slice: array [slice_t] of slice_state_t;

-- modulo compare, ties to the lower lane
function older(a: stamp_t; b: stamp_t): boolean;
var
  distance: 0..TIME_RANGE-1;
begin
  distance := (a.age + TIME_RANGE - b.age) % TIME_RANGE;
  if distance = 0 then
    return a.lane < b.lane;
  endif;
  return distance < HALF_RANGE;
end;

function oldest(a: stamp_t; b: stamp_t): stamp_t;
begin
  if older(b, a) then
    return b;
  endif;
  return a;
end;

function port_ready(s: slice_t): boolean;
begin
  if !guard_open then
    return false;
  endif;
  for i: index_t do
    if i < slice[s].count & slice[s].operation[i].place != IN_TABLE then
      return false;
    endif;
  endfor;
  return true;
end;

-- the oldest completed entry with no older live entry of its class
function response_index(s: slice_t): 0..DEPTH;
var
  blocked: boolean;
begin
  for i: index_t do
    if i < slice[s].count & slice[s].operation[i].place = IN_TABLE & slice[s].operation[i].completed then
      blocked := false;
      for j: index_t do
        if j < i & slice[s].operation[j].class = slice[s].operation[i].class then
          blocked := true;
        endif;
      endfor;
      if !blocked then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

function array_takes(s: slice_t): boolean;
begin
  if response_index(s) = DEPTH then
    return false;
  endif;
  if !ARRAY_D7 & s = 0 & slice[1].count > 0 then
    return false;
  endif;
  return true;
end;

-- received and not completed, in age order
function watermark_of(s: slice_t; frontier: stamp_t): stamp_t;
var
  completing: boolean;
begin
  for i: index_t do
    if i < slice[s].count & slice[s].operation[i].class = 0 then
      alias o: slice[s].operation[i] do
        completing := !isundefined(slice[s].return_reg) & o.place = IN_TABLE;
        if completing then
          completing := o.slot = slice[s].return_reg;
        endif;
        if o.place = IN_BUFFER | (o.place = IN_TABLE & !o.completed & !completing) then
          return oldest(o.stamp, frontier);
        endif;
      endalias;
    endif;
  endfor;
  return frontier;
end;

procedure remove_operation(s: slice_t; p: index_t);
begin
  for i: index_t do
    if i >= p & i + 1 < slice[s].count then
      slice[s].operation[i] := slice[s].operation[i + 1];
    endif;
  endfor;
  undefine slice[s].operation[slice[s].count - 1];
  slice[s].count := slice[s].count - 1;

  -- ghost order of the other slice
  for i: index_t do
    if i < slice[1 - s].count & slice[1 - s].operation[i].older_elsewhere > p then
      slice[1 - s].operation[i].older_elsewhere := slice[1 - s].operation[i].older_elsewhere - 1;
    endif;
  endfor;
end;

procedure age_stamp(var stamp: stamp_t);
begin
  stamp.age := (stamp.age + 1) % TIME_RANGE;
end;

procedure advance_time();
begin
  for s: slice_t do
    for i: index_t do
      if i < slice[s].count & !isundefined(slice[s].operation[i].stamp.age) then
        age_stamp(slice[s].operation[i].stamp);
      endif;
    endfor;
    age_stamp(slice[s].watermark);
    age_stamp(slice[s].merged);
    age_stamp(slice[s].token_in);
  endfor;
end;

startstate "reset"
begin
  time_stamp_age := 0;
  guard_open := true;
  for s: slice_t do
    undefine slice[s];
    slice[s].count := 0;
    for k: slot_t do
      slice[s].slot_busy[k] := false;
      slice[s].bank_holds[k] := false;
    endfor;
    slice[s].credits := CREDITS;
    slice[s].credit_edge := false;
    slice[s].watermark.age := 0;
    slice[s].watermark.lane := 0;
    slice[s].merged := slice[s].watermark;
    slice[s].token_in := slice[s].watermark;
  endfor;
end;

-- one clk_core cycle; the array offers a class or nothing (CLASSES), the bank answers a slot or nothing (ENTRIES)
ruleset offer0: 0..CLASSES; offer1: 0..CLASSES;
        answer0: 0..ENTRIES; answer1: 0..ENTRIES;
        take0: boolean; take1: boolean do
rule "cycle"
  (offer0 = CLASSES | port_ready(0)) &
  (offer1 = CLASSES | port_ready(1)) &
  (answer0 = ENTRIES | slice[0].bank_holds[answer0]) &
  (answer1 = ENTRIES | slice[1].bank_holds[answer1]) &
  (!take0 | array_takes(0)) &
  (!take1 | array_takes(1))
==>
var
  ready: array [slice_t] of boolean;
  offer: array [slice_t] of 0..CLASSES;
  answer: array [slice_t] of 0..ENTRIES;
  take: array [slice_t] of boolean;
  new_watermark: array [slice_t] of stamp_t;
  frontier: stamp_t;
  guard_next: boolean;
  candidate: 0..DEPTH;
  found: boolean;
  free_slot: 0..ENTRIES;
  respond: array [slice_t] of 0..DEPTH;
begin
  offer[0] := offer0;
  offer[1] := offer1;
  answer[0] := answer0;
  answer[1] := answer1;
  take[0] := take0;
  take[1] := take1;
  for s: slice_t do
    respond[s] := response_index(s);
  endfor;

  -- age guard and port ready
  guard_next := true;
  for s: slice_t do
    if AGE_GUARD & slice[s].watermark.age >= GUARD_AGE then
      guard_next := false;
    endif;
    ready[s] := port_ready(s);
  endfor;
  cover "age hold" !guard_next;

  -- watermark seen at the slice output next cycle
  frontier.age := time_stamp_age;
  frontier.lane := 0;
  for s: slice_t do
    new_watermark[s] := watermark_of(s, frontier);
  endfor;

  for s: slice_t do
    alias sc: slice[s] do

      -- completion of the registered return
      if !isundefined(sc.return_reg) then
        found := false;
        for i: index_t do
          if i < sc.count & sc.operation[i].place = IN_TABLE then
            if sc.operation[i].slot = sc.return_reg & sc.operation[i].released & !sc.operation[i].completed then
              sc.operation[i].completed := true;
              undefine sc.operation[i].stamp;
              found := true;
            endif;
          endif;
        endfor;
        if !found then
          error "return for a slot that is not outstanding";
        endif;
      endif;
      if isundefined(sc.return_edge) then
        undefine sc.return_reg;
      else
        sc.return_reg := sc.return_edge;
      endif;

      -- release: oldest ready entry, one link
      candidate := DEPTH;
      for i: index_t do
        if candidate = DEPTH & i < sc.count & sc.operation[i].place = IN_TABLE & !sc.operation[i].released then
          found := true;
          for j: index_t do
            if j < i & sc.operation[j].class = sc.operation[i].class & !sc.operation[j].released then
              found := false;
            endif;
          endfor;
          if sc.operation[i].class = 0 & !sc.operation[i].cleared then
            found := false;
          endif;
          if found then
            candidate := i;
          endif;
        endif;
      endfor;
      if candidate != DEPTH & sc.credits > 0 then
        alias o: sc.operation[candidate] do
          for j: index_t do
            if j < candidate & sc.operation[j].class = o.class & !sc.operation[j].released then
              error "release before an older operation of its class in the slice";
            endif;
          endfor;
          if o.class = 0 then
            for j: index_t do
              if j < o.older_elsewhere & slice[1 - s].operation[j].class = 0 then
                if slice[1 - s].operation[j].place != IN_TABLE | !slice[1 - s].operation[j].answered then
                  error "spanning release before an older operation in the other slice completed";
                endif;
              endif;
            endfor;
            cover "spanning release behind the other slice" o.older_elsewhere > 0;
          endif;
          if sc.bank_holds[o.slot] then
            error "request for a slot the bank still holds";
          endif;
          o.released := true;
          sc.credits := sc.credits - 1;
          sc.bank_holds[o.slot] := true;
        endalias;
      endif;

      -- credit returned through the edge register
      if sc.credit_edge then
        if sc.credits = CREDITS then
          error "credit beyond the link's count";
        endif;
        sc.credits := sc.credits + 1;
      endif;

      -- cross-slice check on the oldest uncleared spanning entry
      found := false;
      for i: index_t do
        if !found & i < sc.count & sc.operation[i].place = IN_TABLE & sc.operation[i].class = 0 & !sc.operation[i].cleared then
          found := true;
          if older(sc.operation[i].stamp, sc.token_in) then
            sc.operation[i].cleared := true;
          endif;
        endif;
      endfor;

      -- allocation from the lane buffer
      free_slot := ENTRIES;
      for k: slot_t do
        if free_slot = ENTRIES & !sc.slot_busy[k] then
          free_slot := k;
        endif;
      endfor;
      for i: index_t do
        if i < sc.count & sc.operation[i].place = IN_BUFFER & free_slot != ENTRIES then
          sc.operation[i].place := IN_TABLE;
          sc.operation[i].slot := free_slot;
          sc.operation[i].released := false;
          sc.operation[i].answered := false;
          sc.operation[i].completed := false;
          sc.operation[i].cleared := false;
          sc.slot_busy[free_slot] := true;
        endif;
      endfor;

      -- arrival from the edge register, stamped with time_stamp
      for i: index_t do
        if i < sc.count & sc.operation[i].place = AT_EDGE then
          sc.operation[i].place := IN_BUFFER;
          sc.operation[i].stamp.age := time_stamp_age;
          sc.operation[i].stamp.lane := s;
        endif;
      endfor;
    endalias;
  endfor;

  for s: slice_t do
    alias sc: slice[s] do

      -- bank answer, any outstanding slot, credit with it
      if answer[s] != ENTRIES then
        sc.bank_holds[answer[s]] := false;
        sc.return_edge := answer[s];
        sc.credit_edge := true;
        for i: index_t do
          if i < sc.count & sc.operation[i].place = IN_TABLE then
            if sc.operation[i].slot = answer[s] & sc.operation[i].released then
              sc.operation[i].answered := true;
              cover "return passes an older one on the link" i > 0 & sc.operation[0].released & !sc.operation[0].answered;
            endif;
          endif;
        endfor;
      else
        undefine sc.return_edge;
        sc.credit_edge := false;
      endif;
    endalias;
  endfor;

  -- responses taken by the array free the entry
  for s: slice_t do
    if take[s] then
      candidate := respond[s];
      for j: index_t do
        if j < candidate & slice[s].operation[j].class = slice[s].operation[candidate].class then
          error "response out of class order on the lane";
        endif;
      endfor;
      if !slice[s].slot_busy[slice[s].operation[candidate].slot] then
        error "entry freed twice";
      endif;
      slice[s].slot_busy[slice[s].operation[candidate].slot] := false;
      remove_operation(s, candidate);
    endif;
  endfor;

  -- port acceptance; lane 0 is older within a cycle
  for s: slice_t do
    if offer[s] != CLASSES then
      alias sc: slice[s] do
        sc.operation[sc.count].place := AT_EDGE;
        sc.operation[sc.count].class := offer[s];
        sc.operation[sc.count].older_elsewhere := slice[1 - s].count;
        sc.count := sc.count + 1;
      endalias;
    endif;
  endfor;

  -- watermark, merge and slice input registers
  for s: slice_t do
    slice[s].token_in := slice[s].merged;
    slice[s].merged := slice[1 - s].watermark;
  endfor;
  for s: slice_t do
    slice[s].watermark := new_watermark[s];
  endfor;

  -- stamp counter
  if ready[0] | ready[1] then
    advance_time();
    time_stamp_age := 1;
  else
    time_stamp_age := 0;
  endif;
  guard_open := guard_next;
end;
end;

function credits_accounted(s: slice_t): boolean;
var
  total: 0..CREDITS + ENTRIES + 1;
begin
  total := slice[s].credits;
  if slice[s].credit_edge then
    total := total + 1;
  endif;
  for k: slot_t do
    if slice[s].bank_holds[k] then
      total := total + 1;
    endif;
  endfor;
  return total = CREDITS;
end;

invariant "every credit is at the slice, on the way back or held by the bank"
  forall s: slice_t do credits_accounted(s) end;

liveness "every operation drains"
  slice[0].count = 0 & slice[1].count = 0;
