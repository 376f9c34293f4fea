const
  -- row tables in first_col, width and no_upper
  SCENARIO : 0;
  RESETS : false;

  -- fixes, each can be turned off to show its counterexample
  FIX_R2 : true;
  FIX_R3 : true;
  FIX_R4 : true;
  FIX_R7 : true;
  FIX_R9 : true;
  FIX_CASE1 : true;
  FIX_CASE2 : true;
  FIX_CASE3 : true;
  FIX_CASE4 : true;
  FIX_FLUSH_POINTERS : true;
  FIX_IDLE_SNAP : true;

  PORTS : (SCENARIO = 2) ? 3 : 2;
  ROWS : 4;
  COLS : 4;
  MAXW : 3;
  SLOTS : 2;
  DEPTH : 2;
  QUEUE_DEPTH : 2;

type
  port_t : 0..PORTS-1;
  row_t : 0..ROWS-1;
  col_t : 0..COLS-1;
  ctu_t : 0..MAXW;
  count_t : 0..ROWS*MAXW;
  slot_t : 0..SLOTS-1;
  ptr_t : 0..2*DEPTH-1;
  index_t : 0..DEPTH-1;
  source_t : 0..ROWS;

  kind_t : enum { M_ROW, M_CTX, M_LINE, M_SNAP };

  message_t : record
    kind : kind_t;
    row : row_t;
    col : col_t;
    source : source_t;
  end;

  fifo_t : record
    words : array [index_t] of message_t;
    write : ptr_t;
    read : ptr_t;
  end;

  engine_phase_t : enum { E_IDLE, E_CTX, E_RUN };

  engine_t : record
    live : boolean;
    in_reset : boolean;
    hold : boolean;
    flushed : boolean;
    row : row_t;
    phase : engine_phase_t;
    lines : ctu_t;
    done : ctu_t;
    snap : boolean;
    progress : count_t;
  end;

  port_phase_t : enum { P_IDLE, P_ROW, P_CTX, P_LOAD, P_RUN };

  request_t : record
    row : row_t;
    ctu : ctu_t;
  end;

  core_t : record
    aborted : boolean;
    ack : boolean;
    progress : count_t;
    current : row_t;
    last : row_t;
    phase : port_phase_t;
    grant : count_t;
    base : count_t;
    queued : 0..QUEUE_DEPTH;
    asked : ctu_t;
    sent : ctu_t;
    up_row : row_t;
    up_ctu : ctu_t;
    up_snap : boolean;
    commit : count_t;
    read : request_t;
    write : request_t;
    capture : row_t;
    capturing : boolean;
  end;

  slot_record_t : record
    valid : boolean;
    tag : row_t;
    torn : boolean;
  end;

var
  engine : array [port_t] of engine_t;
  core : array [port_t] of core_t;
  up : array [port_t] of fifo_t;
  down : array [port_t] of fifo_t;
  row_port : array [row_t] of port_t;
  row_base : array [row_t] of count_t;
  slot : array [slot_t] of slot_record_t;
  writer : array [col_t] of row_t;
  dealt : 0..ROWS;
  next_port : port_t;
  flushing : boolean;
  resets : 0..1;
  flushes : 0..1;

-- row table

function first_col(r : row_t) : col_t;
begin
  if SCENARIO = 2 & r = 1 then return 3; end;
  if SCENARIO = 4 & r = 0 then return 3; end;
  return 0;
end;

function width(r : row_t) : ctu_t;
begin
  if SCENARIO = 3 then return 1; end;
  if SCENARIO = 2 & r = 1 then return 1; end;
  if SCENARIO = 4 & r = 0 then return 1; end;
  return 3;
end;

function no_upper(r : row_t) : boolean;
begin
  if r = 0 then return true; end;
  if SCENARIO = 2 then return r != 3; end;
  if SCENARIO = 3 then return false; end;
  if SCENARIO = 4 then return r = 1; end;
  return r = 2;
end;

function hevc() : boolean;
begin
  return SCENARIO = 1 | SCENARIO = 3;
end;

-- dispatcher decisions

function same_geometry(r : row_t) : boolean;
begin
  return r > 0 & first_col(r) = first_col(r - 1) & width(r) = width(r - 1);
end;

function barrier(r : row_t) : boolean;
begin
  if r = 0 then return true; end;
  return FIX_CASE1 & !same_geometry(r);
end;

function depends(r : row_t) : boolean;
begin
  if barrier(r) then return false; end;
  return FIX_R2 | !no_upper(r);
end;

function reads_lines(r : row_t) : boolean;
begin
  return depends(r) & !no_upper(r);
end;

function loads_snapshot(r : row_t) : boolean;
begin
  if !reads_lines(r) then return false; end;
  if hevc() & FIX_R9 then return width(r - 1) >= 2; end;
  return true;
end;

function captures(r : row_t) : boolean;
begin
  return !hevc() | width(r) >= 2;
end;

function capture_ctu(r : row_t) : ctu_t;
begin
  return hevc() ? 1 : 0;
end;

function min(a : count_t; b : count_t) : count_t;
begin
  return a < b ? a : b;
end;

-- fifo helpers

function fill(f : fifo_t) : ptr_t;
begin
  return (f.write + 2*DEPTH - f.read) % (2*DEPTH);
end;

procedure push(var f : fifo_t; m : message_t);
begin
  f.words[f.write % DEPTH] := m;
  f.write := (f.write + 1) % (2*DEPTH);
end;

procedure drop_head(var f : fifo_t);
begin
  undefine f.words[f.read % DEPTH];
  f.read := (f.read + 1) % (2*DEPTH);
end;

procedure put_row(var f : fifo_t; r : row_t);
var m : message_t;
begin
  undefine m;
  m.kind := M_ROW;
  m.row := r;
  push(f, m);
end;

procedure put_ctx(var f : fifo_t; r : row_t; s : source_t);
var m : message_t;
begin
  undefine m;
  m.kind := M_CTX;
  m.row := r;
  m.source := s;
  push(f, m);
end;

procedure put_line(var f : fifo_t; r : row_t; c : col_t);
var m : message_t;
begin
  undefine m;
  m.kind := M_LINE;
  m.row := r;
  m.col := c;
  push(f, m);
end;

procedure put_snap(var f : fifo_t; r : row_t);
var m : message_t;
begin
  undefine m;
  m.kind := M_SNAP;
  m.row := r;
  push(f, m);
end;

-- room in the downstream fifo after reserved responses
function down_room(p : port_t) : boolean;
var reserved : 0..2;
begin
  reserved := 0;
  if !isundefined(core[p].read.row) then reserved := reserved + 1; end;
  if core[p].phase = P_LOAD then reserved := reserved + 1; end;
  return fill(down[p]) + reserved < DEPTH;
end;

-- scoreboard

function grant_target(p : port_t) : ctu_t;
var r : row_t;
var u : row_t;
var done : count_t;
var progress : count_t;
begin
  r := core[p].current;
  if !depends(r) then return width(r); end;
  u := r - 1;
  progress := core[row_port[u]].progress;
  if progress <= row_base[u] then
    done := 0;
  else
    done := min(progress - row_base[u], width(u));
  end;
  if done = width(u) then return width(r); end;
  if done = 0 then return 0; end;
  return min(width(r), done - 1);
end;

function upper_committed(r : row_t; ctu : ctu_t) : boolean;
var u : row_t;
begin
  u := r - 1;
  return core[row_port[u]].commit >= row_base[u] + ctu + 1;
end;

-- line data of the earlier row that last covered a column
function expected_writer_defined(r : row_t; c : col_t) : boolean;
begin
  for s : row_t do
    if s < r & c >= first_col(s) & c < first_col(s) + width(s) then return true; end;
  end;
  return false;
end;

function expected_writer(r : row_t; c : col_t) : row_t;
var w : row_t;
begin
  w := 0;
  for s : row_t do
    if s < r & c >= first_col(s) & c < first_col(s) + width(s) then w := s; end;
  end;
  return w;
end;

-- idle also means no SNAP still owed by the engine
function port_idle(p : port_t; strict : boolean) : boolean;
begin
  return core[p].phase = P_IDLE & core[p].queued = 0
    & (isundefined(core[p].up_row) | (!strict & core[p].up_ctu = width(core[p].up_row)))
    & isundefined(core[p].read.row) & isundefined(core[p].write.row)
    & isundefined(core[p].capture) & fill(up[p]) = 0 & fill(down[p]) = 0;
end;

function quiet(r : row_t) : boolean;
begin
  for s : row_t do
    if s < r then
      if core[row_port[s]].progress < row_base[s] + width(s) then return false; end;
      if core[row_port[s]].commit < row_base[s] + width(s) then return false; end;
    end;
  end;
  for p : port_t do
    if !port_idle(p, FIX_IDLE_SNAP) then return false; end;
  end;
  return true;
end;

function picture_done() : boolean;
begin
  if dealt < ROWS | flushing then return false; end;
  for p : port_t do
    if !port_idle(p, true) | engine[p].phase != E_IDLE then return false; end;
  end;
  return true;
end;

-- ROWS when none
function next_row_of(p : port_t; start : 0..ROWS) : 0..ROWS;
begin
  for r : row_t do
    if r >= start & r < dealt & row_port[r] = p then return r; end;
  end;
  return ROWS;
end;

-- core side reset, also used by flush
procedure clear_core(p : port_t; pointers : boolean);
begin
  core[p].aborted := false;
  core[p].ack := false;
  core[p].progress := 0;
  undefine core[p].current;
  undefine core[p].last;
  core[p].phase := P_IDLE;
  core[p].grant := 0;
  core[p].base := 0;
  core[p].queued := 0;
  undefine core[p].asked;
  undefine core[p].sent;
  undefine core[p].up_row;
  undefine core[p].up_ctu;
  undefine core[p].up_snap;
  core[p].commit := 0;
  undefine core[p].read;
  undefine core[p].write;
  undefine core[p].capture;
  core[p].capturing := false;
  if pointers then
    up[p].read := 0;
    down[p].write := 0;
  end;
end;

-- engine reset seen by the core side, outside a flush
procedure abort_core(p : port_t);
begin
  core[p].aborted := true;
  undefine core[p].current;
  core[p].phase := P_IDLE;
  core[p].queued := 0;
  undefine core[p].asked;
  undefine core[p].sent;
  undefine core[p].up_row;
  undefine core[p].up_ctu;
  undefine core[p].up_snap;
  undefine core[p].read;
  undefine core[p].write;
  undefine core[p].capture;
  core[p].capturing := false;
  if FIX_CASE3 then
    up[p].read := 0;
    down[p].write := 0;
  end;
end;

procedure clear_engine(p : port_t);
begin
  undefine engine[p].row;
  engine[p].phase := E_IDLE;
  undefine engine[p].lines;
  undefine engine[p].done;
  engine[p].snap := false;
end;

procedure clear_store();
begin
  for s : slot_t do
    slot[s].valid := false;
    undefine slot[s].tag;
    slot[s].torn := false;
  end;
  for c : col_t do
    undefine writer[c];
  end;
  dealt := 0;
  next_port := 0;
  undefine row_port;
  undefine row_base;
end;

startstate
begin
  for p : port_t do
    clear_core(p, true);
    clear_engine(p);
    engine[p].live := true;
    engine[p].in_reset := false;
    engine[p].hold := false;
    engine[p].flushed := false;
    engine[p].progress := 0;
    undefine up[p].words;
    undefine down[p].words;
    up[p].write := 0;
    down[p].read := 0;
  end;
  clear_store();
  flushing := false;
  resets := 0;
  flushes := 0;
end;

-- dispatcher

rule "dispatcher deals a row"
  !flushing & dealt < ROWS & !core[next_port].aborted
  & core[next_port].queued < QUEUE_DEPTH
  & (!barrier(dealt) | quiet(dealt))
==>
  row_port[dealt] := next_port;
  row_base[dealt] := core[next_port].base;
  core[next_port].base := core[next_port].base + width(dealt);
  core[next_port].queued := core[next_port].queued + 1;
  if isundefined(core[next_port].up_row) then
    core[next_port].up_row := dealt;
    core[next_port].up_ctu := 0;
    core[next_port].up_snap := false;
  end;
  dealt := dealt + 1;
  next_port := (next_port + 1) % PORTS;
end;

rule "dispatcher skips an aborted port"
  !flushing & dealt < ROWS & core[next_port].aborted
==>
  next_port := (next_port + 1) % PORTS;
end;

ruleset p : port_t do

  -- scoreboard and stepping grant register

  rule "grant steps"
    !flushing & !core[p].aborted & !isundefined(core[p].current)
    & core[p].grant < row_base[core[p].current] + grant_target(p)
  ==>
    core[p].grant := core[p].grant + 1;
  end;

  -- core side of the port

  rule "port takes its next row"
    !flushing & !core[p].aborted & core[p].phase = P_IDLE & core[p].queued > 0
  ==>
    if isundefined(core[p].last) then
      core[p].current := next_row_of(p, 0);
    else
      core[p].current := next_row_of(p, core[p].last + 1);
    end;
    core[p].queued := core[p].queued - 1;
    core[p].phase := P_ROW;
    core[p].asked := 0;
    core[p].sent := 0;
  end;

  rule "port sends ROW"
    !flushing & !core[p].aborted & core[p].phase = P_ROW & down_room(p)
  ==>
    put_row(down[p], core[p].current);
    core[p].phase := P_CTX;
  end;

  rule "port sends init CTX or asks for a snapshot"
    !flushing & !core[p].aborted & core[p].phase = P_CTX & down_room(p)
  ==>
    if loads_snapshot(core[p].current) then
      core[p].phase := P_LOAD;
    else
      put_ctx(down[p], core[p].current, ROWS);
      core[p].phase := P_RUN;
    end;
  end;

  rule "port asks for a column"
    !flushing & !core[p].aborted & core[p].phase = P_RUN
    & reads_lines(core[p].current) & isundefined(core[p].read.row)
    & core[p].asked < width(core[p].current)
    & core[p].asked <= min(core[p].grant - row_base[core[p].current], width(core[p].current) - 1)
    & down_room(p)
  ==>
    core[p].read.row := core[p].current;
    core[p].read.ctu := core[p].asked;
    core[p].asked := core[p].asked + 1;
  end;

  rule "port finishes its row"
    !flushing & !core[p].aborted & core[p].phase = P_RUN
    & core[p].grant = row_base[core[p].current] + width(core[p].current)
    & (!reads_lines(core[p].current) | core[p].sent = width(core[p].current))
  ==>
    core[p].last := core[p].current;
    undefine core[p].current;
    undefine core[p].asked;
    undefine core[p].sent;
    core[p].phase := P_IDLE;
  end;

  rule "port takes an upstream message"
    !flushing & !core[p].aborted & fill(up[p]) > 0
    & (isundefined(up[p].words[up[p].read % DEPTH].kind)
       | up[p].words[up[p].read % DEPTH].kind != M_LINE | isundefined(core[p].write.row))
    & (isundefined(up[p].words[up[p].read % DEPTH].kind)
       | up[p].words[up[p].read % DEPTH].kind != M_SNAP | isundefined(core[p].capture))
  ==>
  var m : message_t;
  var r : row_t;
  var snap_due : boolean;
  begin
    m := up[p].words[up[p].read % DEPTH];
    drop_head(up[p]);
    if isundefined(m.kind) then error "stale fifo word taken as an upstream message"; end;
    if isundefined(core[p].up_row) then error "upstream message while no row is expected"; end;
    r := core[p].up_row;
    if m.row != r then error "upstream message of an unexpected row"; end;
    snap_due := captures(r) & !core[p].up_snap & core[p].up_ctu = capture_ctu(r) + 1;
    switch m.kind
    case M_LINE:
      if snap_due | core[p].up_ctu >= width(r) then error "unexpected upstream LINE"; end;
      if m.col != first_col(r) + core[p].up_ctu then error "upstream LINE out of order"; end;
      core[p].write.row := r;
      core[p].write.ctu := core[p].up_ctu;
      core[p].up_ctu := core[p].up_ctu + 1;
    case M_SNAP:
      if !snap_due then error "unexpected SNAP"; end;
      core[p].capture := r;
      core[p].up_snap := true;
    else
      error "unexpected upstream message";
    end;
    if core[p].up_ctu = width(r) & (core[p].up_snap | !captures(r)) then
      if next_row_of(p, r + 1) = ROWS then
        undefine core[p].up_row;
        undefine core[p].up_ctu;
        undefine core[p].up_snap;
      else
        core[p].up_row := next_row_of(p, r + 1);
        core[p].up_ctu := 0;
        core[p].up_snap := false;
      end;
    end;
  end;

  -- line store

  rule "line store writes a column"
    !flushing & !isundefined(core[p].write.row)
    & (!FIX_CASE2 | !depends(core[p].write.row) | upper_committed(core[p].write.row, core[p].write.ctu))
  ==>
  var r : row_t;
  var c : col_t;
  begin
    r := core[p].write.row;
    c := first_col(r) + core[p].write.ctu;
    if expected_writer_defined(r, c) then
      assert !isundefined(writer[c]) & writer[c] = expected_writer(r, c) "column written out of row order";
    else
      assert isundefined(writer[c]) "column written out of row order";
    end;
    writer[c] := r;
    core[p].commit := core[p].commit + 1;
    undefine core[p].write;
  end;

  rule "line store reads a column"
    !flushing & !isundefined(core[p].read.row)
    & (!FIX_R4 | upper_committed(core[p].read.row, core[p].read.ctu))
  ==>
  var r : row_t;
  var c : col_t;
  begin
    r := core[p].read.row;
    c := first_col(r) + core[p].read.ctu;
    assert !isundefined(writer[c]) & writer[c] = r - 1 "column read does not return the upper row's data";
    put_line(down[p], r, c);
    core[p].sent := core[p].sent + 1;
    undefine core[p].read;
  end;

  -- snapshot store

  rule "snapshot store starts a capture"
    !flushing & !isundefined(core[p].capture) & !core[p].capturing
  ==>
    slot[core[p].capture % SLOTS].torn := true;
    core[p].capturing := true;
  end;

  rule "snapshot store ends a capture"
    !flushing & core[p].capturing
  ==>
    assert !slot[core[p].capture % SLOTS].valid | slot[core[p].capture % SLOTS].tag < core[p].capture "slot captured out of row order";
    slot[core[p].capture % SLOTS].torn := false;
    slot[core[p].capture % SLOTS].valid := true;
    slot[core[p].capture % SLOTS].tag := core[p].capture;
    undefine core[p].capture;
    core[p].capturing := false;
  end;

  rule "snapshot store loads a slot"
    !flushing & !core[p].aborted & core[p].phase = P_LOAD
    & slot[(core[p].current - 1) % SLOTS].valid
    & (!FIX_R3 | slot[(core[p].current - 1) % SLOTS].tag = core[p].current - 1)
  ==>
  var s : slot_t;
  begin
    s := (core[p].current - 1) % SLOTS;
    assert !slot[s].torn "snapshot loaded during a capture";
    put_ctx(down[p], core[p].current, slot[s].tag);
    core[p].phase := P_RUN;
  end;

  -- engine

  rule "engine takes a downstream message"
    engine[p].live & !engine[p].hold & fill(down[p]) > 0
    & (engine[p].phase != E_RUN
       | (reads_lines(engine[p].row) & engine[p].lines < width(engine[p].row)))
  ==>
  var m : message_t;
  begin
    m := down[p].words[down[p].read % DEPTH];
    drop_head(down[p]);
    if isundefined(m.kind) then error "stale fifo word taken as a downstream message"; end;
    switch m.kind
    case M_ROW:
      if engine[p].phase != E_IDLE then error "unexpected ROW"; end;
      engine[p].row := m.row;
      engine[p].phase := E_CTX;
      engine[p].lines := 0;
      engine[p].done := 0;
    case M_CTX:
      if engine[p].phase != E_CTX | m.row != engine[p].row then error "unexpected CTX"; end;
      if loads_snapshot(m.row) then
        assert m.source = m.row - 1 "snapshot of the wrong row loaded";
      else
        assert m.source = ROWS "init contexts expected";
      end;
      engine[p].phase := E_RUN;
    case M_LINE:
      if engine[p].phase != E_RUN | m.row != engine[p].row then error "unexpected downstream LINE"; end;
      if m.col != first_col(m.row) + engine[p].lines then error "downstream LINE out of order"; end;
      engine[p].lines := engine[p].lines + 1;
    else
      error "unexpected downstream message";
    end;
  end;

  rule "engine finishes a ctu"
    engine[p].live & !engine[p].hold & engine[p].phase = E_RUN & !engine[p].snap
    & engine[p].done < width(engine[p].row)
    & engine[p].progress < core[p].grant
    & (!reads_lines(engine[p].row)
       | engine[p].lines > min(engine[p].done + 1, width(engine[p].row) - 1))
    & fill(up[p]) < DEPTH
  ==>
  var r : row_t;
  begin
    r := engine[p].row;
    put_line(up[p], r, first_col(r) + engine[p].done);
    if captures(r) & engine[p].done = capture_ctu(r) then engine[p].snap := true; end;
    engine[p].done := engine[p].done + 1;
    engine[p].progress := engine[p].progress + 1;
    if !core[p].aborted & !flushing then core[p].progress := engine[p].progress; end;
    if engine[p].done = width(r) & !engine[p].snap then clear_engine(p); end;
  end;

  rule "engine sends SNAP"
    engine[p].live & !engine[p].hold & engine[p].snap & fill(up[p]) < DEPTH
  ==>
    put_snap(up[p], engine[p].row);
    engine[p].snap := false;
    if engine[p].done = width(engine[p].row) then clear_engine(p); end;
  end;

  -- engine reset and flush

  rule "engine reset applied"
    RESETS & !engine[p].in_reset
    & ((resets = 0 & flushes = 0 & !flushing) | (flushing & FIX_CASE4 & !engine[p].flushed))
  ==>
    if flushing then
      engine[p].flushed := true;
    else
      resets := 1;
    end;
    clear_engine(p);
    engine[p].live := false;
    engine[p].in_reset := true;
    if !FIX_CASE3 then
      up[p].write := 0;
      down[p].read := 0;
    end;
  end;

  rule "core side sees the engine reset"
    !engine[p].live & !core[p].ack
  ==>
    if !flushing then
      abort_core(p);
    elsif FIX_FLUSH_POINTERS & FIX_CASE3 then
      up[p].read := 0;
      down[p].write := 0;
    end;
    core[p].ack := true;
  end;

  rule "engine leaves reset"
    engine[p].in_reset & core[p].ack
  ==>
    if FIX_CASE3 then
      up[p].write := 0;
      down[p].read := 0;
      undefine up[p].words;
      undefine down[p].words;
    end;
    engine[p].progress := 0;
    engine[p].hold := false;
    engine[p].live := true;
    engine[p].in_reset := false;
    core[p].ack := false;
  end;

  rule "engine sees the core reset"
    FIX_R7 & flushing & !engine[p].hold & !engine[p].flushed
  ==>
    engine[p].hold := true;
  end;

end;

rule "software sets flush"
  RESETS & flushes = 0 & !flushing
==>
  flushing := true;
  flushes := 1;
  for p : port_t do
    clear_core(p, !FIX_FLUSH_POINTERS);
  end;
  clear_store();
end;

rule "software clears flush"
  flushing
  & (!FIX_CASE4 | forall p : port_t do engine[p].flushed & engine[p].live & !core[p].ack end)
==>
  flushing := false;
  for p : port_t do
    engine[p].flushed := false;
  end;
end;

rule "picture finished"
  picture_done()
==>
begin
end;

liveness "every row completes" picture_done();
