-- SIZES
const
  BANKS: 2;
  BANK_ROWS: 3;
  RING_HITS: 2 * BANKS * BANK_ROWS;      -- 12 hits, three frames of FRAME_HITS
  FRAME_HITS: RING_HITS / 3;
  GROUPS: 2;
  TABLES: 3;
  TAGS: 5;                               -- not a multiple of three, like 16
  MISSED_MAX: 1;                         -- boundaries lost in one damaged wait
  OLD: 3;                                -- from this age on a frame is out of a trigger's reach

type
  tag_t: 0..TAGS - 1;
  group_t: 0..GROUPS - 1;
  table_t: 0..TABLES - 1;
  absolute_t: 0..2 * RING_HITS - 1;
  age_t: -1..OLD;

  address_t: record
    lap: 0..1;
    row: 0..BANK_ROWS - 1;
    bank: 0..BANKS - 1;
    half: 0..1;
  end;

  table_state_t: record
    valid: boolean;
    frame: tag_t;
    damaged: boolean;
    start_address: address_t;
    age: age_t;                          -- check only: frames on the links since it opened
  end;

  -- the row pointer as it last stood in a frame
  pointer_copy_t: record
    group: group_t;                      -- undefined until the frame closes a group
    end_address: address_t;
  end;

  purpose_t: enum { READ_START, READ_END };

var
  -- WRITER
  writer_state: enum { UNSYNCED, STORING, DAMAGED };
  writer_group: group_t;
  write_address: address_t;
  frame_hits: 0..FRAME_HITS;
  missed: 0..MISSED_MAX;
  sensor_frame: tag_t;                   -- check only: frame on the links, ahead while damaged

  -- TABLES AND ROW POINTER
  tables: array [table_t] of table_state_t;
  entries: array [table_t] of array [group_t] of address_t;
  row_pointer: record
    valid: boolean;
    frame: tag_t;
    group: group_t;
    end_address: address_t;
  end;

  -- GATHER
  copies: array [table_t] of pointer_copy_t;
  gather_state: enum { IDLE, QUEUED, WAIT_NEXT, READ };
  event_frame: tag_t;
  event_group: group_t;
  table_n: table_t;
  table_n1: table_t;
  start_known: boolean;
  end_known: boolean;
  read_address: address_t;
  end_address: address_t;
  link_error: boolean;
  overwritten: boolean;
  table_request: record
    valid: boolean;
    table: table_t;
    group: group_t;
    purpose: purpose_t;
    value: address_t;
  end;

  -- CHECK STATE
  target_age: age_t;
  true_start: address_t;
  true_end: address_t;
  prefix_end: address_t;
  clobbered: boolean;
  next_taken: boolean;                   -- the table of frame N + 1 changed hands

-- ADDRESSES

function absolute(a: address_t): absolute_t;
begin
  return a.lap * RING_HITS + (a.row * BANKS + a.bank) * 2 + a.half;
end;

function make_address(x: absolute_t): address_t;
var a: address_t;
begin
  a.lap := x / RING_HITS;
  a.half := (x % RING_HITS) % 2;
  a.bank := ((x % RING_HITS) / 2) % BANKS;
  a.row := ((x % RING_HITS) / 2) / BANKS;
  return a;
end;

function distance(origin: address_t; target: address_t): absolute_t;
begin
  return (absolute(target) + 2 * RING_HITS - absolute(origin)) % (2 * RING_HITS);
end;

function before(a: address_t; b: address_t): boolean;
begin
  return distance(a, b) > 0 & distance(a, b) <= RING_HITS;
end;

procedure step(var a: address_t);
begin
  if a.half = 0 then
    a.half := 1;
  else
    a.half := 0;
    if a.bank = BANKS - 1 then
      a.bank := 0;
      if a.row = BANK_ROWS - 1 then
        a.row := 0;
        a.lap := 1 - a.lap;
      else
        a.row := a.row + 1;
      endif;
    else
      a.bank := a.bank + 1;
    endif;
  endif;
end;

function tag_plus(t: tag_t; n: 0..TAGS): tag_t;
begin
  return (t + n) % TAGS;
end;

function tag_distance(origin: tag_t; target: tag_t): tag_t;
begin
  return (target + TAGS - origin) % TAGS;
end;

-- GATHER CONDITIONS

function event_active(): boolean;
begin
  return gather_state = READ;
end;

function end_group_closed(): boolean;
begin
  if isundefined(copies[table_n1].group) then
    return false;
  endif;
  return copies[table_n1].group + 1 >= event_group;
end;

function end_group_lost(): boolean;
begin
  return tables[table_n1].damaged & !end_group_closed();
end;

-- Before E is known the row pointer bounds the walk while it stands before (N + 1, T - 1) or
-- at it.
function has_bound(): boolean;
begin
  if end_known then
    return true;
  endif;
  if !row_pointer.valid then
    return false;
  endif;
  return row_pointer.frame = event_frame
       | (row_pointer.frame = tag_plus(event_frame, 1) & row_pointer.group + 1 <= event_group);
end;

function bound(): address_t;
begin
  if end_known then
    return end_address;
  endif;
  return row_pointer.end_address;
end;

-- Fields that no later step reads are cleared, so finished work does not multiply the states.
procedure settle();
begin
  if gather_state = READ then
    if overwritten then
      undefine event_frame;
      undefine event_group;
      undefine table_n;
      undefine table_n1;
      undefine start_known;
      undefine end_known;
      undefine read_address;
      undefine end_address;
      undefine link_error;
      undefine true_start;
      undefine true_end;
      undefine prefix_end;
      undefine clobbered;
      undefine next_taken;
    else
      if start_known then
        undefine true_start;
      endif;
      if end_known then
        undefine table_n;
        undefine table_n1;
        undefine true_end;
        undefine prefix_end;
        undefine next_taken;
        if start_known then
          undefine event_frame;
          undefine event_group;
        endif;
      endif;
    endif;
  endif;
end;

procedure finish_event();
begin
  gather_state := IDLE;
  undefine event_frame;
  undefine event_group;
  undefine table_n;
  undefine table_n1;
  undefine start_known;
  undefine end_known;
  undefine read_address;
  undefine end_address;
  undefine link_error;
  undefine overwritten;
  undefine target_age;
  undefine true_start;
  undefine true_end;
  undefine prefix_end;
  undefine clobbered;
  undefine next_taken;
end;

-- WRITER STEPS

procedure clear_table(t: table_t);
begin
  tables[t].valid := false;
  undefine tables[t].frame;
  undefine tables[t].damaged;
  undefine tables[t].start_address;
  undefine tables[t].age;
  for g: group_t do
    undefine entries[t][g];
  endfor;
  undefine copies[t];
end;

-- The gather compares the tables it still needs with the one being opened or cleared, in the
-- same cycle.
procedure table_taken(t: table_t);
begin
  if event_active() & !overwritten then
    if !end_known then
      if table_n = t then
        cover "table of frame N reused before E was known" true;
        overwritten := true;
      endif;
      if table_n1 = t then
        cover "table of frame N + 1 reused before E was read" true;
        overwritten := true;
        next_taken := true;
      endif;
    endif;
  endif;
end;

-- Tags are held relative to the frame being written (tag 0), since the design only compares
-- tags and takes their differences. A new frame moves every held tag back.
procedure shift_tags(k: 1..TAGS);
begin
  for t: table_t do
    if tables[t].valid then
      tables[t].frame := (tables[t].frame + TAGS - k) % TAGS;
    endif;
  endfor;
  if row_pointer.valid then
    row_pointer.frame := (row_pointer.frame + TAGS - k) % TAGS;
  endif;
  if !isundefined(event_frame) then
    event_frame := (event_frame + TAGS - k) % TAGS;
  endif;
end;

procedure sensor_boundary();
begin
  for t: table_t do
    if tables[t].valid then
      if tables[t].age < OLD then
        tables[t].age := tables[t].age + 1;
      endif;
    endif;
  endfor;
  if !isundefined(target_age) then
    if target_age < OLD then
      target_age := target_age + 1;
    endif;
  endif;
end;

-- Addresses are held from the first word of the frame being written, since the design only
-- compares them by difference. Moving them by whole words keeps the halves and the wrap.
procedure rebase(var a: address_t; origin: absolute_t);
begin
  if !isundefined(a.lap) then
    a := make_address((absolute(a) + 2 * RING_HITS - origin) % (2 * RING_HITS));
  endif;
end;

procedure rebase_all();
var origin: absolute_t;
begin
  origin := absolute(write_address) - absolute(write_address) % 2;
  rebase(write_address, origin);
  for t: table_t do
    rebase(tables[t].start_address, origin);
    for g: group_t do
      rebase(entries[t][g], origin);
    endfor;
  endfor;
  rebase(row_pointer.end_address, origin);
  for t: table_t do
    rebase(copies[t].end_address, origin);
  endfor;
  rebase(read_address, origin);
  rebase(end_address, origin);
  rebase(table_request.value, origin);
  rebase(true_start, origin);
  rebase(true_end, origin);
  rebase(prefix_end, origin);
end;

-- Tables are numbered from the one being written (table 0), and the writer takes table 1 next.
procedure rotate_tables();
var first_state: table_state_t;
    first_entries: array [group_t] of address_t;
    first_copy: pointer_copy_t;
begin
  first_state := tables[0];
  first_entries := entries[0];
  first_copy := copies[0];
  for t := 0 to TABLES - 2 do
    tables[t] := tables[t + 1];
    entries[t] := entries[t + 1];
    copies[t] := copies[t + 1];
  endfor;
  tables[TABLES - 1] := first_state;
  entries[TABLES - 1] := first_entries;
  copies[TABLES - 1] := first_copy;
  if !isundefined(table_n) then
    table_n := (table_n + TABLES - 1) % TABLES;
  endif;
  if !isundefined(table_n1) then
    table_n1 := (table_n1 + TABLES - 1) % TABLES;
  endif;
  if !isundefined(table_request.table) then
    table_request.table := (table_request.table + TABLES - 1) % TABLES;
  endif;
end;

procedure open_table();
begin
  rebase_all();
  rotate_tables();
  assert !tables[0].valid | tables[0].age >= OLD "table reopened while a tag lookup still resolves it";

  -- frames more than two behind the new one, left over from a resynchronization
  for t: table_t do
    if t != 0 & tables[t].valid then
      if tag_distance(tables[t].frame, 0) < 1 | tag_distance(tables[t].frame, 0) > 2 then
        cover "table cleared at a resynchronization" true;
        table_taken(t);
        clear_table(t);
      endif;
    endif;
  endfor;

  table_taken(0);
  clear_table(0);
  tables[0].valid := true;
  tables[0].frame := 0;
  tables[0].damaged := false;
  tables[0].start_address := write_address;
  tables[0].age := 0;
  writer_group := 0;
  frame_hits := 0;
  settle();
end;

-- The entry of the last group is the next frame's start, which the gather takes from the tag.
procedure close_group();
begin
  if writer_group < GROUPS - 1 then
    entries[0][writer_group] := write_address;
  endif;
  row_pointer.valid := true;
  row_pointer.frame := 0;
  row_pointer.group := writer_group;
  row_pointer.end_address := write_address;
  copies[0].group := writer_group;
  copies[0].end_address := write_address;
  if event_active() & !overwritten then
    if !end_known then
      if !next_taken & table_n1 = 0 & writer_group + 1 = event_group then
        true_end := write_address;
      endif;
    endif;
  endif;
end;

-- START STATE

startstate "reset"
begin
  writer_state := UNSYNCED;
  undefine writer_group;
  write_address.lap := 0;
  write_address.row := 0;
  write_address.bank := 0;
  write_address.half := 0;
  undefine frame_hits;
  undefine missed;
  sensor_frame := 0;
  for t: table_t do
    clear_table(t);
  endfor;
  row_pointer.valid := false;
  undefine row_pointer.frame;
  undefine row_pointer.group;
  undefine row_pointer.end_address;
  table_request.valid := false;
  undefine table_request.table;
  undefine table_request.group;
  undefine table_request.purpose;
  undefine table_request.value;
  finish_event();
end;

-- WRITER EVENTS

rule "synchronize"
  writer_state = UNSYNCED
==>
begin
  sensor_boundary();
  shift_tags(1);
  writer_state := STORING;
  open_table();
end;

-- One or two hits a step, so the writer can step over any single address as it does in a cycle.
ruleset k: 1..2 do
  rule "store hits"
    writer_state = STORING & frame_hits + k <= FRAME_HITS
  ==>
  var needed: address_t;
  begin
    for i := 1 to k do
      if event_active() & !overwritten then
        if start_known then
          needed := read_address;
        else
          needed := true_start;
        endif;
        if distance(needed, write_address) >= RING_HITS then
          clobbered := true;
        endif;
      endif;
      step(write_address);
      frame_hits := frame_hits + 1;
    endfor;

    -- overwrite compare: more than a full ring past the oldest unread hit
    if event_active() & !overwritten then
      if start_known then
        if distance(read_address, write_address) > RING_HITS then
          cover "writer a ring ahead of the walk" true;
          overwritten := true;
        endif;
      endif;
    endif;
    settle();
  end;
endruleset;

rule "close group"
  writer_state = STORING & writer_group < GROUPS - 1
==>
begin
  close_group();
  writer_group := writer_group + 1;
end;

rule "close last group, open next table"
  writer_state = STORING & writer_group = GROUPS - 1
==>
begin
  close_group();
  sensor_boundary();
  shift_tags(1);
  open_table();
end;

-- One damaged frame among the tables at a time keeps the state count down.
rule "damage"
  writer_state = STORING & !(exists t: table_t do tables[t].valid & tables[t].damaged end)
==>
begin
  tables[0].damaged := true;
  writer_state := DAMAGED;
  missed := 0;
  undefine writer_group;
  undefine frame_hits;
  if event_active() & !overwritten then
    if !end_known then
      if !next_taken & table_n1 = 0 & isundefined(true_end.lap) then
        if isundefined(copies[0].group) then
          prefix_end := tables[0].start_address;
        else
          prefix_end := copies[0].end_address;
        endif;
      endif;
    endif;
  endif;
end;

rule "boundary missed"
  writer_state = DAMAGED & missed < MISSED_MAX
==>
begin
  sensor_boundary();
  sensor_frame := tag_plus(sensor_frame, 1);
  missed := missed + 1;
end;

rule "resynchronize"
  writer_state = DAMAGED
==>
begin
  sensor_boundary();
  shift_tags(sensor_frame + 1);
  sensor_frame := 0;
  writer_state := STORING;
  undefine missed;

  -- the next frame starts at the end of the damaged frame's last closed group
  if isundefined(copies[0].group) then
    write_address := tables[0].start_address;
  else
    write_address := copies[0].end_address;
  endif;
  open_table();
end;

-- GATHER

ruleset n: tag_t; t: group_t do
  rule "trigger"
    gather_state = IDLE
  ==>
  var d: tag_t;
  begin
    event_frame := n;
    event_group := t;
    d := tag_distance(n, sensor_frame);
    if d < OLD then
      target_age := d;
    elsif d = TAGS - 1 then
      target_age := -1;
    else
      target_age := OLD;
    endif;
    gather_state := QUEUED;
  end;
endruleset;

rule "event start"
  gather_state = QUEUED
==>
begin
  if writer_state = UNSYNCED then
    finish_event();
  elsif event_frame = 0 | event_frame = 1 | event_frame = TAGS - 1 | event_frame = TAGS - 2 then
    gather_state := WAIT_NEXT;
  else
    finish_event();
  endif;
end;

rule "frame lookup"
  gather_state = WAIT_NEXT
  & ((exists t: table_t do tables[t].valid & tables[t].frame = tag_plus(event_frame, 1) end)
     | (writer_state != UNSYNCED
        & tag_distance(tag_plus(event_frame, 1), 0) >= 1
        & tag_distance(tag_plus(event_frame, 1), 0) <= (TAGS - 1) / 2))
==>
var found_n: boolean;
    found_n1: boolean;
    tn: table_t;
    tn1: table_t;
begin
  found_n := false;
  found_n1 := false;
  for t: table_t do
    if tables[t].valid & tables[t].frame = event_frame then
      found_n := true;
      tn := t;
    endif;
    if tables[t].valid & tables[t].frame = tag_plus(event_frame, 1) then
      found_n1 := true;
      tn1 := t;
    endif;
  endfor;

  -- the table found is the frame's own
  if target_age >= 0 & target_age < OLD then
    if found_n then
      assert tables[tn].age = target_age "lookup found another frame's table";
    else
      assert !(exists t: table_t do tables[t].valid & tables[t].age = target_age end)
        "lookup missed the frame's table";
    endif;
  endif;
  undefine target_age;

  if !found_n then
    cover "frame N without a table" true;
    finish_event();
  elsif tables[tn].damaged then
    cover "frame N damaged" true;
    finish_event();
  else
    assert found_n1 "frame N complete but frame N + 1 has no table";
    table_n := tn;
    table_n1 := tn1;
    link_error := false;
    overwritten := false;
    next_taken := false;
    if event_group = 0 then
      true_start := tables[tn].start_address;
      read_address := tables[tn].start_address;
      start_known := true;
      end_address := tables[tn1].start_address;
      end_known := true;
    else
      true_start := entries[tn][event_group - 1];
      start_known := false;
      end_known := false;
      if !isundefined(copies[tn1].group) & copies[tn1].group + 1 >= event_group then
        true_end := entries[tn1][event_group - 1];
      elsif tables[tn1].damaged then
        if isundefined(copies[tn1].group) then
          prefix_end := tables[tn1].start_address;
        else
          prefix_end := copies[tn1].end_address;
        endif;
      endif;
    endif;
    clobbered := distance(true_start, write_address) > RING_HITS;
    gather_state := READ;
    settle();
  endif;
end;

rule "table read"
  event_active() & !overwritten & !table_request.valid
  & (!start_known | (!end_known & end_group_closed()))
==>
begin
  table_request.valid := true;
  table_request.group := event_group - 1;
  if !start_known then
    table_request.table := table_n;
    table_request.purpose := READ_START;
  else
    table_request.table := table_n1;
    table_request.purpose := READ_END;
  endif;
  if isundefined(entries[table_request.table][table_request.group].lap) then
    error "table entry read before its group closed in this frame";
  endif;
  table_request.value := entries[table_request.table][table_request.group];
end;

-- A return for an event that was ended by the overwritten flag is dropped.
rule "table return"
  table_request.valid
==>
var t: table_t;
begin
  if gather_state != READ then
    error "table return in a state that does not expect it";
  endif;
  t := table_request.table;
  if !overwritten then
    switch table_request.purpose
    case READ_START:
      if start_known then
        error "start address returned twice";
      endif;
      if tables[t].valid & tables[t].frame = event_frame then
        read_address := table_request.value;
        start_known := true;
        assert read_address = true_start "start address is not the end of group T - 1 of frame N";
      else
        error "start entry dropped without the overwritten flag";
      endif;
    case READ_END:
      if end_known then
        error "end address returned twice";
      endif;
      if tables[t].valid & tables[t].frame = tag_plus(event_frame, 1) then
        end_address := table_request.value;
        end_known := true;
        assert !isundefined(true_end.lap) & end_address = true_end
          "end address is not the end of group T - 1 of frame N + 1";
      else
        error "end entry dropped without the overwritten flag";
      endif;
    endswitch;
  endif;
  table_request.valid := false;
  undefine table_request.table;
  undefine table_request.group;
  undefine table_request.purpose;
  undefine table_request.value;
  settle();
end;

-- Frame N + 1 damaged before group T - 1 closed: E is the end of its last closed group, from the
-- gather's copy of the row pointer.
rule "end address, frame N + 1 damaged"
  event_active() & !overwritten & start_known & !end_known & end_group_lost()
==>
begin
  if isundefined(copies[table_n1].group) then
    end_address := tables[table_n1].start_address;
  else
    end_address := copies[table_n1].end_address;
  endif;
  end_known := true;
  link_error := true;
  assert !isundefined(prefix_end.lap) & end_address = prefix_end
    "link-error event does not end at the last closed group";
  settle();
end;

-- A word with one half closed is read for that half and read again for the other.
rule "word read"
  event_active() & !overwritten & start_known & has_bound() & before(read_address, bound())
==>
var halves: 1..2;
    limit: address_t;
begin
  limit := bound();
  if read_address.half = 0 & distance(read_address, limit) >= 2 then
    halves := 2;
  else
    halves := 1;
  endif;
  cover "low half read before its high half closed" read_address.half = 0 & halves = 1 & !end_known;
  cover "high half read again" read_address.half = 1 & !end_known;
  cover "walk across the wrap" read_address.row = BANK_ROWS - 1 & read_address.bank = BANKS - 1
                               & halves + read_address.half = 2;
  for i := 1 to halves do
    assert !clobbered "read of an overwritten hit without the overwritten flag";
    assert before(read_address, write_address) "read of a hit not yet written";
    if end_known then
      assert before(read_address, end_address) "read past the end of the event's range";
    elsif !isundefined(true_end.lap) then
      assert before(read_address, true_end) "read past the end of the event's range";
    elsif !isundefined(prefix_end.lap) then
      assert before(read_address, prefix_end) "read past the last closed group of a damaged frame";
    else
      assert before(read_address, row_pointer.end_address) "read of a hit whose group has not closed";
    endif;
    step(read_address);
  endfor;
end;

rule "event end"
  event_active() & !overwritten & start_known & end_known & read_address = end_address
==>
begin
  cover "event ended with the link-error flag" link_error;
  cover "event ended in full" !link_error;
  finish_event();
end;

-- The end waits for a table read in flight, so no return reaches the next event.
rule "event end, overwritten"
  event_active() & overwritten & !table_request.valid
==>
begin
  finish_event();
end;

-- PROPERTIES

invariant "one table a frame tag"
  forall a: table_t do
    forall b: table_t do
      a = b | !tables[a].valid | !tables[b].valid | tables[a].frame != tables[b].frame
    end
  end;

liveness "every event ends"
  gather_state = IDLE;
