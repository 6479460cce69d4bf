-- =============================================================================
-- pipeline.m : admission, scheduler and ROB, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes, timing and variant
-- -----------------------------------------------------------------------------

const
  BANKS         : 2;
  SHARED_GROUP  : false;
  REQUESTS      : 4;
  ENTRIES       : 2;
  ROB_SLOTS     : 2;
  WB_SLOTS      : 2;
  IN_FLIGHT     : 3;
  QUEUE_DEPTH   : 2;

  TRCD          : 2;
  TRP           : 2;
  TRAS          : 3;
  TRC           : 5;
  TRRD_S        : 2;
  TRRD_L        : 3;
  TCCD_S        : 2;
  TCCD_L        : 3;
  READ_LATENCY  : 3;
  WRITE_LATENCY : 2;
  TWR           : 2;
  TRTP          : 2;
  TWTR_S        : 2;
  TWTR_L        : 3;
  TRTW          : 3;
  PHY_DELAY     : 1;

  -- switches cleared by the variants
  READY_MASK    : true;
  BANK_AGE      : true;

  WTR_S         : WRITE_LATENCY + 2 + TWTR_S;
  WTR_L         : WRITE_LATENCY + 2 + TWTR_L;
  ACT_WAIT_MAX  : WRITE_LATENCY + 2 + TWR + TRAS + TRP;
  ROB_READY_AGE : READ_LATENCY + PHY_DELAY + 3;
  AGE_MAX       : ROB_READY_AGE;
  SINCE_MAX     : 8;

type
  Bank      : 0..BANKS-1;
  Group     : 0..1;
  ReqId     : 0..REQUESTS-1;
  ReqCount  : 0..REQUESTS;
  Data      : 0..REQUESTS;
  RobSlot   : 0..ROB_SLOTS-1;
  WbSlot    : 0..WB_SLOTS-1;
  Since     : 0..SINCE_MAX;
  Class     : enum { NONE, ACT, COLUMN };
  DrainStep : enum { DRAIN_IDLE, DRAIN_WORD0, DRAIN_WORD1 };

  Request : record
    write  : boolean;
    bank   : Bank;
    id     : ReqId;
    slot   : 0..ROB_SLOTS+WB_SLOTS;
    expect : Data;
  end;

  Entry : record
    request   : Request;
    activated : boolean;
    ready     : boolean;
  end;

  Column : record
    request : Request;
    age     : 0..AGE_MAX;
    data    : Data;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  arrivals : ReqCount;

  -- ingress queue, beat staging and write-buffer slots
  queue         : array [0..QUEUE_DEPTH-1] of Request;
  queue_count   : 0..QUEUE_DEPTH;
  staging       : record valid : boolean; slot : WbSlot; data : Data; end;
  beat_recent   : boolean;
  wb_owner      : array [WbSlot] of ReqId;
  wb_data       : array [WbSlot] of Data;

  -- request table, one port, indexed by ROB slot or write-buffer slot
  table_read  : array [RobSlot] of ReqId;
  table_write : array [WbSlot] of ReqId;

  -- scheduler queue, oldest first
  entries     : array [0..ENTRIES-1] of Entry;
  entry_count : 0..ENTRIES;
  previous    : record class : Class; id : ReqId; bank : Bank; end;

  -- DRAM timing state, cycles since each event
  bank_open      : array [Bank] of boolean;
  bank_act       : array [Bank] of Since;
  bank_act_wait  : array [Bank] of 0..ACT_WAIT_MAX;
  group_act      : array [Group] of Since;
  group_column   : array [Group] of Since;
  group_write    : array [Group] of Since;
  any_act        : Since;
  any_column     : Since;
  any_read       : Since;
  any_write      : Since;

  -- DFI columns in flight, in issue order
  columns      : array [0..IN_FLIGHT-1] of Column;
  column_count : 0..IN_FLIGHT;
  memory       : array [Bank] of Data;

  -- reorder buffer
  rob_owner  : array [RobSlot] of ReqId;
  rob_ready  : array [RobSlot] of boolean;
  rob_data   : array [RobSlot] of Data;
  rob_expect : array [RobSlot] of Data;
  rob_head   : RobSlot;
  rob_tail   : RobSlot;
  rob_count  : 0..ROB_SLOTS;
  drain      : DrainStep;

  -- checks
  shadow       : array [Bank] of Data;
  last_column  : array [Bank] of Data;
  last_reply   : Data;
  completed    : ReqCount;

-- -----------------------------------------------------------------------------
-- Timing rules
-- -----------------------------------------------------------------------------

function group_of(bank : Bank) : Group;
begin
  if SHARED_GROUP then
    return 0;
  end;
  return bank;
end;

function since_at_least(since : Since; ahead : 0..1; cycles : Since) : boolean;
begin
  return since + ahead >= cycles;
end;

-- Legal now (ahead 0) or in the next cycle with no command in between (ahead 1)
function legal(class : Class; write : boolean; bank : Bank; ahead : 0..1) : boolean;
var group : Group;
begin
  group := group_of(bank);
  if class = ACT then
    return !bank_open[bank] & bank_act_wait[bank] <= ahead &
           since_at_least(bank_act[bank], ahead, TRC) &
           since_at_least(group_act[group], ahead, TRRD_L) &
           since_at_least(any_act, ahead, TRRD_S);
  end;
  if !bank_open[bank] |
     !since_at_least(bank_act[bank], ahead, TRCD) |
     !since_at_least(group_column[group], ahead, TCCD_L) |
     !since_at_least(any_column, ahead, TCCD_S) then
    return false;
  end;
  if write then
    return since_at_least(any_read, ahead, TRTW);
  end;
  return since_at_least(group_write[group], ahead, WTR_L) &
         since_at_least(any_write, ahead, WTR_S);
end;

function next_class(entry : Entry) : Class;
begin
  if entry.activated then
    return COLUMN;
  end;
  return ACT;
end;

function masked(entry : Entry) : boolean;
begin
  if !READY_MASK | previous.class = NONE then
    return false;
  end;
  return entry.request.id = previous.id |
         entry.request.bank = previous.bank |
         group_of(entry.request.bank) = group_of(previous.bank) |
         next_class(entry) = previous.class;
end;

function bank_oldest(index : 0..ENTRIES-1) : boolean;
begin
  return !BANK_AGE | forall older : 0..ENTRIES-1 do
    older >= index | entries[older].request.bank != entries[index].request.bank
  end;
end;

function saturate(since : Since) : Since;
begin
  if since = SINCE_MAX then
    return SINCE_MAX;
  end;
  return since + 1;
end;

-- -----------------------------------------------------------------------------
-- Cycle steps
-- -----------------------------------------------------------------------------

procedure issue(index : 0..ENTRIES-1);
var entry : Entry;
var bank : Bank;
var group : Group;
var class : Class;
var wait : 0..ACT_WAIT_MAX;
begin
  entry := entries[index];
  bank := entry.request.bank;
  group := group_of(bank);
  class := next_class(entry);

  -- timing check
  assert legal(class, entry.request.write, bank, 0) "DRAM timing rule broken";

  previous.class := class;
  previous.id := entry.request.id;
  previous.bank := bank;

  if class = ACT then
    bank_open[bank] := true;
    bank_act[bank] := 0;
    group_act[group] := 0;
    any_act := 0;
    entries[index].activated := true;
    return;
  end;

  -- column with auto-precharge
  assert last_column[bank] = REQUESTS | last_column[bank] < entry.request.id
    "bank order broken";
  last_column[bank] := entry.request.id;
  if entry.request.write then
    wait := WRITE_LATENCY + 2 + TWR;
    group_write[group] := 0;
    any_write := 0;
  else
    wait := TRTP;
    any_read := 0;
  end;
  if TRAS > bank_act[bank] & TRAS - bank_act[bank] > wait then
    wait := TRAS - bank_act[bank];
  end;
  bank_act_wait[bank] := wait + TRP;
  bank_open[bank] := false;
  group_column[group] := 0;
  any_column := 0;

  assert column_count < IN_FLIGHT "too many columns in flight";
  columns[column_count].request := entry.request;
  columns[column_count].age := 1;
  column_count := column_count + 1;

  for i : 0..ENTRIES-2 do
    if i >= index then
      entries[i] := entries[i+1];
    end;
  end;
  undefine entries[ENTRIES-1];
  entry_count := entry_count - 1;
end;

procedure age_timers();
begin
  for bank : Bank do
    bank_act[bank] := saturate(bank_act[bank]);
    if bank_act_wait[bank] > 0 then
      bank_act_wait[bank] := bank_act_wait[bank] - 1;
    end;
  end;
  for group : Group do
    group_act[group] := saturate(group_act[group]);
    group_column[group] := saturate(group_column[group]);
    group_write[group] := saturate(group_write[group]);
  end;
  any_act := saturate(any_act);
  any_column := saturate(any_column);
  any_read := saturate(any_read);
  any_write := saturate(any_write);
end;

-- port_busy is set when the write-buffer port is taken by a beat read
procedure dfi_step(var port_busy : boolean);
var bus : 0..IN_FLIGHT;
var keep : 0..IN_FLIGHT;
var request : Request;
begin
  port_busy := false;
  bus := 0;
  keep := 0;
  for i : 0..IN_FLIGHT-1 do
    if i < column_count then
      request := columns[i].request;

      if request.write then
        if columns[i].age >= WRITE_LATENCY & columns[i].age <= WRITE_LATENCY + 1 then
          bus := bus + 1;
        end;
        if columns[i].age = WRITE_LATENCY - 1 then
          assert wb_data[request.slot - ROB_SLOTS] = request.id "beat read before written";
          assert table_write[request.slot - ROB_SLOTS] = request.id "write entry lost";
          columns[i].data := request.id;
          undefine wb_owner[request.slot - ROB_SLOTS];
          undefine wb_data[request.slot - ROB_SLOTS];
          undefine table_write[request.slot - ROB_SLOTS];
          port_busy := true;
        end;
        if columns[i].age = WRITE_LATENCY then
          memory[request.bank] := columns[i].data;
          completed := completed + 1;
        end;
      else
        if columns[i].age >= READ_LATENCY & columns[i].age <= READ_LATENCY + 1 then
          bus := bus + 1;
        end;
        if columns[i].age = READ_LATENCY then
          columns[i].data := memory[request.bank];
        end;
        if columns[i].age = ROB_READY_AGE then
          assert rob_owner[request.slot] = request.id "read data for a foreign slot";
          rob_ready[request.slot] := true;
          rob_data[request.slot] := columns[i].data;
        end;
      end;

      -- retire or keep
      if (request.write & columns[i].age = WRITE_LATENCY + 1) |
         (!request.write & columns[i].age = ROB_READY_AGE) then
      else
        columns[keep] := columns[i];
        columns[keep].age := columns[i].age + 1;
        keep := keep + 1;
      end;
    end;
  end;
  assert bus <= 1 "read and write data overlap on the bus";
  for i : 0..IN_FLIGHT-1 do
    if i >= keep then
      undefine columns[i];
    end;
  end;
  column_count := keep;
end;

-- port_busy is set when the request-table port is taken by a tag read
procedure drain_step(var port_busy : boolean);
var slot : RobSlot;
begin
  port_busy := false;
  if drain = DRAIN_WORD0 then
    drain := DRAIN_WORD1;
    return;
  end;

  if drain = DRAIN_WORD1 then
    slot := rob_head;
    assert table_read[slot] = rob_owner[slot] "tag from a foreign entry";
    assert last_reply = REQUESTS | last_reply < rob_owner[slot] "response out of order";
    assert rob_data[slot] = rob_expect[slot] "read returns stale data";
    last_reply := rob_owner[slot];
    completed := completed + 1;
    undefine rob_owner[slot];
    undefine rob_ready[slot];
    undefine rob_data[slot];
    undefine rob_expect[slot];
    undefine table_read[slot];
    rob_head := (rob_head + 1) % ROB_SLOTS;
    rob_count := rob_count - 1;
    drain := DRAIN_IDLE;
  end;

  -- tag read of the next head, ahead of its first word
  if rob_count > 0 & !isundefined(rob_ready[rob_head]) & rob_ready[rob_head] then
    drain := DRAIN_WORD0;
    port_busy := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------

function free_wb_slot() : 0..WB_SLOTS;
begin
  for slot : WbSlot do
    if isundefined(wb_owner[slot]) then
      return slot;
    end;
  end;
  return WB_SLOTS;
end;

ruleset kind : 0..2; bank : Bank do
rule "cycle"
  kind = 0 |
  (arrivals < REQUESTS & queue_count < QUEUE_DEPTH &
   (kind = 1 | (!beat_recent & free_wb_slot() < WB_SLOTS)))
==>
var pick : 0..ENTRIES;
var table_busy : boolean;
var wb_busy : boolean;
var ready_next : array [0..ENTRIES-1] of boolean;
var slot : WbSlot;
var arrival : Request;
var arrival_ready : boolean;
begin

  -- scheduler pick from registered ready bits
  pick := ENTRIES;
  for i : 0..ENTRIES-1 do
    if pick = ENTRIES & i < entry_count & entries[i].ready &
       !masked(entries[i]) & bank_oldest(i) then
      pick := i;
    end;
  end;

  -- ready bits for the next cycle, blind to this cycle's command
  for i : 0..ENTRIES-1 do
    if i < entry_count then
      ready_next[i] := legal(next_class(entries[i]), entries[i].request.write,
                             entries[i].request.bank, 1);
    end;
  end;
  for i : 0..ENTRIES-1 do
    if i < entry_count then
      entries[i].ready := ready_next[i];
    end;
  end;
  if queue_count > 0 then
    arrival := queue[0];
    arrival_ready := legal(ACT, arrival.write, arrival.bank, 1);
  end;

  -- drain, DFI and write-buffer port
  drain_step(table_busy);
  wb_busy := false;
  dfi_step(wb_busy);
  if staging.valid & !wb_busy then
    assert wb_owner[staging.slot] = staging.data "beat for a foreign slot";
    wb_data[staging.slot] := staging.data;
    undefine staging;
    staging.valid := false;
  end;

  if pick < ENTRIES then
    issue(pick);
  else
    previous.class := NONE;
    undefine previous.id;
    undefine previous.bank;
  end;
  age_timers();

  -- admission
  if queue_count > 0 & !table_busy & entry_count < ENTRIES &
     (arrival.write | rob_count < ROB_SLOTS) then
    if arrival.write then
      assert isundefined(table_write[arrival.slot - ROB_SLOTS]) "table entry owned twice";
      table_write[arrival.slot - ROB_SLOTS] := arrival.id;
    else
      assert isundefined(rob_owner[rob_tail]) "ROB slot owned twice";
      assert isundefined(table_read[rob_tail]) "table entry owned twice";
      arrival.slot := rob_tail;
      table_read[rob_tail] := arrival.id;
      rob_owner[rob_tail] := arrival.id;
      rob_ready[rob_tail] := false;
      rob_expect[rob_tail] := arrival.expect;
      rob_tail := (rob_tail + 1) % ROB_SLOTS;
      rob_count := rob_count + 1;
    end;
    entries[entry_count].request := arrival;
    entries[entry_count].activated := false;
    entries[entry_count].ready := arrival_ready;
    entry_count := entry_count + 1;
    for i : 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  end;

  -- frame check hands over the next command and its beat
  beat_recent := false;
  if kind != 0 then
    undefine arrival;
    arrival.write := kind = 2;
    arrival.bank := bank;
    arrival.id := arrivals;
    if kind = 2 then
      slot := free_wb_slot();
      assert !staging.valid "beat staging register still full";
      wb_owner[slot] := arrivals;
      staging.valid := true;
      staging.slot := slot;
      staging.data := arrivals;
      arrival.slot := ROB_SLOTS + slot;
      shadow[bank] := arrivals;
      beat_recent := true;
    else
      arrival.expect := shadow[bank];
    end;
    queue[queue_count] := arrival;
    queue_count := queue_count + 1;
    arrivals := arrivals + 1;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "after reset"
begin
  arrivals := 0;
  undefine queue;
  queue_count := 0;
  undefine staging;
  staging.valid := false;
  beat_recent := false;
  undefine wb_owner;
  undefine wb_data;
  undefine table_read;
  undefine table_write;

  undefine entries;
  entry_count := 0;
  undefine previous;
  previous.class := NONE;

  for bank : Bank do
    bank_open[bank] := false;
    bank_act[bank] := SINCE_MAX;
    bank_act_wait[bank] := 0;
    memory[bank] := REQUESTS;
    shadow[bank] := REQUESTS;
    last_column[bank] := REQUESTS;
  end;
  for group : Group do
    group_act[group] := SINCE_MAX;
    group_column[group] := SINCE_MAX;
    group_write[group] := SINCE_MAX;
  end;
  any_act := SINCE_MAX;
  any_column := SINCE_MAX;
  any_read := SINCE_MAX;
  any_write := SINCE_MAX;

  undefine columns;
  column_count := 0;

  undefine rob_owner;
  undefine rob_ready;
  undefine rob_data;
  undefine rob_expect;
  rob_head := 0;
  rob_tail := 0;
  rob_count := 0;
  drain := DRAIN_IDLE;

  last_reply := REQUESTS;
  completed := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "write-buffer slot held by its beat"
  forall slot : WbSlot do
    isundefined(wb_data[slot]) | wb_data[slot] = wb_owner[slot]
  end;

invariant "nothing held when idle"
  !(arrivals = REQUESTS & queue_count = 0 & entry_count = 0 &
    column_count = 0 & rob_count = 0) |
  (forall slot : WbSlot do isundefined(wb_owner[slot]) & isundefined(table_write[slot]) end &
   forall slot : RobSlot do isundefined(rob_owner[slot]) & isundefined(table_read[slot]) end &
   !staging.valid);

liveness "every request completes"
  completed = REQUESTS;
