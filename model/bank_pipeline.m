-- One bank, cycle by cycle: sorted queue, lookup, update loop, write-back

const
  -- Width of the macro pick: 0 for one 128-word macro per bank, 1 for the
  -- deep-table derivative's pair, picked by index bit 7.
  PICK_BITS: 0;

  -- Address 0 is slot 0 tag 0, address 1 is slot 1 tag 0 and address 2 is
  -- slot 0 tag 1, so the index compare and a table conflict can both occur.
  -- With the pair, the second slot is index 128 instead of 1, the partner
  -- of slot 0 in the high macro.
  SLOTS: 2;
  ADDRESSES: 3;
  QUEUE_DEPTH: 2;
  COUNT_LIMIT: 1;
  OLDEST_AGE: 3;
  LATE_AGE: 2;

  -- variant settings, rewritten by run.sh
  WAIT_CYCLE: 1;
  FORWARD_TWO: 1;
  MARK_SET_WINS: 1;
  MARK_CLEAR_AT_WRITE: 0;
  PICK_IN_COMPARE_ONE: 1;
  PICK_IN_COMPARE_TWO: 1;

type
  slot_t: 0..SLOTS-1;
  tag_t: 0..1;
  count_t: 0..COUNT_LIMIT;

  -- Age is the current cycle less the timestamp, so a larger age is older.
  -- Host headers arrive with age 0, device headers with 0 or 2. Age 3
  -- stands for every older age, since no arrival can be older than that.
  age_t: 0..OLDEST_AGE;

  class_t: enum { READ, READ_DONE };

  -- registered one-hot forward select of S4
  select_t: enum { UPDATE_REGISTER, WRITE_REGISTER, LOW_WORD, HIGH_WORD };

  header_t: record
    slot: slot_t;
    tag: tag_t;
    class: class_t;
    age: age_t;
  end;

  waiting_t: record
    header: header_t;
    fresh: boolean;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    reads: count_t;
    untracked: boolean;
  end;

  word_t: record
    tag: tag_t;
    reads: count_t;
    untracked: boolean;
  end;

  -- written_slot is the slot that the write register holds when S4 takes
  -- it, which a faulty compare can let differ from the header's.
  lookup_t: record
    busy: boolean;
    header: header_t;
    select: select_t;
    written_slot: slot_t;
    mark_flop: boolean;
    read_collided: boolean;
  end;

  result_t: record
    busy: boolean;
    slot: slot_t;
    entry: entry_t;
  end;

  list_t: array [0..QUEUE_DEPTH+1] of waiting_t;
  list_count_t: 0..QUEUE_DEPTH+2;

  -- A lane's input in a cycle: 0 is idle, the rest enumerate the headers.
  -- The host lane carries reads (MemRd) of age 0, the device lane read
  -- completions (MemData) of age 0 or 2.
  host_input_t: 0..ADDRESSES;
  device_input_t: 0..ADDRESSES*2;

var
  queue: array [0..QUEUE_DEPTH-1] of waiting_t;
  queue_count: 0..QUEUE_DEPTH;
  lookup: lookup_t;
  update: result_t;
  table: array [slot_t] of word_t;
  valid_flops: array [slot_t] of boolean;
  mark_flops: array [slot_t] of boolean;

  -- sequential model of the same bank
  reference: array [slot_t] of entry_t;
  reference_drops: array [slot_t] of boolean;
  stall_cycles: 0..3;

  -- the device lane's timestamps never go backwards
  device_last_prompt: boolean;

-- Rule update, shared by the pipeline and the sequential model

procedure apply(var e: entry_t; h: header_t);
begin
  if !e.valid then
    e.tag := h.tag;
    e.reads := 0;
  elsif e.tag != h.tag then
    if e.untracked then
      e.tag := h.tag;
      e.reads := 0;
    else
      e.untracked := true;
      return;
    end;
  end;

  switch h.class
  case READ:
    if e.reads = COUNT_LIMIT then
      e.untracked := true;
    else
      e.reads := e.reads + 1;
    end;
  case READ_DONE:
    if e.reads > 0 then
      e.reads := e.reads - 1;
    end;
  end;

  e.valid := e.reads > 0 | e.untracked;
  if !e.valid then
    undefine e.tag;
  end;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid | a.untracked != b.untracked | a.reads != b.reads then
    return false;
  end;
  if a.valid then
    return a.tag = b.tag;
  end;
  return true;
end;

function decode_address(address: 0..ADDRESSES-1): header_t;
var
  h: header_t;
begin
  h.slot := (address = 1) ? 1 : 0;
  h.tag := (address = 2) ? 1 : 0;
  return h;
end;

-- index bits 6:0 and 7 of a slot
function index_low(s: slot_t): 0..1;
begin
  return (s = 1 & PICK_BITS = 0) ? 1 : 0;
end;

function index_pick(s: slot_t): 0..1;
begin
  return (s = 1 & PICK_BITS = 1) ? 1 : 0;
end;

-- index compare at distance one or two, with or without the pick
function index_match(a: slot_t; b: slot_t; with_pick: boolean): boolean;
begin
  return index_low(a) = index_low(b)
         & (!with_pick | index_pick(a) = index_pick(b));
end;

-- same low index, other macro
function partner(a: slot_t; b: slot_t): boolean;
begin
  return index_low(a) = index_low(b) & index_pick(a) != index_pick(b);
end;

function host_header(input: host_input_t): header_t;
var
  h: header_t;
begin
  h := decode_address(input - 1);
  h.class := READ;
  h.age := 0;
  return h;
end;

function device_header(input: device_input_t): header_t;
var
  h: header_t;
begin
  h := decode_address((input - 1) % ADDRESSES);
  h.class := READ_DONE;
  h.age := ((input - 1) / ADDRESSES = 0) ? 0 : LATE_AGE;
  return h;
end;

-- Sorted insertion: behind every header at least as old, so equal
-- timestamps keep lane order behind headers already waiting.
procedure insert(var list: list_t; var count: list_count_t; h: header_t);
var
  position: list_count_t;
begin
  position := count;
  for i := QUEUE_DEPTH + 1 to 0 by -1 do
    if i < count then
      if list[i].header.age < h.age then
        position := i;
      end;
    end;
  end;
  for i := QUEUE_DEPTH + 1 to 1 by -1 do
    if i > position & i <= count then
      list[i] := list[i - 1];
    end;
  end;
  cover "arrival sorted ahead of a waiting header"
    position < count & !list[position].fresh;
  list[position].header := h;
  list[position].fresh := true;
  count := count + 1;
end;

function table_entry(s: slot_t): entry_t;
var
  e: entry_t;
begin
  if valid_flops[s] then
    e.valid := true;
    e.tag := table[s].tag;
    e.reads := table[s].reads;
    e.untracked := table[s].untracked;
  else
    e.valid := false;
    undefine e.tag;
    e.reads := 0;
    e.untracked := false;
  end;
  return e;
end;

procedure cycle(lane0: host_input_t; lane1: device_input_t);
var
  issue: boolean;
  head: header_t;
  e: entry_t;
  next_lookup: lookup_t;
  next_update: result_t;
  list: list_t;
  count: list_count_t;
  arrivals: array [0..1] of header_t;
  arrived: array [0..1] of boolean;
  drops: array [slot_t] of boolean;
begin
  arrived[0] := lane0 != 0;
  arrived[1] := lane1 != 0;
  undefine arrivals;
  if arrived[0] then
    arrivals[0] := host_header(lane0);
  end;
  if arrived[1] then
    arrivals[1] := device_header(lane1);
  end;
  device_last_prompt := arrived[1] & arrivals[1].age = 0;

  -- S4 update
  undefine next_update;
  next_update.busy := false;
  if lookup.busy then
    alias h: lookup.header do
      -- The write register holds what the macro took at the last edge, and
      -- a read not at that edge returns the same, so both are taken from
      -- the table here.
      switch lookup.select
      case UPDATE_REGISTER:
        e := update.entry;
      case WRITE_REGISTER:
        e := table_entry(lookup.written_slot);
      else
        if lookup.read_collided then
          error "entry taken from a read that met a write of its slot";
        end;
        e := table_entry(h.slot);
      end;
      if lookup.mark_flop then
        e.untracked := true;
      end;
      cover "entry forwarded from the update register"
        lookup.select = UPDATE_REGISTER;
      cover "entry forwarded from the write register"
        lookup.select = WRITE_REGISTER;
      cover "freed entry forwarded"
        lookup.select = UPDATE_REGISTER & !update.entry.valid;
      -- The pair's covers hold trivially with a single macro.
      cover "entry read from the high macro"
        PICK_BITS = 0 | lookup.select = HIGH_WORD;
      cover "mark folded from its flop" lookup.mark_flop;
      cover "table conflict" e.valid & e.tag != h.tag & !e.untracked;
      cover "takeover of a marked slot" e.valid & e.tag != h.tag & e.untracked;
      cover "count saturates"
        h.class = READ & e.valid & e.tag = h.tag & e.reads = COUNT_LIMIT;

      if !same(e, reference[h.slot]) then
        if e.untracked != reference[h.slot].untracked then
          error "untracked mark differs from the sequential model";
        else
          error "entry differs from the sequential model";
        end;
      end;

      apply(reference[h.slot], h);
      apply(e, h);
      next_update.busy := true;
      next_update.slot := h.slot;
      next_update.entry := e;
    end;
  end;

  -- S3 lookup from the queue head
  issue := queue_count > 0 & (WAIT_CYCLE = 0 | !queue[0].fresh);
  undefine next_lookup;
  next_lookup.busy := false;
  if issue then
    head := queue[0].header;
    for i := 1 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        if queue[i].header.age > head.age then
          error "a younger header issued ahead of an older one in the queue";
        end;
      end;
    end;
    next_lookup.busy := true;
    next_lookup.header := head;
    undefine next_lookup.header.age;
    if lookup.busy
       & index_match(lookup.header.slot, head.slot, PICK_IN_COMPARE_ONE = 1) then
      next_lookup.select := UPDATE_REGISTER;
    elsif FORWARD_TWO = 1 & update.busy
          & index_match(update.slot, head.slot, PICK_IN_COMPARE_TWO = 1) then
      next_lookup.select := WRITE_REGISTER;
      next_lookup.written_slot := update.slot;
    elsif index_pick(head.slot) = 0 then
      next_lookup.select := LOW_WORD;
    else
      next_lookup.select := HIGH_WORD;
    end;
    next_lookup.mark_flop := mark_flops[head.slot];

    -- Only the picked macro is read, so a write to the other one at the
    -- same edge does not disturb the read.
    next_lookup.read_collided := update.busy & update.slot = head.slot;

    cover "slot 128 one cycle behind slot 0, or the reverse"
      PICK_BITS = 0 | lookup.busy & partner(lookup.header.slot, head.slot);
    cover "slot 128 two cycles behind slot 0, or the reverse"
      PICK_BITS = 0 | update.busy & partner(update.slot, head.slot);
  end;

  -- Order across one cycle of skew: a header that issues in the cycle after
  -- it arrived could be overtaken by an older one arriving now.
  for lane := 0 to 1 do
    if arrived[lane] & issue then
      if queue[0].fresh & arrivals[lane].age > head.age then
        error "an older header arrived one cycle after a younger one and was checked after it";
      end;
    end;
  end;

  -- S2 sorted insertion and drops
  undefine list;
  count := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & !(issue & i = 0) then
      list[count] := queue[i];
      list[count].fresh := false;
      count := count + 1;
    end;
  end;
  for lane := 0 to 1 do
    if arrived[lane] then
      insert(list, count, arrivals[lane]);
    end;
  end;

  for s: slot_t do
    drops[s] := false;
  end;
  while count > QUEUE_DEPTH do
    count := count - 1;
    for i := 0 to QUEUE_DEPTH + 1 do
      if i < count & list[i].header.age < list[count].header.age then
        error "an older header was dropped";
      end;
    end;
    drops[list[count].header.slot] := true;
  end;
  for s: slot_t do
    cover "drop while its slot is between lookup and write-back"
      drops[s] & (issue & head.slot = s | lookup.busy & lookup.header.slot = s
                  | update.busy & update.slot = s);
  end;

  -- S5 write-back, through the write port at the end of this cycle
  if update.busy then
    if update.entry.valid then
      table[update.slot].tag := update.entry.tag;
      table[update.slot].reads := update.entry.reads;
      table[update.slot].untracked := update.entry.untracked;
    else
      undefine table[update.slot];
    end;
    valid_flops[update.slot] := update.entry.valid;
  end;

  -- Mark flops: set by a drop, cleared when the slot is read (or, in the
  -- faulty variant, when it is written back)
  for s: slot_t do
    if MARK_SET_WINS = 1 & drops[s] then
      mark_flops[s] := true;
    elsif issue & MARK_CLEAR_AT_WRITE = 0 & head.slot = s then
      mark_flops[s] := false;
    elsif update.busy & MARK_CLEAR_AT_WRITE = 1 & update.slot = s then
      mark_flops[s] := false;
    elsif drops[s] then
      mark_flops[s] := true;
    end;
  end;

  -- sequential model takes last cycle's drops after this cycle's update
  for s: slot_t do
    if reference_drops[s] then
      reference[s].untracked := true;
    end;
    reference_drops[s] := drops[s];
  end;

  if queue_count > 0 & !issue then
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;
  cover "queue idle for two cycles" stall_cycles = 2;

  -- registers
  update := next_update;
  lookup := next_lookup;
  undefine queue;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < count then
      queue[i] := list[i];
      if queue[i].header.age < OLDEST_AGE then
        queue[i].header.age := queue[i].header.age + 1;
      end;
    end;
  end;
  queue_count := count;
end;

ruleset lane0: host_input_t; lane1: device_input_t do
  rule "cycle"
    !(device_last_prompt & lane1 > ADDRESSES)
  ==>
  begin
    cycle(lane0, lane1);
  end;
end;

startstate "empty bank"
begin
  undefine queue;
  queue_count := 0;
  undefine lookup;
  lookup.busy := false;
  undefine update;
  update.busy := false;
  undefine table;
  for s: slot_t do
    valid_flops[s] := false;
    mark_flops[s] := false;
    reference[s].valid := false;
    undefine reference[s].tag;
    reference[s].reads := 0;
    reference[s].untracked := false;
    reference_drops[s] := false;
  end;
  stall_cycles := 0;
  device_last_prompt := false;
end;

-- With the queue never idle for more than two cycles and a pipeline of
-- fixed length, every header leaves the bank, so no liveness search is run.
invariant "the queue never idles more than two cycles"
  stall_cycles <= 2;
