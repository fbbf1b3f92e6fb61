const
  SLICES: 2;
  DESTS: 2;
  CELLS: 2;
  VISIBLE: 2;
  REPORT: 2;
  UPDATE: 2;

  -- a lane at the slice port in cycle r is used by grants reaching the port in r + LOOP
  LOOP: 4;
  WINDOW: 5;
  DEEP: 6;
  HISTORY: 5;
  STAGES: LOOP - 1;

  -- cycles after a supply loss before the top clears the switched slice's request
  -- bits. Earlier than STAGES, a lane sent before the clamps closed lands after it.
  CLEAR_AFTER: STAGES;
  RESETS: 1;

  -- one number for the first marker and one for each core reset, so that no
  -- number is used again while its echo can arrive, as in the design
  MARKERS: RESETS + 1;
  LOSSES: 1;
  REPEATS: 1;

  -- room for every marker that one link can hold
  SEGMENTS: RESETS + REPEATS + 2;
  COUNT_MAX: 8;
  DRAIN: 12;

  -- 0 is the design; the others are seeded faults, set only by hand
  -- 1 credits counted at once after a reset
  -- 2 marker and echo without a marker number
  -- 3 ingress open while the top waits for the echo
  FAULT: 0;

  SWITCHED: 1;
  NONE: DESTS;

type
  slice_t: 0..SLICES-1;
  dest_t: 0..DESTS-1;
  dest_or_none_t: 0..DESTS;
  cell_id_t: 0..CELLS-1;
  count_t: 0..COUNT_MAX;
  marker_t: 0..MARKERS-1;

  cell_state_t: enum { ABSENT, STORED };
  cell_t: record
    state: cell_state_t;
    slice: slice_t;
    dest: dest_t;
    age: 0..VISIBLE;
  end;

  -- words of one kind commute, so a link holds counts between its markers
  link_t: record
    markers: 0..SEGMENTS-1;
    number: array[0..SEGMENTS-2] of marker_t;
    words: array[0..SEGMENTS-1] of array[dest_t] of count_t;
  end;

  request_t: record
    any: boolean;
    deep: boolean;
  end;

  lane_t: record
    dest: dest_or_none_t;
    bits: request_t;
  end;

var
  cell: array[cell_id_t] of cell_t;

  -- slice side
  powered: array[slice_t] of boolean;
  count: array[slice_t] of array[dest_t] of count_t;
  reports: array[slice_t] of array[0..REPORT-1] of dest_or_none_t;

  -- lanes between the slice port and the request bits
  lanes: array[slice_t] of array[0..STAGES-1] of array[0..1] of lane_t;

  -- top
  seen: array[slice_t] of array[dest_t] of request_t;
  clear_in: 0..CLEAR_AFTER;
  granted: array[slice_t] of array[0..HISTORY-1] of dest_or_none_t;
  credits: array[dest_t] of count_t;
  cancel: array[dest_t] of count_t;
  waiting: boolean;

  -- scheduler and links
  sch_tx: link_t;
  sch_rx: link_t;
  demand: array[dest_t] of count_t;

  draining: boolean;
  drain_cycles: 0..DRAIN;
  resets_left: 0..RESETS;
  losses_left: 0..LOSSES;
  repeats_left: 0..REPEATS;

procedure push_word(var link: link_t; d: dest_t);
begin
  assert link.words[link.markers][d] < COUNT_MAX "counter model too short";
  link.words[link.markers][d] := link.words[link.markers][d] + 1;
end;

procedure push_marker(var link: link_t; number: marker_t);
begin
  assert link.markers < SEGMENTS-1 "link model too short";
  link.number[link.markers] := number;
  link.markers := link.markers + 1;
end;

procedure pop_marker(var link: link_t);
begin
  for k: 0..SEGMENTS-2 do
    link.words[k] := link.words[k + 1];
    if k + 1 < link.markers then
      link.number[k] := link.number[k + 1];
    end;
  end;
  link.markers := link.markers - 1;
  undefine link.number[link.markers];
  for d: dest_t do link.words[SEGMENTS-1][d] := 0; end;
end;

procedure age_markers(var link: link_t);
begin
  for k: 0..SEGMENTS-2 do
    if k < link.markers then
      link.number[k] := (link.number[k] + 1) % MARKERS;
    end;
  end;
end;

function outstanding(link: link_t; number: marker_t): boolean;
begin
  for k: 0..SEGMENTS-2 do
    if k < link.markers then
      if link.number[k] = number then return true; end;
    end;
  end;
  return false;
end;

procedure clear_link(var link: link_t);
begin
  undefine link;
  link.markers := 0;
  for k: 0..SEGMENTS-1 do
    for d: dest_t do link.words[k][d] := 0; end;
  end;
end;

procedure add(var value: count_t; amount: 0..COUNT_MAX);
begin
  assert value + amount <= COUNT_MAX "counter model too short";
  value := value + amount;
end;

function free_cells(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_id_t do
    if cell[c].state = ABSENT then n := n + 1; end;
  end;
  return n;
end;

function stored(s: slice_t; d: dest_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_id_t do
    if cell[c].state = STORED & cell[c].slice = s & cell[c].dest = d then n := n + 1; end;
  end;
  return n;
end;

function recent(s: slice_t; d: dest_t): boolean;
begin
  return exists i: 0..WINDOW-1 do granted[s][i] = d end;
end;

function may_grant(s: slice_t; d: dest_or_none_t): boolean;
begin
  if d = NONE then return true; end;
  return powered[s] & credits[d] > 0 & seen[s][d].any & (seen[s][d].deep | !recent(s, d));
end;

procedure clear_cell(c: cell_id_t);
begin
  undefine cell[c];
  cell[c].state := ABSENT;
end;

procedure clear_lane(var lane: lane_t);
begin
  undefine lane;
  lane.dest := NONE;
end;

procedure clear_requests(s: slice_t);
begin
  for d: dest_t do
    seen[s][d].any := false;
    seen[s][d].deep := false;
  end;
end;

procedure clear_slice(s: slice_t);
begin
  for c: cell_id_t do
    if cell[c].state = STORED & cell[c].slice = s then clear_cell(c); end;
  end;
  for d: dest_t do count[s][d] := 0; end;
  for i: 0..REPORT-1 do reports[s][i] := NONE; end;
  for i: 0..HISTORY-1 do granted[s][i] := NONE; end;
end;

procedure clear_lanes(s: slice_t);
begin
  for k: 0..STAGES-1 do
    for j: 0..1 do clear_lane(lanes[s][k][j]); end;
  end;
end;

procedure grant(s: slice_t; d: dest_t);
var chosen: 0..CELLS;
begin
  chosen := CELLS;
  for c: cell_id_t do
    if chosen = CELLS & cell[c].state = STORED & cell[c].slice = s & cell[c].dest = d
       & cell[c].age = VISIBLE then
      chosen := c;
    end;
  end;
  assert chosen != CELLS "grant finds no cell";
  clear_cell(chosen);
  assert credits[d] > 0 "grant without credit";
  credits[d] := credits[d] - 1;
end;

function greedy(s: slice_t; taken: dest_or_none_t): dest_or_none_t;
begin
  for d: dest_t do
    if d != taken & may_grant(s, d) then return d; end;
  end;
  return NONE;
end;

-- every marker, resent ones too, clears the demand and is echoed behind the credits
procedure scheduler_marker();
var number: marker_t;
begin
  number := sch_tx.number[0];
  pop_marker(sch_tx);
  for d: dest_t do demand[d] := 0; end;
  push_marker(sch_rx, number);
end;

-- credits are discarded while the top waits for the echo
procedure top_credit(d: dest_t);
begin
  sch_rx.words[0][d] := sch_rx.words[0][d] - 1;
  if !waiting | FAULT = 1 then
    if cancel[d] > 0 then
      cancel[d] := cancel[d] - 1;
    else
      add(credits[d], 1);
    end;
  end;
end;

procedure top_echo();
var number: marker_t;
begin
  number := sch_rx.number[0];
  pop_marker(sch_rx);
  if waiting & (FAULT = 2 | number = 0) then
    waiting := false;
  end;
end;

-- every word delivered and every credit sent, used while draining
procedure flush();
begin
  while sch_tx.markers > 0 | exists d: dest_t do sch_tx.words[0][d] > 0 end do
    for d: dest_t do
      add(demand[d], sch_tx.words[0][d]);
      sch_tx.words[0][d] := 0;
    end;
    if sch_tx.markers > 0 then scheduler_marker(); end;
  end;
  for d: dest_t do
    for i: 1..COUNT_MAX do
      if demand[d] > 0 then
        demand[d] := demand[d] - 1;
        push_word(sch_rx, d);
      end;
    end;
  end;
  while sch_rx.markers > 0 | exists d: dest_t do sch_rx.words[0][d] > 0 end do
    for d: dest_t do
      while sch_rx.words[0][d] > 0 do top_credit(d); end;
    end;
    if sch_rx.markers > 0 then top_echo(); end;
  end;
end;

startstate
begin
  for c: cell_id_t do clear_cell(c); end;
  for s: slice_t do
    powered[s] := true;
    clear_slice(s);
    clear_requests(s);
    clear_lanes(s);
  end;
  undefine clear_in;
  for d: dest_t do
    credits[d] := 0;
    cancel[d] := 0;
    demand[d] := 0;
  end;

  -- state just after a core reset, marker on the link
  clear_link(sch_tx);
  clear_link(sch_rx);
  waiting := true;
  push_marker(sch_tx, 0);

  draining := false;
  undefine drain_cycles;
  resets_left := RESETS;
  losses_left := LOSSES;
  repeats_left := REPEATS;
end;

-- one core clock cycle at the slice ports
ruleset arrive0: dest_or_none_t; arrive1: dest_or_none_t;
        grant0: dest_or_none_t; grant1: dest_or_none_t do
rule "cycle"
  (arrive0 = NONE | powered[0] & (!waiting | FAULT = 3))
  & (arrive1 = NONE | powered[1] & (!waiting | FAULT = 3))
  & (arrive0 = NONE ? 0 : 1) + (arrive1 = NONE ? 0 : 1) <= free_cells()
  & (grant0 = NONE | grant0 != grant1)
  & may_grant(0, grant0) & may_grant(1, grant1)
  & (!draining | arrive0 = NONE & arrive1 = NONE & grant0 = greedy(0, NONE) & grant1 = greedy(1, grant0)
     & exists c: cell_id_t do cell[c].state = STORED end)
==>
var
  arrive: array[slice_t] of dest_or_none_t;
  given: array[slice_t] of dest_or_none_t;
  d: dest_or_none_t;
  slot: 0..CELLS;
  sent: array[0..1] of lane_t;
  lane: lane_t;
begin
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  given[0] := grant0;
  given[1] := grant1;

  -- grants sampled at the slice port
  for s: slice_t do
    if given[s] != NONE then grant(s, given[s]); end;
  end;

  -- request bits of the switched slice cleared after the supply loss. A lane landing in
  -- the same cycle wins, as in the request table.
  if !isundefined(clear_in) then
    if clear_in = 0 then
      clear_requests(SWITCHED);
      undefine clear_in;
    else
      clear_in := clear_in - 1;
    end;
  end;

  -- lanes at the slice port, lane 1 for the grant two cycles back, lane 0 for the reported cell
  for s: slice_t do
    d := granted[s][UPDATE-1];
    if d != NONE then
      assert count[s][d] > 0 "request count below zero";
      count[s][d] := count[s][d] - 1;
    end;
    sent[1].dest := d;
    d := reports[s][REPORT-1];
    if d != NONE then add(count[s][d], 1); end;
    sent[0].dest := d;
    for j: 0..1 do
      if sent[j].dest = NONE then
        clear_lane(sent[j]);
      else
        sent[j].bits.any := count[s][sent[j].dest] != 0;
        sent[j].bits.deep := count[s][sent[j].dest] >= DEEP;
      end;
    end;

    -- the oldest lane lands in the request bits, for grants from the next cycle on
    for j: 0..1 do
      lane := lanes[s][STAGES-1][j];
      if lane.dest != NONE then seen[s][lane.dest] := lane.bits; end;
    end;
    for k := STAGES-1 to 1 by -1 do lanes[s][k] := lanes[s][k-1]; end;
    lanes[s][0] := sent;
  end;

  -- ingress transfers, reported to the scheduler by the top
  for s: slice_t do
    if arrive[s] != NONE then
      slot := CELLS;
      for c: cell_id_t do
        if slot = CELLS & cell[c].state = ABSENT then slot := c; end;
      end;
      cell[slot].state := STORED;
      cell[slot].slice := s;
      cell[slot].dest := arrive[s];
      cell[slot].age := 0;
      push_word(sch_tx, arrive[s]);
    end;
  end;

  -- age and shift
  for c: cell_id_t do
    if cell[c].state = STORED & cell[c].age < VISIBLE then
      cell[c].age := cell[c].age + 1;
    end;
  end;
  for s: slice_t do
    for i := HISTORY-1 to 1 by -1 do granted[s][i] := granted[s][i-1]; end;
    granted[s][0] := given[s];
    for i := REPORT-1 to 1 by -1 do reports[s][i] := reports[s][i-1]; end;
    reports[s][0] := arrive[s];
  end;

  if draining then
    assert drain_cycles < DRAIN "cell never granted";
    drain_cycles := drain_cycles + 1;
    flush();
  end;
end;
end;

-- scheduler side of the links
ruleset d: dest_t do
rule "scheduler receives arrival"
  !draining & sch_tx.words[0][d] > 0
==>
begin
  sch_tx.words[0][d] := sch_tx.words[0][d] - 1;
  add(demand[d], 1);
end;
end;

rule "scheduler receives marker"
  !draining & sch_tx.markers > 0 & forall d: dest_t do sch_tx.words[0][d] = 0 end
==>
begin
  scheduler_marker();
end;

ruleset d: dest_t do
rule "scheduler sends credit"
  !draining & demand[d] > 0
==>
begin
  demand[d] := demand[d] - 1;
  push_word(sch_rx, d);
end;
end;

-- top side of the links
ruleset d: dest_t do
rule "top receives credit"
  !draining & sch_rx.words[0][d] > 0
==>
begin
  top_credit(d);
end;
end;

rule "top receives echo"
  !draining & sch_rx.markers > 0 & forall d: dest_t do sch_rx.words[0][d] = 0 end
==>
begin
  top_echo();
end;

rule "core reset"
  !draining & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s: slice_t do
    clear_slice(s);
    clear_requests(s);
    clear_lanes(s);
  end;
  undefine clear_in;
  for d: dest_t do
    credits[d] := 0;
    cancel[d] := 0;
  end;

  -- marker numbers are kept as their distance from the current one
  age_markers(sch_tx);
  age_markers(sch_rx);
  assert !outstanding(sch_tx, 0) & !outstanding(sch_rx, 0) "marker number used twice";
  waiting := true;
  push_marker(sch_tx, 0);
end;

rule "marker repeated"
  !draining & waiting & repeats_left > 0
==>
begin
  repeats_left := repeats_left - 1;
  push_marker(sch_tx, 0);
end;

-- the switched slice loses its cells, and its ungranted cells are cancelled. Its outputs
-- are clamped from the next cycle, so the lanes already sent still reach the top.
rule "switched supply lost"
  !draining & powered[SWITCHED] & losses_left > 0
==>
var lost, taken: count_t;
begin
  losses_left := losses_left - 1;
  for d: dest_t do
    lost := stored(SWITCHED, d);
    taken := credits[d] < lost ? credits[d] : lost;
    credits[d] := credits[d] - taken;
    add(cancel[d], lost - taken);
  end;
  clear_slice(SWITCHED);
  powered[SWITCHED] := false;
  clear_in := CLEAR_AFTER;
end;

-- from here on no arrivals, resets or losses, links flushed every cycle, grants greedy
rule "drain"
  !draining & exists c: cell_id_t do cell[c].state = STORED end
==>
begin
  draining := true;
  drain_cycles := 0;
  flush();
end;

-- power-up takes far longer than the lanes, so the clear is always done by then
rule "switched supply restored"
  !draining & !powered[SWITCHED] & isundefined(clear_in)
  & forall k: 0..STAGES-1 do forall j: 0..1 do lanes[SWITCHED][k][j].dest = NONE end end
==>
begin
  powered[SWITCHED] := true;
end;

function stored_all(d: dest_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slice_t do n := n + stored(s, d); end;
  return n;
end;

function on_link(link: link_t; d: dest_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: 0..SEGMENTS-1 do n := n + link.words[k][d]; end;
  return n;
end;

invariant "credits held never exceed cells stored"
  forall d: dest_t do credits[d] <= stored_all(d) end;

invariant "no cancellation due while the top waits"
  !waiting | forall d: dest_t do cancel[d] = 0 end;

invariant "credits match the scheduler's demand after the echo"
  waiting | forall d: dest_t do
    credits[d] + on_link(sch_rx, d) + demand[d] + on_link(sch_tx, d)
      = stored_all(d) + cancel[d]
  end;

