-- hn_wdb with its requesters and the memory side, one message at a time.
-- A write is known by its line and its place (seq) among the writes to that
-- line that are accepted and not yet in memory. When a write reaches memory
-- every seq of its line moves down by one, so the model needs no write
-- numbers and stays finite.

const
  ENTRIES: 3;
  LINES: 2;
  CREDITS: 2;
  RSP_DEPTH: 4;
  OUTSTANDING: 6;

  -- 0 for the design; any other value plants one known fault
  FAULT: 0;

type
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  line_t: scalarset(LINES);
  port_t: 0..1;
  beat_t: 0..1;
  link_t: 0..2;
  seq_t: 0..OUTSTANDING-1;
  outstanding_t: 0..OUTSTANDING;
  rsp_index_t: 0..RSP_DEPTH-1;
  rsp_count_t: 0..RSP_DEPTH;
  credit_t: 0..CREDITS;
  queue_index_t: 0..CREDITS-1;

  -- a full write, or a partial one with only its first beat; the two
  -- halves of a line are handled alike at this level, so one partial kind
  -- stands for both
  kind_t: enum { FULL, PARTIAL };

  data_t: record
    line: line_t;
    seq: seq_t;
  end;

  -- what a requester keeps about a write once it has its DBID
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

  dat_r: record
    valid: boolean;
    dbid: entry_t;
    beat: beat_t;
    data: data_t;
  end;

  entry_state_t: enum { FREE, LIVE, PICKED };
  entry_r: record
    state: entry_state_t;
    line: line_t;
    seq: seq_t;
    taken: array [beat_t] of boolean;
    absent: array [beat_t] of boolean;
    data: array [beat_t] of data_t;
    dep: array [entry_t] of boolean;
  end;

  flit_r: record
    txnid: entry_t;
    line: line_t;
    seq: seq_t;
    absent: boolean;
    data: data_t;
  end;

  link_queue_r: record
    count: credit_t;
    item: array [queue_index_t] of flit_r;
  end;

var
  -- requesters
  held: array [entry_t] of held_r;
  closed: boolean;

  -- buffer
  rsp: array [port_t] of rsp_queue_r;
  dat: array [port_t] of dat_r;
  entry: array [entry_t] of entry_r;
  picked: array [queue_index_t] of entry_t;
  picks: credit_t;
  credit: array [link_t] of credit_t;

  -- memory links, REQ first
  link: array [link_t] of link_queue_r;

  -- writes to each line accepted and not yet in memory
  outstanding: array [line_t] of outstanding_t;

function free_count(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for e: entry_t do
    if entry[e].state = FREE then count := count + 1; end;
  end;
  return count;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].seq;
  undefine entry[e].data;
  for b: beat_t do
    entry[e].taken[b] := false;
    entry[e].absent[b] := false;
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

procedure clear_dat(p: port_t);
begin
  dat[p].valid := false;
  undefine dat[p].dbid;
  undefine dat[p].beat;
  undefine dat[p].data;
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
    if dat[p].valid then move_data(dat[p].data, l); end;
  end;
  for k: link_t do
    for i: queue_index_t do
      if i < link[k].count then
        if k = 0 then
          if link[k].item[i].line = l then move_seq(link[k].item[i].seq); end;
        else
          move_data(link[k].item[i].data, l);
        end;
      end;
    end;
  end;
  outstanding[l] := outstanding[l] - 1;
end;

startstate
begin
  for e: entry_t do
    clear_entry(e);
    clear_held(e);
  end;
  closed := false;
  for p: port_t do
    clear_dat(p);
    rsp[p].count := 0;
    undefine rsp[p].item;
  end;
  picks := 0;
  undefine picked;
  for k: link_t do
    link[k].count := 0;
    undefine link[k].item;
    credit[k] := CREDITS;
  end;
  for l: line_t do outstanding[l] := 0; end;
end;

-- Deadlock is checked as follows: the requesters may stop sending requests
-- at any time, and a state with nothing left to do is then an error unless
-- every write has reached memory.

rule "requesters stop sending requests"
  !closed
==>
begin
  closed := true;
end;

rule "every write has reached memory"
  closed
  & (forall e: entry_t do entry[e].state = FREE & !held[e].valid end)
  & picks = 0 & link[0].count = 0
  & rsp[0].count = 0 & rsp[1].count = 0
==>
begin
end;

-- requests: port 0 takes the lowest free entry and port 1 the highest.
-- Either port can take the last one, since the favour lets each in turn.

ruleset p: port_t; l: line_t; kind: kind_t do
  rule "write request taken"
    !closed & free_count() >= 1 & rsp[p].count < RSP_DEPTH
  ==>
  var e: entry_t;
      found: boolean;
  begin
    cover "port 1 takes the last free entry" p = 1 & free_count() = 1;
    found := false;
    for j: entry_t do
      if entry[j].state = FREE & (p = 1 | !found) then
        e := j;
        found := true;
      end;
    end;
    assert outstanding[l] < OUTSTANDING "model bound OUTSTANDING too small";
    for j: entry_t do
      entry[e].dep[j] := entry[j].state = LIVE & entry[j].line = l & FAULT != 1;
    end;
    entry[e].state := LIVE;
    entry[e].line := l;
    entry[e].seq := outstanding[l];
    outstanding[l] := outstanding[l] + 1;
    entry[e].absent[0] := false;
    entry[e].absent[1] := kind = PARTIAL;
    entry[e].taken := entry[e].absent;
    rsp[p].item[rsp[p].count].dbid := e;
    rsp[p].item[rsp[p].count].line := l;
    rsp[p].item[rsp[p].count].seq := entry[e].seq;
    rsp[p].item[rsp[p].count].todo[0] := true;
    rsp[p].item[rsp[p].count].todo[1] := kind = FULL;
    rsp[p].count := rsp[p].count + 1;
  end;
end;

ruleset p: port_t do
  rule "requester takes a DBIDResp"
    rsp[p].count > 0
  ==>
  var head: rsp_r;
  begin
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

-- beats in either order, on either DAT port

ruleset e: entry_t; b: beat_t; p: port_t do
  rule "requester sends a beat"
    held[e].valid & held[e].todo[b] & !dat[p].valid
  ==>
  begin
    dat[p].valid := true;
    dat[p].dbid := e;
    dat[p].beat := b;
    dat[p].data.line := held[e].line;
    dat[p].data.seq := held[e].seq;
    held[e].todo[b] := false;
    if !held[e].todo[0] & !held[e].todo[1] then clear_held(e); end;
  end;
end;

ruleset p: port_t do
  rule "buffer takes a beat"
    dat[p].valid
  ==>
  var e: entry_t;
      b: beat_t;
  begin
    e := dat[p].dbid;
    b := dat[p].beat;
    assert entry[e].state = LIVE "beat for an entry that is free or picked";
    assert !entry[e].absent[b] "beat for an absent half";
    assert !entry[e].taken[b] "beat taken twice";
    entry[e].taken[b] := true;
    entry[e].data[b] := dat[p].data;
    clear_dat(p);
  end;
end;

-- release

ruleset e: entry_t do
  rule "buffer picks a line"
    entry[e].state = LIVE & entry[e].taken[0] & entry[e].taken[1]
    & (forall j: entry_t do !entry[e].dep[j] end)
    & (FAULT = 2 | (forall k: link_t do credit[k] >= 1 end))
    & picks < CREDITS
  ==>
  begin
    entry[e].state := PICKED;
    for j: entry_t do entry[j].dep[e] := false; end;
    for k: link_t do
      if credit[k] > 0 then credit[k] := credit[k] - 1; end;
    end;
    picked[picks] := e;
    picks := picks + 1;
  end;
end;

rule "buffer reads the oldest picked line, frees its entry and sends its flits"
  picks > 0
==>
var e: entry_t;
begin
  e := picked[0];
  assert entry[e].state = PICKED "egress reads an entry that is not picked";
  for k: link_t do
    assert link[k].count < CREDITS "flit sent without a credit";
    link[k].item[link[k].count].txnid := e;
    if k = 0 then
      link[k].item[link[k].count].line := entry[e].line;
      link[k].item[link[k].count].seq := entry[e].seq;
    else
      link[k].item[link[k].count].absent := entry[e].absent[k - 1];
      if !entry[e].absent[k - 1] then
        link[k].item[link[k].count].data := entry[e].data[k - 1];
      end;
    end;
    link[k].count := link[k].count + 1;
  end;
  clear_entry(e);
  if picks = 2 then picked[0] := picked[1]; else undefine picked[0]; end;
  undefine picked[1];
  picks := picks - 1;
end;

-- memory side: the three flits of a line are taken together and their
-- credits returned

rule "memory takes a line"
  link[0].count > 0 & link[1].count > 0 & link[2].count > 0
==>
var request, beat: flit_r;
begin
  request := link[0].item[0];
  for k: link_t do
    assert link[k].item[0].txnid = request.txnid "flits of one line carry different TxnIDs";
    if k != 0 then
      beat := link[k].item[0];
      if !beat.absent then
        assert beat.data.line = request.line & beat.data.seq = request.seq "data of another write";
      end;
    end;
  end;
  assert request.seq = 0 "line order: a younger write reached memory first";
  for k: link_t do
    for i: queue_index_t do
      if i + 1 < link[k].count then link[k].item[i] := link[k].item[i + 1]; end;
    end;
    link[k].count := link[k].count - 1;
    undefine link[k].item[link[k].count];
    assert credit[k] < CREDITS "credit counter past the credits given";
    credit[k] := credit[k] + 1;
  end;
  delivered(request.line);
end;

invariant "ownership: a requester holding a DBID owns its entry"
  forall e: entry_t do
    held[e].valid ->
      (entry[e].state = LIVE & entry[e].line = held[e].line & entry[e].seq = held[e].seq)
  end;

invariant "credits: no flit without a credit"
  forall k: link_t do
    credit[k] + link[k].count + picks = CREDITS
  end;

cover "a DBID given again while its old line is on the way to memory"
  exists e: entry_t do
    entry[e].state = LIVE & (exists i: queue_index_t do i < link[0].count & link[0].item[i].txnid = e end)
  end;

cover "a younger write to a line is complete while an older one is not picked"
  exists e: entry_t do
    entry[e].state = LIVE & entry[e].taken[0] & entry[e].taken[1]
    & (exists j: entry_t do entry[e].dep[j] end)
  end;

cover "a complete line waits for a credit"
  exists e: entry_t do
    entry[e].state = LIVE & entry[e].taken[0] & entry[e].taken[1]
    & (forall j: entry_t do !entry[e].dep[j] end)
    & (exists k: link_t do credit[k] = 0 end)
  end;
