-- link s carries picture s, so a beat's picture also names its link

const
  LINKS: 2;
  OUTPUTS: 2;
  REFILL_DEPTH: 2;
  LINES: 2;
  GROUPS: 2;
  MAP_CHANGES: 1;
  LOADS: 1;

type
  link_t: scalarset(LINKS);
  output_t: scalarset(OUTPUTS);
  line_t: 0..LINES-1;
  group_t: 0..GROUPS-1;
  mark_t: 0..LINES;
  credit_t: 0..REFILL_DEPTH;

  beat_t: record
    picture: link_t;
    line: line_t;
    group: group_t;
    last: boolean;
    watermark: mark_t;
  end;

  mask_t: array [output_t] of boolean;

  held_t: record
    valid: boolean;
    beat: beat_t;
    mask: mask_t;
  end;

  fifo_t: record
    count: 0..REFILL_DEPTH;
    entry: array [0..REFILL_DEPTH-1] of beat_t;
  end;

  -- a link owes an output one beat at most; room for a second lets a fault show
  owed_t: record
    count: 0..2;
    entry: array [0..1] of beat_t;
  end;

  map_t: record
    enabled: boolean;
    picture: link_t;
  end;

var
  -- source
  live_line: array [link_t] of mark_t;
  live_group: array [link_t] of group_t;
  refilling: array [link_t] of array [group_t] of boolean;
  refill_line: array [link_t] of array [group_t] of mark_t;

  -- top
  table: array [link_t] of mark_t;
  map: array [output_t] of map_t;
  input: array [link_t] of held_t;
  credits: array [output_t] of credit_t;
  priority: array [output_t] of link_t;

  -- partition
  fifo: array [output_t] of fifo_t;
  returning: array [output_t] of credit_t;
  loaded: array [output_t] of boolean;
  reference: array [output_t] of link_t;
  mark: array [output_t] of mark_t;
  count: array [output_t] of array [group_t] of mark_t;

  -- checker state
  owed: array [link_t] of array [output_t] of owed_t;
  settled: array [output_t] of boolean;
  map_changes: 0..MAP_CHANGES;
  loads: 0..LOADS;

-- queue helpers

procedure fifo_push(var queue: fifo_t; beat: beat_t);
begin
  queue.entry[queue.count] := beat;
  queue.count := queue.count + 1;
end;

procedure fifo_pop(var queue: fifo_t);
begin
  for i: 0..REFILL_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure owed_push(var queue: owed_t; beat: beat_t);
begin
  queue.entry[queue.count] := beat;
  queue.count := queue.count + 1;
end;

procedure owed_pop(var queue: owed_t);
begin
  if queue.count = 2 then
    queue.entry[0] := queue.entry[1];
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

-- link input stage

function mask_of(picture: link_t): mask_t;
var
  mask: mask_t;
begin
  for k: output_t do
    mask[k] := map[k].enabled & map[k].picture = picture;
  end;
  return mask;
end;

function mask_empty(mask: mask_t): boolean;
begin
  return forall k: output_t do !mask[k] end;
end;

procedure accept(s: link_t; beat: beat_t);
var
  mask: mask_t;
begin
  mask := mask_of(beat.picture);
  if mask_empty(mask) then
    return;
  end;
  input[s].valid := true;
  input[s].beat := beat;
  input[s].mask := mask;
  for k: output_t do
    if mask[k] then
      owed_push(owed[s][k], beat);
    end;
  end;
end;

-- source

function next_live(s: link_t; g: group_t): mark_t;
begin
  if live_line[s] < LINES & g < live_group[s] then
    return live_line[s] + 1;
  end;
  return live_line[s];
end;

procedure start_refill(s: link_t);
begin
  for g: group_t do
    refilling[s][g] := true;
    refill_line[s][g] := 0;
  end;
end;

function source_done(): boolean;
begin
  return forall s: link_t do
    live_line[s] = LINES & forall g: group_t do !refilling[s][g] end
  end;
end;

-- crossbar

function head_wants(s: link_t; k: output_t): boolean;
begin
  return input[s].valid & input[s].mask[k];
end;

-- round robin between two links: the one granted last yields

function other(s: link_t): link_t;
var
  result: link_t;
begin
  for t: link_t do
    if t != s then
      result := t;
    end;
  end;
  return result;
end;

-- partition

procedure filter(k: output_t; beat: beat_t);
var
  before: mark_t;
  next: mark_t;
begin
  if !loaded[k] | beat.picture != reference[k] then
    return;
  end;

  -- an undefined watermark means no beat of the picture since the load
  if !isundefined(mark[k]) then
    if beat.watermark < mark[k] then
      error "local watermark decreased";
    end;
    before := mark[k];
  end;
  mark[k] := beat.watermark;

  next := count[k][beat.group];
  if beat.line = next then
    count[k][beat.group] := next + 1;
  elsif beat.line > next & !isundefined(before) & next >= before & settled[k] then
    error "skip counted as an error while the source kept the contract";
  end;
end;

function idle(): boolean;
begin
  return source_done() & forall s: link_t do !input[s].valid end &
    forall k: output_t do
      fifo[k].count = 0 & returning[k] = 0
    end;
end;

-- live stream: one beat per group, row_last on the last group of a line

ruleset s: link_t do
  rule "live beat"
    live_line[s] < LINES & !input[s].valid
  ==>
  var
    beat: beat_t;
  begin
    beat.picture := s;
    beat.line := live_line[s];
    beat.group := live_group[s];
    beat.last := live_group[s] = GROUPS - 1;
    if beat.last then
      table[s] := live_line[s] + 1;
    end;
    beat.watermark := table[s];
    accept(s, beat);

    if beat.last then
      live_line[s] := live_line[s] + 1;
      live_group[s] := 0;
    else
      live_group[s] := live_group[s] + 1;
    end;
  end;
end;

-- refill after a load: each group from the first line, in line order, until
-- it has caught up with the line that the live stream sends next for it

ruleset s: link_t; g: group_t do
  rule "refill beat"
    refilling[s][g] & refill_line[s][g] < table[s] &
    refill_line[s][g] < next_live(s, g) & !input[s].valid
  ==>
  var
    beat: beat_t;
  begin
    beat.picture := s;
    beat.line := refill_line[s][g];
    beat.group := g;
    beat.last := false;
    beat.watermark := table[s];
    accept(s, beat);
    refill_line[s][g] := refill_line[s][g] + 1;
  end;

  rule "refill done"
    refilling[s][g] & refill_line[s][g] >= next_live(s, g)
  ==>
  begin
    refilling[s][g] := false;
    undefine refill_line[s][g];
  end;
end;

-- output k grants round robin among links whose head beat still targets it

ruleset k: output_t do
  rule "grant"
    credits[k] > 0 & exists s: link_t do head_wants(s, k) end
  ==>
  var
    s: link_t;
    beat: beat_t;
  begin
    s := priority[k];
    if !head_wants(s, k) then
      s := other(s);
    end;
    priority[k] := other(s);
    credits[k] := credits[k] - 1;

    beat := input[s].beat;
    input[s].mask[k] := false;
    if mask_empty(input[s].mask) then
      input[s].valid := false;
      undefine input[s].beat;
      undefine input[s].mask;
    end;

    if fifo[k].count = REFILL_DEPTH then
      error "beat arrived with no credit held for it";
    end;
    fifo_push(fifo[k], beat);

    if owed[beat.picture][k].count = 0 then
      error "beat delivered that the partition was not owed";
    end;
    if owed[beat.picture][k].entry[0] != beat then
      error "beat delivered out of acceptance order";
    end;
    owed_pop(owed[beat.picture][k]);
  end;

  rule "dequeue"
    fifo[k].count > 0
  ==>
  var
    beat: beat_t;
  begin
    beat := fifo[k].entry[0];
    fifo_pop(fifo[k]);
    if returning[k] = REFILL_DEPTH then
      error "credit returned beyond the fifo depth";
    end;
    returning[k] := returning[k] + 1;
    filter(k, beat);
  end;

  rule "credit returns"
    returning[k] > 0
  ==>
  begin
    returning[k] := returning[k] - 1;
    if credits[k] = REFILL_DEPTH then
      error "credit returned with the counter full";
    end;
    credits[k] := credits[k] + 1;
  end;
end;

-- host: a map change and a load per run

ruleset k: output_t; enabled: boolean; p: link_t do
  rule "map change"
    map_changes > 0 & (map[k].enabled != enabled | enabled & map[k].picture != p)
  ==>
  begin
    map[k].enabled := enabled;
    if enabled then
      map[k].picture := p;
    else
      undefine map[k].picture;
    end;
    settled[k] := false;
    map_changes := map_changes - 1;
  end;
end;

ruleset k: output_t; p: link_t do
  rule "load"
    loads > 0
  ==>
  begin
    loaded[k] := true;
    reference[k] := p;
    undefine mark[k];
    for g: group_t do
      count[k][g] := 0;
    end;
    settled[k] := map[k].enabled & map[k].picture = p;
    start_refill(p);
    loads := loads - 1;
  end;
end;

rule "finished"
  idle()
==>
begin
end;

-- start with any map, each enabled partition loaded with its picture

ruleset enabled0: boolean; picture0: link_t; enabled1: boolean; picture1: link_t do
  startstate
  var
    first: boolean;
  begin
    for s: link_t do
      live_line[s] := 0;
      live_group[s] := 0;
      table[s] := 0;
      input[s].valid := false;
      undefine input[s].beat;
      undefine input[s].mask;
      for g: group_t do
        refilling[s][g] := false;
        undefine refill_line[s][g];
      end;
      for k: output_t do
        owed[s][k].count := 0;
        undefine owed[s][k].entry;
      end;
    end;

    first := true;
    for k: output_t do
      if first then
        map[k].enabled := enabled0;
        map[k].picture := picture0;
      else
        map[k].enabled := enabled1;
        map[k].picture := picture1;
      end;
      first := false;
      if !map[k].enabled then
        undefine map[k].picture;
      end;
      credits[k] := REFILL_DEPTH;
      priority[k] := picture0;
      fifo[k].count := 0;
      undefine fifo[k].entry;
      returning[k] := 0;
      loaded[k] := map[k].enabled;
      settled[k] := map[k].enabled;
      if loaded[k] then
        reference[k] := map[k].picture;
        undefine mark[k];
        for g: group_t do
          count[k][g] := 0;
        end;
      else
        undefine reference[k];
        undefine mark[k];
        undefine count[k];
      end;
    end;

    map_changes := MAP_CHANGES;
    loads := LOADS;
  end;
end;

-- ownership

invariant "credits held, fifo entries and credits on their way back add up to the depth"
  forall k: output_t do
    credits[k] + fifo[k].count + returning[k] = REFILL_DEPTH
  end;

-- watermark

invariant "local watermark within the completed lines"
  forall k: output_t do
    loaded[k] & !isundefined(mark[k]) -> mark[k] <= table[reference[k]]
  end;

-- every accepted beat retired, and a settled window filled

invariant "nothing owed once idle"
  idle() -> forall s: link_t do forall k: output_t do owed[s][k].count = 0 end end;

invariant "settled window filled up to its watermark once idle"
  idle() -> forall k: output_t do
    settled[k] ->
      !isundefined(mark[k]) & mark[k] = table[reference[k]] &
      forall g: group_t do count[k][g] = mark[k] end
  end;
