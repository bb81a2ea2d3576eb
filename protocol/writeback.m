-- Quadrant write-back, bypass and reuse latch, one lane, cycle by cycle

const
  -- two registers in one bank group (rows 0 and 1) or one in each group
  SAME_GROUP : false;
  -- final revision: reuse latch per bank group
  REUSE_LATCH : true;

  -- contracts
  RAW_EDGES : 3;
  WAR_EDGES : 8;
  STAGE_EDGES : 8;

  -- arbiter settings
  URGENT_AGE : 4;
  SFU_AGE_LIMIT : 5;

  -- op_ready: 0 a collector is free, 1 also no SFU read waits and staging is
  -- empty, 2 also no SFU read waits and the staged words owe fewer than three
  -- accesses in each group and none waits for a grant, 3 as 2 and also no partly
  -- masked ALU word leads or is being assembled
  READY_RULE : 3;
  -- a word whose mask is all zeros after absorbing is dropped when it completes
  ZERO_MASK_DROPPED : true;
  -- Older words of a register stay behind the newest, which takes their threads and leads, and all
  -- are written in one access. False drops the older words into the newest as they complete.
  KEEP_OLDER : false;

  -- deliberate faults and plan-literal rules, all false in the checked model
  LATCH_WITHOUT_STAGING : false;
  BYPASS_OFF : false;
  ABSORB_OFF : false;
  CHECK_ONE_CREDIT_PER_EDGE : false;

  -- register whose data is tracked; the other one only loads the banks
  OBSERVED : 0;

  -- ops and result words offered in one run; three words ran past five minutes
  OP_BUDGET : 3;
  WORD_BUDGET : 2;

  COLLECTORS : 2;
  SLOTS : 2;
  OPERANDS : 3;

type
  reg_t : 0..1;
  group_t : 0..1;
  value_t : 0..3;
  mask_t : 0..3;
  source_t : enum { ALU_SOURCE, SFU_SOURCE, LOAD_SOURCE };
  slot_index_t : 0..SLOTS-1;
  collector_index_t : 0..COLLECTORS-1;
  operand_index_t : 0..OPERANDS-1;
  phase_t : enum { FREE, ASSEMBLING, MERGE_WAIT, MERGE_READ, WRITE_WAIT };
  unit_t : enum { ALU_OP, SFU_OP };

  word_t : record
    phase : phase_t;
    reg : reg_t;
    mask : mask_t;
    data : value_t;
    beats_left : 0..3;
    age : 0..STAGE_EDGES;
    bank_data : value_t;
    lead : boolean;
  end;

  operand_t : record
    pending : boolean;
    reg : reg_t;
    reuse : boolean;
    allowed : 0..15;
  end;

  collector_t : record
    busy : boolean;
    unit : unit_t;
    age : 0..WAR_EDGES;
    operand : array [operand_index_t] of operand_t;
  end;

  latch_t : record
    valid : boolean;
    reg : reg_t;
    data : value_t;
  end;

  -- arbiter candidates
  request_kind_t : enum { NO_REQUEST, WORD_ACCESS, OPERAND_READ };

var
  bank : array [reg_t] of value_t;
  staging : array [source_t] of array [slot_index_t] of word_t;
  collector : array [collector_index_t] of collector_t;
  latch : array [group_t] of latch_t;
  alu_gap : 0..3;
  alu_owed : 0..OP_BUDGET;
  ops_left : 0..OP_BUDGET;
  words_left : 0..WORD_BUDGET;

  -- reference: value after every result so far, the value before the last one
  -- and edges since the last one (saturating)
  ref : array [reg_t] of value_t;
  ref_before : array [reg_t] of value_t;
  ref_since : array [reg_t] of 0..RAW_EDGES;

-- register layout

function group_of(r : reg_t) : group_t;
begin
  if SAME_GROUP then
    return 0;
  end;
  return r;
end;

-- thread values: bit 0 thread A, bit 1 thread B

function pow2(b : 0..3) : 1..8;
begin
  switch b
    case 0 : return 1;
    case 1 : return 2;
    case 2 : return 4;
    else return 8;
  end;
end;

function bit_of(v : 0..15; b : 0..3) : 0..1;
begin
  return (v / pow2(b)) % 2;
end;

function with_bit(v : 0..15; b : 0..3) : 0..15;
begin
  if bit_of(v, b) = 1 then
    return v;
  end;
  return v + pow2(b);
end;

function mask_or(a : mask_t; b : mask_t) : mask_t;
var result : mask_t;
begin
  result := a;
  for i : 0..1 do
    if bit_of(b, i) = 1 then
      result := with_bit(result, i);
    end;
  end;
  return result;
end;

function merge(new : value_t; mask : mask_t; old : value_t) : value_t;
var result : value_t;
begin
  result := 0;
  for i : 0..1 do
    if bit_of(mask, i) = 1 then
      result := result + bit_of(new, i) * pow2(i);
    else
      result := result + bit_of(old, i) * pow2(i);
    end;
  end;
  return result;
end;

function is_complete(w : word_t) : boolean;
begin
  return w.phase = MERGE_WAIT | w.phase = MERGE_READ | w.phase = WRITE_WAIT;
end;

function mask_without(a : mask_t; b : mask_t) : mask_t;
var result : mask_t;
begin
  result := 0;
  for i : 0..1 do
    if bit_of(a, i) = 1 & bit_of(b, i) = 0 then
      result := result + pow2(i);
    end;
  end;
  return result;
end;

-- a word that no longer leads its register asks for nothing and waits to be written with the leader
function follower(w : word_t) : boolean;
begin
  if KEEP_OLDER then
    return !w.lead;
  end;
  return false;
end;

-- bypass: bank row overlaid by the staged word of the register

function with_staging(r : reg_t; row : value_t) : value_t;
var result : value_t;
begin
  result := row;
  if !BYPASS_OFF then
    for s : source_t do
      for i : slot_index_t do
        if is_complete(staging[s][i]) & staging[s][i].reg = r then
          result := merge(staging[s][i].data, staging[s][i].mask, result);
        end;
      end;
    end;
  end;
  return result;
end;

function slots_used(s : source_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for i : slot_index_t do
    if staging[s][i].phase != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function word_urgent(s : source_t; i : slot_index_t) : boolean;
begin
  return staging[s][i].age >= URGENT_AGE
    | (s = ALU_SOURCE & slots_used(ALU_SOURCE) = SLOTS);
end;

function staged_mask(r : reg_t) : mask_t;
var m : mask_t;
begin
  m := 0;
  for s : source_t do
    for i : slot_index_t do
      if is_complete(staging[s][i]) & staging[s][i].reg = r then
        m := mask_or(m, staging[s][i].mask);
      end;
    end;
  end;
  return m;
end;

function completing(r : reg_t) : boolean;
begin
  return exists s : source_t do exists i : slot_index_t do
    staging[s][i].phase = ASSEMBLING & staging[s][i].beats_left = 1 & staging[s][i].reg = r end end;
end;

-- A leading word may use its bank at this edge. Its write waits while a newer word of the register
-- completes, because that word counts on the older words staying behind it.
function word_eligible(w : word_t) : boolean;
begin
  if !(w.phase = MERGE_WAIT | w.phase = WRITE_WAIT) then
    return false;
  end;
  if follower(w) then
    return false;
  end;
  if KEEP_OLDER & w.phase = WRITE_WAIT & completing(w.reg) then
    return false;
  end;
  return w.age >= 1;
end;

function latch_hit(r : reg_t) : boolean;
begin
  return REUSE_LATCH & latch[group_of(r)].valid & latch[group_of(r)].reg = r;
end;

function operand_eligible(c : collector_index_t; k : operand_index_t) : boolean;
begin
  return collector[c].busy & collector[c].operand[k].pending & collector[c].age >= 2;
end;

-- priority of an operand read, 1 is highest; word accesses are 1 (urgent) or 4
function read_priority(c : collector_index_t) : 1..5;
begin
  if collector[c].unit = ALU_OP then
    return 3;
  end;
  if collector[c].age >= SFU_AGE_LIMIT then
    return 2;
  end;
  return 5;
end;

procedure check_operand(c : collector_index_t; k : operand_index_t; v : value_t);
begin
  if collector[c].operand[k].reg = OBSERVED then
    assert bit_of(collector[c].operand[k].allowed, v) = 1
      "operand outside the read-after-write and write-after-read window";
  end;
  collector[c].operand[k].pending := false;
  undefine collector[c].operand[k].allowed;
end;

procedure free_word(s : source_t; i : slot_index_t);
begin
  staging[s][i].phase := FREE;
  undefine staging[s][i].reg;
  undefine staging[s][i].mask;
  undefine staging[s][i].data;
  undefine staging[s][i].beats_left;
  undefine staging[s][i].age;
  undefine staging[s][i].bank_data;
  undefine staging[s][i].lead;
end;

procedure clear_operand(c : collector_index_t; k : operand_index_t);
begin
  collector[c].operand[k].pending := false;
  undefine collector[c].operand[k].reg;
  undefine collector[c].operand[k].reuse;
  undefine collector[c].operand[k].allowed;
end;

procedure set_operand(c : collector_index_t; k : operand_index_t; r : reg_t; reuse : boolean);
var allowed : 0..15;
begin
  allowed := pow2(ref[r]);
  if ref_since[r] < RAW_EDGES then
    allowed := with_bit(allowed, ref_before[r]);
  end;
  collector[c].operand[k].pending := true;
  collector[c].operand[k].reg := r;
  collector[c].operand[k].reuse := reuse & REUSE_LATCH;
  if r = OBSERVED then
    collector[c].operand[k].allowed := allowed;
  else
    undefine collector[c].operand[k].allowed;
  end;
end;

-- op table: 0 none, 1 ALU (R0), 2 ALU (R1), 3 ALU (R0, R1, R0), 4 SFU (R0), 5 SFU (R1)

const
  OPS : 5;

function op_is_alu(op : 0..OPS) : boolean;
begin
  return op >= 1 & op <= 3;
end;

function op_sources(op : 0..OPS) : 0..OPERANDS;
begin
  if op = 3 then
    return 3;
  end;
  return 1;
end;

function op_source(op : 0..OPS; k : operand_index_t) : reg_t;
begin
  switch op
    case 1, 4 : return 0;
    case 2, 5 : return 1;
    else
      if k = 1 then
        return 1;
      end;
      return 0;
  end;
end;

function source_of(n : 0..3) : source_t;
begin
  switch n
    case 0 : return ALU_SOURCE;
    case 1 : return SFU_SOURCE;
    else return LOAD_SOURCE;
  end;
end;

-- bank accesses a staged word still needs
function accesses_owed(w : word_t) : 0..2;
begin
  if is_complete(w) then
    if follower(w) then
      return 0;
    end;
  end;
  switch w.phase
    case FREE : return 0;
    case ASSEMBLING, MERGE_WAIT :
      if w.mask = 3 then
        return 1;
      end;
      return 2;
    else return 1;
  end;
end;

function op_ready() : boolean;
var owed : array [group_t] of 0..12;
begin
  if READY_RULE >= 1 then
    if exists c : collector_index_t do collector[c].busy & collector[c].unit = SFU_OP end then
      return false;
    end;
  end;
  if READY_RULE = 1 then
    if exists s : source_t do exists i : slot_index_t do staging[s][i].phase != FREE end end then
      return false;
    end;
  end;
  if READY_RULE >= 2 then
    for g : group_t do
      owed[g] := 0;
    end;
    for s : source_t do
      for i : slot_index_t do
        if staging[s][i].phase != FREE then
          owed[group_of(staging[s][i].reg)] := owed[group_of(staging[s][i].reg)]
            + accesses_owed(staging[s][i]);
          if is_complete(staging[s][i]) then
            if !follower(staging[s][i]) & staging[s][i].age >= 1 then
              return false;
            end;
          end;
          if READY_RULE = 3 & s = ALU_SOURCE & staging[s][i].mask != 3 then
            if is_complete(staging[s][i]) & !follower(staging[s][i]) then
              return false;
            end;
            if staging[s][i].phase = ASSEMBLING then
              return false;
            end;
          end;
        end;
      end;
    end;
    if exists g : group_t do owed[g] >= 3 end then
      return false;
    end;
  end;
  return exists c : collector_index_t do !collector[c].busy end;
end;

startstate "empty"
begin
  for r : reg_t do
    bank[r] := 0;
    ref[r] := 0;
    ref_before[r] := 0;
    ref_since[r] := RAW_EDGES;
  end;
  for s : source_t do
    for i : slot_index_t do
      free_word(s, i);
    end;
  end;
  for c : collector_index_t do
    collector[c].busy := false;
    undefine collector[c].unit;
    undefine collector[c].age;
    for k : operand_index_t do
      clear_operand(c, k);
    end;
  end;
  for g : group_t do
    latch[g].valid := false;
    undefine latch[g].reg;
    undefine latch[g].data;
  end;
  alu_gap := 3;
  alu_owed := 0;
  ops_left := OP_BUDGET;
  words_left := WORD_BUDGET;
end;

-- word starts: 0 none, then per source 9 choices, 7 for the observed register
-- (mask, data) and 2 for the other one (partial or full mask)

const
  STARTS : 27;

function start_src(n : 0..STARTS) : 0..3;
begin
  if n = 0 then
    return 3;
  end;
  return (n - 1) / 9;
end;

function start_reg(n : 0..STARTS) : reg_t;
begin
  if n = 0 then
    return OBSERVED;
  end;
  if (n - 1) % 9 < 7 then
    return OBSERVED;
  end;
  return 1 - OBSERVED;
end;

function start_mask(n : 0..STARTS) : mask_t;
begin
  if n = 0 then
    return 0;
  end;
  switch (n - 1) % 9
    case 0 : return 0;
    case 1, 2, 7 : return 1;
    case 3, 4 : return 2;
    else return 3;
  end;
end;

function start_data(n : 0..STARTS) : 0..1;
begin
  if n = 0 then
    return 0;
  end;
  switch (n - 1) % 9
    case 2, 4, 6 : return 1;
    else return 0;
  end;
end;

-- one clock edge: the scheduler offers op, and a write source may send the
-- first beat of a word
ruleset op : 0..OPS; reuse : boolean; start : 0..STARTS do
  rule "edge"
    (op = 0 -> !reuse)
    & (op != 0 -> ops_left > 0)
    & (start != 0 -> words_left > 0)
    & (op_is_alu(op) -> alu_gap = 3)
    & (op != 0 -> op_ready())
    & (reuse -> REUSE_LATCH)
    & (start_src(start) = 0 -> alu_owed > 0)
    & (start != 0 -> !exists i : slot_index_t do
         staging[source_of(start_src(start))][i].phase = ASSEMBLING end)
    & ((start_src(start) = 1 | start_src(start) = 2)
       -> slots_used(source_of(start_src(start))) < SLOTS)
  ==>
  var
    source : source_t;
    granted : array [group_t] of boolean;
    best_priority : 0..5;
    best_age : 0..8;
    best_kind : request_kind_t;
    best_source : source_t;
    best_slot : slot_index_t;
    best_collector : collector_index_t;
    best_operand : operand_index_t;
    priority : 1..5;
    age : 0..8;
    value : value_t;
    was_merge_read : array [source_t] of array [slot_index_t] of boolean;
    completed : array [reg_t] of boolean;
    new_value : array [reg_t] of value_t;
    freed : array [source_t] of 0..SLOTS;
    slot_found : boolean;
    c_new : collector_index_t;
    found : boolean;
    src : 0..3;
    s_now : source_t;
    write_reg : reg_t;
    written : mask_t;
    gap : mask_t;
    held : mask_t;
    r : reg_t;
    m : mask_t;
    d : 0..1;
  begin
    src := start_src(start);
    r := start_reg(start);
    m := start_mask(start);
    d := start_data(start);
    if op != 0 then
      ops_left := ops_left - 1;
    end;
    if start != 0 then
      words_left := words_left - 1;
    end;
    for s : source_t do
      freed[s] := 0;
      for i : slot_index_t do
        was_merge_read[s][i] := staging[s][i].phase = MERGE_READ;
      end;
    end;
    for rr : reg_t do
      completed[rr] := false;
      new_value[rr] := 0;
    end;

    -- reuse latch hits, which take no bank slot
    if REUSE_LATCH then
      for c : collector_index_t do
        for k : operand_index_t do
          if operand_eligible(c, k) then
            if collector[c].operand[k].reuse & latch_hit(collector[c].operand[k].reg) then
              if LATCH_WITHOUT_STAGING then
                value := latch[group_of(collector[c].operand[k].reg)].data;
              else
                value := with_staging(collector[c].operand[k].reg,
                                      latch[group_of(collector[c].operand[k].reg)].data);
              end;
              check_operand(c, k, value);
            end;
          end;
        end;
      end;
    end;

    -- bank arbitration, one access per group
    for g : group_t do
      granted[g] := false;
      best_priority := 0;
      best_age := 0;
      best_kind := NO_REQUEST;
      undefine best_source;
      undefine best_slot;
      undefine best_collector;
      undefine best_operand;

      for s : source_t do
        for i : slot_index_t do
          if word_eligible(staging[s][i]) & group_of(staging[s][i].reg) = g then
            if word_urgent(s, i) then
              priority := 1;
            else
              priority := 4;
            end;
            age := staging[s][i].age;
            if best_kind = NO_REQUEST | priority < best_priority
               | (priority = best_priority & age > best_age) then
              best_kind := WORD_ACCESS;
              best_priority := priority;
              best_age := age;
              best_source := s;
              best_slot := i;
            end;
          end;
        end;
      end;

      for c : collector_index_t do
        for k : operand_index_t do
          if operand_eligible(c, k) & group_of(collector[c].operand[k].reg) = g then
            priority := read_priority(c);
            age := collector[c].age;
            if best_kind = NO_REQUEST | priority < best_priority
               | (priority = best_priority & age > best_age) then
              best_kind := OPERAND_READ;
              best_priority := priority;
              best_age := age;
              best_collector := c;
              best_operand := k;
            end;
          end;
        end;
      end;

      if best_kind = WORD_ACCESS then
        assert !granted[g] "bank group accessed twice in one edge";
        granted[g] := true;
        alias w : staging[best_source][best_slot] do
          if w.phase = WRITE_WAIT & KEEP_OLDER then
            write_reg := w.reg;
            written := 0;
            value := 0;
            for s2 : source_t do
              for i2 : slot_index_t do
                if is_complete(staging[s2][i2]) & staging[s2][i2].reg = write_reg then
                  value := merge(staging[s2][i2].data, staging[s2][i2].mask, value);
                  written := mask_or(written, staging[s2][i2].mask);
                  free_word(s2, i2);
                  freed[s2] := freed[s2] + 1;
                end;
              end;
            end;
            assert written = 3 "partial word written";
            assert value = ref[write_reg] "bank write out of order";
            bank[write_reg] := value;
            if latch[g].valid & latch[g].reg = write_reg then
              latch[g].valid := false;
              undefine latch[g].reg;
              undefine latch[g].data;
            end;
          elsif w.phase = WRITE_WAIT then
            assert w.mask = 3 "partial word written";
            assert w.data = ref[w.reg] "bank write out of order";
            bank[w.reg] := w.data;
            if latch[g].valid & latch[g].reg = w.reg then
              latch[g].valid := false;
              undefine latch[g].reg;
              undefine latch[g].data;
            end;
            free_word(best_source, best_slot);
            freed[best_source] := freed[best_source] + 1;
          else
            w.bank_data := bank[w.reg];
            w.phase := MERGE_READ;
            if REUSE_LATCH then
              latch[g].valid := true;
              latch[g].reg := w.reg;
              latch[g].data := bank[w.reg];
            end;
          end;
        end;
      elsif best_kind = OPERAND_READ then
        assert !granted[g] "bank group accessed twice in one edge";
        granted[g] := true;
        alias o : collector[best_collector].operand[best_operand] do
          value := with_staging(o.reg, bank[o.reg]);
          if REUSE_LATCH then
            latch[g].valid := true;
            latch[g].reg := o.reg;
            latch[g].data := bank[o.reg];
          end;
          check_operand(best_collector, best_operand, value);
        end;
      end;
    end;

    -- Merge data lands in the threads that no staged word of the register holds, in a word that may
    -- have lost the lead, and then covers the register for its leading word.
    if KEEP_OLDER then
      for s : source_t do
        for i : slot_index_t do
          if was_merge_read[s][i] & staging[s][i].phase = MERGE_READ then
            alias w : staging[s][i] do
              gap := mask_without(3, staged_mask(w.reg));
              w.data := merge(w.bank_data, gap, w.data);
              w.mask := mask_or(w.mask, gap);
              w.phase := WRITE_WAIT;
              undefine w.bank_data;
            end;
          end;
        end;
      end;
      for s : source_t do
        for i : slot_index_t do
          if staging[s][i].phase = MERGE_WAIT then
            if staged_mask(staging[s][i].reg) = 3 then
              staging[s][i].phase := WRITE_WAIT;
            end;
          end;
        end;
      end;
    end;

    -- Words whose last beat arrives absorb the older words of their register. Words of one register
    -- that complete at the same edge are taken load first and ALU last, so the ALU word is the newest.
    for n : 0..2 do
      s_now := source_of(2 - n);
      for i : slot_index_t do
        if staging[s_now][i].phase = ASSEMBLING & staging[s_now][i].beats_left = 1 then
          alias w : staging[s_now][i] do
            if KEEP_OLDER then
              if w.mask != 0 then
                for s2 : source_t do
                  for i2 : slot_index_t do
                    if is_complete(staging[s2][i2]) & staging[s2][i2].reg = w.reg then
                      staging[s2][i2].mask := mask_without(staging[s2][i2].mask, w.mask);
                      staging[s2][i2].lead := false;
                      undefine staging[s2][i2].age;
                      if staging[s2][i2].mask = 0 then
                        free_word(s2, i2);
                        freed[s2] := freed[s2] + 1;
                      end;
                    end;
                  end;
                end;
              end;
              w.lead := true;
            elsif !ABSORB_OFF then
              for s2 : source_t do
                for i2 : slot_index_t do
                  if is_complete(staging[s2][i2]) & staging[s2][i2].reg = w.reg then
                    w.data := merge(w.data, w.mask, staging[s2][i2].data);
                    w.mask := mask_or(w.mask, staging[s2][i2].mask);
                    free_word(s2, i2);
                    freed[s2] := freed[s2] + 1;
                  end;
                end;
              end;
            end;
            completed[w.reg] := true;
            new_value[w.reg] := merge(w.data, w.mask, ref[w.reg]);
            w.age := 0;
            if w.mask = 3 | (KEEP_OLDER & mask_or(w.mask, staged_mask(w.reg)) = 3) then
              w.phase := WRITE_WAIT;
            else
              w.phase := MERGE_WAIT;
            end;
            undefine w.beats_left;
          end;
          if ZERO_MASK_DROPPED & staging[s_now][i].mask = 0 then
            free_word(s_now, i);
            freed[s_now] := freed[s_now] + 1;
          end;
        elsif staging[s_now][i].phase = ASSEMBLING then
          staging[s_now][i].beats_left := staging[s_now][i].beats_left - 1;
        elsif is_complete(staging[s_now][i]) then
          if was_merge_read[s_now][i] & !KEEP_OLDER then
            alias w : staging[s_now][i] do
              w.data := merge(w.data, w.mask, w.bank_data);
              w.mask := 3;
              w.phase := WRITE_WAIT;
              undefine w.bank_data;
            end;
          end;
          if !follower(staging[s_now][i]) then
            assert staging[s_now][i].age + 1 < STAGE_EDGES "staged word missed its bank";
            staging[s_now][i].age := staging[s_now][i].age + 1;
          end;
        end;
      end;
    end;

    for s : source_t do
      assert !CHECK_ONE_CREDIT_PER_EDGE | s = ALU_SOURCE | freed[s] <= 1
        "two staging slots of one source freed in one edge";
    end;

    -- at most one staged word per register
    for rr : reg_t do
      found := false;
      held := 0;
      for s : source_t do
        for i : slot_index_t do
          if is_complete(staging[s][i]) & staging[s][i].reg = rr then
            if !follower(staging[s][i]) then
              assert !found "two staged words for one register";
              found := true;
            end;
            assert mask_without(staging[s][i].mask, held) = staging[s][i].mask
              "two staged words hold one thread";
            held := mask_or(held, staging[s][i].mask);
          end;
        end;
      end;
    end;

    -- reference value
    for rr : reg_t do
      if rr != OBSERVED then
      elsif completed[rr] then
        ref_before[rr] := ref[rr];
        ref[rr] := new_value[rr];
        ref_since[rr] := 0;
      elsif ref_since[rr] < RAW_EDGES then
        ref_since[rr] := ref_since[rr] + 1;
      end;
    end;

    -- first beat of a new word
    if src != 3 then
      source := source_of(src);
      slot_found := false;
      for i : slot_index_t do
        if !slot_found & staging[source][i].phase = FREE then
          slot_found := true;
          staging[source][i].phase := ASSEMBLING;
          staging[source][i].reg := r;
          staging[source][i].mask := m;
          staging[source][i].data := merge(3 * d, m, 0);
          staging[source][i].beats_left := 3;
        end;
      end;
      assert slot_found "write-back staging overflow";
      if source = ALU_SOURCE then
        alu_owed := alu_owed - 1;
      end;
    end;

    -- collectors age, finish, and see later results within the window
    for c : collector_index_t do
      if collector[c].busy then
        if !exists k : operand_index_t do collector[c].operand[k].pending end then
          if collector[c].unit = ALU_OP then
            alu_owed := alu_owed + 1;
          end;
          collector[c].busy := false;
          undefine collector[c].unit;
          undefine collector[c].age;
          for k : operand_index_t do
            clear_operand(c, k);
          end;
        else
          assert collector[c].age + 1 < WAR_EDGES "operand read after the write-after-read bound";
          collector[c].age := collector[c].age + 1;
          for k : operand_index_t do
            if collector[c].operand[k].pending & collector[c].operand[k].reg = OBSERVED then
              collector[c].operand[k].allowed := with_bit(collector[c].operand[k].allowed,
                ref[collector[c].operand[k].reg]);
            end;
          end;
        end;
      end;
    end;

    -- scheduler op
    if alu_gap < 3 then
      alu_gap := alu_gap + 1;
    end;
    if op != 0 then
      found := false;
      for c : collector_index_t do
        if !found & !collector[c].busy then
          found := true;
          c_new := c;
        end;
      end;
      collector[c_new].busy := true;
      collector[c_new].age := 0;
      if op_is_alu(op) then
        collector[c_new].unit := ALU_OP;
        alu_gap := 0;
      else
        collector[c_new].unit := SFU_OP;
      end;
      for k : operand_index_t do
        if k < op_sources(op) then
          set_operand(c_new, k, op_source(op, k), reuse);
        end;
      end;
    end;
  end;
end;

