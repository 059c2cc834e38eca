-- SIZES
const
  BANKS        : 2;
  ENTRIES      : 2;    -- packets per bank
  RASTER_BEATS : 2;    -- raster buffer, in credits
  MAX_BARRIERS : 2;
  PACKET_MOD   : 8;    -- twice the packets in flight, so an entry's old and new packet differ
  BEAT_MOD     : 16;
  EPOCH_MOD    : 4;
  WINDOW       : 8;    -- beats an eye can lag behind ingress
  WRITE_DEPTH  : 2;

type
  Bank     : 0..BANKS-1;
  Entry    : 0..ENTRIES-1;
  Eye      : scalarset(2);         -- left and right are alike
  Word     : 0..2*ENTRIES-1;
  Packet   : 0..PACKET_MOD-1;
  Beat     : 0..BEAT_MOD-1;
  Epoch    : 0..EPOCH_MOD-1;
  Credits  : 0..RASTER_BEATS;
  Backlog  : 0..WINDOW;
  Barriers : 0..MAX_BARRIERS;

  BeatMessage : record
    packet  : Packet;
    last    : boolean;
    barrier : boolean;
    epoch   : Epoch;
  end;

  BankEntry : record
    words   : 0..2;                -- words written
    packet  : Packet;
    barrier : boolean;
    epoch   : Epoch;
    pending : array [Eye] of boolean;
  end;

  Outstanding : record
    last  : Beat;                  -- position of the end beat
    token : array [Eye] of boolean;
  end;

var
  -- INGRESS
  next_packet   : Packet;
  next_last     : boolean;
  next_barrier  : boolean;         -- type of the open packet, idle at a header
  next_epoch    : Epoch;
  free_entries  : array [Bank] of 0..ENTRIES;

  -- WRITE BUS
  write_bus     : array [0..WRITE_DEPTH-1] of BeatMessage;
  write_count   : 0..WRITE_DEPTH;

  -- BANKS
  entry         : array [Bank] of array [Entry] of BankEntry;
  drive_word    : array [Bank] of array [Eye] of Word;
  bank_epoch    : array [Bank] of Epoch;
  release       : array [Bank] of boolean;    -- released epoch on its way

  -- SEQUENCERS
  accepted      : array [Eye] of Backlog;     -- accepted beats not yet granted
  next_grant    : array [Eye] of Beat;
  credits       : array [Eye] of Credits;
  grants        : array [Eye] of array [0..RASTER_BEATS-1] of Beat;
  grant_count   : array [Eye] of 0..RASTER_BEATS;

  -- MATCHER
  barrier       : array [0..MAX_BARRIERS-1] of Outstanding;
  barrier_count : Barriers;
  retired       : Epoch;
  holding       : boolean;                    -- limit held until every bank has the epoch
  held_last     : Beat;
  token_error   : array [Eye] of boolean;

  -- RASTER CORES
  buffered      : array [Eye] of Credits;
  unsent        : array [Eye] of Credits;     -- buffer not yet handed over as credits
  expect_packet : array [Eye] of Packet;
  expect_last   : array [Eye] of boolean;
  tokens_owed   : array [Eye] of Barriers;
  spurious_left : array [Eye] of boolean;     -- one spurious token per eye and run

-- POSITIONS
function bank_of(packet : Packet) : Bank;
begin
  return packet % BANKS;
end;

function entry_of(packet : Packet) : Entry;
begin
  return (packet / BANKS) % ENTRIES;
end;

function position(packet : Packet; last : boolean) : Beat;
begin
  if last then
    return (2 * packet + 1) % BEAT_MOD;
  end;
  return (2 * packet) % BEAT_MOD;
end;

-- Positions wrap, so compare them inside the window an eye can lag.
function not_after(a : Beat; b : Beat) : boolean;
begin
  return (b + BEAT_MOD - a) % BEAT_MOD <= WINDOW;
end;

function within_limit(beat : Beat) : boolean;
begin
  if holding then
    return not_after(beat, held_last);
  elsif barrier_count > 0 then
    return not_after(beat, barrier[0].last);
  end;
  return true;
end;

function write_pending(beat : Beat) : boolean;
begin
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_count then
      if not_after(position(write_bus[i].packet, write_bus[i].last), beat) then
        return true;
      end;
    end;
  end;
  return false;
end;

function grant_queued(bank : Bank) : boolean;
begin
  for e : Eye do
    for i := 0 to RASTER_BEATS-1 do
      if i < grant_count[e] then
        if (grants[e][i] / 2) % BANKS = bank then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function entries_held(bank : Bank) : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for i : Entry do
    if entry[bank][i].words > 0 then
      count := count + 1;
    end;
  end;
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_count then
      if !write_bus[i].last & bank_of(write_bus[i].packet) = bank then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- INGRESS
procedure broadcast(last : boolean);
begin
  write_bus[write_count].packet  := next_packet;
  write_bus[write_count].last    := last;
  write_bus[write_count].barrier := next_barrier;
  write_bus[write_count].epoch   := next_epoch;
  write_count := write_count + 1;
  for e : Eye do
    accepted[e] := accepted[e] + 1;
  end;
end;

ruleset is_barrier : boolean do
  rule "ingress accepts a header"
    !next_last & write_count < WRITE_DEPTH &
    free_entries[bank_of(next_packet)] > 0 & barrier_count < MAX_BARRIERS
  ==>
  begin
    free_entries[bank_of(next_packet)] := free_entries[bank_of(next_packet)] - 1;
    next_barrier := is_barrier;
    broadcast(false);

    -- The matcher holds the barrier before any notice behind it can reach a sequencer.
    if is_barrier then
      barrier[barrier_count].last := position(next_packet, true);
      for e : Eye do
        barrier[barrier_count].token[e] := false;
      end;
      barrier_count := barrier_count + 1;
    end;
    next_last := true;
  end;
end;

rule "ingress accepts an end beat"
  next_last & write_count < WRITE_DEPTH
==>
begin
  broadcast(true);
  if next_barrier then
    next_epoch := (next_epoch + 1) % EPOCH_MOD;
  end;
  next_packet := (next_packet + 1) % PACKET_MOD;
  next_last := false;
  undefine next_barrier;
end;

-- BANK WRITE
rule "bank takes a write beat"
  write_count > 0
==>
var
  beat : BeatMessage;
begin
  beat := write_bus[0];
  for i := 0 to WRITE_DEPTH-1 do
    if i + 1 < write_count then
      write_bus[i] := write_bus[i+1];
    end;
  end;
  undefine write_bus[write_count-1];
  write_count := write_count - 1;

  alias slot : entry[bank_of(beat.packet)][entry_of(beat.packet)] do
    if !beat.last then
      if slot.words != 0 then
        error "entry rewritten before both eyes took it";
      end;
      slot.words   := 1;
      slot.packet  := beat.packet;
      slot.barrier := beat.barrier;
      slot.epoch   := beat.epoch;
      for e : Eye do
        slot.pending[e] := true;
      end;
    else
      if slot.words != 1 | slot.packet != beat.packet then
        error "end beat written without its header";
      end;
      slot.words := 2;
    end;
  end;
end;

-- SEQUENCERS
ruleset e : Eye do
  rule "sequencer grants"
    accepted[e] > 0 & credits[e] > 0 & within_limit(next_grant[e])
  ==>
  begin
    if grant_count[e] = RASTER_BEATS then
      error "grant without a credit";
    end;
    grants[e][grant_count[e]] := next_grant[e];
    grant_count[e] := grant_count[e] + 1;
    next_grant[e] := (next_grant[e] + 1) % BEAT_MOD;
    accepted[e] := accepted[e] - 1;
    credits[e] := credits[e] - 1;
  end;
end;

-- RASTER CORE RECEIVE
procedure receive(e : Eye; beat : BeatMessage);
begin
  if buffered[e] = RASTER_BEATS then
    error "raster buffer overflow";
  end;
  if beat.packet != expect_packet[e] | beat.last != expect_last[e] then
    error "beat out of stream order";
  end;
  -- Retirement needs both tokens, so the epoch can't run ahead of it.
  if beat.epoch != retired & (beat.epoch + EPOCH_MOD - retired) % EPOCH_MOD <= MAX_BARRIERS then
    error "beat passed a barrier before both tokens";
  end;

  buffered[e] := buffered[e] + 1;
  if beat.last then
    if beat.barrier then
      tokens_owed[e] := tokens_owed[e] + 1;
    end;
    expect_packet[e] := (expect_packet[e] + 1) % PACKET_MOD;
  end;
  expect_last[e] := !beat.last;
end;

procedure return_credit(e : Eye);
begin
  if credits[e] = RASTER_BEATS then
    error "credit counter overflow";
  end;
  credits[e] := credits[e] + 1;
end;

-- BANK DRIVE
-- Grants and returns run at a fixed latency, so one queue per eye keeps them in
-- grant order. A grant is delivered only after its own write has left the bus,
-- which is the rule A + G >= W + 1 that the pipeline model checks cycle by cycle.
ruleset e : Eye do
  rule "bank drives on a grant"
    grant_count[e] > 0 & !write_pending(grants[e][0])
  ==>
  var
    beat  : Beat;
    bank  : Bank;
    word  : Word;
    drive : BeatMessage;
  begin
    beat := grants[e][0];
    for i := 0 to RASTER_BEATS-1 do
      if i + 1 < grant_count[e] then
        grants[e][i] := grants[e][i+1];
      end;
    end;
    undefine grants[e][grant_count[e]-1];
    grant_count[e] := grant_count[e] - 1;

    bank := (beat / 2) % BANKS;
    word := drive_word[bank][e];
    alias slot : entry[bank][word / 2] do
      if slot.words <= word % 2 | !slot.pending[e] then
        error "grant before its beat is staged";
      end;
      if position(slot.packet, word % 2 = 1) != beat then
        error "grant drives another word";
      end;
      if slot.epoch != bank_epoch[bank] then
        error "barrier-order error";
      end;

      drive.packet  := slot.packet;
      drive.last    := word % 2 = 1;
      drive.barrier := slot.barrier;
      drive.epoch   := slot.epoch;
      receive(e, drive);
      drive_word[bank][e] := (word + 1) % (2 * ENTRIES);

      if drive.last then
        slot.pending[e] := false;
        if forall other : Eye do !slot.pending[other] end then
          if free_entries[bank] = ENTRIES then
            error "free pulse for a free entry";
          end;
          free_entries[bank] := free_entries[bank] + 1;
          slot.words := 0;
          undefine slot.packet;
          undefine slot.barrier;
          undefine slot.epoch;
          undefine slot.pending;
        end;
      end;
    end;
  end;
end;

-- MATCHER
procedure take_token(e : Eye);
var
  matched : boolean;
begin
  -- The token counts for the oldest barrier still without it, and only once
  -- that barrier's end beat has been granted to this eye.
  matched := false;
  for i := 0 to MAX_BARRIERS-1 do
    if !matched & i < barrier_count then
      if !barrier[i].token[e] then
        matched := true;
        if next_grant[e] = (barrier[i].last + 1) % BEAT_MOD then
          barrier[i].token[e] := true;
        else
          token_error[e] := true;
        end;
      end;
    end;
  end;
  if !matched then
    token_error[e] := true;
  end;
end;

rule "matcher retires a barrier"
  barrier_count > 0 & !holding & forall e : Eye do barrier[0].token[e] end
==>
begin
  held_last := barrier[0].last;
  holding := true;
  for i := 0 to MAX_BARRIERS-1 do
    if i + 1 < barrier_count then
      barrier[i] := barrier[i+1];
    end;
  end;
  undefine barrier[barrier_count-1];
  barrier_count := barrier_count - 1;
  retired := (retired + 1) % EPOCH_MOD;
  for b : Bank do
    release[b] := true;
  end;
end;

-- A token can count as soon as the end beat is granted, before the bank drives
-- it. The released epoch path must therefore be longer than the grant path, and
-- the epoch is delivered only after the grants issued before the retirement.
ruleset b : Bank do
  rule "bank takes the released epoch"
    release[b] & !grant_queued(b)
  ==>
  var
    done : boolean;
  begin
    bank_epoch[b] := retired;
    release[b] := false;

    -- The limit moves past the barrier only once every bank has the epoch.
    done := true;
    for other : Bank do
      if release[other] then
        done := false;
      end;
    end;
    if done then
      holding := false;
      undefine held_last;
    end;
  end;
end;

-- RASTER CORES
ruleset e : Eye do
  rule "raster core consumes a beat"
    buffered[e] > 0
  ==>
  begin
    buffered[e] := buffered[e] - 1;
    return_credit(e);
  end;

  rule "raster core hands over its buffer"
    unsent[e] > 0
  ==>
  begin
    unsent[e] := unsent[e] - 1;
    return_credit(e);
  end;

  rule "raster core returns a token"
    tokens_owed[e] > 0
  ==>
  begin
    tokens_owed[e] := tokens_owed[e] - 1;
    take_token(e);
  end;

  -- Spurious and early tokens: one extra token at any time, also on a
  -- barrier's header while its end beat waits.
  rule "raster core sends a spurious token"
    spurious_left[e]
  ==>
  begin
    spurious_left[e] := false;
    take_token(e);
  end;
end;

-- RESET
startstate
begin
  next_packet := 0;
  next_last := false;
  undefine next_barrier;
  next_epoch := 0;
  write_count := 0;
  undefine write_bus;
  retired := 0;
  barrier_count := 0;
  undefine barrier;
  holding := false;
  undefine held_last;
  for b : Bank do
    free_entries[b] := ENTRIES;
    bank_epoch[b] := 0;
    release[b] := false;
    for i : Entry do
      entry[b][i].words := 0;
      undefine entry[b][i].packet;
      undefine entry[b][i].barrier;
      undefine entry[b][i].epoch;
      undefine entry[b][i].pending;
    end;
    for e : Eye do
      drive_word[b][e] := 0;
    end;
  end;
  for e : Eye do
    accepted[e] := 0;
    next_grant[e] := 0;
    credits[e] := 0;
    grant_count[e] := 0;
    undefine grants[e];
    token_error[e] := false;
    buffered[e] := 0;
    unsent[e] := RASTER_BEATS;
    expect_packet[e] := 0;
    expect_last[e] := false;
    tokens_owed[e] := 0;
    spurious_left[e] := true;
  end;
end;

-- INVARIANTS
invariant "credits are conserved"
  forall e : Eye do
    unsent[e] + credits[e] + grant_count[e] + buffered[e]
      = RASTER_BEATS
  end;

invariant "free entries are conserved"
  forall b : Bank do
    free_entries[b] + entries_held(b) = ENTRIES
  end;

invariant "token error only after a spurious token"
  forall e : Eye do
    token_error[e] -> !spurious_left[e]
  end;

-- COLLISIONS REACHED
cover "ingress waits for a free entry"
  !next_last & free_entries[bank_of(next_packet)] = 0;

cover "both barriers outstanding"
  barrier_count = MAX_BARRIERS;

cover "an eye with credits waits at the barrier limit"
  exists e : Eye do
    accepted[e] > 0 & credits[e] > 0 & !within_limit(next_grant[e])
  end;

cover "a grant waits for its write"
  exists e : Eye do
    grant_count[e] > 0 & write_pending(grants[e][0])
  end;

cover "a spurious or early token is dropped"
  exists e : Eye do
    token_error[e]
  end;

cover "the limit is held while the released epoch travels"
  holding & exists b : Bank do release[b] end;
