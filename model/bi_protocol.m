-- Back-invalidate messages between a host, a device and the checker's rules

const
  ADDRESSES: 2;
  CHANNEL_DEPTH: 4;

  -- Variant settings, rewritten by run.sh. The rule bit is held at the base
  -- rule (0), at the new rule (1), or changed by the ring at any time (2).
  -- The two codes are what the new rule writes for a BISnp that finds no
  -- read and when the read of a code 4 entry completes. Both are 0 as
  -- specified, and the variants try 5 (a code of its own) and 4 (the
  -- completion leaves the code as it is). SERVE_IN_SNOOP lets the
  -- device serve a read while its own BISnp is open: never (0), always (1),
  -- or for a BISnp checked under the new rule (2). A BISnp may always reach
  -- the host ahead of an earlier MemData to its line, and DATA_PASSES_SNOOP
  -- says whether a MemData may pass an earlier BISnp. RULE_FOUR_NO_READ puts
  -- back a clause that rule 4 once had (a conflict with the handshake at none
  -- and no read pending), to show what it flags.
  RULE_BIT_MODE: 0;
  ECO_NO_READ_CODE: 0;
  ECO_READ_DONE_CODE: 0;
  SERVE_IN_SNOOP: 0;
  DATA_PASSES_SNOOP: 1;
  RULE_FOUR_NO_READ: 0;
  EARLY_ACK: 0;
  CHECKER_FAULT: 0;

  -- handshake codes
  NONE: 0;
  EXPECTED: 1;
  CONFLICT: 2;
  ACKED: 3;
  EXPECTED_UNTIL_READ: 4;
  AFTER_READ: 5;

  NO_RULE: 8;

type
  address_t: 0..ADDRESSES-1;
  version_t: 0..1;
  count_t: 0..7;
  handshake_t: 0..7;
  verdict_t: 0..8;

  opcode_t: enum {
    MEM_RD, MEM_CLN_EVCT, BI_CONFLICT, MEM_WR, BIRSP_I,
    BISNP_INV, CMP, BI_CONFLICT_ACK, MEM_DATA
  };

  channel_t: enum { REQ, RWD, BIRSP, BISNP, NDR, DRS };

  message_t: record
    opcode: opcode_t;
    address: address_t;
    data: version_t;
  end;

  fifo_t: record
    count: 0..CHANNEL_DEPTH;
    slots: array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  line_t: enum { INVALID, EXCLUSIVE, MODIFIED };
  host_snoop_t: enum { IDLE, AWAIT_ACK, OWED };

  host_t: record
    line: line_t;
    data: version_t;
    read_pending: boolean;
    write_pending: boolean;
    snoop: host_snoop_t;
  end;

  -- uncovered: a read was served while the BISnp was open and no
  -- BIConflict has come since, so a BIRspI may not cover its data
  device_t: record
    data: version_t;
    granted: boolean;
    snoop_open: boolean;
    held_read: boolean;
    uncovered: boolean;
  end;

  entry_t: record
    reads: count_t;
    writes: count_t;
    snoop_open: boolean;
    handshake: handshake_t;
  end;

  -- what the probe has seen, kept as plain facts of the link
  link_t: record
    reads: 0..1;
    writes: 0..1;
    snoop_open: boolean;
    conflict: 0..2;
    snoop_met_read: boolean;
    snoop_eco: boolean;
    data_behind_snoop: boolean;
    snoop_behind_data: boolean;
    ack_behind_data: boolean;
  end;

var
  host: array [address_t] of host_t;
  device: array [address_t] of device_t;
  channels: array [channel_t] of fifo_t;
  table: array [address_t] of entry_t;
  link: array [address_t] of link_t;
  rule_bit: boolean;

-- Checker rules

procedure apply(var e: entry_t; opcode: opcode_t; var verdict: verdict_t);
begin
  verdict := NO_RULE;
  switch opcode
  case MEM_RD:
    assert e.reads < 7 "read count saturates";
    e.reads := e.reads + 1;

  case MEM_WR, MEM_CLN_EVCT:
    assert e.writes < 7 "write count saturates";
    e.writes := e.writes + 1;

  case MEM_DATA:
    if e.reads = 0 then
      verdict := 0;
    else
      cover "read done in code 4" RULE_BIT_MODE = 0 | e.handshake = EXPECTED_UNTIL_READ;
      e.reads := e.reads - 1;
      if e.reads = 0 & e.handshake = EXPECTED_UNTIL_READ then
        e.handshake := ECO_READ_DONE_CODE;
      end;
    end;

  case CMP:
    if e.writes = 0 then
      verdict := 1;
    else
      e.writes := e.writes - 1;
    end;

  case BISNP_INV:
    if e.snoop_open then
      verdict := 2;
    else
      e.snoop_open := true;
      if rule_bit then
        if e.reads > 0 then
          e.handshake := EXPECTED_UNTIL_READ;
        else
          e.handshake := ECO_NO_READ_CODE;
        end;
      else
        e.handshake := (e.reads > 0) ? EXPECTED : NONE;
      end;
    end;

  case BIRSP_I:
    if !e.snoop_open then
      verdict := 3;
    else
      if e.handshake = EXPECTED | e.handshake = CONFLICT
         | e.handshake = EXPECTED_UNTIL_READ then
        verdict := 6;
      end;
      e.snoop_open := false;
      e.handshake := NONE;
    end;

  -- Rule 4 is the same under both rules, so a BIConflict is taken in codes
  -- 0, 1, 4 and 5 alike while a BISnp is open.
  case BI_CONFLICT:
    if !e.snoop_open | e.handshake = CONFLICT | e.handshake = ACKED
       | (RULE_FOUR_NO_READ = 1 & e.handshake = NONE & e.reads = 0) then
      verdict := 4;
    else
      e.handshake := CONFLICT;
    end;

  case BI_CONFLICT_ACK:
    if e.handshake != CONFLICT then
      verdict := 5;
    else
      if e.reads > 0 & CHECKER_FAULT = 0 then
        verdict := 7;
      end;
      e.handshake := ACKED;
    end;
  end;
end;

-- The rule that a header must raise, where the link alone shows it illegal

function expected_rule(a: address_t; opcode: opcode_t): verdict_t;
begin
  switch opcode
  case MEM_DATA:
    if link[a].reads = 0 then return 0; end;

  case CMP:
    if link[a].writes = 0 then return 1; end;

  case BISNP_INV:
    if link[a].snoop_open then return 2; end;

  case BIRSP_I:
    if !link[a].snoop_open then return 3; end;
    if link[a].conflict = 1 then return 6; end;
    if link[a].conflict = 0 & link[a].snoop_met_read then return 6; end;

  case BI_CONFLICT:
    if !link[a].snoop_open | link[a].conflict != 0 then return 4; end;

  case BI_CONFLICT_ACK:
    if link[a].conflict != 1 then return 5; end;
    if link[a].reads > 0 then return 7; end;
  else
  end;
  return NO_RULE;
end;

-- Link

function carries(c: channel_t; opcode: opcode_t; a: address_t): boolean;
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channels[c].count then
      if channels[c].slots[i].opcode = opcode
         & channels[c].slots[i].address = a then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure note(a: address_t; opcode: opcode_t);
begin
  switch opcode
  case MEM_RD:
    link[a].reads := link[a].reads + 1;

  case MEM_WR, MEM_CLN_EVCT:
    link[a].writes := link[a].writes + 1;

  case MEM_DATA:
    link[a].reads := link[a].reads - 1;
    link[a].snoop_met_read := false;
    link[a].data_behind_snoop := carries(BISNP, BISNP_INV, a);

  case CMP:
    link[a].writes := link[a].writes - 1;

  case BISNP_INV:
    link[a].snoop_open := true;
    link[a].conflict := 0;
    link[a].snoop_met_read := link[a].reads > 0;
    link[a].snoop_eco := rule_bit;
    link[a].snoop_behind_data := carries(DRS, MEM_DATA, a);

  case BIRSP_I:
    link[a].snoop_open := false;
    link[a].conflict := 0;
    link[a].snoop_met_read := false;

  case BI_CONFLICT:
    link[a].conflict := 1;

  case BI_CONFLICT_ACK:
    link[a].conflict := 2;
    link[a].ack_behind_data := carries(DRS, MEM_DATA, a);
  end;
end;

-- Every header is checked as it passes the probe. Headers of the two
-- directions that do not depend on each other pass in either order among
-- the interleavings, which covers the one-cycle skew. A legal header that
-- raises a rule is an error of the rules.
procedure post(c: channel_t; opcode: opcode_t; a: address_t; data: version_t);
var
  verdict: verdict_t;
begin
  note(a, opcode);
  apply(table[a], opcode, verdict);
  switch verdict
  case 0: error "legal header raised rule 0";
  case 1: error "legal header raised rule 1";
  case 2: error "legal header raised rule 2";
  case 3: error "legal header raised rule 3";
  case 4: error "legal header raised rule 4";
  case 5: error "legal header raised rule 5";
  case 6: error "legal header raised rule 6";
  case 7: error "legal header raised rule 7";
  else
  end;

  assert channels[c].count < CHANNEL_DEPTH "channel overflow";
  alias slot: channels[c].slots[channels[c].count] do
    slot.opcode := opcode;
    slot.address := a;
    if opcode = MEM_DATA | opcode = MEM_WR then
      slot.data := data;
    else
      undefine slot.data;
    end;
  end;
  channels[c].count := channels[c].count + 1;
end;

function heads(c: channel_t; opcode: opcode_t; a: address_t): boolean;
begin
  return channels[c].count > 0
         & channels[c].slots[0].opcode = opcode & channels[c].slots[0].address = a;
end;

procedure pop(c: channel_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < channels[c].count then
      channels[c].slots[i] := channels[c].slots[i + 1];
    end;
  end;
  channels[c].count := channels[c].count - 1;
  undefine channels[c].slots[channels[c].count];
end;

function may_serve_in_snoop(a: address_t): boolean;
begin
  return SERVE_IN_SNOOP = 1 | (SERVE_IN_SNOOP = 2 & link[a].snoop_eco);
end;

-- Device actions

procedure serve(a: address_t);
begin
  post(DRS, MEM_DATA, a, device[a].data);
  device[a].granted := true;
  if device[a].snoop_open then
    device[a].uncovered := true;
  end;
end;

ruleset a: address_t do
  rule "device sends BISnp"
    !device[a].snoop_open
  ==>
  begin
    device[a].snoop_open := true;
    device[a].uncovered := false;
    post(BISNP, BISNP_INV, a, 0);
  end;
end;

-- Device receives

ruleset a: address_t do
  rule "device takes MemRd and serves it"
    heads(REQ, MEM_RD, a) & (!device[a].snoop_open | may_serve_in_snoop(a))
  ==>
  begin
    pop(REQ);
    serve(a);
  end;

  rule "device takes MemRd and holds it behind its BISnp"
    heads(REQ, MEM_RD, a) & device[a].snoop_open
  ==>
  begin
    pop(REQ);
    assert !device[a].held_read "second read held";
    device[a].held_read := true;
  end;

  rule "device takes MemClnEvct"
    heads(REQ, MEM_CLN_EVCT, a)
  ==>
  begin
    pop(REQ);
    device[a].granted := false;
    post(NDR, CMP, a, 0);
  end;

  -- The acknowledge follows every MemData already sent, including a held
  -- read served here, unless the early-ack variant is chosen.
  rule "device takes BIConflict"
    heads(REQ, BI_CONFLICT, a)
  ==>
  begin
    pop(REQ);
    assert device[a].snoop_open "BIConflict without an open BISnp";
    if device[a].held_read & EARLY_ACK = 0 then
      device[a].held_read := false;
      serve(a);
    end;
    device[a].uncovered := false;
    post(NDR, BI_CONFLICT_ACK, a, 0);
  end;

  rule "device takes MemWr"
    heads(RWD, MEM_WR, a)
  ==>
  begin
    device[a].data := channels[RWD].slots[0].data;
    pop(RWD);
    device[a].granted := false;
    post(NDR, CMP, a, 0);
  end;

  -- On BIRspI the device writes the line, which is what its BISnpInv was
  -- for, unless a read served during the BISnp may still be uncovered.
  rule "device takes BIRsp"
    heads(BIRSP, BIRSP_I, a)
  ==>
  begin
    pop(BIRSP);
    assert device[a].snoop_open "BIRsp without an open BISnp";
    device[a].snoop_open := false;
    device[a].granted := device[a].uncovered;
    device[a].uncovered := false;
    if !device[a].granted then
      device[a].data := 1 - device[a].data;
    end;
    if device[a].held_read then
      device[a].held_read := false;
      serve(a);
    end;
  end;
end;

-- Host actions

ruleset a: address_t do
  rule "host sends MemRd"
    host[a].line = INVALID & !host[a].read_pending & !host[a].write_pending
    & host[a].snoop != AWAIT_ACK
  ==>
  begin
    host[a].read_pending := true;
    post(REQ, MEM_RD, a, 0);
  end;

  rule "host writes its copy"
    host[a].line = EXCLUSIVE
  ==>
  begin
    host[a].line := MODIFIED;
    host[a].data := 1 - host[a].data;
  end;

  rule "host sends MemWr"
    host[a].line = MODIFIED & !host[a].write_pending
  ==>
  begin
    host[a].line := INVALID;
    host[a].write_pending := true;
    post(RWD, MEM_WR, a, host[a].data);
    undefine host[a].data;
  end;

  rule "host sends MemClnEvct"
    host[a].line = EXCLUSIVE & !host[a].write_pending
  ==>
  begin
    host[a].line := INVALID;
    undefine host[a].data;
    host[a].write_pending := true;
    post(REQ, MEM_CLN_EVCT, a, 0);
  end;

  -- A modified line is written back, and the answer waits for its Cmp.
  rule "host answers the BISnp"
    host[a].snoop = OWED & !host[a].write_pending
  ==>
  begin
    if host[a].line = MODIFIED then
      host[a].line := INVALID;
      host[a].write_pending := true;
      post(RWD, MEM_WR, a, host[a].data);
      undefine host[a].data;
    else
      host[a].line := INVALID;
      undefine host[a].data;
      host[a].snoop := IDLE;
      post(BIRSP, BIRSP_I, a, 0);
    end;
  end;
end;

-- Host receives

ruleset a: address_t do
  rule "host takes MemData"
    heads(DRS, MEM_DATA, a)
    & (!link[a].data_behind_snoop | DATA_PASSES_SNOOP = 1)
  ==>
  begin
    assert host[a].read_pending "MemData without a read";
    cover "MemData passed its BISnp"
      DATA_PASSES_SNOOP = 0 | SERVE_IN_SNOOP = 0 | link[a].data_behind_snoop;
    host[a].line := EXCLUSIVE;
    host[a].data := channels[DRS].slots[0].data;
    host[a].read_pending := false;
    pop(DRS);
    link[a].data_behind_snoop := false;
    link[a].snoop_behind_data := false;
    link[a].ack_behind_data := false;
  end;

  rule "host takes BISnp"
    heads(BISNP, BISNP_INV, a)
  ==>
  begin
    pop(BISNP);
    assert host[a].snoop = IDLE "second BISnp at the host";
    cover "BISnp passed MemData" link[a].snoop_behind_data;
    link[a].data_behind_snoop := false;
    link[a].snoop_behind_data := false;
    if host[a].read_pending then
      host[a].snoop := AWAIT_ACK;
      post(REQ, BI_CONFLICT, a, 0);
    else
      host[a].snoop := OWED;
    end;
  end;

  rule "host takes Cmp"
    heads(NDR, CMP, a)
  ==>
  begin
    pop(NDR);
    assert host[a].write_pending "Cmp without a write";
    host[a].write_pending := false;
  end;

  rule "host takes BIConflictAck"
    heads(NDR, BI_CONFLICT_ACK, a) & !link[a].ack_behind_data
  ==>
  begin
    pop(NDR);
    assert host[a].snoop = AWAIT_ACK "BIConflictAck without a BIConflict";
    host[a].snoop := OWED;
  end;
end;

-- Ring

rule "ring changes the rule bit"
  RULE_BIT_MODE = 2
==>
begin
  rule_bit := !rule_bit;
end;

-- Illegal headers, checked against a copy of the entry

ruleset a: address_t; opcode: opcode_t do
  rule "illegal header is flagged"
    expected_rule(a, opcode) != NO_RULE
  ==>
  var
    e: entry_t;
    verdict: verdict_t;
  begin
    e := table[a];
    apply(e, opcode, verdict);
    cover "rule 0 injected" verdict = 0;
    cover "rule 1 injected" verdict = 1;
    cover "rule 2 injected" verdict = 2;
    cover "rule 3 injected" verdict = 3;
    cover "rule 4 injected" verdict = 4;
    cover "rule 5 injected" verdict = 5;
    cover "rule 6 injected" verdict = 6;
    cover "rule 7 injected" verdict = 7;
    if verdict != expected_rule(a, opcode) then
      error "illegal header not flagged by its rule";
    end;
  end;
end;

startstate "reset"
begin
  for a: address_t do
    host[a].line := INVALID;
    undefine host[a].data;
    host[a].read_pending := false;
    host[a].write_pending := false;
    host[a].snoop := IDLE;

    device[a].data := 0;
    device[a].granted := false;
    device[a].snoop_open := false;
    device[a].held_read := false;
    device[a].uncovered := false;

    table[a].reads := 0;
    table[a].writes := 0;
    table[a].snoop_open := false;
    table[a].handshake := NONE;

    link[a].reads := 0;
    link[a].writes := 0;
    link[a].snoop_open := false;
    link[a].conflict := 0;
    link[a].snoop_met_read := false;
    link[a].snoop_eco := false;
    link[a].data_behind_snoop := false;
    link[a].snoop_behind_data := false;
    link[a].ack_behind_data := false;
  end;

  for c: channel_t do
    channels[c].count := 0;
    undefine channels[c].slots;
  end;

  rule_bit := RULE_BIT_MODE = 1;
end;

-- Properties

invariant "host holds no line the device believes invalidated"
  forall a: address_t do
    !device[a].granted -> host[a].line = INVALID & !carries(DRS, MEM_DATA, a)
  end;

invariant "host copy equals memory"
  forall a: address_t do
    host[a].line = EXCLUSIVE -> host[a].data = device[a].data
  end;

invariant "checker entry matches the link"
  forall a: address_t do
    table[a].reads = link[a].reads & table[a].writes = link[a].writes
    & table[a].snoop_open = link[a].snoop_open
  end;

cover "handshake acked"
  exists a: address_t do table[a].handshake = ACKED end;

cover "device wrote the line"
  exists a: address_t do device[a].data = 1 end;

cover "host modified the line"
  exists a: address_t do host[a].line = MODIFIED end;

cover "BISnp met a pending read"
  exists a: address_t do
    table[a].handshake = EXPECTED | table[a].handshake = EXPECTED_UNTIL_READ
  end;

cover "base code under the new rule"
  RULE_BIT_MODE != 2
  | exists a: address_t do table[a].handshake = EXPECTED & rule_bit end;

cover "new code under the base rule"
  RULE_BIT_MODE != 2
  | exists a: address_t do
      (table[a].handshake = EXPECTED_UNTIL_READ | table[a].handshake = AFTER_READ) & !rule_bit
    end;

liveness "every flow can finish"
  forall c: channel_t do channels[c].count = 0 end
  & forall a: address_t do
      !host[a].read_pending & !host[a].write_pending & host[a].snoop = IDLE
      & !device[a].snoop_open & !device[a].held_read
    end;
