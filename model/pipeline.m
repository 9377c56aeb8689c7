-- Replay engine pipeline, cycle by cycle

const
  ROWS: 6;
  TAGS: 2;
  WRITES: 1;
  BANKS: 2;
  DRAM_ROWS: 2;
  WINDOW: 32;

  -- Latencies in cycles at the DFI pins, except RL, which runs to R2. RL
  -- is two cycles above the least that PAR_MAX allows, so that a read
  -- outside the parity reach can still be in flight, and is the least that
  -- CRC_MAX allows for a read that follows its write at tWTR.
  WL: 2;
  RL: 6;
  PAR_MIN: 1;
  PAR_MAX: 1;
  PAR_WIDTH: 2;
  CRC_MIN: 1;
  CRC_MAX: 4;
  CRC_WIDTH: 1;

  -- rows from the pins back to the index in C2 when the gate closes:
  -- one for C2 to the pins and one for the alert register
  PIPE: 2;

  -- programmed bounds
  PAR_SPAN: PAR_MAX;
  CRC_SPAN: WL + CRC_MAX;
  SPAN_LIMIT: 10;
  GUARD: CRC_MAX + 1;
  RETRY_LIMIT: 1;

  -- The write tracker forgets a write after TRACK_ROWS rows, and the span
  -- limit is capped two rows above that, as 52 and 54 in the engine.
  TRACK_ROWS: 8;

  -- Model bounds: six rows and one error, five rows, one idle row and a
  -- second error during the recovery from the first, or four rows and one
  -- error after a bank that was opened before the first row.
  ERRORS: 2;
  STRADDLES: 1;
  IDLES: 1;
  OPEN_ROWS: 4;
  RECOVERY_CYCLES: 48;

  -- set false to see the counterexamples
  TABLE_UPDATED_TO_L: true;
  DRAIN_WAITS_FOR_DATA: true;
  WRITE_REACH: true;
  PARITY_REACH_EARLY: true;

  -- a write must trail a read of its address by more than this
  WAR_ROWS: PAR_SPAN + 2;

  GARBAGE: WRITES + 1;

type
  Bank: scalarset(BANKS);
  RowId: scalarset(DRAM_ROWS);
  Tag: 0..TAGS-1;
  Data: 0..GARBAGE;
  Index: 0..WINDOW-1;
  Latency: 0..CRC_MAX;

  Op: enum { IDLE, ACT, RD, WR, PRE, PREA, REF };
  Fault: enum { NONE, PAR_SLOT0, PAR_COMMAND, CRC };
  Phase: enum { RUN, DRAIN, REFRESH, REOPEN, REPLAY, GUARD_TIME, FATAL };
  Scenario: enum { LONG_TRAFFIC, SECOND_ERROR, OPEN_BANK };

  BankState: record
    open: boolean;
    row: RowId;
  end;

  -- RD and WR carry the row the scheduler expects open
  Command: record
    op: Op;
    bank: Bank;
    row: RowId;
    tag: Tag;
    data: Data;
  end;

  Choice: record
    op: Op;
    bank: Bank;
    row: RowId;
    straddle: boolean;
  end;

  -- a scheduler row: one command, whose second half may fall in the next row
  Slot: record
    valid: boolean;
    command: Command;
    straddle: boolean;
    at: Index;
  end;

  Row: record
    command: Command;
    straddle: boolean;
    before: array [Bank] of BankState;
  end;

  Half: record
    valid: boolean;
    command: Command;
    first: boolean;
    last: boolean;
    at: Index;
    replay: boolean;
  end;

  Flight: record
    tag: Tag;
    deliver: boolean;
  end;

  Target: record
    valid: boolean;
    bank: Bank;
    row: RowId;
  end;

var
  -- scheduler
  rows: 0..ROWS;
  offered: 0..ROWS;
  straddles: 0..STRADDLES;
  idles: 0..IDLES;
  view: array [Bank] of BankState;
  recorded_view: array [Bank] of BankState;
  golden: array [Bank] of array [RowId] of Data;
  next_tag: 0..TAGS;
  next_write: 0..WRITES;
  expected: array [Tag] of Data;
  next_delivery: 0..TAGS;
  straddling_write: Data;
  owes_second_half: boolean;
  write_data: array [1..WL] of Data;
  write_recovery: 0..WL;
  last_precharge: array [Bank] of Index;
  last_write: array [Bank] of Index;
  write_before_act: array [Bank] of Index;
  precharge_before_activate: array [Bank] of Index;
  last_read: array [Bank] of array [RowId] of Index;

  -- command path
  ready: boolean;
  one_more: boolean;
  c1: Slot;
  c2: Slot;
  c3: Slot;
  update: Slot;
  second: Half;
  alert_reg: boolean;
  alert_seen: boolean;
  alert_crc: boolean;
  gate: boolean;
  discard_pending: boolean;
  write_enables: array [1..WL] of boolean;

  -- write data path
  w1: Data;
  w2: Data;
  w3: Data;

  -- windows, open-row table, checkpoint
  index: 0..WINDOW;
  recording: boolean;
  window: array [Index] of Row;
  data_window: array [Index] of Data;
  last_row: Index;
  last_data: Index;
  live: array [Bank] of BankState;
  checkpoint: array [Bank] of RowId;
  rebuilt: array [Bank] of BankState;

  -- write tracker: the row of each bank's latest write since its ACT
  tracker: array [Bank] of Index;

  -- scoreboard
  tag_row: array [Tag] of Index;
  write_row: array [Tag] of Index;
  alert_pin: Index;
  delivered: array [Tag] of boolean;
  flights: array [0..RL-1] of Flight;
  flight_count: 0..RL;

  -- sequencer
  phase: Phase;
  retry_limit: 0..RETRY_LIMIT;
  span_start: Index;
  span_too_long: boolean;
  replay_at: Index;
  reopened: array [Bank] of boolean;
  guard_left: 0..GUARD;
  retries: 0..RETRY_LIMIT+1;
  recovery_cycles: 0..RECOVERY_CYCLES;
  done: boolean;
  dram_turn: boolean;

  -- DFI, sent in one cycle and received by the DRAM at the start of the next
  ca: array [0..1] of Half;
  dq_enable: boolean;
  dq: Data;

  -- PHY read returns
  returns: array [0..RL-1] of Data;

  -- DRAM
  dram: array [Bank] of BankState;
  memory: array [Bank] of array [RowId] of Data;
  targets: array [1..WL] of Target;
  first_valid: boolean;
  first_ok: boolean;
  ignoring: boolean;
  parity_timer: 0..PAR_MAX;
  parity_low: 0..PAR_WIDTH;
  crc_timer: 0..CRC_MAX;
  crc_low: 0..CRC_WIDTH;
  errors: 0..ERRORS;
  error_limit: 1..ERRORS;
  idle_limit: 0..IDLES;


function AlertLow(): boolean;
begin
  return parity_low > 0 | crc_low > 0;
end;

function AlertPending(): boolean;
begin
  return AlertLow() | ignoring | parity_timer > 0 | crc_timer > 0;
end;

function ColumnOp(op: Op): boolean;
begin
  return op = RD | op = WR;
end;

function SchedulerDone(): boolean;
begin
  return !ready | one_more | offered = rows;
end;

-- a second half waiting for the next row
function Straddling(): boolean;
begin
  return c1.valid & c1.straddle;
end;

-- a read of the write's address in the last WAR_ROWS rows
function RecentlyRead(b: Bank): boolean;
begin
  alias last: last_read[b][view[b].row] do
  if isundefined(last) then
    return false;
  end;
  return index <= last + WAR_ROWS;
  end;
end;

function Offer(op: Op; b: Bank; straddle: boolean): boolean;
begin
  if SchedulerDone() | straddle & straddles = STRADDLES then
    return false;
  end;

  -- one column command completes per cycle
  if ColumnOp(op) & !straddle & Straddling() then
    if ColumnOp(c1.command.op) then
      return false;
    end;
  end;

  switch op
  case ACT:
    -- tRP + tRC keep two activates a span limit after the precharge before them
    if !isundefined(precharge_before_activate[b]) then
      if index < precharge_before_activate[b] + SPAN_LIMIT then
        return false;
      end;
    end;
    return !view[b].open;
  case RD:
    -- The tracker forgets a bank's writes at its ACT, and tWR, tRP and
    -- tRCD keep a read after that ACT beyond the tracker's rows.
    if !isundefined(write_before_act[b]) then
      if index <= write_before_act[b] + TRACK_ROWS then
        return false;
      end;
    end;

    -- tWTR: write data lands before a read
    return view[b].open & next_tag < TAGS & write_recovery = 0;
  case WR:
    return view[b].open & next_write < WRITES & !RecentlyRead(b);
  case PRE:
    return !straddle;
  else
    return false;
  endswitch;
end;

-- a second error only while the sequencer recovers from the first
function FaultAllowed(fault: Fault; latency: Latency): boolean;
begin
  if fault = NONE then
    return latency = 0;
  end;
  if errors = error_limit | errors > 0 & (phase = RUN | phase = DRAIN) then
    return false;
  end;

  switch fault
  case PAR_SLOT0:
    return ca[0].valid & !ignoring & latency >= PAR_MIN & latency <= PAR_MAX;
  case PAR_COMMAND:
    return ca[1].valid & !ignoring & latency >= PAR_MIN & latency <= PAR_MAX;
  case CRC:
    return dq_enable & targets[1].valid & crc_timer = 0 & crc_low = 0
         & latency >= CRC_MIN & latency <= CRC_MAX;
  else
    return false;
  endswitch;
end;

procedure ClearHalf(var h: Half);
begin
  undefine h;
  h.valid := false;
end;

procedure ClearSlot(var x: Slot);
begin
  undefine x;
  x.valid := false;
end;

procedure CopyData(var target: Data; var source: Data);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure CopyRow(var target: RowId; var source: RowId);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure CopyIndex(var target: Index; var source: Index);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure ShiftData(var pipe: array [1..WL] of Data; value: Data; valid: boolean);
begin
  for i := 1 to WL do
    if i < WL then
      CopyData(pipe[i], pipe[i+1]);
    end;
  end;
  if valid then
    pipe[WL] := value;
  else
    undefine pipe[WL];
  end;
end;


-- DRAM

procedure Execute(command: Command);
begin
  alias b: command.bank do
  switch command.op
  case ACT:
    assert !dram[b].open "activate to an open bank";
    dram[b].open := true;
    if isundefined(command.row) then
      undefine dram[b].row;
    else
      dram[b].row := command.row;
    end;
  case RD, WR:
    assert dram[b].open "column command to a closed bank";
    assert dram[b].row = command.row "column command to a row other than the original's";
    if command.op = RD then
      cover memory[b][command.row] = GARBAGE "a read follows a CRC-failed write";
      returns[RL-1] := memory[b][command.row];
    else
      targets[WL].valid := true;
      targets[WL].bank := b;
      targets[WL].row := command.row;
    end;
  case PRE:
    dram[b].open := false;
  case PREA:
    for i: Bank do
      dram[i].open := false;
    end;
  case REF:
    for i: Bank do
      assert !dram[i].open "refresh with a bank open";
    end;
  else
  endswitch;
  end;
end;

procedure Receive(h: Half; bad: boolean; latency: Latency);
var ok: boolean;
begin
  if bad then
    ignoring := true;
    parity_timer := latency;
    errors := errors + 1;
  end;

  -- the PHY answers every read enable, with garbage for a dropped read
  if h.last & h.command.op = RD then
    assert isundefined(returns[RL-1]) "two read bursts in one cycle";
    returns[RL-1] := GARBAGE;
  end;

  if h.first & !h.last then
    first_valid := true;
    first_ok := !ignoring;
  else
    if h.first then
      ok := !ignoring;
    else
      assert first_valid "second half without its first";
      ok := first_ok & !ignoring;
      first_valid := false;
      undefine first_ok;
    end;
    if ok then
      Execute(h.command);
    end;
  end;
end;

procedure DramCycle(fault: Fault; latency: Latency);
begin
  -- write data lands before this cycle's commands
  if targets[1].valid then
    assert dq_enable "write without its data";
    if fault = CRC then
      memory[targets[1].bank][targets[1].row] := GARBAGE;
      crc_timer := latency;
      errors := errors + 1;
    else
      memory[targets[1].bank][targets[1].row] := dq;
    end;
  end;
  for i := 1 to WL do
    if i < WL then
      targets[i] := targets[i+1];
    end;
  end;
  undefine targets[WL];
  targets[WL].valid := false;

  -- commands in slot order
  if ca[0].valid then
    Receive(ca[0], fault = PAR_SLOT0, latency);
  end;
  if ca[1].valid then
    Receive(ca[1], fault = PAR_COMMAND, latency);
  end;

  -- ALERT_n pulses
  if parity_low > 0 then
    parity_low := parity_low - 1;
    if parity_low = 0 then
      ignoring := false;
    end;
  end;
  if parity_timer > 0 then
    parity_timer := parity_timer - 1;
    if parity_timer = 0 then
      parity_low := PAR_WIDTH;
    end;
  end;
  if crc_low > 0 then
    crc_low := crc_low - 1;
  end;
  if crc_timer > 0 then
    crc_timer := crc_timer - 1;
    if crc_timer = 0 then
      crc_low := CRC_WIDTH;
    end;
  end;

  ClearHalf(ca[0]);
  ClearHalf(ca[1]);
  dq_enable := false;
  undefine dq;
end;


-- scheduler

procedure Present(choice: Choice);
var slot: Slot;
begin
  alias op: choice.op do
  alias b: choice.bank do
  alias straddle: choice.straddle do
  undefine slot;
  slot.valid := true;
  slot.straddle := straddle;
  slot.command.op := op;

  -- data of the write that completes in this row
  if write_recovery > 0 then
    write_recovery := write_recovery - 1;
  end;
  if !isundefined(straddling_write) then
    ShiftData(write_data, straddling_write, true);
    undefine straddling_write;
    write_recovery := WL;
  elsif op = WR & !straddle then
    ShiftData(write_data, next_write + 1, true);
    write_recovery := WL;
  else
    ShiftData(write_data, 0, false);
  end;

  if op != IDLE then
    slot.command.bank := b;
    offered := offered + 1;
    if straddle then
      straddles := straddles + 1;
    end;
  else
    if offered < rows & !one_more then
      offered := offered + 1;
      idles := idles + 1;
    end;
  end;

  alias command: slot.command do
  switch op
  case ACT:
    command.row := choice.row;
    view[b].open := true;
    view[b].row := choice.row;
    CopyIndex(write_before_act[b], last_write[b]);
    undefine last_write[b];
    if isundefined(last_precharge[b]) then
      undefine precharge_before_activate[b];
    else
      precharge_before_activate[b] := last_precharge[b];
    end;
  case PRE:
    view[b].open := false;
    last_precharge[b] := index;
  case RD:
    command.row := view[b].row;
    command.tag := next_tag;
    expected[next_tag] := golden[b][view[b].row];
    last_read[b][view[b].row] := index;
    next_tag := next_tag + 1;
  case WR:
    cover !isundefined(last_read[b][view[b].row]) "a write follows a read of its address";
    command.row := view[b].row;
    last_write[b] := index;
    next_write := next_write + 1;
    command.data := next_write;
    golden[b][view[b].row] := next_write;
    if straddle then
      straddling_write := next_write;
    end;
  else
  endswitch;
  end;

  c1 := slot;
  owes_second_half := straddle;
  end;
  end;
  end;
end;


-- engine

-- A read delivered whole can overtake an earlier one that waits for its
-- reissue, so tags are checked once each, not in order.
procedure Deliver(tag: Tag; data: Data);
begin
  assert !delivered[tag] "read tag delivered twice";
  assert data = expected[tag] "read delivered with wrong data";
  delivered[tag] := true;
  next_delivery := next_delivery + 1;
end;

-- command fully sent this cycle
procedure Complete(h: Half);
begin
  if h.command.op = RD then
    assert flight_count < RL "read queue overflow";
    flights[flight_count].tag := h.command.tag;
    if h.replay then
      cover delivered[h.command.tag] "a reissued read is squashed";
      flights[flight_count].deliver := (phase = REPLAY | phase = GUARD_TIME) & !delivered[h.command.tag];
    else
      flights[flight_count].deliver := !gate;
    end;
    flight_count := flight_count + 1;
  elsif h.command.op = WR then
    write_enables[WL] := true;
  end;
end;

procedure SendHalf(command: Command; straddle: boolean; at: Index; replay: boolean);
begin
  ca[1].valid := true;
  ca[1].command := command;
  ca[1].first := true;
  ca[1].last := !straddle;
  ca[1].at := at;
  ca[1].replay := replay;
  if straddle then
    second := ca[1];
    second.first := false;
    second.last := true;
  else
    Complete(ca[1]);
  end;
end;

procedure SendSequencer(op: Op);
var command: Command;
begin
  undefine command;
  command.op := op;
  ca[1].valid := true;
  ca[1].command := command;
  ca[1].first := true;
  ca[1].last := true;
end;

procedure SendActivate(b: Bank);
begin
  SendSequencer(ACT);
  ca[1].command.bank := b;
  CopyRow(ca[1].command.row, rebuilt[b].row);
end;

-- C2: record the row and the write data in W2
procedure RecordRow();
begin
  if recording then
    assert index < WINDOW "window overflow";

    -- age out the tracker
    for b: Bank do
      if !isundefined(tracker[b]) then
        if index > tracker[b] + TRACK_ROWS then
          undefine tracker[b];
        end;
      end;
    end;

    window[index].before := recorded_view;
    if c2.valid then
      window[index].command := c2.command;
      window[index].straddle := c2.straddle;
      c2.at := index;
      last_row := index;
      alias command: c2.command do
      switch command.op
      case ACT:
        recorded_view[command.bank].open := true;
        recorded_view[command.bank].row := command.row;
        undefine tracker[command.bank];
      case PRE:
        recorded_view[command.bank].open := false;
      case RD:
        tag_row[command.tag] := index;
        CopyIndex(write_row[command.tag], tracker[command.bank]);
      case WR:
        tracker[command.bank] := index;
      else
      endswitch;
      end;
    else
      -- an idle row, so that no span replays a stale one
      undefine window[index].command;
      window[index].command.op := IDLE;
      window[index].straddle := false;
    end;
    CopyData(data_window[index], w2);
  else
    assert !c2.valid "row accepted while the window is stopped";
  end;
end;

-- open-row table and checkpoint, one cycle after C2
procedure Update();
begin
  if update.valid & (TABLE_UPDATED_TO_L | phase = RUN) then
    alias b: update.command.bank do
    switch update.command.op
    case ACT:
      CopyRow(checkpoint[b], live[b].row);
      live[b].open := true;
      live[b].row := update.command.row;
    case PRE:
      live[b].open := false;
    else
    endswitch;
    end;
  end;
end;

-- A read beyond the tracker may have its write unseen, so it counts as in
-- the write reach.
function InWriteReach(tag: Tag; row: Index; write_from: Index): boolean;
begin
  if !WRITE_REACH then
    return false;
  end;
  if row > write_from + TRACK_ROWS then
    return true;
  end;
  if isundefined(write_row[tag]) then
    return false;
  end;
  return write_row[tag] >= write_from;
end;

-- Discard the reads in flight from the span that lie in the parity reach
-- or whose latest earlier write lies in the write reach. Both reaches start
-- one row early for a command that straddles into the next row.
procedure Discard();
var
  parity_from: -PAR_SPAN-1..WINDOW;
  write_from: -CRC_SPAN-1..WINDOW;
  row: Index;
begin
  if PARITY_REACH_EARLY then
    parity_from := alert_pin - PAR_SPAN - 1;
  else
    parity_from := alert_pin - PAR_SPAN;
  end;
  write_from := alert_pin - CRC_SPAN - 1;
  if write_from < span_start then
    write_from := span_start;
  end;

  for i := 0 to RL-1 do
    if i < flight_count then
      alias flight: flights[i] do
      row := tag_row[flight.tag];
      if flight.deliver & row >= span_start then
        if row >= parity_from then
          cover true "a read is discarded by the parity reach";
          flight.deliver := false;
        elsif InWriteReach(flight.tag, row, write_from) then
          cover true "a read outside the parity reach is discarded by the write reach";
          flight.deliver := false;
        else
          cover true "a read in the span is delivered whole";
          cover retries > 0 "a read is delivered whole at a retry";
        end;
      end;
      end;
    end;
  end;
  undefine alert_pin;
end;

procedure Freeze();
var back: 0..WINDOW;
begin
  if PAR_SPAN > CRC_SPAN then
    back := PAR_SPAN + PIPE;
  else
    back := CRC_SPAN + PIPE;
  end;
  if index >= back then
    span_start := index - back;
  else
    span_start := 0;
  end;
  alert_pin := index - PIPE;

  -- keep a straddling command whole
  if span_start > 0 then
    if window[span_start - 1].straddle then
      span_start := span_start - 1;
      cover true "the span start moves back over a straddle";
    end;
  end;

  gate := true;
  phase := DRAIN;
  discard_pending := true;
end;

procedure Retry(pin: Index);
begin
  retries := retries + 1;
  if retries > retry_limit then
    cover true "the retry limit ends in the fatal error";
    phase := FATAL;
  else
    gate := true;
    ready := false;
    recording := false;
    phase := DRAIN;
    discard_pending := true;
    alert_pin := pin;
  end;
end;

-- bank state at s from the live table, the checkpoint and rows s to L
procedure Rebuild();
var
  first: Op;
  activated: boolean;
begin
  for b: Bank do
    first := IDLE;
    activated := false;
    for i := 0 to WINDOW-1 do
      if i >= span_start & i <= last_row then
        alias command: window[i].command do
        if command.op != IDLE then
          if command.bank = b then
            if first = IDLE & (command.op = ACT | command.op = PRE) then
              first := command.op;
            elsif first = PRE & command.op = ACT then
              activated := true;
            end;
          end;
        end;
        end;
      end;
    end;

    switch first
    case IDLE:
      rebuilt[b] := live[b];
    case ACT:
      rebuilt[b].open := false;
      undefine rebuilt[b].row;
    case PRE:
      rebuilt[b].open := true;
      if activated then
        CopyRow(rebuilt[b].row, checkpoint[b]);
      else
        CopyRow(rebuilt[b].row, live[b].row);
      end;
    else
    endswitch;

    -- a precharge to a closed bank reopens a stale row that the replay closes
    alias truth: window[span_start].before[b] do
    if truth.open then
      assert rebuilt[b].open "rebuilt bank closed where it was open at s";
      assert !isundefined(rebuilt[b].row) "rebuilt bank open without a row";
      assert rebuilt[b].row = truth.row "rebuilt row differs from the bank at s";
    else
      assert !rebuilt[b].open | first = PRE "rebuilt bank open where it was closed at s";
      cover rebuilt[b].open "a stale row is reopened";
    end;
    end;
  end;
end;

function Drained(low: boolean): boolean;
begin
  for i := 1 to WL do
    if write_enables[i] then
      return false;
    end;
  end;
  if recording then
    if c1.valid | c2.valid | c3.valid | update.valid then
      return false;
    end;
    if DRAIN_WAITS_FOR_DATA then
      for i := 1 to WL do
        if !isundefined(write_data[i]) then
          return false;
        end;
      end;
      if !isundefined(w1) | !isundefined(w2) then
        return false;
      end;
    end;
  end;
  return !low & flight_count = 0 & !second.valid;
end;

procedure StartReopen();
begin
  phase := REOPEN;
  for b: Bank do
    reopened[b] := false;
  end;
end;

function Finished(): boolean;
begin
  if phase = FATAL then
    return true;
  end;
  for i := 1 to WL do
    if write_enables[i] | !isundefined(write_data[i]) | targets[i].valid then
      return false;
    end;
  end;
  return phase = RUN & offered = rows & next_delivery = next_tag & flight_count = 0
       & !c1.valid & !c2.valid & !c3.valid & !update.valid & !second.valid
       & isundefined(w1) & isundefined(w2) & isundefined(w3)
       & !ca[0].valid & !ca[1].valid & !dq_enable & !AlertPending() & !alert_reg;
end;

procedure EngineCycle(choice: Choice; refresh: boolean);
var
  low: boolean;
  onset: boolean;
  data: Data;
  has_return: boolean;
  activated: boolean;
  start_phase: Phase;
  prior_pin: Index;
  last: 0..WINDOW+3;
begin
  start_phase := phase;

  -- Take the pin index of the cycle before for a retry: the replayed row,
  -- or D + 1 while no recorded row is on the pins.
  switch phase
  case REPLAY:
    prior_pin := replay_at - 1;
  case GUARD_TIME:
    if guard_left = GUARD then
      prior_pin := last_data;
    else
      prior_pin := index;
    end;
  case REFRESH, REOPEN:
    prior_pin := index;
  else
  endswitch;

  -- ALERT_n at the pins, and the alert register's first low cycle
  low := AlertLow();
  onset := alert_reg & !alert_seen;
  alert_seen := alert_reg;
  if onset & phase = RUN then
    cover !alert_crc "a parity alert freezes the channel";
    cover alert_crc "a CRC alert freezes the channel";
  end;
  alert_reg := low;
  alert_crc := crc_low > 0 & parity_low = 0;

  -- take the returning read from the PHY
  has_return := !isundefined(returns[0]);
  if has_return then
    data := returns[0];
  end;
  for i := 0 to RL-2 do
    CopyData(returns[i], returns[i+1]);
  end;
  undefine returns[RL-1];

  -- R2: match the return to the oldest read in flight
  if has_return then
    assert flight_count > 0 "read data with no read in flight";
    if flights[0].deliver & phase != FATAL then
      Deliver(flights[0].tag, data);
    else
      cover data = GARBAGE "a garbage return is discarded";
    end;
    for i := 0 to RL-2 do
      flights[i] := flights[i+1];
    end;
    undefine flights[RL-1];
    flight_count := flight_count - 1;
  end;

  -- write data and its enable at the pins
  dq_enable := write_enables[1];
  for i := 1 to WL do
    if i < WL then
      write_enables[i] := write_enables[i+1];
    end;
  end;
  write_enables[WL] := false;
  if !isundefined(w3) then
    dq := w3;
  end;

  -- after a retry, data rows still follow the replayed writes that left
  if phase = DRAIN & !isundefined(replay_at) then
    if !isundefined(data_window[replay_at]) then
      dq := data_window[replay_at];
    end;
    if replay_at = last_data then
      undefine replay_at;
    else
      replay_at := replay_at + 1;
    end;
  end;

  -- slot 0 keeps the second half of a command whose first half left
  if second.valid then
    ca[0] := second;
    ClearHalf(second);
    Complete(ca[0]);
  end;

  -- C3 to the pins, through the gate
  if c3.valid then
    if !gate & c3.command.op != IDLE then
      SendHalf(c3.command, c3.straddle, c3.at, false);
    else
      cover gate & c3.command.op = RD "a read is gated";
    end;
  end;

  -- sequencer
  switch phase
  case DRAIN:
    if Drained(low) then
      recording := false;
      last_data := index - 1;
      if span_too_long then
        cover true "a span longer than the limit ends in the fatal error";
        phase := FATAL;
      else
        Rebuild();
        SendSequencer(PREA);
        gate := false;
        if refresh then
          phase := REFRESH;
        else
          StartReopen();
        end;
      end;
    end;

  case REFRESH:
    SendSequencer(REF);
    StartReopen();

  case REOPEN:
    activated := false;
    for i: Bank do
      if !activated & !reopened[i] & rebuilt[i].open then
        SendActivate(i);
        reopened[i] := true;
        activated := true;
      end;
    end;
    if !activated then
      undefine reopened;
      phase := REPLAY;
      replay_at := span_start;
    end;

  else
  endswitch;

  -- replay command rows s to L and data rows s to D
  if phase = REPLAY then
    if replay_at <= last_row then
      alias row: window[replay_at] do
      if row.command.op != IDLE then
        SendHalf(row.command, row.straddle, replay_at, true);
      end;
      end;
    end;
    if !isundefined(data_window[replay_at]) then
      dq := data_window[replay_at];
    end;
    if replay_at = last_data then
      undefine replay_at;
      phase := GUARD_TIME;
      guard_left := GUARD;
    else
      replay_at := replay_at + 1;
    end;
  elsif phase = GUARD_TIME & !onset then
    guard_left := guard_left - 1;
    if guard_left = 0 then
      cover retries > 0 "a retry resumes";
      undefine guard_left;
      undefine rebuilt;
      phase := RUN;
      retries := 0;
      ready := true;
      recording := true;
      undefine span_start;
      span_too_long := false;
      undefine last_data;
    end;
  end;

  -- discard from the cycle after the gate closes, so that data on the
  -- pins by then is delivered whole
  if discard_pending then
    discard_pending := false;
    Discard();
  end;

  -- the gate closes after this cycle's row has left
  if onset then
    switch start_phase
    case RUN:
      Freeze();
    case REFRESH, REOPEN, REPLAY, GUARD_TIME:
      Retry(prior_pin);
    else
    endswitch;
  end;

  -- an unwritten data row drives whatever the window holds
  if dq_enable & isundefined(dq) then
    dq := GARBAGE;
  end;

  -- table update, C2 record, then the registers move
  Update();
  RecordRow();
  update := c2;
  c3 := c2;
  c2 := c1;
  ClearSlot(c1);
  CopyData(w3, w2);
  CopyData(w2, w1);
  CopyData(w1, write_data[1]);

  -- scheduler row into C1
  if ready & (offered < rows | owes_second_half) then
    Present(choice);
    if one_more then
      one_more := false;
      ready := false;
    end;
  else
    ShiftData(write_data, 0, false);
  end;

  -- sch_x_ready falls after the row that is accepted as the gate closes,
  -- or one row later when that row starts a straddling command
  if gate & phase = DRAIN & recording & ready & !one_more then
    if choice.straddle then
      cover true "the gate closes after a straddling row";
      one_more := true;
    else
      ready := false;
    end;

    -- take L as the row accepted now, two indexes on, or the extra row after it
    last := index + 2;
    if one_more then
      last := last + 1;
    end;
    span_too_long := last > span_start + SPAN_LIMIT | last > span_start + TRACK_ROWS + 2;
  end;

  if recording then
    assert index < WINDOW "window overflow";
    index := index + 1;
  end;

  if phase = RUN then
    recovery_cycles := 0;
  elsif phase = FATAL then
    undefine span_start;
    span_too_long := false;
    undefine replay_at;
    undefine reopened;
    undefine guard_left;
    undefine rebuilt;
    undefine last_data;
    undefine alert_pin;
    discard_pending := false;
    recovery_cycles := 0;
  else
    assert recovery_cycles < RECOVERY_CYCLES "recovery neither resumes nor fails";
    recovery_cycles := recovery_cycles + 1;
  end;
end;


ruleset scenario: Scenario; limit: 0..RETRY_LIMIT; opened: Bank; opened_row: RowId do
startstate "reset"
begin
  switch scenario
  case LONG_TRAFFIC:
    rows := ROWS;
    error_limit := 1;
    idle_limit := 0;
    retry_limit := RETRY_LIMIT;
  case SECOND_ERROR:
    rows := ROWS - 1;
    error_limit := ERRORS;
    idle_limit := IDLES;
    retry_limit := limit;
  case OPEN_BANK:
    rows := OPEN_ROWS;
    error_limit := 1;
    idle_limit := 0;
    retry_limit := RETRY_LIMIT;
  endswitch;

  offered := 0;
  straddles := 0;
  idles := 0;
  for b: Bank do
    view[b].open := false;
    undefine view[b].row;
    recorded_view[b].open := false;
    undefine recorded_view[b].row;
    live[b].open := false;
    undefine live[b].row;
    undefine checkpoint[b];
    dram[b].open := false;
    undefine dram[b].row;
    for r: RowId do
      golden[b][r] := 0;
      memory[b][r] := 0;
    end;
  end;

  -- Open one bank as if activated before the first row. Spans reach back
  -- further than the other scenarios' traffic, so only here is a bank open
  -- at s with a row that the checkpoint must keep.
  if scenario = OPEN_BANK then
    view[opened].open := true;
    view[opened].row := opened_row;
    recorded_view[opened] := view[opened];
    live[opened] := view[opened];
    dram[opened] := view[opened];
  end;
  next_tag := 0;
  next_write := 0;
  undefine expected;
  next_delivery := 0;
  undefine straddling_write;
  owes_second_half := false;
  undefine write_data;
  write_recovery := 0;
  undefine last_precharge;
  undefine last_write;
  undefine write_before_act;
  undefine precharge_before_activate;
  undefine last_read;

  ready := true;
  one_more := false;
  ClearSlot(c1);
  ClearSlot(c2);
  ClearSlot(c3);
  ClearSlot(update);
  ClearHalf(second);
  alert_reg := false;
  alert_seen := false;
  alert_crc := false;
  gate := false;
  discard_pending := false;
  for i := 1 to WL do
    write_enables[i] := false;
  end;
  undefine w1;
  undefine w2;
  undefine w3;

  index := 0;
  recording := true;
  undefine window;
  undefine data_window;
  undefine last_row;
  undefine last_data;
  undefine rebuilt;

  undefine tracker;
  undefine tag_row;
  undefine write_row;
  undefine alert_pin;
  for t: Tag do
    delivered[t] := false;
  end;
  undefine flights;
  flight_count := 0;

  phase := RUN;
  undefine span_start;
  span_too_long := false;
  undefine replay_at;
  undefine reopened;
  undefine guard_left;
  retries := 0;
  recovery_cycles := 0;
  done := false;
  dram_turn := false;

  ClearHalf(ca[0]);
  ClearHalf(ca[1]);
  dq_enable := false;
  undefine dq;
  undefine returns;

  for i := 1 to WL do
    undefine targets[i];
    targets[i].valid := false;
  end;
  first_valid := false;
  undefine first_ok;
  ignoring := false;
  parity_timer := 0;
  parity_low := 0;
  crc_timer := 0;
  crc_low := 0;
  errors := 0;
end;
endruleset;


-- one DFI cycle: the DRAM takes what was sent, then the engine moves
ruleset fault: Fault; latency: Latency do
rule "dram"
  !done & dram_turn & FaultAllowed(fault, latency)
==>
begin
  DramCycle(fault, latency);
  dram_turn := false;
  if Finished() then
    done := true;
  end;
end;
endruleset;

function EngineTurn(): boolean;
begin
  return !done & !dram_turn;
end;

ruleset refresh: boolean do
rule "engine, no scheduler row"
  EngineTurn() & SchedulerDone() & (refresh -> phase = DRAIN)
==>
var c: Choice;
begin
  undefine c;
  c.op := IDLE;
  c.straddle := false;
  EngineCycle(c, refresh);
  dram_turn := true;
end;
endruleset;

rule "scheduler idles"
  EngineTurn() & !SchedulerDone() & idles < idle_limit
==>
var c: Choice;
begin
  undefine c;
  c.op := IDLE;
  c.straddle := false;
  EngineCycle(c, false);
  dram_turn := true;
end;

ruleset b: Bank; r: RowId; straddle: boolean do
rule "scheduler sends ACT"
  EngineTurn() & Offer(ACT, b, straddle)
==>
var c: Choice;
begin
  c.op := ACT;
  c.bank := b;
  c.row := r;
  c.straddle := straddle;
  EngineCycle(c, false);
  dram_turn := true;
end;
endruleset;

ruleset op: Op; b: Bank; straddle: boolean do
rule "scheduler sends RD, WR or PRE"
  EngineTurn() & (op = RD | op = WR | op = PRE) & Offer(op, b, straddle)
==>
var c: Choice;
begin
  undefine c;
  c.op := op;
  c.bank := b;
  c.straddle := straddle;
  EngineCycle(c, false);
  dram_turn := true;
end;
endruleset;

rule "idle after the run"
  done
==>
begin
end;


invariant "every accepted read is delivered when the run ends"
  (done & phase = RUN) -> forall t: Tag do t < next_tag -> delivered[t] endforall;

invariant "the DRAM holds every write when the run ends"
  (done & phase = RUN) -> forall b: Bank do forall r: RowId do memory[b][r] = golden[b][r] endforall endforall;
