-- Context store pipeline of one engine, cycle by cycle

const
  WORDS: 2;
  STATES: 2;
  VALUES: 2;

type
  word_index: 0..WORDS-1;
  slot_index: 0..STATES-1;
  state_value: 0..VALUES-1;
  bank_index: 0..1;
  context_word: array [slot_index] of state_value;
  qp_class: 0..1;

var
  -- register-file banks and per-word flops
  bank: array [bank_index] of array [word_index] of context_word;
  live: array [word_index] of bank_index;
  dirty: array [word_index] of boolean;

  -- stage R: address of the next bin at the read ports
  read_valid: boolean;
  read_word: word_index;
  read_slot: slot_index;

  -- stage C: bin being coded, registered read data and forward
  code_valid: boolean;
  code_word: word_index;
  code_slot: slot_index;
  code_live: bank_index;
  code_dirty: boolean;
  read_data: array [bank_index] of context_word;
  forward_valid: boolean;
  forward_data: context_word;

  -- reinit writer
  reinit_active: boolean;
  reinit_word: word_index;
  reinit_qp: qp_class;

  -- golden reference
  golden: array [word_index] of context_word;
  saved: array [word_index] of context_word;
  saved_valid: boolean;

function initial_state(qp: qp_class; w: word_index; s: slot_index): state_value;
begin
  return (qp + STATES * w + s) % VALUES;
end;

function pipeline_idle(): boolean;
begin
  return !read_valid & !code_valid & !reinit_active;
end;

-- both banks read at once into the macro's output register
procedure sram_read(enable: boolean);
begin
  if enable & read_valid then
    for b: bank_index do
      read_data[b] := bank[b][read_word];
    end;
  end;
end;

ruleset qp: qp_class do
  startstate
  begin
    undefine bank;
    undefine live;
    undefine dirty;

    read_valid := false;
    undefine read_word;
    undefine read_slot;

    code_valid := false;
    undefine code_word;
    undefine code_slot;
    undefine code_live;
    undefine code_dirty;
    undefine read_data;
    forward_valid := false;
    undefine forward_data;

    reinit_active := true;
    reinit_word := 0;
    reinit_qp := qp;

    undefine golden;
    undefine saved;
    saved_valid := false;
  end;
end;

-- one cycle without stall: C codes bin n and writes its word, R reads the
-- word of bin n+1, and the binarizer may present the next bin to R
ruleset new_state: state_value; enter: boolean; next_word: word_index; next_slot: slot_index do
  rule "coder advances"
    !reinit_active
    & (code_valid | read_valid | enter)
    -- choices that a cycle does not use are fixed to one value
    & (new_state = 0 | code_valid)
    & (enter | (next_word = 0 & next_slot = 0))
  ==>
  var
    operand: context_word;
    merged: context_word;
    written_live: bank_index;
    flop_live: bank_index;
    flop_dirty: boolean;
    hit: boolean;
  begin
    -- stage C operand and checks
    if code_valid then
      if forward_valid then
        operand := forward_data;
      else
        operand := read_data[code_live];
      end;
      assert operand[code_slot] = golden[code_word][code_slot] "bin codes a stale state";
      assert code_live = live[code_word] "bin selects the wrong bank";
      assert code_dirty = dirty[code_word] "bin sees a stale dirty bit";
      merged := operand;
      merged[code_slot] := new_state;
    end;

    -- stage R read, before this cycle's write lands
    sram_read(true);
    if read_valid then
      flop_live := live[read_word];
      flop_dirty := dirty[read_word];
    end;
    hit := code_valid & read_valid & read_word = code_word;

    -- stage C write
    if code_valid then
      golden[code_word][code_slot] := new_state;
      if code_dirty then
        bank[code_live][code_word][code_slot] := new_state;
        written_live := code_live;
      else
        bank[1 - code_live][code_word] := merged;
        written_live := 1 - code_live;
        live[code_word] := written_live;
        dirty[code_word] := true;
      end;
    end;

    -- R to C, with the word forward
    if read_valid then
      if hit then
        forward_valid := true;
        forward_data := merged;
        code_live := written_live;
        code_dirty := true;
      else
        forward_valid := false;
        undefine forward_data;
        code_live := flop_live;
        code_dirty := flop_dirty;
      end;
      code_valid := true;
      code_word := read_word;
      code_slot := read_slot;
    else
      code_valid := false;
      undefine code_word;
      undefine code_slot;
      undefine code_live;
      undefine code_dirty;
      undefine read_data;
      forward_valid := false;
      undefine forward_data;
    end;

    -- binarizer to R
    read_valid := enter;
    if enter then
      read_word := next_word;
      read_slot := next_slot;
    else
      undefine read_word;
      undefine read_slot;
    end;
  end;
end;

-- The stall holds C and R. The read port is disabled so that the macro's
-- output register keeps bin n's word.
rule "coder stalls"
  code_valid
==>
begin
  sram_read(false);
end;

-- checkpoint before end_of_slice_flag
rule "checkpoint"
  pipeline_idle()
==>
begin
  for w: word_index do
    dirty[w] := false;
  end;
  saved := golden;
  saved_valid := true;
end;

-- restore after an overflow
rule "restore"
  pipeline_idle() & saved_valid
==>
begin
  for w: word_index do
    if dirty[w] then
      live[w] := 1 - live[w];
      dirty[w] := false;
    end;
  end;
  golden := saved;
  for w: word_index do
    assert bank[live[w]][w] = saved[w] "restore does not return the checkpoint";
  end;
end;

-- reinit from the shared table, one word a cycle into both banks
ruleset qp: qp_class do
  rule "reinit starts"
    pipeline_idle()
  ==>
  begin
    reinit_active := true;
    reinit_word := 0;
    reinit_qp := qp;
  end;
end;

rule "reinit writes a word"
  reinit_active
==>
begin
  for s: slot_index do
    for b: bank_index do
      bank[b][reinit_word][s] := initial_state(reinit_qp, reinit_word, s);
    end;
  end;
  live[reinit_word] := 0;
  dirty[reinit_word] := false;

  if reinit_word = WORDS - 1 then
    for w: word_index do
      for s: slot_index do
        golden[w][s] := initial_state(reinit_qp, w, s);
        for b: bank_index do
          assert bank[b][w][s] = golden[w][s] "reinit leaves a stale state";
        end;
      end;
      assert live[w] = 0 & !dirty[w] "reinit leaves a live or dirty bit";
    end;
    undefine saved;
    saved_valid := false;
    reinit_active := false;
    undefine reinit_word;
    undefine reinit_qp;
  else
    reinit_word := reinit_word + 1;
  end;
end;

-- banks against the golden reference whenever the pipeline is empty
invariant "idle banks hold the golden and checkpoint words"
  pipeline_idle() ->
  forall w: word_index do
    bank[live[w]][w] = golden[w]
    & (saved_valid & dirty[w] -> bank[1 - live[w]][w] = saved[w])
    & (saved_valid & !dirty[w] -> golden[w] = saved[w])
  end;

-- the collision must be reachable
cover "first write to a clean word while the next bin reads another state of it"
  code_valid & read_valid & !code_dirty & read_word = code_word & read_slot != code_slot;

cover "bin codes from the forwarded word after a first write"
  code_valid & forward_valid & saved_valid;

cover "restore with one dirty and one clean word"
  pipeline_idle() & saved_valid & dirty[0] & !dirty[1];
