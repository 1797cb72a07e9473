-- Fence pipeline, cycle by cycle, at the smallest size where its requests collide.
--
-- Two connections share one connection-table bank. Connection 0 has a list of
-- up to two descriptors and is the only one closed. Connection 1 has a list of
-- one descriptor, which always carries a new PSN, and its acks advance by one
-- and come only while that descriptor is pending. Connection 1 lies in a
-- higher group of 32 than connection 0, so the recheck pick's rotation can
-- keep it. Four queue slots lie in two queue banks, PSNs have three bits and
-- run at most two ahead of the acknowledged PSN, and the head distance
-- saturates at two. The walk list has three entries, the write buffer and the
-- release queue two each. The driver posts no descriptor on a connection that
-- it is closing.
--
-- Left out: the ack buffer and credits (an ack enters the table read stage
-- whenever the fence may take one), the descriptor queue in front of the
-- intake register, the prefetch of free slots (the lowest free slot is taken
-- at once), the aging count, the descriptor index and operand, stale acks,
-- head distances above two, and the prefetch of the row after a waiting
-- walk's head with the stop on it that the prefetch allows (each walk reads
-- its entries one per cycle). Without the count a recheck may claim the
-- table read stage in any cycle that takes no ack and whose pick is not held.
-- A claim that meets a held pick leaves the ack its cycle, so it shows here
-- as a plain cycle in which the pick is passed.
--
-- At this size a walker yields only on an entry that it has not passed. A
-- yield after a release, or while the walker holds for release room, needs
-- a second descriptor on connection 0 beside a walk of connection 1, and four
-- slots do not hold both.

const
  CONNS      : 2;
  TABLE_BANKS: 1;
  SLOTS      : 4;
  QUEUE_BANKS: 2;
  PSN_MOD    : 8;
  PSN_HALF   : 4;
  WINDOW     : 2;                     -- PSNs sent beyond the acknowledged one
  DIST_MAX   : 2;
  WALKS      : 3;
  BUFFERS    : 2;
  RELEASES   : 2;
  SEQ_MOD    : 4;
  PENDING_MAX: 2;
  CLOSE_CONN : 0;                     -- the only connection closed
  SHORT_CONN : 1;                     -- list of one descriptor at most
  PICK_GROUPS: 2;                     -- groups of 32 that the connections span

type
  conn_t    : 0..CONNS-1;
  slot_t    : 0..SLOTS-1;
  psn_t     : 0..PSN_MOD-1;
  dist_t    : 0..DIST_MAX;
  seq_t     : 0..SEQ_MOD-1;
  walk_n    : 0..WALKS;
  walk_i    : 0..WALKS-1;
  buffer_n  : 0..BUFFERS;
  buffer_i  : 0..BUFFERS-1;
  release_n : 0..RELEASES;
  pending_n : 0..PENDING_MAX;
  pending_i : 0..PENDING_MAX-1;
  owner_t   : 0..CONNS;                 -- CONNS means free
  bank_t    : 0..TABLE_BANKS-1;

  kind_t : enum { ACK, RECHECK, CLOSE };
  mask_t : enum { MASK_FULL, MASK_ACK, MASK_ACK_UNUSED, MASK_HEAD };
  mode_t : enum { WALK_IDLE, WALK_READ, WALK_HOLD };
  copy_t : enum { COPY_TABLE, COPY_WALKER, COPY_LIST };

  ack_record_t : record
    seen : boolean;
    psn  : psn_t;
    head : slot_t;
    dist : dist_t;                      -- 0 unknown
  end;

  row_t : record
    psn  : psn_t;
    seq  : seq_t;
    next : slot_t;
  end;

  table_write_t : record
    valid : boolean;
    conn  : conn_t;
    mask  : mask_t;
    value : ack_record_t;
  end;

  walk_entry_t : record
    conn       : conn_t;
    value      : ack_record_t;
    head_valid : boolean;
  end;

  buffer_entry_t : record
    slot : slot_t;
    row  : row_t;
  end;

  stage_t : record
    valid  : boolean;
    kind   : kind_t;
    conn   : conn_t;
    psn    : psn_t;
    value  : ack_record_t;              -- register file before the edge
    in_use : boolean;
    held   : table_write_t;             -- write register of the read cycle
  end;

  walker_t : record
    mode : mode_t;
    conn : conn_t;
    psn  : psn_t;
    slot : slot_t;
    data : row_t;
  end;

  intake_t : record
    valid : boolean;
    conn  : conn_t;
    psn   : psn_t;
    seq   : seq_t;
  end;

  update_t : record
    value   : ack_record_t;
    changed : boolean;
    walk    : boolean;
  end;

var
  -- DESIGN STATE
  table        : array [conn_t] of ack_record_t;
  write_register: array [bank_t] of table_write_t;
  stage        : stage_t;
  walk_list    : array [walk_i] of walk_entry_t;
  walk_count   : walk_n;
  walker       : walker_t;
  queue        : array [slot_t] of row_t;
  write_buffer : array [buffer_i] of buffer_entry_t;
  buffer_count : buffer_n;
  tail         : array [conn_t] of slot_t;
  in_use       : array [conn_t] of boolean;
  free_map     : array [slot_t] of boolean;
  recheck      : array [conn_t] of boolean;
  pick_valid   : boolean;
  pick_conn    : conn_t;                -- 0 while no pick
  absorb       : boolean;               -- clears a recheck bit this cycle
  absorb_conn  : conn_t;
  release_count: release_n;
  intake       : intake_t;
  close_waiting: boolean;
  close_go     : boolean;               -- decided, takes the table read stage
  close_conn   : conn_t;
  close_free   : boolean;               -- accepted close frees its slot
  close_slot   : slot_t;

  -- REFERENCE STATE
  sent         : array [conn_t] of psn_t;
  acked        : array [conn_t] of psn_t;
  acked_seen   : array [conn_t] of boolean;
  pending      : array [conn_t] of array [pending_i] of psn_t;
  pending_count: array [conn_t] of pending_n;
  next_seq     : array [conn_t] of seq_t;
  release_seq  : array [conn_t] of seq_t;
  owner        : array [slot_t] of owner_t;
  slot_seq     : array [slot_t] of seq_t;
  inputs_ended : boolean;               -- no ack, descriptor or close arrives any more

-- SERIAL ARITHMETIC

function difference(a: psn_t; b: psn_t): psn_t;
begin
  return (a + PSN_MOD - b) % PSN_MOD;
end;

function is_after(a: psn_t; b: psn_t): boolean;
begin
  return difference(a, b) >= 1 & difference(a, b) < PSN_HALF;
end;

function is_passed(acked_psn: psn_t; psn: psn_t): boolean;
begin
  return difference(acked_psn, psn) < PSN_HALF;
end;

function distance(acked_psn: psn_t; psn: psn_t): dist_t;
begin
  if difference(psn, acked_psn) >= DIST_MAX then
    return DIST_MAX;
  end;
  return difference(psn, acked_psn);
end;

function table_bank(c: conn_t): bank_t;
begin
  return c % TABLE_BANKS;
end;

function pending_limit(c: conn_t): pending_n;
begin
  if c = SHORT_CONN then
    return 1;
  end;
  return PENDING_MAX;
end;

function queue_bank(s: slot_t): 0..QUEUE_BANKS-1;
begin
  return s % QUEUE_BANKS;
end;

-- RECORD MERGE

function apply_write(value: ack_record_t; w: table_write_t): ack_record_t;
var result: ack_record_t;
begin
  result := value;
  switch w.mask
  case MASK_FULL:
    result := w.value;
  case MASK_ACK:
    result.seen := w.value.seen;
    result.psn  := w.value.psn;
    result.dist := w.value.dist;
  case MASK_ACK_UNUSED:
    result.seen := w.value.seen;
    result.psn  := w.value.psn;
  case MASK_HEAD:
    result.head := w.value.head;
    result.dist := w.value.dist;
  endswitch;
  return result;
end;

function ack_update(kind: kind_t; psn: psn_t; value: ack_record_t; head_valid: boolean): update_t;
var result: update_t;
var delta: psn_t;
begin
  result.value   := value;
  result.changed := false;
  result.walk    := false;
  if kind = ACK then
    if !value.seen then
      result.value.seen := true;
      result.value.psn  := psn;
      result.value.dist := 0;
      result.changed    := true;
      result.walk       := head_valid;
    elsif is_after(psn, value.psn) then
      delta := difference(psn, value.psn);
      result.value.psn := psn;
      result.changed   := true;
      if value.dist != 0 & delta < value.dist then
        result.value.dist := value.dist - delta;
      else
        result.value.dist := 0;
        result.walk       := head_valid;
      end;
    end;
  elsif kind = RECHECK then
    result.walk := head_valid & value.seen & value.dist = 0;
  end;
  return result;
end;

-- A read returns the register file from before the write of the same edge.
-- Its stage applies the write held in the read cycle, then the write decided
-- in the read cycle, which is in the write register now.
function held_write(c: conn_t): table_write_t;
var result: table_write_t;
begin
  undefine result;
  result.valid := false;
  if write_register[table_bank(c)].valid & write_register[table_bank(c)].conn = c then
    result := write_register[table_bank(c)];
  end;
  return result;
end;

function forwarded(c: conn_t; value: ack_record_t; held: table_write_t): ack_record_t;
var result: ack_record_t;
begin
  result := value;
  if held.valid then
    result := apply_write(result, held);
  end;
  if write_register[table_bank(c)].valid & write_register[table_bank(c)].conn = c then
    result := apply_write(result, write_register[table_bank(c)]);
  end;
  return result;
end;

-- Record as the register file will hold it once the held write lands.
function newest_record(c: conn_t): ack_record_t;
begin
  if write_register[table_bank(c)].valid & write_register[table_bank(c)].conn = c then
    return apply_write(table[c], write_register[table_bank(c)]);
  end;
  return table[c];
end;

function walk_holds(c: conn_t): boolean;
begin
  return exists i: walk_i do i < walk_count & walk_list[i].conn = c end;
end;

-- The recheck pick waits while the walk list or the ack stage holds its
-- connection.
function recheck_held(c: conn_t): boolean;
begin
  return walk_holds(c) | (stage.valid & stage.conn = c);
end;

-- RECHECK PICK ROTATION
-- The next pick is the lowest candidate in the lowest group at or above the
-- current pick's group, else the lowest candidate of all.
function pick_group(c: conn_t): 0..PICK_GROUPS-1;
begin
  return (c * PICK_GROUPS) / CONNS;
end;

function rotated_pick(bits: array [conn_t] of boolean; base: conn_t): owner_t;
begin
  for c: conn_t do
    if bits[c] & pick_group(c) >= pick_group(base) then
      return c;
    end;
  end;
  for c: conn_t do
    if bits[c] then
      return c;
    end;
  end;
  return CONNS;
end;

-- QUEUE CONTENTS AS THE WALKER WOULD SEE THEM

function newest_row(s: slot_t): row_t;
var result: row_t;
begin
  undefine result;
  for i: buffer_i do
    if i < buffer_count & write_buffer[i].slot = s then
      result := write_buffer[i].row;
    end;
  end;
  if isundefined(result.psn) then
    result := queue[s];
  end;
  return result;
end;

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if free_map[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_free(): slot_t;
begin
  for s: slot_t do
    if free_map[s] then
      return s;
    end;
  end;
  error "no free slot";
end;

-- INPUT RULES OF THE ENVIRONMENT

function oldest_pending_ok(c: conn_t; psn: psn_t): boolean;
begin
  if pending_count[c] = 0 then
    return true;
  end;
  return difference(psn, pending[c][0]) != PSN_HALF;
end;

function ack_choice(c: conn_t; step: 0..2): psn_t;
begin
  if acked_seen[c] then
    return (acked[c] + step) % PSN_MOD;
  end;
  return (sent[c] + step + PSN_MOD - 1) % PSN_MOD;
end;

-- The close holds acks, rechecks and the intake in its read and update cycles.
function close_active(): boolean;
begin
  return close_go | (stage.valid & stage.kind = CLOSE);
end;

-- WALK LIST ROOM
-- A table read may post a walk one cycle later, so a read is taken only with
-- room for the ack stage's push and its own.
function read_room(): boolean;
begin
  return WALKS - walk_count >= 2;
end;

function ack_allowed(c: conn_t; step: 0..2): boolean;
var psn: psn_t;
begin
  if !acked_seen[c] & step > 1 then
    return false;
  end;
  if acked_seen[c] & step = 0 then
    return false;
  end;
  -- Acks of the short list advance by one and come only while it has a
  -- descriptor pending.
  if c = SHORT_CONN & (step = 2 | pending_count[c] = 0) then
    return false;
  end;
  psn := ack_choice(c, step);
  return difference(sent[c], psn) < PSN_HALF & oldest_pending_ok(c, psn);
end;

function descriptor_allowed(c: conn_t; step: 0..1): boolean;
var psn: psn_t;
begin
  -- The driver posts nothing on a connection that it is closing.
  if (close_waiting | close_active()) & close_conn = c then
    return false;
  end;
  psn := (sent[c] + step) % PSN_MOD;
  if acked_seen[c] & difference(psn, acked[c]) > WINDOW then
    return false;
  end;
  if pending_count[c] >= pending_limit(c) then
    return false;
  end;
  -- A descriptor of the short list always carries a new PSN.
  if c = SHORT_CONN & step = 0 then
    return false;
  end;
  if pending_count[c] > 0 & difference(psn, pending[c][0]) >= PSN_HALF then
    return false;
  end;
  return true;
end;

-- An ack and a descriptor of one connection in the same cycle keep the
-- descriptor within the window of the PSN that the ack leaves.
function pair_allowed(c: conn_t; ack_step: 0..2; desc_c: conn_t; desc_step: 0..1): boolean;
var psn: psn_t;
var new_acked: psn_t;
var new_sent: psn_t;
begin
  if c != desc_c then
    return true;
  end;
  psn := ack_choice(c, ack_step);
  new_acked := acked[c];
  if !acked_seen[c] | is_after(psn, acked[c]) then
    new_acked := psn;
  end;
  new_sent := sent[c];
  return difference((new_sent + desc_step) % PSN_MOD, new_acked) <= WINDOW;
end;

-- DESIGN DECISIONS THAT ONLY READ REGISTERS

function intake_enqueues(): boolean;
begin
  return intake.valid & in_use[intake.conn] & free_count() > 0 & buffer_count <= BUFFERS - 1
         & !close_active() & !close_free;
end;

function ack_may_enter(): boolean;
begin
  return read_room() & !close_active();
end;

function descriptor_may_enter(): boolean;
var room: 0..SLOTS;
begin
  if intake.valid & !intake_enqueues() then
    return false;
  end;
  room := free_count();
  if intake_enqueues() then
    room := room - 1;
  end;
  return room >= 2;
end;

function fence_quiet(): boolean;
begin
  return !stage.valid & walk_count = 0 & walker.mode = WALK_IDLE;
end;

function writes_landed(): boolean;
begin
  return forall b: bank_t do !write_register[b].valid end;
end;

-- NORMALISATION
-- Serial arithmetic only looks at differences, so every PSN of a connection is
-- shifted to put its last sent PSN at zero, and every sequence number to put
-- its next release at zero. Table fields that no stage can read are cleared.

function shift(value: psn_t; offset: psn_t): psn_t;
begin
  return (value + PSN_MOD - offset) % PSN_MOD;
end;

function shift_seq(value: seq_t; offset: seq_t): seq_t;
begin
  return (value + SEQ_MOD - offset) % SEQ_MOD;
end;

procedure normalise();
var offset: psn_t;
var seq_offset: seq_t;
begin
  for c: conn_t do
    offset := sent[c];
    seq_offset := release_seq[c];

    if table[c].seen then
      table[c].psn := shift(table[c].psn, offset);
    else
      table[c].psn := 0;
    end;
    if !in_use[c] then
      tail[c] := 0;
    end;

    for b: bank_t do
      if write_register[b].valid & write_register[b].conn = c & write_register[b].mask != MASK_HEAD then
        if write_register[b].value.seen then
          write_register[b].value.psn := shift(write_register[b].value.psn, offset);
        end;
      end;
    end;

    if stage.valid & stage.conn = c then
      if stage.kind = ACK then
        stage.psn := shift(stage.psn, offset);
      end;
      if stage.value.seen then
        stage.value.psn := shift(stage.value.psn, offset);
      end;
      if stage.held.valid & stage.held.mask != MASK_HEAD then
        if stage.held.value.seen then
          stage.held.value.psn := shift(stage.held.value.psn, offset);
        end;
      end;
    end;

    for i: walk_i do
      if i < walk_count & walk_list[i].conn = c & walk_list[i].value.seen then
        walk_list[i].value.psn := shift(walk_list[i].value.psn, offset);
      end;
    end;

    if walker.mode != WALK_IDLE & walker.conn = c then
      walker.psn := shift(walker.psn, offset);
      if walker.mode = WALK_READ then
        walker.data.psn := shift(walker.data.psn, offset);
        walker.data.seq := shift_seq(walker.data.seq, seq_offset);
      end;
    end;

    for s: slot_t do
      if owner[s] = c then
        if !isundefined(queue[s].psn) then
          queue[s].psn := shift(queue[s].psn, offset);
          queue[s].seq := shift_seq(queue[s].seq, seq_offset);
        end;
        if !isundefined(slot_seq[s]) then
          slot_seq[s] := shift_seq(slot_seq[s], seq_offset);
        end;
      end;
    end;

    for i: buffer_i do
      if i < buffer_count & owner[write_buffer[i].slot] = c then
        write_buffer[i].row.psn := shift(write_buffer[i].row.psn, offset);
        write_buffer[i].row.seq := shift_seq(write_buffer[i].row.seq, seq_offset);
      end;
    end;

    if intake.valid & intake.conn = c then
      intake.psn := shift(intake.psn, offset);
      intake.seq := shift_seq(intake.seq, seq_offset);
    end;

    for i: pending_i do
      if i < pending_count[c] then
        pending[c][i] := shift(pending[c][i], offset);
      end;
    end;

    if acked_seen[c] then
      acked[c] := shift(acked[c], offset);
    else
      acked[c] := 0;
    end;
    sent[c] := 0;
    next_seq[c] := shift_seq(next_seq[c], seq_offset);
    release_seq[c] := 0;
  end;

  for s: slot_t do
    if owner[s] = CONNS then
      undefine queue[s];
    end;
  end;

  if !close_waiting & !close_go then
    close_conn := 0;
  end;
  if !close_free then
    close_slot := 0;
  end;
end;

function fence_drained(): boolean;
begin
  return fence_quiet() & release_count = 0 & !close_waiting & !close_go & !close_free & writes_landed()
         & !intake.valid
         & (forall c: conn_t do !recheck[c] end) & !pick_valid & !absorb
         & (forall c: conn_t do
              pending_count[c] = 0 | !acked_seen[c] | !is_passed(acked[c], pending[c][0])
            end);
end;

-- ONE CLOCK CYCLE

procedure cycle(ack_conn: conn_t; ack_step: 0..2; ack_in: boolean;
                desc_conn: conn_t; desc_step: 0..1; desc_in: boolean;
                release_pop: boolean; claim: boolean; close_in: boolean; close_target: conn_t);
var
  -- intake
  enqueue      : boolean;
  enqueue_conn : conn_t;
  enqueue_slot : slot_t;
  enqueue_new  : slot_t;
  enqueue_row  : row_t;
  first        : boolean;
  first_slot   : slot_t;
  -- walker
  next_walker  : walker_t;
  busy         : boolean;
  read         : boolean;
  read_slot    : slot_t;
  walker_write : table_write_t;
  released     : boolean;
  release_slot : slot_t;
  release_row  : row_t;
  release_conn : conn_t;
  stopped      : boolean;
  stop_conn    : conn_t;
  started      : boolean;
  claimed      : boolean;
  yielded      : boolean;
  start_entry  : walk_entry_t;
  start_reads  : boolean;
  popped       : boolean;
  tail_now     : slot_t;
  room         : release_n;
  pushes       : 0..1;
  -- ack stage
  ack_write    : table_write_t;
  intake_write : table_write_t;
  copy         : copy_t;
  copy_index   : walk_i;
  value        : ack_record_t;
  update       : update_t;
  push         : boolean;
  push_entry   : walk_entry_t;
  speculative_read : boolean;
  speculative_slot : slot_t;
  frees        : 0..2;
  -- next stages
  next_stage   : stage_t;
  recheck_taken: boolean;
  recheck_passed: boolean;
  absorb_decided: boolean;
  next_pick    : owner_t;
  kept         : array [conn_t] of boolean;
  close_clear  : boolean;
  next_close_free : boolean;
  decided      : array [bank_t] of table_write_t;
  recheck_set  : array [conn_t] of boolean;
  psn          : psn_t;
  bank_used    : array [0..QUEUE_BANKS-1] of boolean;
  count        : buffer_n;
  new_buffer   : array [buffer_i] of buffer_entry_t;
begin
  -- TABLE READ STAGE, FROM THE REGISTERS BEFORE THIS CYCLE
  undefine next_stage;
  next_stage.valid := false;
  recheck_taken := false;
  if close_go then
    next_stage.valid := true;
    next_stage.kind  := CLOSE;
    next_stage.conn  := close_conn;
  elsif ack_in then
    next_stage.valid := true;
    next_stage.kind  := ACK;
    next_stage.conn  := ack_conn;
    next_stage.psn   := ack_choice(ack_conn, ack_step);
  elsif pick_valid & (walk_count = 0 | claim) & read_room() & !close_active()
        & !recheck_held(pick_conn) then
    recheck_taken := true;
    cover "recheck reads the table" true;
    cover "claimed recheck passes waiting walks" walk_count > 0;
    next_stage.valid := true;
    next_stage.kind  := RECHECK;
    next_stage.conn  := pick_conn;
  end;

  -- A pick held by the ack stage or the walk list is passed, whatever the
  -- read stage takes, and keeps its bit.
  recheck_passed := pick_valid & recheck_held(pick_conn);
  if next_stage.valid then
    next_stage.value  := table[next_stage.conn];
    next_stage.in_use := in_use[next_stage.conn];
    next_stage.held   := held_write(next_stage.conn);
  end;

  -- CLOSE CHECK
  -- Nothing of the close's connection may be in the pipeline in this cycle.
  close_clear := close_waiting
                 & !(walker.mode != WALK_IDLE & walker.conn = close_conn)
                 & !walk_holds(close_conn)
                 & !(stage.valid & stage.conn = close_conn)
                 & !(next_stage.valid & next_stage.conn = close_conn);

  for c: conn_t do
    recheck_set[c] := false;
  end;

  undefine walker_write;
  undefine ack_write;
  undefine intake_write;
  walker_write.valid := false;
  ack_write.valid    := false;
  intake_write.valid := false;

  -- INTAKE, NORMAL ENQUEUE
  enqueue := intake_enqueues();
  if enqueue then
    enqueue_conn := intake.conn;
    enqueue_slot := tail[intake.conn];
    enqueue_new  := lowest_free();
    enqueue_row.psn  := intake.psn;
    enqueue_row.seq  := intake.seq;
    enqueue_row.next := enqueue_new;
  end;

  -- WALKER, STEP OF THE CURRENT WALK
  -- The close writes its record in its update cycle and frees its slot in
  -- the next. The walker therefore issues no read in the close's read and
  -- update cycles, and the walk list writes nothing back in them.
  room        := RELEASES - release_count;
  if close_active() then
    room := 0;
  end;
  pushes      := 0;
  next_walker := walker;
  busy        := false;
  read        := false;
  released    := false;
  stopped     := false;
  started     := false;
  popped      := false;

  -- An ack with a later PSN for the walker's connection claims the walker: it
  -- starts no other walk in this cycle, and a stop turns into a restart. With
  -- a walk waiting in the walk list the claim yields instead. The walker then
  -- only releases the entry that it has read, and the ack stage posts the
  -- rest of the walk with the ack's PSN.
  claimed := stage.valid & stage.kind = ACK & walker.mode != WALK_IDLE & walker.conn = stage.conn
             & is_after(stage.psn, walker.psn);
  yielded := claimed & walk_count > 0;

  if walker.mode = WALK_READ then
    if yielded & !is_passed(walker.psn, walker.data.psn) then
      cover "walker yields on an entry it has not passed" true;
    elsif !is_passed(walker.psn, walker.data.psn) then
      stopped   := true;
      stop_conn := walker.conn;
      walker_write.valid      := true;
      walker_write.conn       := walker.conn;
      walker_write.mask       := MASK_FULL;
      walker_write.value.seen := true;
      walker_write.value.psn  := walker.psn;
      walker_write.value.head := walker.slot;
      walker_write.value.dist := distance(walker.psn, walker.data.psn);
    else
      released     := true;
      release_slot := walker.slot;
      release_row  := walker.data;
      release_conn := walker.conn;
      pushes       := 1;
      if enqueue & enqueue_conn = walker.conn then
        tail_now := enqueue_new;
      else
        tail_now := tail[walker.conn];
      end;
      cover "enqueue forwards its tail to the walker"
        enqueue & enqueue_conn = walker.conn & walker.data.next = enqueue_slot;
      if !yielded & is_after(walker.psn, walker.data.psn) & walker.data.next != tail_now then
        busy := true;
        next_walker.slot := walker.data.next;
        if room >= 2 then
          read      := true;
          read_slot := walker.data.next;
          next_walker.mode := WALK_READ;
        else
          cover "walker holds for release room" true;
          next_walker.mode := WALK_HOLD;
        end;
      elsif !yielded then
        stopped   := true;
        stop_conn := walker.conn;
        walker_write.valid      := true;
        walker_write.conn       := walker.conn;
        walker_write.mask       := MASK_FULL;
        walker_write.value.seen := true;
        walker_write.value.psn  := walker.psn;
        walker_write.value.head := walker.data.next;
        walker_write.value.dist := 0;
        if walker.psn = walker.data.psn & walker.data.next != tail_now then
          cover "equal PSN posts a recheck" true;
          recheck_set[walker.conn] := true;
        end;
      end;
    end;
  elsif walker.mode = WALK_HOLD & !yielded then
    busy := true;
    if room >= 1 then
      read      := true;
      read_slot := walker.slot;
      next_walker.mode := WALK_READ;
    end;
  end;

  if !busy & !stopped then
    undefine next_walker;
    next_walker.mode := WALK_IDLE;
  end;
  if stopped then
    undefine next_walker;
    next_walker.mode := WALK_IDLE;
  end;

  -- WALKER, START FROM THE WALK LIST
  if walk_count > 0 & (yielded | (!busy & !claimed)) then
    start_entry := walk_list[0];
    if enqueue & enqueue_conn = start_entry.conn then
      tail_now := enqueue_new;
    else
      tail_now := tail[start_entry.conn];
    end;
    start_reads := start_entry.value.seen & start_entry.head_valid & in_use[start_entry.conn]
                   & start_entry.value.head != tail_now & start_entry.value.dist = 0;
    cover "walk finds head equal to tail"
      start_entry.value.seen & start_entry.head_valid & in_use[start_entry.conn]
      & start_entry.value.head = tail_now & start_entry.value.dist = 0;
    if start_reads then
      if room >= pushes + 1 then
        started := true;
        popped  := true;
        read      := true;
        read_slot := start_entry.value.head;
        next_walker.mode := WALK_READ;
        next_walker.conn := start_entry.conn;
        next_walker.psn  := start_entry.value.psn;
        next_walker.slot := start_entry.value.head;
      end;
    elsif walker.mode = WALK_IDLE & !close_active() then
      popped := true;
      walker_write.valid := true;
      walker_write.conn  := start_entry.conn;
      walker_write.value := start_entry.value;
      if start_entry.head_valid then
        walker_write.mask := MASK_FULL;
      else
        walker_write.mask := MASK_ACK_UNUSED;
      end;
    end;
  end;

  -- INTAKE, FIRST ENQUEUE OF A CONNECTION
  -- The first enqueue is decided from registers alone: it waits while the
  -- walker or the head of the walk list could write its bank.
  first := false;
  if intake.valid & !in_use[intake.conn] & free_count() > 0 & !close_active() & !close_free
     & !(walker.mode = WALK_READ & table_bank(walker.conn) = table_bank(intake.conn))
     & !(walk_count > 0 & table_bank(walk_list[0].conn) = table_bank(intake.conn)) then
    assert !(walker_write.valid & table_bank(walker_write.conn) = table_bank(intake.conn))
      "first enqueue meets a walker write";
    first      := true;
    first_slot := lowest_free();
    intake_write.valid := true;
    intake_write.conn  := intake.conn;
    intake_write.mask  := MASK_HEAD;
    intake_write.value.head := first_slot;
    intake_write.value.dist := 0;
  end;

  -- ACK STAGE
  next_close_free := false;
  push   := false;
  absorb_decided := false;
  if stage.valid & stage.kind = CLOSE then
    value := forwarded(stage.conn, stage.value, stage.held);
    if !in_use[stage.conn] | value.head = tail[stage.conn] then
      assert pending_count[stage.conn] = 0 | (pending_count[stage.conn] = 1 & intake.valid & intake.conn = stage.conn)
        "close accepted with signals queued";
      cover "close accepted on a used list" in_use[stage.conn];
      if in_use[stage.conn] then
        assert owner[tail[stage.conn]] = stage.conn "close frees a slot it does not own";
        next_close_free := true;
        close_slot := tail[stage.conn];
        in_use[stage.conn] := false;
      end;
      ack_write.valid := true;
      ack_write.conn  := stage.conn;
      ack_write.mask  := MASK_FULL;
      ack_write.value.seen := false;
      ack_write.value.psn  := 0;
      undefine ack_write.value.head;
      ack_write.value.dist := 0;
      acked_seen[stage.conn] := false;
    else
      assert pending_count[stage.conn] > 1 | (pending_count[stage.conn] = 1 & !(intake.valid & intake.conn = stage.conn))
        "close refused on an empty list";
      cover "close refused" true;
    end;
  elsif stage.valid then
    copy := COPY_TABLE;
    if walker.mode != WALK_IDLE & walker.conn = stage.conn then
      copy := COPY_WALKER;
    else
      for i: walk_i do
        if i < walk_count & walk_list[i].conn = stage.conn then
          copy := COPY_LIST;
          copy_index := i;
        end;
      end;
    end;

    if copy = COPY_WALKER then
      absorb_decided := claimed & stage.in_use;
      if yielded then
        -- The rest of the walk goes behind the waiting walks, and its head is
        -- the entry after a released one, else the walker's current slot.
        cover "yield starts the waiting walk" started;
        push := true;
        push_entry.conn       := walker.conn;
        push_entry.value.seen := true;
        push_entry.value.psn  := stage.psn;
        push_entry.value.dist := 0;
        push_entry.head_valid := true;
        if released then
          push_entry.value.head := walker.data.next;
        else
          push_entry.value.head := walker.slot;
        end;
      elsif claimed then
        cover "ack meets the walker at a stop" stopped;
        cover "ack forwards its PSN to the walker" !stopped;
        if stopped then
          if enqueue & enqueue_conn = walker.conn then
            tail_now := enqueue_new;
          else
            tail_now := tail[walker.conn];
          end;
          if walker_write.value.head != tail_now then
            -- restart at the stop slot with the later PSN, and write nothing
            cover "walker restarts on a later PSN" true;
            recheck_set[walker.conn] := false;
            next_walker.mode := WALK_HOLD;
            next_walker.conn := walker.conn;
            next_walker.psn  := stage.psn;
            next_walker.slot := walker_write.value.head;
            undefine next_walker.data;
            walker_write.valid := false;
            if released & room >= 2 then
              cover "restart reads at once" true;
              read      := true;
              read_slot := walker_write.value.head;
              next_walker.mode := WALK_READ;
            end;
          else
            walker_write.value.psn  := stage.psn;
            walker_write.value.dist := 0;
          end;
        else
          next_walker.psn := stage.psn;
        end;
      end;
    elsif copy = COPY_LIST then
      update := ack_update(stage.kind, stage.psn, walk_list[copy_index].value, walk_list[copy_index].head_valid);
      cover "ack updates a waiting walk" update.changed & !(copy_index = 0 & popped);
      cover "ack meets a walk as it starts" update.changed & copy_index = 0 & popped & started;
      cover "ack meets a walk as it is written" update.changed & copy_index = 0 & popped & !started;
      if copy_index = 0 & popped then
        if started then
          if update.changed then
            next_walker.psn := update.value.psn;
          end;
        elsif update.changed then
          push := true;
          push_entry := walk_list[0];
          push_entry.value := update.value;
        end;
      else
        walk_list[copy_index].value := update.value;
      end;
    else
      cover "held write forwarded to the ack stage" stage.held.valid;
      cover "decided write forwarded to the ack stage"
        write_register[table_bank(stage.conn)].valid & write_register[table_bank(stage.conn)].conn = stage.conn;
      cover "both writes forwarded to the ack stage" stage.held.valid
        & write_register[table_bank(stage.conn)].valid & write_register[table_bank(stage.conn)].conn = stage.conn;
      value := forwarded(stage.conn, stage.value, stage.held);
      update := ack_update(stage.kind, stage.psn, value, stage.in_use);
      absorb_decided := stage.kind = ACK & stage.in_use & update.changed;
      if update.walk then
        push := true;
        push_entry.conn       := stage.conn;
        push_entry.value      := update.value;
        push_entry.head_valid := stage.in_use;
      elsif update.changed then
        -- A walker reading on this bank may stop and write, a write-only walk
        -- at the head writes, and a first enqueue writes before the ack.
        if (walker.mode = WALK_READ & table_bank(walker.conn) = table_bank(stage.conn))
           | (popped & !started & table_bank(walk_list[0].conn) = table_bank(stage.conn))
           | (first & table_bank(intake.conn) = table_bank(stage.conn)) then
          cover "walker write ordered before an ack write" !first;
          cover "first enqueue ordered before an ack write" first;
          push := true;
          push_entry.conn       := stage.conn;
          push_entry.value      := update.value;
          push_entry.head_valid := stage.in_use;
        else
          ack_write.valid := true;
          ack_write.conn  := stage.conn;
          ack_write.value := update.value;
          if stage.in_use then
            ack_write.mask := MASK_ACK;
          else
            ack_write.mask := MASK_ACK_UNUSED;
          end;
        end;
      end;
    end;
  end;

  -- An idle walker reads the head of the ack stage's record before the walk is
  -- decided. The read gives way to every buffered row of that bank, and only
  -- a walk whose head was read this way starts at once.
  speculative_read := false;
  if stage.valid & stage.kind != CLOSE & stage.in_use & walker.mode = WALK_IDLE & walk_count = 0
     & room >= 1 then
    value := forwarded(stage.conn, stage.value, stage.held);
    if !(exists i: buffer_i do i < buffer_count & queue_bank(write_buffer[i].slot) = queue_bank(value.head) end) then
      speculative_read := true;
      speculative_slot := value.head;
    end;
  end;

  -- WALKER, START FROM THE ACK STAGE
  if push & walker.mode = WALK_IDLE & walk_count = 0 & !popped & speculative_read then
    if enqueue & enqueue_conn = push_entry.conn then
      tail_now := enqueue_new;
    else
      tail_now := tail[push_entry.conn];
    end;
    start_reads := push_entry.value.seen & push_entry.head_valid & in_use[push_entry.conn]
                   & push_entry.value.head != tail_now & push_entry.value.dist = 0;
    if start_reads & room >= 1 then
      cover "ack starts the walker directly" true;
      push    := false;
      started := true;
      read      := true;
      read_slot := push_entry.value.head;
      next_walker.mode := WALK_READ;
      next_walker.conn := push_entry.conn;
      next_walker.psn  := push_entry.value.psn;
      next_walker.slot := push_entry.value.head;
    end;
  end;

  -- WALKER READ DATA
  if read then
    cover "walker takes the row being enqueued" enqueue & enqueue_slot = read_slot;
    cover "walker takes a buffered row"
      exists i: buffer_i do i < buffer_count & write_buffer[i].slot = read_slot end;
    if enqueue & enqueue_slot = read_slot then
      next_walker.data := enqueue_row;
    else
      next_walker.data := newest_row(read_slot);
    end;
    assert !isundefined(next_walker.data.psn) "walker reads a row that was never written";
  end;

  -- RELEASE
  frees := 0;
  if released then
    assert owner[release_slot] = release_conn "released slot is not on this list";
    assert slot_seq[release_slot] = release_row.seq "released row is stale";
    assert pending_count[release_conn] > 0 "release with nothing pending";
    assert release_seq[release_conn] = release_row.seq "release out of order or twice";
    assert pending[release_conn][0] = release_row.psn "released PSN differs";
    assert acked_seen[release_conn] & is_passed(acked[release_conn], release_row.psn)
      "release before the ack passed it";
    for i: 0..PENDING_MAX-2 do
      if i + 1 < pending_count[release_conn] then
        pending[release_conn][i] := pending[release_conn][i + 1];
      end;
    end;
    undefine pending[release_conn][pending_count[release_conn] - 1];
    pending_count[release_conn] := pending_count[release_conn] - 1;
    release_seq[release_conn] := (release_seq[release_conn] + 1) % SEQ_MOD;
    assert release_count < RELEASES "release queue overflow";
    release_count := release_count + 1;
    free_map[release_slot] := true;
    owner[release_slot] := CONNS;
    undefine slot_seq[release_slot];
    undefine queue[release_slot];
    frees := frees + 1;
  end;

  -- The free map takes one release a cycle.
  if close_free then
    assert owner[close_slot] != CONNS "close frees a slot twice";
    free_map[close_slot] := true;
    owner[close_slot] := CONNS;
    undefine slot_seq[close_slot];
    undefine queue[close_slot];
    frees := frees + 1;
  end;
  assert frees <= 1 "two slot releases in one cycle";
  if release_pop then
    release_count := release_count - 1;
  end;

  -- WALK LIST
  cover "close waits for a walk posted in the update cycle"
    close_waiting & stage.valid & stage.kind = ACK & stage.conn = close_conn & push;
  if popped then
    for i: 0..WALKS-2 do
      if i + 1 < walk_count then
        walk_list[i] := walk_list[i + 1];
      end;
    end;
    undefine walk_list[walk_count - 1];
    walk_count := walk_count - 1;
  end;
  if push then
    for i: walk_i do
      if i < walk_count then
        assert walk_list[i].conn != push_entry.conn "two walks of one connection";
      end;
    end;
    assert walk_count < WALKS "walk list overflow";
    walk_list[walk_count] := push_entry;
    walk_count := walk_count + 1;
  end;

  -- TABLE WRITES
  -- The held writes land, and this cycle's writes take their banks' write
  -- registers.
  for b: bank_t do
    if write_register[b].valid then
      table[write_register[b].conn] := apply_write(table[write_register[b].conn], write_register[b]);
    end;
    undefine decided[b];
    decided[b].valid := false;
  end;
  if walker_write.valid then
    decided[table_bank(walker_write.conn)] := walker_write;
  end;
  if intake_write.valid then
    assert !decided[table_bank(intake_write.conn)].valid "first enqueue meets a walker write";
    decided[table_bank(intake_write.conn)] := intake_write;
  end;
  if ack_write.valid then
    if stage.kind = CLOSE then
      assert !decided[table_bank(ack_write.conn)].valid "close write meets another write on its bank";
    else
      assert !decided[table_bank(ack_write.conn)].valid "two writes on one table bank";
    end;
    decided[table_bank(ack_write.conn)] := ack_write;
  end;

  -- WRITE BUFFER DRAIN
  -- A walker with nothing else to do reads the head of the ack stage's record
  -- before the walk is decided, so that bank takes no buffered row this cycle.
  for b: 0..QUEUE_BANKS-1 do
    bank_used[b] := false;
  end;
  if read then
    bank_used[queue_bank(read_slot)] := true;
  end;
  if speculative_read then
    bank_used[queue_bank(speculative_slot)] := true;
  end;
  count := 0;
  undefine new_buffer;
  for i: buffer_i do
    if i < buffer_count then
      if !bank_used[queue_bank(write_buffer[i].slot)] then
        queue[write_buffer[i].slot] := write_buffer[i].row;
        bank_used[queue_bank(write_buffer[i].slot)] := true;
      else
        bank_used[queue_bank(write_buffer[i].slot)] := true;
        new_buffer[count] := write_buffer[i];
        count := count + 1;
      end;
    end;
  end;
  if enqueue then
    new_buffer[count].slot := enqueue_slot;
    new_buffer[count].row  := enqueue_row;
    count := count + 1;
  end;
  write_buffer := new_buffer;
  buffer_count := count;

  -- INTAKE COMMIT
  if enqueue then
    assert free_map[enqueue_new] & owner[enqueue_new] = CONNS "allocated slot is not free";
    free_map[enqueue_new] := false;
    owner[enqueue_new] := enqueue_conn;
    slot_seq[enqueue_slot] := enqueue_row.seq;
    tail[enqueue_conn] := enqueue_new;
    recheck_set[enqueue_conn] := true;
    undefine intake;
    intake.valid := false;
  end;
  if first then
    assert free_map[first_slot] & owner[first_slot] = CONNS "allocated slot is not free";
    free_map[first_slot] := false;
    owner[first_slot] := intake.conn;
    tail[intake.conn] := first_slot;
    in_use[intake.conn] := true;
  end;

  -- NEXT ACK STAGE
  if ack_in then
    psn := ack_choice(ack_conn, ack_step);
    if !acked_seen[ack_conn] then
      acked[ack_conn] := psn;
      acked_seen[ack_conn] := true;
    elsif is_after(psn, acked[ack_conn]) then
      acked[ack_conn] := psn;
    end;
  end;

  -- RECHECK MAP
  -- The absorb decided in the last cycle clears its bit first, and a set in
  -- this cycle wins over it. The next pick is found from the map without this
  -- cycle's sets, and a pick that moves on is left out of it.
  if absorb then
    cover "ack absorbs a waiting recheck" recheck[absorb_conn] & !recheck_set[absorb_conn];
    cover "recheck set wins over an absorb" recheck_set[absorb_conn];
    recheck[absorb_conn] := false;
  end;
  if recheck_taken | recheck_passed then
    kept := recheck;
    kept[pick_conn] := false;
    next_pick := rotated_pick(kept, pick_conn);
    cover "held pick passed to the other connection" recheck_passed & next_pick != CONNS;
  else
    next_pick := rotated_pick(recheck, pick_conn);
    cover "pick stays in the higher group" pick_valid & pick_conn != 0 & next_pick = pick_conn & recheck[0];
  end;
  if recheck_taken then
    recheck[pick_conn] := false;
  end;
  for c: conn_t do
    if recheck_set[c] then
      recheck[c] := true;
    end;
  end;
  pick_valid := next_pick != CONNS;
  if pick_valid then
    pick_conn := next_pick;
  else
    pick_conn := 0;
  end;
  absorb := absorb_decided;
  if absorb then
    absorb_conn := stage.conn;
  else
    absorb_conn := 0;
  end;

  stage := next_stage;
  close_free := next_close_free;
  write_register := decided;
  walker := next_walker;

  -- CLOSE DECISION, REGISTERED
  if close_go then
    close_go := false;
  elsif close_clear then
    cover "close decided with walks of other connections" walk_count > 0 | walker.mode != WALK_IDLE;
    close_waiting := false;
    close_go      := true;
  end;

  -- NEW DESCRIPTOR
  if desc_in then
    psn := (sent[desc_conn] + desc_step) % PSN_MOD;
    sent[desc_conn] := psn;
    pending[desc_conn][pending_count[desc_conn]] := psn;
    pending_count[desc_conn] := pending_count[desc_conn] + 1;
    intake.valid := true;
    intake.conn  := desc_conn;
    intake.psn   := psn;
    intake.seq   := next_seq[desc_conn];
    next_seq[desc_conn] := (next_seq[desc_conn] + 1) % SEQ_MOD;
  end;

  -- CLOSE REQUEST
  if close_in then
    close_waiting := true;
    close_conn    := close_target;
  end;

  normalise();
end;

-- RULES

-- A recheck claims the table read stage past waiting walks only in a cycle
-- that takes no ack, and only with a pick that is not held.
function claim_allowed(): boolean;
begin
  return walk_count > 0 & pick_valid & read_room() & !close_active()
         & !recheck_held(pick_conn);
end;

ruleset ack_choice_index: 0..CONNS*3; desc_choice_index: 0..CONNS*2; release_pop: boolean do
  rule "cycle"
    (!inputs_ended | (ack_choice_index = 0 & desc_choice_index = 0))
    & (!release_pop | release_count > 0)
    & (ack_choice_index = 0 | (ack_may_enter() & ack_allowed((ack_choice_index - 1) / 3, (ack_choice_index - 1) % 3)))
    & (desc_choice_index = 0 | (descriptor_may_enter() & descriptor_allowed((desc_choice_index - 1) / 2, (desc_choice_index - 1) % 2)))
    & (ack_choice_index = 0 | desc_choice_index = 0
       | pair_allowed((ack_choice_index - 1) / 3, (ack_choice_index - 1) % 3,
                      (desc_choice_index - 1) / 2, (desc_choice_index - 1) % 2))
  ==>
  begin
    if ack_choice_index = 0 then
      if desc_choice_index = 0 then
        cycle(0, 0, false, 0, 0, false, release_pop, false, false, 0);
      else
        cycle(0, 0, false, (desc_choice_index - 1) / 2, (desc_choice_index - 1) % 2, true, release_pop, false, false, 0);
      end;
    else
      if desc_choice_index = 0 then
        cycle((ack_choice_index - 1) / 3, (ack_choice_index - 1) % 3, true, 0, 0, false, release_pop, false, false, 0);
      else
        cycle((ack_choice_index - 1) / 3, (ack_choice_index - 1) % 3, true,
              (desc_choice_index - 1) / 2, (desc_choice_index - 1) % 2, true, release_pop, false, false, 0);
      end;
    end;
  end;
end;

ruleset desc_choice_index: 0..CONNS*2; release_pop: boolean do
  rule "cycle with a claimed recheck"
    (!inputs_ended | desc_choice_index = 0)
    & (!release_pop | release_count > 0)
    & claim_allowed()
    & (desc_choice_index = 0 | (descriptor_may_enter() & descriptor_allowed((desc_choice_index - 1) / 2, (desc_choice_index - 1) % 2)))
  ==>
  begin
    if desc_choice_index = 0 then
      cycle(0, 0, false, 0, 0, false, release_pop, true, false, 0);
    else
      cycle(0, 0, false, (desc_choice_index - 1) / 2, (desc_choice_index - 1) % 2, true, release_pop, true, false, 0);
    end;
  end;
end;

rule "inputs end"
  !inputs_ended
==>
begin
  inputs_ended := true;
end;

-- Inputs resume only from a drained fence, so the liveness checks below cannot
-- be met by leaving the drained mode early.
rule "inputs resume"
  inputs_ended & fence_drained()
==>
begin
  inputs_ended := false;
end;

ruleset close_target: conn_t do
  rule "close request"
    close_target = CLOSE_CONN & !close_waiting & !close_active() & !inputs_ended
  ==>
  begin
    cycle(0, 0, false, 0, 0, false, false, false, true, close_target);
  end;
end;

startstate "after initialisation"
begin
  for c: conn_t do
    table[c].seen := false;
    table[c].psn  := 0;
    undefine table[c].head;
    table[c].dist := 0;
    tail[c]       := 0;
    in_use[c]     := false;
    recheck[c]    := false;
    sent[c]       := 0;
    acked[c]      := 0;
    acked_seen[c] := false;
    undefine pending[c];
    pending_count[c] := 0;
    next_seq[c]      := 0;
    release_seq[c]   := 0;
  end;
  for b: bank_t do
    undefine write_register[b];
    write_register[b].valid := false;
  end;
  undefine stage;
  stage.valid := false;
  undefine walk_list;
  walk_count := 0;
  undefine walker;
  walker.mode := WALK_IDLE;
  undefine queue;
  undefine write_buffer;
  buffer_count := 0;
  for s: slot_t do
    free_map[s] := true;
    owner[s]    := CONNS;
  end;
  undefine slot_seq;
  pick_valid    := false;
  pick_conn     := 0;
  absorb        := false;
  absorb_conn   := 0;
  release_count := 0;
  undefine intake;
  intake.valid := false;
  close_waiting := false;
  close_go      := false;
  close_conn    := 0;
  close_free    := false;
  close_slot    := 0;
  inputs_ended  := false;
end;

-- PROPERTIES

function list_matches(c: conn_t): boolean;
var s: slot_t;
var row: row_t;
var queued: pending_n;
var current: ack_record_t;
begin
  queued := pending_count[c];
  if intake.valid & intake.conn = c then
    queued := queued - 1;
  end;
  if !in_use[c] then
    return queued = 0;
  end;
  current := newest_record(c);
  s := current.head;
  for i: pending_i do
    if i < queued then
      if s = tail[c] | owner[s] != c then
        return false;
      end;
      row := newest_row(s);
      if isundefined(row.psn) then
        return false;
      end;
      if row.psn != pending[c][i] then
        return false;
      end;
      s := row.next;
    end;
  end;
  return s = tail[c] & owner[s] = c;
end;

invariant "free map agrees with slot owners"
  forall s: slot_t do free_map[s] = (owner[s] = CONNS) end;

invariant "one copy of each record"
  forall i: walk_i do
    i < walk_count -> !(walker.mode != WALK_IDLE & walker.conn = walk_list[i].conn)
  end;

invariant "a close never meets a walk of its own connection"
  close_active() -> !(walker.mode != WALK_IDLE & walker.conn = close_conn) & !walk_holds(close_conn);

invariant "lists hold exactly the pending signals when quiet"
  fence_quiet() -> forall c: conn_t do list_matches(c) end;

function ack_recorded(c: conn_t): boolean;
var current: ack_record_t;
begin
  current := newest_record(c);
  return current.seen = acked_seen[c] & (acked_seen[c] -> current.psn = acked[c]);
end;

invariant "acknowledged PSN is recorded when quiet"
  fence_quiet() -> forall c: conn_t do ack_recorded(c) end;

function distance_holds(c: conn_t): boolean;
var row: row_t;
var current: ack_record_t;
begin
  current := newest_record(c);
  if !in_use[c] | current.dist = 0 then
    return true;
  end;
  if current.head = tail[c] then
    return false;
  end;
  row := newest_row(current.head);
  return difference(row.psn, current.psn) >= current.dist
         & difference(row.psn, current.psn) < PSN_HALF;
end;

invariant "head distance is a lower bound when quiet"
  fence_quiet() -> forall c: conn_t do distance_holds(c) end;

-- With no walk and no table read left, only a recheck can release a passed
-- signal, so an absorb or a take that loses it fails here.
function recheck_covers(c: conn_t): boolean;
var queued: pending_n;
begin
  queued := pending_count[c];
  if intake.valid & intake.conn = c then
    queued := queued - 1;
  end;
  if queued = 0 | !acked_seen[c] then
    return true;
  end;
  return !is_passed(acked[c], pending[c][0]) | recheck[c];
end;

invariant "a passed signal has its recheck posted when quiet"
  fence_quiet() -> forall c: conn_t do recheck_covers(c) end;

-- Once inputs end, the fence must release every passed signal, take its
-- intake and empty its pipeline by itself. One property covers the three
-- because the liveness search takes time in proportion to their number.
liveness "the fence drains without further input"
  inputs_ended -> fence_drained();
