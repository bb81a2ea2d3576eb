-- Credit links of the register file: operand link, SFU result link, load link

const
  QUADS : 2;
  OP_CREDITS : 2;
  WORD_CREDITS : 2;
  PIPE_OPS : 2;
  LINK_BEATS : 2;

  -- deliberate faults, both false in the checked model
  PIPE_KEEPS_RETURNS : false;
  ABSORB_KEEPS_CREDIT : false;

  -- Ready from the target quadrant's credits alone is also safe here. The port's ready is registered
  -- and cannot see the tag of the beat it accepts, which is why every quadrant must hold a credit.
  READY_FOR_TARGET_ONLY : false;

type
  quad_t : scalarset(QUADS);
  source_t : enum { SFU_SOURCE, LOAD_SOURCE };
  beat_t : enum { FIRST_BEAT, LAST_BEAT };
  op_count_t : 0..OP_CREDITS;
  word_count_t : 0..WORD_CREDITS;

  link_t : record
    count : 0..LINK_BEATS;
    beat : array [0..LINK_BEATS-1] of beat_t;
  end;

  staging_t : record
    assembling : boolean;
    complete : word_count_t;
  end;

  quadrant_t : record
    op_credits : op_count_t;
    staging : array [source_t] of staging_t;
  end;

var
  in_reset : boolean;
  quad : array [quad_t] of quadrant_t;

  -- operand link and SFU partition FIFO
  operand_link : array [quad_t] of op_count_t;
  fifo_ops : array [quad_t] of op_count_t;
  op_credit_link : array [quad_t] of op_count_t;

  -- SFU pipe outside the block
  pipe_ops : array [quad_t] of 0..PIPE_OPS;
  result_open : array [quad_t] of boolean;

  -- result link from the SFU partition
  result_credits : array [quad_t] of word_count_t;
  result_link : array [quad_t] of link_t;
  result_credit_link : array [quad_t] of word_count_t;

  -- load link from the top
  load_open : array [quad_t] of boolean;
  load_credits : array [quad_t] of word_count_t;
  load_link : array [quad_t] of link_t;
  load_credit_link : array [quad_t] of word_count_t;

  -- ops issued by a quadrant whose result has not arrived
  outstanding : array [quad_t] of 0..OP_CREDITS + PIPE_OPS + LINK_BEATS;

-- link queues

procedure push(var link : link_t; beat : beat_t);
begin
  assert link.count < LINK_BEATS "link overflow";
  link.beat[link.count] := beat;
  link.count := link.count + 1;
end;

procedure pop(var link : link_t);
begin
  for i : 0..LINK_BEATS-2 do
    if i + 1 < link.count then
      link.beat[i] := link.beat[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.beat[link.count];
end;

function first_beats(link : link_t) : 0..LINK_BEATS;
var n : 0..LINK_BEATS;
begin
  n := 0;
  for i : 0..LINK_BEATS-1 do
    if i < link.count then
      if link.beat[i] = FIRST_BEAT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function last_beats(link : link_t) : 0..LINK_BEATS;
begin
  return link.count - first_beats(link);
end;

function slots_held(q : quad_t; s : source_t) : word_count_t;
begin
  if quad[q].staging[s].assembling then
    return quad[q].staging[s].complete + 1;
  end;
  return quad[q].staging[s].complete;
end;

function pipe_total() : 0..QUADS * PIPE_OPS;
var n : 0..QUADS * PIPE_OPS;
begin
  n := 0;
  for q : quad_t do
    n := n + pipe_ops[q];
  end;
  return n;
end;

-- ready rules

function sfu_rsp_ready(target : quad_t) : boolean;
begin
  if in_reset then
    return false;
  end;
  if READY_FOR_TARGET_ONLY then
    return result_credits[target] > 0;
  end;
  return forall q : quad_t do result_credits[q] > 0 end;
end;

function mem_ld_ready() : boolean;
begin
  return !in_reset & forall q : quad_t do load_credits[q] > 0 end;
end;

-- staging receives one beat

procedure receive(q : quad_t; s : source_t; beat : beat_t);
begin
  if beat = FIRST_BEAT then
    assert !quad[q].staging[s].assembling "first beat while a word is assembling";
    assert slots_held(q, s) < WORD_CREDITS "first beat with no free staging slot";
    quad[q].staging[s].assembling := true;
  else
    assert quad[q].staging[s].assembling "last beat with no word assembling";
    quad[q].staging[s].assembling := false;
    quad[q].staging[s].complete := quad[q].staging[s].complete + 1;
    if s = SFU_SOURCE then
      assert outstanding[q] > 0 "SFU result for no outstanding op";
      outstanding[q] := outstanding[q] - 1;
    end;
  end;
end;

-- credit pulse back to the sender

procedure return_credit(q : quad_t; s : source_t);
begin
  if s = SFU_SOURCE then
    result_credit_link[q] := result_credit_link[q] + 1;
  else
    load_credit_link[q] := load_credit_link[q] + 1;
  end;
end;

-- core reset

procedure reset_block();
begin
  for q : quad_t do
    quad[q].op_credits := OP_CREDITS;
    for s : source_t do
      quad[q].staging[s].assembling := false;
      quad[q].staging[s].complete := 0;
    end;
    operand_link[q] := 0;
    fifo_ops[q] := 0;
    op_credit_link[q] := 0;
    result_credits[q] := WORD_CREDITS;
    result_link[q].count := 0;
    undefine result_link[q].beat;
    result_credit_link[q] := 0;
    load_credits[q] := WORD_CREDITS;
    load_link[q].count := 0;
    undefine load_link[q].beat;
    load_credit_link[q] := 0;
    outstanding[q] := 0;
    if !PIPE_KEEPS_RETURNS then
      result_open[q] := false;
      load_open[q] := false;
    end;
  end;
end;

startstate "after reset"
begin
  in_reset := false;
  for q : quad_t do
    pipe_ops[q] := 0;
    result_open[q] := false;
    load_open[q] := false;
  end;
  reset_block();
end;

rule "core reset asserted"
  !in_reset
==>
begin
  in_reset := true;
  reset_block();
end;

ruleset q : quad_t do
  rule "SFU pipe discards a return during reset"
    in_reset & pipe_ops[q] > 0
  ==>
  begin
    pipe_ops[q] := pipe_ops[q] - 1;
  end;
end;

rule "core reset released"
  in_reset
  & (PIPE_KEEPS_RETURNS | forall q : quad_t do pipe_ops[q] = 0 end)
==>
begin
  in_reset := false;
end;

ruleset q : quad_t do

  -- operand link

  rule "quadrant sends an SFU op"
    !in_reset & quad[q].op_credits > 0
  ==>
  begin
    quad[q].op_credits := quad[q].op_credits - 1;
    operand_link[q] := operand_link[q] + 1;
    outstanding[q] := outstanding[q] + 1;
  end;

  rule "SFU FIFO takes an op"
    !in_reset & operand_link[q] > 0
  ==>
  begin
    assert fifo_ops[q] < OP_CREDITS "SFU FIFO overflow";
    operand_link[q] := operand_link[q] - 1;
    fifo_ops[q] := fifo_ops[q] + 1;
  end;

  rule "SFU arbiter sends an op to the pipe"
    !in_reset & fifo_ops[q] > 0
    & pipe_total() < PIPE_OPS
  ==>
  begin
    fifo_ops[q] := fifo_ops[q] - 1;
    pipe_ops[q] := pipe_ops[q] + 1;
    op_credit_link[q] := op_credit_link[q] + 1;
  end;

  rule "quadrant takes an op credit"
    !in_reset & op_credit_link[q] > 0
  ==>
  begin
    assert quad[q].op_credits < OP_CREDITS "op credit above its bound";
    op_credit_link[q] := op_credit_link[q] - 1;
    quad[q].op_credits := quad[q].op_credits + 1;
  end;

  -- SFU result link

  rule "SFU pipe returns a first beat"
    pipe_ops[q] > 0 & !result_open[q] & sfu_rsp_ready(q)
    & result_link[q].count < LINK_BEATS
  ==>
  begin
    assert result_credits[q] > 0 "result credit below zero";
    result_credits[q] := result_credits[q] - 1;
    result_open[q] := true;
    push(result_link[q], FIRST_BEAT);
  end;

  rule "SFU pipe returns a last beat"
    result_open[q] & sfu_rsp_ready(q) & result_link[q].count < LINK_BEATS
  ==>
  begin
    result_open[q] := false;
    if pipe_ops[q] > 0 then
      pipe_ops[q] := pipe_ops[q] - 1;
    end;
    push(result_link[q], LAST_BEAT);
  end;

  rule "quadrant takes a result beat"
    !in_reset & result_link[q].count > 0
  ==>
  var beat : beat_t;
  begin
    beat := result_link[q].beat[0];
    pop(result_link[q]);
    receive(q, SFU_SOURCE, beat);
  end;

  rule "SFU partition takes a result credit"
    !in_reset & result_credit_link[q] > 0
  ==>
  begin
    assert result_credits[q] < WORD_CREDITS "result credit above its bound";
    result_credit_link[q] := result_credit_link[q] - 1;
    result_credits[q] := result_credits[q] + 1;
  end;

  -- load link

  rule "memory pipe sends a first beat"
    !load_open[q] & mem_ld_ready() & load_link[q].count < LINK_BEATS
  ==>
  begin
    assert load_credits[q] > 0 "load credit below zero";
    load_credits[q] := load_credits[q] - 1;
    load_open[q] := true;
    push(load_link[q], FIRST_BEAT);
  end;

  rule "memory pipe sends a last beat"
    load_open[q] & mem_ld_ready() & load_link[q].count < LINK_BEATS
  ==>
  begin
    load_open[q] := false;
    push(load_link[q], LAST_BEAT);
  end;

  rule "quadrant takes a load beat"
    !in_reset & load_link[q].count > 0
  ==>
  var beat : beat_t;
  begin
    beat := load_link[q].beat[0];
    pop(load_link[q]);
    receive(q, LOAD_SOURCE, beat);
  end;

  rule "top takes a load credit"
    !in_reset & load_credit_link[q] > 0
  ==>
  begin
    assert load_credits[q] < WORD_CREDITS "load credit above its bound";
    load_credit_link[q] := load_credit_link[q] - 1;
    load_credits[q] := load_credits[q] + 1;
  end;

  -- staging slots and credit pulses

  ruleset s : source_t do
    rule "staged word written to its bank"
      !in_reset & quad[q].staging[s].complete > 0
    ==>
    begin
      quad[q].staging[s].complete := quad[q].staging[s].complete - 1;
      return_credit(q, s);
    end;

    -- a newer word for the same register from any source takes this one over
    rule "staged word absorbed"
      !in_reset & quad[q].staging[s].complete > 0
    ==>
    begin
      quad[q].staging[s].complete := quad[q].staging[s].complete - 1;
      if !ABSORB_KEEPS_CREDIT then
        return_credit(q, s);
      end;
    end;
  end;

end;

-- conservation of every credit loop

invariant "op credits conserved"
  in_reset | forall q : quad_t do
    quad[q].op_credits + operand_link[q] + fifo_ops[q] + op_credit_link[q]
      = OP_CREDITS
  end;

invariant "result credits conserved"
  in_reset | forall q : quad_t do
    result_credits[q] + first_beats(result_link[q]) + slots_held(q, SFU_SOURCE)
      + result_credit_link[q]
      = WORD_CREDITS
  end;

invariant "load credits conserved"
  in_reset | forall q : quad_t do
    load_credits[q] + first_beats(load_link[q]) + slots_held(q, LOAD_SOURCE)
      + load_credit_link[q]
      = WORD_CREDITS
  end;

invariant "every SFU op returns exactly once"
  in_reset | forall q : quad_t do
    outstanding[q] = operand_link[q] + fifo_ops[q] + pipe_ops[q] + last_beats(result_link[q])
  end;

liveness "block can drain to idle"
  !in_reset & forall q : quad_t do
    quad[q].op_credits = OP_CREDITS
    & result_credits[q] = WORD_CREDITS
    & load_credits[q] = WORD_CREDITS
    & pipe_ops[q] = 0 & !result_open[q] & !load_open[q]
  end;
