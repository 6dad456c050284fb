-- ============================================================================
-- update_pipeline.m  Update pipeline I0 to I4, cycle by cycle
-- ============================================================================

-- One rule is one core_clk cycle. Arrivals, age expiry, head returns and
-- handler map requests fire between cycles. Ring pointers are offsets from
-- the head, and a head return shifts every copy of them down by one word.

const
  PORTS          : 2;
  RING_WORDS     : 2;
  MAX_WORDS      : 2;
  WAIT_BOUND     : 2;

  -- one-word messages to ring 0 only
  ONE_RING       : false;

  -- specified rules, each false only to show its counterexample
  SEAL_PRIORITY         : true;
  GRANT_AFTER_VERDICT   : true;
  SLOT_FLAG_AT_I3       : true;
  EMPTY_SEAL_IGNORED    : true;
  DOORBELL_AFTER_WRITE  : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  port_t     : scalarset(PORTS);
  ring_t     : 0..1;
  offset_t   : 0..RING_WORDS;
  position_t : -RING_WORDS..RING_WORDS;
  length_t   : 1..MAX_WORDS;
  entry_t    : 0..1;
  wait_t     : 0..WAIT_BOUND+1;
  reason_t   : enum { BY_COUNT, BY_BYTES, BY_AGE };
  kind_t     : enum { MESSAGE, SEAL, HMAP };

  message_t : record
    ring   : ring_t;
    words  : length_t;
    flight : boolean;
  end;

  port_state_t : record
    count : 0..2;
    entry : array [entry_t] of message_t;
  end;

  ring_state_t : record
    tail  : offset_t;
    start : offset_t;
    msgs  : offset_t;
    words : offset_t;
  end;

  descriptor_t : record
    start  : position_t;
    words  : offset_t;
    msgs   : offset_t;
    reason : reason_t;
  end;

  op_t : record
    valid  : boolean;
    kind   : kind_t;
    port   : port_t;
    entry  : entry_t;
    ring   : ring_t;
    words  : length_t;
    read   : ring_state_t;
    result : ring_state_t;
    close  : boolean;
    first  : boolean;
    desc   : descriptor_t;
  end;

  doorbell_t : record
    valid : boolean;
    ring  : ring_t;
    desc  : descriptor_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  port          : array [port_t] of port_state_t;
  s1            : op_t;
  s2            : op_t;
  s3            : op_t;
  s4            : op_t;
  ring_state    : array [ring_t] of ring_state_t;
  slot_full     : array [ring_t] of boolean;
  slot_written  : array [ring_t] of boolean;
  slot          : array [ring_t] of descriptor_t;
  due           : array [ring_t] of boolean;
  due_reason    : array [ring_t] of reason_t;
  open          : array [ring_t] of boolean;
  expired       : array [ring_t] of boolean;
  seal_request  : array [ring_t] of boolean;
  seal_next     : ring_t;
  doorbell_next : ring_t;
  doorbell      : doorbell_t;
  hmap_pending  : boolean;

  -- checker state
  seal_wait     : array [ring_t] of wait_t;
  doorbell_wait : array [ring_t] of wait_t;
  announced     : array [ring_t] of offset_t;
  timer_current : array [ring_t] of boolean;
  batch_aged    : array [ring_t] of boolean;

-- ============================================================================
-- Ring settings
-- ============================================================================

function count_limit(r : ring_t) : offset_t;
begin
  if r = 0 then return 1; else return 0; end;
end;

-- byte limit counted in whole words
function byte_limit(r : ring_t) : offset_t;
begin
  if r = 0 then return 0; else return 2; end;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

function eligible(p : port_t) : boolean;
begin
  if port[p].count = 0 then return false; end;
  if GRANT_AFTER_VERDICT then
    return !exists e : entry_t do e < port[p].count & port[p].entry[e].flight end;
  end;
  return exists e : entry_t do e < port[p].count & !port[p].entry[e].flight end;
end;

function seal_wanted(r : ring_t) : boolean;
begin
  return !slot_full[r] & ((open[r] & expired[r]) | due[r]);
end;

function seal_in_flight(r : ring_t) : boolean;
begin
  return (s1.valid & s1.kind = SEAL & s1.ring = r)
       | (s2.valid & s2.kind = SEAL & s2.ring = r)
       | (s3.valid & s3.kind = SEAL & s3.ring = r)
       | (s4.valid & s4.kind = SEAL & s4.ring = r);
end;

function ring_op(op : op_t) : boolean;
begin
  return op.valid & op.kind != HMAP;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_slot(r : ring_t);
begin
  slot_full[r] := false;
  slot_written[r] := false;
  if DOORBELL_AFTER_WRITE then
    undefine slot[r];
  end;
end;

-- A port's entry 1 moves to entry 0 when entry 0 leaves, and so does the op
-- that carries it.
procedure renumber(var op : op_t; p : port_t);
begin
  if op.valid & op.kind = MESSAGE then
    if op.port = p & op.entry = 1 then
      op.entry := 0;
    end;
  end;
end;

procedure shift_state(var state : ring_state_t);
begin
  state.tail  := state.tail - 1;
  state.start := state.start - 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p : port_t do
    port[p].count := 0;
    undefine port[p].entry;
  end;
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_op(s4);
  for r : ring_t do
    ring_state[r].tail  := 0;
    ring_state[r].start := 0;
    ring_state[r].msgs  := 0;
    ring_state[r].words := 0;
    slot_full[r]     := false;
    slot_written[r]  := false;
    slot[r].start    := 0;
    slot[r].words    := 0;
    slot[r].msgs     := 0;
    slot[r].reason   := BY_AGE;
    if DOORBELL_AFTER_WRITE then
      undefine slot[r];
    end;
    due[r]           := false;
    undefine due_reason[r];
    open[r]          := false;
    expired[r]       := false;
    seal_request[r]  := false;
    seal_wait[r]     := 0;
    doorbell_wait[r] := 0;
    announced[r]     := 0;
    timer_current[r] := false;
    batch_aged[r]    := false;
  end;
  seal_next      := 0;
  doorbell_next  := 0;
  doorbell.valid := false;
  undefine doorbell.ring;
  undefine doorbell.desc;
  hmap_pending   := false;
end;

-- ============================================================================
-- Events between cycles
-- ============================================================================

ruleset p : port_t; r : ring_t; w : length_t do
  rule "message assembled"
    port[p].count < 2 & (!ONE_RING | (r = 0 & w = 1))
  ==>
  begin
    port[p].entry[port[p].count].ring   := r;
    port[p].entry[port[p].count].words  := w;
    port[p].entry[port[p].count].flight := false;
    port[p].count := port[p].count + 1;
  end;
end;

ruleset r : ring_t do
  rule "age limit passes"
    open[r] & !expired[r]
  ==>
  begin
    expired[r] := true;
    if timer_current[r] then
      batch_aged[r] := true;
    end;
  end;
end;

-- The core returns one word; every held copy of the ring pointers moves down.
ruleset r : ring_t do
  rule "head return"
    announced[r] > 0
  ==>
  begin
    announced[r] := announced[r] - 1;
    shift_state(ring_state[r]);
    if ring_op(s3) & s3.ring = r then
      shift_state(s3.read);
    end;
    if ring_op(s4) & s4.ring = r then
      shift_state(s4.result);
      if s4.close then
        s4.desc.start := s4.desc.start - 1;
      end;
    end;
    if slot_written[r] | !DOORBELL_AFTER_WRITE then
      slot[r].start := slot[r].start - 1;
    end;
    if doorbell.valid & doorbell.ring = r then
      doorbell.desc.start := doorbell.desc.start - 1;
    end;
  end;
end;

rule "handler map request"
  !hmap_pending
  & !(s1.valid & s1.kind = HMAP) & !(s2.valid & s2.kind = HMAP)
  & !(s3.valid & s3.kind = HMAP) & !(s4.valid & s4.kind = HMAP)
==>
begin
  hmap_pending := true;
end;

-- ============================================================================
-- Core cycle
-- ============================================================================

ruleset winner : port_t; ready : boolean do
  rule "core_clk cycle"
    eligible(winner) | !exists p : port_t do eligible(p) end
  ==>
  var request   : array [ring_t] of boolean;
      wanted    : array [ring_t] of boolean;
      full_now  : array [ring_t] of boolean;
      granted   : array [ring_t] of boolean;
      op0       : op_t;
      read2     : ring_state_t;
      seen      : ring_state_t;
      next      : ring_state_t;
      new4      : op_t;
      r         : ring_t;
      e         : entry_t;
      p         : port_t;
      reached   : boolean;
      reason    : reason_t;
      bypass    : boolean;
      seal_ring : ring_t;
      any_seal  : boolean;
  begin
    -- Seal requests are registered. The arbiter leaves out a ring whose slot
    -- has filled since, and a ring with a seal op in I0 to I4 does not request.
    for q : ring_t do
      request[q]  := seal_request[q] & !slot_full[q] & !seal_in_flight(q);
      wanted[q]   := seal_wanted(q) & !seal_in_flight(q);
      full_now[q] := slot_full[q];
      granted[q]  := false;
    end;

    -- I0 slot grant
    clear_op(op0);
    any_seal := request[0] | request[1];
    if request[seal_next] then
      seal_ring := seal_next;
    elsif request[1 - seal_next] then
      seal_ring := 1 - seal_next;
    else
      undefine seal_ring;
    end;
    if hmap_pending then
      op0.valid := true;
      op0.kind  := HMAP;
      hmap_pending := false;
    elsif any_seal & (SEAL_PRIORITY | !eligible(winner)) then
      op0.valid := true;
      op0.kind  := SEAL;
      op0.ring  := seal_ring;
      granted[seal_ring] := true;
      seal_next := 1 - seal_ring;
    elsif eligible(winner) then
      if port[winner].entry[0].flight then
        e := 1;
      else
        e := 0;
      end;
      port[winner].entry[e].flight := true;
      op0.valid := true;
      op0.kind  := MESSAGE;
      op0.port  := winner;
      op0.entry := e;
      op0.ring  := port[winner].entry[e].ring;
      op0.words := port[winner].entry[e].words;
    end;
    for q : ring_t do
      seal_request[q] := wanted[q] & !granted[q];
      if request[q] & !granted[q] then
        if seal_wait[q] <= WAIT_BOUND then
          seal_wait[q] := seal_wait[q] + 1;
        end;
      else
        seal_wait[q] := 0;
      end;
    end;

    -- written slots waiting through cycles with db_ready high
    for q : ring_t do
      if slot_written[q] & ready then
        if doorbell_wait[q] <= WAIT_BOUND then
          doorbell_wait[q] := doorbell_wait[q] + 1;
        end;
      elsif !slot_written[q] then
        doorbell_wait[q] := 0;
      end;
    end;

    -- I2 ring state read, old contents on a same-cycle write
    if ring_op(s2) then
      read2 := ring_state[s2.ring];
    else
      undefine read2;
    end;

    -- doorbell output
    if doorbell.valid & ready then
      r := doorbell.ring;
      assert doorbell.desc.msgs > 0 & doorbell.desc.words > 0 "doorbell for an empty batch";
      assert doorbell.desc.start = announced[r] "doorbell lost or duplicated";
      assert announced[r] + doorbell.desc.words <= ring_state[r].start
             "doorbell covers words not yet closed";
      announced[r] := announced[r] + doorbell.desc.words;
      doorbell.valid := false;
      undefine doorbell.ring;
      undefine doorbell.desc;
    end;

    -- The doorbell arbiter takes a slot only once I4 has written its
    -- descriptor. The slot flag set at I3 serves the verdicts and seal requests.
    if !doorbell.valid then
      for k : ring_t do
        if !doorbell.valid then
          r := (doorbell_next + k) % 2;
          if (DOORBELL_AFTER_WRITE & slot_written[r]) | (!DOORBELL_AFTER_WRITE & full_now[r]) then
            doorbell.valid := true;
            doorbell.ring  := r;
            doorbell.desc  := slot[r];
            doorbell_next  := 1 - r;
            clear_slot(r);
            doorbell_wait[r] := 0;
          end;
        end;
      end;
    end;

    -- I4 descriptor write and seal timer
    if ring_op(s4) then
      r := s4.ring;
      if s4.close then
        assert !slot_written[r] "doorbell slot overwritten, a doorbell is lost";
        slot[r] := s4.desc;
        slot_written[r] := true;
        if !SLOT_FLAG_AT_I3 then
          slot_full[r] := true;
        end;
        open[r] := false;
        expired[r] := false;
      elsif s4.first then
        open[r] := true;
        expired[r] := false;
        timer_current[r] := true;
      end;
    end;

    -- I3 verdict and ring state write
    clear_op(new4);
    if ring_op(s3) then
      r := s3.ring;
      bypass := ring_op(s4) & s4.ring = r;
      if bypass then
        seen := s4.result;
      else
        seen := s3.read;
      end;
      assert seen = ring_state[r] "I3 sees a stale ring state";
      next := seen;
      new4 := s3;
      undefine new4.read;
      new4.close := false;
      new4.first := false;
      reached := false;

      if s3.kind = MESSAGE then
        p := s3.port;
        e := s3.entry;
        if due[r] then
          cover "message refused while its batch is due" true;
          port[p].entry[e].flight := false;
          clear_op(new4);
        elsif seen.tail + s3.words > RING_WORDS then
          cover "refused message ahead of a younger one to its ring"
            e = 0 & port[p].count = 2 & port[p].entry[1].ring = r;
          port[p].entry[e].flight := false;
          clear_op(new4);
        else
          if e = 1 then
            assert port[p].entry[0].ring != r "message committed ahead of an older one";
          end;
          next.tail  := seen.tail + s3.words;
          next.msgs  := seen.msgs + 1;
          next.words := seen.words + s3.words;
          new4.first := seen.msgs = 0;
          if count_limit(r) != 0 & next.msgs >= count_limit(r) then
            reached := true;
            reason  := BY_COUNT;
          elsif byte_limit(r) != 0 & next.words >= byte_limit(r) then
            reached := true;
            reason  := BY_BYTES;
          end;
          if reached & full_now[r] then
            cover "commit one cycle after a close finds the slot full"
              ring_op(s4) & s4.ring = r & s4.close;
            due[r] := true;
            due_reason[r] := reason;
          end;

          -- buffer freed at the verdict
          if e = 0 & port[p].count = 2 then
            port[p].entry[0] := port[p].entry[1];
            renumber(op0, p);
            renumber(s1, p);
            renumber(s2, p);
          end;
          undefine port[p].entry[port[p].count - 1];
          port[p].count := port[p].count - 1;
        end;
      elsif s3.kind = SEAL then
        if seen.msgs = 0 & EMPTY_SEAL_IGNORED then
          cover "seal reaches I3 just after a commit closed the batch"
            ring_op(s4) & s4.ring = r & s4.close & s4.kind = MESSAGE;
        elsif full_now[r] then
          if !due[r] then
            due[r] := true;
            due_reason[r] := BY_AGE;
          end;
        else
          reached := true;
          if due[r] then
            reason := due_reason[r];
          else
            reason := BY_AGE;
          end;
        end;
      end;

      -- batch close
      if reached & !full_now[r] then
        if reason = BY_AGE then
          assert batch_aged[r] "batch closed for age before its age limit passed";
        end;
        new4.close       := true;
        new4.desc.start  := next.start;
        new4.desc.words  := next.words;
        new4.desc.msgs   := next.msgs;
        new4.desc.reason := reason;
        next.start := next.tail;
        next.msgs  := 0;
        next.words := 0;
        due[r] := false;
        undefine due_reason[r];
        if SLOT_FLAG_AT_I3 then
          slot_full[r] := true;
        end;
        timer_current[r] := false;
        batch_aged[r]    := false;
      end;

      ring_state[r] := next;
      if new4.valid then
        new4.result := next;
        if !new4.close then
          undefine new4.desc;
        end;
      end;
    end;

    -- pipeline advance
    s4 := new4;
    s3 := s2;
    if ring_op(s3) then
      s3.read := read2;
    end;
    s2 := s1;
    s1 := op0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "waiting seal granted within the bound"
  forall r : ring_t do
    seal_wait[r] <= WAIT_BOUND
  end;

invariant "batch within its count limit"
  forall r : ring_t do
    count_limit(r) != 0 -> ring_state[r].msgs <= count_limit(r)
  end;

invariant "due only for a batch with messages"
  forall r : ring_t do
    due[r] -> ring_state[r].msgs > 0
  end;

invariant "written slot sent within the bound"
  forall r : ring_t do
    doorbell_wait[r] <= WAIT_BOUND
  end;
