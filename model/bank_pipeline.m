-- SIZES
-- One bank with two words of each of two slots, and three ports. Port p
-- carries the pages of die p, every die is a member of both stripes, and a
-- beat's data is the one-hot code of its die, so that a word holds the XOR of
-- the dies folded into it. The first-member issue count is kept per bank, and
-- the first members sit on ports 2 and 1. Left out: the other banks, other
-- placements of the first members, and egress beyond its credit.
const
  PORTS : 3;
  SLOTS : 2;
  WORDS : 2;                            -- words of one slot in this bank
  ALL_DIES : 7;
  JUNK : 8;                             -- content left by an earlier stripe
  FLUSH_GAP : 3;                        -- idle cycles between flush reads of one bank
  WAIT_BOUND : 3;                       -- two other words, then a flush read
  CHOICES : 27;                         -- (SLOTS + 1) ^ PORTS

-- TYPES
type
  port_t : 0..PORTS-1;
  slot_t : 0..SLOTS-1;
  index_t : 0..WORDS-1;
  count_t : 0..WORDS;
  word_t : 0..SLOTS*WORDS-1;
  value_t : 0..15;
  gap_t : 0..FLUSH_GAP;
  wait_t : 0..WAIT_BOUND;
  choice_t : 0..CHOICES-1;
  action_t : 0..SLOTS;

  kind_t : enum { FOLD, WRITE, FLUSH };
  select_t : enum { ZERO, RESULT, HISTORY1, HISTORY2, DOUT };
  slot_state_t : enum { OPEN, FLUSH_WAIT, FLUSHING, DONE };

  head_t : record
    valid : boolean;
    word : word_t;
    first : boolean;
  end;

  page_t : record
    active : boolean;
    slot : slot_t;
    next : count_t;
    sent : array [slot_t] of boolean;
  end;

  op_t : record
    valid : boolean;
    kind : kind_t;
    word : word_t;
    data : value_t;
    expect : value_t;                   -- XOR of every beat issued to the word so far
    read : boolean;                     -- A_MEN
    select : select_t;
    dout : value_t;
  end;

  history_t : record
    valid : boolean;
    word : word_t;
    value : value_t;
  end;

  slot_rec_t : record
    state : slot_state_t;
    first_port : port_t;
    first_started : boolean;
    issued : count_t;
    received : value_t;
    first_issued : array [index_t] of boolean;
  end;

-- STATE
var
  head : array [port_t] of head_t;
  page : array [port_t] of page_t;
  slot : array [slot_t] of slot_rec_t;
  pointer : port_t;                     -- round-robin priority

  op_reg : op_t;
  input_reg : op_t;
  sampled : op_t;
  captured : op_t;
  result : op_t;
  history1 : history_t;
  history2 : history_t;
  result_value : value_t;
  memory : array [word_t] of value_t;
  dout : value_t;

  expected : array [word_t] of value_t;
  flush_reserve : boolean;
  flush_word : word_t;
  flush_slot : slot_t;
  flush_next : count_t;
  flush_gap : gap_t;
  egress_next : count_t;

  wait : array [port_t] of wait_t;

-- HELPERS
function slot_of(w : word_t) : slot_t;
begin
  return w / WORDS;
end;

function index_of(w : word_t) : index_t;
begin
  return w % WORDS;
end;

function has_die(v : value_t; p : port_t) : boolean;
begin
  return (v / (1 << p)) % 2 = 1;
end;

function writes(o : op_t) : boolean;
begin
  return o.valid & o.kind != FLUSH;
end;

function eligible(p : port_t) : boolean;
var
  w : word_t;
begin
  if !head[p].valid then
    return false;
  endif;
  w := head[p].word;
  if slot[slot_of(w)].state != OPEN then
    return false;
  endif;
  if head[p].first | index_of(w) < slot[slot_of(w)].issued then
    return true;
  endif;
  return exists q : port_t do
    head[q].valid & head[q].first & head[q].word = w
  end;
end;

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.valid := false;
end;

-- ENVIRONMENT
-- For each port the environment chooses an action: 0 presents nothing, 1 the
-- next beat of the current page or a new page of slot 0, and a > 1 a new page
-- of slot a - 1. It also chooses whether egress has room for another flush
-- read. Choices that cannot change anything are not offered.
function action(choice : choice_t; p : port_t) : action_t;
var
  rest : choice_t;
begin
  rest := choice;
  for q : port_t do
    if q < p then
      rest := rest / (SLOTS + 1);
    endif;
  endfor;
  return rest % (SLOTS + 1);
end;

function useful(choice : choice_t; credit : boolean) : boolean;
var
  a : action_t;
begin
  for p : port_t do
    a := action(choice, p);
    if a != 0 then
      if head[p].valid & !eligible(p) then
        return false;
      endif;
      if page[p].active then
        if a > 1 then
          return false;
        endif;
      elsif page[p].sent[a - 1] then
        return false;
      endif;
    endif;
  endfor;
  if credit then
    return flush_gap = 0
           & exists t : slot_t do
               slot[t].state = FLUSH_WAIT | slot[t].state = FLUSHING
               | (slot[t].state = OPEN & slot[t].received = ALL_DIES)
             end;
  endif;
  return true;
end;

-- CYCLE
-- One rule is one clock edge.
ruleset choice : choice_t; credit : boolean do
  rule "clock edge"
    useful(choice, credit)
  ==>
  var
    granted : array [port_t] of boolean;
    winner : port_t;
    any : boolean;
    next_op : op_t;
    next_input : op_t;
    next_captured : op_t;
    next_result : op_t;
    next_history1 : history_t;
    read_now : boolean;
    read_value : value_t;
    w : word_t;
    s : slot_t;
    operand : value_t;
    started : array [slot_t] of boolean;
    compare : array [slot_t] of boolean;
    waiting : array [port_t] of boolean;
    p : port_t;
  begin
    for q : port_t do
      waiting[q] := eligible(q);
    endfor;
    for t : slot_t do
      compare[t] := slot[t].state = OPEN & slot[t].received = ALL_DIES;
    endfor;

    -- SCHEDULER
    -- The flush read takes the op register in a reserved cycle and nothing is
    -- granted then.
    for q : port_t do
      granted[q] := false;
    endfor;
    any := false;
    clear_op(next_op);
    if flush_reserve then
      next_op.valid := true;
      next_op.kind := FLUSH;
      next_op.word := flush_word;
      next_op.data := 0;
      next_op.expect := expected[flush_word];
    else
      for k : 0..PORTS-1 do
        p := (pointer + k) % PORTS;
        if !any & eligible(p) then
          any := true;
          winner := p;
        endif;
      endfor;
    endif;

    if any then
      w := head[winner].word;
      s := slot_of(w);
      next_op.valid := true;
      next_op.kind := FOLD;
      next_op.word := w;
      next_op.data := 0;

      -- merge heads of the word
      for q : port_t do
        if head[q].valid & head[q].word = w then
          granted[q] := true;
          next_op.data := next_op.data ^ (1 << q);
          if head[q].first then
            next_op.kind := WRITE;
          endif;
        endif;
      endfor;
      assert !(flush_reserve & any) "flush read meets a granted fold";

      -- first-member order
      if next_op.kind = WRITE then
        assert slot[s].issued = index_of(w) "first member issued out of order";
        slot[s].issued := slot[s].issued + 1;
        slot[s].first_issued[index_of(w)] := true;
      else
        assert slot[s].first_issued[index_of(w)] "member beat issued before the first member's";
      endif;
      expected[w] := expected[w] ^ next_op.data;
      next_op.expect := expected[w];
      pointer := (winner + 1) % PORTS;
    endif;

    -- bounded wait
    for q : port_t do
      if waiting[q] & !granted[q] then
        assert wait[q] < WAIT_BOUND "head waits too long for its bank";
        wait[q] := wait[q] + 1;
      else
        wait[q] := 0;
      endif;
    endfor;

    -- BANK INPUT REGISTER
    -- A fold reads only if none of the three ops ahead writes its word.
    next_input := op_reg;
    if op_reg.valid then
      switch op_reg.kind
      case FLUSH:
        next_input.read := true;
      case WRITE:
        next_input.read := false;
      case FOLD:
        next_input.read := !((writes(input_reg) & input_reg.word = op_reg.word)
                             | (writes(sampled) & sampled.word = op_reg.word)
                             | (writes(captured) & captured.word = op_reg.word));
      endswitch;
    endif;

    -- SRAM
    assert !(input_reg.valid & input_reg.read & writes(result)
             & input_reg.word = result.word) "port A reads the address that port B writes";
    -- DOUT is dropped unless a read was sampled, so that a fold never uses a
    -- held value.
    read_now := input_reg.valid & input_reg.read;
    if read_now then
      read_value := memory[input_reg.word];
    endif;
    if writes(result) then
      assert result_value = result.expect "written word is not the XOR of the beats issued to it";
      memory[result.word] := result_value;
    endif;

    -- CAPTURE AND FORWARDING SELECT
    -- The select is registered with the capture, newest op first.
    next_captured := sampled;
    if sampled.valid then
      if sampled.read then
        next_captured.dout := dout;
      endif;
      if sampled.kind = WRITE then
        next_captured.select := ZERO;
      elsif sampled.kind = FOLD then
        if writes(captured) & captured.word = sampled.word then
          next_captured.select := RESULT;
        elsif writes(result) & result.word = sampled.word then
          next_captured.select := HISTORY1;
        elsif history1.valid & history1.word = sampled.word then
          next_captured.select := HISTORY2;
        else
          next_captured.select := DOUT;
        endif;
      endif;
    endif;

    -- FOLD
    clear_op(next_result);
    undefine operand;
    if captured.valid then
      if captured.kind = FLUSH then
        assert captured.dout = captured.expect "flushed parity is not the XOR of the members";
        assert slot_of(captured.word) = flush_slot & index_of(captured.word) = egress_next
               "egress out of offset order";
        egress_next := egress_next + 1;
        if egress_next = WORDS then
          slot[flush_slot].state := DONE;
          undefine flush_slot;
          undefine flush_next;
          undefine egress_next;
        endif;
      else
        switch captured.select
        case ZERO:
          operand := 0;
        case RESULT:
          operand := result_value;
        case HISTORY1:
          operand := history1.value;
        case HISTORY2:
          operand := history2.value;
        case DOUT:
          assert captured.read "fold takes DOUT of a suppressed read";
          operand := captured.dout;
        endswitch;
        next_result := captured;
        if index_of(captured.word) = WORDS - 1 then
          s := slot_of(captured.word);
          for q : port_t do
            if has_die(captured.data, q) then
              assert !has_die(slot[s].received, q) "page completed twice";
            endif;
          endfor;
          slot[s].received := slot[s].received ^ captured.data;
        endif;
      endif;
    endif;

    -- HISTORY
    history2 := history1;
    next_history1.valid := writes(result);
    if writes(result) then
      next_history1.word := result.word;
      next_history1.value := result_value;
    else
      undefine next_history1.word;
      undefine next_history1.value;
    endif;
    history1 := next_history1;
    if next_result.valid then
      result_value := next_result.data ^ operand;
    else
      undefine result_value;
    endif;

    result := next_result;
    captured := next_captured;
    sampled := input_reg;
    input_reg := next_input;
    op_reg := next_op;
    if read_now then
      dout := read_value;
    else
      undefine dout;
    endif;

    -- COMPLETION AND FLUSH
    -- Reads of one bank are four offsets apart, so a reservation is followed
    -- by at least FLUSH_GAP cycles in which the other banks are read.
    flush_reserve := false;
    for t : slot_t do
      if compare[t] then
        slot[t].state := FLUSH_WAIT;
      endif;
    endfor;
    for t : slot_t do
      if slot[t].state = FLUSH_WAIT
         & forall u : slot_t do slot[u].state != FLUSHING end
         & forall u : slot_t do u >= t | slot[u].state != FLUSH_WAIT end then
        slot[t].state := FLUSHING;
        flush_slot := t;
        flush_next := 0;
        egress_next := 0;
      endif;
    endfor;
    for t : slot_t do
      if slot[t].state = FLUSHING & flush_slot = t & flush_next < WORDS
         & flush_gap = 0 & credit then
        flush_reserve := true;
        flush_word := t * WORDS + flush_next;
        flush_next := flush_next + 1;
      endif;
    endfor;
    if flush_reserve then
      flush_gap := FLUSH_GAP;
    elsif flush_gap > 0 then
      flush_gap := flush_gap - 1;
    endif;
    if !flush_reserve then
      undefine flush_word;
    endif;

    -- PORTS
    -- A member page starts only once its first member has started, or in the
    -- same cycle. First members are taken first.
    for t : slot_t do
      started[t] := slot[t].first_started;
    endfor;
    for pass : 0..1 do
      for q : port_t do
        if granted[q] then
          head[q].valid := false;
          undefine head[q].word;
          undefine head[q].first;
          granted[q] := false;
        endif;
        if !head[q].valid & action(choice, q) != 0 then
          if page[q].active then
            if pass = 1 then
              head[q].valid := true;
              head[q].word := page[q].slot * WORDS + page[q].next;
              head[q].first := slot[page[q].slot].first_port = q;
              page[q].next := page[q].next + 1;
            endif;
          else
            s := action(choice, q) - 1;
            if !page[q].sent[s]
               & ((pass = 0 & slot[s].first_port = q)
                  | (pass = 1 & slot[s].first_port != q & started[s])) then
              page[q].active := true;
              page[q].slot := s;
              page[q].sent[s] := true;
              page[q].next := 1;
              head[q].valid := true;
              head[q].word := s * WORDS;
              head[q].first := slot[s].first_port = q;
              if head[q].first then
                started[s] := true;
              endif;
            endif;
          endif;
          if page[q].active & page[q].next = WORDS then
            page[q].active := false;
            undefine page[q].slot;
            undefine page[q].next;
          endif;
        endif;
      endfor;
    endfor;
    for t : slot_t do
      slot[t].first_started := started[t];
    endfor;
  end;
end;

-- START
startstate
begin
  for q : port_t do
    head[q].valid := false;
    page[q].active := false;
    for t : slot_t do
      page[q].sent[t] := false;
    endfor;
  endfor;
  for t : slot_t do
    slot[t].state := OPEN;
    slot[t].first_started := false;
    slot[t].issued := 0;
    slot[t].received := 0;
    for i : index_t do
      slot[t].first_issued[i] := false;
    endfor;
  endfor;
  for t : slot_t do
    slot[t].first_port := PORTS - 1 - t;
  endfor;
  pointer := 0;
  clear_op(op_reg);
  clear_op(input_reg);
  clear_op(sampled);
  clear_op(captured);
  clear_op(result);
  history1.valid := false;
  history2.valid := false;
  for v : word_t do
    memory[v] := JUNK;
    expected[v] := 0;
  endfor;
  flush_reserve := false;
  flush_gap := 0;
  for q : port_t do
    wait[q] := 0;
  endfor;
end;

-- COMPLETION
-- Once every page has been sent and the pipeline has drained, each stripe
-- has received all of its members.
invariant "drained stripes are complete"
  (exists q : port_t do
     head[q].valid | page[q].active | exists t : slot_t do !page[q].sent[t] end
   end)
  | op_reg.valid | input_reg.valid | sampled.valid | captured.valid | result.valid
  | forall t : slot_t do slot[t].state != OPEN | slot[t].received = ALL_DIES end;
