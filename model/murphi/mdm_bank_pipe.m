const
  BANKS: 2;
  ROWS: 2;
  COLS: 2;
  QUEUE: 2;
  FIFO: 2;
  FILL_SLOTS: 1;
  LINE: 3;
  TWTR: LINE;
  READOUT_DELAY: 4;
  FILL_DONE_DELAY: 2;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  col_t: 0..COLS-1;
  beats_t: 0..COLS;
  value_t: enum { ZERO, ONE, OTHER };
  kind_t: enum { FILL, WRITEBACK };
  op_t: enum { IDLE, HOST_READ, HOST_WRITE, FILL_WRITE, READOUT };
  command_t: enum { NOP, ACT, PRE, RD, WR };

  access_t: record
    op: op_t;
    bank: bank_t;
    row: row_t;
    value: value_t;
    flagged: boolean;
  end;

  write_t: record
    valid: boolean;
    store: boolean;
    bank: bank_t;
    row: row_t;
    col: col_t;
    value: value_t;
  end;

  read_t: record
    valid: boolean;
    flagged: boolean;
    bank: bank_t;
    row: row_t;
    col: col_t;
    value: value_t;
  end;

  codeword_t: record
    bank: bank_t;
    row: row_t;
    col: col_t;
    value: value_t;
    parity: boolean;
  end;

  transfer_t: record
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    parity: boolean;
    link: beats_t;
    device: beats_t;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    filling: boolean;
    dirty: boolean;
    slot: boolean;
  end;

var
  banks: array [bank_t] of bank_state_t;
  macro: array [bank_t] of array [col_t] of value_t;
  macro_row: array [bank_t] of array [col_t] of row_t;
  channel: array [col_t] of access_t;
  line: array [1..LINE] of write_t;
  held: write_t;
  read: read_t;
  column_last: boolean;

  transfers: array [0..QUEUE-1] of transfer_t;
  transfer_count: 0..QUEUE;
  fill_parity: boolean;
  readout_wait: 0..READOUT_DELAY;
  done_wait: 0..FILL_DONE_DELAY;

  fill_fifo: array [0..FIFO-1] of codeword_t;
  fill_count: 0..FIFO;
  beat: codeword_t;
  beat_valid: boolean;
  fill_queue: array [col_t] of array [0..FILL_SLOTS-1] of codeword_t;
  fill_queued: array [col_t] of 0..FILL_SLOTS;

  readout_out: codeword_t;
  readout_out_valid: boolean;
  readout_flight: 0..FIFO;
  wb_fifo: array [0..FIFO-1] of codeword_t;
  wb_count: 0..FIFO;

  stored: value_t;
  expected: value_t;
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

function current_value(bank: bank_t; row: row_t; col: col_t): value_t;
begin
  if tracked(bank, row, col) then
    return expected;
  end;
  return OTHER;
end;

function legal_value(bank: bank_t; row: row_t; col: col_t; value: value_t): boolean;
begin
  if tracked(bank, row, col) then
    return value != OTHER;
  end;
  return value = OTHER;
end;

-- index of the oldest transfer of a kind whose ck_dev work is not finished, or QUEUE
function oldest(kind: kind_t): 0..QUEUE;
begin
  for i: 0..QUEUE-1 do
    if i < transfer_count then
      if transfers[i].kind = kind & transfers[i].device < COLS then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

-- index of the transfer on the link, or QUEUE
function on_link(): 0..QUEUE;
begin
  for i: 0..QUEUE-1 do
    if i < transfer_count then
      if transfers[i].link < COLS then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function oldest_unretired_fill(): 0..QUEUE;
begin
  for i: 0..QUEUE-1 do
    if i < transfer_count then
      if transfers[i].kind = FILL then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function parity_queued(parity: boolean): boolean;
begin
  for p: col_t do
    for i: 0..FILL_SLOTS-1 do
      if i < fill_queued[p] then
        if fill_queue[p][i].parity = parity then
          return true;
        end;
      end;
    end;
  end;
  if beat_valid then
    if beat.parity = parity then
      return true;
    end;
  end;
  return false;
end;

function fill_index(parity: boolean): 0..QUEUE;
begin
  for i: 0..QUEUE-1 do
    if i < transfer_count then
      if transfers[i].kind = FILL & transfers[i].parity = parity then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

-- a read decoded fewer than TWTR edges after a stored write to its bank
function write_in_window(bank: bank_t): boolean;
begin
  for i: 2..TWTR do
    if line[i].valid then
      if line[i].bank = bank then
        return true;
      end;
    end;
  end;
  return false;
end;

function earlier_readout(index: 0..QUEUE; bank: bank_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < index then
      if transfers[i].kind = WRITEBACK & transfers[i].bank = bank & transfers[i].device < COLS then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure remove_transfer(index: 0..QUEUE-1);
begin
  for i: 0..QUEUE-2 do
    if i >= index then
      transfers[i] := transfers[i+1];
    end;
  end;
  undefine transfers[QUEUE-1];
  transfer_count := transfer_count - 1;
end;

procedure push_transfer(kind: kind_t; bank: bank_t; row: row_t; parity: boolean);
begin
  transfers[transfer_count].kind := kind;
  transfers[transfer_count].bank := bank;
  transfers[transfer_count].row := row;
  transfers[transfer_count].parity := parity;
  transfers[transfer_count].link := 0;
  transfers[transfer_count].device := 0;
  transfer_count := transfer_count + 1;
end;

procedure clear_write(var write: write_t);
begin
  undefine write;
  write.valid := false;
end;

procedure clear_access(var access: access_t);
begin
  undefine access;
  access.op := IDLE;
end;

-- macro access at edge 3 of whatever the channel registered at edge 2
procedure access_macros();
var
  value: value_t;
begin
  for p: col_t do
    alias a: channel[p] do
      switch a.op
      case HOST_READ:
        assert macro_row[a.bank][p] = a.row "host read finds another row in the macros";
        value := macro[a.bank][p];
        if a.flagged then
          assert legal_value(a.bank, a.row, p, value) "read inside tWTR returns a foreign codeword";
        else
          assert value = a.value "read returns the last write";
        end;
      case HOST_WRITE:
        assert macro_row[a.bank][p] = a.row "write lands on another row";
        macro[a.bank][p] := a.value;
      case FILL_WRITE:
        macro[a.bank][p] := a.value;
        macro_row[a.bank][p] := a.row;
      case READOUT:
        assert macro_row[a.bank][p] = a.row "write-back reads another row";
        value := macro[a.bank][p];
        assert value = current_value(a.bank, a.row, p) "write-back misses a write";
        readout_out.bank := a.bank;
        readout_out.row := a.row;
        readout_out.col := p;
        readout_out.value := value;
        readout_out_valid := true;
      endswitch;
    end;
    clear_access(channel[p]);
  end;
end;

-- grants for the next edge, in the scheduler's priority order
procedure schedule();
var
  host_read: boolean;
  taken: array [col_t] of boolean;
  index: 0..QUEUE;
  col: col_t;
  write: write_t;
begin
  for p: col_t do
    taken[p] := false;
  end;
  host_read := false;

  if read.valid then
    assert channel[read.col].op = IDLE "two accesses on one pair";
    channel[read.col].op := HOST_READ;
    channel[read.col].bank := read.bank;
    channel[read.col].row := read.row;
    channel[read.col].flagged := read.flagged;
    if !read.flagged then
      channel[read.col].value := read.value;
    end;
    taken[read.col] := true;
    host_read := true;
  end;

  if held.valid then
    assert channel[held.col].op = IDLE "two accesses on one pair";
    channel[held.col].op := HOST_WRITE;
    channel[held.col].bank := held.bank;
    channel[held.col].row := held.row;
    channel[held.col].value := held.value;
    taken[held.col] := true;
    clear_write(held);
  end;

  write := line[LINE];
  if write.valid & write.store then
    if taken[write.col] then
      held := write;
    else
      assert channel[write.col].op = IDLE "two accesses on one pair";
      channel[write.col].op := HOST_WRITE;
      channel[write.col].bank := write.bank;
      channel[write.col].row := write.row;
      channel[write.col].value := write.value;
      taken[write.col] := true;
    end;
  end;

  for p: col_t do
    if !taken[p] & fill_queued[p] > 0 then
      alias head: fill_queue[p][0] do
        assert !earlier_readout(fill_index(head.parity), head.bank) "fill overtakes the readout of its bank";
        assert channel[p].op = IDLE "two accesses on one pair";
        channel[p].op := FILL_WRITE;
        channel[p].bank := head.bank;
        channel[p].row := head.row;
        channel[p].value := head.value;
        taken[p] := true;
      end;
      for i: 0..FILL_SLOTS-1 do
        if i < FILL_SLOTS-1 then
          fill_queue[p][i] := fill_queue[p][i+1];
        end;
      end;
      undefine fill_queue[p][FILL_SLOTS-1];
      fill_queued[p] := fill_queued[p] - 1;
    end;
  end;

  index := oldest(WRITEBACK);
  if index < QUEUE & readout_wait = 0 & !host_read & readout_flight + wb_count < FIFO then
    col := transfers[index].device;
    if !taken[col] & fill_queued[col] = 0 then
      assert channel[col].op = IDLE "two accesses on one pair";
      channel[col].op := READOUT;
      channel[col].bank := transfers[index].bank;
      channel[col].row := transfers[index].row;
      transfers[index].device := transfers[index].device + 1;
      readout_flight := readout_flight + 1;
    end;
  end;
end;

-- the oldest fill is done once all its beats have been popped and none of its codewords waits
procedure complete_fill();
var
  index: 0..QUEUE;
  bank: bank_t;
begin
  if done_wait > 0 then
    done_wait := done_wait - 1;
    if done_wait = 0 then
      index := oldest_unretired_fill();
      bank := transfers[index].bank;
      if banks[bank].open & banks[bank].filling & banks[bank].slot = transfers[index].parity then
        banks[bank].filling := false;
      end;
      transfers[index].link := COLS;
      remove_transfer(index);
    end;
  else
    index := oldest_unretired_fill();
    if index < QUEUE then
      if transfers[index].device = COLS & !parity_queued(transfers[index].parity) then
        done_wait := FILL_DONE_DELAY;
      end;
    end;
  end;
end;

-- fill beat register and encoder into the queue of the beat's pair
procedure advance_fill();
var
  index: 0..QUEUE;
begin
  if beat_valid then
    if fill_queued[beat.col] < FILL_SLOTS then
      fill_queue[beat.col][fill_queued[beat.col]] := beat;
      fill_queued[beat.col] := fill_queued[beat.col] + 1;
      undefine beat;
      beat_valid := false;
    end;
  end;

  if !beat_valid & fill_count > 0 then
    index := oldest(FILL);
    assert index < QUEUE "fill beat with no fill waiting";
    beat := fill_fifo[0];
    beat.parity := transfers[index].parity;
    beat_valid := true;
    assert beat.bank = transfers[index].bank & beat.row = transfers[index].row & beat.col = transfers[index].device
      "fill beat framed to the wrong fill";
    transfers[index].device := transfers[index].device + 1;
    for i: 0..FIFO-2 do
      fill_fifo[i] := fill_fifo[i+1];
    end;
    undefine fill_fifo[FIFO-1];
    fill_count := fill_count - 1;
  end;
end;

procedure advance_readout();
begin
  if readout_out_valid then
    wb_fifo[wb_count] := readout_out;
    wb_count := wb_count + 1;
    readout_flight := readout_flight - 1;
    undefine readout_out;
    readout_out_valid := false;
  end;
end;

-- the backing store and engine, which keep the command order of the transfers
procedure link(deliver: boolean);
var
  index: 0..QUEUE;
begin
  index := on_link();
  if deliver & index < QUEUE then
    alias t: transfers[index] do
      if t.kind = FILL & fill_count < FIFO then
        fill_fifo[fill_count].bank := t.bank;
        fill_fifo[fill_count].row := t.row;
        fill_fifo[fill_count].col := t.link;
        fill_fifo[fill_count].value := store_value(t.bank, t.row, t.link);
        fill_count := fill_count + 1;
        t.link := t.link + 1;
      elsif t.kind = WRITEBACK & wb_count > 0 then
        assert wb_fifo[0].bank = t.bank & wb_fifo[0].row = t.row & wb_fifo[0].col = t.link
          "write-back beat framed to the wrong transfer";
        if tracked(t.bank, t.row, t.link) then
          stored := wb_fifo[0].value;
        end;
        for i: 0..FIFO-2 do
          wb_fifo[i] := wb_fifo[i+1];
        end;
        undefine wb_fifo[FIFO-1];
        wb_count := wb_count - 1;
        t.link := t.link + 1;
        if t.link = COLS then
          assert !(banks[t.bank].open & banks[t.bank].row = t.row & !banks[t.bank].filling)
            "row live in the macros while its write-back completes";
          remove_transfer(index);
        end;
      end;
    end;
  end;
end;

-- command decode and bank table at edge 1
procedure decode(command: command_t; bank: bank_t; row: row_t; col: col_t; value: value_t);
begin
  clear_write(line[1]);
  undefine read;
  read.valid := false;
  column_last := command = RD | command = WR;

  alias s: banks[bank] do
    switch command
    case ACT:
      if !s.open & transfer_count < QUEUE then
        s.open := true;
        s.row := row;
        s.filling := true;
        s.dirty := false;
        s.slot := fill_parity;
        push_transfer(FILL, bank, row, fill_parity);
        fill_parity := !fill_parity;
      end;
    case PRE:
      if s.open then
        if s.dirty then
          if transfer_count < QUEUE then
            push_transfer(WRITEBACK, bank, s.row, false);
            readout_wait := READOUT_DELAY;
          elsif tracked(bank, s.row, 0) then
            expected := stored;
          end;
        end;
        s.open := false;
        s.filling := false;
        s.dirty := false;
        undefine s.row;
      end;
    case RD:
      if s.open & !s.filling then
        read.valid := true;
        read.flagged := write_in_window(bank);
        read.bank := bank;
        read.row := s.row;
        read.col := col;
        if !read.flagged then
          read.value := current_value(bank, s.row, col);
        end;
      end;
    case WR:
      if s.open & !s.filling then
        line[1].valid := true;
        line[1].store := true;
        line[1].bank := bank;
        line[1].row := s.row;
        line[1].col := col;
        line[1].value := value;
        s.dirty := true;
        if tracked(bank, s.row, col) then
          expected := value;
        end;
      end;
    endswitch;
  end;
end;

-- one call is one ck_dev edge
procedure clock(command: command_t; bank: bank_t; row: row_t; col: col_t; value: value_t; deliver: boolean);
begin
  access_macros();
  schedule();
  complete_fill();
  advance_readout();
  advance_fill();
  link(deliver);

  for i := LINE to 2 by -1 do
    line[i] := line[i-1];
  end;
  if readout_wait > 0 then
    readout_wait := readout_wait - 1;
  end;
  decode(command, bank, row, col, value);
end;

startstate
begin
  for b: bank_t do
    undefine banks[b];
    banks[b].open := false;
    banks[b].filling := false;
    banks[b].dirty := false;
    banks[b].slot := false;
    for c: col_t do
      undefine macro[b][c];
      undefine macro_row[b][c];
    end;
  end;
  for p: col_t do
    clear_access(channel[p]);
    undefine fill_queue[p];
    fill_queued[p] := 0;
  end;
  for i: 1..LINE do
    clear_write(line[i]);
  end;
  clear_write(held);
  undefine read;
  read.valid := false;
  column_last := false;
  undefine transfers;
  transfer_count := 0;
  fill_parity := false;
  readout_wait := 0;
  done_wait := 0;
  undefine fill_fifo;
  fill_count := 0;
  undefine beat;
  beat_valid := false;
  undefine readout_out;
  readout_out_valid := false;
  readout_flight := 0;
  undefine wb_fifo;
  wb_count := 0;
  stored := ZERO;
  expected := ZERO;
  draining := false;
end;

-- host commands, at most one column command every two cycles

ruleset deliver: boolean do
  rule "nop"
    deliver | !draining
  ==>
  begin
    clock(NOP, 0, 0, 0, OTHER, deliver);
  end;
end;

-- bank 1 opens row 0 only, which keeps the state space within the time limit
ruleset b: bank_t; r: row_t; deliver: boolean do
  rule "activate"
    !draining & (b = 0 | r = 0)
  ==>
  begin
    clock(ACT, b, r, 0, OTHER, deliver);
  end;
end;

ruleset b: bank_t; deliver: boolean do
  rule "precharge"
    !draining
  ==>
  begin
    clock(PRE, b, 0, 0, OTHER, deliver);
  end;
end;

ruleset b: bank_t; c: col_t; deliver: boolean do
  rule "read"
    !draining & !column_last
  ==>
  begin
    clock(RD, b, 0, c, OTHER, deliver);
  end;
end;

ruleset b: bank_t; c: col_t; v: value_t; deliver: boolean do
  rule "write"
    !draining & !column_last
    & (banks[b].open & tracked(b, banks[b].row, c) ? v != OTHER : v = OTHER)
  ==>
  begin
    clock(WR, b, 0, c, v, deliver);
  end;
end;

invariant "clean open row matches the store"
  forall b: bank_t do
    forall c: col_t do
      (banks[b].open & !banks[b].filling & !banks[b].dirty)
      -> (macro_row[b][c] = banks[b].row & macro[b][c] = store_value(b, banks[b].row, c))
    end
  end;

-- with the host idle and the link always ready, a state that maps to itself is a deadlock
rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & transfer_count = 0
==>
begin
  draining := false;
end;
