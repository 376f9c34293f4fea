const
  RESETS : true;
  -- counts start near the top of their range so that rows cross the wrap
  START : 13;
  STRICT_STEP : false;

  -- fixes, each can be turned off to show its counterexample
  FIX_R1 : true;
  FIX_R8 : true;
  FIX_CASE5 : true;

  BITS : 4;
  MODULUS : 16;
  HALF : 8;
  PORTS : 2;
  ROWS : 4;
  WIDTH : 3;
  MASKS : (FIX_R1 & FIX_CASE5 & FIX_R8) ? 1 : MODULUS - 1;

type
  port_t : 0..PORTS-1;
  row_t : 0..ROWS-1;
  ctu_t : 0..WIDTH;
  value_t : 0..MODULUS-1;
  mask_t : 0..MASKS;
  total_t : 0..ROWS*WIDTH+MODULUS;

  engine_side_t : record
    live : boolean;
    in_reset : boolean;
    rebase : boolean;
    pulse : boolean;
    progress : value_t;
    progress_before : value_t;
    ack_sync1 : boolean;
    ack_sync2 : boolean;
    grant_sync1 : value_t;
    grant_sync2 : value_t;
    credit_base : value_t;
    credits : total_t;
    started : total_t;
    ticked : boolean;
  end;

  core_side_t : record
    live_sync1 : boolean;
    live_sync2 : boolean;
    aborted : boolean;
    ack : boolean;
    progress_sync1 : value_t;
    progress_out : value_t;
    target : value_t;
    grant : value_t;
    grant_before : value_t;
    row : 0..ROWS;
  end;

var
  engine : array [port_t] of engine_side_t;
  core : array [port_t] of core_side_t;
  progress_fresh : array [port_t] of boolean;
  grant_fresh : array [port_t] of boolean;
  live_fresh : array [port_t] of boolean;
  ack_fresh : array [port_t] of boolean;
  finished : array [row_t] of ctu_t;
  resets : 0..1;

-- bit helpers

function bit(v : value_t; i : 0..BITS-1) : 0..1;
begin
  return (v >> i) % 2;
end;

function gray(v : value_t) : value_t;
var g : value_t;
begin
  g := 0;
  for i : 0..BITS-1 do
    if i = BITS-1 then
      g := g + (bit(v, i) << i);
    else
      g := g + (((bit(v, i) + bit(v, i+1)) % 2) << i);
    end;
  end;
  return g;
end;

function binary(g : value_t) : value_t;
var v : value_t;
var b : 0..1;
begin
  v := 0;
  b := 0;
  for j : 0..BITS-1 do
    b := (b + bit(g, BITS-1-j)) % 2;
    v := v + (b << (BITS-1-j));
  end;
  return v;
end;

-- a flop sampling a bus that has just changed takes either value of each changing bit
function sample(before : value_t; after : value_t; m : mask_t; fresh : boolean) : value_t;
var v : value_t;
var mask : value_t;
begin
  if !fresh then return after; end;
  mask := (MASKS = 1) ? m * (MODULUS - 1) : m;
  v := 0;
  for i : 0..BITS-1 do
    if bit(mask, i) = 1 then
      v := v + (bit(after, i) << i);
    else
      v := v + (bit(before, i) << i);
    end;
  end;
  return v;
end;

function wrap(v : 0..4*MODULUS) : value_t;
begin
  return v % MODULUS;
end;

function diff(a : value_t; b : value_t) : value_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

-- rows alternate between the ports, so row r is port r mod 2's (r div 2)-th row
function port_of(r : row_t) : port_t;
begin
  return r % PORTS;
end;

function base_of(r : row_t) : value_t;
begin
  return wrap(START + (r / PORTS) * WIDTH);
end;

function min(a : value_t; b : value_t) : value_t;
begin
  return a < b ? a : b;
end;

-- scoreboard target of port p for its current row
function target_of(p : port_t) : value_t;
var r : row_t;
var u : row_t;
var done : value_t;
begin
  if core[p].row = ROWS then return core[p].grant; end;
  r := core[p].row;
  if r = 0 then return wrap(base_of(r) + WIDTH); end;
  u := r - 1;
  done := diff(binary(core[port_of(u)].progress_out), base_of(u));
  if done >= HALF then done := 0; end;
  done := min(done, WIDTH);
  if done = WIDTH then return wrap(base_of(r) + WIDTH); end;
  if done = 0 then return base_of(r); end;
  return wrap(base_of(r) + min(WIDTH, done - 1));
end;

-- the x+1 rule on ground truth, for the k-th credit of port p
function credit_allowed(p : port_t; k : total_t) : boolean;
var r : 0..ROWS*PORTS+MODULUS;
var x : ctu_t;
begin
  r := p + (k / WIDTH) * PORTS;
  x := k % WIDTH;
  if r >= ROWS then return false; end;
  if r = 0 then return true; end;
  return finished[r - 1] >= min(x + 1, WIDTH - 1) + 1;
end;

startstate
begin
  for p : port_t do
    engine[p].live := true;
    engine[p].in_reset := false;
    engine[p].rebase := false;
    engine[p].pulse := false;
    engine[p].progress := START;
    engine[p].progress_before := START;
    engine[p].ack_sync1 := false;
    engine[p].ack_sync2 := false;
    engine[p].grant_sync1 := gray(START);
    engine[p].grant_sync2 := gray(START);
    engine[p].credit_base := START;
    engine[p].credits := 0;
    engine[p].started := 0;
    engine[p].ticked := false;
    core[p].live_sync1 := true;
    core[p].live_sync2 := true;
    core[p].aborted := false;
    core[p].ack := false;
    core[p].progress_sync1 := gray(START);
    core[p].progress_out := gray(START);
    core[p].target := START;
    core[p].grant := START;
    core[p].grant_before := START;
    core[p].row := p;
    progress_fresh[p] := false;
    grant_fresh[p] := false;
    live_fresh[p] := false;
    ack_fresh[p] := false;
  end;
  for r : row_t do
    finished[r] := 0;
  end;
  resets := 0;
end;

-- clk_core edge: every core register takes its next value from the old ones
ruleset m0 : mask_t; m1 : mask_t; l0 : boolean; l1 : boolean do
  rule "clk_core"
    (progress_fresh[0] | m0 = MASKS) & (progress_fresh[1] | m1 = MASKS)
    & (live_fresh[0] | l0) & (live_fresh[1] | l1)
  ==>
  var next : array [port_t] of core_side_t;
  var step : value_t;
  var r : row_t;
  begin
    next := core;
    for p : port_t do

      -- live and progress synchronizers
      if live_fresh[p] & !((p = 0) ? l0 : l1) then
        next[p].live_sync1 := core[p].live_sync1;
      else
        next[p].live_sync1 := engine[p].live;
      end;
      next[p].live_sync2 := core[p].live_sync1;
      next[p].progress_sync1 := sample(gray(engine[p].progress_before), gray(engine[p].progress),
                                       (p = 0) ? m0 : m1, progress_fresh[p]);
      if core[p].live_sync2 & !core[p].aborted then
        next[p].progress_out := core[p].progress_sync1;
      end;

      -- engine reset seen
      if !core[p].live_sync2 then
        next[p].aborted := true;
      end;
      next[p].ack := !core[p].live_sync2;
      if next[p].ack != core[p].ack then
        ack_fresh[p] := true;
      end;

      -- scoreboard grant register
      next[p].target := target_of(p);

      -- stepping grant register
      if !core[p].aborted then
        step := diff(core[p].target, core[p].grant);
        if !FIX_R1 then
          next[p].grant := core[p].target;
        elsif step >= 1 & step < HALF then
          next[p].grant := wrap(core[p].grant + 1);
        elsif !FIX_CASE5 & step >= HALF then
          next[p].grant := wrap(core[p].grant + MODULUS - 1);
        end;
      end;
      if next[p].grant != core[p].grant then
        next[p].grant_before := core[p].grant;
        grant_fresh[p] := true;
      end;

      -- next row once the grant covers this one
      if core[p].row < ROWS then
        r := core[p].row;
        if core[p].grant = wrap(base_of(r) + WIDTH) then
          next[p].row := (r + PORTS < ROWS) ? r + PORTS : ROWS;
        end;
      end;

      progress_fresh[p] := false;
      live_fresh[p] := false;
      engine[p].ticked := false;
    end;
    core := next;
  end;
end;

-- clk_eng edge of one engine, no faster than clk_core
ruleset p : port_t; m : mask_t; a : boolean; finish : boolean do
  rule "clk_eng"
    !engine[p].ticked & (grant_fresh[p] | m = MASKS) & (ack_fresh[p] | a)
  ==>
  var e : engine_side_t;
  var d : value_t;
  var step : value_t;
  var k : total_t;
  var r : row_t;
  begin
    e := engine[p];
    e.ticked := true;

    -- acknowledge synchronizer, where a bit that has just changed can take one more cycle
    if !ack_fresh[p] | a then
      e.ack_sync1 := core[p].ack;
    end;
    e.ack_sync2 := engine[p].ack_sync1;
    ack_fresh[p] := false;

    -- grant synchronizer and credit register
    e.grant_sync1 := sample(gray(core[p].grant_before), gray(core[p].grant), m, grant_fresh[p]);
    e.grant_sync2 := engine[p].grant_sync1;
    grant_fresh[p] := false;
    d := binary(engine[p].grant_sync2);
    if engine[p].rebase then
      e.credit_base := d;
      e.rebase := false;
    elsif engine[p].live then
      step := diff(d, engine[p].credit_base);
      assert step < HALF "synchronized grant count runs backwards";
      assert step <= diff(core[p].grant, engine[p].credit_base) "synchronized grant count ahead of the grant register";
      assert !STRICT_STEP | step <= 1 "synchronized grant count steps by more than one";
      if step > 0 then
        assert resets = 0 | !core[p].aborted "credit after an engine reset";
        for i : 1..HALF-1 do
          if i <= step then
            k := engine[p].credits + i - 1;
            assert credit_allowed(p, k) "credit ahead of the x+1 rule";
          end;
        end;
        e.credits := engine[p].credits + step;
      end;
      e.credit_base := d;
    end;

    -- progress input register and gray counter
    if engine[p].pulse then
      e.progress_before := engine[p].progress;
      e.progress := wrap(engine[p].progress + 1);
      progress_fresh[p] := true;
    end;
    e.pulse := false;

    -- engine finishes a ctu
    if finish & engine[p].live & engine[p].started < engine[p].credits
       & p + (engine[p].started / WIDTH) * PORTS < ROWS then
      k := engine[p].started;
      r := p + (k / WIDTH) * PORTS;
      finished[r] := finished[r] + 1;
      e.started := engine[p].started + 1;
      e.pulse := true;
    end;

    -- leaving reset after the acknowledge
    if engine[p].in_reset & engine[p].ack_sync2 then
      if FIX_CASE5 then
        e.progress_before := engine[p].progress;
        e.progress := 0;
        progress_fresh[p] := true;
      end;
      e.in_reset := false;
      e.live := true;
      live_fresh[p] := true;
      e.rebase := FIX_R8;
    end;

    engine[p] := e;
  end;

end;

ruleset p : port_t do
  rule "engine reset"
    RESETS & resets = 0 & !engine[p].ticked
  ==>
    resets := 1;
    engine[p].ticked := true;
    engine[p].live := false;
    live_fresh[p] := true;
    engine[p].in_reset := true;
    engine[p].pulse := false;
    engine[p].started := engine[p].credits;
    if !FIX_CASE5 then
      engine[p].progress_before := engine[p].progress;
      engine[p].progress := 0;
      progress_fresh[p] := true;
    end;
    if !FIX_R8 then
      engine[p].credit_base := 0;
    end;
  end;
end;

liveness "every row completes"
  resets = 1 | forall r : row_t do finished[r] = WIDTH end;
