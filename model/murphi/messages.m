-- Messages of the signal and wait engine at the smallest size where requests
-- collide, cut down to finish in about two minutes. It leaves out:
--   * the cycle timing of the fence, which the fence pipeline model checks, so
--     every ack, walk step and lane operation here is one atomic step
--   * a second connection, which would share only the free slots, the walker
--     and the release path (with it and one waiter the model ran 14 million
--     states in over four minutes)
--   * a second word, 3-bit PSNs and values wider than one bit
--   * more than one lane, because lanes share nothing but the east arbiters,
--     where the order between lanes is free
--   * buckets of more than one way, the crossbar queues and the ack credits
--   * the register port, except the close command, and the cfg_clk reset
--   * conditions other than EQ and one invalid code
--   * a driver that closes a connection with acks or descriptors on their way
--     (repeated acks may still arrive while the close waits)
--
-- PSNs are kept relative to the last PSN sent, stamps relative to the accepted
-- write-through count, and signal parities relative to the next signal to be
-- applied. Serial arithmetic depends only on differences, so this removes
-- copies of each state without hiding a wrap: every comparison of an acked
-- PSN with an older one still crosses the top of the range.

const
  PSN_RANGE:    4;    -- 2-bit serial PSNs
  PSN_HALF:     2;
  CONNECTIONS:  1;
  SLOTS:        3;    -- signal queue, the reserved tail slot included
  PATH_DEPTH:   1;    -- release queue and lane signal queue together
  ACK_POOL:     2;    -- acks held by the transport, delivered in any order
  WORDS:        1;
  VALUE_RANGE:  2;
  WAITERS:      3;
  WAKE_DEPTH:   2;
  WORD_DEPTH:   1;
  STAMP_RANGE:  4;    -- 2-bit write-through counters

type
  Connection:    scalarset(CONNECTIONS);
  Word:          scalarset(WORDS);
  Tag:           scalarset(WAITERS);
  Psn:           0..PSN_RANGE-1;
  Value:         0..VALUE_RANGE-1;
  Stamp:         0..STAMP_RANGE-1;
  Operation:     enum { SET, ADD };
  Condition:     enum { EQ, INVALID };
  WakeStatus:    enum { MET, REJECTED, INVALID_CONDITION };
  WaiterState:   enum { IDLE, REQUESTED, WAITING };
  OverflowState: enum { EMPTY, ASLEEP, WOKEN };
  CloseState:    enum { CLOSE_IDLE, CLOSE_WAITING, CLOSE_DECIDED };

  Descriptor: record
    connection: Connection;
    psn:        Psn;
    parity:     boolean;      -- alternates along each connection, false next
  end;

  Request: record
    tag:       Tag;
    word:      Word;
    condition: Condition;
    value:     Value;
  end;

  Way: record
    valid:     boolean;
    tag:       Tag;
    value:     Value;
  end;

  OverflowEntry: record
    state:     OverflowState;
    word:      Word;
    tag:       Tag;
    value:     Value;         -- compare value, then the word once woken
  end;

  Wake: record
    tag:    Tag;
    word:   Word;
    value:  Value;
    status: WakeStatus;
    stamp:  Stamp;
    ahead:  0..WORD_DEPTH;    -- write-throughs queued before it and not sent
  end;

  WriteThrough: record
    word:    Word;
    value:   Value;
    op:      Operation;
  end;

var
  -- TRANSPORT
  peer_acked:   array[Connection] of Psn;
  ack_pool:     array[Connection] of array[Psn] of 0..ACK_POOL;
  reported:     array[Connection] of Psn;       -- newest ack reported
  caught_up:    array[Connection] of boolean;   -- the engine has seen it

  -- NORTH PORTS
  north_signal: record valid: boolean; descriptor: Descriptor; end;
  north_wait:   record valid: boolean; request: Request; end;

  -- FENCE
  ack_seen:     array[Connection] of boolean;
  acked:        array[Connection] of Psn;
  queue:        array[Connection] of record
                  in_use: boolean;
                  count:  0..SLOTS-1;
                  entry:  array[0..SLOTS-2] of Descriptor;
                end;
  walk_list:    array[Connection] of boolean;
  recheck_list: array[Connection] of boolean;
  walker:       record busy: boolean; connection: Connection; end;
  close_state:  array[Connection] of CloseState;
  release_path: record count: 0..PATH_DEPTH; entry: array[0..PATH_DEPTH-1] of Descriptor; end;

  -- LANE
  word:         array[Word] of Value;
  bucket:       array[Word] of Way;
  overflow:     OverflowEntry;
  wake_queue:   record count: 0..WAKE_DEPTH; entry: array[0..WAKE_DEPTH-1] of Wake; end;
  word_queue:   record count: 0..WORD_DEPTH; entry: array[0..WORD_DEPTH-1] of WriteThrough; end;

  -- HOST
  host_word:      array[Word] of Value;
  waiter:         array[Tag] of WaiterState;
  waiter_request: array[Tag] of Request;
  issue_parity:   array[Connection] of boolean;
  release_parity: array[Connection] of boolean;
  outstanding:    array[Connection] of 0..SLOTS+PATH_DEPTH;

-- SERIAL ARITHMETIC

function Distance(later: Psn; earlier: Psn): Psn;
begin
  return (later + PSN_RANGE - earlier) % PSN_RANGE;
end;

function After(later: Psn; earlier: Psn): boolean;
begin
  return Distance(later, earlier) > 0 & Distance(later, earlier) < PSN_HALF;
end;

function Passed(psn: Psn; ack: Psn): boolean;
begin
  return Distance(ack, psn) < PSN_HALF;
end;

function Satisfied(condition: Condition; current: Value; value: Value): boolean;
begin
  return condition = EQ & current = value;
end;

-- The accepted count has reached a stamp when it lies less than half the
-- counter range beyond it.
function Reached(stamp: Stamp): boolean;
begin
  return (STAMP_RANGE - stamp) % STAMP_RANGE < STAMP_RANGE / 2;
end;

-- TRANSPORT WINDOW

-- Every PSN that can still be compared must stay within half the PSN space of
-- the next one sent, or serial arithmetic is undefined.
function InWindow(psn: Psn): boolean;
begin
  return Distance(0, psn) + 1 < PSN_HALF;
end;

function MaySend(c: Connection): boolean;
begin
  if !InWindow(peer_acked[c]) then return false; end;
  if ack_seen[c] then
    if !InWindow(acked[c]) then return false; end;
  end;
  for p: Psn do
    if ack_pool[c][p] > 0 & !InWindow(p) then return false; end;
  end;
  for i: 0..SLOTS-2 do
    if i < queue[c].count then
      if !InWindow(queue[c].entry[i].psn) then return false; end;
    end;
  end;
  if north_signal.valid then
    if north_signal.descriptor.connection = c & !InWindow(north_signal.descriptor.psn) then
      return false;
    end;
  end;
  return true;
end;

function Older(psn: Psn): Psn;
begin
  return (psn + PSN_RANGE - 1) % PSN_RANGE;
end;

procedure SendPacket(c: Connection);
var pool: array[Psn] of 0..ACK_POOL;
begin
  peer_acked[c] := Older(peer_acked[c]);
  if !isundefined(reported[c]) then
    reported[c] := Older(reported[c]);
    if Distance(0, reported[c]) >= PSN_HALF then
      undefine reported[c];
      caught_up[c] := false;
    end;
  end;
  if ack_seen[c] then
    acked[c] := Older(acked[c]);
  end;
  pool := ack_pool[c];
  for p: Psn do
    ack_pool[c][Older(p)] := pool[p];
  end;
  for i: 0..SLOTS-2 do
    if i < queue[c].count then
      queue[c].entry[i].psn := Older(queue[c].entry[i].psn);
    end;
  end;
  if north_signal.valid then
    if north_signal.descriptor.connection = c then
      north_signal.descriptor.psn := Older(north_signal.descriptor.psn);
    end;
  end;
end;

function PoolSize(): 0..CONNECTIONS*PSN_RANGE*ACK_POOL;
var total: 0..CONNECTIONS*PSN_RANGE*ACK_POOL;
begin
  total := 0;
  for c: Connection do
    for p: Psn do
      total := total + ack_pool[c][p];
    end;
  end;
  return total;
end;

-- FENCE STATE

function FreeSlots(): 0..SLOTS;
var used: 0..SLOTS;
begin
  used := 0;
  for c: Connection do
    used := used + queue[c].count;
    if queue[c].in_use then used := used + 1; end;
  end;
  return SLOTS - used;
end;

function HeadPassed(c: Connection): boolean;
begin
  if !ack_seen[c] | queue[c].count = 0 then
    return false;
  end;
  return Passed(queue[c].entry[0].psn, acked[c]);
end;

function Walking(c: Connection): boolean;
begin
  if !walker.busy then return false; end;
  return walker.connection = c;
end;

function NoWalks(): boolean;
begin
  for c: Connection do
    if walk_list[c] then return false; end;
  end;
  return true;
end;

function NoRechecks(): boolean;
begin
  for c: Connection do
    if recheck_list[c] then return false; end;
  end;
  return true;
end;

-- GUARDS OF THE ENGINE'S OWN STEPS

function CanTakeDescriptor(): boolean;
var c: Connection;
begin
  if !north_signal.valid then return false; end;
  c := north_signal.descriptor.connection;
  if queue[c].in_use then
    return FreeSlots() >= 1;
  else
    return FreeSlots() >= 2;
  end;
end;

function CanStepWalk(): boolean;
begin
  if !walker.busy then return false; end;
  return !HeadPassed(walker.connection) | release_path.count < PATH_DEPTH;
end;

-- A signal waits while the oldest queued wake-up lies STAMP_RANGE / 2 - 1
-- write-throughs back. Otherwise the accepted count can run half the counter
-- range past a wake-up stalled at the east port, and it never looks reached.
function StampRoom(): boolean;
begin
  if wake_queue.count = 0 then return true; end;
  return (word_queue.count + STAMP_RANGE - wake_queue.entry[0].stamp) % STAMP_RANGE
         < STAMP_RANGE / 2 - 1;
end;

function CanApplySignal(): boolean;
begin
  return release_path.count > 0 & word_queue.count < WORD_DEPTH
         & wake_queue.count < WAKE_DEPTH & StampRoom();
end;

function CanTakeWait(): boolean;
begin
  return north_wait.valid & wake_queue.count < WAKE_DEPTH;
end;

function CanDrainOverflow(): boolean;
begin
  return overflow.state = WOKEN & wake_queue.count < WAKE_DEPTH;
end;

function CanSendWake(): boolean;
begin
  if wake_queue.count = 0 then return false; end;
  return Reached(wake_queue.entry[0].stamp);
end;

-- MESSAGE HANDLERS

procedure Release(d: Descriptor);
var c: Connection;
begin
  c := d.connection;
  if d.parity != release_parity[c] then
    error "signal released out of order";
  end;
  if !Passed(d.psn, peer_acked[c]) then
    error "signal released before its PSN was acknowledged";
  end;
  release_parity[c] := !release_parity[c];
  release_path.entry[release_path.count] := d;
  undefine release_path.entry[release_path.count].psn;
  release_path.count := release_path.count + 1;
end;

-- Parities count from the next signal to be applied, so that states differing
-- only in how many signals went before are one state.
procedure FlipParity(c: Connection);
begin
  issue_parity[c] := !issue_parity[c];
  release_parity[c] := !release_parity[c];
  for i: 0..PATH_DEPTH-1 do
    if i < release_path.count then
      if release_path.entry[i].connection = c then
        release_path.entry[i].parity := !release_path.entry[i].parity;
      end;
    end;
  end;
  for i: 0..SLOTS-2 do
    if i < queue[c].count then
      queue[c].entry[i].parity := !queue[c].entry[i].parity;
    end;
  end;
  if north_signal.valid then
    if north_signal.descriptor.connection = c then
      north_signal.descriptor.parity := !north_signal.descriptor.parity;
    end;
  end;
end;

procedure StopWalk();
begin
  walker.busy := false;
  undefine walker.connection;
end;

procedure AckArrives(c: Connection; psn: Psn);
begin
  if !ack_seen[c] then
    ack_seen[c] := true;
    acked[c] := psn;
  elsif After(psn, acked[c]) then
    acked[c] := psn;
  end;
  if !isundefined(reported[c]) then
    if psn = reported[c] then
      caught_up[c] := true;
    end;
  end;

  -- An ack for the connection being walked only moves the walker's PSN.
  if HeadPassed(c) & !Walking(c) then
    walk_list[c] := true;
  end;
end;

procedure QueueWake(tag: Tag; w: Word; value: Value; status: WakeStatus);
var slot: 0..WAKE_DEPTH-1;
begin
  slot := wake_queue.count;
  wake_queue.entry[slot].tag := tag;
  wake_queue.entry[slot].word := w;
  wake_queue.entry[slot].value := value;
  wake_queue.entry[slot].status := status;
  wake_queue.entry[slot].stamp := word_queue.count;
  wake_queue.entry[slot].ahead := word_queue.count;
  wake_queue.count := wake_queue.count + 1;
end;

procedure ClearWay(w: Word);
begin
  bucket[w].valid := false;
  undefine bucket[w].tag;
  undefine bucket[w].value;
end;

procedure ClearOverflow();
begin
  overflow.state := EMPTY;
  undefine overflow.word;
  undefine overflow.tag;
  undefine overflow.value;
end;

procedure ResetEngine();
begin
  for c: Connection do
    ack_seen[c] := false;
    undefine acked[c];
    queue[c].in_use := false;
    queue[c].count := 0;
    undefine queue[c].entry;
    walk_list[c] := false;
    recheck_list[c] := false;
    close_state[c] := CLOSE_IDLE;
  end;
  walker.busy := false;
  undefine walker.connection;
  release_path.count := 0;
  undefine release_path.entry;

  for w: Word do
    word[w] := 0;
    ClearWay(w);
  end;
  ClearOverflow();
  wake_queue.count := 0;
  undefine wake_queue.entry;
  word_queue.count := 0;
  undefine word_queue.entry;
end;

-- START

startstate "power on"
begin
  for c: Connection do
    peer_acked[c] := PSN_RANGE - 1;
    undefine reported[c];
    caught_up[c] := false;
    for p: Psn do
      ack_pool[c][p] := 0;
    end;
    issue_parity[c] := false;
    release_parity[c] := false;
    outstanding[c] := 0;
  end;
  north_signal.valid := false;
  undefine north_signal.descriptor;
  north_wait.valid := false;
  undefine north_wait.request;

  ResetEngine();

  for w: Word do
    host_word[w] := 0;
  end;
  for t: Tag do
    waiter[t] := IDLE;
    undefine waiter_request[t];
  end;
end;

-- TRANSPORT

ruleset c: Connection do

  rule "send packet"
    MaySend(c) & close_state[c] = CLOSE_IDLE
  ==>
  begin
    SendPacket(c);
  end;

  rule "peer acknowledges packet"
    peer_acked[c] != 0
  ==>
  begin
    peer_acked[c] := (peer_acked[c] + 1) % PSN_RANGE;
  end;

  -- Repeating the latest ack also makes duplicates.
  rule "transport reports ack"
    PoolSize() < ACK_POOL
  ==>
  begin
    ack_pool[c][peer_acked[c]] := ack_pool[c][peer_acked[c]] + 1;
    if isundefined(reported[c]) then
      caught_up[c] := false;
    elsif reported[c] != peer_acked[c] then
      caught_up[c] := false;
    end;
    reported[c] := peer_acked[c];
  end;

  ruleset p: Psn do
    rule "ack update"
      ack_pool[c][p] > 0 & close_state[c] != CLOSE_DECIDED
    ==>
    begin
      ack_pool[c][p] := ack_pool[c][p] - 1;
      AckArrives(c, p);
    end;
  end;

end;

-- HOST

ruleset c: Connection do
  rule "put with signal"
    !north_signal.valid & close_state[c] = CLOSE_IDLE
  ==>
  begin
    north_signal.valid := true;
    north_signal.descriptor.connection := c;
    north_signal.descriptor.psn := 0;
    north_signal.descriptor.parity := issue_parity[c];
    issue_parity[c] := !issue_parity[c];
    outstanding[c] := outstanding[c] + 1;
  end;
end;

ruleset t: Tag; w: Word; condition: Condition; value: Value do
  rule "wait request"
    waiter[t] = IDLE & !north_wait.valid & (condition = EQ | value = 0)
  ==>
  begin
    north_wait.valid := true;
    north_wait.request.tag := t;
    north_wait.request.word := w;
    north_wait.request.condition := condition;
    north_wait.request.value := value;
    waiter[t] := REQUESTED;
    waiter_request[t] := north_wait.request;
  end;
end;

-- The driver closes only a connection with nothing on its way, and sends
-- nothing on it until the close is done. Repeated acks may still arrive.
ruleset c: Connection do
  rule "close request"
    close_state[c] = CLOSE_IDLE
    & peer_acked[c] = 0
    & (forall p: Psn do ack_pool[c][p] = 0 end)
    & !(north_signal.valid & north_signal.descriptor.connection = c)
  ==>
  begin
    close_state[c] := CLOSE_WAITING;
  end;
end;

rule "core reset"
  true
==>
begin
  ResetEngine();

  -- Everything the engine held is lost. The north ports keep their requests.
  for w: Word do
    host_word[w] := 0;
  end;
  for t: Tag do
    if waiter[t] = WAITING then
      waiter[t] := IDLE;
      undefine waiter_request[t];
    end;
  end;
  for c: Connection do
    release_parity[c] := false;
    issue_parity[c] := false;
    outstanding[c] := 0;
    caught_up[c] := false;
  end;
  if north_signal.valid then
    north_signal.descriptor.parity := false;
    issue_parity[north_signal.descriptor.connection] := true;
    outstanding[north_signal.descriptor.connection] := 1;
  end;
end;

-- FENCE

rule "descriptor intake"
  CanTakeDescriptor()
==>
var d: Descriptor;
begin
  d := north_signal.descriptor;
  north_signal.valid := false;
  undefine north_signal.descriptor;

  -- The intake does not know the acknowledged PSN, so a descriptor put on an
  -- empty list posts a recheck in case it is passed already.
  if queue[d.connection].count = 0 then
    recheck_list[d.connection] := true;
  end;
  queue[d.connection].entry[queue[d.connection].count] := d;
  queue[d.connection].count := queue[d.connection].count + 1;
  queue[d.connection].in_use := true;
end;

-- A close is decided only while no walk of its connection is waiting or
-- running. From then on no ack or recheck of it is taken.
ruleset c: Connection do
  rule "close decision"
    close_state[c] = CLOSE_WAITING & !Walking(c) & !walk_list[c]
  ==>
  begin
    close_state[c] := CLOSE_DECIDED;
  end;

  rule "close"
    close_state[c] = CLOSE_DECIDED
  ==>
  begin
    if Walking(c) | walk_list[c] then
      error "close meets a walk of its connection";
    end;
    if queue[c].count = 0 then
      ack_seen[c] := false;
      undefine acked[c];
      queue[c].in_use := false;
      caught_up[c] := false;
    end;
    close_state[c] := CLOSE_IDLE;
  end;
end;

ruleset c: Connection do
  rule "start walk"
    !walker.busy & walk_list[c]
  ==>
  begin
    walk_list[c] := false;
    walker.busy := true;
    walker.connection := c;
  end;

  rule "start recheck"
    !walker.busy & NoWalks() & recheck_list[c] & close_state[c] != CLOSE_DECIDED
  ==>
  begin
    recheck_list[c] := false;
    walker.busy := true;
    walker.connection := c;
  end;
end;

rule "walk step"
  CanStepWalk()
==>
var c: Connection;
var d: Descriptor;
begin
  c := walker.connection;
  if !HeadPassed(c) then
    StopWalk();
  else
    d := queue[c].entry[0];
    for i: 0..SLOTS-2 do
      if i < SLOTS - 2 then
        queue[c].entry[i] := queue[c].entry[i + 1];
      end;
    end;
    undefine queue[c].entry[SLOTS-2];
    queue[c].count := queue[c].count - 1;
    Release(d);

    if queue[c].count = 0 then
      StopWalk();
    elsif !After(acked[c], d.psn) then
      -- Equal PSNs: the next entry may be passed too, so look again later.
      StopWalk();
      recheck_list[c] := true;
    end;
  end;
end;

-- LANE

-- The fence never reads the word or the operation, so the lane picks them as
-- it applies the signal.
ruleset w: Word; op: Operation do
  rule "lane signal"
    CanApplySignal()
  ==>
  var d: Descriptor;
  var value: Value;
  begin
    d := release_path.entry[0];
    for i: 0..PATH_DEPTH-1 do
      if i < PATH_DEPTH - 1 then
        release_path.entry[i] := release_path.entry[i + 1];
      end;
    end;
    undefine release_path.entry[PATH_DEPTH-1];
    release_path.count := release_path.count - 1;

    if d.parity then
      error "signal applied out of order";
    end;
    FlipParity(d.connection);
    outstanding[d.connection] := outstanding[d.connection] - 1;

    if op = SET then
      value := VALUE_RANGE - 1;
    else
      value := (word[w] + 1) % VALUE_RANGE;
    end;
    word[w] := value;

    word_queue.entry[word_queue.count].word := w;
    word_queue.entry[word_queue.count].value := value;
    word_queue.entry[word_queue.count].op := op;
    word_queue.count := word_queue.count + 1;

    if bucket[w].valid then
      if Satisfied(EQ, value, bucket[w].value) then
        QueueWake(bucket[w].tag, w, value, MET);
        ClearWay(w);
      end;
    end;

    -- Overflow waiters are marked and keep the word until the wake queue has room.
    if overflow.state = ASLEEP then
      if overflow.word = w & Satisfied(EQ, value, overflow.value) then
        overflow.state := WOKEN;
        overflow.value := value;
      end;
    end;
  end;
end;

rule "lane wait"
  CanTakeWait()
==>
var r: Request;
begin
  r := north_wait.request;
  north_wait.valid := false;
  undefine north_wait.request;
  if waiter[r.tag] != REQUESTED then
    error "wait request from a tag that did not send one";
  end;
  waiter[r.tag] := WAITING;

  if r.condition = INVALID then
    QueueWake(r.tag, r.word, word[r.word], INVALID_CONDITION);
  elsif Satisfied(r.condition, word[r.word], r.value) then
    QueueWake(r.tag, r.word, word[r.word], MET);
  elsif !bucket[r.word].valid then
    bucket[r.word].valid := true;
    bucket[r.word].tag := r.tag;
    bucket[r.word].value := r.value;
  elsif overflow.state = EMPTY then
    overflow.state := ASLEEP;
    overflow.word := r.word;
    overflow.tag := r.tag;
    overflow.value := r.value;
  else
    QueueWake(r.tag, r.word, word[r.word], REJECTED);
  end;
end;

rule "overflow drain"
  CanDrainOverflow()
==>
begin
  QueueWake(overflow.tag, overflow.word, overflow.value, MET);
  ClearOverflow();
end;

-- EAST PORTS

rule "word write-through"
  word_queue.count > 0
==>
var wt: WriteThrough;
var expected: Value;
begin
  wt := word_queue.entry[0];
  for i: 0..WORD_DEPTH-1 do
    if i < WORD_DEPTH - 1 then
      word_queue.entry[i] := word_queue.entry[i + 1];
    end;
  end;
  undefine word_queue.entry[WORD_DEPTH-1];
  word_queue.count := word_queue.count - 1;

  for i: 0..WAKE_DEPTH-1 do
    if i < wake_queue.count then
      wake_queue.entry[i].stamp := (wake_queue.entry[i].stamp + STAMP_RANGE - 1) % STAMP_RANGE;
      if wake_queue.entry[i].ahead > 0 then
        wake_queue.entry[i].ahead := wake_queue.entry[i].ahead - 1;
      end;
    end;
  end;

  if wt.op = SET then
    expected := VALUE_RANGE - 1;
  else
    expected := (host_word[wt.word] + 1) % VALUE_RANGE;
  end;
  if wt.value != expected then
    error "write-through lost, repeated or out of order";
  end;
  host_word[wt.word] := wt.value;
end;

rule "wake-up"
  CanSendWake()
==>
var wk: Wake;
begin
  wk := wake_queue.entry[0];
  for i: 0..WAKE_DEPTH-1 do
    if i < WAKE_DEPTH - 1 then
      wake_queue.entry[i] := wake_queue.entry[i + 1];
    end;
  end;
  undefine wake_queue.entry[WAKE_DEPTH-1];
  wake_queue.count := wake_queue.count - 1;

  if waiter[wk.tag] != WAITING then
    error "wake-up for a tag that is not waiting";
  end;
  if wk.word != waiter_request[wk.tag].word then
    error "wake-up names another word";
  end;
  if wk.ahead != 0 then
    error "wake-up overtook a write-through queued before it";
  end;
  if wk.status = MET then
    if !Satisfied(waiter_request[wk.tag].condition, wk.value, waiter_request[wk.tag].value) then
      error "wake-up with an unmet condition";
    end;
  end;
  if (wk.status = INVALID_CONDITION) != (waiter_request[wk.tag].condition = INVALID) then
    error "wrong status for the condition code";
  end;
  waiter[wk.tag] := IDLE;
  undefine waiter_request[wk.tag];
end;

-- OWNERSHIP

function SignalsHeld(c: Connection): 0..SLOTS+PATH_DEPTH;
var held: 0..SLOTS+PATH_DEPTH;
begin
  held := queue[c].count;
  for i: 0..PATH_DEPTH-1 do
    if i < release_path.count then
      if release_path.entry[i].connection = c then
        held := held + 1;
      end;
    end;
  end;
  if north_signal.valid then
    if north_signal.descriptor.connection = c then
      held := held + 1;
    end;
  end;
  return held;
end;

-- Signals of a connection lie on the release path, in its queue and at the
-- north port in the order they were put, each parity alternating.
function ParityChainHolds(c: Connection): boolean;
var expected: boolean;
begin
  expected := false;
  for i: 0..PATH_DEPTH-1 do
    if i < release_path.count then
      if release_path.entry[i].connection = c then
        if release_path.entry[i].parity != expected then return false; end;
        expected := !expected;
      end;
    end;
  end;
  if expected != release_parity[c] then return false; end;
  for i: 0..SLOTS-2 do
    if i < queue[c].count then
      if queue[c].entry[i].parity != expected then return false; end;
      expected := !expected;
    end;
  end;
  if north_signal.valid then
    if north_signal.descriptor.connection = c then
      if north_signal.descriptor.parity != expected then return false; end;
      expected := !expected;
    end;
  end;
  return expected = issue_parity[c];
end;

function WaiterCopies(t: Tag): 0..WAKE_DEPTH+WORDS+1;
var copies: 0..WAKE_DEPTH+WORDS+1;
begin
  copies := 0;
  for w: Word do
    if bucket[w].valid then
      if bucket[w].tag = t then copies := copies + 1; end;
    end;
  end;
  if overflow.state != EMPTY then
    if overflow.tag = t then copies := copies + 1; end;
  end;
  for i: 0..WAKE_DEPTH-1 do
    if i < wake_queue.count then
      if wake_queue.entry[i].tag = t then copies := copies + 1; end;
    end;
  end;
  return copies;
end;

function WaitRequested(t: Tag): boolean;
begin
  if !north_wait.valid then return false; end;
  return north_wait.request.tag = t;
end;

invariant "every signal is held exactly once"
  forall c: Connection do
    SignalsHeld(c) = outstanding[c] & ParityChainHolds(c)
  end;

invariant "every waiter is held exactly once"
  forall t: Tag do
    (waiter[t] = WAITING -> WaiterCopies(t) = 1)
    & (waiter[t] != WAITING -> WaiterCopies(t) = 0)
    & ((waiter[t] = REQUESTED) = WaitRequested(t))
  end;

invariant "a queue with signals keeps its reserved slot"
  forall c: Connection do
    queue[c].count > 0 -> queue[c].in_use
  end;

-- DATA

invariant "the engine never runs ahead of the transport"
  forall c: Connection do
    ack_seen[c] -> Passed(acked[c], peer_acked[c])
  end;

-- Once the newest reported ack has arrived, no stale or repeated one moves
-- the acknowledged PSN away from it.
invariant "the engine keeps the newest ack"
  forall c: Connection do
    caught_up[c] -> (ack_seen[c] & acked[c] = reported[c])
  end;

function BucketAsleepOnMet(w: Word): boolean;
begin
  if !bucket[w].valid then return false; end;
  return Satisfied(EQ, word[w], bucket[w].value);
end;

function OverflowAsleepOnMet(): boolean;
begin
  if overflow.state != ASLEEP then return false; end;
  return Satisfied(EQ, word[overflow.word], overflow.value);
end;

invariant "no waiter sleeps on a met condition"
  (forall w: Word do !BucketAsleepOnMet(w) end) & !OverflowAsleepOnMet();

-- A passed head always has a walk on its way, so every passed signal is
-- released without a further ack.
invariant "no passed signal is stranded"
  forall c: Connection do
    HeadPassed(c) -> (walk_list[c] | recheck_list[c] | Walking(c))
  end;

-- DEADLOCK

function ClosePending(): boolean;
begin
  return exists c: Connection do close_state[c] != CLOSE_IDLE end;
end;

function CanMoveClose(): boolean;
begin
  return exists c: Connection do
    close_state[c] = CLOSE_DECIDED
    | (close_state[c] = CLOSE_WAITING & !Walking(c) & !walk_list[c])
  end;
end;

function CanStartRecheck(): boolean;
begin
  return exists c: Connection do recheck_list[c] & close_state[c] != CLOSE_DECIDED end;
end;

invariant "the engine can always move its own work"
  (walker.busy | !NoWalks() | !NoRechecks() | release_path.count > 0 | ClosePending()
   | overflow.state = WOKEN | wake_queue.count > 0 | word_queue.count > 0)
  -> (CanStepWalk() | (!walker.busy & (!NoWalks() | CanStartRecheck())) | CanMoveClose()
      | CanApplySignal() | CanDrainOverflow() | CanSendWake() | word_queue.count > 0);
