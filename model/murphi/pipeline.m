const
  SLOTS: 4;
  BANKS: 4;
  BEATS: 2;
  WINDOW: 3;
  LANE: 2;
  ACCEPTS: 2;
  FILLS: 1;
  READS: 2;
  -- refusals by reads of slots outside the model, in any bank
  REFUSALS: 2;
  TABLE_DEPTH: 3;
  QUEUE_DEPTH: 2;
  PATH_RECORDS: 2;
  FILL_CREDITS: 2;
  FILL_QUEUE_DEPTH: 2;
  FILL_DEPTH: 1;
  SKID_DEPTH: 2;
  NO_MATCH: 1 << TABLE_DEPTH;

  -- broken variants: 1 no rule 3, 2 map bit cleared at the descriptor
  -- write, 3 fill head held by map bit and table only, 4 rule 3 without the
  -- chain, 5 rule 3 closed over the chain in the cycle of the refusal,
  -- 6 window holds older fills
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  bank_t: 0..BANKS-1;
  pos_t: 0..WINDOW-1;
  npos_t: 0..WINDOW;
  path_t: 0..ACCEPTS-1;
  npath_t: 0..ACCEPTS;
  shape_t: 0..2;
  token_t: 0..SLOTS*BEATS+FILLS-1;
  ver_t: 0..ACCEPTS+FILLS;
  edge_t: 0..7;
  age_t: 0..2*SKID_DEPTH+3;
  quiet_t: 0..3;
  tidx_t: 0..TABLE_DEPTH-1;
  tlen_t: 0..TABLE_DEPTH;
  qidx_t: 0..QUEUE_DEPTH-1;
  qlen_t: 0..QUEUE_DEPTH;
  fqidx_t: 0..FILL_QUEUE_DEPTH-1;
  fqlen_t: 0..FILL_QUEUE_DEPTH;
  fbidx_t: 0..FILL_DEPTH-1;
  fblen_t: 0..FILL_DEPTH;
  skidx_t: 0..SKID_DEPTH-1;
  sklen_t: 0..SKID_DEPTH;
  match_t: 0..(1 << TABLE_DEPTH)-1;
  choice_t: 0..3;
  bank_set_t: array [bank_t] of boolean;
  entry_set_t: array [tidx_t] of boolean;
  entry_bank_t: array [tidx_t] of bank_t;

  cell_t: record
    token: token_t;
    ver: ver_t;
  end;

  host_state_t: enum { H_DRAFT, H_COMMITTED, H_VACATING };
  phase_t: enum { D_IDLE, D_WORD1, D_WORD2, D_REMAP, D_DESC };
  beat_state_t: enum { WAITING, INFLIGHT, WRITTEN };

  move_t: record
    src: slot_t;
    dst: slot_t;
    expect: array [beat_t] of token_t;
    wver: array [beat_t] of ver_t;
  end;

  desc_t: record
    eop: boolean;
    tag: path_t;
    mv: move_t;
  end;

  beat_rec_t: record
    st: beat_state_t;
    edge: edge_t;
    refused: boolean;
    data: token_t;
    pulse: boolean;
    recancelled: boolean;
  end;

  entry_t: record
    live: boolean;
    eop: boolean;
    tag: path_t;
    mv: move_t;
    beat: array [beat_t] of beat_rec_t;
  end;

  decode_t: record
    phase: phase_t;
    idx: path_t;
    dst: slot_t;
    moves: array [pos_t] of move_t;
    nmoves: npos_t;
    accepted: npos_t;
    next: npos_t;
    freed: array [slot_t] of boolean;
  end;

  fill_t: record
    slot: slot_t;
    beat: beat_t;
    cell: cell_t;
    older: boolean;
    lastwords: npath_t;
  end;

  read_t: record
    slot: slot_t;
    beat: beat_t;
    checked: boolean;
    lower: ver_t;
    limit: ver_t;
    early: boolean;
    held: boolean;
    age: age_t;
  end;

var
  cyc: 0..1;
  choices: array [choice_t] of 0..NO_MATCH;
  quiet: quiet_t;
  took: boolean;

  -- host view and budgets
  host: array [slot_t] of host_state_t;
  accepts: npath_t;
  lastwords: npath_t;
  reports: npath_t;
  fills: 0..FILLS;
  reads: 0..READS;
  refusals: 0..REFUSALS;
  fill_credits: 0..FILL_CREDITS;

  -- top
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
  slice: read_t;
  slice_full: boolean;

  -- banks
  fill_buffer: array [bank_t] of array [fbidx_t] of fill_t;
  fill_buffer_len: array [bank_t] of fblen_t;
  requests: array [skidx_t] of read_t;
  requests_len: sklen_t;
  returns_len: sklen_t;
  sram: array [slot_t] of array [beat_t] of cell_t;

  reference: array [slot_t] of array [beat_t] of cell_t;

-- helpers

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function in_window(base: slot_t; s: slot_t): boolean;
begin
  return (s + SLOTS - base) % SLOTS < WINDOW;
end;

function is_move(i: tidx_t): boolean;
begin
  return i < table_len & table[i].live & !table[i].eop;
end;

function fill_pending_for(s: slot_t; k: beat_t): boolean;
begin
  for i: fqidx_t do
    if i < fill_queue_len & fill_queue[i].slot = s & fill_queue[i].beat = k then
      return true;
    end;
  end;
  for b: bank_t do
    for i: fbidx_t do
      if i < fill_buffer_len[b] & fill_buffer[b][i].slot = s & fill_buffer[b][i].beat = k then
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

function table_hit(s: slot_t; k: beat_t): boolean;
begin
  for i: tidx_t do
    if is_move(i) & table[i].mv.dst = s & table[i].beat[k].st != WRITTEN then
      return true;
    end;
  end;
  return false;
end;

function window_hold(s: slot_t): boolean;
begin
  return (dec.phase = D_WORD1 | dec.phase = D_WORD2 | dec.phase = D_REMAP) & in_window(dec.dst, s);
end;

function read_hit(s: slot_t; k: beat_t): boolean;
begin
  return table_hit(s, k) | pending_map[s] | fill_pending_for(s, k) | window_hold(s);
end;

function fill_held(f: fill_t): boolean;
begin
  if pending_map[f.slot] | table_hit(f.slot, f.beat) then
    return true;
  end;
  -- a newer fill also waits for the map bits of the accept before it
  return FAULT != 3 & dec.phase = D_REMAP & in_window(dec.dst, f.slot) & (!f.older | FAULT = 6);
end;

function read_done(i: tidx_t; k: beat_t): boolean;
begin
  return table[i].beat[k].st = WRITTEN
       | (table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge >= 2 & !table[i].beat[k].refused);
end;

-- rule 1 and rule 2 for beat k of entry y
function eligible(y: tidx_t; k: beat_t): boolean;
begin
  if !is_move(y) then
    return false;
  end;
  if table[y].beat[k].st != WAITING then
    return false;
  end;
  for x: tidx_t do
    if x < y & is_move(x) then
      if table[x].mv.dst = table[y].mv.src | table[x].mv.dst = table[y].mv.dst then
        return false;
      end;
      if table[x].mv.src = table[y].mv.dst & table[x].beat[k].st = WAITING then
        return false;
      end;
    end;
  end;
  return true;
end;

function in_match(m: match_t; y: tidx_t): boolean;
begin
  return (m / (1 << y)) % 2 = 1;
end;

-- the oldest eligible entry of a bank pair, or TABLE_DEPTH for none
function candidate(sb: bank_t; db: bank_t; k: beat_t): tlen_t;
begin
  for y: tidx_t do
    if eligible(y, k) then
      if bank_of(table[y].mv.src) = sb & bank_of(table[y].mv.dst) = db then
        return y;
      end;
    end;
  end;
  return TABLE_DEPTH;
end;

-- an in-flight beat at edge 3 whose refusal has reached the top
function refusal_at_top(i: tidx_t; k: beat_t): boolean;
begin
  return is_move(i) & table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge = 3 & table[i].beat[k].refused;
end;

-- rule 3: x's beat k is refused or was cancelled in the previous cycle
function cancel_source(x: tidx_t; k: beat_t): boolean;
begin
  if FAULT = 1 | !is_move(x) then
    return false;
  end;
  return refusal_at_top(x, k) | (table[x].beat[k].pulse & FAULT != 4 & FAULT != 5);
end;

function cancelled_now(y: tidx_t; k: beat_t): boolean;
var hit: array [tidx_t] of boolean;
begin
  if !is_move(y) | table[y].beat[k].st != INFLIGHT then
    return false;
  end;
  for x: tidx_t do
    hit[x] := false;
    if x <= y & is_move(x) & table[x].beat[k].st = INFLIGHT then
      for z: tidx_t do
        if z < x & (cancel_source(z, k) | (FAULT = 5 & hit[z])) & table[z].mv.src = table[x].mv.dst then
          hit[x] := true;
        end;
      end;
    end;
  end;
  return hit[y];
end;

function reissued_now(i: tidx_t; k: beat_t): boolean;
begin
  return refusal_at_top(i, k) & !cancelled_now(i, k);
end;

-- a set of table entries that may issue together: each the oldest eligible
-- entry of its bank pair, at most one beat for each source and each
-- destination bank, none on a bank that a re-issue takes
function fits(m: match_t; oldest: entry_set_t; sb: entry_bank_t; db: entry_bank_t;
              src_free: bank_set_t; dst_free: bank_set_t): boolean;
begin
  for y: tidx_t do
    if in_match(m, y) then
      if !oldest[y] then
        return false;
      end;
      if !src_free[sb[y]] | !dst_free[db[y]] then
        return false;
      end;
      for z: tidx_t do
        if z < y & in_match(m, z) & (sb[z] = sb[y] | db[z] = db[y]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function size_of(m: match_t): tlen_t;
var n: tlen_t;
begin
  n := 0;
  for y: tidx_t do
    if in_match(m, y) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the choices of the next cycle: every maximal set, restricted to complete
-- permutations of the free banks when one exists
procedure compute_choices();
var k: beat_t;
    oldest: entry_set_t;
    sb: entry_bank_t;
    db: entry_bank_t;
    src_free: bank_set_t;
    dst_free: bank_set_t;
    nsrc: 0..BANKS;
    ndst: 0..BANKS;
    best: tlen_t;
    maximal: boolean;
    n: 0..4;
begin
  k := (cyc + 1) % 2;
  for b: bank_t do
    src_free[b] := true;
    dst_free[b] := true;
  end;
  for y: tidx_t do
    oldest[y] := false;
    sb[y] := 0;
    db[y] := 0;
    if is_move(y) then
      sb[y] := bank_of(table[y].mv.src);
      db[y] := bank_of(table[y].mv.dst);
      for j: beat_t do
        if reissued_now(y, j) then
          src_free[sb[y]] := false;
          dst_free[db[y]] := false;
        end;
      end;
      oldest[y] := eligible(y, k);
    end;
  end;
  for y: tidx_t do
    for z: tidx_t do
      if z < y & oldest[z] & oldest[y] & sb[z] = sb[y] & db[z] = db[y] then
        oldest[y] := false;
      end;
    end;
  end;
  nsrc := 0;
  ndst := 0;
  for b: bank_t do
    if src_free[b] then
      nsrc := nsrc + 1;
    end;
    if dst_free[b] then
      ndst := ndst + 1;
    end;
  end;
  best := 0;
  for m: match_t do
    if fits(m, oldest, sb, db, src_free, dst_free) & size_of(m) > best then
      best := size_of(m);
    end;
  end;
  for c: choice_t do
    choices[c] := NO_MATCH;
  end;
  n := 0;
  for m: match_t do
    if fits(m, oldest, sb, db, src_free, dst_free) then
      maximal := true;
      for y: tidx_t do
        if !in_match(m, y) & fits(m + (1 << y), oldest, sb, db, src_free, dst_free) then
          maximal := false;
        end;
      end;
      if maximal & (size_of(m) = best | (best < nsrc & best < ndst)) then
        assert n < 4 "more choices of new beats than the model keeps";
        choices[n] := m;
        n := n + 1;
      end;
    end;
  end;
end;

function move_read_bank_busy(b: bank_t): boolean;
begin
  for i: tidx_t do
    for k: beat_t do
      if is_move(i) & table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge = 1
         & bank_of(table[i].mv.src) = b & !cancelled_now(i, k) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the lane's head request takes the read port unless a move write uses its
-- sub-bank
function lane_granted(): boolean;
begin
  if requests_len = 0 then
    return false;
  end;
  for i: tidx_t do
    if is_move(i) & bank_of(table[i].mv.dst) = LANE & table[i].beat[requests[0].beat].st = INFLIGHT then
      if table[i].beat[requests[0].beat].edge = 6 & !cancelled_now(i, requests[0].beat) then
        return false;
      end;
    end;
  end;
  return true;
end;

function writes_in_flight(s: slot_t; k: beat_t): 0..TABLE_DEPTH+BANKS*FILL_DEPTH;
var n: 0..TABLE_DEPTH+BANKS*FILL_DEPTH;
begin
  n := 0;
  for i: tidx_t do
    if is_move(i) & table[i].mv.dst = s & table[i].beat[k].st = INFLIGHT then
      n := n + 1;
    end;
  end;
  for b: bank_t do
    for i: fbidx_t do
      if i < fill_buffer_len[b] & fill_buffer[b][i].slot = s & fill_buffer[b][i].beat = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function busy(): boolean;
begin
  return dec.phase != D_IDLE | queue_len > 0 | table_len > 0 | fill_queue_len > 0
       | exists b: bank_t do fill_buffer_len[b] > 0 end
       | slice_full | requests_len > 0;
end;

function shape_allowed(shape: shape_t): boolean;
begin
  -- the host names no slot that an earlier accept frees before its report
  switch shape
    case 0: return host[1] != H_VACATING & host[2] != H_VACATING & host[3] != H_VACATING & host[0] != H_VACATING;
    case 1: return host[2] != H_VACATING & host[0] != H_VACATING;
    else return host[0] != H_VACATING & host[1] != H_VACATING & host[2] != H_VACATING;
  end;
  return false;
end;

-- table upkeep

procedure undefine_beat(var r: beat_rec_t);
begin
  undefine r.edge;
  undefine r.refused;
  undefine r.data;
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

procedure mark_held();
begin
  if slice_full & slice.checked & !slice.held then
    if read_hit(slice.slot, slice.beat) then
      cover "read held by an accept in decode" window_hold(slice.slot) & !pending_map[slice.slot];
      slice.held := true;
      undefine slice.limit;
      undefine slice.early;
    end;
  end;
end;

-- host

ruleset s: slot_t; k: beat_t do
  rule "host requests read"
    bank_of(s) = LANE & reads < READS & !slice_full
  ==>
  begin
    slice.slot := s;
    slice.beat := k;
    slice.checked := host[s] != H_VACATING;
    if slice.checked then
      slice.lower := reference[s][k].ver;
      undefine slice.limit;
      slice.early := !(dec.phase = D_WORD1 | dec.phase = D_WORD2);
      slice.held := false;
    end;
    undefine slice.age;
    slice_full := true;
    reads := reads + 1;
  end;

  rule "host sends fill"
    fills < FILLS & fill_credits > 0 & fill_queue_len < FILL_QUEUE_DEPTH & host[s] != H_VACATING
  ==>
  begin
    cover "fill of a pending destination" pending_map[s] | table_hit(s, k);
    cover "fill after the last word before the map bits" dec.phase = D_REMAP & in_window(dec.dst, s);
    reference[s][k].token := SLOTS * BEATS + fills;
    reference[s][k].ver := reference[s][k].ver + 1;
    fill_queue[fill_queue_len].slot := s;
    fill_queue[fill_queue_len].beat := k;
    fill_queue[fill_queue_len].cell := reference[s][k];
    fill_queue[fill_queue_len].older := false;
    fill_queue[fill_queue_len].lastwords := lastwords;
    fill_queue_len := fill_queue_len + 1;
    fill_credits := fill_credits - 1;
    fills := fills + 1;
  end;
end;

-- accept shapes, all with destination base 0:
-- 0 base 1, positions 0 to 2 accepted: 1->0, 2->1, 3->2, frees 3
-- 1 base 0, position 2 accepted: 2->0, frees 2
-- 2 base 0, positions 1 and 2 accepted, 0 to 2 drafts: 1->0, 2->1, frees 2
ruleset shape: shape_t do
  rule "host sends accept"
    dec.phase = D_IDLE & accepts < ACCEPTS & shape_allowed(shape)
  ==>
  begin
    dec.phase := D_WORD1;
    dec.idx := accepts;
    dec.dst := 0;
    for s: slot_t do
      dec.freed[s] := false;
    end;
    switch shape
      case 0:
        dec.accepted := 3;
        for i: pos_t do
          dec.moves[i].src := i + 1;
          dec.moves[i].dst := i;
        end;
        dec.freed[3] := true;
      case 1:
        dec.accepted := 1;
        dec.moves[0].src := 2;
        dec.moves[0].dst := 0;
        dec.freed[2] := true;
      else
        dec.accepted := 2;
        dec.moves[0].src := 1;
        dec.moves[0].dst := 0;
        dec.moves[1].src := 2;
        dec.moves[1].dst := 1;
        dec.freed[2] := true;
    end;
    dec.nmoves := dec.accepted;
    accepts := accepts + 1;

    -- reads already in the lane came before this first word
    if slice_full & slice.checked then
      if !slice.held then
        slice.early := true;
      end;
    end;
    for r: skidx_t do
      if r < requests_len & requests[r].checked then
        if !requests[r].held then
          requests[r].early := true;
        end;
      end;
    end;
    mark_held();
  end;
end;

rule "host takes read data"
  returns_len > 0 & !took
==>
begin
  returns_len := returns_len - 1;
  took := true;
end;

-- one clock cycle
ruleset c: choice_t; refuse: 0..BANKS do
  rule "clock"
    (busy() | accepts < ACCEPTS | fills < FILLS | reads < READS | returns_len > 0)
    & choices[c] != NO_MATCH
    & (refuse < BANKS -> (refusals < REFUSALS & move_read_bank_busy(refuse) & !(refuse = LANE & lane_granted())))
  ==>
  var k: beat_t;
      m: match_t;
      progress: boolean;
      next_table: array [tidx_t] of entry_t;
      next_sram: array [slot_t] of array [beat_t] of cell_t;
      write_now: array [bank_t] of boolean;
      write_beat: array [bank_t] of beat_t;
      xbar_now: array [bank_t] of boolean;
      read_now: array [bank_t] of boolean;
      read_beat: array [bank_t] of beat_t;
      att_grant: boolean;
      cancel: array [tidx_t] of array [beat_t] of boolean;
      reissue: array [tidx_t] of array [beat_t] of boolean;
      issue: array [tidx_t] of boolean;
      refused_here: boolean;
      room: boolean;
      old: array [slot_t] of array [beat_t] of cell_t;
      f: fill_t;
      r: read_t;
      b: bank_t;
      y: tlen_t;
      n: npos_t;
      s: slot_t;
      fill_go: boolean;
      read_go: boolean;
      queue_room: boolean;
  begin
    k := (cyc + 1) % 2;
    m := choices[c];
    progress := false;

    -- decisions from the registered state
    for bb: bank_t do
      write_now[bb] := false;
      xbar_now[bb] := false;
      read_now[bb] := false;
      undefine write_beat[bb];
      undefine read_beat[bb];
    end;
    for i: tidx_t do
      for j: beat_t do
        cancel[i][j] := cancelled_now(i, j);
        reissue[i][j] := reissued_now(i, j);
        if is_move(i) & table[i].beat[j].st = INFLIGHT & !cancel[i][j] then
          if table[i].beat[j].edge = 6 then
            assert !write_now[bank_of(table[i].mv.dst)] "two move writes in one bank";
            write_now[bank_of(table[i].mv.dst)] := true;
            write_beat[bank_of(table[i].mv.dst)] := j;
          end;
          if table[i].beat[j].edge = 5 then
            xbar_now[bank_of(table[i].mv.dst)] := true;
          end;
        end;
        if cancel[i][j] then
          assert table[i].beat[j].edge <= 4 "cancel reaches a beat past the crossbar input";
        end;
      end;
    end;
    att_grant := requests_len > 0
               & !(write_now[LANE] & write_beat[LANE] = requests[0].beat);
    if att_grant then
      read_now[LANE] := true;
      read_beat[LANE] := requests[0].beat;
    end;
    for i: tidx_t do
      issue[i] := in_match(m, i);
    end;
    room := table_len < TABLE_DEPTH;
    queue_room := queue_len < QUEUE_DEPTH;
    fill_go := false;
    if fill_queue_len > 0 then
      fill_go := !fill_held(fill_queue[0]) & fill_buffer_len[bank_of(fill_queue[0].slot)] < FILL_DEPTH
               & !xbar_now[bank_of(fill_queue[0].slot)];
    end;
    read_go := false;
    if slice_full then
      read_go := !read_hit(slice.slot, slice.beat) & requests_len + returns_len < SKID_DEPTH;
    end;
    next_table := table;
    next_sram := sram;

    -- move pipeline
    for i: tidx_t do
      if is_move(i) then
        for j: beat_t do
          next_table[i].beat[j].pulse := false;
          if table[i].beat[j].st = INFLIGHT then
            progress := true;
            if cancel[i][j] then
              cover "cancel passed down a chain"
                exists x: tidx_t do x < i & is_move(x) & table[x].beat[j].pulse & table[x].mv.src = table[i].mv.dst end;
              next_table[i].beat[j].st := WAITING;
              undefine_beat(next_table[i].beat[j]);
              next_table[i].beat[j].pulse := true;
              next_table[i].beat[j].recancelled := true;
            else
              switch table[i].beat[j].edge
                case 1:
                  -- macro samples the read, or the arbiter refuses it
                  b := bank_of(table[i].mv.src);
                  refused_here := (b = LANE & att_grant) | b = refuse;
                  next_table[i].beat[j].edge := 2;
                  if refused_here then
                    cover "move read refused by a read of the modelled lane" b = LANE & att_grant;
                    cover "cancelled beat refused on its re-read" table[i].beat[j].recancelled;
                    next_table[i].beat[j].refused := true;
                    if b = refuse then
                      refusals := refusals + 1;
                    end;
                  else
                    assert !read_now[b] "two reads in one bank";
                    read_now[b] := true;
                    read_beat[b] := j;
                    assert !older_fill_pending(table[i].tag) "move reads before an older fill is written";
                    assert !exists x: tidx_t do x < i & is_move(x) & table[x].mv.dst = table[i].mv.src
                      & table[x].beat[j].st != WRITTEN end "move reads a beat before an older move writes it";
                    next_table[i].beat[j].data := sram[table[i].mv.src][j].token;
                  end;
                case 3:
                  if reissue[i][j] then
                    next_table[i].beat[j].edge := 0;
                    next_table[i].beat[j].refused := false;
                    undefine next_table[i].beat[j].data;
                  else
                    next_table[i].beat[j].edge := 4;
                  end;
                case 6:
                  -- macro samples the write and the top marks the beat written
                  assert !table[i].beat[j].refused "refused beat reaches the write";
                  assert table[i].beat[j].data = table[i].mv.expect[j]
                    "destination beat does not get its source's data";
                  assert !older_fill_pending(table[i].tag) "move writes before an older fill is written";
                  assert !exists x: tidx_t do x < i & is_move(x)
                    & ((table[x].mv.src = table[i].mv.dst & !read_done(x, j))
                     | (table[x].mv.dst = table[i].mv.dst & table[x].beat[j].st != WRITTEN)) end
                    "move writes a beat before an older move has read and written it";
                  cover "move writes the beat of a read held behind a stalled return"
                    slice_full & slice.slot = table[i].mv.dst & slice.beat = j & returns_len > 0;
                  next_sram[table[i].mv.dst][j].token := table[i].beat[j].data;
                  next_sram[table[i].mv.dst][j].ver := table[i].mv.wver[j];
                  next_table[i].beat[j].st := WRITTEN;
                  undefine_beat(next_table[i].beat[j]);
                else
                  next_table[i].beat[j].edge := table[i].beat[j].edge + 1;
              end;
            end;
          end;
        end;
        if issue[i] then
          progress := true;
          next_table[i].beat[k].st := INFLIGHT;
          next_table[i].beat[k].edge := 0;
          next_table[i].beat[k].refused := false;
        end;
        if forall j: beat_t do next_table[i].beat[j].st = WRITTEN end then
          next_table[i].live := false;
          undefine next_table[i].eop;
          undefine next_table[i].tag;
          undefine next_table[i].mv;
          undefine next_table[i].beat;
        end;
      end;
    end;

    -- end of path: free report in accept order
    if table_len > 0 then
      if table[0].live & table[0].eop then
        progress := true;
        assert table[0].tag = reports "free report out of accept order";
        for t: slot_t do
          if freed_of[table[0].tag][t] then
            assert !exists i: tidx_t do is_move(i) & (table[i].mv.src = t | table[i].mv.dst = t) end
              "slot freed while a move still uses it";
            host[t] := H_DRAFT;
          end;
        end;
        undefine freed_of[table[0].tag];
        records := records - 1;
        reports := reports + 1;
        next_table[0].live := false;
        undefine next_table[0].eop;
        undefine next_table[0].tag;
      end;
    end;

    -- attention read in the lane's bank
    if att_grant then
      progress := true;
      r := requests[0];
      if r.checked then
        assert r.age <= 2 * SKID_DEPTH + 2 "read waits longer than its bound";
        assert sram[r.slot][r.beat].ver >= r.lower "read returns content older than its request";
        assert r.held | isundefined(r.limit) | sram[r.slot][r.beat].ver < r.limit
          "read that passed before an accept returns that accept's data";
      end;
      for i: skidx_t do
        if i + 1 < requests_len then
          requests[i] := requests[i + 1];
        end;
      end;
      requests_len := requests_len - 1;
      undefine requests[requests_len];
      returns_len := returns_len + 1;
    end;
    for i: skidx_t do
      if i < requests_len & requests[i].checked then
        if requests[i].age < 2 * SKID_DEPTH + 3 then
          requests[i].age := requests[i].age + 1;
        end;
      end;
    end;

    -- decoder and remap
    switch dec.phase
      case D_WORD1:
        progress := true;
        dec.phase := D_WORD2;
      case D_WORD2:
        -- last word: older fills, reference copy, read limits
        progress := true;
        for i: fqidx_t do
          if i < fill_queue_len then
            fill_queue[i].older := true;
          end;
        end;
        for bb: bank_t do
          for i: fbidx_t do
            if i < fill_buffer_len[bb] then
              fill_buffer[bb][i].older := true;
            end;
          end;
        end;
        old := reference;
        for i: pos_t do
          if i < dec.nmoves then
            for j: beat_t do
              cover "fill just before an accept that moves the beat" fill_pending_for(dec.moves[i].src, j);
              dec.moves[i].expect[j] := old[dec.moves[i].src][j].token;
              dec.moves[i].wver[j] := reference[dec.moves[i].dst][j].ver + 1;
              reference[dec.moves[i].dst][j].token := old[dec.moves[i].src][j].token;
              reference[dec.moves[i].dst][j].ver := dec.moves[i].wver[j];
              if slice_full & slice.checked then
                if !slice.held & slice.early & slice.slot = dec.moves[i].dst & slice.beat = j then
                  slice.limit := dec.moves[i].wver[j];
                end;
              end;
              for q: skidx_t do
                if q < requests_len & requests[q].checked then
                  if !requests[q].held & requests[q].early & requests[q].slot = dec.moves[i].dst & requests[q].beat = j then
                    requests[q].limit := dec.moves[i].wver[j];
                  end;
                end;
              end;
            end;
            cover "two accepts name one destination" pending_map[dec.moves[i].dst]
              | exists x: tidx_t do is_move(x) & table[x].mv.dst = dec.moves[i].dst end;
            host[dec.moves[i].dst] := H_COMMITTED;
          else
            undefine dec.moves[i];
          end;
        end;
        for t: slot_t do
          if dec.freed[t] then
            host[t] := H_VACATING;
          end;
        end;
        lastwords := lastwords + 1;
        dec.phase := D_REMAP;
      case D_REMAP:
        if !older_flag_pending()
           & forall i: pos_t do i < dec.nmoves -> !pending_map[dec.moves[i].dst] end
           & records < PATH_RECORDS then
          progress := true;
          for i: pos_t do
            if i < dec.nmoves then
              pending_map[dec.moves[i].dst] := true;
            end;
          end;
          records := records + 1;
          freed_of[dec.idx] := dec.freed;
          undefine dec.freed;
          dec.next := 0;
          dec.phase := D_DESC;
        end;
    else
    end;

    -- table load and descriptor write share the queue
    table := next_table;
    compact_head();
    if room & queue_len > 0 then
      progress := true;
      table[table_len].live := true;
      table[table_len].eop := queue[0].eop;
      table[table_len].tag := queue[0].tag;
      if queue[0].eop then
        undefine table[table_len].mv;
        undefine table[table_len].beat;
      else
        table[table_len].mv := queue[0].mv;
        for j: beat_t do
          table[table_len].beat[j].st := WAITING;
          undefine_beat(table[table_len].beat[j]);
          table[table_len].beat[j].pulse := false;
          table[table_len].beat[j].recancelled := false;
        end;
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
    end;
    if dec.phase = D_DESC & queue_room then
      progress := true;
      queue[queue_len].tag := dec.idx;
      if dec.next < dec.nmoves then
        queue[queue_len].eop := false;
        queue[queue_len].mv := dec.moves[dec.next];
        if FAULT = 2 then
          pending_map[dec.moves[dec.next].dst] := false;
        end;
        dec.next := dec.next + 1;
      else
        queue[queue_len].eop := true;
        undefine queue[queue_len].mv;
        undefine dec;
        dec.phase := D_IDLE;
      end;
      queue_len := queue_len + 1;
    end;

    -- fill writes: no move write and no read of the sub-bank
    for bb: bank_t do
      if fill_buffer_len[bb] > 0 then
        f := fill_buffer[bb][0];
        if !write_now[bb] & !(read_now[bb] & read_beat[bb] = f.beat) then
          progress := true;
          next_sram[f.slot][f.beat] := f.cell;
          for i: fbidx_t do
            if i + 1 < fill_buffer_len[bb] then
              fill_buffer[bb][i] := fill_buffer[bb][i + 1];
            end;
          end;
          fill_buffer_len[bb] := fill_buffer_len[bb] - 1;
          undefine fill_buffer[bb][fill_buffer_len[bb]];
        end;
      end;
    end;
    sram := next_sram;

    -- fill queue head enters its bank's write bus when no move beat uses it
    if fill_go then
      f := fill_queue[0];
      b := bank_of(f.slot);
      progress := true;
      fill_buffer[b][fill_buffer_len[b]] := f;
      fill_buffer_len[b] := fill_buffer_len[b] + 1;
      for i: fqidx_t do
        if i + 1 < fill_queue_len then
          fill_queue[i] := fill_queue[i + 1];
        end;
      end;
      fill_queue_len := fill_queue_len - 1;
      undefine fill_queue[fill_queue_len];
      fill_credits := fill_credits + 1;
    end;

    -- hazard stage
    if read_go then
      progress := true;
      requests[requests_len] := slice;
      if slice.checked then
        requests[requests_len].age := 0;
      end;
      requests_len := requests_len + 1;
      undefine slice;
      slice_full := false;
    end;
    mark_held();

    -- watchdog: a busy engine that moves nothing, while the host takes its
    -- returns, has stopped
    if busy() & !progress & returns_len = 0 then
      quiet := quiet + 1;
    else
      quiet := 0;
    end;
    cyc := 1 - cyc;
    took := false;
    compute_choices();
  end;
end;

rule "idle"
  !busy() & accepts = ACCEPTS & fills = FILLS & reads = READS & returns_len = 0
==>
begin
end;

startstate
begin
  cyc := 0;
  quiet := 0;
  took := false;
  for s: slot_t do
    host[s] := H_DRAFT;
    pending_map[s] := false;
    for k: beat_t do
      sram[s][k].token := s * BEATS + k;
      sram[s][k].ver := 0;
    end;
  end;
  reference := sram;
  accepts := 0;
  lastwords := 0;
  reports := 0;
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
  undefine requests;
  requests_len := 0;
  returns_len := 0;
  compute_choices();
end;

invariant "no deadlock"
  quiet < 3;

invariant "one write in flight per beat"
  forall s: slot_t do forall k: beat_t do writes_in_flight(s, k) <= 1 end end;

invariant "memory matches the reference when idle"
  !busy() -> forall s: slot_t do forall k: beat_t do sram[s][k].token = reference[s][k].token end end;
