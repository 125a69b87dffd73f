-- SIZES
-- Two ports, two slots, two dies, pages of two beats and queues of two entries,
-- with four page starts and two OPENs in a run. A run takes about two minutes
-- on four threads. Left out to stay within five minutes: a third port (three
-- starts in one cycle), stripes of three dies, malformed pages other than a
-- skipped offset and a slot change, more than one op in flight, the banks and
-- their arbitration (any head may issue first), resets and refused commands.
const
  PORTS : 2;
  SLOTS : 2;
  DIES : 2;
  BEATS : 2;
  DEPTH : 2;                            -- smallest accepted INGRESS_DEPTH
  PIPE : 1;                             -- issued ops not yet written
  PAGES : 4;                            -- page starts in one run
  OPENS : 2;                            -- OPEN commands in one run

-- VARIANTS
-- With both set to false the checker reports a deadlock: a member page of a
-- one-die stripe is admitted with no first member, its two beats are held for
-- good and its port stops. With only the sender rule dropped, such a page is
-- refused and no state hangs.
  SENDER_START_ORDER : true;
  START_ORDER_CHECK : true;

-- TYPES
type
  port_t : 0..PORTS-1;
  slot_t : scalarset (SLOTS);
  die_t : scalarset (DIES);
  dies_t : array [die_t] of boolean;
  offset_t : 0..BEATS-1;
  count_t : 0..BEATS;
  depth_t : 0..DEPTH;
  pipe_t : 0..PIPE;
  pages_t : 0..PAGES;
  opens_t : 0..OPENS;

  slot_state_t : enum { FREE, OPEN, FAILED, FLUSH, DONE };
  port_mode_t : enum { IDLE, ADMITTED, DISCARD };
  beat_kind_t : enum { GOOD, SKIP, OTHER_SLOT };

  beat_t : record
    slot : slot_t;
    die : die_t;
    first : boolean;
    offset : offset_t;
    last : boolean;
    stale : boolean;                    -- sent for an earlier stripe of its slot
  end;

  sender_t : record
    active : boolean;
    stopped : boolean;                  -- source gone for good
    slot : slot_t;
    die : die_t;
    first : boolean;
    stale : boolean;
    legal : boolean;
    next : count_t;
  end;

  ingress_t : record
    mode : port_mode_t;
    slot : slot_t;
    die : die_t;
    first : boolean;
    next : offset_t;
    input_valid : boolean;
    input : beat_t;
    count : depth_t;
    queue : array [0..DEPTH-1] of beat_t;
  end;

  op_t : record
    slot : slot_t;
    offset : offset_t;
    write_through : boolean;
    dies : dies_t;
    ended : dies_t;
  end;

  word_t : record
    stale : boolean;                    -- still holds an earlier stripe
    dies : dies_t;
  end;

  slot_rec_t : record
    state : slot_state_t;
    mask : dies_t;
    received : dies_t;
    started : dies_t;
    first_started : boolean;
    issued : count_t;
    abort : boolean;
    kill : boolean;
    word : array [offset_t] of word_t;
    first_sent : boolean;
    first_issued : array [offset_t] of boolean;
    legal_started : dies_t;             -- pages that keep every sender rule
    first_legal : boolean;
    legal_done : dies_t;
    tainted : boolean;                  -- some other page was sent to the stripe
  end;

-- STATE
var
  sender : array [port_t] of sender_t;
  ingress : array [port_t] of ingress_t;
  pipe_count : pipe_t;
  pipe : array [0..PIPE-1] of op_t;
  slot : array [slot_t] of slot_rec_t;
  flush_active : boolean;
  flush_slot : slot_t;
  flush_next : count_t;
  egress_valid : boolean;
  egress_slot : slot_t;
  egress_offset : offset_t;
  egress_last : boolean;
  egress_next : count_t;
  pages_left : pages_t;
  opens_left : opens_t;
  abort_allowed : boolean;
  command_done : boolean;               -- at most one command per core cycle

-- HELPERS
function none() : dies_t;
var
  m : dies_t;
begin
  for d : die_t do
    m[d] := false;
  endfor;
  return m;
end;

function busy(s : slot_t) : boolean;
begin
  for p : port_t do
    if ingress[p].input_valid & ingress[p].input.slot = s then
      return true;
    endif;
    for i : 0..DEPTH-1 do
      if i < ingress[p].count & ingress[p].queue[i].slot = s then
        return true;
      endif;
    endfor;
  endfor;
  for i : 0..PIPE-1 do
    if i < pipe_count & pipe[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function idle() : boolean;
begin
  for p : port_t do
    if (sender[p].active & !sender[p].stopped)
       | ingress[p].input_valid | ingress[p].count > 0 then
      return false;
    endif;
  endfor;
  for s : slot_t do
    if slot[s].state = FLUSH then
      return false;
    endif;
  endfor;
  return pipe_count = 0;
end;

-- Only the state and the abort flag of a slot that is not OPEN are kept,
-- because nothing else of it is read again before the next OPEN.
procedure forget_slot(s : slot_t);
begin
  undefine slot[s].mask;
  undefine slot[s].received;
  undefine slot[s].started;
  undefine slot[s].first_started;
  undefine slot[s].issued;
  undefine slot[s].first_issued;
  undefine slot[s].legal_started;
  undefine slot[s].first_legal;
  undefine slot[s].legal_done;
  undefine slot[s].tainted;
  for o : offset_t do
    slot[s].word[o].stale := true;
    undefine slot[s].word[o].dies;
  endfor;
end;

procedure fail_slot(s : slot_t);
begin
  slot[s].state := FAILED;
  slot[s].kill := true;
  forget_slot(s);
end;

procedure free_slot(s : slot_t);
begin
  slot[s].state := FREE;
  slot[s].first_sent := false;
  undefine slot[s].abort;
  forget_slot(s);
end;

procedure pop(p : port_t);
begin
  for i : 0..DEPTH-1 do
    if i < DEPTH - 1 then
      ingress[p].queue[i] := ingress[p].queue[i + 1];
    endif;
  endfor;
  undefine ingress[p].queue[DEPTH - 1];
  ingress[p].count := ingress[p].count - 1;
end;

procedure enqueue(p : port_t; b : beat_t);
begin
  assert !b.stale "beat of an earlier stripe admitted";
  assert ingress[p].count < DEPTH "queue overflow";
  ingress[p].queue[ingress[p].count] := b;
  ingress[p].count := ingress[p].count + 1;
end;

procedure end_page(p : port_t);
begin
  ingress[p].mode := IDLE;
  undefine ingress[p].slot;
  undefine ingress[p].die;
  undefine ingress[p].first;
  undefine ingress[p].next;
end;

procedure discard_page(p : port_t; last : boolean);
begin
  end_page(p);
  if !last then
    ingress[p].mode := DISCARD;
  endif;
end;

-- SENDER
procedure send_beat(p : port_t; k : beat_kind_t; other : slot_t);
var
  b : beat_t;
  o : count_t;
begin
  o := sender[p].next;
  if k != GOOD & sender[p].legal then
    sender[p].legal := false;
    if !sender[p].stale & slot[sender[p].slot].state = OPEN then
      slot[sender[p].slot].tainted := true;
    endif;
  endif;
  b.slot := sender[p].slot;
  b.die := sender[p].die;
  b.first := sender[p].first;
  b.stale := sender[p].stale;
  switch k
  case GOOD:
    b.offset := o;
    b.last := o = BEATS - 1;
    sender[p].next := o + 1;
  case SKIP:
    b.offset := o + 1;
    b.last := o + 1 = BEATS - 1;
    sender[p].next := o + 2;
  case OTHER_SLOT:
    b.slot := other;
    b.offset := o;
    b.last := o = BEATS - 1;
    sender[p].next := o + 1;
  endswitch;
  ingress[p].input_valid := true;
  ingress[p].input := b;
  if b.last then
    if sender[p].legal & !sender[p].stale & slot[sender[p].slot].state = OPEN then
      slot[sender[p].slot].legal_done[sender[p].die] := true;
    endif;
    sender[p].active := false;
    undefine sender[p].slot;
    undefine sender[p].die;
    undefine sender[p].first;
    undefine sender[p].stale;
    undefine sender[p].legal;
    undefine sender[p].next;
  endif;
end;

function can_send(p : port_t) : boolean;
begin
  return !ingress[p].input_valid & ingress[p].count < DEPTH;
end;

-- The sender starts no page for a FREE slot, because a page accepted in the
-- cycle in which OPEN executes is admitted to the new stripe and the block
-- cannot tell it apart.
ruleset p : port_t; s : slot_t; d : die_t; f : boolean; k : beat_kind_t do
  rule "page start"
    !sender[p].active & can_send(p) & pages_left > 0 & k != OTHER_SLOT
    & slot[s].state != FREE
    & (f | !SENDER_START_ORDER | slot[s].first_sent)
  ==>
  begin
    pages_left := pages_left - 1;
    sender[p].active := true;
    sender[p].slot := s;
    sender[p].die := d;
    sender[p].first := f;
    sender[p].stale := false;
    sender[p].next := 0;
    sender[p].legal := false;
    if slot[s].state = OPEN then
      if k = GOOD & slot[s].mask[d] & !slot[s].legal_started[d]
         & f != slot[s].first_legal then
        sender[p].legal := true;
        slot[s].legal_started[d] := true;
        if f then
          slot[s].first_legal := true;
        endif;
      else
        slot[s].tainted := true;
      endif;
    endif;
    if f then
      slot[s].first_sent := true;
    endif;
    send_beat(p, k, s);
  end;
end;

ruleset p : port_t; k : beat_kind_t; t : slot_t do
  rule "page beat"
    sender[p].active & !sender[p].stopped & can_send(p)
    & (k != SKIP | sender[p].next < BEATS - 1)
    & ((k = OTHER_SLOT) = (t != sender[p].slot))
  ==>
  begin
    send_beat(p, k, t);
  end;
end;

-- A source that stops mid-page is left to firmware, which must ABORT.
ruleset p : port_t do
  rule "source stops"
    abort_allowed & sender[p].active & !sender[p].stopped
  ==>
  begin
    sender[p].stopped := true;
  end;
end;

-- INGRESS CYCLE
-- Every input register is checked in one step, so that starts on several
-- ports meet in one cycle. A kill from the previous cycle is applied first and
-- also discards the beat that the killed port holds.
rule "ingress cycle"
  (exists p : port_t do ingress[p].input_valid end)
  | (exists s : slot_t do slot[s].kill end)
  | command_done
==>
var
  b : beat_t;
  failed : array [slot_t] of boolean;
  started : array [slot_t] of dies_t;
  first_started : array [slot_t] of boolean;
  start_ok : boolean;
begin
  command_done := false;

  -- kill pages of failed slots
  for p : port_t do
    if ingress[p].mode = ADMITTED then
      if slot[ingress[p].slot].kill then
        discard_page(p, false);
      endif;
    endif;
  endfor;
  for s : slot_t do
    slot[s].kill := false;
    failed[s] := false;
    if slot[s].state = OPEN then
      started[s] := slot[s].started;
      first_started[s] := slot[s].first_started;
    endif;
  endfor;

  -- beats inside a page
  for p : port_t do
    if ingress[p].input_valid & ingress[p].mode != IDLE then
      b := ingress[p].input;
      if ingress[p].mode = DISCARD then
        if b.last then
          end_page(p);
        endif;
      elsif b.slot = ingress[p].slot & b.die = ingress[p].die
            & b.first = ingress[p].first & b.offset = ingress[p].next
            & b.last = (b.offset = BEATS - 1) then
        enqueue(p, b);
        if b.last then
          end_page(p);
        else
          ingress[p].next := b.offset + 1;
        endif;
      else
        failed[ingress[p].slot] := true;
        discard_page(p, b.last);
      endif;
      ingress[p].input_valid := false;
      undefine ingress[p].input;
    endif;
  endfor;

  -- page starts, first members before the others, each in port order
  for pass : 0..1 do
    for p : port_t do
      if ingress[p].input_valid & ingress[p].mode = IDLE
         & (ingress[p].input.first = (pass = 0)) then
        b := ingress[p].input;
        start_ok := b.offset = 0 & !b.last & slot[b.slot].state = OPEN;
        if start_ok then
          start_ok := slot[b.slot].mask[b.die] & !started[b.slot][b.die];
        endif;
        if start_ok then
          if b.first then
            start_ok := !first_started[b.slot];
          elsif START_ORDER_CHECK then
            start_ok := first_started[b.slot];
          endif;
        endif;
        if start_ok then
          started[b.slot][b.die] := true;
          if b.first then
            first_started[b.slot] := true;
          endif;
          ingress[p].mode := ADMITTED;
          ingress[p].slot := b.slot;
          ingress[p].die := b.die;
          ingress[p].first := b.first;
          ingress[p].next := 1;
          enqueue(p, b);
        else
          discard_page(p, b.last);
        endif;
        ingress[p].input_valid := false;
        undefine ingress[p].input;
      endif;
    endfor;
  endfor;

  -- slot updates at the edge
  for s : slot_t do
    if slot[s].state = OPEN then
      if failed[s] then
        fail_slot(s);
      else
        slot[s].started := started[s];
        slot[s].first_started := first_started[s];
      endif;
    endif;
  endfor;
end;

-- SCHEDULER
ruleset p : port_t do
  rule "head of a failed slot dropped"
    ingress[p].count > 0 & slot[ingress[p].queue[0].slot].state = FAILED
  ==>
  begin
    pop(p);
  end;

  rule "head issued"
    ingress[p].count > 0 & pipe_count < PIPE
    & slot[ingress[p].queue[0].slot].state = OPEN
    & (ingress[p].queue[0].first
       | ingress[p].queue[0].offset < slot[ingress[p].queue[0].slot].issued
       | exists q : port_t do
           ingress[q].count > 0 & ingress[q].queue[0].first
           & ingress[q].queue[0].slot = ingress[p].queue[0].slot
           & ingress[q].queue[0].offset = ingress[p].queue[0].offset
         end)
  ==>
  var
    h : beat_t;
    op : op_t;
  begin
    h := ingress[p].queue[0];
    op.slot := h.slot;
    op.offset := h.offset;
    op.write_through := false;
    op.dies := none();
    op.ended := none();

    -- merge heads of the same word
    for q : port_t do
      if ingress[q].count > 0 then
        if ingress[q].queue[0].slot = h.slot & ingress[q].queue[0].offset = h.offset then
          assert !op.dies[ingress[q].queue[0].die] "merged heads of one die";
          op.dies[ingress[q].queue[0].die] := true;
          op.ended[ingress[q].queue[0].die] := ingress[q].queue[0].last;
          if ingress[q].queue[0].first then
            op.write_through := true;
          endif;
          pop(q);
        endif;
      endif;
    endfor;

    -- first-member order
    if op.write_through then
      assert slot[h.slot].issued = h.offset "first member issued out of order";
      slot[h.slot].issued := slot[h.slot].issued + 1;
      slot[h.slot].first_issued[h.offset] := true;
    else
      assert slot[h.slot].first_issued[h.offset] "member beat issued before the first member's";
    endif;

    pipe[pipe_count] := op;
    pipe_count := pipe_count + 1;
  end;

  rule "head of an idle slot"
    ingress[p].count > 0
    & (slot[ingress[p].queue[0].slot].state = FREE
       | slot[ingress[p].queue[0].slot].state = FLUSH
       | slot[ingress[p].queue[0].slot].state = DONE)
  ==>
  begin
    error "queued beat of a slot that expects none";
  end;
end;

-- BANK WRITE
-- Data and the received mask of a FAILED slot are no longer tracked.
rule "op written"
  pipe_count > 0
==>
var
  op : op_t;
  s : slot_t;
begin
  op := pipe[0];
  for i : 0..PIPE-1 do
    if i < PIPE - 1 then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  undefine pipe[PIPE - 1];
  pipe_count := pipe_count - 1;
  s := op.slot;

  switch slot[s].state
  case OPEN:
    if op.write_through then
      slot[s].word[op.offset].stale := false;
      slot[s].word[op.offset].dies := op.dies;
    elsif !slot[s].word[op.offset].stale then
      for d : die_t do
        if op.dies[d] then
          slot[s].word[op.offset].dies[d] := !slot[s].word[op.offset].dies[d];
        endif;
      endfor;
    endif;
    for d : die_t do
      if op.ended[d] then
        assert slot[s].mask[d] "page of a non-member completed";
        slot[s].received[d] := true;
      endif;
    endfor;
  case FAILED:
  case FREE:
    error "write to a FREE slot";
  case FLUSH:
    error "write to a slot in FLUSH";
  case DONE:
    error "write to a DONE slot";
  endswitch;
end;

-- COMPLETION AND FLUSH
ruleset s : slot_t do
  rule "stripe complete"
    slot[s].state = OPEN & slot[s].received = slot[s].mask
  ==>
  begin
    slot[s].state := FLUSH;
  end;

  -- Slots are taken in any order here, which covers lowest first.
  rule "flush started"
    !flush_active & slot[s].state = FLUSH
  ==>
  begin
    flush_active := true;
    flush_slot := s;
    flush_next := 0;
    egress_next := 0;
  end;
end;

rule "flush read"
  flush_active & flush_next < BEATS & !egress_valid
==>
var
  w : word_t;
begin
  assert slot[flush_slot].state = FLUSH "flush read of a slot not in FLUSH";
  w := slot[flush_slot].word[flush_next];
  assert !w.stale "flushed parity holds an earlier stripe";
  assert w.dies = slot[flush_slot].mask "flushed parity is not the XOR of the members";
  egress_valid := true;
  egress_slot := flush_slot;
  egress_offset := flush_next;
  egress_last := flush_next = BEATS - 1;
  flush_next := flush_next + 1;
end;

rule "egress beat"
  egress_valid
==>
begin
  switch slot[egress_slot].state
  case FLUSH:
    assert egress_offset = egress_next "egress out of offset order";
    assert egress_last = (egress_offset = BEATS - 1) "egress TLAST misplaced";
    egress_next := egress_next + 1;
    if egress_last then
      slot[egress_slot].state := DONE;
      forget_slot(egress_slot);
      flush_active := false;
      undefine flush_slot;
      undefine flush_next;
      undefine egress_next;
    endif;
  else
    error "egress beat of a slot not in FLUSH";
  endswitch;
  egress_valid := false;
  undefine egress_slot;
  undefine egress_offset;
  undefine egress_last;
end;

-- FIRMWARE
-- Refused commands change nothing and are left out.
-- The member mask is one die or all of them, which with two dies is every
-- mask that OPEN accepts.
ruleset s : slot_t; e : die_t; all : boolean do
  rule "OPEN"
    !command_done & opens_left > 0 & slot[s].state = FREE
  ==>
  begin
    command_done := true;
    opens_left := opens_left - 1;
    slot[s].state := OPEN;
    for d : die_t do
      slot[s].mask[d] := all | d = e;
    endfor;
    slot[s].received := none();
    slot[s].started := none();
    slot[s].first_started := false;
    slot[s].issued := 0;
    slot[s].abort := false;
    slot[s].first_sent := false;
    for o : offset_t do
      slot[s].first_issued[o] := false;
    endfor;
    slot[s].legal_started := none();
    slot[s].first_legal := false;
    slot[s].legal_done := none();
    slot[s].tainted := false;

    -- whatever is still on its way belongs to the earlier stripe
    for p : port_t do
      if sender[p].active then
        if sender[p].slot = s then
          sender[p].stale := true;
          sender[p].legal := false;
        endif;
      endif;
      if ingress[p].input_valid then
        if ingress[p].input.slot = s then
          ingress[p].input.stale := true;
        endif;
      endif;
    endfor;
  end;
end;

ruleset s : slot_t do
  rule "FREE"
    !command_done & slot[s].state = DONE
  ==>
  begin
    command_done := true;
    free_slot(s);
  end;

  rule "ABORT"
    !command_done & abort_allowed
    & (slot[s].state = OPEN | (slot[s].state = FAILED & !slot[s].abort))
  ==>
  begin
    command_done := true;
    if slot[s].state = OPEN then
      fail_slot(s);
    endif;
    slot[s].abort := true;
  end;

  rule "abort drained"
    slot[s].state = FAILED & slot[s].abort & !busy(s)
  ==>
  begin
    free_slot(s);
  end;
end;

-- Firmware either never aborts, so that a hang cannot hide behind an ABORT,
-- or may abort at any time.
ruleset a : boolean do
  startstate
  begin
    for p : port_t do
      sender[p].active := false;
      sender[p].stopped := false;
      ingress[p].mode := IDLE;
      ingress[p].input_valid := false;
      ingress[p].count := 0;
    endfor;
    pipe_count := 0;
    for s : slot_t do
      slot[s].state := FREE;
      slot[s].kill := false;
      slot[s].first_sent := false;
      forget_slot(s);
    endfor;
    flush_active := false;
    egress_valid := false;
    pages_left := PAGES;
    opens_left := OPENS;
    abort_allowed := a;
    command_done := false;
  end;
end;

-- OWNERSHIP
invariant "queued beats belong to the stripe in their slot"
  forall p : port_t do
    forall i : 0..DEPTH-1 do
      i >= ingress[p].count
      | (!ingress[p].queue[i].stale
         & (slot[ingress[p].queue[i].slot].state = OPEN
            | slot[ingress[p].queue[i].slot].state = FAILED))
    end
  end;

invariant "issued ops belong to an open or failed slot"
  forall i : 0..PIPE-1 do
    i >= pipe_count
    | slot[pipe[i].slot].state = OPEN | slot[pipe[i].slot].state = FAILED
  end;

-- DEADLOCK AND COMPLETION
-- Page starts and OPENs are budgeted and the checker stops at a state with no
-- move. This rule keeps a finished run from counting as one. Once everything
-- has drained, a stripe whose pages all kept the sender rules must have
-- received every member.
rule "finished"
  idle()
==>
begin
  for s : slot_t do
    if slot[s].state = OPEN & slot[s].first_legal & !slot[s].tainted then
      if forall d : die_t do !slot[s].mask[d] | slot[s].legal_done[d] end then
        assert slot[s].received = slot[s].mask "stripe of legal pages never completes";
      endif;
    endif;
  endfor;
end;
