const
  SLOTS: 3;
  WINDOW: 2;
  BANKS: 2;
  ACCEPTS: 2;
  ALLOCS: 1;
  FILLS: 1;
  READS: 1;
  REFUSALS: 1;
  TABLE_DEPTH: 3;
  QUEUE_DEPTH: 4;
  PATH_RECORDS: 2;
  FILL_CREDITS: 1;
  FILL_QUEUE_DEPTH: 1;
  FILL_DEPTH: 1;

  -- broken variants: 1 no rule 3, 2 map bit cleared at the descriptor
  -- write, 3 fill head held by map bit and table only, 4 remap ignores older
  -- fills, 5 no rule 1, 6 remap ignores the map, 7 window holds older fills
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  pos_t: 0..WINDOW-1;
  npos_t: 0..WINDOW;
  bank_t: 0..BANKS-1;
  path_t: 0..ACCEPTS-1;
  npath_t: 0..ACCEPTS;
  token_t: 0..SLOTS+FILLS-1;
  ver_t: 0..ACCEPTS+FILLS;
  mask_v: 0..(1 << WINDOW)-1;
  tidx_t: 0..TABLE_DEPTH-1;
  tlen_t: 0..TABLE_DEPTH;
  qidx_t: 0..QUEUE_DEPTH-1;
  qlen_t: 0..QUEUE_DEPTH;
  fqidx_t: 0..FILL_QUEUE_DEPTH-1;
  fqlen_t: 0..FILL_QUEUE_DEPTH;
  fbidx_t: 0..FILL_DEPTH-1;
  fblen_t: 0..FILL_DEPTH;

  cell_t: record
    token: token_t;
    ver: ver_t;
  end;

  map_state_t: enum { SM_FREE, SM_DRAFT, SM_COMMITTED };
  host_state_t: enum { H_DRAFT, H_COMMITTED, H_VACATING, H_FREE };
  phase_t: enum { D_IDLE, D_WORDS, D_REMAP };
  beat_t: enum { WAITING, AT_BANK, REFUSED, IN_XBAR, WRITTEN };

  move_t: record
    src: slot_t;
    dst: slot_t;
    expect: token_t;
    wver: ver_t;
  end;

  desc_t: record
    eop: boolean;
    tag: path_t;
    mv: move_t;
  end;

  entry_t: record
    live: boolean;
    eop: boolean;
    tag: path_t;
    mv: move_t;
    beat: beat_t;
    data: token_t;
    behind: boolean;
  end;

  decode_t: record
    phase: phase_t;
    idx: path_t;
    dst: slot_t;
    moves: array [pos_t] of move_t;
    accepted: npos_t;
    nmoves: npos_t;
    freed: array [slot_t] of boolean;
  end;

  fill_t: record
    slot: slot_t;
    cell: cell_t;
    older: boolean;
    lastwords: npath_t;
  end;

  read_t: record
    slot: slot_t;
    lower: ver_t;
    limit: ver_t;
    early: boolean;
    held: boolean;
    checked: boolean;
  end;

var
  -- host view and budgets
  host: array [slot_t] of host_state_t;
  accepts: npath_t;
  lastwords: npath_t;
  reports: npath_t;
  allocs: 0..ALLOCS;
  fills: 0..FILLS;
  reads: 0..READS;
  refusals: 0..REFUSALS;
  fill_credits: 0..FILL_CREDITS;

  -- engine state
  free_map: array [slot_t] of boolean;
  slot_map: array [slot_t] of map_state_t;
  owner: array [slot_t] of npath_t;
  pending_map: array [slot_t] of boolean;
  dec: decode_t;
  records: 0..PATH_RECORDS;
  freed_of: array [path_t] of array [slot_t] of boolean;
  queue: array [qidx_t] of desc_t;
  queue_len: qlen_t;
  table: array [tidx_t] of entry_t;
  table_len: tlen_t;
  fill_queue: array [fqidx_t] of fill_t;
  fill_queue_len: fqlen_t;
  fill_buffer: array [bank_t] of array [fbidx_t] of fill_t;
  fill_buffer_len: array [bank_t] of fblen_t;
  slice: read_t;
  slice_full: boolean;

  -- contents
  sram: array [slot_t] of cell_t;
  reference: array [slot_t] of cell_t;

-- helpers

function bit(v: mask_v; i: pos_t): boolean;
var x: mask_v;
begin
  x := v;
  for k: pos_t do
    if k < i then
      x := x / 2;
    end;
  end;
  return x % 2 = 1;
end;

function in_window(base: slot_t; s: slot_t): boolean;
begin
  return (s + SLOTS - base) % SLOTS < WINDOW;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function is_move(i: tidx_t): boolean;
begin
  return i < table_len & table[i].live & !table[i].eop;
end;

function in_flight(b: beat_t): boolean;
begin
  return b = AT_BANK | b = REFUSED | b = IN_XBAR;
end;

function fill_pending_for(s: slot_t): boolean;
begin
  for i: fqidx_t do
    if i < fill_queue_len & fill_queue[i].slot = s then
      return true;
    end;
  end;
  for b: bank_t do
    for i: fbidx_t do
      if i < fill_buffer_len[b] & fill_buffer[b][i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_fill_pending(tag: path_t): boolean;
begin
  for i: fqidx_t do
    if i < fill_queue_len & fill_queue[i].lastwords <= tag then
      return true;
    end;
  end;
  for b: bank_t do
    for i: fbidx_t do
      if i < fill_buffer_len[b] & fill_buffer[b][i].lastwords <= tag then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_flag_pending(): boolean;
begin
  for i: fqidx_t do
    if i < fill_queue_len & fill_queue[i].older then
      return true;
    end;
  end;
  for b: bank_t do
    for i: fbidx_t do
      if i < fill_buffer_len[b] & fill_buffer[b][i].older then
        return true;
      end;
    end;
  end;
  return false;
end;

function table_hit(s: slot_t): boolean;
begin
  for i: tidx_t do
    if is_move(i) & table[i].mv.dst = s & table[i].beat != WRITTEN then
      return true;
    end;
  end;
  return false;
end;

function window_hold(s: slot_t): boolean;
begin
  return (dec.phase = D_WORDS | dec.phase = D_REMAP) & in_window(dec.dst, s);
end;

function read_hit(s: slot_t): boolean;
begin
  return pending_map[s] | table_hit(s) | fill_pending_for(s) | window_hold(s);
end;

function fill_held(f: fill_t): boolean;
begin
  if pending_map[f.slot] | table_hit(f.slot) then
    return true;
  end;
  -- newer fills wait for the open accept's map bits as well
  return FAULT != 3 & dec.phase = D_REMAP & in_window(dec.dst, f.slot) & (!f.older | FAULT = 7);
end;

function rule1_ok(y: tidx_t): boolean;
begin
  if FAULT = 5 then
    return true;
  end;
  for x: tidx_t do
    if x < y & is_move(x) then
      if table[x].mv.dst = table[y].mv.src | table[x].mv.dst = table[y].mv.dst then
        return false;
      end;
    end;
  end;
  return true;
end;

function rule2_ok(y: tidx_t): boolean;
begin
  for x: tidx_t do
    if x < y & is_move(x) then
      if table[x].mv.src = table[y].mv.dst & (table[x].beat = WAITING | table[x].beat = REFUSED) then
        return false;
      end;
    end;
  end;
  return true;
end;

function writes_in_flight(s: slot_t): 0..TABLE_DEPTH+BANKS*FILL_DEPTH;
var n: 0..TABLE_DEPTH+BANKS*FILL_DEPTH;
begin
  n := 0;
  for i: tidx_t do
    if is_move(i) & table[i].mv.dst = s & in_flight(table[i].beat) then
      n := n + 1;
    end;
  end;
  for b: bank_t do
    for i: fbidx_t do
      if i < fill_buffer_len[b] & fill_buffer[b][i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return dec.phase = D_IDLE & queue_len = 0 & table_len = 0 & fill_queue_len = 0
       & forall b: bank_t do fill_buffer_len[b] = 0 end
       & !slice_full;
end;

-- table upkeep

procedure drop_entry(i: tidx_t);
begin
  table[i].live := false;
  undefine table[i].eop;
  undefine table[i].tag;
  undefine table[i].mv;
  undefine table[i].beat;
  undefine table[i].data;
  undefine table[i].behind;
end;

procedure compact_head();
begin
  while table_len > 0 & !table[0].live do
    for i: tidx_t do
      if i + 1 < table_len then
        table[i] := table[i + 1];
      end;
    end;
    table_len := table_len - 1;
    undefine table[table_len];
  end;
end;

procedure release_behind(src: slot_t);
begin
  for y: tidx_t do
    if is_move(y) & table[y].mv.dst = src then
      if table[y].beat = IN_XBAR | table[y].beat = AT_BANK | table[y].beat = REFUSED then
        table[y].behind := false;
      end;
    end;
  end;
end;

procedure cancel(y: tidx_t);
begin
  if table[y].beat = IN_XBAR then
    undefine table[y].data;
  end;
  table[y].beat := WAITING;
  table[y].behind := false;
end;

-- rule 3: a refusal of x cancels the in-flight beat of every younger move
-- whose destination is x's source, and each cancel passes down the chain
procedure cancel_chain(x: tidx_t);
var hit: array [tidx_t] of boolean;
begin
  for i: tidx_t do
    hit[i] := i = x;
  end;
  for y: tidx_t do
    if y > x & is_move(y) then
      if in_flight(table[y].beat) & exists z: tidx_t do z < y & hit[z] & table[z].mv.src = table[y].mv.dst end then
        cover "cancel of a beat whose data left the bank" table[y].beat = IN_XBAR;
        cancel(y);
        hit[y] := true;
      end;
    end;
  end;
end;

procedure settle();
begin
  if slice_full & slice.checked then
    if read_hit(slice.slot) then
      slice.held := true;
      undefine slice.limit;
      undefine slice.early;
    end;
  end;
end;

-- rules

-- the host names no slot that an earlier accept frees before its report
function host_may_accept(base: slot_t; offset: slot_t; am: mask_v; dm: mask_v): boolean;
var n: npos_t;
begin
  n := 0;
  for i: pos_t do
    if bit(am, i) then
      n := n + 1;
    end;
  end;
  for i: pos_t do
    if bit(dm, i) & (host[(base + i) % SLOTS] = H_VACATING | host[(base + i) % SLOTS] = H_FREE) then
      return false;
    end;
    if i < n & host[(base + offset + i) % SLOTS] = H_VACATING then
      return false;
    end;
  end;
  return true;
end;

-- host: first word of an accept
ruleset base: slot_t; offset: slot_t; am: mask_v; dm: mask_v do
  rule "host sends accept"
    dec.phase = D_IDLE & accepts < ACCEPTS
    & (offset = 0 | offset >= WINDOW)
    & forall i: pos_t do bit(am, i) -> bit(dm, i) end
    & host_may_accept(base, offset, am, dm)
  ==>
  var n: npos_t;
  begin
    dec.phase := D_WORDS;
    dec.idx := accepts;
    dec.dst := (base + offset) % SLOTS;
    n := 0;
    for i: pos_t do
      if bit(am, i) then
        dec.moves[n].src := (base + i) % SLOTS;
        dec.moves[n].dst := (base + offset + n) % SLOTS;
        n := n + 1;
      end;
    end;
    dec.accepted := n;
    dec.nmoves := n;
    for s: slot_t do
      dec.freed[s] := in_window(base, s) & bit(dm, (s + SLOTS - base) % SLOTS)
                    & !((s + SLOTS - dec.dst) % SLOTS < n);
    end;
    accepts := accepts + 1;
    if slice_full & slice.checked then
      if !slice.held then
        slice.early := true;
      end;
    end;
    settle();
  end;
end;

-- host: last word of the accept; fills that arrived so far are older
rule "host sends last accept word"
  dec.phase = D_WORDS
==>
var old: array [slot_t] of cell_t;
    m: 0..WINDOW;
begin
  for i: fqidx_t do
    if i < fill_queue_len then
      fill_queue[i].older := true;
    end;
  end;
  for b: bank_t do
    for i: fbidx_t do
      if i < fill_buffer_len[b] then
        fill_buffer[b][i].older := true;
      end;
    end;
  end;

  -- reference copy and expected data, with positions that stay removed
  old := reference;
  m := 0;
  for i: pos_t do
    if i < dec.nmoves then
      if dec.moves[i].src != dec.moves[i].dst then
        dec.moves[m].src := dec.moves[i].src;
        dec.moves[m].dst := dec.moves[i].dst;
        dec.moves[m].expect := old[dec.moves[i].src].token;
        dec.moves[m].wver := reference[dec.moves[i].dst].ver + 1;
        reference[dec.moves[m].dst].token := old[dec.moves[m].src].token;
        reference[dec.moves[m].dst].ver := dec.moves[m].wver;
        cover "two accepts name one destination" pending_map[dec.moves[m].dst] | table_hit(dec.moves[m].dst);
        cover "fill just before an accept that moves the slot" fill_pending_for(dec.moves[m].src);
        m := m + 1;
      end;
      host[dec.moves[i].dst] := H_COMMITTED;
    end;
  end;
  for i: pos_t do
    if i >= m then
      undefine dec.moves[i];
    end;
  end;
  dec.nmoves := m;
  for s: slot_t do
    if dec.freed[s] then
      host[s] := H_VACATING;
    end;
  end;

  -- a read that transferred before the first word may not see these moves
  if slice_full & slice.checked then
    if !slice.held & slice.early then
      for i: pos_t do
        if i < m & dec.moves[i].dst = slice.slot then
          slice.limit := dec.moves[i].wver;
        end;
      end;
    end;
  end;

  lastwords := lastwords + 1;
  dec.phase := D_REMAP;
  settle();
end;

-- remap: waits for older fills, for the map and for a path record, then
-- sets the map bits, claims every destination and writes the descriptors
rule "remap"
  dec.phase = D_REMAP
  & (FAULT = 4 | !older_flag_pending())
  & (FAULT = 6 | forall i: pos_t do i < dec.nmoves -> !pending_map[dec.moves[i].dst] end)
  & records < PATH_RECORDS
  & queue_len + dec.nmoves < QUEUE_DEPTH
==>
var s: slot_t;
begin
  for i: pos_t do
    if i < dec.accepted then
      s := (dec.dst + i) % SLOTS;
      free_map[s] := true;
      slot_map[s] := SM_COMMITTED;
      owner[s] := dec.idx;
    end;
    if i < dec.nmoves then
      pending_map[dec.moves[i].dst] := FAULT != 2;
      queue[queue_len].eop := false;
      queue[queue_len].tag := dec.idx;
      queue[queue_len].mv := dec.moves[i];
      queue_len := queue_len + 1;
    end;
  end;
  queue[queue_len].eop := true;
  queue[queue_len].tag := dec.idx;
  undefine queue[queue_len].mv;
  queue_len := queue_len + 1;
  records := records + 1;
  freed_of[dec.idx] := dec.freed;
  undefine dec;
  dec.phase := D_IDLE;
  settle();
end;

-- generator: load the queue head at the table tail
rule "generator loads descriptor"
  queue_len > 0 & table_len < TABLE_DEPTH
==>
begin
  table[table_len].live := true;
  table[table_len].eop := queue[0].eop;
  table[table_len].tag := queue[0].tag;
  undefine table[table_len].data;
  if queue[0].eop then
    undefine table[table_len].mv;
    undefine table[table_len].beat;
    undefine table[table_len].behind;
  else
    table[table_len].mv := queue[0].mv;
    table[table_len].beat := WAITING;
    table[table_len].behind := false;
    pending_map[queue[0].mv.dst] := false;
  end;
  table_len := table_len + 1;
  for i: qidx_t do
    if i + 1 < queue_len then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
  settle();
end;

ruleset y: tidx_t do
  rule "generator issues beat"
    is_move(y) & table[y].beat = WAITING & rule1_ok(y) & rule2_ok(y)
  ==>
  begin
    table[y].beat := AT_BANK;
    table[y].behind := exists x: tidx_t do
      x < y & is_move(x) & table[x].mv.src = table[y].mv.dst
      & (table[x].beat = AT_BANK | table[x].beat = REFUSED) end;
    settle();
  end;

  rule "bank grants move read"
    is_move(y) & table[y].beat = AT_BANK
  ==>
  begin
    assert !older_fill_pending(table[y].tag) "move reads before an older fill is written";
    assert !exists x: tidx_t do x < y & is_move(x) & table[x].mv.dst = table[y].mv.src
      & table[x].beat != WRITTEN end "move reads a slot before an older move writes it";
    table[y].data := sram[table[y].mv.src].token;
    table[y].beat := IN_XBAR;
    release_behind(table[y].mv.src);
    settle();
  end;

  rule "bank refuses move read"
    is_move(y) & table[y].beat = AT_BANK & refusals < REFUSALS
  ==>
  begin
    refusals := refusals + 1;
    table[y].beat := REFUSED;
    settle();
  end;

  rule "generator re-issues refused beat"
    is_move(y) & table[y].beat = REFUSED
  ==>
  begin
    if FAULT != 1 then
      cancel_chain(y);
    end;
    release_behind(table[y].mv.src);
    table[y].beat := AT_BANK;
    settle();
  end;

  rule "bank writes move beat"
    is_move(y) & table[y].beat = IN_XBAR & !table[y].behind
    & slot_map[table[y].mv.dst] = SM_COMMITTED
  ==>
  begin
    assert table[y].data = table[y].mv.expect "destination does not get its source's data";
    assert !older_fill_pending(table[y].tag) "move writes before an older fill is written";
    assert !exists x: tidx_t do x < y & is_move(x)
      & ((table[x].mv.src = table[y].mv.dst & (table[x].beat = WAITING | table[x].beat = AT_BANK | table[x].beat = REFUSED))
       | (table[x].mv.dst = table[y].mv.dst & table[x].beat != WRITTEN)) end
      "move writes a slot before an older move has read and written it";
    assert owner[table[y].mv.dst] >= table[y].tag "move writes a slot that another accept owns";
    sram[table[y].mv.dst].token := table[y].data;
    sram[table[y].mv.dst].ver := table[y].mv.wver;
    drop_entry(y);
    compact_head();
    settle();
  end;

  rule "move write reaches a slot that is not committed"
    is_move(y) & table[y].beat = IN_XBAR & !table[y].behind
    & slot_map[table[y].mv.dst] != SM_COMMITTED
  ==>
  begin
    error "move write into a free or draft slot";
  end;
end;

-- end of path: free report in accept order
rule "generator retires end of path"
  table_len > 0 & table[0].live & table[0].eop
==>
var tag: path_t;
begin
  tag := table[0].tag;
  assert tag = reports "free report out of accept order";
  for s: slot_t do
    if freed_of[tag][s] then
      assert free_map[s] "free report names a slot that is already free";
      assert !exists i: tidx_t do is_move(i) & (table[i].mv.src = s | table[i].mv.dst = s) end
        "slot freed while a move still uses it";
      free_map[s] := false;
      slot_map[s] := SM_FREE;
      owner[s] := ACCEPTS;
      host[s] := H_FREE;
    end;
  end;
  undefine freed_of[tag];
  records := records - 1;
  reports := reports + 1;
  drop_entry(0);
  compact_head();
  settle();
end;

-- allocation takes the lowest free slot
rule "host allocates"
  dec.phase = D_IDLE & allocs < ALLOCS
==>
var found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & !free_map[s] then
      found := true;
      assert host[s] = H_FREE "allocation of a slot the host does not see free";
      free_map[s] := true;
      slot_map[s] := SM_DRAFT;
      owner[s] := ACCEPTS;
      host[s] := H_DRAFT;
    end;
  end;
  allocs := allocs + 1;
  settle();
end;

-- fills
ruleset s: slot_t do
  rule "host sends fill"
    fills < FILLS & fill_credits > 0 & fill_queue_len < FILL_QUEUE_DEPTH
    & (host[s] = H_DRAFT | host[s] = H_COMMITTED)
  ==>
  begin
    cover "fill of a pending destination" pending_map[s] | table_hit(s);
    cover "fill after the last word before the map bits" dec.phase = D_REMAP & in_window(dec.dst, s);
    reference[s].token := SLOTS + fills;
    reference[s].ver := reference[s].ver + 1;
    fill_queue[fill_queue_len].slot := s;
    fill_queue[fill_queue_len].cell := reference[s];
    fill_queue[fill_queue_len].older := false;
    fill_queue[fill_queue_len].lastwords := lastwords;
    fill_queue_len := fill_queue_len + 1;
    fill_credits := fill_credits - 1;
    fills := fills + 1;
    settle();
  end;

  rule "fill reaches a slot the host may not fill"
    fill_queue_len > 0 & fill_queue[0].slot = s & slot_map[s] = SM_FREE
    & !(dec.phase = D_REMAP & (s + SLOTS - dec.dst) % SLOTS < dec.accepted)
  ==>
  begin
    error "fill into a free slot";
  end;
end;

rule "fill queue head leaves for its bank"
  fill_queue_len > 0 & !fill_held(fill_queue[0])
  & fill_buffer_len[bank_of(fill_queue[0].slot)] < FILL_DEPTH
==>
var b: bank_t;
begin
  b := bank_of(fill_queue[0].slot);
  assert writes_in_flight(fill_queue[0].slot) = 0 "fill and move write one slot at once";
  fill_buffer[b][fill_buffer_len[b]] := fill_queue[0];
  fill_buffer_len[b] := fill_buffer_len[b] + 1;
  for i: fqidx_t do
    if i + 1 < fill_queue_len then
      fill_queue[i] := fill_queue[i + 1];
    end;
  end;
  fill_queue_len := fill_queue_len - 1;
  undefine fill_queue[fill_queue_len];
  fill_credits := fill_credits + 1;
  settle();
end;

ruleset b: bank_t do
  rule "bank writes fill"
    fill_buffer_len[b] > 0
  ==>
  begin
    sram[fill_buffer[b][0].slot] := fill_buffer[b][0].cell;
    for i: fbidx_t do
      if i + 1 < fill_buffer_len[b] then
        fill_buffer[b][i] := fill_buffer[b][i + 1];
      end;
    end;
    fill_buffer_len[b] := fill_buffer_len[b] - 1;
    undefine fill_buffer[b][fill_buffer_len[b]];
    settle();
  end;
end;

-- attention reads on one lane
ruleset s: slot_t do
  rule "host sends read"
    reads < READS & !slice_full
  ==>
  begin
    slice.slot := s;
    slice.checked := host[s] = H_DRAFT | host[s] = H_COMMITTED;
    if slice.checked then
      slice.lower := reference[s].ver;
      undefine slice.limit;
      slice.early := dec.phase != D_WORDS;
      slice.held := false;
    end;
    slice_full := true;
    reads := reads + 1;
    settle();
  end;
end;

-- the read leaves the hazard stage, reads the SRAM and returns in one step;
-- the skid buffer and its credits are left to the pipeline model
rule "bank reads for attention"
  slice_full & !read_hit(slice.slot)
==>
begin
  if slice.checked then
    assert sram[slice.slot].ver >= slice.lower "read returns content older than its request";
    assert slice.held | isundefined(slice.limit) | sram[slice.slot].ver < slice.limit
      "read that passed before an accept returns that accept's data";
  end;
  undefine slice;
  slice_full := false;
  settle();
end;

rule "idle"
  quiescent()
==>
begin
end;

startstate
begin
  for s: slot_t do
    host[s] := H_DRAFT;
    free_map[s] := true;
    slot_map[s] := SM_DRAFT;
    owner[s] := ACCEPTS;
    pending_map[s] := false;
    sram[s].token := s;
    sram[s].ver := 0;
  end;
  reference := sram;
  accepts := 0;
  lastwords := 0;
  reports := 0;
  allocs := 0;
  fills := 0;
  reads := 0;
  refusals := 0;
  fill_credits := FILL_CREDITS;
  undefine dec;
  dec.phase := D_IDLE;
  records := 0;
  undefine freed_of;
  undefine queue;
  queue_len := 0;
  undefine table;
  table_len := 0;
  undefine fill_queue;
  fill_queue_len := 0;
  undefine fill_buffer;
  for b: bank_t do
    fill_buffer_len[b] := 0;
  end;
  undefine slice;
  slice_full := false;
end;

invariant "one write in flight per slot"
  forall s: slot_t do writes_in_flight(s) <= 1 end;

invariant "memory matches the reference when idle"
  quiescent() -> forall s: slot_t do sram[s].token = reference[s].token end;
