-- Restart protocol of one engine, between its units, at message level

const
  -- two pictures of one row, identities wrap
  MB_PER_PICTURE: 3;
  MB_COUNT: 6;

  -- sizes in abstract units, queue in items
  BUDGET: 1;
  BINS_PER_MB: 2;
  QUEUE_DEPTH: 3;
  TAIL_LIMIT: 1;

  -- MBs the pipeline may send before it takes a restart report
  LATE_LIMIT: 2;

type
  mb_id: 0..MB_COUNT-1;
  picture_id: 0..1;
  size_value: 0..BUDGET+1;
  history_index: 0..2;

  mb_word: record
    id: mb_id;
    tag: mb_id;
    intra: boolean;
  end;

  set_status: enum { SET_FREE, SET_COMMITTED, SET_ACTIVE };
  control_state: enum { SC_START, SC_INIT, SC_NEXT, SC_CODE, SC_CHECKPOINT,
                        SC_RELEASE, SC_RELEASED, SC_SETTLE, SC_TAIL, SC_CLOSE };
  size_message: enum { SP_NONE, SP_EARLY, SP_OK, SP_OVERFLOW };
  init_owner: enum { INIT_IDLE, INIT_ENGINE, INIT_OTHER };
  item_kind: enum { ITEM_HEADER, ITEM_MB, ITEM_RUN, ITEM_END };
  coder_command: enum { CMD_NONE, CMD_RELEASE, CMD_TERMINATE };
  put_kind: enum { PUT_NONE, PUT_RUN, PUT_FLUSH };
  tail_step: enum { TAIL_OPEN, TAIL_RUN, TAIL_RELEASED, TAIL_FLUSHED };

  restart_report: record
    mb: mb_id;
    mismatch: boolean;
  end;

  queue_item: record
    kind: item_kind;
    id: mb_id;
    size: size_value;
  end;

var
  -- pipeline feeding the syntax link
  pipe_next: mb_id;
  pipe_tag: mb_id;
  pipe_late: 0..LATE_LIMIT;

  -- restart reports on their way to the pipeline, oldest first
  report: array [0..1] of restart_report;
  report_count: 0..2;

  -- syn_in history, slot 0 is the oldest
  history: array [0..1] of mb_word;
  history_count: history_index;
  expect_id: mb_id;
  expect_tag: mb_id;

  -- configuration sets
  set_state: array [0..1] of set_status;
  set_picture: array [0..1] of picture_id;
  active_set: 0..1;

  -- slice control
  sc_state: control_state;
  sc_slice: mb_id;
  sc_mb: mb_id;
  restart_pending: boolean;
  restart_mismatch: boolean;
  restart_kept: boolean;

  -- binarizer and its bin channel
  bin_left: 0..BINS_PER_MB;
  bin_valid: boolean;
  bin_size: 0..1;
  bin_last: boolean;

  -- coder, size projector and open-slice bits
  sp_count: size_value;
  sp_saved: size_value;
  sp_message: size_message;
  pk_size: size_value;

  -- coder commands, outstanding run and put events to the packer
  command: coder_command;
  bac_run: boolean;
  bac_saved_run: boolean;
  put_event: put_kind;

  -- packer side of the release and the registered pack_tail_ok
  pk_tail: tail_step;
  pk_tail_ok: boolean;

  -- output queue
  queue: array [0..QUEUE_DEPTH-1] of queue_item;
  queue_count: 0..QUEUE_DEPTH;

  -- shared context initializer
  init_state: init_owner;
  init_request: boolean;
  other_request: boolean;
  init_done: boolean;

  -- output monitor
  monitor_next: mb_id;
  monitor_open: boolean;
  monitor_count: 0..2;
  monitor_size: size_value;
  monitor_run: boolean;

-- helpers
function next_mb(id: mb_id): mb_id;
begin
  return (id + 1) % MB_COUNT;
end;

function picture_of(id: mb_id): picture_id;
begin
  return id / MB_PER_PICTURE;
end;

function picture_start(id: mb_id): boolean;
begin
  return id % MB_PER_PICTURE = 0;
end;

function picture_last(id: mb_id): boolean;
begin
  return id % MB_PER_PICTURE = MB_PER_PICTURE - 1;
end;

function saturate(value: 0..2*BUDGET+2): size_value;
begin
  if value > BUDGET + 1 then
    return BUDGET + 1;
  end;
  return value;
end;

function link_ready(): boolean;
begin
  return history_count < 2
         & (!picture_start(pipe_next) | set_state[1 - active_set] = SET_COMMITTED)
         & (report_count = 0 | pipe_late < LATE_LIMIT);
end;

-- Old copies of a resent stream can still arrive after a restart, so syn_in
-- takes only the next MB address with the open slice's tag. A picture start
-- carries its own tag.
function history_accepts(word: mb_word): boolean;
begin
  return word.id = expect_id & (word.tag = expect_tag | picture_start(word.id));
end;

procedure history_pop();
begin
  history[0] := history[1];
  undefine history[1];
  history_count := history_count - 1;
end;

procedure history_drop(n: mb_id; mismatch: boolean);
begin
  assert history_count > 0 & history[0].id = n "restarted MB missing from history";
  if history_count = 2 then
    undefine history[1];
    history_count := 1;
  end;
  if mismatch then
    undefine history[0];
    history_count := 0;
  end;
  expect_id := mismatch ? n : next_mb(n);
  expect_tag := n;
end;

-- packer output
procedure push(kind: item_kind; id: mb_id; size: size_value);
begin
  assert queue_count < QUEUE_DEPTH "output queue overrun";
  queue[queue_count].kind := kind;
  queue[queue_count].id := id;
  queue[queue_count].size := size;
  if kind = ITEM_RUN | kind = ITEM_END then
    undefine queue[queue_count].id;
  end;
  if kind != ITEM_MB then
    undefine queue[queue_count].size;
  end;
  queue_count := queue_count + 1;
end;

-- output monitor
procedure observe(item: queue_item);
begin
  switch item.kind
  case ITEM_HEADER:
    assert !monitor_open "header inside an open packet";
    assert item.id = monitor_next "slice header names the wrong first MB";
    monitor_open := true;
    monitor_count := 0;
    monitor_size := 0;
    monitor_run := false;
  case ITEM_MB:
    assert monitor_open "MB outside a packet";
    assert !monitor_run "MB after the outstanding run";
    assert item.id = monitor_next "MB lost, repeated or out of order";
    assert !picture_start(item.id) | monitor_count = 0 "slice spans two pictures";
    monitor_next := next_mb(item.id);
    monitor_count := monitor_count = 2 ? 2 : monitor_count + 1;
    monitor_size := saturate(monitor_size + item.size);
  case ITEM_RUN:
    assert !monitor_run "outstanding run sent twice";
    monitor_run := true;
  case ITEM_END:
    assert monitor_open "tlast outside a packet";
    assert monitor_count > 0 "empty slice";
    assert monitor_size <= BUDGET | monitor_count = 1 "slice over budget";
    assert monitor_run "slice closed without its outstanding run";
    monitor_open := false;
    undefine monitor_count;
    undefine monitor_size;
    undefine monitor_run;
  end;
end;

-- restore to the checkpoint before the previous end_of_slice_flag
procedure restart();
begin
  bin_left := 0;
  bin_valid := false;
  undefine bin_size;
  undefine bin_last;

  assert !isundefined(sp_saved) "restore without a checkpoint";
  sp_count := sp_saved;
  bac_run := bac_saved_run;
  undefine pk_size;

  assert history_count > 0 & history[0].id = sc_mb "restarted MB missing from history";
  restart_pending := true;
  -- a one-row picture has only the left neighbour
  restart_mismatch := history[0].intra & history[0].tag != sc_mb;
  sc_state := SC_RELEASE;
end;

startstate
begin
  pipe_next := 0;
  pipe_tag := 0;
  pipe_late := 0;
  undefine report;
  report_count := 0;

  undefine history;
  history_count := 0;
  expect_id := 0;
  expect_tag := 0;

  -- the previous picture's set is still active
  active_set := 1;
  set_state[1] := SET_ACTIVE;
  set_picture[1] := 1;
  set_state[0] := SET_FREE;
  undefine set_picture[0];

  sc_state := SC_START;
  sc_slice := 0;
  sc_mb := 0;
  undefine restart_pending;
  undefine restart_mismatch;
  restart_kept := false;

  bin_left := 0;
  bin_valid := false;
  undefine bin_size;
  undefine bin_last;

  sp_count := 0;
  undefine sp_saved;
  sp_message := SP_NONE;
  undefine pk_size;

  command := CMD_NONE;
  bac_run := false;
  undefine bac_saved_run;
  put_event := PUT_NONE;

  pk_tail := TAIL_OPEN;
  pk_tail_ok := false;

  undefine queue;
  queue_count := 0;

  init_state := INIT_IDLE;
  init_request := false;
  other_request := false;
  init_done := false;

  monitor_next := 0;
  monitor_open := false;
  undefine monitor_count;
  undefine monitor_size;
  undefine monitor_run;
end;

-- pipeline sends the next MB
ruleset intra: boolean do
  rule "link sends an MB"
    link_ready()
  ==>
  var word: mb_word;
  begin
    if picture_start(pipe_next) then
      pipe_tag := pipe_next;
    end;
    word.id := pipe_next;
    word.tag := pipe_tag;
    word.intra := intra;
    pipe_next := next_mb(pipe_next);
    if report_count > 0 then
      pipe_late := pipe_late + 1;
    end;

    if history_accepts(word) then
      history[history_count] := word;
      history_count := history_count + 1;
      expect_id := next_mb(word.id);
      expect_tag := word.tag;
    end;
  end;
end;

-- pipeline takes the restart report
rule "link takes a restart report"
  report_count > 0
==>
begin
  pipe_next := report[0].mismatch ? report[0].mb : next_mb(report[0].mb);
  pipe_tag := report[0].mb;
  pipe_late := 0;
  report[0] := report[1];
  undefine report[1];
  report_count := report_count - 1;
end;

-- firmware fills and commits the idle set
rule "firmware commits the idle set"
  set_state[1 - active_set] = SET_FREE
==>
begin
  set_state[1 - active_set] := SET_COMMITTED;
  set_picture[1 - active_set] := 1 - set_picture[active_set];
end;

-- a clk_ctrl reset alone clears a set that is committed but not taken
rule "control reset clears the idle set"
  set_state[1 - active_set] = SET_COMMITTED
==>
begin
  set_state[1 - active_set] := SET_FREE;
  undefine set_picture[1 - active_set];
end;

-- slice start: set switch, header, reinit request
rule "slice control starts a slice"
  sc_state = SC_START
  & queue_count < QUEUE_DEPTH
  & (!picture_start(sc_slice) | history_count > 0 & set_state[1 - active_set] = SET_COMMITTED)
==>
begin
  if picture_start(sc_slice) then
    assert history[0].id = sc_slice "picture start missing from history";
    assert set_state[1 - active_set] = SET_COMMITTED "picture start without a committed set";
    set_state[active_set] := SET_FREE;
    undefine set_picture[active_set];
    active_set := 1 - active_set;
    set_state[active_set] := SET_ACTIVE;
  end;

  assert set_picture[active_set] = picture_of(sc_slice) "header from another picture's set";
  push(ITEM_HEADER, sc_slice, 0);
  sp_count := 0;
  undefine sp_saved;
  bac_run := false;
  undefine bac_saved_run;

  assert !init_request & !init_done "reinit requested twice";
  init_request := true;
  sc_state := SC_INIT;
end;

-- shared context initializer
rule "initializer serves the engine"
  init_state = INIT_IDLE & init_request
==>
begin
  assert set_picture[active_set] = picture_of(sc_slice) "contexts from another picture's set";
  init_request := false;
  init_state := INIT_ENGINE;
end;

rule "initializer serves the other engine"
  init_state = INIT_IDLE & other_request
==>
begin
  other_request := false;
  init_state := INIT_OTHER;
end;

rule "other engine requests a reinit"
  !other_request & init_state != INIT_OTHER
==>
begin
  other_request := true;
end;

rule "initializer finishes"
  init_state != INIT_IDLE
==>
begin
  if init_state = INIT_ENGINE then
    init_done := true;
  end;
  init_state := INIT_IDLE;
end;

rule "slice control takes init done"
  init_done
==>
begin
  assert sc_state = SC_INIT "unexpected init done";
  init_done := false;
  sc_state := SC_NEXT;
end;

-- next MB from history
rule "slice control starts an MB"
  sc_state = SC_NEXT & history_count > 0
==>
begin
  assert history[0].id = sc_mb "MB lost, repeated or out of order in history";
  -- The restarted MB kept in history still carries the old slice's tag,
  -- which is safe only because its mismatch bit was clear.
  assert history[0].tag = sc_slice | restart_kept "MB coded with a stale tag";
  restart_kept := false;
  assert set_picture[active_set] = picture_of(sc_mb) "MB coded with another picture's set";
  assert bin_left = 0 & !bin_valid "binarizer still busy";
  bin_left := BINS_PER_MB;
  pk_size := 0;
  sc_state := SC_CODE;
end;

-- binarizer
ruleset size: 0..1 do
  rule "binarizer sends a bin"
    bin_left > 0 & !bin_valid
  ==>
  begin
    bin_valid := true;
    bin_size := size;
    bin_last := bin_left = 1;
    bin_left := bin_left - 1;
  end;
end;

-- coder and size projector, a bin may leave outstanding bits or resolve them
ruleset run: boolean do
  rule "coder codes a bin"
    bin_valid & sp_message = SP_NONE
  ==>
  begin
    pk_size := saturate(pk_size + bin_size);
    sp_count := saturate(sp_count + bin_size);
    bac_run := run;
    if bin_last then
      sp_message := sp_count > BUDGET ? SP_OVERFLOW : SP_OK;
    elsif sp_count > BUDGET then
      sp_message := SP_EARLY;
    end;
    bin_valid := false;
    undefine bin_size;
    undefine bin_last;
  end;
end;

-- size verdict
rule "slice control takes a size message"
  sp_message != SP_NONE
==>
var first: boolean;
begin
  assert sc_state = SC_CODE "unexpected size message";
  first := sc_mb = sc_slice;

  switch sp_message
  case SP_EARLY:
    if !first then
      restart();
    end;
  case SP_OK:
    sc_state := SC_CHECKPOINT;
  case SP_OVERFLOW:
    if first then
      sc_state := SC_CHECKPOINT;
    else
      restart();
    end;
  end;
  sp_message := SP_NONE;
end;

-- checkpoint before end_of_slice_flag
rule "slice control takes the checkpoint"
  sc_state = SC_CHECKPOINT & queue_count < QUEUE_DEPTH
==>
begin
  assert bin_left = 0 & !bin_valid "checkpoint with bins in flight";
  push(ITEM_MB, sc_mb, pk_size);
  undefine pk_size;
  sp_saved := sp_count;
  bac_saved_run := bac_run;

  assert history[0].id = sc_mb "checkpointed MB missing from history";
  history_pop();

  if picture_last(sc_mb) then
    restart_pending := false;
    sc_state := SC_RELEASE;
  else
    sc_mb := next_mb(sc_mb);
    sc_state := SC_NEXT;
  end;
end;

-- release of the outstanding run ahead of end_of_slice_flag = 1
rule "slice control sends the release"
  sc_state = SC_RELEASE
==>
begin
  assert command = CMD_NONE "coder command overwritten";
  command := CMD_RELEASE;
  sc_state := SC_RELEASED;
end;

-- The coder takes a command only when idle, that is with no put event
-- waiting for the packer.
rule "coder takes a command"
  command != CMD_NONE & put_event = PUT_NONE
==>
begin
  switch command
  case CMD_RELEASE:
    put_event := PUT_RUN;
    bac_run := false;
  case CMD_TERMINATE:
    assert !bac_run "terminating bin with an outstanding run";
    put_event := PUT_FLUSH;
  end;
  command := CMD_NONE;
end;

rule "packer takes a put event"
  put_event != PUT_NONE
==>
begin
  switch put_event
  case PUT_RUN:
    assert pk_tail = TAIL_OPEN "outstanding run sent twice";
    pk_tail := TAIL_RUN;
  case PUT_FLUSH:
    pk_tail := TAIL_FLUSHED;
  end;
  put_event := PUT_NONE;
end;

-- release taken, packer checkpoint alone
rule "slice control takes the release"
  sc_state = SC_RELEASED & command = CMD_NONE & put_event = PUT_NONE
  & queue_count < QUEUE_DEPTH
==>
begin
  if pk_tail = TAIL_RUN then
    push(ITEM_RUN, sc_mb, 0);
    pk_tail := TAIL_RELEASED;
  end;
  sc_state := SC_SETTLE;
end;

-- pack_tail_ok is a registered sample that can lag any change of the queue
rule "packer samples the tail count"
  pk_tail_ok != (queue_count <= TAIL_LIMIT)
==>
begin
  pk_tail_ok := queue_count <= TAIL_LIMIT;
end;

-- The RTL waits two cycles, the delay from pack_checkpoint to pack_tail_ok.
-- Here slice control waits until the sample has caught up with the queue.
rule "slice control settles"
  sc_state = SC_SETTLE & pk_tail_ok = (queue_count <= TAIL_LIMIT)
==>
begin
  sc_state := SC_TAIL;
end;

-- end_of_slice_flag = 1
rule "slice control sends the terminating bin"
  sc_state = SC_TAIL & pk_tail_ok
==>
begin
  assert pk_tail = TAIL_RELEASED "terminating bin before the release";
  assert queue_count <= TAIL_LIMIT "terminating bin behind a long output queue";
  command := CMD_TERMINATE;
  sc_state := SC_CLOSE;
end;

-- flush taken by the packer, tlast
rule "slice control closes the slice"
  sc_state = SC_CLOSE & command = CMD_NONE & put_event = PUT_NONE
==>
begin
  assert pk_tail = TAIL_FLUSHED "tlast before the flush";
  pk_tail := TAIL_OPEN;
  push(ITEM_END, sc_mb, 0);

  if restart_pending then
    assert report_count < 2 "third restart report before the pipeline took the first";
    report[report_count].mb := sc_mb;
    report[report_count].mismatch := restart_mismatch;
    report_count := report_count + 1;
    history_drop(sc_mb, restart_mismatch);
    sc_slice := sc_mb;
  else
    sc_mb := next_mb(sc_mb);
    sc_slice := sc_mb;
  end;

  restart_kept := restart_pending & !restart_mismatch;
  undefine restart_pending;
  undefine restart_mismatch;
  sc_state := SC_START;
end;

-- AXI4-Stream beat, tready free to stall
rule "output beat"
  queue_count > 0
==>
begin
  observe(queue[0]);
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- progress
liveness "link can always send again" link_ready();
liveness "output always drains" queue_count = 0 & !monitor_open;
liveness "pictures keep completing" monitor_next = 0 & !monitor_open;

-- cases that must be reachable
cover "restart with the mismatch bit"
  report_count > 0 & report[0].mismatch;
cover "restart at a picture's last MB with the next picture's first MB taken"
  sc_state = SC_TAIL & restart_pending & picture_last(sc_mb) & history_count = 2;
cover "single-MB slice over budget closes"
  sc_state = SC_TAIL & restart_pending & sp_count > BUDGET;
cover "two restart reports outstanding"
  report_count = 2;
cover "terminating bin waits for the output queue"
  sc_state = SC_TAIL & queue_count > TAIL_LIMIT;
cover "release flushes a run that the restore brought back"
  sc_state = SC_RELEASE & restart_pending & bac_run;
cover "release waits for the run to reach the packer"
  sc_state = SC_RELEASED & put_event = PUT_RUN;
cover "pack_tail_ok stale after the release checkpoint"
  sc_state = SC_SETTLE & pk_tail_ok & queue_count > TAIL_LIMIT;
cover "reinit waits for the other engine"
  sc_state = SC_INIT & init_request & init_state = INIT_OTHER;
cover "picture start waits for a set that a control reset cleared"
  sc_state = SC_START & picture_start(sc_slice) & history_count > 0
  & set_state[1 - active_set] = SET_FREE;
