-- Shadow bank pipeline

const
  CHANNELS: 2;
  ROWS: 2;
  NO_GRANT: CHANNELS;
  HOLD_LIMIT: 2;

type
  channel_t: 0..CHANNELS - 1;
  source_t: 0..CHANNELS;
  row_t: 0..ROWS - 1;
  word_t: 0..3;
  mask_t: 0..3;
  kind_t: enum { FULL, PARTIAL, COMPARE };
  arrival_t: 0..2;
  variant_t: 0..5;

  head_t: record
    valid: boolean;
    reading: boolean;
    held: 0..HOLD_LIMIT;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    data: word_t;
    mask: mask_t;
  end;

  merge_t: record
    valid: boolean;
    write: boolean;
    row: row_t;
    value: word_t;
  end;

var
  head: array [channel_t] of head_t;
  pointer: channel_t;
  decision: source_t;
  request: request_t;
  merge_stage: request_t;
  merged: merge_t;
  read_data: word_t;
  sram: array [row_t] of word_t;
  reference: array [row_t] of word_t;

-- Each byte of a word is one bit here, byte 0 in bit 0.
function byte_of(word: word_t; index: 0..1): 0..1;
begin
  if index = 0 then
    return word % 2;
  end;
  return word / 2;
end;

function merge_bytes(old: word_t; data: word_t; mask: mask_t): word_t;
var
  result: word_t;
begin
  result := 0;
  for index: 0..1 do
    if byte_of(mask, index) = 1 then
      result := result + byte_of(data, index) * (index + 1);
    else
      result := result + byte_of(old, index) * (index + 1);
    end;
  end;
  return result;
end;

-- Read rule: a grant that reads does so at the next edge, which is where
-- the grant now in the merge stage writes.
function read_blocked(): boolean;
begin
  return merge_stage.valid & merge_stage.kind != COMPARE;
end;

function selected(): source_t;
begin
  if head[pointer].valid then
    return pointer;
  end;
  if head[1 - pointer].valid then
    return 1 - pointer;
  end;
  return NO_GRANT;
end;

function selected_reads(): boolean;
var
  choice: source_t;
begin
  choice := selected();
  return choice != NO_GRANT & head[choice].reading;
end;

-- Hold every grant while the selected request is a read that the read
-- rule holds back, so that a stream of full writes cannot starve it.
function arbitrate(): source_t;
begin
  if read_blocked() & selected_reads() then
    return NO_GRANT;
  end;
  return selected();
end;

-- Choose the command, row and data at the grant, since only the need to
-- read plays a part in arbitration. The disabled byte of a partial write
-- carries 0.
function choice_valid(row: row_t; variant: variant_t): boolean;
begin
  if decision = NO_GRANT then
    return row = 0 & variant = 0;
  end;
  if head[decision].reading then
    return true;
  end;
  return variant < 4;
end;

function partial_mask(variant: variant_t): mask_t;
begin
  return (variant + 1) / 2;
end;

function partial_data(variant: variant_t): word_t;
begin
  switch variant
    case 2: return 1;
    case 4: return 2;
    else return 0;
  end;
end;

function arrival_valid(channel: channel_t; arrival: arrival_t): boolean;
begin
  return arrival = 0 | !head[channel].valid | decision = channel;
end;

procedure load_head(var target: head_t; arrival: arrival_t);
begin
  undefine target;
  target.valid := arrival != 0;
  if arrival != 0 then
    target.reading := arrival = 2;
    if target.reading then
      target.held := 0;
    end;
  end;
end;

startstate
begin
  for channel: channel_t do
    undefine head[channel];
    head[channel].valid := false;
  end;
  pointer := 0;
  undefine request;
  request.valid := false;
  undefine merge_stage;
  merge_stage.valid := false;
  undefine merged;
  merged.valid := false;
  undefine read_data;
  for row: row_t do
    sram[row] := 0;
    reference[row] := 0;
  end;
  decision := arbitrate();
end;

ruleset arrival0: arrival_t; arrival1: arrival_t; row: row_t; variant: variant_t do
rule "clock"
  arrival_valid(0, arrival0) & arrival_valid(1, arrival1) & choice_valid(row, variant)
==>
var
  next_request: request_t;
  next_merged: merge_t;
  sram_data: word_t;
  old: word_t;
  sram_read: boolean;
  sram_write: boolean;
  hold_now: boolean;
  held_channel: source_t;
begin
  hold_now := read_blocked() & selected_reads();
  held_channel := selected();

  -- check the single SRAM port
  sram_read := request.valid & request.kind != FULL;
  sram_write := merged.valid & merged.write;
  assert !(sram_read & sram_write) "SRAM reads and writes in one cycle";

  -- forward select and byte merge
  undefine next_merged;
  next_merged.valid := merge_stage.valid;
  if merge_stage.valid then
    next_merged.write := merge_stage.kind != COMPARE;
    next_merged.row := merge_stage.row;
    if merge_stage.kind != FULL then
      if merged.valid & merged.row = merge_stage.row then
        old := merged.value;
      else
        old := read_data;
      end;
    end;
    switch merge_stage.kind
      case FULL:
        next_merged.value := merge_stage.data;
      case PARTIAL:
        next_merged.value := merge_bytes(old, merge_stage.data, merge_stage.mask);
      else
        next_merged.value := old;
    end;

    -- check against the reference, kept in grant order
    if merge_stage.kind = FULL then
      reference[merge_stage.row] := merge_stage.data;
    elsif merge_stage.kind = PARTIAL then
      reference[merge_stage.row] := merge_bytes(reference[merge_stage.row], merge_stage.data, merge_stage.mask);
    end;
    assert next_merged.value = reference[merge_stage.row] "merged word differs from the reference";
  end;

  -- access the SRAM
  if sram_read then
    sram_data := sram[request.row];
  end;
  if sram_write then
    sram[merged.row] := merged.value;
  end;

  -- load the granted request
  undefine next_request;
  next_request.valid := decision != NO_GRANT;
  if decision != NO_GRANT then
    next_request.row := row;
    if !head[decision].reading then
      next_request.kind := FULL;
      next_request.data := variant;
    elsif variant = 5 then
      next_request.kind := COMPARE;
    else
      next_request.kind := PARTIAL;
      next_request.data := partial_data(variant);
      next_request.mask := partial_mask(variant);
    end;
  end;

  -- move the pointer past a grant, or onto a held request
  if decision != NO_GRANT then
    pointer := (decision + 1) % CHANNELS;
  elsif hold_now then
    pointer := held_channel;
  end;

  -- count the wait from the first cycle a read is held
  for channel: channel_t do
    if head[channel].valid & decision != channel & head[channel].reading then
      if head[channel].held > 0 | (hold_now & channel = held_channel) then
        assert head[channel].held < HOLD_LIMIT "held request not granted in time";
        head[channel].held := head[channel].held + 1;
      end;
    end;
  end;

  -- take new requests
  if arrival0 != 0 | decision = 0 then
    load_head(head[0], arrival0);
  end;
  if arrival1 != 0 | decision = 1 then
    load_head(head[1], arrival1);
  end;

  -- advance the pipeline
  merged := next_merged;
  merge_stage := request;
  request := next_request;
  if sram_read then
    read_data := sram_data;
  else
    undefine read_data;
  end;
  decision := arbitrate();
end;
end;

invariant "SRAM equals the reference once the merged write lands"
  forall row: row_t do
    (merged.valid & merged.write & merged.row = row)
      ? merged.value = reference[row]
      : sram[row] = reference[row]
  end;
