-- SIZES
const
  NUM_BANKS : 4;       -- sets the write and grant spacing only
  ENTRIES   : 3;
  WORDS     : 6;       -- header at 2s, end beat at 2s + 1
  PTR_MOD   : 12;      -- twice the words, so a lagging port is told from a caught-up one
  SPACING   : 2 * NUM_BANKS;

type
  Port    : 0..1;      -- 0 outer, 1 inner
  Ptr     : 0..PTR_MOD-1;
  Address : 0..WORDS-1;
  Entry   : 0..ENTRIES-1;
  Slot    : 0..1;
  Data    : 0..PTR_MOD-1;   -- a word holds its own word count

var
  -- PIN REGISTERS
  wr_valid      : boolean;
  wr_end        : boolean;
  grant         : array [Port] of boolean;

  -- WRITE SIDE AND SRAM
  wptr          : Ptr;
  sram          : array [Address] of Data;

  -- READ PIPELINE
  read_valid    : boolean;                     -- SRAM output, lands in the stagings next edge
  read_word     : Ptr;
  read_data     : Data;
  read_ports    : array [Port] of boolean;
  priority      : Port;                        -- round robin

  -- STAGINGS
  fptr          : array [Port] of Ptr;         -- next word to fetch
  dptr          : array [Port] of Ptr;         -- next word to drive
  staging       : array [Port] of array [Slot] of Data;

  -- SCOREBOARD AND FREE
  pending       : array [Entry] of array [Port] of boolean;
  free_due      : boolean;
  fr_valid      : boolean;

  -- TOP SIDE
  free_entries  : 0..ENTRIES;
  next_end      : boolean;                     -- next write is an end beat
  write_history : array [0..SPACING-2] of boolean;
  next_grant    : array [Port] of Ptr;
  since_end     : array [Port] of 0..SPACING-1;  -- cycles since the last end-beat grant

-- POINTERS
function distance(origin : Ptr; target : Ptr) : Ptr;
begin
  return (target + PTR_MOD - origin) % PTR_MOD;
end;

function written_by_now() : Ptr;
begin
  if wr_valid then
    return (wptr + 1) % PTR_MOD;
  end;
  return wptr;
end;

function writes_in_window() : 0..SPACING;
var
  count : 0..SPACING;
begin
  count := 0;
  for i := 0 to SPACING-2 do
    if write_history[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- STAGING WRITE
procedure stage(p : Port; word : Ptr; data : Data; driving : boolean);
begin
  -- The slot may only be reused in the edge that drives its old word.
  if !isundefined(staging[p][word % 2]) & !(driving & dptr[p] % 2 = word % 2) then
    error "staging slot overwritten before it was driven";
  end;
  staging[p][word % 2] := data;
end;

-- CLOCK EDGE
-- One rule is one rising edge of clk. The choices are the top's inputs that
-- reach the pin registers at this edge.
ruleset write : boolean; grant_outer : boolean; grant_inner : boolean do
  rule "clock"
    (!write | ((next_end | free_entries > 0) & writes_in_window() < 2)) &
    (!grant_outer | (distance(next_grant[0], written_by_now()) > 0 &
                     (next_grant[0] % 2 = 1 | since_end[0] >= SPACING - 2))) &
    (!grant_inner | (distance(next_grant[1], written_by_now()) > 0 &
                     (next_grant[1] % 2 = 1 | since_end[1] >= SPACING - 2)))
  ==>
  var
    request  : array [Port] of boolean;
    serve    : array [Port] of boolean;
    drive    : array [Port] of boolean;
    bypass   : array [Port] of boolean;
    room     : array [Port] of boolean;
    finished : array [Entry] of boolean;
    word     : Ptr;
    count    : 0..ENTRIES;
  begin
    -- DECISIONS FROM THIS CYCLE'S REGISTERS
    for p : Port do
      drive[p] := grant[p];
      room[p] := distance(dptr[p], fptr[p]) < 2;
      bypass[p] := wr_valid & fptr[p] = wptr & room[p];
      request[p] := !wr_valid & fptr[p] != wptr & room[p];
      serve[p] := false;
    end;

    -- Writes own the SRAM port, so a read is only issued in a cycle without one.
    if request[0] & request[1] & fptr[0] = fptr[1] then
      serve[0] := true;
      serve[1] := true;
    elsif request[0] & request[1] then
      serve[priority] := true;
    elsif request[0] then
      serve[0] := true;
    elsif request[1] then
      serve[1] := true;
    end;

    -- DRIVE ON GRANT
    for i : Entry do
      finished[i] := false;
    end;
    for p : Port do
      if drive[p] then
        word := dptr[p];
        if isundefined(staging[p][word % 2]) then
          error "grant finds its beat not staged";
        end;
        if staging[p][word % 2] != word then
          error "staged word is not the granted word";
        end;
        if word % 2 = 1 then
          pending[(word / 2) % ENTRIES][p] := false;
          if !pending[(word / 2) % ENTRIES][1-p] then
            finished[(word / 2) % ENTRIES] := true;
          end;
        end;
      end;
    end;

    -- REFILL LANDS
    if read_valid then
      for p : Port do
        if read_ports[p] then
          stage(p, read_word, read_data, drive[p]);
        end;
      end;
    end;

    -- WRITE AND BYPASS
    if wr_valid then
      if !wr_end then
        for p : Port do
          if pending[(wptr / 2) % ENTRIES][p] then
            error "entry written before both ports drove its end beat";
          end;
          pending[(wptr / 2) % ENTRIES][p] := true;
        end;
      end;
      sram[wptr % WORDS] := wptr;
      for p : Port do
        if bypass[p] then
          stage(p, wptr, wptr, drive[p]);
        end;
      end;
    end;

    -- Slots are cleared after the stores above, so a slot drained and refilled
    -- in one edge keeps its new word.
    for p : Port do
      if drive[p] then
        if !(read_valid & read_ports[p] & read_word % 2 = dptr[p] % 2) &
           !(bypass[p] & wptr % 2 = dptr[p] % 2) then
          undefine staging[p][dptr[p] % 2];
        end;
        dptr[p] := (dptr[p] + 1) % PTR_MOD;
      end;
    end;

    -- READ ISSUE
    if wr_valid & (serve[0] | serve[1]) then
      error "read and write on the single SRAM port";
    end;
    if serve[0] | serve[1] then
      read_valid := true;
      if serve[0] then
        read_word := fptr[0];
      else
        read_word := fptr[1];
      end;
      read_data := sram[read_word % WORDS];
      for p : Port do
        read_ports[p] := serve[p];
      end;
      if !(serve[0] & serve[1]) then
        if serve[0] then
          priority := 1;
        else
          priority := 0;
        end;
      end;
    else
      read_valid := false;
      undefine read_word;
      undefine read_data;
      undefine read_ports;
    end;

    -- POINTERS
    for p : Port do
      if serve[p] | bypass[p] then
        fptr[p] := (fptr[p] + 1) % PTR_MOD;
      end;
    end;
    if wr_valid then
      wptr := (wptr + 1) % PTR_MOD;
    end;

    -- FREE
    -- Both ports can finish the same entry in one edge. Two entries can't finish together.
    count := 0;
    for i : Entry do
      if finished[i] then
        count := count + 1;
      end;
    end;
    if count > 1 then
      error "two entries freed in one cycle";
    end;
    if fr_valid then
      free_entries := free_entries + 1;
    end;
    fr_valid := free_due;
    free_due := count = 1;

    -- TOP SIDE INPUTS
    for i := SPACING-2 to 1 by -1 do
      write_history[i] := write_history[i-1];
    end;
    write_history[0] := write;
    wr_valid := write;
    if write then
      wr_end := next_end;
      if !next_end then
        free_entries := free_entries - 1;
      end;
      next_end := !next_end;
    else
      undefine wr_end;
    end;

    grant[0] := grant_outer;
    grant[1] := grant_inner;
    for p : Port do
      if since_end[p] < SPACING-1 then
        since_end[p] := since_end[p] + 1;
      end;
      if grant[p] then
        if next_grant[p] % 2 = 1 then
          since_end[p] := 0;
        end;
        next_grant[p] := (next_grant[p] + 1) % PTR_MOD;
      end;
    end;
  end;
end;

-- RESET
startstate
begin
  wr_valid := false;
  undefine wr_end;
  wptr := 0;
  undefine sram;
  read_valid := false;
  undefine read_word;
  undefine read_data;
  undefine read_ports;
  priority := 0;
  for p : Port do
    grant[p] := false;
    fptr[p] := 0;
    dptr[p] := 0;
    undefine staging[p];
    next_grant[p] := 0;
    since_end[p] := SPACING-1;
  end;
  for i : Entry do
    for p : Port do
      pending[i][p] := false;
    end;
  end;
  free_due := false;
  fr_valid := false;
  free_entries := ENTRIES;
  next_end := false;
  for i := 0 to SPACING-2 do
    write_history[i] := false;
  end;
end;

-- INVARIANTS
function entries_held() : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for i : Entry do
    if pending[i][0] | pending[i][1] then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "one free per entry"
  free_entries + entries_held() + (free_due ? 1 : 0) + (fr_valid ? 1 : 0)
    + ((wr_valid & !wr_end) ? 1 : 0) = ENTRIES;

invariant "fetch never passes the last written word"
  forall p : Port do
    distance(fptr[p], wptr) <= WORDS & distance(dptr[p], fptr[p]) <= 2
  end;

invariant "grants follow the drive pointer"
  forall p : Port do
    distance(dptr[p], next_grant[p]) = (grant[p] ? 1 : 0)
  end;

-- R1 SCENARIO
cover "a port lags by a whole entry while the other has caught up inside a packet"
  exists p : Port do
    next_end & fptr[1-p] = wptr & distance(dptr[p], wptr) >= 3
  end;

cover "the lagging port refills a header while its end beat is not written"
  exists p : Port do
    read_valid & read_ports[p] & !read_ports[1-p] & read_word % 2 = 0 &
    distance(read_word, wptr) = 1 & next_end & !wr_valid
  end;

cover "the lagging port is granted a header before its end beat is written"
  exists p : Port do
    grant[p] & dptr[p] % 2 = 0 & next_end & !wr_valid & fptr[1-p] = wptr &
    distance(dptr[p], wptr) = 1
  end;

cover "a write bypasses while a refill lands in the same staging"
  exists p : Port do
    wr_valid & fptr[p] = wptr & read_valid & read_ports[p]
  end;

cover "one read serves both ports"
  read_valid & read_ports[0] & read_ports[1];

liveness "every entry can be freed"
  free_entries = ENTRIES;
