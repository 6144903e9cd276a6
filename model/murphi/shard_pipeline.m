-- Shard pipeline, cycle by cycle from S0 to the write-back merge

const
  CHAIN_ENTRIES: 4;
  PARK_RECORDS: 2;
  QUEUE_PLACES: 2;
  QUEUE_REGISTERS: 2;
  BUFFER_ROOM: 3;
  BUFFER_ENTRIES: 4;
  RESULT_SLOTS: 2;
  BANK_OF_Y: 1;

  -- variant switches
  ECO_FORWARD: false;
  S2_FORWARD: false;
  MERGE_IGNORES_PARK: false;
  DIRECT_PARK_WRITE: false;
  READS_FIRST: false;

  -- a context three or more versions behind is as wrong as a made-up one
  WRONG: 3;

  -- The queue and buffer arrays hold two more than their registers, the most
  -- that one edge can add, so that an overflow fails the invariants below
  -- rather than an array bound.
  QUEUE_ARRAY: QUEUE_REGISTERS + 2;
  BUFFER_ARRAY: BUFFER_ENTRIES + 2;

type
  lane_t: 0..1;
  bank_t: 0..1;
  index_t: 0..1;
  record_t: 0..PARK_RECORDS-1;
  lag_t: 0..WRONG;
  ahead_t: 0..6;
  arrival_t: enum {NO_LOOKUP, LOOKUP_X, LOOKUP_Y};
  send_t: enum {NO_WRITEBACK, ON_LANE0, ON_LANE1};
  kind_t: enum {NONE, LOOKUP, RELEASED};

  op_t: record
    kind: kind_t;
    index: index_t;
    lane: lane_t;
    ahead: ahead_t;
    data: lag_t;
  end;

  head_t: record
    valid: boolean;
    index: index_t;
    ahead: ahead_t;
  end;

  buffer_entry_t: record
    index: index_t;
    data: lag_t;
  end;

  entry_t: record
    valid: boolean;
    copy: lag_t;
    count: 0..PARK_RECORDS;
    list: array [0..PARK_RECORDS-1] of record_t;
    releasing: boolean;
    released: record_t;
  end;

  park_record_t: record
    used: boolean;
    written: boolean;
    index: index_t;
    lane: lane_t;
    ahead: ahead_t;
  end;

  state_t: record
    -- lk_in heads
    head: array [lane_t] of head_t;
    turn: lane_t;
    outstanding: array [lane_t] of array [index_t] of ahead_t;

    -- S1 and S2, one slot a bank
    read: array [bank_t] of op_t;
    select: array [bank_t] of op_t;

    -- banks and write buffers
    bank: array [index_t] of lag_t;
    buffer: array [bank_t] of record
      count: 0..BUFFER_ARRAY;
      entry: array [0..BUFFER_ARRAY-1] of buffer_entry_t;
    end;

    -- chain_table and park_store
    chain: array [index_t] of entry_t;
    park: array [record_t] of park_record_t;
    queue: record
      count: 0..QUEUE_ARRAY;
      entry: array [0..QUEUE_ARRAY-1] of record_t;
    end;

    -- rs_out, engines and write-back registers
    results: record
      count: 0..RESULT_SLOTS;
      entry: array [0..RESULT_SLOTS-1] of index_t;
    end;
    engine: array [index_t] of boolean;
    writeback: array [lane_t] of record
      valid: boolean;
      index: index_t;
    end;
  end;

var
  s: state_t;

function bank_of(i: index_t): bank_t;
begin
  if i = 0 then
    return 0;
  end;
  return BANK_OF_Y;
end;

function older(l: lag_t; moved: boolean): lag_t;
begin
  if moved & l < WRONG then
    return l + 1;
  end;
  return l;
end;

procedure clear_op(var op: op_t);
begin
  op.kind := NONE;
  undefine op.index;
  undefine op.lane;
  undefine op.ahead;
  undefine op.data;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.copy;
  undefine e.count;
  undefine e.list;
  undefine e.releasing;
  undefine e.released;
end;

procedure clear_record(var r: park_record_t);
begin
  r.used := false;
  undefine r.written;
  undefine r.index;
  undefine r.lane;
  undefine r.ahead;
end;

-- reservations held by operations between S0 and S2
function held_lookups(o: state_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for b: bank_t do
    if o.read[b].kind = LOOKUP then n := n + 1; end;
    if o.select[b].kind = LOOKUP then n := n + 1; end;
  end;
  return n;
end;

function held_results(o: state_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for b: bank_t do
    if o.read[b].kind != NONE then n := n + 1; end;
    if o.select[b].kind != NONE then n := n + 1; end;
  end;
  return n;
end;

function entries_used(o: state_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: index_t do
    if o.chain[i].valid then n := n + 1; end;
  end;
  return n;
end;

function records_used(o: state_t): 0..PARK_RECORDS;
var n: 0..PARK_RECORDS;
begin
  n := 0;
  for r: record_t do
    if o.park[r].used then n := n + 1; end;
  end;
  return n;
end;

function writebacks_held(o: state_t; b: bank_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for l: lane_t do
    if o.writeback[l].valid & bank_of(o.writeback[l].index) = b then n := n + 1; end;
  end;
  return n;
end;

-- registered sw ready, from the state that the edge loaded
function sw_ready(o: state_t): boolean;
begin
  if READS_FIRST then
    return true;
  end;
  for b: bank_t do
    if o.buffer[b].count + writebacks_held(o, b) > BUFFER_ROOM then
      return false;
    end;
  end;
  return true;
end;

function in_pool(o: state_t; i: index_t): boolean;
begin
  if o.engine[i] then return true; end;
  for k: 0..RESULT_SLOTS-1 do
    if k < o.results.count & o.results.entry[k] = i then return true; end;
  end;
  for l: lane_t do
    if o.writeback[l].valid & o.writeback[l].index = i then return true; end;
  end;
  return false;
end;

function record_listed(o: state_t; r: record_t): boolean;
begin
  for i: index_t do
    if o.chain[i].valid then
      if o.chain[i].releasing & o.chain[i].released = r then return true; end;
      for k: 0..PARK_RECORDS-1 do
        if k < o.chain[i].count & o.chain[i].list[k] = r then return true; end;
      end;
    end;
  end;
  return false;
end;

function drained(o: state_t): boolean;
begin
  for l: lane_t do
    if o.head[l].valid | o.writeback[l].valid then return false; end;
  end;
  for b: bank_t do
    if o.read[b].kind != NONE | o.select[b].kind != NONE then return false; end;
  end;
  for i: index_t do
    if o.chain[i].valid | o.engine[i] then return false; end;
  end;
  return o.results.count = 0 & o.queue.count = 0 & records_used(o) = 0;
end;

-- later packets of a lane and flow index move up when one is dispatched
procedure move_up(var n: state_t; l: lane_t; i: index_t);
begin
  n.outstanding[l][i] := n.outstanding[l][i] - 1;
  if n.head[l].valid & n.head[l].index = i & n.head[l].ahead > 0 then
    n.head[l].ahead := n.head[l].ahead - 1;
  end;
  for b: bank_t do
    if n.read[b].kind != NONE & n.read[b].index = i & n.read[b].lane = l
       & n.read[b].ahead > 0 then
      n.read[b].ahead := n.read[b].ahead - 1;
    end;
    if n.select[b].kind != NONE & n.select[b].index = i & n.select[b].lane = l
       & n.select[b].ahead > 0 then
      n.select[b].ahead := n.select[b].ahead - 1;
    end;
  end;
  for r: record_t do
    if n.park[r].used & n.park[r].index = i & n.park[r].lane = l
       & n.park[r].ahead > 0 then
      n.park[r].ahead := n.park[r].ahead - 1;
    end;
  end;
end;

startstate
begin
  for l: lane_t do
    s.head[l].valid := false;
    undefine s.head[l].index;
    undefine s.head[l].ahead;
    for i: index_t do
      s.outstanding[l][i] := 0;
    end;
    s.writeback[l].valid := false;
    undefine s.writeback[l].index;
  end;
  for b: bank_t do
    clear_op(s.read[b]);
    clear_op(s.select[b]);
    s.buffer[b].count := 0;
    undefine s.buffer[b].entry;
  end;
  for i: index_t do
    s.bank[i] := 0;
    clear_entry(s.chain[i]);
    s.engine[i] := false;
  end;
  for r: record_t do
    clear_record(s.park[r]);
  end;
  s.turn := 0;
  s.queue.count := 0;
  undefine s.queue.entry;
  s.results.count := 0;
  undefine s.results.entry;
end;

ruleset arrive0: arrival_t; arrive1: arrival_t; take: boolean;
        send_x: send_t; send_y: send_t do
rule "clock edge"
  (take -> s.results.count > 0)
  & (send_x != NO_WRITEBACK -> s.engine[0] & sw_ready(s))
  & (send_y != NO_WRITEBACK -> s.engine[1] & sw_ready(s))
  & (send_x = NO_WRITEBACK | send_x != send_y)
==>
var o: state_t;
var n: state_t;
var moved: array [index_t] of boolean;
var parked: array [index_t] of boolean;
var parked_record: array [index_t] of record_t;
var sent_lane: array [0..1] of lane_t;
var sent_index: array [0..1] of index_t;
var sent_count: 0..2;
var busy: array [bank_t] of boolean;
var went: array [lane_t] of boolean;
var wanted: boolean;
var op: op_t;
var i: index_t;
var b: bank_t;
var r: record_t;
var data: lag_t;
var found: boolean;
var park_writes: 0..2;
var taken: 0..3;
var taken_lookups: 0..2;
var arrival: arrival_t;
var send: send_t;
var lane: lane_t;
var results_free: 0..RESULT_SLOTS;
var lookups_free: 0..PARK_RECORDS;
begin
  o := s;
  n := s;

  -- contexts that get a new version at this edge
  for k: index_t do
    moved[k] := false;
    parked[k] := false;
    undefine parked_record[k];
  end;
  for bb: bank_t do
    if o.select[bb].kind = RELEASED
       | (o.select[bb].kind = LOOKUP & !o.chain[o.select[bb].index].valid) then
      moved[o.select[bb].index] := true;
    end;
  end;
  for l: lane_t do
    if o.writeback[l].valid then
      if moved[o.writeback[l].index] then
        error "update and merge of one context at one edge";
      end;
      moved[o.writeback[l].index] := true;
    end;
  end;

  -- every stored copy of a context that moves on falls one version behind
  for k: index_t do
    n.bank[k] := older(o.bank[k], moved[k]);
    if o.chain[k].valid then
      n.chain[k].copy := older(o.chain[k].copy, moved[k]);
    end;
  end;
  for bb: bank_t do
    for k: 0..BUFFER_ARRAY-1 do
      if k < o.buffer[bb].count then
        n.buffer[bb].entry[k].data
          := older(o.buffer[bb].entry[k].data, moved[o.buffer[bb].entry[k].index]);
      end;
    end;
  end;

  -- rs_out to the engines
  if take then
    i := o.results.entry[0];
    n.engine[i] := true;
    for k: 0..RESULT_SLOTS-1 do
      if k + 1 < o.results.count then
        n.results.entry[k] := o.results.entry[k + 1];
      end;
    end;
    n.results.count := o.results.count - 1;
    undefine n.results.entry[n.results.count];
  end;

  -- S0: bank arbitration
  for bb: bank_t do
    clear_op(n.read[bb]);
    busy[bb] := !READS_FIRST & o.buffer[bb].count >= 2;
  end;
  taken := 0;
  taken_lookups := 0;
  results_free := RESULT_SLOTS - o.results.count - held_results(o);
  lookups_free := PARK_RECORDS - records_used(o) - held_lookups(o);
  if CHAIN_ENTRIES - entries_used(o) - held_lookups(o) < lookups_free then
    lookups_free := CHAIN_ENTRIES - entries_used(o) - held_lookups(o);
  end;
  if QUEUE_PLACES - o.queue.count - held_lookups(o) < lookups_free then
    lookups_free := QUEUE_PLACES - o.queue.count - held_lookups(o);
  end;

  found := false;
  for k: index_t do
    if !found & o.chain[k].valid & o.chain[k].releasing then
      r := o.chain[k].released;
      if o.park[r].written & !busy[bank_of(k)] & results_free > 0 then
        assert o.queue.count = 0 | o.queue.entry[0] != r
          "park record read in the cycle it is written";
        found := true;
        b := bank_of(k);
        busy[b] := true;
        taken := 1;
        n.read[b].kind := RELEASED;
        n.read[b].index := k;
        n.read[b].lane := o.park[r].lane;
        n.read[b].ahead := o.park[r].ahead;
        n.read[b].data := older(o.bank[k], moved[k]);
        n.chain[k].releasing := false;
        undefine n.chain[k].released;
        clear_record(n.park[r]);
      end;
    end;
  end;

  -- the lane with the turn goes first, and the turn passes when it went
  -- while the other lane's head was held
  for t: lane_t do
    went[t] := false;
  end;
  for t: lane_t do
    if t = 0 then lane := o.turn; else lane := 1 - o.turn; end;
    if o.head[lane].valid then
      i := o.head[lane].index;
      b := bank_of(i);
      if !busy[b] & taken < results_free & taken_lookups < lookups_free then
        busy[b] := true;
        taken := taken + 1;
        taken_lookups := taken_lookups + 1;
        went[lane] := true;
        n.read[b].kind := LOOKUP;
        n.read[b].index := i;
        n.read[b].lane := lane;
        n.read[b].ahead := o.head[lane].ahead;
        n.read[b].data := older(o.bank[i], moved[i]);
        n.head[lane].valid := false;
        undefine n.head[lane].index;
        undefine n.head[lane].ahead;
      end;
    end;
  end;
  if went[o.turn] & o.head[1 - o.turn].valid & !went[1 - o.turn] then
    n.turn := 1 - o.turn;
  end;

  -- A lone buffered write also waits while a lane head asks for its bank,
  -- whether the head issues or not, as the RTL keeps the arbitration off the
  -- drain. Two or more writes close the bank to reads and drain.
  for bb: bank_t do
    wanted := n.read[bb].kind != NONE;
    if !READS_FIRST & o.buffer[bb].count = 1 then
      for l: lane_t do
        if o.head[l].valid & bank_of(o.head[l].index) = bb then
          wanted := true;
        end;
      end;
    end;
    if !wanted & o.buffer[bb].count > 0 then
      n.bank[n.buffer[bb].entry[0].index] := n.buffer[bb].entry[0].data;
      for k: 0..BUFFER_ARRAY-1 do
        if k + 1 < o.buffer[bb].count then
          n.buffer[bb].entry[k] := n.buffer[bb].entry[k + 1];
        end;
      end;
      n.buffer[bb].count := o.buffer[bb].count - 1;
      undefine n.buffer[bb].entry[n.buffer[bb].count];
    end;
  end;

  -- park store write port
  if o.queue.count > 0 then
    n.park[o.queue.entry[0]].written := true;
    for k: 0..QUEUE_ARRAY-1 do
      if k + 1 < o.queue.count then
        n.queue.entry[k] := o.queue.entry[k + 1];
      end;
    end;
    n.queue.count := o.queue.count - 1;
    undefine n.queue.entry[n.queue.count];
  end;

  -- S2: search, then park or issue
  park_writes := 0;
  sent_count := 0;
  undefine sent_lane;
  undefine sent_index;
  for bb: bank_t do
    clear_op(n.select[bb]);
    if o.select[bb].kind != NONE then
      op := o.select[bb];
      i := op.index;
      if op.kind = LOOKUP & o.chain[i].valid then
        -- a record freed at this edge is reused from the next one
        found := false;
        for rr: record_t do
          if !found & !o.park[rr].used & !n.park[rr].used then
            found := true;
            r := rr;
          end;
        end;
        assert found "no park record left at S2";
        n.park[r].used := true;
        n.park[r].written := false;
        n.park[r].index := i;
        n.park[r].lane := op.lane;
        n.park[r].ahead := op.ahead;
        parked[i] := true;
        parked_record[i] := r;
        park_writes := park_writes + 1;
        if DIRECT_PARK_WRITE then
          assert park_writes <= 1 "two park records written through one write port";
          n.park[r].written := true;
        else
          assert n.queue.count < QUEUE_PLACES "no park write queue place left at S2";
          n.queue.entry[n.queue.count] := r;
          n.queue.count := n.queue.count + 1;
        end;
      else
        assert op.ahead = 0 "packets of one lane and flow index dispatched out of order";
        assert !in_pool(o, i) "two packets of one flow index in the engine pool";
        if op.kind = RELEASED then
          assert o.chain[i].valid "released record without a chain entry";
          assert op.data = 0 "released packet updated from a stale context";
        else
          assert op.data = 0 "lookup updated from a stale context";
          assert entries_used(o) < CHAIN_ENTRIES "no chain entry left at S2";
          n.chain[i].valid := true;
          n.chain[i].count := 0;
          undefine n.chain[i].list;
          n.chain[i].releasing := false;
          undefine n.chain[i].released;
        end;
        n.chain[i].copy := 0;
        assert n.results.count < RESULT_SLOTS "result FIFO overflow";
        n.results.entry[n.results.count] := i;
        n.results.count := n.results.count + 1;
        sent_lane[sent_count] := op.lane;
        sent_index[sent_count] := i;
        sent_count := sent_count + 1;
      end;
    end;
  end;

  -- write-back merge, then release or free
  for l: lane_t do
    n.writeback[l].valid := false;
    undefine n.writeback[l].index;
    if o.writeback[l].valid then
      i := o.writeback[l].index;
      if !o.chain[i].valid then
        error "write-back of a flow index with no chain entry";
      end;
      if o.chain[i].releasing then
        error "write-back while a release waits";
      end;
      assert o.chain[i].copy = 0 "merge into a stale chain copy";
      b := bank_of(i);
      n.chain[i].copy := 0;

      n.buffer[b].entry[n.buffer[b].count].index := i;
      n.buffer[b].entry[n.buffer[b].count].data := 0;
      n.buffer[b].count := n.buffer[b].count + 1;

      if o.chain[i].count > 0 then
        n.chain[i].releasing := true;
        n.chain[i].released := o.chain[i].list[0];
        for k: 0..PARK_RECORDS-1 do
          if k + 1 < o.chain[i].count then
            n.chain[i].list[k] := o.chain[i].list[k + 1];
          end;
        end;
        n.chain[i].count := o.chain[i].count - 1;
        undefine n.chain[i].list[n.chain[i].count];
      elsif parked[i] & !MERGE_IGNORES_PARK then
        -- The park in this cycle counts, so its packet is released at once
        -- and not left behind a freed entry.
        n.chain[i].releasing := true;
        n.chain[i].released := parked_record[i];
        parked[i] := false;
      else
        clear_entry(n.chain[i]);
        parked[i] := false;
      end;
    end;
  end;

  -- parks join the tail of their list
  for k: index_t do
    if parked[k] then
      assert n.chain[k].count < PARK_RECORDS "chain list overflow";
      n.chain[k].list[n.chain[k].count] := parked_record[k];
      n.chain[k].count := n.chain[k].count + 1;
    end;
  end;

  -- S1: bank data and forwarding, newest first
  for bb: bank_t do
    if o.read[bb].kind != NONE then
      op := o.read[bb];
      i := op.index;
      data := older(op.data, moved[i]);
      found := false;

      if S2_FORWARD & o.select[bb].kind != NONE & o.select[bb].index = i then
        found := true;
        if o.select[bb].kind = LOOKUP & o.chain[i].valid then
          data := WRONG;
        else
          data := 0;
        end;
      end;

      if ECO_FORWARD & !found then
        for l: lane_t do
          if o.writeback[l].valid & o.writeback[l].index = i then
            found := true;
            data := 0;
          end;
        end;
      end;

      if !found then
        for k: 0..BUFFER_ARRAY-1 do
          if k < o.buffer[bb].count & o.buffer[bb].entry[k].index = i then
            data := older(o.buffer[bb].entry[k].data, moved[i]);
          end;
        end;
      end;

      n.select[bb] := op;
      n.select[bb].data := data;
    end;
  end;

  -- write-backs taken into the write-back registers
  for k: index_t do
    send := (k = 0 ? send_x : send_y);
    if send != NO_WRITEBACK then
      lane := (send = ON_LANE0 ? 0 : 1);
      n.writeback[lane].valid := true;
      n.writeback[lane].index := k;
      n.engine[k] := false;
    end;
  end;

  -- dispatched packets free their place in the lane order
  for k: 0..1 do
    if k < sent_count then
      move_up(n, sent_lane[k], sent_index[k]);
    end;
  end;

  -- new lookups reach the lk_in heads
  for l: lane_t do
    arrival := (l = 0 ? arrive0 : arrive1);
    if !n.head[l].valid & arrival != NO_LOOKUP then
      i := (arrival = LOOKUP_X ? 0 : 1);
      assert n.outstanding[l][i] < 6 "lane order counter overflow";
      n.head[l].valid := true;
      n.head[l].index := i;
      n.head[l].ahead := n.outstanding[l][i];
      n.outstanding[l][i] := n.outstanding[l][i] + 1;
    end;
  end;

  s := n;
end;
end;

-- properties
invariant "one packet of a flow index in the engine pool"
  forall i: index_t do
    (s.engine[i] ? 1 : 0)
    + (exists l: lane_t do s.writeback[l].valid & s.writeback[l].index = i end ? 1 : 0)
    + (exists k: 0..RESULT_SLOTS-1 do
         k < s.results.count & s.results.entry[k] = i
       end ? 1 : 0)
    <= 1
  end;

invariant "every parked record belongs to a chain entry"
  forall r: record_t do
    s.park[r].used -> record_listed(s, r)
  end;

invariant "park write queue within its registers"
  s.queue.count <= QUEUE_REGISTERS;

invariant "write buffer within its entries"
  forall b: bank_t do
    s.buffer[b].count <= BUFFER_ENTRIES
  end;

liveness "the shard can drain"
  drained(s);
