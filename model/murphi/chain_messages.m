-- Chain protocol of one flow index, message level

const
  PER_LANE: 2;
  LANE1_PACKETS: 1;
  CREDITS: 1;
  OTHER_RESULTS: 1;
  OTHER_TAILCALLS: 2;

  -- variant switches
  CREDIT_AFTER_TAILCALL: false;
  RELEASE_SEARCHES: false;

type
  lane_t: 0..1;
  engine_t: 0..1;
  packet_t: 0..2*PER_LANE-1;
  count_t: 0..2*PER_LANE;
  flow_t: enum {FLOW_A, FLOW_B};

  -- engine-owned fields stand as a token: 0 after install, p+1 after the
  -- write-back of packet p
  token_t: 0..2*PER_LANE;

  context_t: record
    valid: boolean;
    signature: flow_t;
    count: count_t;
    state: token_t;
  end;

  kind_t: enum {EMPTY, PACKET, TAILCALL, OTHER};

  -- engine mask of the program entry, read when a word enters its lane
  mask_t: enum {ANY_ENGINE, ENGINE0_ONLY};

  word_t: record
    kind: kind_t;
    packet: packet_t;
    mask: mask_t;
  end;

  engine_state_t: enum {IDLE, RUNNING, HOLDING_TAILCALL};

  engine_slot_t: record
    state: engine_state_t;
    word: word_t;
    called: boolean;
  end;

  phase_t: enum {UNSENT, LOOKUP, PARKED, RELEASED, IN_POOL, WRITING_BACK, DONE};

var
  -- lanes
  flow: array [packet_t] of flow_t;
  sent: array [lane_t] of 0..PER_LANE;
  lookups: array [lane_t] of record
    count: 0..PER_LANE;
    entry: array [0..PER_LANE-1] of packet_t;
  end;

  -- shard
  bank: context_t;
  mid_chain: boolean;
  copy: context_t;
  parked: array [0..2*PER_LANE-1] of packet_t;
  parked_count: 0..2*PER_LANE;
  release: word_t;

  -- top
  collected: word_t;
  other_results: 0..OTHER_RESULTS;
  head: array [lane_t] of word_t;
  tailcall_reg: array [lane_t] of word_t;

  -- engine pool
  engine: array [engine_t] of engine_slot_t;
  credits: array [engine_t] of 0..CREDITS;
  queued_tailcall: word_t;
  queued_other: 0..OTHER_TAILCALLS;
  writeback: record
    full: boolean;
    packet: packet_t;
    evict: boolean;
  end;

  -- checks
  truth: context_t;
  phase: array [packet_t] of phase_t;
  dispatched: array [packet_t] of boolean;

procedure clear_word(var w: word_t);
begin
  w.kind := EMPTY;
  undefine w.packet;
  undefine w.mask;
end;

procedure clear_engine(e: engine_t);
begin
  engine[e].state := IDLE;
  clear_word(engine[e].word);
  undefine engine[e].called;
end;

function lane_of(p: packet_t): lane_t;
begin
  return p / PER_LANE;
end;

function updated(c: context_t; p: packet_t): context_t;
var u: context_t;
begin
  if c.valid & c.signature = flow[p] then
    u := c;
    u.count := c.count + 1;
  else
    u.valid := true;
    u.signature := flow[p];
    u.count := 1;
    u.state := 0;
  end;
  return u;
end;

function engine_words(): 0..2;
var n: 0..2;
begin
  n := 0;
  for e: engine_t do
    if engine[e].word.kind = PACKET | engine[e].word.kind = TAILCALL then
      n := n + 1;
    end;
  end;
  return n;
end;

function pool_words(): 0..10;
var n: 0..10;
begin
  n := engine_words();
  if collected.kind != EMPTY then n := n + 1; end;
  if queued_tailcall.kind != EMPTY then n := n + 1; end;
  if writeback.full then n := n + 1; end;
  for l: lane_t do
    if head[l].kind = PACKET | head[l].kind = TAILCALL then n := n + 1; end;
    if tailcall_reg[l].kind = TAILCALL then n := n + 1; end;
  end;
  return n;
end;

-- update of packet p from the context in its bank
procedure issue(p: packet_t);
var u: context_t;
begin
  assert bank = truth "update reads a stale context";
  u := updated(bank, p);
  truth := u;
  copy := u;
  mid_chain := true;
  collected.kind := PACKET;
  collected.packet := p;
  phase[p] := IN_POOL;
end;

procedure park(p: packet_t);
begin
  parked[parked_count] := p;
  parked_count := parked_count + 1;
  phase[p] := PARKED;
end;

procedure return_credit(e: engine_t);
begin
  if credits[e] = CREDITS then
    error "credit returned to an engine that holds every credit";
  end;
  credits[e] := credits[e] + 1;
end;

startstate
begin
  for p: packet_t do
    undefine flow[p];
    phase[p] := UNSENT;
    dispatched[p] := false;
  end;
  for l: lane_t do
    sent[l] := 0;
    lookups[l].count := 0;
    undefine lookups[l].entry;
    clear_word(head[l]);
    clear_word(tailcall_reg[l]);
  end;

  bank.valid := false;
  bank.signature := FLOW_A;
  bank.count := 0;
  bank.state := 0;
  truth := bank;
  mid_chain := false;
  undefine copy;
  undefine parked;
  parked_count := 0;
  clear_word(release);

  clear_word(collected);
  other_results := 0;
  for e: engine_t do
    clear_engine(e);
    credits[e] := CREDITS;
  end;
  clear_word(queued_tailcall);
  queued_other := 0;
  writeback.full := false;
  undefine writeback.packet;
  undefine writeback.evict;
end;

-- ingress
ruleset l: lane_t; f: flow_t do
  rule "accept packet"
    sent[l] < (l = 0 ? PER_LANE : LANE1_PACKETS)
  ==>
  var p: packet_t;
  begin
    p := l * PER_LANE + sent[l];
    flow[p] := f;
    lookups[l].entry[lookups[l].count] := p;
    lookups[l].count := lookups[l].count + 1;
    sent[l] := sent[l] + 1;
    phase[p] := LOOKUP;
  end;
end;

-- shard lookup
ruleset l: lane_t do
  rule "lookup"
    lookups[l].count > 0 & (mid_chain | collected.kind = EMPTY)
  ==>
  var p: packet_t;
  begin
    p := lookups[l].entry[0];
    for i: 0..PER_LANE-2 do
      if i + 1 < lookups[l].count then
        lookups[l].entry[i] := lookups[l].entry[i + 1];
      end;
    end;
    lookups[l].count := lookups[l].count - 1;
    undefine lookups[l].entry[lookups[l].count];

    if mid_chain then
      park(p);
    else
      issue(p);
    end;
  end;
end;

-- released record
rule "release"
  release.kind != EMPTY & (collected.kind = EMPTY | (RELEASE_SEARCHES & mid_chain))
==>
var p: packet_t;
begin
  p := release.packet;
  clear_word(release);
  if !mid_chain then
    error "release of a flow that is not mid-chain";
  end;

  -- The variant searches the chain table for a released record too, so the
  -- record is parked again behind its own entry.
  if RELEASE_SEARCHES then
    park(p);
  else
    issue(p);
  end;
end;

-- write-back merge
rule "write-back"
  writeback.full
==>
var p: packet_t;
var merged: context_t;
begin
  p := writeback.packet;
  if !mid_chain then
    error "write-back of a flow that is not mid-chain";
  end;
  if phase[p] != WRITING_BACK then
    error "write-back of a packet that is not in the engine pool";
  end;
  assert copy = truth "merge into a stale chain copy";

  merged := copy;
  merged.state := p + 1;
  if writeback.evict then
    merged.valid := false;
  end;
  truth := merged;
  bank := merged;
  phase[p] := DONE;
  writeback.full := false;
  undefine writeback.packet;
  undefine writeback.evict;

  if parked_count > 0 then
    if release.kind != EMPTY then
      error "second release of one chain entry";
    end;
    release.kind := PACKET;
    release.packet := parked[0];
    phase[parked[0]] := RELEASED;
    for i: 0..2*PER_LANE-2 do
      if i + 1 < parked_count then
        parked[i] := parked[i + 1];
      end;
    end;
    parked_count := parked_count - 1;
    undefine parked[parked_count];
  else
    mid_chain := false;
    undefine copy;
  end;
end;

-- results of other flows
rule "other result"
  other_results < OTHER_RESULTS
==>
begin
  other_results := other_results + 1;
end;

-- lane filling, tail-calls first
ruleset l: lane_t; m: mask_t do
  rule "tail-call to lane"
    head[l].kind = EMPTY & tailcall_reg[l].kind != EMPTY
  ==>
  begin
    head[l] := tailcall_reg[l];
    head[l].mask := m;
    clear_word(tailcall_reg[l]);
  end;

  rule "result to lane"
    head[l].kind = EMPTY & tailcall_reg[l].kind = EMPTY & collected.kind != EMPTY
  ==>
  begin
    head[l] := collected;
    head[l].mask := m;
    clear_word(collected);
  end;

  rule "other result to lane"
    head[l].kind = EMPTY & tailcall_reg[l].kind = EMPTY & other_results > 0
  ==>
  begin
    head[l].kind := OTHER;
    head[l].mask := m;
    other_results := other_results - 1;
  end;
end;

-- dispatch by credit
ruleset l: lane_t; e: engine_t do
  rule "dispatch"
    head[l].kind != EMPTY & credits[e] > 0
    & (head[l].mask = ANY_ENGINE | e = 0)
  ==>
  var p: packet_t;
  begin
    if engine[e].state != IDLE then
      error "dispatch to an engine with no free slot";
    end;
    if head[l].kind = PACKET then
      p := head[l].packet;
      for q: packet_t do
        if lane_of(q) = lane_of(p) & q < p then
          assert dispatched[q] "packets of one lane dispatched out of order";
        end;
      end;
      dispatched[p] := true;
    end;
    if head[l].kind = PACKET | head[l].kind = TAILCALL then
      assert engine_words() = 0 "two engines hold one flow";
    end;

    credits[e] := credits[e] - 1;
    engine[e].state := RUNNING;
    engine[e].word := head[l];
    undefine engine[e].word.mask;
    engine[e].called := head[l].kind = TAILCALL;
    clear_word(head[l]);
  end;
end;

-- engine work
ruleset e: engine_t do
  rule "engine tail-call"
    engine[e].state = RUNNING & !engine[e].called
    & (CREDIT_AFTER_TAILCALL
       | (engine[e].word.kind != OTHER & queued_tailcall.kind = EMPTY)
       | (engine[e].word.kind = OTHER & queued_other < OTHER_TAILCALLS))
  ==>
  begin
    if CREDIT_AFTER_TAILCALL then
      engine[e].state := HOLDING_TAILCALL;
    else
      if engine[e].word.kind = OTHER then
        queued_other := queued_other + 1;
      else
        queued_tailcall.kind := TAILCALL;
        queued_tailcall.packet := engine[e].word.packet;
      end;
      clear_engine(e);
      return_credit(e);
    end;
  end;

  ruleset evict: boolean do
    rule "engine write-back"
      engine[e].state = RUNNING
    ==>
    begin
      if engine[e].word.kind != OTHER then
        if writeback.full then
          error "second write-back of one flow";
        end;
        writeback.full := true;
        writeback.packet := engine[e].word.packet;
        writeback.evict := evict;
        phase[engine[e].word.packet] := WRITING_BACK;
      end;
      clear_engine(e);
      return_credit(e);
    end;
  end;
end;

-- tail-call link
ruleset l: lane_t do
  rule "tail-call accepted"
    tailcall_reg[l].kind = EMPTY & !CREDIT_AFTER_TAILCALL
    & queued_tailcall.kind != EMPTY
  ==>
  begin
    tailcall_reg[l] := queued_tailcall;
    clear_word(queued_tailcall);
  end;

  rule "other tail-call accepted"
    tailcall_reg[l].kind = EMPTY & !CREDIT_AFTER_TAILCALL & queued_other > 0
  ==>
  begin
    tailcall_reg[l].kind := OTHER;
    queued_other := queued_other - 1;
  end;

  -- Here the engine keeps its credit until the link takes the tail-call.
  ruleset e: engine_t do
    rule "held tail-call accepted"
      tailcall_reg[l].kind = EMPTY & engine[e].state = HOLDING_TAILCALL
    ==>
    begin
      if engine[e].word.kind = OTHER then
        tailcall_reg[l].kind := OTHER;
      else
        tailcall_reg[l].kind := TAILCALL;
        tailcall_reg[l].packet := engine[e].word.packet;
      end;
      clear_engine(e);
      return_credit(e);
    end;
  end;
end;

-- properties
invariant "one flow in the engine pool"
  pool_words() <= 1;

invariant "chain entry matches its packets"
  mid_chain
  = exists p: packet_t do
      phase[p] = PARKED | phase[p] = RELEASED | phase[p] = IN_POOL
      | phase[p] = WRITING_BACK
    end;

invariant "parked only behind a packet in flight"
  parked_count > 0
  -> exists p: packet_t do
       phase[p] = RELEASED | phase[p] = IN_POOL | phase[p] = WRITING_BACK
     end;

liveness "every packet completes"
  forall p: packet_t do
    phase[p] = DONE | (lane_of(p) = 1 & p - PER_LANE >= LANE1_PACKETS)
  end;
