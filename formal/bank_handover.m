const
  DEPTH: 2;
  CAPACITY: 2;
  BUS_SIZE: 6;
  REPORT_SIZE: 2;
  NORTH_SIZE: 6;
  CREDIT_SIZE: 6;
  ORDER_SIZE: 8;
  CREDIT_MAX: 4;
  RESETS: 3;

  -- false lets a reset start while the writer still owes the answer to an earlier reset status,
  -- which the minimum reset length rules out
  RESET_AFTER_ANSWER: true;

type
  bank_t: 0..1;
  addr_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  credit_t: 0..CREDIT_MAX;
  space_t: 0..CAPACITY;
  generation_t: 0..1;

  bus_kind_t: enum { BUS_WRITE, BUS_HANDOVER };
  bus_message_t: record
    kind: bus_kind_t;
    bank: bank_t;
    count: count_t;
    generation: generation_t;
  end;

  north_kind_t: enum { NORTH_ENTRY, NORTH_RESET_STATUS };
  north_message_t: record
    kind: north_kind_t;
    bank: bank_t;
    addr: addr_t;
    generation: generation_t;
  end;

  credit_kind_t: enum { CREDIT_RETURN, CREDIT_INITIAL };
  credit_message_t: record
    kind: credit_kind_t;
    value: space_t;
  end;

  order_kind_t: enum { ORDER_BANK, ORDER_RESET };
  order_item_t: record
    kind: order_kind_t;
    bank: bank_t;
    count: count_t;
    generation: generation_t;
  end;

  scheduler_bank_t: enum { SCHED_FREE, SCHED_FILLING, SCHED_HANDED };
  tile_bank_t: enum { TILE_IDLE, TILE_FILLING, TILE_QUEUED };

  queue_entry_t: record
    bank: bank_t;
    count: count_t;
  end;

var
  -- top scheduler
  sched_state: array [bank_t] of scheduler_bank_t;
  sched_count: count_t;
  sched_filling: 0..2;
  sched_flag: boolean;
  sched_generation: array [bank_t] of generation_t;

  -- block bus and drained report
  bus: array [0..BUS_SIZE - 1] of bus_message_t;
  bus_length: 0..BUS_SIZE;
  report: array [0..REPORT_SIZE - 1] of bank_t;
  report_length: 0..REPORT_SIZE;

  -- tile capture side
  tile_state: array [bank_t] of tile_bank_t;
  tile_pointer: array [bank_t] of count_t;
  memory: array [bank_t] of array [addr_t] of generation_t;

  -- tile drain side
  handover_queue: array [0..1] of queue_entry_t;
  handover_length: 0..2;
  read_addr: count_t;
  credit: credit_t;
  initial_received: boolean;

  -- north port, both directions
  north: array [0..NORTH_SIZE - 1] of north_message_t;
  north_length: 0..NORTH_SIZE;
  credit_channel: array [0..CREDIT_SIZE - 1] of credit_message_t;
  credit_length: 0..CREDIT_SIZE;

  -- capture writer
  writer_used: space_t;
  writer_freed: space_t;
  writer_next: count_t;

  -- order the writer must see, kept beside the writer
  order: array [0..ORDER_SIZE - 1] of order_item_t;
  order_length: 0..ORDER_SIZE;

  resets_left: 0..RESETS;

-- queue operations

procedure send_bus(kind: bus_kind_t; bank: bank_t; count: count_t; generation: generation_t);
begin
  assert bus_length < BUS_SIZE "bus queue bound";
  bus[bus_length].kind := kind;
  bus[bus_length].bank := bank;
  bus[bus_length].count := count;
  bus[bus_length].generation := generation;
  bus_length := bus_length + 1;
end;

procedure pop_bus();
begin
  for i := 0 to BUS_SIZE - 2 do
    if i + 1 < bus_length then
      bus[i] := bus[i + 1];
    end;
  end;
  undefine bus[bus_length - 1];
  bus_length := bus_length - 1;
end;

procedure send_report(bank: bank_t);
begin
  assert report_length < REPORT_SIZE "report queue bound";
  report[report_length] := bank;
  report_length := report_length + 1;
end;

procedure pop_report();
begin
  if report_length = 2 then
    report[0] := report[1];
  end;
  undefine report[report_length - 1];
  report_length := report_length - 1;
end;

procedure send_north(kind: north_kind_t; bank: bank_t; addr: addr_t; generation: generation_t);
begin
  assert north_length < NORTH_SIZE "north queue bound";
  north[north_length].kind := kind;
  if kind = NORTH_ENTRY then
    north[north_length].bank := bank;
    north[north_length].addr := addr;
    north[north_length].generation := generation;
  end;
  north_length := north_length + 1;
end;

procedure pop_north();
begin
  for i := 0 to NORTH_SIZE - 2 do
    if i + 1 < north_length then
      north[i] := north[i + 1];
    end;
  end;
  undefine north[north_length - 1];
  north_length := north_length - 1;
end;

procedure send_credit(kind: credit_kind_t; value: space_t);
begin
  assert credit_length < CREDIT_SIZE "credit queue bound";
  credit_channel[credit_length].kind := kind;
  credit_channel[credit_length].value := value;
  credit_length := credit_length + 1;
end;

procedure pop_credit();
begin
  for i := 0 to CREDIT_SIZE - 2 do
    if i + 1 < credit_length then
      credit_channel[i] := credit_channel[i + 1];
    end;
  end;
  undefine credit_channel[credit_length - 1];
  credit_length := credit_length - 1;
end;

procedure push_order(kind: order_kind_t; bank: bank_t; count: count_t; generation: generation_t);
begin
  assert order_length < ORDER_SIZE "order queue bound";
  order[order_length].kind := kind;
  if kind = ORDER_BANK then
    order[order_length].bank := bank;
    order[order_length].count := count;
    order[order_length].generation := generation;
  end;
  order_length := order_length + 1;
end;

procedure pop_order();
begin
  for i := 0 to ORDER_SIZE - 2 do
    if i + 1 < order_length then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_length - 1];
  order_length := order_length - 1;
end;

function resets_pending(): 0..ORDER_SIZE;
var pending: 0..ORDER_SIZE;
begin
  pending := 0;
  for i := 0 to ORDER_SIZE - 1 do
    if i < order_length then
      if order[i].kind = ORDER_RESET then
        pending := pending + 1;
      end;
    end;
  end;
  return pending;
end;

function returns_in_flight(): 0..CREDIT_SIZE * CAPACITY;
var total: 0..CREDIT_SIZE * CAPACITY;
begin
  total := 0;
  for i := 0 to CREDIT_SIZE - 1 do
    if i < credit_length then
      if credit_channel[i].kind = CREDIT_RETURN then
        total := total + credit_channel[i].value;
      end;
    end;
  end;
  return total;
end;

function answer_complete(): boolean;
begin
  for i := 0 to NORTH_SIZE - 1 do
    if i < north_length then
      if north[i].kind = NORTH_RESET_STATUS then
        return false;
      end;
    end;
  end;
  for i := 0 to CREDIT_SIZE - 1 do
    if i < credit_length then
      if credit_channel[i].kind = CREDIT_INITIAL then
        return false;
      end;
    end;
  end;
  return true;
end;

-- the bank that takes the tile's next write, the other one while a handover is flagged
function write_bank(): bank_t;
begin
  if sched_flag then
    return 1 - sched_filling;
  end;
  return sched_filling;
end;

function eligible(): boolean;
begin
  return sched_filling != 2 & sched_state[write_bank()] != SCHED_HANDED;
end;

-- reset of the block; the block bus and the drained report are wires inside the block and are
-- lost, while drain entries and status packets past the port, and credit words on their way
-- in, survive
procedure block_reset();
begin
  for b: bank_t do
    sched_state[b] := SCHED_FREE;
    tile_state[b] := TILE_IDLE;
    tile_pointer[b] := 0;
    for a: addr_t do
      undefine memory[b][a];
    end;
  end;
  sched_count := 0;
  sched_filling := 0;
  sched_flag := false;

  for i := 0 to BUS_SIZE - 1 do
    undefine bus[i];
  end;
  bus_length := 0;
  for i := 0 to REPORT_SIZE - 1 do
    undefine report[i];
  end;
  report_length := 0;

  for i := 0 to 1 do
    undefine handover_queue[i];
  end;
  handover_length := 0;
  read_addr := 0;
  credit := 0;
  initial_received := false;

  -- every port sends one reset status packet
  send_north(NORTH_RESET_STATUS, 0, 0, 0);
  push_order(ORDER_RESET, 0, 0, 0);
end;

procedure hand_over(bank: bank_t);
var other: bank_t;
begin
  send_bus(BUS_HANDOVER, bank, sched_count, sched_generation[bank]);
  push_order(ORDER_BANK, bank, sched_count, sched_generation[bank]);
  sched_state[bank] := SCHED_HANDED;
  sched_generation[bank] := 1 - sched_generation[bank];
  sched_count := 0;
  other := 1 - bank;
  if sched_state[other] = SCHED_FREE then
    sched_state[other] := SCHED_FILLING;
    sched_filling := other;
  else
    sched_filling := 2;
  end;
end;

startstate "leaving reset"
begin
  for b: bank_t do
    sched_generation[b] := 0;
  end;
  for i := 0 to NORTH_SIZE - 1 do
    undefine north[i];
  end;
  north_length := 0;
  for i := 0 to CREDIT_SIZE - 1 do
    undefine credit_channel[i];
  end;
  credit_length := 0;
  for i := 0 to ORDER_SIZE - 1 do
    undefine order[i];
  end;
  order_length := 0;
  writer_used := 0;
  writer_freed := 0;
  writer_next := 0;
  resets_left := RESETS;
  block_reset();
  sched_state[0] := SCHED_FILLING;
end;

-- scheduler

rule "block placed in the filling bank"
  !sched_flag & eligible() & sched_count < DEPTH
==>
begin
  send_bus(BUS_WRITE, sched_filling, 0, sched_generation[sched_filling]);
  sched_count := sched_count + 1;
  if sched_count = DEPTH then
    hand_over(sched_filling);
  end;
end;

-- the idle timeout and the flush flag a bank that holds entries, only while the other bank is free
rule "idle or flush handover flagged"
  !sched_flag & sched_filling != 2 & sched_count > 0 & sched_state[1 - sched_filling] = SCHED_FREE
==>
begin
  sched_flag := true;
end;

-- the flag's cycle hands the bank over, and a block in that cycle starts the other bank
ruleset with_block: boolean do
rule "idle or flush handover"
  sched_flag & (!with_block | eligible())
==>
begin
  hand_over(sched_filling);
  sched_flag := false;
  if with_block then
    send_bus(BUS_WRITE, sched_filling, 0, sched_generation[sched_filling]);
    sched_count := 1;
  end;
end;
end;

rule "drained report reaches the scheduler"
  report_length > 0
==>
var bank: bank_t;
begin
  bank := report[0];
  pop_report();
  if sched_state[bank] != SCHED_HANDED then
    error "drained report for a bank that was not handed over";
  end;
  sched_state[bank] := SCHED_FREE;
  if sched_filling = 2 then
    sched_state[bank] := SCHED_FILLING;
    sched_filling := bank;
  end;
end;

-- tile capture pipeline

rule "bus message reaches the tile"
  bus_length > 0
==>
var message: bus_message_t;
begin
  message := bus[0];
  pop_bus();
  if message.kind = BUS_WRITE then
    if tile_state[message.bank] = TILE_QUEUED then
      error "write to a bank that is draining";
    end;
    if tile_pointer[message.bank] = DEPTH then
      error "write to a full bank";
    end;
    if !isundefined(memory[message.bank][tile_pointer[message.bank]]) then
      error "entry overwritten before it was read";
    end;
    memory[message.bank][tile_pointer[message.bank]] := message.generation;
    tile_pointer[message.bank] := tile_pointer[message.bank] + 1;
    tile_state[message.bank] := TILE_FILLING;
  else
    if tile_state[message.bank] != TILE_FILLING then
      error "handover of a bank that is not filling";
    end;
    if tile_pointer[message.bank] != message.count then
      error "handover count differs from the entries written";
    end;
    if handover_length = 2 then
      error "handover queue full";
    end;
    handover_queue[handover_length].bank := message.bank;
    handover_queue[handover_length].count := message.count;
    handover_length := handover_length + 1;
    tile_state[message.bank] := TILE_QUEUED;
    tile_pointer[message.bank] := 0;
  end;
end;

-- drain engine

rule "drain read"
  handover_length > 0 & credit > 0
==>
var bank: bank_t;
begin
  bank := handover_queue[0].bank;
  if isundefined(memory[bank][read_addr]) then
    error "read of an entry that was never written";
  end;
  send_north(NORTH_ENTRY, bank, read_addr, memory[bank][read_addr]);
  undefine memory[bank][read_addr];
  credit := credit - 1;
  read_addr := read_addr + 1;
  if read_addr = handover_queue[0].count then
    send_report(bank);
    tile_state[bank] := TILE_IDLE;
    if handover_length = 2 then
      handover_queue[0] := handover_queue[1];
    end;
    undefine handover_queue[handover_length - 1];
    handover_length := handover_length - 1;
    read_addr := 0;
  end;
end;

rule "credit word reaches the port"
  credit_length > 0
==>
var message: credit_message_t;
begin
  message := credit_channel[0];
  pop_credit();
  if message.kind = CREDIT_INITIAL then
    credit := message.value;
    initial_received := true;
  elsif initial_received then
    if credit + message.value > CREDIT_MAX then
      error "credit counter overflow";
    end;
    credit := credit + message.value;
  end;
end;

-- capture writer

rule "north message reaches the writer"
  north_length > 0
==>
var message: north_message_t;
begin
  message := north[0];
  pop_north();
  if message.kind = NORTH_ENTRY then
    if writer_used = CAPACITY then
      error "writer buffer overflow";
    end;
    writer_used := writer_used + 1;
    if order_length = 0 then
      error "entry from a bank that was not handed over";
    end;
    if order[0].kind != ORDER_BANK then
      error "entry from before a reset arrived after its status";
    end;
    if order[0].bank != message.bank | order[0].generation != message.generation then
      error "entry from the wrong bank or fill";
    end;
    if writer_next != message.addr then
      error "entry out of address order";
    end;
    writer_next := writer_next + 1;
    if writer_next = order[0].count then
      pop_order();
      writer_next := 0;
    end;
  else
    -- banks cut short by the reset are dropped from the expected order
    while order[0].kind = ORDER_BANK do
      pop_order();
    end;
    pop_order();
    writer_next := 0;
    send_credit(CREDIT_INITIAL, CAPACITY - writer_used);
    writer_freed := 0;
  end;
end;

rule "writer frees an entry"
  writer_used > 0
==>
begin
  writer_used := writer_used - 1;
  writer_freed := writer_freed + 1;
end;

rule "writer returns credits"
  writer_freed > 0
==>
begin
  send_credit(CREDIT_RETURN, writer_freed);
  writer_freed := 0;
end;

-- reset of the block in any state, at most RESETS times after the start
rule "block reset"
  resets_left > 0 & (!RESET_AFTER_ANSWER | answer_complete())
==>
begin
  resets_left := resets_left - 1;
  block_reset();
  sched_state[0] := SCHED_FILLING;
end;

-- properties

invariant "a bank is never filled while it drains"
  forall b: bank_t do
    !(tile_state[b] = TILE_QUEUED & sched_state[b] = SCHED_FILLING)
  end;

invariant "one filling bank"
  !(sched_state[0] = SCHED_FILLING & sched_state[1] = SCHED_FILLING);

invariant "an idle or flush handover leaves the tile a free bank to fill"
  sched_flag -> eligible() & sched_state[write_bank()] = SCHED_FREE;

invariant "credit accounting"
  resets_pending() = 0 & initial_received ->
    credit + returns_in_flight() + north_length + writer_used + writer_freed = CAPACITY;

liveness "every handed-over bank drains"
  forall b: bank_t do
    sched_state[b] != SCHED_HANDED
  end;
