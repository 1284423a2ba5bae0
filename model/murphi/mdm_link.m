const
  BANKS: 2;
  ROWS: 2;
  COLS: 2;
  DEPTH: 2;
  QUEUE: 2;
  EPOCHS: 2;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  col_t: 0..COLS-1;
  progress_t: 0..COLS;
  epoch_t: 0..EPOCHS-1;
  value_t: enum { ZERO, ONE, OTHER, POISON };
  kind_t: enum { FILL, WRITEBACK };
  engine_state_t: enum { IDLE, REQUEST, DATA };

  transfer_t: record
    kind: kind_t;
    bank: bank_t;
    row: row_t;
  end;

  request_t: record
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    epoch: epoch_t;
  end;

  beat_t: record
    value: value_t;
    epoch: epoch_t;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    filling: boolean;
    dirty: boolean;
  end;

  engine_t: record
    state: engine_state_t;
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    epoch: epoch_t;
    stale: boolean;
    beat: col_t;
  end;

var
  dev_reset: boolean;
  dev_epoch: epoch_t;
  banks: array [bank_t] of bank_state_t;
  macro: array [bank_t] of array [col_t] of value_t;
  queue: array [0..QUEUE-1] of transfer_t;
  queue_count: 0..QUEUE;
  queue_sent: 0..QUEUE;
  progress: progress_t;
  dev_saw_bs_reset: boolean;

  request_fifo: array [0..DEPTH-1] of request_t;
  request_count: 0..DEPTH;
  writeback_fifo: array [0..DEPTH-1] of beat_t;
  writeback_count: 0..DEPTH;
  fill_fifo: array [0..DEPTH-1] of beat_t;
  fill_count: 0..DEPTH;

  bs_reset: boolean;
  engine_saw_dev_reset: boolean;
  engine: engine_t;
  stored: value_t;

  expected: value_t;
  expected_any: boolean;
  draining: boolean;

-- only codeword {bank 0, row 0, column 0} carries data, and every other codeword holds OTHER
function tracked(bank: bank_t; row: row_t; col: col_t): boolean;
begin
  return bank = 0 & row = 0 & col = 0;
end;

function store_value(bank: bank_t; row: row_t; col: col_t): value_t;
begin
  if tracked(bank, row, col) then
    return stored;
  end;
  return OTHER;
end;

function pending_writeback(bank: bank_t; row: row_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if queue_sent <= i & i < queue_count then
      if queue[i].kind = WRITEBACK & queue[i].bank = bank & queue[i].row = row then
        return true;
      end;
    end;
  end;
  for i: 0..DEPTH-1 do
    if i < request_count then
      if request_fifo[i].kind = WRITEBACK & request_fifo[i].bank = bank & request_fifo[i].row = row then
        return true;
      end;
    end;
  end;
  return false;
end;

function later_fill(bank: bank_t): boolean;
begin
  for i: 1..QUEUE-1 do
    if i < queue_count then
      if queue[i].kind = FILL & queue[i].bank = bank then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure check_read(bank: bank_t; col: col_t);
var
  row: row_t;
begin
  row := banks[bank].row;
  if tracked(bank, row, col) then
    assert expected_any | macro[bank][col] = expected "read returns the last write";
  else
    assert macro[bank][col] = OTHER "read returns its own codeword";
  end;
end;

procedure check_fill(bank: bank_t; row: row_t; col: col_t; value: value_t);
begin
  if tracked(bank, row, col) then
    if expected_any then
      expected := value;
      expected_any := false;
    else
      assert value = expected "fill returns the last written data";
    end;
  else
    assert value = OTHER "fill returns its own codeword";
  end;
end;

-- data that is not yet safe in the store, nor live in the macros, is lost by a reset
procedure forget_unsaved(keep_live: boolean);
begin
  if !expected_any & expected != stored then
    if !(keep_live & banks[0].open & banks[0].row = 0 & !banks[0].filling) then
      expected_any := true;
    end;
  end;
end;

-- a write-back on the link, or one that the engine takes before it sees a ck_dev reset, ends with poisoned beats
procedure forget_on_link();
begin
  if engine.state != IDLE then
    if engine.kind = WRITEBACK & engine.bank = 0 & engine.row = 0 then
      expected_any := true;
    end;
  end;
  for i: 0..DEPTH-1 do
    if i < request_count then
      if request_fifo[i].kind = WRITEBACK & request_fifo[i].bank = 0 & request_fifo[i].row = 0 then
        expected_any := true;
      end;
    end;
  end;
end;

procedure clear_queue();
begin
  for i: 0..QUEUE-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  queue_sent := 0;
  progress := 0;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
  queue_sent := queue_sent - 1;
  progress := 0;
end;

procedure push_queue(kind: kind_t; bank: bank_t; row: row_t);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].bank := bank;
  queue[queue_count].row := row;
  queue_count := queue_count + 1;
end;

procedure clear_fifos();
begin
  for i: 0..DEPTH-1 do
    undefine request_fifo[i];
    undefine writeback_fifo[i];
    undefine fill_fifo[i];
  end;
  request_count := 0;
  writeback_count := 0;
  fill_count := 0;
end;

procedure pop_request();
begin
  for i: 0..DEPTH-2 do
    request_fifo[i] := request_fifo[i+1];
  end;
  undefine request_fifo[DEPTH-1];
  request_count := request_count - 1;
end;

procedure pop_writeback();
begin
  for i: 0..DEPTH-2 do
    writeback_fifo[i] := writeback_fifo[i+1];
  end;
  undefine writeback_fifo[DEPTH-1];
  writeback_count := writeback_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..DEPTH-2 do
    fill_fifo[i] := fill_fifo[i+1];
  end;
  undefine fill_fifo[DEPTH-1];
  fill_count := fill_count - 1;
end;

procedure close_bank(bank: bank_t);
begin
  banks[bank].open := false;
  banks[bank].filling := false;
  banks[bank].dirty := false;
  undefine banks[bank].row;
end;

procedure engine_idle();
begin
  undefine engine;
  engine.state := IDLE;
end;

procedure engine_step();
begin
  if engine.beat = COLS-1 then
    if engine.kind = WRITEBACK then
      assert !(banks[engine.bank].open & banks[engine.bank].row = engine.row & !banks[engine.bank].filling)
        "row live in the macros while its write-back completes";
    end;
    engine_idle();
  else
    engine.beat := engine.beat + 1;
  end;
end;

startstate
begin
  dev_reset := false;
  dev_epoch := 0;
  for b: bank_t do
    close_bank(b);
    for c: col_t do
      undefine macro[b][c];
    end;
  end;
  clear_queue();
  dev_saw_bs_reset := false;
  clear_fifos();
  bs_reset := false;
  engine_saw_dev_reset := true;
  engine_idle();
  stored := ZERO;
  expected := ZERO;
  expected_any := false;
  draining := false;
end;

-- host commands

ruleset b: bank_t; r: row_t do
  rule "activate"
    !draining & !dev_reset & !banks[b].open & queue_count < QUEUE
  ==>
  begin
    banks[b].open := true;
    banks[b].row := r;
    banks[b].filling := true;
    banks[b].dirty := false;
    if !(bs_reset & dev_saw_bs_reset) then
      push_queue(FILL, b, r);
    end;
  end;
end;

ruleset b: bank_t do
  rule "precharge"
    !draining & !dev_reset & banks[b].open
  ==>
  var
    lost: boolean;
  begin
    if banks[b].dirty then
      -- every transfer requested while ck_bs is in reset is lost, those queued before ck_dev sees it too
      lost := queue_count = QUEUE | bs_reset;
      if queue_count < QUEUE & !(bs_reset & dev_saw_bs_reset) then
        push_queue(WRITEBACK, b, banks[b].row);
      end;
      if lost & tracked(b, banks[b].row, 0) then
        expected := stored;
        expected_any := false;
      end;
    end;
    close_bank(b);
  end;
end;

ruleset b: bank_t; c: col_t; v: value_t do
  rule "write"
    !draining & !dev_reset & banks[b].open & !banks[b].filling
    & (tracked(b, banks[b].row, c) ? (v = ZERO | v = ONE) : v = OTHER)
  ==>
  begin
    macro[b][c] := v;
    banks[b].dirty := true;
    if tracked(b, banks[b].row, c) then
      expected := v;
      expected_any := false;
    end;
  end;
end;

ruleset b: bank_t; c: col_t do
  rule "read"
    !draining & !dev_reset & banks[b].open & !banks[b].filling
  ==>
  begin
    check_read(b, c);
  end;
end;

-- ck_dev side of the transfers

rule "send request"
  !dev_reset & !bs_reset & queue_sent < queue_count & request_count < DEPTH
==>
begin
  request_fifo[request_count].kind := queue[queue_sent].kind;
  request_fifo[request_count].bank := queue[queue_sent].bank;
  request_fifo[request_count].row := queue[queue_sent].row;
  request_fifo[request_count].epoch := dev_epoch;
  request_count := request_count + 1;
  queue_sent := queue_sent + 1;
end;

-- a beat waits while the previous transfer retires, so that it is never counted against the wrong fill
rule "fill beat"
  !dev_reset & fill_count > 0 & progress < COLS
==>
var
  beat: beat_t;
begin
  beat := fill_fifo[0];
  pop_fill();
  if beat.epoch = dev_epoch then
    assert queue_count > 0 & queue_sent > 0 & queue[0].kind = FILL "fill beat with no fill waiting";
    check_fill(queue[0].bank, queue[0].row, progress, beat.value);
    macro[queue[0].bank][progress] := beat.value;
    progress := progress + 1;
  end;
end;

rule "write-back readout"
  !dev_reset & !bs_reset & queue_count > 0 & queue[0].kind = WRITEBACK & progress < COLS
  & writeback_count < DEPTH
==>
begin
  writeback_fifo[writeback_count].value := macro[queue[0].bank][progress];
  writeback_fifo[writeback_count].epoch := dev_epoch;
  writeback_count := writeback_count + 1;
  progress := progress + 1;
end;

rule "transfer done"
  !dev_reset & queue_count > 0 & queue_sent > 0 & progress = COLS
==>
var
  bank: bank_t;
begin
  bank := queue[0].bank;
  if queue[0].kind = FILL & banks[bank].open & !later_fill(bank) then
    banks[bank].filling := false;
  end;
  pop_queue();
end;

-- ck_bs engine and the backing store

-- the engine sees a ck_dev reset late, and only then clears its side of the request FIFO
rule "engine sees ck_dev reset"
  !engine_saw_dev_reset
==>
begin
  engine_saw_dev_reset := true;
  if engine.state != IDLE then
    engine.stale := true;
  end;
  for i: 0..DEPTH-1 do
    undefine request_fifo[i];
  end;
  request_count := 0;
end;

rule "take request"
  !bs_reset & engine.state = IDLE & request_count > 0
==>
begin
  engine.state := REQUEST;
  engine.kind := request_fifo[0].kind;
  engine.bank := request_fifo[0].bank;
  engine.row := request_fifo[0].row;
  engine.epoch := request_fifo[0].epoch;
  engine.stale := false;
  engine.beat := 0;
  pop_request();
end;

rule "store accepts request"
  !bs_reset & engine.state = REQUEST
==>
begin
  if engine.kind = FILL then
    assert !pending_writeback(engine.bank, engine.row) "fill overtakes a write-back of its row";
  end;
  engine.state := DATA;
end;

rule "fill beat on link"
  !bs_reset & engine.state = DATA & engine.kind = FILL
  & (engine.stale | (!dev_reset & fill_count < DEPTH))
==>
begin
  if !engine.stale then
    fill_fifo[fill_count].value := store_value(engine.bank, engine.row, engine.beat);
    fill_fifo[fill_count].epoch := engine.epoch;
    fill_count := fill_count + 1;
  end;
  engine_step();
end;

rule "write-back beat on link"
  !bs_reset & engine.state = DATA & engine.kind = WRITEBACK & (engine.stale | writeback_count > 0)
==>
var
  value: value_t;
begin
  if engine.stale then
    value := POISON;
  else
    assert writeback_fifo[0].epoch = engine.epoch "write-back beat of another epoch";
    value := writeback_fifo[0].value;
    pop_writeback();
  end;
  if tracked(engine.bank, engine.row, engine.beat) then
    stored := value;
  end;
  engine_step();
end;

-- resets

rule "ck_dev reset"
  !draining & !dev_reset
==>
begin
  forget_unsaved(false);
  forget_on_link();
  dev_reset := true;
  engine_saw_dev_reset := false;
  dev_epoch := (dev_epoch + 1) % EPOCHS;
  for b: bank_t do
    close_bank(b);
    for c: col_t do
      undefine macro[b][c];
    end;
  end;
  clear_queue();
  for i: 0..DEPTH-1 do
    undefine writeback_fifo[i];
    undefine fill_fifo[i];
  end;
  writeback_count := 0;
  fill_count := 0;
end;

-- the minimum length covers the reset synchroniser into ck_bs
rule "ck_dev reset ends"
  dev_reset & engine_saw_dev_reset
==>
begin
  dev_reset := false;
end;

rule "ck_bs reset"
  !draining & !bs_reset
==>
begin
  forget_unsaved(true);
  bs_reset := true;
  dev_saw_bs_reset := false;
  engine_idle();
  clear_fifos();
end;

rule "ck_dev side sees ck_bs reset"
  bs_reset & !dev_saw_bs_reset
==>
begin
  clear_queue();
  dev_epoch := (dev_epoch + 1) % EPOCHS;
  dev_saw_bs_reset := true;
end;

rule "ck_bs reset ends"
  bs_reset & dev_saw_bs_reset
==>
begin
  bs_reset := false;
end;

rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "quiet"
  draining & !dev_reset & !bs_reset & queue_count = 0 & request_count = 0 & writeback_count = 0
  & fill_count = 0 & engine.state = IDLE
==>
begin
end;

invariant "clean open row matches the store"
  forall b: bank_t do
    forall c: col_t do
      (banks[b].open & !banks[b].filling & !banks[b].dirty & !dev_reset)
      -> macro[b][c] = store_value(b, banks[b].row, c)
    end
  end;

invariant "transfer queue in order"
  queue_sent <= queue_count;
