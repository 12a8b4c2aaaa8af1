-- Tag and issue pipeline of the texel cache, one rule per clock edge.

-- Every tile here lies in an even source row, so word w of a tile is in
-- bank w. Two banks and two words a tile make the fill rotate over both
-- banks, as the 16 beats do over four.

const
  SLOTS : 3;
  TILES : 3;
  BANKS : 2;                              -- also words a tile, so beats a tile
  ROWS : 2;
  DEPTH : 1;                              -- delay FIFO commands behind the head
  MAX_REFS : ROWS + BANKS * (DEPTH + 4);  -- rows, tag input, FIFO, head, issue, lane

type
  slot_t : scalarset(SLOTS);
  tile_t : scalarset(TILES);
  bank_t : 0..BANKS-1;
  refs_t : 0..MAX_REFS;

  line_t : record
    tag : tile_t;
    valid : boolean;
    pending : boolean;
    refs : refs_t;
    data : array [bank_t] of tile_t;      -- tile whose word each bank holds
  end;

  read_t : record
    enable : boolean;
    slot : slot_t;
    tile : tile_t;                        -- tile named by the tag at lookup
  end;

  command_t : array [bank_t] of read_t;

  want_t : record
    enable : boolean;
    done : boolean;
    tile : tile_t;
  end;

  fill_beat_t : record
    valid : boolean;
    slot : slot_t;
    word : bank_t;
    tile : tile_t;
  end;

  request_t : record
    slot : slot_t;
    tile : tile_t;
  end;

var
  -- TAG UNIT
  line : array [slot_t] of line_t;
  row_valid : array [0..ROWS-1] of boolean;
  row_slot : array [0..ROWS-1] of slot_t;
  want_valid : boolean;                   -- tag unit input register
  want : array [bank_t] of want_t;        -- bank b is read by row b
  build : command_t;

  -- DELAY FIFO AND ISSUE
  fifo : array [0..DEPTH-1] of command_t;
  fifo_count : 0..DEPTH;
  head_valid : boolean;
  head : command_t;
  issue_valid : boolean;                  -- issue register, p
  issue : command_t;
  lane_valid : boolean;                   -- lane command register, p + 1
  lane : command_t;

  -- FILL PATH
  requests : array [0..SLOTS-1] of request_t;
  request_count : 0..SLOTS;
  next_beat : bank_t;
  port : fill_beat_t;                     -- west port register, E
  station : fill_beat_t;                  -- E + 1
  lane_fill : fill_beat_t;                -- E + 2, written at E + 3

  -- no new work, used by the drain check
  quiet : boolean;

-- HELPERS

procedure drop_ref(s : slot_t);
begin
  if line[s].refs = 0 then
    error "reference released below zero";
  end;
  line[s].refs := line[s].refs - 1;
end;

procedure clear_beat(var beat : fill_beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_command(var command : command_t);
begin
  undefine command;
  for b : bank_t do
    command[b].enable := false;
  end;
end;

function count_in(command : command_t; s : slot_t) : refs_t;
var
  count : refs_t;
begin
  count := 0;
  for b : bank_t do
    if command[b].enable & command[b].slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function holders(s : slot_t) : refs_t;
var
  count : refs_t;
begin
  count := 0;
  for r : 0..ROWS-1 do
    if row_valid[r] & row_slot[r] = s then
      count := count + 1;
    end;
  end;
  count := count + count_in(build, s);
  for k : 0..DEPTH-1 do
    if k < fifo_count then
      count := count + count_in(fifo[k], s);
    end;
  end;
  if head_valid then
    count := count + count_in(head, s);
  end;
  if issue_valid then
    count := count + count_in(issue, s);
  end;
  if lane_valid then
    count := count + count_in(lane, s);
  end;
  return count;
end;

function owned(command : command_t) : boolean;
begin
  return forall b : bank_t do
    !command[b].enable | line[command[b].slot].tag = command[b].tile
  end;
end;

function drained() : boolean;
begin
  return !want_valid & fifo_count = 0 & !head_valid & !issue_valid & !lane_valid & request_count = 0
    & !port.valid & !station.valid & !lane_fill.valid;
end;

function eligible(s : slot_t) : boolean;
begin
  return line[s].refs = 0 & !line[s].pending;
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
  for r : 0..ROWS-1 do
    row_valid[r] := false;
  end;
  undefine row_slot;
  want_valid := false;
  undefine want;
  clear_command(build);
  undefine fifo;
  fifo_count := 0;
  head_valid := false;
  clear_command(head);
  issue_valid := false;
  clear_command(issue);
  lane_valid := false;
  clear_command(lane);
  undefine requests;
  request_count := 0;
  next_beat := 0;
  clear_beat(port);
  clear_beat(station);
  clear_beat(lane_fill);
  quiet := false;
end;

-- CLOCK EDGE

procedure edge(beat_in : boolean; victim : slot_t; input : array [bank_t] of want_t);
var
  before : array [slot_t] of line_t;
  issuing : boolean;
  looked_up : boolean;
  fifo_was : 0..DEPTH;
  s : slot_t;
  t : tile_t;
  found : boolean;
begin
  before := line;
  fifo_was := fifo_count;

  -- BANK READ AT P + 2
  if lane_valid then
    for b : bank_t do
      if lane[b].enable then
        s := lane[b].slot;
        if lane_fill.valid & lane_fill.word = b then
          error "fill write and bank read meet on one bank";
        end;
        if before[s].pending then
          error "command reads a pending slot";
        end;
        if isundefined(before[s].data[b]) then
          error "command reads a word never written";
        elsif before[s].data[b] != lane[b].tile then
          error "command reads another tile's word";
        end;
        drop_ref(s);
      end;
    end;
  end;

  lane := issue;
  lane_valid := issue_valid;

  -- FILL WRITE AT E + 3
  if lane_fill.valid then
    s := lane_fill.slot;
    line[s].data[lane_fill.word] := lane_fill.tile;
    if lane_fill.word = BANKS - 1 then
      if !before[s].pending then
        error "last beat for a slot that is not pending";
      end;
      line[s].pending := false;
    end;
  end;

  -- ISSUE DECISION
  issuing := head_valid;
  for b : bank_t do
    if head[b].enable then
      if before[head[b].slot].pending then
        issuing := false;
      end;
      if port.valid & port.word = b then
        issuing := false;
      end;
    end;
  end;
  if issuing then
    issue := head;
    issue_valid := true;
  else
    clear_command(issue);
    issue_valid := false;
  end;

  -- HEAD REGISTER
  if !head_valid | issuing then
    if fifo_count > 0 then
      head := fifo[0];
      head_valid := true;
      for k : 0..DEPTH-1 do
        if k < DEPTH - 1 then
          fifo[k] := fifo[k + 1];
        end;
      end;
      undefine fifo[DEPTH - 1];
      fifo_count := fifo_count - 1;
    else
      clear_command(head);
      head_valid := false;
    end;
  end;

  -- FILL PATH
  lane_fill := station;
  station := port;
  if beat_in & request_count > 0 then
    port.valid := true;
    port.slot := requests[0].slot;
    port.word := next_beat;
    port.tile := requests[0].tile;
    if next_beat = BANKS - 1 then
      next_beat := 0;
      for i : 0..SLOTS-2 do
        requests[i] := requests[i + 1];
      end;
      undefine requests[SLOTS - 1];
      request_count := request_count - 1;
    else
      next_beat := next_beat + 1;
    end;
  else
    clear_beat(port);
  end;

  -- TAG UNIT, AT MOST ONE LOOKUP AN EDGE
  if want_valid then
    looked_up := false;
    for b : bank_t do
      if want[b].enable & !want[b].done then
        t := want[b].tile;
        if row_valid[b] & before[row_slot[b]].valid & before[row_slot[b]].tag = t then
          -- word in the row's current tile
          s := row_slot[b];
          want[b].done := true;
        elsif !looked_up then
          looked_up := true;
          found := false;
          for h : slot_t do
            if before[h].valid & before[h].tag = t then
              s := h;
              found := true;
            end;
          end;
          if !found & before[victim].refs = 0 & !before[victim].pending then
            s := victim;
            found := true;
            line[s].tag := t;
            line[s].valid := true;
            line[s].pending := true;
            undefine line[s].data;
            requests[request_count].slot := s;
            requests[request_count].tile := t;
            request_count := request_count + 1;
          end;
          if found then
            want[b].done := true;
            if row_valid[b] then
              drop_ref(row_slot[b]);
            end;
            row_valid[b] := true;
            row_slot[b] := s;
            line[s].refs := line[s].refs + 1;
          end;
        end;
        if want[b].done then
          build[b].enable := true;
          build[b].slot := s;
          build[b].tile := t;
          line[s].refs := line[s].refs + 1;
        end;
      end;
    end;

    -- command write
    if forall b : bank_t do !want[b].enable | want[b].done end & fifo_was < DEPTH then
      fifo[fifo_count] := build;
      fifo_count := fifo_count + 1;
      clear_command(build);
      want_valid := false;
      undefine want;
    end;
  elsif input[0].enable | input[1].enable then
    want_valid := true;
    want := input;
  end;
end;

-- INPUTS

-- The victim is any slot that may be chosen, a superset of least recently
-- used with the lowest index on a tie.
ruleset beat_in : boolean; victim : slot_t do
  rule "edge"
    eligible(victim) | !exists s : slot_t do eligible(s) end
  ==>
  var
    input : array [bank_t] of want_t;
  begin
    undefine input;
    input[0].enable := false;
    input[1].enable := false;
    edge(beat_in, victim, input);
  end;

  ruleset tile0 : tile_t do
    rule "edge, new input reads bank 0"
      !quiet & !want_valid & (eligible(victim) | !exists s : slot_t do eligible(s) end)
    ==>
    var
      input : array [bank_t] of want_t;
    begin
      undefine input;
      input[0].enable := true;
      input[0].done := false;
      input[0].tile := tile0;
      input[1].enable := false;
      edge(beat_in, victim, input);
    end;
  end;

  ruleset tile1 : tile_t do
    rule "edge, new input reads bank 1"
      !quiet & !want_valid & (eligible(victim) | !exists s : slot_t do eligible(s) end)
    ==>
    var
      input : array [bank_t] of want_t;
    begin
      undefine input;
      input[0].enable := false;
      input[1].enable := true;
      input[1].done := false;
      input[1].tile := tile1;
      edge(beat_in, victim, input);
    end;
  end;

  ruleset tile0 : tile_t; tile1 : tile_t do
    rule "edge, new input reads both banks"
      !quiet & !want_valid & (eligible(victim) | !exists s : slot_t do eligible(s) end)
    ==>
    var
      input : array [bank_t] of want_t;
    begin
      input[0].enable := true;
      input[0].done := false;
      input[0].tile := tile0;
      input[1].enable := true;
      input[1].done := false;
      input[1].tile := tile1;
      edge(beat_in, victim, input);
    end;
  end;
end;

-- DRAIN CHECK

rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- PROPERTIES

invariant "references match holders"
  forall s : slot_t do line[s].refs = holders(s) end;

invariant "referenced slot keeps its tile"
  owned(build) & (!head_valid | owned(head)) & (!issue_valid | owned(issue))
  & (!lane_valid | owned(lane))
  & forall k : 0..DEPTH-1 do k >= fifo_count | owned(fifo[k]) end;

invariant "one valid tag per tile"
  forall a : slot_t do
    forall b : slot_t do
      a = b | !line[a].valid | !line[b].valid | line[a].tag != line[b].tag
    end
  end;

liveness "everything drains"
  quiet & drained();
