-- SIZES
const
  WARPS: 2;
  REGION: 4;      -- rows per warp
  BANKS: 1;
  MAX_FRAME: 2;   -- registers
  NEST_LIMIT: 3;  -- frames of the calling warp, resident and spilled
  SPILL_LIMIT: 1; -- frames the spill engine holds for the calling warp
  FORCE_AFTER: 1; -- cycles an eligible beat waits before it is forced
  SKID: 2;

  -- 0: a held request keeps every later one out of T
  -- 1: old rule, a later write-back enters T beside held reads
  HOLD_RULE: 0;
  -- 0: T takes the entries of one transfer cycle at a time
  -- 1: T takes the heads of the dispatch and write-back buffers together
  SKID_RULE: 0;

  CALL_WARP: 0;   -- the only warp that calls, the other keeps one frame
  OTHER_SIZE: 2;
  MAX_BEATS: 2 * MAX_FRAME;
  OFF: MAX_FRAME; -- read port not enabled

type
  warp_t: 0..WARPS-1;
  row_t: 0..REGION-1;
  bank_t: 0..BANKS-1;
  register_t: 0..MAX_FRAME-1;
  size_t: 0..MAX_FRAME;
  port_t: 0..1;
  half_t: 0..1;
  bit_t: 0..1;
  value_t: 0..2; -- 1 and 2 mark half 0 or half 1 of the one marked value
  beat_t: 0..MAX_BEATS-1;
  beat_count_t: 0..MAX_BEATS;
  frame_index_t: 0..NEST_LIMIT-1;
  frame_count_t: 0..NEST_LIMIT;
  spill_index_t: 0..SPILL_LIMIT-1;
  spill_count_t: 0..SPILL_LIMIT;
  skid_index_t: 0..SKID-1;
  skid_count_t: 0..SKID;
  force_t: 0..FORCE_AFTER;

  -- 0 none, 1 to 8 the calling warp's read pairs, 9 the other warp's r0 and r1
  dispatch_code_t: 0..9;
  -- 0 none, 1 to 6 the calling warp's register and data
  writeback_code_t: 0..6;
  call_code_t: 1..4;

  -- NORTH INPUTS
  group_t: record
    dispatch: boolean;
    dispatch_warp: warp_t;
    read_enable: array[port_t] of boolean;
    read_register: array[port_t] of register_t;
    expect: array[port_t] of value_t;
    writeback: boolean;
    writeback_warp: warp_t;
    writeback_register: register_t;
    writeback_data: value_t;
  end;

  -- T STAGE, the translated requests of one group
  translated_t: record
    writeback: boolean;
    writeback_warp: warp_t;
    writeback_row: row_t;
    writeback_data: value_t;
    read: array[port_t] of boolean;
    read_warp: warp_t;
    read_row: array[port_t] of row_t;
    expect: array[port_t] of value_t;
  end;

  -- CALLS AND RETURNS
  call_phase_t: enum { CALL_IDLE, CALL_WAIT, DRAIN_ASK, DRAIN_OPEN, FILL_ASK, FILL_OPEN, CALL_DONE };

  call_t: record
    phase: call_phase_t;
    is_return: boolean;
    size: size_t;       -- callee size, or the caller size that a return names
    refused: boolean;   -- call_error with call_ready
    frame_start: row_t; -- oldest frame while draining, current frame while refilling
    frame_size: size_t;
    beats: array[beat_t] of boolean;
  end;

  -- Frames as the dispatcher sees them, oldest first, kept apart from the window state
  ghost_t: record
    count: frame_count_t;
    spilled: frame_count_t;
    size: array[frame_index_t] of size_t;
    value: array[frame_index_t] of array[register_t] of value_t;
    base: row_t;
  end;

  -- SPILL ENGINE, as the partition sees it
  spill_frame_t: record
    size: size_t;
    data: array[beat_t] of bit_t;
  end;

  top_t: record
    depth: spill_count_t;
    frame: array[spill_index_t] of spill_frame_t;
    fill_open: boolean;
    fill_size: size_t;
    fill_next: beat_count_t;
    fill_data: array[beat_t] of bit_t;
  end;

  beat_register_t: record
    valid: boolean;
    index: beat_t;
    data: bit_t;
  end;

var
  base: array[warp_t] of row_t;
  start: array[warp_t] of array[row_t] of boolean;
  bank_rows: array[warp_t] of array[row_t] of array[half_t] of bit_t;

  skid: array[skid_index_t] of group_t;
  skid_count: skid_count_t;
  held: translated_t;
  force_count: force_t;

  call: call_t;
  refill_buffer: beat_register_t;
  fill_ready: boolean; -- spill_fill_ready, a flop
  top: top_t;

  ghost: array[warp_t] of ghost_t;
  mark_live: boolean; -- kept equal to marked_in_use(), to keep guards cheap

-- WINDOW ARITHMETIC
function wrap(x: 0..3*REGION): row_t;
begin
  return x % REGION;
end;

function row_of(top_row: row_t; r: register_t): row_t;
begin
  return wrap(top_row + 2 * REGION - 1 - r);
end;

function bank_of(row: row_t): bank_t;
begin
  return row % BANKS;
end;

function half_bit(v: value_t; h: half_t): bit_t;
begin
  if v = h + 1 then return 1; else return 0; end;
end;

function row_value(w: warp_t; row: row_t): value_t;
begin
  if bank_rows[w][row][0] = 1 then return 1; end;
  if bank_rows[w][row][1] = 1 then return 2; end;
  return 0;
end;

function map_empty(w: warp_t): boolean;
begin
  return forall x: row_t do !start[w][x] end;
end;

-- Current frame: first set bit going down from base - 1
function current_start(w: warp_t): row_t;
var x: row_t;
begin
  x := base[w];
  for k: row_t do
    x := wrap(x + REGION - 1);
    if start[w][x] then return x; end;
  end;
  error "current frame without a start bit";
end;

-- Oldest frame: first set bit going up from base
function oldest_start(w: warp_t): row_t;
var x: row_t;
begin
  x := base[w];
  for k: row_t do
    if start[w][x] then return x; end;
    x := wrap(x + 1);
  end;
  error "oldest frame without a start bit";
end;

function free_rows(w: warp_t): 0..REGION;
begin
  if map_empty(w) then return REGION; end;
  return wrap(oldest_start(w) + REGION - base[w]);
end;

-- The oldest frame ends at the next set bit, or at base when it is the only frame
function oldest_size(w: warp_t): 0..REGION;
var x: row_t;
    n: 0..REGION;
begin
  x := oldest_start(w);
  n := 0;
  for k: row_t do
    x := wrap(x + 1);
    n := n + 1;
    if start[w][x] | x = base[w] then return n; end;
  end;
  return n;
end;

function frames_resident(w: warp_t): 0..REGION;
var n: 0..REGION;
begin
  n := 0;
  for x: row_t do
    if start[w][x] then n := n + 1; end;
  end;
  return n;
end;

procedure clear_rows(w: warp_t; first: row_t; count: 0..REGION);
begin
  for k: row_t do
    if k < count then undefine bank_rows[w][wrap(first + k)]; end;
  end;
end;

-- DISPATCHER VIEW
function current_size(w: warp_t): size_t;
begin
  if ghost[w].count = 0 then return 0; end;
  return ghost[w].size[ghost[w].count - 1];
end;

function warp_quiet(w: warp_t): boolean;
begin
  return !(held.writeback & held.writeback_warp = w)
       & !((held.read[0] | held.read[1]) & held.read_warp = w)
       & forall k: skid_index_t do
           k >= skid_count
           | !((skid[k].dispatch & skid[k].dispatch_warp = w) | (skid[k].writeback & skid[k].writeback_warp = w))
         end;
end;

function held_any(): boolean;
begin
  return held.writeback | held.read[0] | held.read[1];
end;

-- One marked value at a time, so a mix of any two values shows on some path
function marked_in_use(): boolean;
begin
  return exists w: warp_t do exists x: row_t do exists h: half_t do
           !isundefined(bank_rows[w][x][h]) & bank_rows[w][x][h] = 1
         end end end
       | exists w: warp_t do exists f: frame_index_t do exists r: register_t do
           f < ghost[w].count & !isundefined(ghost[w].value[f][r]) & ghost[w].value[f][r] != 0
         end end end
       | exists k: skid_index_t do
           k < skid_count & skid[k].writeback & skid[k].writeback_data != 0
         end
       | (held.writeback & held.writeback_data != 0)
       | exists s: spill_index_t do exists b: beat_t do
           s < top.depth & !isundefined(top.frame[s].data[b]) & top.frame[s].data[b] = 1
         end end
       | (top.fill_open & exists b: beat_t do
           !isundefined(top.fill_data[b]) & top.fill_data[b] = 1 end)
       | (refill_buffer.valid & !isundefined(refill_buffer.data) & refill_buffer.data = 1);
end;

-- SPILL BEATS
function beat_row(i: beat_t): row_t;
begin
  if call.phase = DRAIN_OPEN then
    return row_of(wrap(call.frame_start + call.frame_size), i / 2);
  else
    return row_of(call.frame_start, i / 2);
  end;
end;

function beat_eligible(i: beat_t): boolean;
begin
  if call.phase = DRAIN_OPEN then
    return !call.beats[i];
  elsif call.phase = FILL_OPEN then
    return refill_buffer.valid & refill_buffer.index = i;
  else
    return false;
  end;
end;

function any_beat_eligible(): boolean;
begin
  return exists i: beat_t do beat_eligible(i) end;
end;

procedure copy_bit(var target: bit_t; source: bit_t);
begin
  if isundefined(source) then undefine target; else target := source; end;
end;

procedure grant_beat(i: beat_t);
var row: row_t;
    h: half_t;
    f: frame_index_t;
begin
  row := beat_row(i);
  h := i % 2;
  call.beats[i] := true;

  if call.phase = DRAIN_OPEN then
    -- the drained frame is the oldest resident one
    f := ghost[CALL_WARP].spilled;
    assert !isundefined(bank_rows[CALL_WARP][row][h])
         & bank_rows[CALL_WARP][row][h] = half_bit(ghost[CALL_WARP].value[f][i / 2], h)
      "drain beat carries a row other than the frame's register";
    top.frame[top.depth - 1].data[i] := bank_rows[CALL_WARP][row][h];
  else
    copy_bit(bank_rows[CALL_WARP][row][h], refill_buffer.data);
    refill_buffer.valid := false;
    undefine refill_buffer.index;
    undefine refill_buffer.data;
  end;
end;

procedure clear_group(k: skid_index_t);
begin
  undefine skid[k];
  skid[k].dispatch := false;
  skid[k].writeback := false;
end;

procedure pop_skid();
begin
  for k: skid_index_t do
    if k + 1 < skid_count then skid[k] := skid[k + 1]; end;
  end;
  skid_count := skid_count - 1;
  clear_group(skid_count);
end;

-- T translates with the window state of this cycle
procedure load_writeback(g: group_t);
begin
  held.writeback := true;
  held.writeback_warp := g.writeback_warp;
  held.writeback_row := row_of(base[g.writeback_warp], g.writeback_register);
  held.writeback_data := g.writeback_data;
end;

procedure clear_held();
begin
  undefine held;
  held.writeback := false;
  held.read[0] := false;
  held.read[1] := false;
end;

procedure clear_call();
begin
  undefine call;
  call.phase := CALL_IDLE;
end;

-- Window state and rows against the dispatcher's frames, when a call completes
procedure check_window(w: warp_t);
var top_row: row_t;
    f: frame_index_t;
begin
  assert base[w] = ghost[w].base "base differs from the frames made";
  assert frames_resident(w) = ghost[w].count - ghost[w].spilled "start map holds the wrong number of frames";
  top_row := base[w];
  for k: frame_index_t do
    if k < ghost[w].count - ghost[w].spilled then
      f := ghost[w].count - 1 - k;
      for r: register_t do
        if r < ghost[w].size[f] then
          assert !isundefined(bank_rows[w][row_of(top_row, r)][0])
               & !isundefined(bank_rows[w][row_of(top_row, r)][1])
               & row_value(w, row_of(top_row, r)) = ghost[w].value[f][r]
            "resident frame holds a value other than its last write-back";
        end;
      end;
      top_row := wrap(top_row + REGION - ghost[w].size[f]);
      assert start[w][top_row] "start bit missing at a resident frame";
    end;
  end;
end;

-- INPUT CODES
-- A read pair is read0 * 3 + read1, with OFF for a port not enabled
function read_pair(d: dispatch_code_t): 0..8;
begin
  if d <= 8 then return d - 1; end;
  return 0 * 3 + 1; -- the other warp reads r0 and r1
end;

function dispatch_warp_of(d: dispatch_code_t): warp_t;
begin
  if d >= 1 & d <= 8 then return CALL_WARP; end;
  return 1 - CALL_WARP;
end;

function read_of(d: dispatch_code_t; p: port_t): size_t;
begin
  if d = 0 then return OFF; end;
  if p = 0 then return read_pair(d) / 3; end;
  return read_pair(d) % 3;
end;

function writeback_warp_of(b: writeback_code_t): warp_t;
begin
  return CALL_WARP;
end;

function writeback_register_of(b: writeback_code_t): register_t;
begin
  if b = 0 then return 0; end;
  return (b - 1) / 3;
end;

function writeback_data_of(b: writeback_code_t): value_t;
begin
  if b = 0 then return 0; end;
  return (b - 1) % 3;
end;

-- DISPATCHER RULES
-- A warp's traffic stops from presenting its call until call_ready, and only
-- registers of the current frame are used
function traffic_allowed(w: warp_t): boolean;
begin
  return w != CALL_WARP | call.phase = CALL_IDLE | call.phase = CALL_DONE;
end;

function dispatch_allowed(d: dispatch_code_t): boolean;
var w: warp_t;
begin
  if d = 0 then return true; end;
  w := dispatch_warp_of(d);
  return traffic_allowed(w) & skid_count <= 1
       & forall p: port_t do read_of(d, p) = OFF | read_of(d, p) < current_size(w) end;
end;

function writeback_allowed(b: writeback_code_t): boolean;
var w: warp_t;
begin
  if b = 0 then return true; end;
  w := writeback_warp_of(b);
  return traffic_allowed(w) & skid_count <= 1 & writeback_register_of(b) < current_size(w)
       & (writeback_data_of(b) = 0 | !mark_live);
end;

-- ONE CORE CYCLE
procedure cycle(d: dispatch_code_t; b: writeback_code_t);
var forced: boolean;
    eligible: boolean;
    quiet: boolean;
    north_ready: boolean;
    bank_busy: array[bank_t] of boolean;
    writeback_bank: bank_t;
    port_grants: array[port_t] of 0..2;
    beat_granted: boolean;
    read_row: row_t;
    granted_row: row_t;
    shared: boolean;
    g: group_t;
    w: warp_t;
    x: row_t;
    n: 0..REGION;
begin
  -- start of cycle
  if call.phase = CALL_DONE then check_window(CALL_WARP); end;
  eligible := any_beat_eligible();
  forced := eligible & force_count = FORCE_AFTER;
  quiet := warp_quiet(CALL_WARP);
  north_ready := skid_count <= 1;
  for k: bank_t do bank_busy[k] := false; end;
  for p: port_t do port_grants[p] := 0; end;
  beat_granted := false;
  undefine writeback_bank;

  for k: skid_index_t do
    if k < skid_count & skid[k].writeback & held.read[1] & skid[k].writeback_warp = held.read_warp
       & row_of(base[held.read_warp], skid[k].writeback_register) = held.read_row[1] then
      cover "held read 1 with a later write-back of its register in I" true;
    end;
  end;

  -- T takes the oldest group when nothing is held, but not in a forced cycle
  if !held_any() & !forced & skid_count > 0 then
    g := skid[0];
    if g.writeback then load_writeback(g); end;
    if g.dispatch then
      held.read_warp := g.dispatch_warp;
      for p: port_t do
        if g.read_enable[p] then
          held.read[p] := true;
          held.read_row[p] := row_of(base[g.dispatch_warp], g.read_register[p]);
          held.expect[p] := g.expect[p];
        end;
      end;
    end;
    pop_skid();
    if SKID_RULE = 1 & !g.writeback & skid_count > 0 & skid[0].writeback & !skid[0].dispatch then
      load_writeback(skid[0]);
      pop_skid();
    end;
  elsif HOLD_RULE = 1 & !forced & held_any() & !held.writeback
        & skid_count > 0 & skid[0].writeback & !skid[0].dispatch then
    load_writeback(skid[0]);
    pop_skid();
  elsif forced & (skid_count > 0 | held_any()) then
    cover "forced beat ahead of operand traffic" true;
  end;

  -- forced beat first
  if forced then
    for i: beat_t do
      if !beat_granted & beat_eligible(i) then
        bank_busy[bank_of(beat_row(i))] := true;
        grant_beat(i);
        beat_granted := true;
      end;
    end;
    assert beat_granted "forced cycle without a beat grant";
    if call.phase = DRAIN_OPEN then cover "forced drain beat" true; end;
    if call.phase = FILL_OPEN then cover "forced refill beat" true; end;
  end;

  -- write-back, read 0, read 1
  -- Stages B and O add the same delay to every grant, so a grant stands for its bank access.
  if held.writeback then
    if !bank_busy[bank_of(held.writeback_row)] then
      writeback_bank := bank_of(held.writeback_row);
      bank_busy[writeback_bank] := true;
      w := held.writeback_warp;
      bank_rows[w][held.writeback_row][0] := half_bit(held.writeback_data, 0);
      bank_rows[w][held.writeback_row][1] := half_bit(held.writeback_data, 1);
      held.writeback := false;
      undefine held.writeback_warp;
      undefine held.writeback_row;
      undefine held.writeback_data;
    end;
  end;

  for p: port_t do
    if held.read[p] then
      read_row := held.read_row[p];
      shared := p = 1 & port_grants[0] > 0 & granted_row = read_row;
      if shared then
        cover "two reads of one register share one bank read" true;
      elsif bank_busy[bank_of(read_row)] then
        if !isundefined(writeback_bank) & writeback_bank = bank_of(read_row) then
          cover "read held behind a write-back on its bank" true;
        end;
      end;

      if shared | !bank_busy[bank_of(read_row)] then
        bank_busy[bank_of(read_row)] := true;
        w := held.read_warp;
        assert !isundefined(bank_rows[w][read_row][0]) & !isundefined(bank_rows[w][read_row][1])
          "read of a row that holds no value";
        assert row_value(w, read_row) = held.expect[p]
          "read returns a value other than the last write-back before it";
        port_grants[p] := port_grants[p] + 1;
        granted_row := read_row;
        held.read[p] := false;
        undefine held.read_row[p];
        undefine held.expect[p];
      end;
    end;
  end;
  if !held.read[0] & !held.read[1] then
    undefine held.read_warp;
    undefine held.read_row;
    undefine held.expect;
  end;
  assert port_grants[0] <= 1 & port_grants[1] <= 1 "two operands on one port in a cycle";

  -- spill beat on a bank that operands leave free, lowest index first
  if !beat_granted & eligible then
    for i: beat_t do
      if !beat_granted & beat_eligible(i) & !bank_busy[bank_of(beat_row(i))] then
        bank_busy[bank_of(beat_row(i))] := true;
        grant_beat(i);
        beat_granted := true;
        cover "spill beat on a bank that operands leave free" true;
      end;
    end;
  end;

  assert beat_granted | !eligible | force_count < FORCE_AFTER
    "eligible spill beat waits past the forcing bound";
  if beat_granted | !eligible then
    force_count := 0;
  elsif force_count < FORCE_AFTER then
    force_count := force_count + 1;
  end;

  -- north transfers, the write-back first within the cycle
  if north_ready & (d != 0 | b != 0) then
    g := skid[skid_count];
    g.dispatch := d != 0;
    g.writeback := b != 0;
    if b != 0 then
      w := writeback_warp_of(b);
      g.writeback_warp := w;
      g.writeback_register := writeback_register_of(b);
      g.writeback_data := writeback_data_of(b);
      ghost[w].value[ghost[w].count - 1][writeback_register_of(b)] := writeback_data_of(b);
    end;
    if d != 0 then
      w := dispatch_warp_of(d);
      g.dispatch_warp := w;
      for p: port_t do
        g.read_enable[p] := read_of(d, p) != OFF;
        if read_of(d, p) != OFF then
          g.read_register[p] := read_of(d, p);
          g.expect[p] := ghost[w].value[ghost[w].count - 1][read_of(d, p)];
        end;
      end;
    end;
    skid[skid_count] := g;
    skid_count := skid_count + 1;
  end;

  -- call or return of the calling warp
  w := CALL_WARP;
  switch call.phase
  case CALL_WAIT:
    if !quiet then
      cover "call waits for its warp's entries" true;
    elsif !call.is_return then
      if call.size <= free_rows(w) then
        -- callee rows read as 0 until written, standing for whatever they held
        for r: register_t do
          if r < call.size then
            bank_rows[w][row_of(wrap(base[w] + call.size), r)][0] := 0;
            bank_rows[w][row_of(wrap(base[w] + call.size), r)][1] := 0;
            ghost[w].value[ghost[w].count][r] := 0;
          end;
        end;
        start[w][base[w]] := true;
        base[w] := wrap(base[w] + call.size);
        ghost[w].size[ghost[w].count] := call.size;
        ghost[w].count := ghost[w].count + 1;
        ghost[w].base := wrap(ghost[w].base + call.size);
        call.phase := CALL_DONE;
      else
        call.frame_start := oldest_start(w);
        call.frame_size := oldest_size(w);
        assert call.frame_size = ghost[w].size[ghost[w].spilled] "oldest frame size differs from the frame made";
        for i: beat_t do call.beats[i] := (i >= 2 * call.frame_size); end;
        call.phase := DRAIN_ASK;
      end;
    elsif map_empty(w) then
      cover "return with an empty map" true;
      call.refused := true;
      call.phase := CALL_DONE;
    else
      x := current_start(w);
      if call.size = 0 | frames_resident(w) >= 2 then
        n := wrap(base[w] + REGION - x);
        start[w][x] := false;
        clear_rows(w, x, n);
        base[w] := x;
        ghost[w].count := ghost[w].count - 1;
        undefine ghost[w].value[ghost[w].count];
        undefine ghost[w].size[ghost[w].count];
        ghost[w].base := x;
        call.phase := CALL_DONE;
      else
        call.frame_start := x;
        call.frame_size := call.size;
        for i: beat_t do call.beats[i] := (i >= 2 * call.size); end;
        call.phase := FILL_ASK;
      end;
    end;

  case DRAIN_OPEN:
    if forall i: beat_t do call.beats[i] end then
      start[w][call.frame_start] := false;
      clear_rows(w, call.frame_start, call.frame_size);
      ghost[w].spilled := ghost[w].spilled + 1;
      call.phase := CALL_WAIT;
      undefine call.frame_start;
      undefine call.frame_size;
      undefine call.beats;
    end;

  case FILL_OPEN:
    if forall i: beat_t do call.beats[i] end then
      -- the return is applied with the last refill write, so a refusal changes nothing
      x := call.frame_start;
      n := wrap(base[w] + REGION - x);
      start[w][x] := false;
      clear_rows(w, x, n);
      start[w][wrap(x + REGION - call.size)] := true;
      base[w] := x;
      ghost[w].count := ghost[w].count - 1;
      undefine ghost[w].value[ghost[w].count];
      undefine ghost[w].size[ghost[w].count];
      ghost[w].spilled := ghost[w].spilled - 1;
      ghost[w].base := x;
      cover "return refills its caller" true;
      call.phase := CALL_DONE;
    end;

  case CALL_DONE:
    clear_call();

  else
  end;

  fill_ready := !refill_buffer.valid;
end;

startstate "core reset"
begin
  -- The other warp holds one frame at rows 0 to OTHER_SIZE - 1, written with 0.
  -- Only the calling warp's values are marked.
  for w: warp_t do
    undefine bank_rows[w];
    undefine ghost[w];
    for x: row_t do start[w][x] := false; end;
    if w = CALL_WARP then
      base[w] := 0;
      ghost[w].count := 0;
      ghost[w].base := 0;
    else
      start[w][0] := true;
      base[w] := OTHER_SIZE;
      ghost[w].count := 1;
      ghost[w].size[0] := OTHER_SIZE;
      ghost[w].base := OTHER_SIZE;
      for r: register_t do
        ghost[w].value[0][r] := 0;
        bank_rows[w][row_of(OTHER_SIZE, r)][0] := 0;
        bank_rows[w][row_of(OTHER_SIZE, r)][1] := 0;
      end;
    end;
    ghost[w].spilled := 0;
  end;
  mark_live := false;

  for k: skid_index_t do clear_group(k); end;
  skid_count := 0;
  clear_held();
  force_count := 0;
  clear_call();
  refill_buffer.valid := false;
  undefine refill_buffer.index;
  undefine refill_buffer.data;
  fill_ready := true;
  top.depth := 0;
  undefine top.frame;
  top.fill_open := false;
  undefine top.fill_size;
  undefine top.fill_next;
  undefine top.fill_data;
end;

ruleset d: dispatch_code_t; b: writeback_code_t do
  rule "core cycle"
    writeback_allowed(b) & dispatch_allowed(d)
  ==>
  begin
    cycle(d, b);
    mark_live := marked_in_use();
  end;
end;

-- CALL INTERFACE
-- 1 call of 1, 2 call of 2, 3 return naming the caller's size,
-- 4 return naming a caller of 1 at the outermost frame
ruleset c: call_code_t do
  rule "call or return presented"
    call.phase = CALL_IDLE
    & (c > 2 | ghost[CALL_WARP].count < NEST_LIMIT)
    & (c != 4 | (ghost[CALL_WARP].count = 1 & ghost[CALL_WARP].spilled = 0))
  ==>
  begin
    call.phase := CALL_WAIT;
    call.refused := false;
    call.is_return := c >= 3;
    if c <= 2 then
      call.size := c;
    elsif c = 4 then
      call.size := 1;
    elsif ghost[CALL_WARP].count >= 2 then
      call.size := ghost[CALL_WARP].size[ghost[CALL_WARP].count - 2];
    else
      call.size := 0;
    end;
  end;
end;

-- SPILL ENGINE
-- Its answers come at any edge, which covers every delay of the real engine.
-- A drain may be refused at any depth, as when the spill area is full.
rule "spill engine takes the drain"
  call.phase = DRAIN_ASK & top.depth < SPILL_LIMIT
==>
begin
  top.frame[top.depth].size := call.frame_size;
  undefine top.frame[top.depth].data;
  top.depth := top.depth + 1;
  call.phase := DRAIN_OPEN;
end;

rule "spill engine refuses the drain"
  call.phase = DRAIN_ASK
==>
begin
  cover "drain refused" true;
  call.refused := true;
  call.phase := CALL_DONE;
end;

rule "spill engine takes the refill"
  call.phase = FILL_ASK
==>
begin
  if top.depth = 0 then
    cover "refill refused with no frame spilled" true;
    call.refused := true;
    call.phase := CALL_DONE;
  else
    top.depth := top.depth - 1;
    assert top.frame[top.depth].size = call.size "return names a size other than the drained frame's";
    top.fill_open := true;
    top.fill_size := call.size;
    top.fill_next := 0;
    top.fill_data := top.frame[top.depth].data;
    undefine top.frame[top.depth];
    call.phase := FILL_OPEN;
  end;
end;

-- Refill beats go in index order, each under spill_fill_ready
rule "spill engine sends a refill beat"
  top.fill_open & fill_ready & !refill_buffer.valid
==>
begin
  refill_buffer.valid := true;
  refill_buffer.index := top.fill_next;
  copy_bit(refill_buffer.data, top.fill_data[top.fill_next]);
  top.fill_next := top.fill_next + 1;
  if top.fill_next = 2 * top.fill_size then
    top.fill_open := false;
    undefine top.fill_size;
    undefine top.fill_next;
    undefine top.fill_data;
  end;
end;

-- PROPERTIES
invariant "mark tracking matches the state"
  mark_live = marked_in_use();

invariant "refill beat buffered only while a refill is open"
  refill_buffer.valid -> call.phase = FILL_OPEN;

liveness "pipeline and call machine fall idle"
  call.phase = CALL_IDLE & skid_count = 0 & !held_any() & !refill_buffer.valid;
