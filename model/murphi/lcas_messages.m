-- ============================================================================
-- lcas_messages.m   LCAS source and sink messages for one group
-- ============================================================================

const
  MEMBERS:       3;
  STATUS_DEPTH:  2;
  BYTE_LIMIT:    4;

  -- 0 toggles on any CTRL or SQ change of a member in the sequence,
  -- 1 on a change of the carrying set counting refused members as not carrying,
  -- 2 on a change of the carrying set taken from the table alone
  RS_ACK_RULE:   0;

  -- multiframes between a word and the payload it governs, less one
  CHANGE_DELAY:  0;

type
  member_t:     scalarset(MEMBERS);
  sq_t:         0..MEMBERS-1;
  length_t:     0..MEMBERS;
  byte_t:       0..BYTE_LIMIT-1;
  ctrl_t:       enum { IDLE, ADD, NORM, EOS, DNU };

  entry_t: record
    ctrl: ctrl_t;
    sq:   sq_t;
  end;

  table_t: array [member_t] of entry_t;

  status_t: record
    fail:   array [member_t] of boolean;
    rs_ack: boolean;
  end;

  operation_t:  enum { READY, ADDING };

var
  -- source
  word:          table_t;
  operation:     operation_t;
  adding:        member_t;
  changed:       boolean;
  awaiting:      boolean;
  seen_fail:     array [member_t] of boolean;
  seen_rs_ack:   boolean;
  sent:          byte_t;

  -- status channel
  status:        array [0..STATUS_DEPTH-1] of status_t;
  status_count:  0..STATUS_DEPTH;

  -- sink
  next_table:    table_t;
  current_table: table_t;
  refused:       array [member_t] of boolean;
  rs_ack:        boolean;
  expected:      byte_t;

-- ----------------------------------------------------------------------------
-- Table helpers
-- ----------------------------------------------------------------------------

function in_sequence(entry: entry_t): boolean;
begin
  return entry.ctrl = NORM | entry.ctrl = EOS | entry.ctrl = DNU;
end;

function carries(entry: entry_t): boolean;
begin
  return entry.ctrl = NORM | entry.ctrl = EOS;
end;

function sequence_length(table: table_t): length_t;
var
  length: length_t;
begin
  length := 0;
  for m: member_t do
    if in_sequence(table[m]) then
      length := length + 1;
    end;
  end;
  return length;
end;

-- EOS goes to the member with the highest SQ when it carries
procedure mark_end(var table: table_t);
var
  length: length_t;
begin
  length := sequence_length(table);
  for m: member_t do
    if carries(table[m]) then
      if table[m].sq = length - 1 then
        table[m].ctrl := EOS;
      else
        table[m].ctrl := NORM;
      end;
    end;
  end;
end;

function legal_step(old_ctrl: ctrl_t; new_ctrl: ctrl_t): boolean;
begin
  switch old_ctrl
    case IDLE:
      return new_ctrl = IDLE | new_ctrl = ADD;
    case ADD:
      return new_ctrl != DNU;
    else
      return new_ctrl != ADD;
  end;
end;

function counted_carrying(entry: entry_t; m: member_t): boolean;
begin
  if RS_ACK_RULE = 1 then
    return carries(entry) & !refused[m];
  else
    return carries(entry);
  end;
end;

function rs_ack_toggles(old_table: table_t; new_table: table_t): boolean;
var
  old_in:  boolean;
  new_in:  boolean;
begin
  for m: member_t do
    if RS_ACK_RULE = 0 then
      old_in := in_sequence(old_table[m]);
      new_in := in_sequence(new_table[m]);
    else
      old_in := counted_carrying(old_table[m], m);
      new_in := counted_carrying(new_table[m], m);
    end;
    if old_in != new_in then
      return true;
    end;
    if old_in & new_in then
      if old_table[m].sq != new_table[m].sq then
        return true;
      end;
      if RS_ACK_RULE = 0 & old_table[m].ctrl != new_table[m].ctrl then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Sink: check the arriving words
-- ----------------------------------------------------------------------------

procedure check_words(old_table: table_t; new_table: table_t);
var
  length: length_t;
  used:   array [sq_t] of boolean;
begin
  for m: member_t do
    if !legal_step(old_table[m].ctrl, new_table[m].ctrl) then
      error "sink: CTRL step not expected in this state";
    end;
  end;

  length := sequence_length(new_table);
  for s: sq_t do
    used[s] := false;
  end;
  for m: member_t do
    if new_table[m].ctrl != IDLE then
      if used[new_table[m].sq] then
        error "sink: two members with one SQ";
      end;
      used[new_table[m].sq] := true;
      if in_sequence(new_table[m]) then
        if new_table[m].sq >= length then
          error "sink: SQ outside the sequence";
        end;
      else
        if new_table[m].sq < length then
          error "sink: ADD member inside the sequence";
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Payload of one multiframe, one byte for each carrying member
-- ----------------------------------------------------------------------------

procedure carry_payload();
var
  on_member:     array [member_t] of byte_t;
  source_order:  array [sq_t] of member_t;
  source_length: length_t;
  sink_order:    array [sq_t] of member_t;
  sink_length:   length_t;
  read_count:    length_t;
  m:             member_t;
begin
  -- source fills in SQ order
  source_length := 0;
  for s: sq_t do
    for k: member_t do
      if carries(word[k]) then
        if word[k].sq = s then
          source_order[source_length] := k;
          source_length := source_length + 1;
          on_member[k] := sent;
          sent := (sent + 1) % BYTE_LIMIT;
        end;
      end;
    end;
  end;

  -- sink reads accepted carrying members in SQ order
  sink_length := 0;
  for s: sq_t do
    for k: member_t do
      if carries(current_table[k]) & !refused[k] then
        if current_table[k].sq = s then
          sink_order[sink_length] := k;
          sink_length := sink_length + 1;
        end;
      end;
    end;
  end;

  -- a byte on a refused member is lost, every other one must arrive once
  read_count := 0;
  for position: sq_t do
    if position < source_length then
      m := source_order[position];
      if refused[m] then
        expected := (expected + 1) % BYTE_LIMIT;
      else
        if read_count >= sink_length then
          error "payload slot filled by the source but not read";
        end;
        if sink_order[read_count] != m then
          error "payload slot read from the wrong member";
        end;
        if on_member[m] != expected then
          error "payload byte lost or repeated";
        end;
        expected := (expected + 1) % BYTE_LIMIT;
        read_count := read_count + 1;
      end;
    end;
  end;
  if read_count != sink_length then
    error "sink reads a member that the source does not fill";
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "group empty"
begin
  for m: member_t do
    undefine word[m];
    word[m].ctrl := IDLE;
    seen_fail[m] := true;
    refused[m] := false;
  end;
  next_table := word;
  current_table := word;
  operation := READY;
  undefine adding;
  changed := false;
  awaiting := false;
  seen_rs_ack := false;
  sent := 0;
  undefine status;
  status_count := 0;
  rs_ack := false;
  expected := 0;
end;

-- ----------------------------------------------------------------------------
-- Source commands, at most one word change a multiframe
-- ----------------------------------------------------------------------------

ruleset m: member_t do

  rule "source starts add"
    operation = READY & !awaiting & !changed & word[m].ctrl = IDLE
  ==>
  begin
    word[m].ctrl := ADD;
    word[m].sq := sequence_length(word);
    operation := ADDING;
    adding := m;
    changed := true;
  end;

  rule "source completes add"
    operation = ADDING & !awaiting & !changed & !seen_fail[m]
  ==>
  begin
    if adding = m then
      word[m].ctrl := NORM;
      mark_end(word);
      operation := READY;
      undefine adding;
      awaiting := true;
      changed := true;
    end;
  end;

  rule "source removes member"
    operation = READY & !awaiting & !changed & in_sequence(word[m])
  ==>
  var
    removed: sq_t;
  begin
    removed := word[m].sq;
    undefine word[m];
    word[m].ctrl := IDLE;
    for k: member_t do
      if in_sequence(word[k]) then
        if word[k].sq > removed then
          word[k].sq := word[k].sq - 1;
        end;
      end;
    end;
    mark_end(word);
    awaiting := true;
    changed := true;
  end;

  rule "source sets DNU on a failed member"
    !awaiting & !changed & carries(word[m]) & seen_fail[m]
  ==>
  begin
    word[m].ctrl := DNU;
    mark_end(word);
    awaiting := true;
    changed := true;
  end;

  rule "source returns a DNU member to use"
    !awaiting & !changed & word[m].ctrl = DNU & !seen_fail[m]
  ==>
  begin
    word[m].ctrl := NORM;
    mark_end(word);
    awaiting := true;
    changed := true;
  end;

  -- delay window, lock or MFI lost and regained, one member at a time
  rule "member refused"
    forall k: member_t do !refused[k] end
  ==>
  begin
    refused[m] := true;
  end;

  rule "member accepted again"
    refused[m]
  ==>
  begin
    refused[m] := false;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Source receives MST and RS-Ack
-- ----------------------------------------------------------------------------

rule "source receives status"
  status_count > 0
==>
begin
  seen_fail := status[0].fail;
  if status[0].rs_ack != seen_rs_ack then
    if !awaiting then
      error "source: RS-Ack toggled with no change outstanding";
    end;
    awaiting := false;
    seen_rs_ack := status[0].rs_ack;
  end;

  for i: 0..STATUS_DEPTH-2 do
    status[i] := status[i + 1];
  end;
  undefine status[STATUS_DEPTH - 1];
  status_count := status_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Multiframe boundary
-- ----------------------------------------------------------------------------

-- The words are taken whole at the boundary, because every accepted member's
-- word is complete before the read position enters the next multiframe.
rule "multiframe boundary"
  status_count < STATUS_DEPTH
==>
var
  old_table: table_t;
begin
  -- words of the ending multiframe
  check_words(next_table, word);

  -- table change
  old_table := current_table;
  if CHANGE_DELAY = 0 then
    current_table := word;
  else
    current_table := next_table;
  end;
  next_table := word;
  if rs_ack_toggles(old_table, current_table) then
    rs_ack := !rs_ack;
  end;

  carry_payload();

  -- MST and RS-Ack go back
  status[status_count].fail := refused;
  status[status_count].rs_ack := rs_ack;
  status_count := status_count + 1;

  changed := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one EOS at most"
  forall a: member_t do
    forall b: member_t do
      (word[a].ctrl = EOS & word[b].ctrl = EOS) -> a = b
    end
  end;

liveness "source can complete every add and remove"
  operation = READY & !awaiting;

cover "three members carry"
  forall m: member_t do carries(current_table[m]) end;

cover "DNU member inside the sequence"
  exists m: member_t do current_table[m].ctrl = DNU & sequence_length(current_table) = MEMBERS end;

cover "add waits for a failed member"
  operation = ADDING & seen_fail[adding];
