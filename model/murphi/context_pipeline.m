-- ============================================================================
-- context_pipeline.m   Context SRAM and group table pipeline, per cycle
-- ============================================================================

const
  MEMBERS:         2;
  BYTES:           4;
  LAST_OFFSET:     3;
  WINDOW:          1;

  -- in-flight context updates of one member that stage 2 takes over the SRAM
  CONTEXT_BYPASS:  2;

  -- the write of the previous cycle wins over the one before it
  NEWEST_FIRST:    true;

  -- stage 2 takes the table written in the previous cycle over its stage 1 read
  TABLE_BYPASS:    true;

type
  member_t:    0..MEMBERS-1;
  count_t:     0..BYTES;
  value_t:     0..1;
  offset_t:    0..LAST_OFFSET;
  position_t:  0..LAST_OFFSET+BYTES-1;

  context_t: record
    count:  count_t;
    parity: value_t;
  end;

  reference_t: record
    valid:    boolean;
    position: position_t;
  end;

  request_t: record
    valid:    boolean;
    member:   member_t;
    value:    value_t;
    expected: context_t;
    data:     context_t;
    collided: boolean;
    table:    reference_t;
  end;

  write_t: record
    valid:   boolean;
    member:  member_t;
    context: context_t;
  end;

var
  offset:        array [member_t] of offset_t;
  context_ram:   array [member_t] of context_t;
  stage0:        request_t;
  stage1:        request_t;
  stage2:        request_t;
  write1:        write_t;
  write2:        write_t;
  group_table:   reference_t;
  table_written: boolean;

  -- reference model, updated in byte order
  issued:        array [member_t] of context_t;
  accepted_max:  reference_t;

-- ----------------------------------------------------------------------------
-- Context update and delay window
-- ----------------------------------------------------------------------------

function updated(context: context_t; value: value_t): context_t;
var
  result: context_t;
begin
  result.count := context.count + 1;
  result.parity := (context.parity + value) % 2;
  return result;
end;

function inside_window(reference: reference_t; position: position_t): boolean;
begin
  if !reference.valid then
    return true;
  elsif position >= reference.position then
    return position - reference.position <= WINDOW;
  else
    return reference.position - position <= WINDOW;
  end;
end;

function moved(reference: reference_t; position: position_t): reference_t;
var
  result: reference_t;
begin
  result := reference;
  if inside_window(reference, position) then
    if !reference.valid then
      result.valid := true;
      result.position := position;
    elsif position > reference.position then
      result.position := position;
    end;
  end;
  return result;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure clock(present: boolean; member: member_t; value: value_t);
var
  write_now:   write_t;
  table_read:  reference_t;
  reference:   reference_t;
  context_in:  context_t;
  position:    position_t;
  m:           member_t;
begin
  table_read := group_table;
  undefine write_now;
  write_now.valid := false;

  -- stage 2: context bypass, update, window
  if stage2.valid then
    m := stage2.member;
    if NEWEST_FIRST & write1.valid & write1.member = m then
      context_in := write1.context;
    elsif CONTEXT_BYPASS >= 2 & write2.valid & write2.member = m then
      context_in := write2.context;
    elsif write1.valid & write1.member = m then
      context_in := write1.context;
    else
      if stage2.collided then
        error "context read that met its own write was used";
      end;
      context_in := stage2.data;
    end;

    if context_in != stage2.expected then
      error "update does not see every earlier byte of its member";
    end;

    write_now.valid := true;
    write_now.member := m;
    write_now.context := updated(context_in, stage2.value);

    if TABLE_BYPASS & table_written then
      reference := group_table;
    else
      reference := stage2.table;
    end;
    position := offset[m] + context_in.count;
    group_table := moved(reference, position);
    table_written := true;

    accepted_max := moved(accepted_max, offset[m] + stage2.expected.count);
    if group_table != accepted_max then
      error "group reference is not the maximum accepted position";
    end;
  else
    table_written := false;
  end;

  -- stage 1 to 2, table read
  stage2 := stage1;
  if stage2.valid then
    stage2.table := table_read;
  end;

  -- stage 0 to 1, context read
  -- A write is done in the cycle after it is presented, together with the read
  -- presented beside it, so a read of the same row returns nothing usable.
  stage1 := stage0;
  if stage1.valid then
    stage1.data := context_ram[stage1.member];
    stage1.collided := write_now.valid & write_now.member = stage1.member;
  end;

  -- port 0 write
  if write_now.valid then
    context_ram[write_now.member] := write_now.context;
  end;
  write2 := write1;
  write1 := write_now;

  -- new byte
  undefine stage0;
  stage0.valid := false;
  if present then
    stage0.valid := true;
    stage0.member := member;
    stage0.value := value;
    stage0.expected := issued[member];
    issued[member] := updated(issued[member], value);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start, one per pair of member offsets
-- ----------------------------------------------------------------------------

ruleset first: offset_t; second: offset_t do
  startstate "members at their offsets"
  begin
    offset[0] := first;
    offset[1] := second;
    for m: member_t do
      context_ram[m].count := 0;
      context_ram[m].parity := 0;
      issued[m] := context_ram[m];
    end;
    undefine stage0;
    stage0.valid := false;
    stage1 := stage0;
    stage2 := stage0;
    undefine write1;
    write1.valid := false;
    write2 := write1;
    undefine group_table;
    group_table.valid := false;
    accepted_max := group_table;
    table_written := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Cycles, with or without a member byte
-- ----------------------------------------------------------------------------

ruleset member: member_t; value: value_t do
  rule "cycle with a byte"
    issued[member].count < BYTES
  ==>
  begin
    clock(true, member, value);
  end;
endruleset;

rule "cycle without a byte"
  stage0.valid | stage1.valid | stage2.valid
==>
begin
  clock(false, 0, 0);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no update lost"
  (!stage0.valid & !stage1.valid & !stage2.valid)
    -> forall m: member_t do context_ram[m] = issued[m] end;

cover "update taken from the write two cycles back"
  stage2.valid & write2.valid & write2.member = stage2.member
    & !(write1.valid & write1.member = stage2.member);

cover "read that met its write reaches stage 2"
  stage2.valid & stage2.collided;

cover "byte outside the window"
  stage2.valid & !inside_window(accepted_max, offset[stage2.member] + stage2.expected.count);
