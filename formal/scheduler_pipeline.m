const
  TILES: 2;
  SLOTS: 2;
  DEPTH: 2;
  IDLE_TIMEOUT: 1;
  CREDIT_MAX: 1;

  -- edges from the scheduler's assignment register to the macro write edge, one fewer than the
  -- design: a shorter write pipeline refills a drained bank sooner, which is the harder case
  FAR_LATENCY: 6;
  NEAR_LATENCY: 5;

  -- the token reaches the drain engine after the write edge, first read 3 edges later
  TOKEN_WAIT: 3;

  -- drained register in the tile, then one top register before the scheduler
  REPORT_STAGES: 2;

type
  tile_t: 0..TILES - 1;
  half_t: 0..1;
  addr_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  generation_t: 0..1;
  stage_t: 0..FAR_LATENCY - 1;

  bank_state_t: enum { FREE, FILLING, HANDED };

  stage_content_t: record
    write: boolean;
    token: boolean;
    bank: half_t;
    generation: generation_t;
    token_bank: half_t;
    count: count_t;
  end;

  handover_t: record
    bank: half_t;
    count: count_t;
    wait: 0..TOKEN_WAIT;
  end;

  report_t: record
    valid: boolean;
    bank: half_t;
  end;

var
  -- scheduler tables
  bank_state: array [tile_t] of array [half_t] of bank_state_t;
  bank_count: array [tile_t] of 0..DEPTH - 1;
  filling: array [tile_t] of 0..2;
  -- the idle count stops at IDLE_TIMEOUT - 1, past which the flag's compare no longer changes
  idle: array [tile_t] of 0..IDLE_TIMEOUT - 1;
  handover_flag: array [tile_t] of boolean;
  pointer: tile_t;
  generation: array [tile_t] of array [half_t] of generation_t;

  -- block bus and the tile capture pipeline, stage 0 nearest the scheduler
  pipe: array [tile_t] of array [stage_t] of stage_content_t;

  -- capture banks
  write_pointer: array [tile_t] of array [half_t] of count_t;
  memory: array [tile_t] of array [half_t] of array [addr_t] of generation_t;

  -- drain engine
  queue: array [tile_t] of array [0..1] of handover_t;
  queue_length: array [tile_t] of 0..2;
  read_addr: array [tile_t] of count_t;
  credit: array [tile_t] of 0..CREDIT_MAX;
  report: array [tile_t] of array [0..REPORT_STAGES - 1] of report_t;

function latency(t: tile_t): stage_t;
begin
  if t = 0 then
    return FAR_LATENCY - 1;
  end;
  return NEAR_LATENCY - 1;
end;

function in_flight(u: tile_t; h: half_t): 0..FAR_LATENCY + 4;
var found: 0..FAR_LATENCY + 4;
begin
  found := 0;
  for s: stage_t do
    if pipe[u][s].token then
      if pipe[u][s].token_bank = h then
        found := found + 1;
      end;
    end;
  end;
  for i := 0 to 1 do
    if i < queue_length[u] then
      if queue[u][i].bank = h then
        found := found + 1;
      end;
    end;
  end;
  for r := 0 to REPORT_STAGES - 1 do
    if report[u][r].valid then
      if report[u][r].bank = h then
        found := found + 1;
      end;
    end;
  end;
  return found;
end;

procedure clear_stage(var content: stage_content_t);
begin
  content.write := false;
  content.token := false;
  undefine content.bank;
  undefine content.generation;
  undefine content.token_bank;
  undefine content.count;
end;

-- the bank that takes the tile's next write, the other one in the cycle of an idle handover
function write_bank(u: tile_t): half_t;
begin
  if handover_flag[u] then
    return 1 - filling[u];
  end;
  return filling[u];
end;

function eligible(u: tile_t): boolean;
begin
  return filling[u] != 2 & bank_state[u][write_bank(u)] != HANDED;
end;

-- token into stage 0, and the other bank fills next if it is free
procedure hand_over(u: tile_t; count: count_t);
var bank: half_t;
begin
  bank := filling[u];
  pipe[u][0].token := true;
  pipe[u][0].token_bank := bank;
  pipe[u][0].count := count;
  bank_state[u][bank] := HANDED;
  generation[u][bank] := 1 - generation[u][bank];
  if bank_state[u][1 - bank] = FREE then
    bank_state[u][1 - bank] := FILLING;
    filling[u] := 1 - bank;
  else
    filling[u] := 2;
  end;
end;

startstate "reset"
begin
  for t: tile_t do
    for h: half_t do
      bank_state[t][h] := FREE;
      generation[t][h] := 0;
      write_pointer[t][h] := 0;
      for a: addr_t do
        undefine memory[t][h][a];
      end;
    end;
    bank_state[t][0] := FILLING;
    bank_count[t] := 0;
    filling[t] := 0;
    handover_flag[t] := false;
    idle[t] := 0;
    for s: stage_t do
      clear_stage(pipe[t][s]);
    end;
    for i := 0 to 1 do
      undefine queue[t][i];
    end;
    queue_length[t] := 0;
    read_addr[t] := 0;
    credit[t] := 0;
    for r := 0 to REPORT_STAGES - 1 do
      report[t][r].valid := false;
      undefine report[t][r].bank;
    end;
  end;
  pointer := 0;
end;

-- one clock edge with blocks valid slots. capture_run is left out, because with an idle timeout
-- of one cycle the flush adds no token timing. Both tiles share one credit input, since separate
-- inputs only multiply the states.
ruleset blocks: 0..SLOTS; credit_in: 0..1 do
rule "clock edge" true
==>
var
  assigned: array [tile_t] of boolean;
  placed: 0..SLOTS;
  last_used: 0..TILES;
  t: tile_t;
  bank: half_t;
  handed: boolean;
  due: array [tile_t] of boolean;
  head: stage_content_t;
  arriving: array [tile_t] of report_t;
  read_macro: array [tile_t] of 0..2;
  write_macro: array [tile_t] of 0..2;
begin
  -- drained reports seen by the scheduler this edge
  for u: tile_t do
    arriving[u] := report[u][REPORT_STAGES - 1];
    for r := REPORT_STAGES - 1 to 1 by -1 do
      report[u][r] := report[u][r - 1];
    end;
    report[u][0].valid := false;
    undefine report[u][0].bank;
  end;

  -- macro write edge at the end of each tile pipeline
  for u: tile_t do
    head := pipe[u][latency(u)];
    write_macro[u] := 2;
    if head.write then
      bank := head.bank;
      write_macro[u] := bank;
      if write_pointer[u][bank] = DEPTH then
        error "write to a full bank";
      end;
      if !isundefined(memory[u][bank][write_pointer[u][bank]]) then
        error "entry overwritten before it was read";
      end;
      for i := 0 to 1 do
        if i < queue_length[u] then
          if queue[u][i].bank = bank then
            error "write to a bank that is handed over";
          end;
        end;
      end;
      memory[u][bank][write_pointer[u][bank]] := head.generation;
      write_pointer[u][bank] := write_pointer[u][bank] + 1;
    end;
    if head.token then
      bank := head.token_bank;
      if write_pointer[u][bank] != head.count then
        error "token count differs from the entries written";
      end;
      if queue_length[u] = 2 then
        error "handover queue overflow";
      end;
      queue[u][queue_length[u]].bank := bank;
      queue[u][queue_length[u]].count := head.count;
      queue[u][queue_length[u]].wait := TOKEN_WAIT;
      queue_length[u] := queue_length[u] + 1;
      write_pointer[u][bank] := 0;
    end;
  end;

  -- drain read edge
  for u: tile_t do
    read_macro[u] := 2;
    if queue_length[u] > 0 & credit[u] > 0 then
      if queue[u][0].wait = 0 then
        bank := queue[u][0].bank;
        read_macro[u] := bank;
        if isundefined(memory[u][bank][read_addr[u]]) then
          error "read of an entry that was not written";
        end;
        undefine memory[u][bank][read_addr[u]];
        credit[u] := credit[u] - 1;
        read_addr[u] := read_addr[u] + 1;
        if read_addr[u] = queue[u][0].count then
          report[u][0].valid := true;
          report[u][0].bank := bank;
          read_addr[u] := 0;
          if queue_length[u] = 2 then
            queue[u][0] := queue[u][1];
          end;
          undefine queue[u][queue_length[u] - 1];
          queue_length[u] := queue_length[u] - 1;
        end;
      end;
    end;
    for i := 0 to 1 do
      if i < queue_length[u] then
        if queue[u][i].wait > 0 then
          queue[u][i].wait := queue[u][i].wait - 1;
        end;
      end;
    end;
    if read_macro[u] != 2 & read_macro[u] = write_macro[u] then
      error "read and write at one macro in one cycle";
    end;
  end;

  -- credits
  for u: tile_t do
    if credit_in = 1 & credit[u] < CREDIT_MAX then
      credit[u] := credit[u] + 1;
    end;
  end;

  -- bus and tile pipeline advance
  for u: tile_t do
    for s := FAR_LATENCY - 1 to 1 by -1 do
      pipe[u][s] := pipe[u][s - 1];
    end;
    clear_stage(pipe[u][0]);
    if latency(u) < FAR_LATENCY - 1 then
      clear_stage(pipe[u][FAR_LATENCY - 1]);
    end;
  end;

  -- slot assignment, round robin over eligible tiles
  for u: tile_t do
    assigned[u] := false;
  end;
  placed := 0;
  last_used := TILES;
  for k := 0 to SLOTS - 1 do
    if k < blocks then
      for step := 0 to TILES - 1 do
        if placed = k then
          t := (pointer + step) % TILES;
          if last_used != TILES then
            t := (last_used + 1 + step) % TILES;
          end;
          if !assigned[t] & eligible(t) then
            assigned[t] := true;
            placed := placed + 1;
            last_used := t;
          end;
        end;
      end;
    end;
  end;
  if last_used != TILES then
    pointer := (last_used + 1) % TILES;
  end;

  -- writes and handovers into stage 0
  for u: tile_t do
    if assigned[u] then
      bank := write_bank(u);
      pipe[u][0].write := true;
      pipe[u][0].bank := bank;
      pipe[u][0].generation := generation[u][bank];
    end;
    handed := false;
    if handover_flag[u] then
      -- a write in the flag's cycle went to the other bank and is the first of its count
      hand_over(u, bank_count[u]);
      handed := true;
      bank_count[u] := 0;
      if assigned[u] then
        bank_count[u] := 1;
      end;
    elsif assigned[u] then
      if bank_count[u] = DEPTH - 1 then
        hand_over(u, DEPTH);
        handed := true;
        bank_count[u] := 0;
      else
        bank_count[u] := bank_count[u] + 1;
      end;
    end;
    due[u] := !handed & !assigned[u] & bank_count[u] > 0 & idle[u] = IDLE_TIMEOUT - 1;
    if assigned[u] | handed then
      idle[u] := 0;
    elsif bank_count[u] > 0 & idle[u] < IDLE_TIMEOUT - 1 then
      idle[u] := idle[u] + 1;
    end;
  end;

  -- drained reports take effect for the next edge
  for u: tile_t do
    if arriving[u].valid then
      bank := arriving[u].bank;
      if bank_state[u][bank] != HANDED then
        error "drained report for a bank that was not handed over";
      end;
      bank_state[u][bank] := FREE;
      if filling[u] = 2 then
        bank_state[u][bank] := FILLING;
        filling[u] := bank;
      end;
    end;
  end;

  -- idle handover flag, only while the other bank is free, a report of this edge included
  for u: tile_t do
    handover_flag[u] := due[u] & bank_state[u][1 - filling[u]] = FREE;
  end;
end;
end;

invariant "one filling bank per tile"
  forall u: tile_t do
    !(bank_state[u][0] = FILLING & bank_state[u][1] = FILLING)
  end;

invariant "filling table agrees"
  forall u: tile_t do
    (filling[u] = 2 -> bank_state[u][0] != FILLING & bank_state[u][1] != FILLING) &
    (filling[u] != 2 -> bank_state[u][filling[u]] = FILLING)
  end;

invariant "an idle handover leaves the tile a free bank to fill"
  forall u: tile_t do
    handover_flag[u] -> eligible(u) & bank_state[u][write_bank(u)] = FREE
  end;

-- a handed-over bank is always on its way to the drained report, so none can be stranded
invariant "every handed-over bank is in flight exactly once"
  forall u: tile_t do
    forall h: half_t do
      (bank_state[u][h] = HANDED) = (in_flight(u, h) = 1) &
      in_flight(u, h) <= 1
    end
  end;
