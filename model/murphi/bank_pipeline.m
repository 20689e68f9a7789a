-- Context crossbar and bank read-modify-write pipeline, cycle by cycle

const
  NLANE : 2;
  NBANK : 1;
  NPORT : 2;
  BEAT : 2;
  FRAGMENTS : 2;
  QUEUE : 3;
  MAXOFFSET : 8;

  -- design choices, 1 where the specification must add a rule
  PER_BEAT : 0;
  BYPASS : 1;
  READ_STALL : 1;
  EGRESS_QUEUE : 1;
  FOLLOW : 1;
  REDO : 1;

  -- fewest payload bytes of a fragment, 1 because the parser drops PLI 0
  MIN_BYTES : 1;

type
  lane_t : 0..NLANE-1;
  bank_t : 0..NBANK-1;
  port_t : 0..NPORT-1;
  row_t : 0..(NPORT-1) / NBANK;
  bytes_t : 0..BEAT;
  residue_t : 0..BEAT-1;
  offset_t : 0..MAXOFFSET;
  count_t : 0..FRAGMENTS;
  slot_t : 0..QUEUE-1;
  depth_t : 0..QUEUE;
  outs_t : 0..2;
  state_t : enum { CLOSED, OPEN, DISCARD };

  context_t : record
    state : state_t;
    residue : residue_t;
    sent : boolean;
    loss : boolean;
  end;

  -- egress beat, offset is the truth about its first byte
  out_t : record
    port : port_t;
    sop : boolean;
    eop : boolean;
    damaged : boolean;
    bytes : bytes_t;
    offset : offset_t;
  end;

  -- beat from a reassembly lane; expect is the context that the previous
  -- fragment of the Port-ID leaves in arrival order
  beat_t : record
    valid : boolean;
    lane : lane_t;
    port : port_t;
    first : boolean;
    last : boolean;
    lf : boolean;
    damaged : boolean;
    loss : boolean;
    bytes : bytes_t;
    offset : offset_t;
    expect : context_t;
    result : context_t;
    redo : boolean;
    outs : outs_t;
    out : array [outs_t] of out_t;
  end;

  working_t : record
    valid : boolean;
    port : port_t;
    context : context_t;
  end;

  source_t : record
    left : count_t;
    inside : boolean;
    offset : offset_t;
    loss : boolean;
    flipped : boolean;
    head : beat_t;
    shadow : working_t;
  end;

  bank_rec : record
    sram : array [row_t] of context_t;
    read_data : context_t;
    read_stage : beat_t;
    modify_stage : beat_t;
    write_stage : beat_t;
    pointer : lane_t;
    queue : array [slot_t] of out_t;
    depth : depth_t;
  end;

  egress_t : record
    open : boolean;
    next : offset_t;
  end;

var
  banks : array [bank_t] of bank_rec;
  sources : array [lane_t] of source_t;
  working : array [lane_t] of working_t;
  golden : array [port_t] of context_t;
  egress : array [port_t] of egress_t;
  egress_pointer : bank_t;

function bank_of(p : port_t) : bank_t;
begin
  return p % NBANK;
end;

function row_of(p : port_t) : row_t;
begin
  return p / NBANK;
end;

function closed() : context_t;
var c : context_t;
begin
  undefine c;
  c.state := CLOSED;
  return c;
end;

function discarding(loss : boolean) : context_t;
var c : context_t;
begin
  undefine c;
  c.state := DISCARD;
  c.loss := loss;
  return c;
end;

-- bank function, applied in the modify stage and in arrival order for the golden copy

procedure add_out(var b : beat_t; sop : boolean; eop : boolean; damaged : boolean; bytes : bytes_t; offset : offset_t);
begin
  b.out[b.outs].port := b.port;
  b.out[b.outs].sop := sop;
  b.out[b.outs].eop := eop;
  b.out[b.outs].damaged := damaged;
  b.out[b.outs].bytes := bytes;
  b.out[b.outs].offset := offset;
  b.outs := b.outs + 1;
end;

procedure apply(var b : beat_t; var w : working_t; read : context_t);
var
  c : context_t;
  total : 0..2 * BEAT;
  start : offset_t;
begin
  b.outs := 0;
  undefine b.out;

  if b.first then
    switch read.state
    case CLOSED:
      c.state := OPEN;
      c.residue := 0;
      c.sent := false;
      c.loss := b.loss;
    case OPEN:
      if read.loss != b.loss then
        add_out(b, !read.sent, true, true, 0, 0);
        c := discarding(b.loss);
      else
        c := read;
      endif;
    case DISCARD:
      c := read;
    endswitch;
  elsif PER_BEAT = 1 then
    c := read;
  else
    assert w.valid "beat of a fragment whose first beat was not taken";
    c := w.context;
  endif;

  if c.state = OPEN then
    total := c.residue + b.bytes;
    start := b.offset - c.residue;
    if b.last & b.damaged then
      add_out(b, !c.sent, true, true, 0, 0);
      c := discarding(b.loss);
    elsif b.last & b.lf then
      if total > BEAT then
        add_out(b, !c.sent, false, false, BEAT, start);
        add_out(b, false, true, false, total - BEAT, start + BEAT);
      else
        add_out(b, !c.sent, true, false, total, start);
      endif;
      c := closed();
    else
      if total >= BEAT then
        add_out(b, !c.sent, false, false, BEAT, start);
        c.sent := true;
        c.residue := total - BEAT;
      else
        c.residue := total;
      endif;
    endif;
  endif;

  if b.last then
    if c.state = DISCARD & b.lf then
      c := closed();
    endif;
    if c.state != CLOSED then
      c.loss := b.loss;
    endif;
  endif;
  -- The design's row has no state field, so an open SDU must show a residue byte or a sent beat.
  assert c.state != OPEN | c.sent | c.residue > 0 "an open context carries the closed code";

  if b.last | PER_BEAT = 1 then
    b.result := c;
    undefine w;
    w.valid := false;
  else
    if b.redo then
      b.result := c;
    else
      undefine b.result;
    endif;
    w.valid := true;
    w.port := b.port;
    w.context := c;
  endif;
end;

function reads(b : beat_t) : boolean;
begin
  return b.valid & (b.first | PER_BEAT = 1);
end;

-- a beat that leaves its row unchanged skips the write, unless it took over a dropped one
function writes(b : beat_t) : boolean;
begin
  if !b.valid then return false; endif;
  if b.redo then return true; endif;
  if PER_BEAT = 1 then return b.result != b.expect; endif;
  return b.last;
end;

-- A beat right behind one of its own Port-ID takes the context from the write stage, so it
-- needs no read, and the write of the beat ahead is left to it.
function follows(b : beat_t; ahead : beat_t) : boolean;
begin
  return FOLLOW = 1 & b.valid & ahead.valid & b.port = ahead.port;
end;

-- egress checks

procedure leave(o : out_t);
begin
  if o.sop then
    assert !egress[o.port].open "SOP while an SDU of the Port-ID is open";
    egress[o.port].open := true;
    egress[o.port].next := 0;
  else
    assert egress[o.port].open "beat of an SDU that was never started";
  endif;
  if !o.damaged then
    assert o.offset = egress[o.port].next "beats of an SDU out of order";
    assert o.bytes = BEAT | o.eop "short beat before the end of an SDU";
    egress[o.port].next := egress[o.port].next + o.bytes;
  endif;
  if o.eop then
    undefine egress[o.port];
    egress[o.port].open := false;
  endif;
end;

function worst(b : beat_t) : outs_t;
begin
  if !b.valid then return 0; endif;
  if b.last then return 2; endif;
  return 1;
end;

function exact(b : beat_t) : outs_t;
begin
  if !b.valid then return 0; endif;
  return b.outs;
end;

procedure empty_stage(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure reset_all();
begin
  for k : bank_t do
    undefine banks[k];
    for r : row_t do
      banks[k].sram[r] := closed();
    endfor;
    empty_stage(banks[k].read_stage);
    empty_stage(banks[k].modify_stage);
    empty_stage(banks[k].write_stage);
    banks[k].pointer := 0;
    banks[k].depth := 0;
  endfor;
  for l : lane_t do
    undefine sources[l];
    sources[l].left := FRAGMENTS;
    sources[l].inside := false;
    sources[l].offset := 0;
    sources[l].loss := false;
    sources[l].flipped := false;
    empty_stage(sources[l].head);
    sources[l].shadow.valid := false;
    undefine working[l];
    working[l].valid := false;
  endfor;
  for p : port_t do
    golden[p] := closed();
    undefine egress[p];
    egress[p].open := false;
  endfor;
  egress_pointer := 0;
end;

startstate "reset"
begin
  reset_all();
end;

function ends_sdu(last : boolean; lf : boolean) : boolean;
begin
  return last & lf;
end;

-- reassembly lane l offers its next beat; lane l carries Port-ID l

ruleset l : lane_t; last : boolean; bytes : MIN_BYTES..BEAT; lf : boolean; damaged : boolean do
  rule "lane beat"
    !sources[l].head.valid & (sources[l].left > 0)
    & (last | (bytes = BEAT & !lf & !damaged & !sources[l].inside))
    & (!last | lf | sources[l].left > 1)
    & (sources[l].offset + bytes + (ends_sdu(last, lf) ? 0 : 1) <= MAXOFFSET)
  ==>
  var
    b : beat_t;
    p : port_t;
  begin
    p := l % NPORT;
    undefine b;
    b.valid := true;
    b.lane := l;
    b.port := p;
    b.first := !sources[l].inside;
    b.last := last;
    b.lf := last & lf;
    b.damaged := last & damaged;
    b.loss := sources[l].loss;
    b.bytes := bytes;
    b.offset := sources[l].offset;
    b.redo := false;
    if b.first | PER_BEAT = 1 then
      b.expect := golden[p];
    endif;
    apply(b, sources[l].shadow, golden[p]);
    if last | PER_BEAT = 1 then
      golden[p] := b.result;
    endif;
    if last then
      sources[l].left := sources[l].left - 1;
      sources[l].inside := false;
    else
      sources[l].inside := true;
    endif;
    if b.lf then
      sources[l].offset := 0;
    else
      sources[l].offset := sources[l].offset + bytes;
    endif;
    undefine b.result;
    b.outs := 0;
    undefine b.out;
    sources[l].head := b;
  endrule;
endruleset;

-- a loss recorded on the lane between two fragments

ruleset l : lane_t do
  rule "lane loss"
    !sources[l].inside & !sources[l].flipped & sources[l].left > 0
  ==>
  begin
    sources[l].loss := !sources[l].loss;
    sources[l].flipped := true;
  endrule;
endruleset;

-- one core_clk cycle of crossbar, banks and egress

rule "clock"
  true
==>
var
  w : beat_t;
  m : beat_t;
  r : beat_t;
  data : context_t;
  written : boolean;
  sent : 0..NBANK * 2;
  chosen : boolean;
  lane : lane_t;
  room : 0..4 * QUEUE;
begin
  -- egress arbiter takes one queued beat
  if EGRESS_QUEUE = 1 then
    chosen := false;
    for i : bank_t do
      if !chosen & banks[(egress_pointer + i) % NBANK].depth > 0 then
        alias k : banks[(egress_pointer + i) % NBANK] do
          leave(k.queue[0]);
          for j : slot_t do
            if j + 1 < k.depth then
              k.queue[j] := k.queue[j + 1];
            endif;
          endfor;
          k.depth := k.depth - 1;
          undefine k.queue[k.depth];
        endalias;
        egress_pointer := (egress_pointer + i + 1) % NBANK;
        chosen := true;
      endif;
    endfor;
  endif;

  sent := 0;
  for k : bank_t do
    alias bank : banks[k] do
      w := bank.write_stage;
      m := bank.modify_stage;
      r := bank.read_stage;

      -- write stage, dropped when the modify stage will write the row again
      written := false;
      if w.valid then
        if writes(w) then
          if follows(m, w) then
            if REDO = 1 then
              m.redo := true;
            endif;
          else
            bank.sram[row_of(w.port)] := w.result;
            written := true;
          endif;
        endif;
        for i : outs_t do
          if i < w.outs then
            if EGRESS_QUEUE = 1 then
              assert bank.depth < QUEUE "bank egress queue overflow";
              bank.queue[bank.depth] := w.out[i];
              bank.depth := bank.depth + 1;
            else
              sent := sent + 1;
              assert sent <= 1 "two egress beats in one cycle";
              leave(w.out[i]);
            endif;
          endif;
        endfor;
      endif;

      -- modify stage, with the bypass from the write stage
      if m.valid then
        data := closed();
        if reads(m) then
          if BYPASS = 1 & (writes(w) | follows(m, w)) & w.port = m.port then
            data := w.result;
          else
            data := bank.read_data;
          endif;
          assert data = m.expect "a fragment reads a context other than the one its predecessor left";
          for j : lane_t do
            assert j = m.lane | !(working[j].valid & working[j].port = m.port) "two fragments own one context";
          endfor;
        endif;
        apply(m, working[m.lane], data);
      endif;

      -- read stage
      if reads(r) & !follows(r, m) then
        assert !written "single-port SRAM asked to read and write in one cycle";
        bank.read_data := bank.sram[row_of(r.port)];
      endif;

      -- crossbar grant, round robin over the requesting lanes
      bank.write_stage := m;
      bank.modify_stage := r;
      empty_stage(bank.read_stage);
      chosen := false;
      for i : lane_t do
        lane := (bank.pointer + i) % NLANE;
        alias h : sources[lane].head do
          if !chosen & h.valid & bank_of(h.port) = k then
            room := bank.depth + exact(m) + worst(r) + worst(h);
            if (READ_STALL = 0 | !reads(h) | follows(h, r) | !writes(m) | follows(r, m))
               & (EGRESS_QUEUE = 0 | room <= QUEUE) then
              bank.read_stage := h;
              empty_stage(h);
              bank.pointer := (lane + 1) % NLANE;
              chosen := true;
            endif;
          endif;
        endalias;
      endfor;
    endalias;
  endfor;
end;

function quiet() : boolean;
begin
  for l : lane_t do
    if sources[l].left > 0 | sources[l].head.valid then return false; endif;
  endfor;
  for k : bank_t do
    if banks[k].read_stage.valid | banks[k].modify_stage.valid | banks[k].write_stage.valid | banks[k].depth > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

rule "traffic ends"
  quiet()
==>
begin
  for p : port_t do
    assert !egress[p].open "an SDU started at egress is never ended";
    assert banks[bank_of(p)].sram[row_of(p)] = golden[p] "context row differs from arrival-order result";
  endfor;
  reset_all();
end;
