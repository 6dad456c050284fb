-- ============================================================================
-- ring_protocol.m  Ring slots, doorbells and head returns
-- ============================================================================

-- Ring pointers are held as offsets from the ring's head, and every head
-- return shifts the ring down. This keeps rotated copies of one state out of
-- the search, so the modulo-2048 pointer arithmetic is not checked here.
-- Payload words carry a one-bit tag that alternates per commit to a ring,
-- which is enough to tell neighbouring messages apart.

const
  RING_WORDS    : 4;
  MAX_WORDS     : 2;

  -- false lets messages join a batch that is waiting to close
  DUE_REFUSES   : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  port_t       : scalarset(2);
  ring_t       : 0..1;
  offset_t     : 0..RING_WORDS;
  index_t      : 0..RING_WORDS-1;
  length_t     : 1..MAX_WORDS;
  batch_t      : 1..RING_WORDS;
  owner_t      : enum { FREE, WRITTEN, CLOSED, WITH_CORE };
  reason_t     : enum { BY_COUNT, BY_BYTES, BY_AGE };

  message_t : record
    ring  : ring_t;
    words : length_t;
  end;

  port_state_t : record
    full    : boolean;
    message : message_t;
  end;

  ring_state_t : record
    tail  : offset_t;
    start : offset_t;
    msgs  : offset_t;
    words : offset_t;
  end;

  descriptor_t : record
    start  : offset_t;
    words  : batch_t;
    msgs   : batch_t;
    reason : reason_t;
  end;

  doorbell_t : record
    valid : boolean;
    ring  : ring_t;
    desc  : descriptor_t;
  end;

  consume_t : record
    valid : boolean;
    ring  : ring_t;
    head  : offset_t;
  end;

  core_t : record
    read     : offset_t;
    returned : offset_t;
  end;

  word_t : record
    tag   : boolean;
    index : length_t;
    words : length_t;
  end;

  logged_t : record
    tag   : boolean;
    words : length_t;
  end;

  log_t : record
    count : offset_t;
    entry : array [index_t] of logged_t;
    tag   : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  port        : array [port_t] of port_state_t;
  ring        : array [ring_t] of ring_state_t;
  due         : array [ring_t] of boolean;
  due_reason  : array [ring_t] of reason_t;
  slot_full   : array [ring_t] of boolean;
  slot        : array [ring_t] of descriptor_t;
  doorbell    : doorbell_t;
  consume     : consume_t;
  core        : array [ring_t] of core_t;

  -- checker state
  owner       : array [ring_t] of array [index_t] of owner_t;
  memory      : array [ring_t] of array [index_t] of word_t;
  log         : array [ring_t] of log_t;

-- ============================================================================
-- Ring settings
-- ============================================================================

function count_limit(r : ring_t) : offset_t;
begin
  if r = 0 then return 2; else return 0; end;
end;

-- byte limit counted in whole words
function byte_limit(r : ring_t) : offset_t;
begin
  if r = 0 then return 0; else return 3; end;
end;

function expected_owner(r : ring_t; i : index_t) : owner_t;
begin
  if i < core[r].read then return WITH_CORE; end;
  if i < ring[r].start then return CLOSED; end;
  if i < ring[r].tail then return WRITTEN; end;
  return FREE;
end;

-- ============================================================================
-- Batch close
-- ============================================================================

procedure close_batch(r : ring_t; reason : reason_t);
begin
  assert !slot_full[r] "batch closed into a full doorbell slot";
  assert ring[r].msgs > 0 "empty batch closed";
  slot[r].start  := ring[r].start;
  slot[r].words  := ring[r].words;
  slot[r].msgs   := ring[r].msgs;
  slot[r].reason := reason;
  slot_full[r]   := true;

  for i : index_t do
    if i >= ring[r].start & i < ring[r].tail then
      assert owner[r][i] = WRITTEN "closed word not written";
      owner[r][i] := CLOSED;
    end;
  end;

  ring[r].start := ring[r].tail;
  ring[r].msgs  := 0;
  ring[r].words := 0;
  due[r]        := false;
  undefine due_reason[r];
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p : port_t do
    port[p].full := false;
    undefine port[p].message;
  end;
  for r : ring_t do
    ring[r].tail  := 0;
    ring[r].start := 0;
    ring[r].msgs  := 0;
    ring[r].words := 0;
    due[r]        := false;
    undefine due_reason[r];
    slot_full[r]  := false;
    undefine slot[r];
    core[r].read     := 0;
    core[r].returned := 0;
    for i : index_t do
      owner[r][i] := FREE;
    end;
    undefine memory[r];
    log[r].count := 0;
    undefine log[r].entry;
    log[r].tag := false;
  end;
  doorbell.valid := false;
  undefine doorbell.ring;
  undefine doorbell.desc;
  consume.valid := false;
  undefine consume.ring;
  undefine consume.head;
end;

-- ============================================================================
-- Ports
-- ============================================================================

-- Ring 0 takes one-word messages only, to keep its layouts few.
ruleset p : port_t; r : ring_t; w : length_t do
  rule "port sends message"
    !port[p].full & (r = 1 | w = 1)
  ==>
  begin
    port[p].full := true;
    port[p].message.ring  := r;
    port[p].message.words := w;
  end;
end;

-- ============================================================================
-- Ingest verdict and commit
-- ============================================================================

ruleset p : port_t do
  rule "message offered"
    port[p].full
  ==>
  var message : message_t;
      r       : ring_t;
      reached : boolean;
      reason  : reason_t;
  begin
    message := port[p].message;
    r := message.ring;

    -- refused messages stay in their buffer
    if due[r] & DUE_REFUSES then
      cover "refused while batch due" true;
      return;
    end;
    if ring[r].tail + message.words > RING_WORDS then
      cover "refused for space" true;
      return;
    end;

    -- payload write
    for i : length_t do
      if i <= message.words then
        assert owner[r][ring[r].tail + i - 1] = FREE "commit into a word that is not free";
        owner[r][ring[r].tail + i - 1] := WRITTEN;
        memory[r][ring[r].tail + i - 1].tag   := log[r].tag;
        memory[r][ring[r].tail + i - 1].index := i;
        memory[r][ring[r].tail + i - 1].words := message.words;
      end;
    end;
    log[r].entry[log[r].count].tag   := log[r].tag;
    log[r].entry[log[r].count].words := message.words;
    log[r].count := log[r].count + 1;
    log[r].tag   := !log[r].tag;

    -- ring state update
    ring[r].tail  := ring[r].tail + message.words;
    ring[r].msgs  := ring[r].msgs + 1;
    ring[r].words := ring[r].words + message.words;
    port[p].full := false;
    undefine port[p].message;

    -- count and byte limits
    reached := false;
    if count_limit(r) != 0 & ring[r].msgs >= count_limit(r) then
      reached := true;
      reason  := BY_COUNT;
    elsif byte_limit(r) != 0 & ring[r].words >= byte_limit(r) then
      reached := true;
      reason  := BY_BYTES;
    end;
    if reached then
      if slot_full[r] then
        due[r] := true;
        due_reason[r] := reason;
      else
        close_batch(r, reason);
      end;
    end;
  end;
end;

-- ============================================================================
-- Age seal
-- ============================================================================

-- A seal may arrive at any time, so late seals and seals granted before a
-- closing commit are all covered.
ruleset r : ring_t do
  rule "age seal"
    true
  ==>
  begin
    if ring[r].msgs = 0 then
      cover "seal after the batch was closed" slot_full[r];
    elsif slot_full[r] then
      if !due[r] then
        due[r] := true;
        due_reason[r] := BY_AGE;
      end;
    elsif due[r] then
      close_batch(r, due_reason[r]);
    else
      close_batch(r, BY_AGE);
    end;
  end;
end;

-- ============================================================================
-- Doorbell arbiter and cores
-- ============================================================================

ruleset r : ring_t do
  rule "doorbell arbiter"
    slot_full[r] & !doorbell.valid
  ==>
  begin
    doorbell.valid := true;
    doorbell.ring  := r;
    doorbell.desc  := slot[r];
    slot_full[r]   := false;
    undefine slot[r];
  end;
end;

-- The core reads the batch as it takes the doorbell, and every word read is
-- compared with the log of committed messages.
rule "core takes doorbell"
  doorbell.valid
==>
var r        : ring_t;
    batch    : descriptor_t;
    position : offset_t;
    message  : logged_t;
begin
  r := doorbell.ring;
  batch := doorbell.desc;
  if batch.start != core[r].read then
    error "doorbell does not continue the previous batch";
  end;

  position := batch.start;
  for m : batch_t do
    if m <= batch.msgs then
      assert log[r].count > 0 "core reads a message that was never committed";
      message := log[r].entry[0];
      assert position + message.words <= batch.start + batch.words
             "message runs past the end of its batch";
      for i : length_t do
        if i <= message.words then
          assert owner[r][position] = CLOSED "doorbell covers a word that is not closed";
          assert memory[r][position].tag = message.tag
               & memory[r][position].index = i
               & memory[r][position].words = message.words
                 "core reads data other than committed";
          owner[r][position] := WITH_CORE;
          position := position + 1;
        end;
      end;
      for k : index_t do
        if k + 1 < log[r].count then
          log[r].entry[k] := log[r].entry[k + 1];
        end;
      end;
      undefine log[r].entry[log[r].count - 1];
      log[r].count := log[r].count - 1;
    end;
  end;
  assert position = batch.start + batch.words "doorbell word count differs from its messages";

  core[r].read := position;
  doorbell.valid := false;
  undefine doorbell.ring;
  undefine doorbell.desc;
end;

-- A core may hold back its head return over several batches.
ruleset r : ring_t do
  rule "core returns head"
    !consume.valid & core[r].returned != core[r].read
  ==>
  begin
    consume.valid := true;
    consume.ring  := r;
    consume.head  := core[r].read;
    core[r].returned := core[r].read;
  end;
end;

-- ============================================================================
-- Head return at the top
-- ============================================================================

rule "consume accepted"
  consume.valid
==>
var r     : ring_t;
    moved : offset_t;
begin
  r := consume.ring;
  moved := consume.head;
  if moved > ring[r].start then
    error "head return beyond the closed end";
  end;

  -- free the returned words and move the ring down
  for i : index_t do
    if i < moved then
      assert owner[r][i] = WITH_CORE "head passes a word the core does not own";
    end;
    if i + moved < RING_WORDS then
      owner[r][i] := owner[r][i + moved];
      if owner[r][i] = FREE then
        undefine memory[r][i];
      else
        memory[r][i] := memory[r][i + moved];
      end;
    else
      owner[r][i] := FREE;
      undefine memory[r][i];
    end;
  end;
  ring[r].tail  := ring[r].tail - moved;
  ring[r].start := ring[r].start - moved;
  core[r].read     := core[r].read - moved;
  core[r].returned := core[r].returned - moved;
  if slot_full[r] then
    slot[r].start := slot[r].start - moved;
  end;
  if doorbell.valid & doorbell.ring = r then
    doorbell.desc.start := doorbell.desc.start - moved;
  end;

  consume.valid := false;
  undefine consume.ring;
  undefine consume.head;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pointers in order"
  forall r : ring_t do
    core[r].returned <= core[r].read
    & core[r].read <= ring[r].start
    & ring[r].start <= ring[r].tail
  end;

invariant "every word has exactly its expected owner"
  forall r : ring_t do
    forall i : index_t do
      owner[r][i] = expected_owner(r, i)
    end
  end;

invariant "batch within its count limit"
  forall r : ring_t do
    count_limit(r) != 0 -> ring[r].msgs <= count_limit(r)
  end;

invariant "due only for a batch with messages"
  forall r : ring_t do
    due[r] -> ring[r].msgs > 0
  end;

liveness "every committed message is doorbelled and consumed"
  forall p : port_t do !port[p].full end
  & !doorbell.valid & !consume.valid
  & forall r : ring_t do
      ring[r].tail = 0 & !slot_full[r]
    end;
