-- Shadow memory messages

const
  CHANNELS: 2;
  WORDS: 2;
  CAPTURES: 4;
  RESETS: 1;
  STARTS: 1;
  IMAGE_READS: 1;
  HOLD_LIMIT: 2;
  IMAGE_LIMIT: 2;

type
  channel_t: scalarset(CHANNELS);
  index_t: 0..WORDS - 1;
  word_t: 0..3;
  mask_t: 0..3;
  command_t: enum { FULL, PARTIAL, COMPARE, SEED };
  receive_t: enum { IDLE, WAITING };
  grant_t: enum { NONE, CHANNEL, IMAGE };

  event_t: record
    valid: boolean;
    command: command_t;
    index: index_t;
    data: word_t;
    mask: mask_t;
    sequence: 0..CAPTURES - 1;
  end;

  image_request_t: record
    valid: boolean;
    index: index_t;
    wait: 0..IMAGE_LIMIT;
  end;

  image_data_t: record
    valid: boolean;
    index: index_t;
    data: word_t;
  end;

  seed_t: record
    active: boolean;
    started: boolean;
    channel: channel_t;
    next: index_t;
  end;

var
  -- channel side
  captured: array [channel_t] of 0..CAPTURES;
  down: array [channel_t] of boolean;
  fifo: array [channel_t] of event_t;
  dropped: array [channel_t] of boolean;

  -- receive stages and crossbar
  receive: array [channel_t] of receive_t;
  request: array [channel_t] of event_t;

  -- bank
  pointer: channel_t;
  held_wait: array [channel_t] of 0..HOLD_LIMIT + 1;
  image_passed: boolean;
  wrote_last: boolean;
  wrote_before: boolean;
  shadow: array [index_t] of word_t;
  image_request: image_request_t;
  image_data: image_data_t;

  -- register file and seed tracker
  stale: boolean;
  seed_failed: boolean;
  seed: seed_t;
  image_waiting: boolean;

  -- prototype memory and checks
  proto: array [index_t] of word_t;
  raced: array [index_t] of boolean;
  expected: array [channel_t] of 0..CAPTURES;
  gap: array [channel_t] of boolean;
  captures: 0..CAPTURES;
  resets: 0..RESETS;
  starts: 0..STARTS;
  image_reads: 0..IMAGE_READS;
  image_quiet: boolean;

-- Each byte of a word is one bit here, byte 0 in bit 0.
function byte_of(word: word_t; position: 0..1): 0..1;
begin
  if position = 0 then
    return word % 2;
  end;
  return word / 2;
end;

function merge_bytes(old: word_t; data: word_t; mask: mask_t): word_t;
var
  result: word_t;
begin
  result := 0;
  for position: 0..1 do
    if byte_of(mask, position) = 1 then
      result := result + byte_of(data, position) * (position + 1);
    else
      result := result + byte_of(old, position) * (position + 1);
    end;
  end;
  return result;
end;

function is_write(command: command_t): boolean;
begin
  return command = FULL | command = PARTIAL;
end;

function reads(command: command_t): boolean;
begin
  return command = PARTIAL | command = COMPARE;
end;

function write_pending(channel: channel_t; index: index_t): boolean;
begin
  return (fifo[channel].valid & is_write(fifo[channel].command) & fifo[channel].index = index) |
         (request[channel].valid & is_write(request[channel].command) & request[channel].index = index);
end;

function quiet(): boolean;
begin
  for channel: channel_t do
    if fifo[channel].valid | receive[channel] != IDLE | dropped[channel] then
      return false;
    end;
  end;
  return true;
end;

function any_down(): boolean;
begin
  for channel: channel_t do
    if down[channel] then
      return true;
    end;
  end;
  return false;
end;

function core_busy(): boolean;
begin
  for channel: channel_t do
    if request[channel].valid | (fifo[channel].valid & !down[channel]) then
      return true;
    end;
  end;
  return image_request.valid | wrote_last | wrote_before;
end;

procedure fail_seed();
begin
  if seed.active then
    undefine seed;
    seed.active := false;
    seed.started := false;
    seed_failed := true;
  end;
end;

-- Round-robin choice among the channel requests at the bank
function has_selected(): boolean;
begin
  for channel: channel_t do
    if request[channel].valid then
      return true;
    end;
  end;
  return false;
end;

function selected(): channel_t;
var
  choice: channel_t;
begin
  choice := pointer;
  if !request[pointer].valid then
    for channel: channel_t do
      if channel != pointer & request[channel].valid then
        choice := channel;
      end;
    end;
  end;
  return choice;
end;

function selected_reads(): boolean;
begin
  return has_selected() & reads(request[selected()].command);
end;

-- A read is held back when the grant two cycles ago writes in the cycle in
-- which this one would read. The image read goes first, and while it or the
-- selected channel read is held back nothing else is granted.
function arbitrate(): grant_t;
begin
  if image_request.valid then
    if wrote_before then
      return NONE;
    end;
    return IMAGE;
  end;
  if !has_selected() | (wrote_before & selected_reads()) then
    return NONE;
  end;
  return CHANNEL;
end;

function seed_in_order(channel: channel_t; event: event_t): boolean;
begin
  return seed.active & event.command = SEED &
         ((!seed.started & event.index = 0) | (seed.started & seed.channel = channel & event.index = seed.next));
end;

-- Seed tracker view of one channel grant. A SEED granted while no seed is
-- active writes its word and marks the shadow memory stale, because its
-- readback can be older than a write that another channel has delivered.
procedure track_seed(channel: channel_t; event: event_t);
begin
  if event.command = SEED then
    shadow[event.index] := event.data;
    if !seed.active then
      stale := true;
      seed_failed := true;
      return;
    end;
    if seed_in_order(channel, event) then
      if event.index = WORDS - 1 then
        undefine seed;
        seed.active := false;
        seed.started := false;
        stale := false;
      else
        seed.started := true;
        seed.channel := channel;
        seed.next := event.index + 1;
      end;
    else
      fail_seed();
    end;
  elsif is_write(event.command) then
    fail_seed();
  end;
end;

procedure grant_channel(channel: channel_t);
var
  event: event_t;
begin
  event := request[channel];

  -- check the channel order
  if gap[channel] then
    assert event.sequence >= expected[channel] "request granted out of its channel order";
  else
    assert event.sequence = expected[channel] "request granted out of its channel order or lost";
  end;
  expected[channel] := event.sequence + 1;

  -- apply it
  switch event.command
    case FULL:
      shadow[event.index] := event.data;
    case PARTIAL:
      shadow[event.index] := merge_bytes(shadow[event.index], event.data, event.mask);
  end;
  track_seed(channel, event);

  -- release the receive stage
  if receive[channel] != WAITING then
    error "grant without a waiting receive stage";
  end;
  receive[channel] := IDLE;
  undefine request[channel];
  request[channel].valid := false;
  if held_wait[channel] > 0 then
    held_wait[channel] := 0;
    image_passed := false;
  end;

  -- move the pointer past the grant
  for other: channel_t do
    if other != channel then
      pointer := other;
    end;
  end;
end;

startstate
begin
  for channel: channel_t do
    captured[channel] := 0;
    down[channel] := false;
    undefine fifo[channel];
    fifo[channel].valid := false;
    dropped[channel] := false;
    receive[channel] := IDLE;
    undefine request[channel];
    request[channel].valid := false;
    expected[channel] := 0;
    gap[channel] := false;
    held_wait[channel] := 0;
  end;
  for channel: channel_t do
    pointer := channel;
  end;
  image_passed := false;
  wrote_last := false;
  wrote_before := false;
  for index: index_t do
    shadow[index] := 0;
    proto[index] := 0;
    raced[index] := false;
  end;
  undefine image_request;
  image_request.valid := false;
  undefine image_data;
  image_data.valid := false;
  stale := true;
  seed_failed := false;
  undefine seed;
  seed.active := false;
  seed.started := false;
  image_waiting := false;
  captures := 0;
  resets := 0;
  starts := 0;
  image_reads := 0;
  image_quiet := false;
end;

-- Capture one transaction on a channel. A full write sets byte 1 and a
-- partial write sets byte 0, so each write changes the word it hits. A seed
-- readback returns the prototype word, and the host reads back only after it
-- has started a seed.
ruleset channel: channel_t; command: command_t; index: index_t do
rule "capture"
  captures < CAPTURES &
  (command != COMPARE | index = 0) &
  (command != SEED | starts > 0)
==>
var
  event: event_t;
begin
  undefine event;
  event.valid := true;
  event.command := command;
  event.index := index;
  event.sequence := captured[channel];
  switch command
    case FULL:
      event.data := 2;
      proto[index] := event.data;
    case PARTIAL:
      event.mask := 1;
      event.data := 1;
      proto[index] := merge_bytes(proto[index], event.data, event.mask);
    case SEED:
      event.data := proto[index];
  end;
  captured[channel] := captured[channel] + 1;
  captures := captures + 1;

  -- note writes that the free cross-channel order may swap
  for other: channel_t do
    if other != channel & is_write(command) & write_pending(other, index) then
      raced[index] := true;
    end;
  end;
  if image_waiting then
    image_quiet := false;
  end;

  -- enter the event FIFO
  if down[channel] then
    return;
  end;
  if fifo[channel].valid then
    dropped[channel] := true;
    gap[channel] := true;
    return;
  end;
  fifo[channel] := event;
end;
end;

ruleset channel: channel_t do
rule "channel reset"
  resets < RESETS & !down[channel]
==>
begin
  resets := resets + 1;
  down[channel] := true;
  undefine fifo[channel];
  fifo[channel].valid := false;
  gap[channel] := true;
  stale := true;
  fail_seed();
end;

rule "channel reset ends"
  down[channel]
==>
begin
  down[channel] := false;
end;

rule "event lost reaches the core"
  dropped[channel]
==>
begin
  dropped[channel] := false;
  stale := true;
  fail_seed();
end;
end;

-- One core cycle of the top: the bank grants, then every free receive
-- stage pops its FIFO head and sends it to the bank.
rule "core cycle"
  core_busy()
==>
var
  choice: grant_t;
  hold_now: boolean;
  wrote_now: boolean;
  turn: channel_t;
begin
  choice := arbitrate();
  hold_now := wrote_before & selected_reads();
  turn := selected();
  wrote_now := false;

  -- grant
  switch choice
    case IMAGE:
      for channel: channel_t do
        if held_wait[channel] > 0 then
          image_passed := true;
        end;
      end;
      if image_data.valid then
        error "image data sent before the last was taken";
      end;
      image_data.valid := true;
      image_data.index := image_request.index;
      image_data.data := shadow[image_request.index];
      undefine image_request;
      image_request.valid := false;
    case CHANNEL:
      wrote_now := request[turn].command != COMPARE;
      grant_channel(turn);
  end;

  -- keep the pointer on a held read, the image read waiting or not
  if hold_now then
    pointer := turn;
  end;

  -- count the waits from the first cycle a read is held
  for channel: channel_t do
    if request[channel].valid & (held_wait[channel] > 0 | (hold_now & channel = turn)) then
      if image_passed then
        assert held_wait[channel] < HOLD_LIMIT + 1 "held request not granted in time";
      else
        assert held_wait[channel] < HOLD_LIMIT "held request not granted in time";
      end;
      held_wait[channel] := held_wait[channel] + 1;
    end;
  end;
  if image_request.valid then
    assert image_request.wait < IMAGE_LIMIT "image read not granted in time";
    image_request.wait := image_request.wait + 1;
  end;
  wrote_before := wrote_last;
  wrote_last := wrote_now;

  -- pop the FIFO heads
  for channel: channel_t do
    if fifo[channel].valid & !down[channel] & receive[channel] = IDLE then
      if request[channel].valid then
        error "request sent while the last one is at the bank";
      end;
      request[channel] := fifo[channel];
      undefine fifo[channel];
      fifo[channel].valid := false;
      receive[channel] := WAITING;
    end;
  end;
end;

-- Register file. The host starts a seed only with the channels quiet.
rule "seed start"
  starts < STARTS & !seed.active & quiet()
==>
begin
  starts := starts + 1;
  stale := true;
  seed.active := true;
  seed.started := false;
  seed.next := 0;
  if any_down() then
    fail_seed();
  end;
end;

-- Read back the last word, which the seed writes last
rule "image read request"
  image_reads < IMAGE_READS & !image_waiting
==>
begin
  image_reads := image_reads + 1;
  image_waiting := true;
  image_quiet := quiet();
  image_request.valid := true;
  image_request.index := WORDS - 1;
  image_request.wait := 0;
end;

rule "image data reaches the register file"
  image_data.valid
==>
begin
  if !image_waiting then
    error "image data without a request";
  end;
  if image_quiet & quiet() & !stale & !raced[image_data.index] then
    assert image_data.data = proto[image_data.index] "image read differs from the prototype memory";
  end;
  image_waiting := false;
  undefine image_data;
  image_data.valid := false;
end;

-- Let a drained system idle, so that only a stuck one counts as a deadlock
rule "idle"
  !core_busy() & quiet() & !any_down() & !image_waiting
==>
begin
end;

invariant "a current shadow memory matches the prototype memory"
  quiet() & !stale ->
    forall index: index_t do
      raced[index] | shadow[index] = proto[index]
    end;
