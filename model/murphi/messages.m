-- Messages between the tag unit, the field store, the fill queue and the delay FIFO.

-- A tile has 2 beats here instead of 16. Two are enough to have a beat
-- counter, a first and a last beat, and a burst that a reset can cut.

const
  SLOTS : 3;
  TILES : 3;
  BEATS : 2;
  DEPTH : 2;                              -- delay FIFO commands
  READS : 2;                              -- reads per command
  MAX_REFS : 1 + READS + DEPTH * READS;   -- row, command being built, FIFO

type
  slot_t : scalarset(SLOTS);
  tile_t : scalarset(TILES);
  beat_t : 0..BEATS-1;
  field_t : 0..1;
  refs_t : 0..MAX_REFS;

  stamp_t : record
    tile : tile_t;
    field : field_t;
  end;

  line_t : record
    tag : tile_t;
    valid : boolean;
    pending : boolean;
    refs : refs_t;
    owner : stamp_t;                      -- tile and field of the last allocation
    data : array [beat_t] of stamp_t;     -- what each word in the banks holds
  end;

  read_t : record
    slot : slot_t;
    stamp : stamp_t;                      -- tile named by the tag at lookup
  end;

  command_t : record
    count : 0..READS;
    read : array [0..READS-1] of read_t;
  end;

  request_t : record
    slot : slot_t;
    stamp : stamp_t;
    beat : beat_t;
    stale : boolean;                      -- sent before the last core reset
  end;

var
  -- TAG UNIT
  line : array [slot_t] of line_t;
  field : field_t;
  row_valid : boolean;
  row_slot : slot_t;
  build_size : 0..READS;                  -- 0 when no command is being built
  build_want : array [0..READS-1] of tile_t;
  build : command_t;

  -- DELAY FIFO
  fifo : array [0..DEPTH-1] of command_t;
  fifo_count : 0..DEPTH;

  -- FILL QUEUE
  outstanding : array [0..SLOTS-1] of request_t;
  outstanding_count : 0..SLOTS;
  flush : boolean;

  -- FIELD STORE
  store : array [0..SLOTS-1] of request_t;
  store_count : 0..SLOTS;

  -- no new work, used by the drain check
  quiet : boolean;

-- HELPERS

procedure take_ref(s : slot_t);
begin
  line[s].refs := line[s].refs + 1;
end;

procedure drop_ref(s : slot_t);
begin
  if line[s].refs = 0 then
    error "reference released below zero";
  end;
  line[s].refs := line[s].refs - 1;
end;

procedure clear_build();
begin
  build_size := 0;
  undefine build_want;
  undefine build;
  build.count := 0;
end;

procedure move_row(s : slot_t);
begin
  if row_valid then
    drop_ref(row_slot);
  end;
  row_valid := true;
  row_slot := s;
  take_ref(s);
end;

procedure add_read(s : slot_t);
begin
  build.read[build.count].slot := s;
  build.read[build.count].stamp := line[s].owner;
  take_ref(s);
  build.count := build.count + 1;
end;

procedure pop_store();
begin
  for i : 0..SLOTS-2 do
    store[i] := store[i + 1];
  end;
  undefine store[SLOTS - 1];
  store_count := store_count - 1;
end;

-- A free slot that no tag names keeps nothing worth telling apart.
procedure tidy();
begin
  for s : slot_t do
    if !line[s].valid & !line[s].pending & line[s].refs = 0 then
      undefine line[s].tag;
      undefine line[s].owner;
      undefine line[s].data;
    end;
  end;
end;

function wanting() : boolean;
begin
  return build_size > build.count;
end;

function next_tile() : tile_t;
begin
  return build_want[build.count];
end;

function current_is(t : tile_t) : boolean;
begin
  return row_valid & line[row_slot].valid & line[row_slot].tag = t;
end;

function holders(s : slot_t) : refs_t;
var
  count : refs_t;
begin
  count := 0;
  if row_valid & row_slot = s then
    count := count + 1;
  end;
  for i : 0..READS-1 do
    if i < build.count & build.read[i].slot = s then
      count := count + 1;
    end;
  end;
  for k : 0..DEPTH-1 do
    if k < fifo_count then
      for i : 0..READS-1 do
        if i < fifo[k].count & fifo[k].read[i].slot = s then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function requested(s : slot_t) : boolean;
begin
  for i : 0..SLOTS-1 do
    if i < outstanding_count & outstanding[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function owns(r : read_t) : boolean;
begin
  return line[r.slot].owner.tile = r.stamp.tile & line[r.slot].owner.field = r.stamp.field;
end;

function drained() : boolean;
begin
  return build_size = 0 & fifo_count = 0 & outstanding_count = 0 & store_count = 0 & !flush;
end;

-- START

startstate "reset"
begin
  undefine line;
  for s : slot_t do
    line[s].valid := false;
    line[s].pending := false;
    line[s].refs := 0;
  end;
  field := 0;
  row_valid := false;
  undefine row_slot;
  clear_build();
  undefine fifo;
  fifo_count := 0;
  undefine outstanding;
  outstanding_count := 0;
  flush := false;
  undefine store;
  store_count := 0;
  quiet := false;
end;

-- TAG UNIT

ruleset first : tile_t do
  rule "start command of one read"
    !quiet & build_size = 0
  ==>
  begin
    build_want[0] := first;
    build_size := 1;
  end;
end;

ruleset first : tile_t; second : tile_t do
  rule "start command of two reads"
    !quiet & build_size = 0
  ==>
  begin
    build_want[0] := first;
    build_want[1] := second;
    build_size := 2;
  end;
end;

rule "read current tile"
  wanting() & current_is(next_tile())
==>
begin
  add_read(row_slot);
end;

ruleset s : slot_t do
  rule "hit"
    wanting() & !current_is(next_tile()) & line[s].valid & line[s].tag = next_tile()
  ==>
  begin
    move_row(s);
    add_read(s);
  end;
end;

ruleset v : slot_t do
  rule "miss"
    wanting() & !current_is(next_tile()) & !flush
    & !exists s : slot_t do line[s].valid & line[s].tag = next_tile() end
    & line[v].refs = 0 & !line[v].pending
  ==>
  var
    t : tile_t;
  begin
    t := next_tile();
    line[v].tag := t;
    line[v].valid := true;
    line[v].pending := true;
    line[v].owner.tile := t;
    line[v].owner.field := field;
    undefine line[v].data;
    move_row(v);
    add_read(v);

    -- request to the fill queue and the field store
    outstanding[outstanding_count].slot := v;
    outstanding[outstanding_count].stamp := line[v].owner;
    outstanding[outstanding_count].beat := 0;
    outstanding[outstanding_count].stale := false;
    outstanding_count := outstanding_count + 1;
    store[store_count] := outstanding[outstanding_count - 1];
    store_count := store_count + 1;
  end;
end;

rule "write command"
  build_size > 0 & build.count = build_size & fifo_count < DEPTH
==>
begin
  fifo[fifo_count] := build;
  fifo_count := fifo_count + 1;
  clear_build();
end;

-- DELAY FIFO

rule "issue head"
  fifo_count > 0
  & forall i : 0..READS-1 do i >= fifo[0].count | !line[fifo[0].read[i].slot].pending end
==>
begin
  for i : 0..READS-1 do
    if i < fifo[0].count then
      if !owns(fifo[0].read[i]) then
        error "command reads a slot that was retagged";
      end;
      for b : beat_t do
        if isundefined(line[fifo[0].read[i].slot].data[b].tile) then
          error "command reads a word never written";
        end;
        if line[fifo[0].read[i].slot].data[b].tile != fifo[0].read[i].stamp.tile
           | line[fifo[0].read[i].slot].data[b].field != fifo[0].read[i].stamp.field then
          error "command reads another tile's data";
        end;
      end;
      drop_ref(fifo[0].read[i].slot);
    end;
  end;

  for k : 0..DEPTH-2 do
    fifo[k] := fifo[k + 1];
  end;
  undefine fifo[DEPTH - 1];
  fifo_count := fifo_count - 1;
  tidy();
end;

-- FIELD STORE AND FILL QUEUE

-- The field store sends the next beat of its oldest request and the fill
-- queue takes or drops it in the same step.
rule "beat"
  store_count > 0
==>
var
  s : slot_t;
  index : beat_t;
  stamp : stamp_t;
  stale : boolean;
begin
  s := store[0].slot;
  index := store[0].beat;
  stamp := store[0].stamp;
  stale := store[0].stale;
  if store[0].beat = BEATS - 1 then
    pop_store();
  else
    store[0].beat := store[0].beat + 1;
  end;

  if flush then
    if !stale then
      error "beat of a live request dropped during flush";
    end;
  elsif outstanding_count = 0 | outstanding[0].slot != s then
    if !stale then
      error "beat of a live request dropped";
    end;
  else
    if stale then
      error "beat from before the reset accepted";
    end;
    if index != outstanding[0].beat then
      error "beat out of order";
    end;
    line[s].data[index] := stamp;
    if index = BEATS - 1 then
      if !line[s].pending then
        error "last beat for a slot that is not pending";
      end;
      line[s].pending := false;
      for i : 0..SLOTS-2 do
        outstanding[i] := outstanding[i + 1];
      end;
      undefine outstanding[SLOTS - 1];
      outstanding_count := outstanding_count - 1;
    else
      outstanding[0].beat := outstanding[0].beat + 1;
    end;
  end;
  tidy();
end;

rule "drop request"
  flush & store_count > 0
==>
begin
  pop_store();
end;

-- CORE RESET AND FIELD START

rule "core reset"
  !quiet
==>
begin
  for s : slot_t do
    line[s].valid := false;
    line[s].pending := false;
    line[s].refs := 0;
    undefine line[s].tag;
    undefine line[s].owner;
    undefine line[s].data;
  end;
  row_valid := false;
  undefine row_slot;
  clear_build();
  undefine fifo;
  fifo_count := 0;
  undefine outstanding;
  outstanding_count := 0;

  -- the field store still holds what was asked before the reset
  for i : 0..SLOTS-1 do
    if i < store_count then
      store[i].stale := true;
    end;
  end;
  flush := true;
end;

-- The field store must have dropped every request and stopped its beats
-- before fs_req_flush falls.
rule "flush falls"
  flush & store_count = 0
==>
begin
  flush := false;
end;

rule "field start"
  !quiet
==>
begin
  field := 1 - field;
  for s : slot_t do
    line[s].valid := false;
  end;
  if row_valid then
    drop_ref(row_slot);
    row_valid := false;
    undefine row_slot;
  end;

  -- the command being built is abandoned with its references
  for i : 0..READS-1 do
    if i < build.count then
      drop_ref(build.read[i].slot);
    end;
  end;
  clear_build();
  tidy();
end;

-- DRAIN CHECK

rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "idle"
  quiet & drained()
==>
begin
end;

-- PROPERTIES

invariant "references match holders"
  forall s : slot_t do line[s].refs = holders(s) end;

invariant "referenced slot keeps its tile"
  forall k : 0..DEPTH-1 do
    k >= fifo_count
    | forall i : 0..READS-1 do i >= fifo[k].count | owns(fifo[k].read[i]) end
  end
  & forall i : 0..READS-1 do i >= build.count | owns(build.read[i]) end;

invariant "pending slot has a request outstanding"
  forall s : slot_t do line[s].pending = requested(s) end;

invariant "one valid tag per tile"
  forall a : slot_t do
    forall b : slot_t do
      a = b | !line[a].valid | !line[b].valid | line[a].tag != line[b].tag
    end
  end;

liveness "everything drains"
  quiet & drained();
