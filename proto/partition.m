const
  REFILL_DEPTH: 2;
  ROWS: 2;
  WINDOW_GROUPS: 2;
  GROUPS: 3;
  LINES: 3;
  PICTURES: 1;

type
  picture_t: 0..PICTURES-1;
  group_t: 0..GROUPS-1;
  line_t: 0..LINES-1;
  mark_t: 0..LINES;
  row_t: 0..ROWS-1;
  fill_t: 0..ROWS;
  slot_t: 0..WINDOW_GROUPS-1;
  index_t: 0..WINDOW_GROUPS-1;
  origin_t: 0..GROUPS-WINDOW_GROUPS;
  first_t: 0..LINES-ROWS;
  credit_t: 0..REFILL_DEPTH;

  -- rf_ input of a cycle: 0 for none, else a beat of picture, group and line
  -- that carries line + 1 as its watermark
  incoming_t: 0..PICTURES*GROUPS*LINES;

  -- window groups a read touches: 0 alone, 0 and 1, 1 alone
  run_t: 0..2;

  command_t: enum { READ, LOAD, STEP };

  beat_t: record
    picture: picture_t;
    group: group_t;
    line: line_t;
    watermark: mark_t;
  end;

  tag_t: record
    picture: picture_t;
    group: group_t;
    line: line_t;
  end;

  request_t: record
    command: command_t;
    run: run_t;
    y: row_t;
    picture: picture_t;
    origin: origin_t;
    first: first_t;
  end;

var
  -- top side of the refill link
  credits: credit_t;
  credit_pulse: boolean;

  -- refill fifo and write register
  fifo_count: 0..REFILL_DEPTH;
  fifo: array [0..REFILL_DEPTH-1] of beat_t;
  write_valid: boolean;
  write_slot: slot_t;
  write_row: row_t;
  write_tag: tag_t;

  -- window, counts, local watermark and clamp minima
  loaded: boolean;
  picture: picture_t;
  origin: origin_t;
  first: first_t;
  count: array [slot_t] of fill_t;
  mark: mark_t;
  minimum: array [run_t] of fill_t;

  -- read pipeline: request register, then clamped address register
  request_valid: boolean;
  request: request_t;
  address_valid: boolean;
  address_run: run_t;
  address_row: row_t;
  address_empty: boolean;
  address_picture: picture_t;
  address_origin: origin_t;
  address_first: first_t;

  -- banks: what each slot and window row holds for the current stay
  bank: array [slot_t] of array [row_t] of tag_t;

  -- checker state
  write_stale: boolean;
  write_waited: boolean;
  head_waited: boolean;

-- window arithmetic

function run_first(run: run_t): index_t;
begin
  if run = 2 then
    return 1;
  end;
  return 0;
end;

function run_last(run: run_t): index_t;
begin
  if run = 0 then
    return 0;
  end;
  return 1;
end;

function slot_of(group: group_t): slot_t;
begin
  return group % WINDOW_GROUPS;
end;

function in_window(group: group_t): boolean;
begin
  return group >= origin & group < origin + WINDOW_GROUPS;
end;

function minimum_of(run: run_t): fill_t;
var
  low: fill_t;
begin
  low := ROWS;
  for i := run_first(run) to run_last(run) do
    if count[slot_of(origin + i)] < low then
      low := count[slot_of(origin + i)];
    end;
  end;
  return low;
end;

-- refill filter on the fifo head

function of_reference(beat: beat_t): boolean;
begin
  return loaded & beat.picture = picture;
end;

function accepts(beat: beat_t): boolean;
begin
  return of_reference(beat) & in_window(beat.group) &
    count[slot_of(beat.group)] < ROWS &
    beat.line = first + count[slot_of(beat.group)];
end;

-- the bank cycle goes to a read held in the address register; the write waits

function write_lands(): boolean;
begin
  return write_valid & !address_valid;
end;

function head_leaves(): boolean;
begin
  return fifo_count > 0 & (!accepts(fifo[0]) | !write_valid | write_lands());
end;

function ready(): boolean;
begin
  return !(head_leaves() & accepts(fifo[0]));
end;

-- origin once the command in the request register has run

function step_allowed(): boolean;
begin
  if request_valid & request.command = LOAD then
    return request.origin < GROUPS - WINDOW_GROUPS;
  end;
  if !loaded then
    return true;
  end;
  if request_valid & request.command = STEP then
    return origin + 1 < GROUPS - WINDOW_GROUPS;
  end;
  return origin < GROUPS - WINDOW_GROUPS;
end;

-- clamp in the request stage

function limit_of(run: run_t): fill_t;
var
  limit: fill_t;
begin
  if !loaded then
    return 0;
  end;
  limit := minimum[run];
  if mark <= first then
    limit := 0;
  elsif mark - first < limit then
    limit := mark - first;
  end;
  return limit;
end;

-- bank cycle checks

procedure read_banks();
var
  expected: tag_t;
  group: group_t;
begin
  if address_empty then
    return;
  end;
  for i := run_first(address_run) to run_last(address_run) do
    group := address_origin + i;
    expected.picture := address_picture;
    expected.group := group;
    expected.line := address_first + address_row;
    if isundefined(bank[slot_of(group)][address_row].line) |
       bank[slot_of(group)][address_row] != expected then
      error "read returned a row other than the one it reports";
    end;
  end;
end;

-- a write that left the fifo before a load, or before a step that cleared its
-- slot, belongs to a departed window; the checker keeps its row unwritten

procedure land_write();
var
  written: boolean;
begin
  written := !isundefined(bank[write_slot][write_row].line);
  if written then
    error "write landed on a row already written in this stay";
  end;
  if write_stale then
    return;
  end;
  if !(write_tag.picture = picture & in_window(write_tag.group) &
       write_tag.line = first + write_row & slot_of(write_tag.group) = write_slot) then
    error "write landed outside its group's row";
  end;
  bank[write_slot][write_row] := write_tag;
end;

-- rf_ input: a beat only while the top holds a credit

function sendable(beat: incoming_t): boolean;
begin
  return beat = 0 | credits > 0;
end;

function decode(beat: incoming_t): beat_t;
var
  code: 0..PICTURES*GROUPS*LINES;
  decoded: beat_t;
begin
  code := beat - 1;
  decoded.line := code % LINES;
  code := code / LINES;
  decoded.group := code % GROUPS;
  decoded.picture := code / GROUPS;
  decoded.watermark := decoded.line + 1;
  return decoded;
end;

-- one clock edge

procedure clock(incoming: incoming_t; transfer: boolean; next: request_t);
var
  leaves: boolean;
  writes: boolean;
  lands: boolean;
  head: beat_t;
  limit: fill_t;
  was_loaded: boolean;
  next_minimum: array [run_t] of fill_t;
begin
  lands := write_lands();
  leaves := head_leaves();
  writes := false;
  if leaves then
    head := fifo[0];
    writes := accepts(head);
  end;
  if !ready() & !writes then
    error "ready low in a cycle in which no written beat leaves the fifo";
  end;
  was_loaded := loaded;
  if loaded then
    for run: run_t do
      next_minimum[run] := minimum_of(run);
    end;
  end;

  -- bank cycle
  if address_valid then
    read_banks();
  end;
  if write_valid then
    if lands then
      land_write();
      write_valid := false;
      undefine write_slot;
      undefine write_row;
      undefine write_tag;
      undefine write_stale;
      undefine write_waited;
    else
      if write_waited then
        error "write waited more than one cycle";
      end;
      write_waited := true;
    end;
  end;

  -- clamp: request register to address register
  address_valid := request_valid & request.command = READ;
  if address_valid then
    limit := limit_of(request.run);
    address_run := request.run;
    address_empty := limit = 0;
    if address_empty then
      address_row := 0;
      undefine address_picture;
      undefine address_origin;
      undefine address_first;
    else
      if request.y < limit then
        address_row := request.y;
      else
        address_row := limit - 1;
      end;
      address_picture := picture;
      address_origin := origin;
      address_first := first;
    end;
  else
    undefine address_run;
    undefine address_row;
    undefine address_empty;
    undefine address_picture;
    undefine address_origin;
    undefine address_first;
  end;

  -- filter: the beat leaving the fifo goes against the window of this cycle
  if leaves then
    if of_reference(head) then
      mark := head.watermark;
    end;
    if writes then
      assert !write_valid "write register loaded while full";
      write_valid := true;
      write_slot := slot_of(head.group);
      write_row := head.line - first;
      write_tag.picture := head.picture;
      write_tag.group := head.group;
      write_tag.line := head.line;
      write_waited := false;
      write_stale := false;
      count[slot_of(head.group)] := count[slot_of(head.group)] + 1;
    end;
  end;

  -- clamp minima follow a written beat one cycle late
  if was_loaded then
    minimum := next_minimum;
  end;

  -- command in the request register; it wins over the beat that left this
  -- cycle, and it sets the minima of the new window at once, because minima
  -- left from before a clear would pass a row that is not written
  if request_valid & request.command = LOAD then
    loaded := true;
    picture := request.picture;
    origin := request.origin;
    first := request.first;
    for s: slot_t do
      count[s] := 0;
      undefine bank[s];
    end;
    mark := 0;
    if write_valid then
      write_stale := true;
    end;
  elsif request_valid & request.command = STEP & loaded then
    count[slot_of(origin)] := 0;
    undefine bank[slot_of(origin)];
    if write_valid & write_slot = slot_of(origin) then
      write_stale := true;
    end;
    origin := origin + 1;
  end;
  if request_valid & request.command != READ & loaded then
    for run: run_t do
      minimum[run] := minimum_of(run);
    end;
  end;

  -- request register
  request_valid := transfer;
  if transfer then
    request := next;
  else
    undefine request;
  end;

  -- refill fifo and credits
  if credit_pulse then
    if credits = REFILL_DEPTH then
      error "credit returned with the counter full";
    end;
    credits := credits + 1;
  end;
  credit_pulse := leaves;
  if leaves then
    head_waited := false;
    for i := 0 to REFILL_DEPTH - 2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  elsif fifo_count > 0 then
    if head_waited then
      error "fifo head waited more than one cycle";
    end;
    head_waited := true;
  end;
  if incoming > 0 then
    if fifo_count = REFILL_DEPTH then
      error "beat arrived at a full fifo";
    end;
    credits := credits - 1;
    fifo[fifo_count] := decode(incoming);
    fifo_count := fifo_count + 1;
  end;
end;

-- each firing is one clock cycle with its rf_ beat (0 for none) and request

ruleset beat: incoming_t do
  rule "idle"
    sendable(beat)
  ==>
  var
    none: request_t;
  begin
    undefine none;
    clock(beat, false, none);
  end;
end;

ruleset beat: incoming_t; run: run_t; y: row_t do
  rule "read"
    sendable(beat) & ready()
  ==>
  var
    next: request_t;
  begin
    undefine next;
    next.command := READ;
    next.run := run;
    next.y := y;
    clock(beat, true, next);
  end;
end;

ruleset beat: incoming_t; p: picture_t; g: origin_t; l: first_t do
  rule "load"
    sendable(beat) & ready()
  ==>
  var
    next: request_t;
  begin
    undefine next;
    next.command := LOAD;
    next.picture := p;
    next.origin := g;
    next.first := l;
    clock(beat, true, next);
  end;
end;

ruleset beat: incoming_t do
  rule "step"
    sendable(beat) & ready() & step_allowed()
  ==>
  var
    next: request_t;
  begin
    undefine next;
    next.command := STEP;
    clock(beat, true, next);
  end;
end;

startstate
begin
  credits := REFILL_DEPTH;
  credit_pulse := false;
  fifo_count := 0;
  undefine fifo;
  write_valid := false;
  undefine write_slot;
  undefine write_row;
  undefine write_tag;
  loaded := false;
  undefine picture;
  undefine origin;
  undefine first;
  for s: slot_t do
    count[s] := 0;
  end;
  mark := 0;
  for run: run_t do
    minimum[run] := 0;
  end;
  request_valid := false;
  undefine request;
  address_valid := false;
  undefine address_run;
  undefine address_row;
  undefine address_empty;
  undefine address_picture;
  undefine address_origin;
  undefine address_first;
  undefine bank;
  undefine write_stale;
  undefine write_waited;
  head_waited := false;
end;

-- ownership

invariant "credits, credit pulse and fifo entries add up to the depth"
  credits + fifo_count + (credit_pulse ? 1 : 0) = REFILL_DEPTH;

-- counts against the banks: a counted row is written or waits in the write register

invariant "counts equal the contiguous written rows"
  forall s: slot_t do
    forall r: row_t do
      r < count[s] ->
        (!isundefined(bank[s][r].line) |
         write_valid & !write_stale & write_slot = s & write_row = r & r + 1 = count[s])
    end
    &
    forall r: row_t do
      r >= count[s] -> isundefined(bank[s][r].line)
    end
  end;

invariant "a pending write of the current window belongs to a counted row"
  write_valid & !write_stale -> write_row + 1 = count[write_slot];
