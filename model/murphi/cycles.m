-- The tracker pipeline of hn_wdb, one rule firing per clk cycle. The
-- requesters and the memory side choose the inputs of each cycle. Writes
-- are known by line and seq as in the message model.

const
  ENTRIES: 3;
  LINES: 2;
  CREDITS: 2;
  RSP_DEPTH: 4;
  HOLD_DEPTH: 3;
  OUTSTANDING: 6;

  -- 1 lets a request stay valid on a port that is not ready, 0 offers a
  -- request only to a ready port
  WAITING: 0;

  -- 0 for the design; any other value plants one known fault
  FAULT: 0;

type
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  line_t: 0..LINES-1;
  port_t: 0..1;
  beat_t: 0..1;
  seq_t: 0..OUTSTANDING-1;
  outstanding_t: 0..OUTSTANDING;
  rsp_index_t: 0..RSP_DEPTH-1;
  rsp_count_t: 0..RSP_DEPTH;
  hold_index_t: 0..HOLD_DEPTH-1;
  hold_count_t: 0..HOLD_DEPTH;
  credit_t: 0..CREDITS;
  stage_t: 1..3;
  wait_t: 0..2;

  -- inputs of one cycle: a request is none or a full write to a line, and
  -- a beat is none or one that the requesters still owe. A request valid
  -- on a port that is not ready is not taken.
  req_choice_t: 0..LINES;
  beat_choice_t: 0..2*ENTRIES;

  data_t: record
    line: line_t;
    seq: seq_t;
  end;

  held_r: record
    valid: boolean;
    line: line_t;
    seq: seq_t;
    todo: array [beat_t] of boolean;
  end;

  rsp_r: record
    dbid: entry_t;
    line: line_t;
    seq: seq_t;
    todo: array [beat_t] of boolean;
  end;

  rsp_queue_r: record
    count: rsp_count_t;
    item: array [rsp_index_t] of rsp_r;
  end;

  req_capture_r: record
    valid: boolean;
    line: line_t;
  end;

  dat_capture_r: record
    valid: boolean;
    dbid: entry_t;
    beat: beat_t;
    data: data_t;
  end;

  hold_r: record
    dbid: entry_t;
    data: data_t;
  end;

  group_r: record
    count: hold_count_t;
    item: array [hold_index_t] of hold_r;
    write_valid: boolean;
    write: hold_r;
  end;

  entry_state_t: enum { FREE, LIVE, PICKED };
  entry_r: record
    state: entry_state_t;
    line: line_t;
    seq: seq_t;
    taken: array [beat_t] of boolean;
    written: array [beat_t] of boolean;
    data: array [beat_t] of data_t;
    dep: array [entry_t] of boolean;
  end;

  stage_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    seq: seq_t;
    data: array [beat_t] of data_t;
  end;

var
  -- buffer
  req_ready: array [port_t] of boolean;
  favour: port_t;
  dat_ready: boolean;
  req_capture: array [port_t] of req_capture_r;
  dat_capture: array [port_t] of dat_capture_r;
  group: array [beat_t] of group_r;
  entry: array [entry_t] of entry_r;
  pointer: entry_t;
  credit: credit_t;
  lcrdv_seen: boolean;
  stage: array [stage_t] of stage_r;
  rsp: array [port_t] of rsp_queue_r;

  -- requesters and memory side
  held: array [entry_t] of held_r;
  closed: boolean;

  -- cycles with an entry offered in which a valid request was not taken,
  -- counted while it stays valid
  waited: array [port_t] of wait_t;

  -- writes to each line accepted and not yet in memory
  outstanding: array [line_t] of outstanding_t;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].seq;
  undefine entry[e].data;
  for b: beat_t do
    entry[e].taken[b] := false;
    entry[e].written[b] := false;
  end;
  for j: entry_t do entry[e].dep[j] := false; end;
end;

procedure clear_held(e: entry_t);
begin
  held[e].valid := false;
  undefine held[e].line;
  undefine held[e].seq;
  held[e].todo[0] := false;
  held[e].todo[1] := false;
end;

procedure clear_stage(s: stage_t);
begin
  stage[s].valid := false;
  undefine stage[s].entry;
  undefine stage[s].line;
  undefine stage[s].seq;
  undefine stage[s].data;
end;

function beat_entry(c: beat_choice_t): entry_t;
begin
  return (c - 1) / 2;
end;

function beat_half(c: beat_choice_t): beat_t;
begin
  return (c - 1) % 2;
end;

function ready_to_pick(e: entry_t): boolean;
begin
  return entry[e].state = LIVE & entry[e].written[0] & entry[e].written[1]
       & (forall j: entry_t do !entry[e].dep[j] end)
       & credit >= 1;
end;

-- a copy of a delivered write left anywhere is a second delivery waiting
procedure move_seq(var seq: seq_t);
begin
  assert seq != 0 "exactly once: a delivered write is still held";
  seq := seq - 1;
end;

procedure move_data(var data: data_t; l: line_t);
begin
  if !isundefined(data.line) then
    if data.line = l then move_seq(data.seq); end;
  end;
end;

procedure delivered(l: line_t);
begin
  for e: entry_t do
    if held[e].valid then
      if held[e].line = l then move_seq(held[e].seq); end;
    end;
    if entry[e].state != FREE then
      if entry[e].line = l then move_seq(entry[e].seq); end;
      for b: beat_t do move_data(entry[e].data[b], l); end;
    end;
  end;
  for p: port_t do
    for i: rsp_index_t do
      if i < rsp[p].count then
        if rsp[p].item[i].line = l then move_seq(rsp[p].item[i].seq); end;
      end;
    end;
    if dat_capture[p].valid then move_data(dat_capture[p].data, l); end;
  end;
  for g: beat_t do
    for i: hold_index_t do
      if i < group[g].count then move_data(group[g].item[i].data, l); end;
    end;
    if group[g].write_valid then move_data(group[g].write.data, l); end;
  end;
  for s: stage_t do
    if stage[s].valid & s > 1 then
      if stage[s].line = l then move_seq(stage[s].seq); end;
      for b: beat_t do move_data(stage[s].data[b], l); end;
    end;
  end;
  outstanding[l] := outstanding[l] - 1;
end;

function spare(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for j: entry_t do
    if entry[j].state = FREE then count := count + 1; end;
  end;
  for p: port_t do
    if req_capture[p].valid then count := count - 1; end;
  end;
  return count;
end;

function room(p: port_t): boolean;
begin
  if req_capture[p].valid then
    return rsp[p].count + 2 <= RSP_DEPTH;
  else
    return rsp[p].count + 1 <= RSP_DEPTH;
  end;
end;

function owed_beats(): 0..2*ENTRIES;
var count: 0..2*ENTRIES;
begin
  count := 0;
  for e: entry_t do
    for b: beat_t do
      if held[e].todo[b] then count := count + 1; end;
    end;
  end;
  return count;
end;

startstate
begin
  favour := 0;
  for p: port_t do
    req_ready[p] := true;
    waited[p] := 0;
    req_capture[p].valid := false;
    undefine req_capture[p].line;
    dat_capture[p].valid := false;
    undefine dat_capture[p].dbid;
    undefine dat_capture[p].beat;
    undefine dat_capture[p].data;
    rsp[p].count := 0;
    undefine rsp[p].item;
  end;
  dat_ready := true;
  for g: beat_t do
    group[g].count := 0;
    undefine group[g].item;
    group[g].write_valid := false;
    undefine group[g].write;
  end;
  for e: entry_t do
    clear_entry(e);
    clear_held(e);
  end;
  pointer := 0;
  lcrdv_seen := false;
  for s: stage_t do clear_stage(s); end;
  credit := CREDITS;
  closed := false;
  for l: line_t do outstanding[l] := 0; end;
end;

-- The memory side returns each credit with lcrdv in the cycle in which the
-- flit is valid, the earliest it can. Deadlock is checked as follows: the
-- requesters may stop sending requests at any time, and from then on send a
-- beat whenever they can. A state that then only repeats itself is a
-- deadlock, unless every write has left, where the requesters start again.

rule "requesters stop sending requests"
  !closed
==>
begin
  closed := true;
end;

rule "every write has left; requesters start again"
  closed
  & (forall e: entry_t do entry[e].state = FREE & !held[e].valid end)
  & !stage[1].valid & !stage[2].valid & !stage[3].valid
  & rsp[0].count = 0 & rsp[1].count = 0
  & !req_capture[0].valid & !req_capture[1].valid
==>
begin
  closed := false;
end;

-- The guard is written out rather than called, and the beat terms come
-- first, because it is evaluated for every choice in every state and most
-- choices fail on a beat that is not owed.

ruleset r0: req_choice_t; r1: req_choice_t; d0: beat_choice_t; d1: beat_choice_t do
rule "clock edge"
  (d0 = 0 | d1 != d0)
  & (d0 = 0 & d1 = 0 | dat_ready)
  & (d0 = 0 | held[beat_entry(d0)].todo[beat_half(d0)])
  & (d1 = 0 | held[beat_entry(d1)].todo[beat_half(d1)])
  & (r0 = 0 & r1 = 0 | !closed)
  -- the line of a request that is not taken does not matter
  & (r0 = 0 | req_ready[0] | WAITING = 1 & r0 = 1)
  & (r1 = 0 | req_ready[1] | WAITING = 1 & r1 = 1)
  -- once closed, requesters send a beat in every cycle that they can
  & !(closed & d0 = 0 & d1 = 0 & dat_ready & owed_beats() > 0)
==>
var
  choice: array [port_t] of req_choice_t;
  taken: array [port_t] of boolean;
  offered: array [port_t] of boolean;
  spare_count: entry_count_t;
  beat_in: array [port_t] of beat_choice_t;
  new_req: array [port_t] of req_capture_r;
  new_dat: array [port_t] of dat_capture_r;
  found, picked: boolean;
  low, high, pick, e, index: entry_t;
  given: array [port_t] of entry_t;
  allocate: array [port_t] of boolean;
  row: array [port_t] of array [entry_t] of boolean;
  b: beat_t;
  arrivals: array [beat_t] of array [port_t] of hold_r;
  arrival_count: array [beat_t] of 0..2;
  total: 0..HOLD_DEPTH+2;
  flit: stage_r;
  head: rsp_r;
  lcrdv: boolean;
begin
  lcrdv := false;
  choice[0] := r0;
  choice[1] := r1;
  beat_in[0] := d0;
  beat_in[1] := d1;
  spare_count := spare();
  for p: port_t do
    taken[p] := choice[p] != 0 & req_ready[p];
    offered[p] := room(p) & spare_count >= 1;
  end;

  -- turns at the last spare entry
  cover "port 0 takes the last spare entry" spare_count = 1 & taken[0];
  cover "port 1 takes the last spare entry" spare_count = 1 & taken[1];
  for p: port_t do
    if choice[p] = 0 | taken[p] then
      waited[p] := 0;
    elsif offered[p] & waited[p] < 2 then
      waited[p] := waited[p] + 1;
    end;
  end;
  if taken[favour] | (choice[favour] = 0 & choice[1 - favour] != 0) then
    favour := 1 - favour;
  end;

  -- memory takes the flits valid in P3
  if stage[3].valid then
    flit := stage[3];
    for h: beat_t do
      assert flit.data[h].line = flit.line & flit.data[h].seq = flit.seq "data of another write";
    end;
    assert flit.seq = 0 "line order: a younger write reached memory first";
    lcrdv := true;
    clear_stage(3);
    delivered(flit.line);
  end;

  -- transfers at this edge
  for p: port_t do
    new_req[p].valid := taken[p];
    if taken[p] then
      new_req[p].line := (choice[p] - 1) % LINES;
    else
      undefine new_req[p].line;
    end;
    new_dat[p].valid := beat_in[p] != 0;
    if beat_in[p] != 0 then
      e := beat_entry(beat_in[p]);
      b := beat_half(beat_in[p]);
      new_dat[p].dbid := e;
      new_dat[p].beat := b;
      new_dat[p].data.line := held[e].line;
      new_dat[p].data.seq := held[e].seq;
    else
      undefine new_dat[p].dbid;
      undefine new_dat[p].beat;
      undefine new_dat[p].data;
    end;
  end;
  for p: port_t do
    if beat_in[p] != 0 then
      e := beat_entry(beat_in[p]);
      held[e].todo[beat_half(beat_in[p])] := false;
      if !held[e].todo[0] & !held[e].todo[1] then clear_held(e); end;
    end;
  end;
  for p: port_t do
    if rsp[p].count > 0 then
      head := rsp[p].item[0];
      assert !held[head.dbid].valid "ownership: DBID given again while its requester still uses it";
      held[head.dbid].valid := true;
      held[head.dbid].line := head.line;
      held[head.dbid].seq := head.seq;
      held[head.dbid].todo := head.todo;
      for i: rsp_index_t do
        if i + 1 < rsp[p].count then rsp[p].item[i] := rsp[p].item[i + 1]; end;
      end;
      rsp[p].count := rsp[p].count - 1;
      undefine rsp[p].item[rsp[p].count];
    end;
  end;

  -- pick (P0), from the state of this cycle
  picked := false;
  for offset: entry_t do
    index := (pointer + offset) % ENTRIES;
    if !picked & ready_to_pick(index) then
      pick := index;
      picked := true;
    end;
  end;

  -- request check and CAM (R1): entries set aside at the start of the cycle
  found := false;
  for j: entry_t do
    if entry[j].state = FREE then
      if !found then low := j; found := true; end;
      high := j;
    end;
  end;
  for p: port_t do
    allocate[p] := req_capture[p].valid;
    if allocate[p] then
      assert found "request with no entry set aside";
      if p = 0 then given[p] := low; else given[p] := high; end;
      for j: entry_t do
        row[p][j] := entry[j].state = LIVE & entry[j].line = req_capture[p].line;
        -- the clear of a picked column wins over the set
        if picked & j = pick & FAULT != 1 then row[p][j] := false; end;
      end;
      cover "R1 in the cycle in which an older write to the line is picked"
        picked & entry[pick].line = req_capture[p].line & entry[pick].state = LIVE;
      cover "an entry given out again in P2" stage[2].valid & stage[2].entry = given[p];
      if p = 1 & allocate[0] then
        assert given[1] != given[0] "both REQ ports given one entry";
        cover "both REQ ports bring one line in one cycle" req_capture[0].line = req_capture[1].line;
        if req_capture[0].line = req_capture[1].line & FAULT != 2 then
          row[1][given[0]] := true;
        end;
      end;
    end;
  end;

  -- beat check (D1)
  for g: beat_t do arrival_count[g] := 0; end;
  for p: port_t do
    if dat_capture[p].valid then
      e := dat_capture[p].dbid;
      b := dat_capture[p].beat;
      assert entry[e].state = LIVE "beat for an entry that is free or picked";
      assert !entry[e].taken[b] "beat taken twice";
      entry[e].taken[b] := true;
      arrivals[b][arrival_count[b]].dbid := e;
      arrivals[b][arrival_count[b]].data := dat_capture[p].data;
      arrival_count[b] := arrival_count[b] + 1;
    end;
  end;

  -- bank group writes (D2), then the oldest beat moves to the write register
  for g: beat_t do
    cover "both DAT ports bring beats for one group" arrival_count[g] = 2;
    if group[g].write_valid then
      e := group[g].write.dbid;
      assert entry[e].state = LIVE "beat written to an entry that is not allocated";
      entry[e].written[g] := true;
      entry[e].data[g] := group[g].write.data;
    end;
    total := group[g].count + arrival_count[g];
    assert total <= HOLD_DEPTH + 1 "holding queue overflow";
    if total = 0 then
      group[g].write_valid := false;
      undefine group[g].write;
    else
      group[g].write_valid := true;
      if group[g].count > 0 then
        group[g].write := group[g].item[0];
        for i: hold_index_t do
          if i + 1 < group[g].count then group[g].item[i] := group[g].item[i + 1]; end;
        end;
        group[g].count := group[g].count - 1;
        undefine group[g].item[group[g].count];
        for a: 0..1 do
          if a < arrival_count[g] then
            group[g].item[group[g].count] := arrivals[g][a];
            group[g].count := group[g].count + 1;
          end;
        end;
      else
        group[g].write := arrivals[g][0];
        if arrival_count[g] = 2 then
          group[g].item[0] := arrivals[g][1];
          group[g].count := 1;
        end;
      end;
    end;
  end;

  -- egress: P1 reads the entry picked last cycle, which is then free
  stage[3] := stage[2];
  if stage[1].valid then
    e := stage[1].entry;
    assert entry[e].state = PICKED "egress reads an entry that is not picked";
    stage[2].valid := true;
    stage[2].entry := e;
    stage[2].line := entry[e].line;
    stage[2].seq := entry[e].seq;
    stage[2].data := entry[e].data;
    clear_entry(e);
  else
    clear_stage(2);
  end;
  clear_stage(1);

  -- the pick takes effect at the end of P0
  if picked then
    entry[pick].state := PICKED;
    for j: entry_t do entry[j].dep[pick] := false; end;
    pointer := (pick + 1) % ENTRIES;
    stage[1].valid := true;
    stage[1].entry := pick;
  end;

  -- allocation at the end of R1
  for p: port_t do
    if allocate[p] then
      e := given[p];
      assert outstanding[req_capture[p].line] < OUTSTANDING "model bound OUTSTANDING too small";
      entry[e].state := LIVE;
      entry[e].line := req_capture[p].line;
      entry[e].seq := outstanding[req_capture[p].line];
      outstanding[req_capture[p].line] := outstanding[req_capture[p].line] + 1;
      entry[e].dep := row[p];
      for h: beat_t do
        entry[e].taken[h] := false;
        entry[e].written[h] := false;
      end;
      undefine entry[e].data;
      assert rsp[p].count < RSP_DEPTH "RSP queue overflow";
      rsp[p].item[rsp[p].count].dbid := e;
      rsp[p].item[rsp[p].count].line := entry[e].line;
      rsp[p].item[rsp[p].count].seq := entry[e].seq;
      rsp[p].item[rsp[p].count].todo[0] := true;
      rsp[p].item[rsp[p].count].todo[1] := true;
      rsp[p].count := rsp[p].count + 1;
    end;
  end;

  -- credits: a pulse seen at this edge is added at the next
  if picked then
    assert credit >= 1 "pick without a credit";
    credit := credit - 1;
  end;
  if lcrdv_seen then
    assert credit < CREDITS "credit counter past the credits given";
    credit := credit + 1;
  end;
  lcrdv_seen := lcrdv;

  -- captures and registered readies for the next cycle
  req_capture := new_req;
  dat_capture := new_dat;
  spare_count := spare();
  for p: port_t do
    req_ready[p] := room(p)
      & (spare_count >= 2 | spare_count = 1 & (favour = p | !room(1 - p)));
  end;
  dat_ready := group[0].count <= 1 & group[1].count <= 1;
end;
end;

-- properties

invariant "ownership: a requester holding a DBID owns its entry"
  forall e: entry_t do
    held[e].valid ->
      (entry[e].state = LIVE & entry[e].line = held[e].line & entry[e].seq = held[e].seq)
  end;

invariant "credits: no flit without a credit"
  credit + (lcrdv_seen ? 1 : 0)
  + (stage[1].valid ? 1 : 0) + (stage[2].valid ? 1 : 0) + (stage[3].valid ? 1 : 0) = CREDITS;

invariant "turns: a valid request is taken by the second cycle with an entry offered"
  forall p: port_t do waited[p] <= 1 end;

-- counts as reached in a run without WAITING, which cannot reach it
cover "a request on port 1 waits through one cycle with an entry offered"
  WAITING = 0 | waited[1] = 1;

cover "a younger write to a line is complete while an older one is not picked"
  exists e: entry_t do
    entry[e].state = LIVE & entry[e].written[0] & entry[e].written[1]
    & (exists j: entry_t do entry[e].dep[j] end)
  end;

cover "same-line writes picked in consecutive cycles"
  stage[1].valid & stage[2].valid & entry[stage[1].entry].line = stage[2].line;

cover "a complete line waits for a credit"
  credit = 0 & (exists e: entry_t do
    entry[e].state = LIVE & entry[e].written[0] & entry[e].written[1]
    & (forall j: entry_t do !entry[e].dep[j] end)
  end);
