-- XGEM fragment messages of one context bank, one message at a time

const
  NPORT : 2;
  NLANE : 1;
  NSDU : 2;
  NFRAG : 3;
  QDEPTH : 2;
  LOSS_MOD : 8;
  MAX_LOSSES : 3;
  MAX_CORE_RESETS : 1;

  -- rules, set as the design keeps them
  HEC_IS_LOSS : 1;
  SNAPSHOT_WRITEBACK : 1;
  CUT_ENDS_SDU : 1;
  HOLD_POOL : 1;
  JOIN_POOL : 1;

  -- rules considered and not adopted
  CLOSED_CHECKS_LOSS : 0;
  CORE_RESET_IS_LOSS : 0;

  -- input and properties that single checks change
  MOVE_LANES : 0;
  STRICT_END : 0;
  HEAD_REQUIRED : 0;
  CLEAN_SDU_KEPT : 1;

type
  port_t : 0..NPORT-1;
  lane_t : 0..NLANE-1;
  loss_t : 0..LOSS_MOD-1;
  sdu_t : 0..NSDU;
  frag_t : 0..NFRAG;
  slot_t : 0..QDEPTH-1;
  depth_t : 0..QDEPTH;
  budget_t : 0..MAX_LOSSES;
  resets_t : 0..MAX_CORE_RESETS;

  kind_t : enum { HEAD, TAIL, CUT };
  state_t : enum { CLOSED, OPEN, DISCARD };
  flag_t : enum { PENDING, CLEAN, UNCORRECTABLE };

  -- sdu and idx are the source's truth, never seen by the design
  message_t : record
    kind : kind_t;
    port : port_t;
    loss : loss_t;
    lf : boolean;
    flag : flag_t;
    sdu : sdu_t;
    idx : frag_t;
  end;

  -- the context row, with the truth about the SDU it holds
  context_t : record
    state : state_t;
    sent : boolean;
    loss : loss_t;
    sdu : sdu_t;
    next : frag_t;
    whole : boolean;
    headed : boolean;
  end;

  -- what the bank has taken of the Port-ID's SDU, whatever its context holds
  -- (clean while every fragment from the first came clean under one loss count)
  track_t : record
    clean : boolean;
    sdu : sdu_t;
    next : frag_t;
    loss : loss_t;
  end;

  -- a fragment whose head the bank has taken and whose last beat it has not
  working_t : record
    valid : boolean;
    lane : lane_t;
    row : context_t;
  end;

  -- the fragment that the parser is in the middle of
  current_t : record
    valid : boolean;
    port : port_t;
    lf : boolean;
    loss : loss_t;
    sdu : sdu_t;
    idx : frag_t;
  end;

  lane_rec : record
    count : loss_t;
    current : current_t;
    queue : array [slot_t] of message_t;
    depth : depth_t;
  end;

  source_t : record
    sdu : sdu_t;
    idx : frag_t;
    dropped : boolean;
  end;

var
  lanes : array [lane_t] of lane_rec;
  rows : array [port_t] of context_t;
  working : array [port_t] of working_t;
  sources : array [port_t] of source_t;
  egress_open : array [port_t] of boolean;
  tracks : array [port_t] of track_t;
  ended : array [port_t] of boolean;
  losses_left : budget_t;
  resets_left : resets_t;

-- egress checks

procedure emit(p : port_t; sop : boolean; eop : boolean);
begin
  if sop then
    assert !egress_open[p] "SOP while an SDU of the Port-ID is open at egress";
    egress_open[p] := true;
  else
    assert egress_open[p] "beat of an SDU that was never started";
  endif;
  if eop then
    egress_open[p] := false;
  endif;
end;

procedure emit_error_end(p : port_t; sent : boolean);
begin
  emit(p, !sent, true);
end;

-- sources

procedure advance_source(p : port_t; lf : boolean);
begin
  if lf then
    sources[p].sdu := sources[p].sdu + 1;
    sources[p].idx := 0;
  else
    sources[p].idx := sources[p].idx + 1;
  endif;
end;

function source_done(p : port_t) : boolean;
begin
  return sources[p].sdu = NSDU;
end;

function home_lane(p : port_t) : lane_t;
begin
  return p % NLANE;
end;

procedure push(l : lane_t; m : message_t);
begin
  assert lanes[l].depth < QDEPTH "lane queue overflow";
  lanes[l].queue[lanes[l].depth] := m;
  lanes[l].depth := lanes[l].depth + 1;
end;

procedure pop(l : lane_t; i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < lanes[l].depth then
      lanes[l].queue[j] := lanes[l].queue[j + 1];
    endif;
  endfor;
  lanes[l].depth := lanes[l].depth - 1;
  undefine lanes[l].queue[lanes[l].depth];
end;

procedure record_loss(l : lane_t);
begin
  lanes[l].count := (lanes[l].count + 1) % LOSS_MOD;
end;

-- the parser cuts the fragment in progress

procedure cut_current(l : lane_t);
var m : message_t;
begin
  if lanes[l].current.valid then
    m.kind := CUT;
    m.port := lanes[l].current.port;
    m.loss := lanes[l].current.loss;
    m.lf := false;
    m.flag := CLEAN;
    m.sdu := lanes[l].current.sdu;
    m.idx := lanes[l].current.idx;
    push(l, m);
    sources[lanes[l].current.port].dropped := true;
    undefine lanes[l].current;
    lanes[l].current.valid := false;
  endif;
end;

procedure sweep_rows();
begin
  for p : port_t do
    undefine rows[p];
    rows[p].state := CLOSED;
    rows[p].sent := false;
    if CLOSED_CHECKS_LOSS = 1 then
      rows[p].loss := 0;
    endif;
  endfor;
end;

procedure forget(p : port_t);
begin
  undefine tracks[p];
  tracks[p].clean := false;
end;

-- truth for the clean SDU property, kept apart from the design's decisions

procedure track_head(p : port_t; m : message_t);
begin
  if m.idx = 0 then
    if ended[p] then
      tracks[p].clean := true;
      tracks[p].sdu := m.sdu;
      tracks[p].next := 1;
      tracks[p].loss := m.loss;
    else
      forget(p);
    endif;
  elsif tracks[p].clean then
    if tracks[p].sdu = m.sdu & tracks[p].next = m.idx & tracks[p].loss = m.loss then
      tracks[p].next := m.idx + 1;
    else
      forget(p);
    endif;
  endif;
end;

procedure track_tail(p : port_t; m : message_t; good : boolean);
begin
  if tracks[p].clean & (m.kind != TAIL | m.flag != CLEAN) then
    forget(p);
  endif;
  if CLEAN_SDU_KEPT = 1 & m.kind = TAIL & m.lf & tracks[p].clean then
    assert good "an SDU that reached the bank whole and clean did not leave good";
  endif;
  if m.kind = TAIL & m.lf then
    forget(p);
  endif;
  ended[p] := m.kind = TAIL & m.lf;
end;

-- the bank takes a fragment's first beat

procedure take_head(l : lane_t; m : message_t; fills : boolean);
var
  row : context_t;
  p : port_t;
begin
  p := m.port;
  assert !working[p].valid "two fragments of one Port-ID own its context";

  track_head(p, m);
  row := rows[p];
  switch row.state
  case CLOSED:
    if CLOSED_CHECKS_LOSS = 1 & row.loss != m.loss then
      undefine row;
      row.state := DISCARD;
    else
      row.state := OPEN;
      row.sent := false;
      row.sdu := m.sdu;
      row.next := m.idx + 1;
      row.whole := true;
      if HEAD_REQUIRED = 1 then
        row.headed := m.idx = 0;
      endif;
    endif;
  case OPEN:
    if row.loss != m.loss then
      emit_error_end(p, row.sent);
      undefine row;
      row.state := DISCARD;
    else
      row.whole := row.whole & row.sdu = m.sdu & row.next = m.idx;
      row.next := m.idx + 1;
    endif;
  case DISCARD:
  endswitch;

  if row.state = OPEN & fills & !row.sent then
    emit(p, true, false);
    row.sent := true;
  endif;

  working[p].valid := true;
  working[p].lane := l;
  working[p].row := row;
end;

-- the bank takes a fragment's last beat, or the cut that replaces it

procedure take_tail(l : lane_t; m : message_t);
var
  row : context_t;
  p : port_t;
  loss : loss_t;
  good : boolean;
begin
  p := m.port;
  assert working[p].valid & working[p].lane = l "last beat with no fragment of its Port-ID open";
  row := working[p].row;
  if SNAPSHOT_WRITEBACK = 1 then
    loss := m.loss;
  else
    loss := lanes[l].count;
  endif;

  good := false;
  switch row.state
  case OPEN:
    row.whole := row.whole & m.kind = TAIL & m.flag = CLEAN;
    if m.kind = CUT | m.flag = UNCORRECTABLE then
      emit_error_end(p, row.sent);
      undefine row;
      if m.lf then
        row.state := CLOSED;
      else
        row.state := DISCARD;
      endif;
    elsif m.lf then
      assert row.whole & row.sdu = m.sdu & row.next = m.idx + 1 "an SDU left good that is not an unbroken clean run of one SDU up to LF";
      if HEAD_REQUIRED = 1 then
        assert row.headed "an SDU left good without its first fragment";
      endif;
      emit(p, !row.sent, true);
      good := true;
      undefine row;
      row.state := CLOSED;
    endif;
  case DISCARD:
    if m.lf then
      undefine row;
      row.state := CLOSED;
    endif;
  case CLOSED:
    error "last beat finds its context closed";
  endswitch;

  if row.state = CLOSED then
    row.sent := false;
  endif;
  if row.state = OPEN | (row.state = CLOSED & CLOSED_CHECKS_LOSS = 1) then
    row.loss := loss;
  endif;
  rows[p] := row;
  track_tail(p, m, good);
  undefine working[p];
  working[p].valid := false;
end;

function quiet() : boolean;
begin
  for p : port_t do
    if !source_done(p) then return false; endif;
  endfor;
  for l : lane_t do
    if lanes[l].current.valid | lanes[l].depth > 0 then return false; endif;
  endfor;
  for p : port_t do
    if working[p].valid then return false; endif;
  endfor;
  return true;
end;

procedure reset_all();
begin
  for l : lane_t do
    undefine lanes[l];
    lanes[l].count := 0;
    lanes[l].current.valid := false;
    lanes[l].depth := 0;
  endfor;
  sweep_rows();
  for p : port_t do
    undefine working[p];
    working[p].valid := false;
    egress_open[p] := false;
    forget(p);
    ended[p] := true;
  endfor;
end;

startstate "power up"
begin
  reset_all();
  for p : port_t do
    sources[p].sdu := 0;
    sources[p].idx := 0;
    sources[p].dropped := false;
  endfor;
  losses_left := MAX_LOSSES;
  resets_left := MAX_CORE_RESETS;
end;

-- parser: a fragment header, then its last beat

ruleset p : port_t; l : lane_t; lf : boolean do
  rule "fragment header"
    !source_done(p) & !lanes[l].current.valid & lanes[l].depth < QDEPTH
    & (MOVE_LANES = 1 | l = home_lane(p))
    & (lf | sources[p].idx + 1 < NFRAG)
  ==>
  var m : message_t;
  begin
    m.kind := HEAD;
    m.port := p;
    m.loss := lanes[l].count;
    m.lf := lf;
    m.flag := CLEAN;
    m.sdu := sources[p].sdu;
    m.idx := sources[p].idx;
    push(l, m);
    lanes[l].current.valid := true;
    lanes[l].current.port := p;
    lanes[l].current.lf := lf;
    lanes[l].current.loss := m.loss;
    lanes[l].current.sdu := m.sdu;
    lanes[l].current.idx := m.idx;
    advance_source(p, lf);
  endrule;
endruleset;

ruleset l : lane_t do
  rule "fragment last beat"
    lanes[l].current.valid & lanes[l].depth < QDEPTH
  ==>
  var m : message_t;
  begin
    m.kind := TAIL;
    m.port := lanes[l].current.port;
    m.loss := lanes[l].current.loss;
    m.lf := lanes[l].current.lf;
    m.flag := PENDING;
    m.sdu := lanes[l].current.sdu;
    m.idx := lanes[l].current.idx;
    push(l, m);
    undefine lanes[l].current;
    lanes[l].current.valid := false;
  endrule;
endruleset;

-- codeword flags arrive after the data, in order

ruleset l : lane_t; bad : boolean do
  rule "codeword flag"
    exists i : slot_t do i < lanes[l].depth & lanes[l].queue[i].kind = TAIL & lanes[l].queue[i].flag = PENDING endexists
  ==>
  var done : boolean;
  begin
    done := false;
    for i : slot_t do
      if !done & i < lanes[l].depth then
        if lanes[l].queue[i].kind = TAIL & lanes[l].queue[i].flag = PENDING then
          lanes[l].queue[i].flag := bad ? UNCORRECTABLE : CLEAN;
          done := true;
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- context bank takes a message of a lane

function waits(m : message_t) : boolean;
begin
  return m.kind = TAIL & m.flag = PENDING;
end;

-- A last beat that waits for its flag goes to the hold pool, and the later messages of its
-- Port-ID join it there, so messages of other Port-IDs pass them.
function ready(l : lane_t; i : slot_t) : boolean;
begin
  if i >= lanes[l].depth | waits(lanes[l].queue[i]) then return false; endif;
  if HOLD_POOL = 0 then return i = 0; endif;
  for j : slot_t do
    if j < i & lanes[l].queue[j].port = lanes[l].queue[i].port
       & (JOIN_POOL = 1 | !waits(lanes[l].queue[j])) then
      return false;
    endif;
  endfor;
  return true;
end;

ruleset l : lane_t; i : slot_t; fills : boolean do
  rule "bank"
    ready(l, i) & (fills | lanes[l].queue[i].kind = HEAD)
  ==>
  var m : message_t;
  begin
    m := lanes[l].queue[i];
    pop(l, i);
    if m.kind = HEAD then
      take_head(l, m, fills);
    elsif m.kind = TAIL | CUT_ENDS_SDU = 1 then
      take_tail(l, m);
    else
      -- without a rule for cuts the working copy is simply abandoned
      undefine working[m.port];
      working[m.port].valid := false;
      track_tail(m.port, m, false);
    endif;
  endrule;
endruleset;

-- losses on a lane, each may take the next fragment of one Port-ID

ruleset l : lane_t; p : port_t; take : boolean; lf : boolean do
  rule "lost burst"
    losses_left > 0 & !lanes[l].current.valid
    & (!take | (!source_done(p) & (MOVE_LANES = 1 | l = home_lane(p)) & (lf | sources[p].idx + 1 < NFRAG)))
  ==>
  begin
    losses_left := losses_left - 1;
    record_loss(l);
    if take then
      advance_source(p, lf);
      sources[p].dropped := true;
    endif;
  endrule;

  rule "codeword dropped"
    losses_left > 0
    & (!take | (!source_done(p) & (MOVE_LANES = 1 | l = home_lane(p)) & (lf | sources[p].idx + 1 < NFRAG)))
    & (lanes[l].current.valid | take)
    & (!lanes[l].current.valid | lanes[l].depth < QDEPTH)
  ==>
  begin
    losses_left := losses_left - 1;
    cut_current(l);
    record_loss(l);
    if take then
      advance_source(p, lf);
      sources[p].dropped := true;
    endif;
  endrule;

  rule "lane reset"
    losses_left > 0
    & (!take | (!source_done(p) & (MOVE_LANES = 1 | l = home_lane(p)) & (lf | sources[p].idx + 1 < NFRAG)))
    & (!lanes[l].current.valid | lanes[l].depth < QDEPTH)
  ==>
  begin
    losses_left := losses_left - 1;
    cut_current(l);
    record_loss(l);
    if take then
      advance_source(p, lf);
      sources[p].dropped := true;
    endif;
  endrule;

  rule "HEC failure cuts the allocation"
    take & !lanes[l].current.valid & !source_done(p)
    & (MOVE_LANES = 1 | l = home_lane(p)) & (lf | sources[p].idx + 1 < NFRAG)
    & (HEC_IS_LOSS = 0 | losses_left > 0)
  ==>
  begin
    if HEC_IS_LOSS = 1 then
      losses_left := losses_left - 1;
      record_loss(l);
    endif;
    advance_source(p, lf);
    sources[p].dropped := true;
  endrule;
endruleset;

rule "core reset"
  resets_left > 0 & (CORE_RESET_IS_LOSS = 0 | losses_left > 0)
==>
begin
  resets_left := resets_left - 1;
  if CORE_RESET_IS_LOSS = 1 then
    losses_left := losses_left - 1;
  endif;
  reset_all();
  if CORE_RESET_IS_LOSS = 1 then
    for l : lane_t do
      record_loss(l);
    endfor;
  endif;
  for p : port_t do
    sources[p].dropped := true;
  endfor;
endrule;

-- end of a run: every SDU still open at egress has lost its rest

rule "traffic ends"
  quiet()
==>
begin
  for p : port_t do
    if STRICT_END = 1 then
      assert !egress_open[p] "an SDU started at egress is never ended";
    else
      assert !egress_open[p] | sources[p].dropped "an SDU started at egress is never ended";
    endif;
    assert egress_open[p] -> rows[p].state = OPEN "an SDU open at egress has no open context";
  endfor;
  reset_all();
  for p : port_t do
    sources[p].sdu := 0;
    sources[p].idx := 0;
    sources[p].dropped := false;
  endfor;
  losses_left := MAX_LOSSES;
  resets_left := MAX_CORE_RESETS;
endrule;

invariant "egress open only with an open context or a fragment in the bank"
  forall p : port_t do
    egress_open[p] -> (rows[p].state = OPEN | working[p].valid)
  endforall;
