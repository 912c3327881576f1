-- SIZES
const
  BANKS: 4;
  BANK_ROWS: 2;
  RING_WORDS: BANKS * BANK_ROWS;
  RING_HITS: 2 * RING_WORDS;
  BUFFER_BEATS: 16;
  EVENT_CREDITS: 3;                      -- header, trailer and the flush of an unpaired hit

type
  absolute_t: 0..2 * RING_HITS - 1;
  credit_t: 0..BUFFER_BEATS;

  address_t: record
    lap: 0..1;
    row: 0..BANK_ROWS - 1;
    bank: 0..BANKS - 1;
    half: 0..1;
  end;

  kind_t: enum { NONE, HEADER, WORD, TRAILER };
  window_t: array [0..4] of 0..2;        -- hits readable now in each word from the base word

  -- item in the request and SRAM stages and in the reorder
  read_item_t: record
    kind: kind_t;
    first: address_t;                    -- word: first hit of the event in it; header: S; trailer: E
    halves: 1..2;
  end;

  -- item in the filter and packer stages
  event_item_t: record
    kind: kind_t;
    hits: 0..2;                          -- word: hits read, then hits kept
  end;

var
  part: enum { FRONT, CREDITS };         -- which half of the pipeline this run checks

  -- WRITER
  write_address: address_t;              -- next hit into W1
  held_written: boolean;                 -- the held hit is in the SRAM as a low half-word
  lane: record                           -- W2: words written in this cycle
    words: 0..2;
    first: address_t;                    -- first hit of the first word
    low_only: boolean;                   -- last word written as a low half-word
    close: boolean;
    end_address: address_t;
    range_end: boolean;                  -- the group closed is group T - 1 of frame N + 1
  end;
  row_pointer: address_t;
  entry_write: boolean;                  -- the writer holds the table port in this cycle

  -- GATHER
  gather_state: enum { IDLE, STARTING, READING };
  base: address_t;                       -- oldest hit not yet read
  ahead: array [1..2] of boolean;        -- words after the base word already read
  end_state: enum { CHASE, LOOKUP, TABLE_READ, KNOWN };
  end_address: address_t;

  -- READ PATH
  request: read_item_t;                  -- cycle 0
  access: read_item_t;                   -- cycle 1
  held: array [0..2] of read_item_t;     -- reorder, cycle 2
  next_out: address_t;
  header_due: boolean;

  -- CREDIT LOOP
  credits: credit_t;
  filter_a: event_item_t;                -- cycle 3
  filter_b: event_item_t;                -- cycle 4
  packer: event_item_t;                  -- cycle 5
  unpaired: boolean;
  buffered: credit_t;                    -- output buffer beats
  ready_held: boolean;                   -- evt_ready tied to 1 in this run

  -- CHECK STATE
  stored_end: address_t;                 -- every hit before it is in the SRAM
  true_end: address_t;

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

function plus(a: address_t; n: absolute_t): address_t;
begin
  return make_address((absolute(a) + n) % (2 * RING_HITS));
end;

-- first hit of the word p words after the word of a
function word_start(a: address_t; p: 0..4): address_t;
begin
  return make_address((absolute(a) - a.half + 2 * p) % (2 * RING_HITS));
end;

function bank_of(a: address_t): 0..BANKS - 1;
begin
  return a.bank;
end;

function no_item(): read_item_t;
var i: read_item_t;
begin
  i.kind := NONE;
  undefine i.first;
  undefine i.halves;
  return i;
end;

function no_event_item(): event_item_t;
var i: event_item_t;
begin
  i.kind := NONE;
  undefine i.hits;
  return i;
end;

-- Addresses are held from the word of the base, since the design only compares them by
-- difference and banks only for equality and succession. Moving them by whole words keeps
-- the halves and the wrap.
procedure rebase(var a: address_t; origin: absolute_t);
begin
  if !isundefined(a.lap) then
    a := make_address((absolute(a) + 2 * RING_HITS - origin) % (2 * RING_HITS));
  endif;
end;

procedure rebase_all();
var origin: absolute_t;
begin
  origin := absolute(base) - base.half;
  if origin = 0 then
    return;
  endif;
  rebase(write_address, origin);
  rebase(lane.first, origin);
  rebase(lane.end_address, origin);
  rebase(row_pointer, origin);
  rebase(base, origin);
  rebase(end_address, origin);
  rebase(request.first, origin);
  rebase(access.first, origin);
  for i: 0..2 do
    rebase(held[i].first, origin);
  endfor;
  rebase(next_out, origin);
  rebase(stored_end, origin);
  rebase(true_end, origin);
end;

-- WRITER LANE

-- Words that W2 writes for a step of W1: every word completed, and the held hit as a low
-- half-word when its own group closes. Empty groups closing after it write nothing, or they
-- would hold its bank for as long as they last.
function lane_low(hits: 0..4; close: boolean): boolean;
begin
  return close & (absolute(write_address) + hits) % 2 = 1 & (hits > 0 | !held_written);
end;

function lane_words(hits: 0..4; close: boolean): 0..3;
var after: 0..2 * RING_HITS + 4;
    count: 0..3;
begin
  after := absolute(write_address) + hits;
  count := after / 2 - absolute(write_address) / 2;
  if lane_low(hits, close) then
    count := count + 1;
  endif;
  return count;
end;

-- The writer never laps the oldest word the walk still needs; overwrite is left to the
-- message model.
function lane_allowed(hits: 0..4; close: boolean): boolean;
begin
  return lane_words(hits, close) <= 2
       & distance(word_start(base, 0), plus(write_address, hits)) <= RING_HITS;
end;

function bank_busy(b: 0..BANKS - 1): boolean;
begin
  if lane.words = 0 then
    return false;
  endif;
  if lane.first.bank = b then
    return true;
  endif;
  return lane.words = 2 & (lane.first.bank + 1) % BANKS = b;
end;

-- GATHER WINDOW

-- Hits of the word at position p after the base word that the walk may read now, 0 if none.
-- A word read ahead must be whole, or the last word of the event, so a half word is only
-- read at the base and read again there.
procedure measure_window(var size: window_t);
var limit: address_t;
    room: absolute_t;
begin
  for p: 0..4 do
    size[p] := 0;
  endfor;
  if end_state = KNOWN | end_state = CHASE then
    if end_state = KNOWN then
      limit := end_address;
    else
      limit := row_pointer;
    endif;
    room := distance(base, limit);
    if room > 0 & room <= RING_HITS then
      if room >= 2 - base.half then
        size[0] := 2 - base.half;
      else
        size[0] := room;
      endif;
      room := room + base.half;
      for p := 1 to 4 do
        if room >= 2 * p + 2 then
          size[p] := 2;
        elsif room = 2 * p + 1 & end_state = KNOWN then
          size[p] := 1;
        endif;
      endfor;
    endif;
  endif;
  if ahead[1] then
    size[1] := 0;
  endif;
  if ahead[2] then
    size[2] := 0;
  endif;
end;

-- START STATES

procedure clear_all();
begin
  write_address := make_address(0);
  held_written := false;
  lane.words := 0;
  undefine lane.first;
  lane.low_only := false;
  lane.close := false;
  lane.end_address := make_address(0);
  lane.range_end := false;
  row_pointer := make_address(0);
  entry_write := false;
  gather_state := IDLE;
  base := make_address(0);
  ahead[1] := false;
  ahead[2] := false;
  end_state := CHASE;
  undefine end_address;
  request := no_item();
  access := no_item();
  for i: 0..2 do
    held[i] := no_item();
  endfor;
  undefine next_out;
  header_due := true;
  credits := BUFFER_BEATS;
  filter_a := no_event_item();
  filter_b := no_event_item();
  packer := no_event_item();
  unpaired := false;
  buffered := 0;
  ready_held := false;
  stored_end := make_address(0);
  undefine true_end;
end;

startstate "front end"
begin
  clear_all();
  part := FRONT;
  undefine credits;
  undefine filter_a;
  undefine filter_b;
  undefine packer;
  undefine unpaired;
  undefine buffered;
  undefine ready_held;
end;

ruleset held_ready: boolean do
  startstate "credit loop"
  begin
    clear_all();
    part := CREDITS;
    undefine write_address;
    undefine held_written;
    undefine lane;
    undefine row_pointer;
    undefine entry_write;
    undefine base;
    undefine ahead;
    undefine end_state;
    undefine next_out;
    undefine stored_end;
    ready_held := held_ready;
  end;
endruleset;

-- REORDER (CYCLE 2)

-- Takes the item from the SRAM stage and passes on the one due in ring order: the header,
-- the words from S, then the trailer once the words reach E.
procedure reorder(var emitted: read_item_t);
var slot: 0..3;
begin
  if access.kind != NONE then
    slot := 3;
    for i: 0..2 do
      if slot = 3 & held[i].kind = NONE then
        slot := i;
      endif;
    endfor;
    if slot = 3 then
      error "reorder holds more than two words";
    endif;
    held[slot] := access;
  endif;

  emitted := no_item();
  for i: 0..2 do
    if emitted.kind = NONE & held[i].kind != NONE then
      if (header_due & held[i].kind = HEADER)
         | (!header_due & held[i].kind = TRAILER & held[i].first = next_out)
         | (!header_due & held[i].kind = WORD & held[i].first = next_out) then
        emitted := held[i];
        held[i] := no_item();
      endif;
    endif;
  endfor;

  if held[0].kind = NONE then
    held[0] := held[1];
    held[1] := held[2];
    held[2] := no_item();
  endif;
  if held[1].kind = NONE then
    held[1] := held[2];
    held[2] := no_item();
  endif;

  -- a 3-bit order number is enough only while every waiting word is within five words
  for i: 0..2 do
    if held[i].kind = WORD & !isundefined(next_out.lap) then
      assert (absolute(held[i].first) / 2 + 2 * RING_WORDS - absolute(next_out) / 2) % (2 * RING_WORDS) <= 4
        "word waits more than five places from the next one due";
    endif;
  endfor;

  switch emitted.kind
  case HEADER:
    next_out := emitted.first;
    header_due := false;
  case WORD:
    next_out := plus(next_out, emitted.halves);
  case TRAILER:
    header_due := true;
    undefine next_out;
  else
  endswitch;
  if (held[0].kind != NONE) & (held[1].kind != NONE) & (held[2].kind != NONE) then
    error "reorder holds more than two words";
  endif;
  cover "two words held in the reorder" held[1].kind != NONE;
end;

-- FRONT END: ONE CORE CYCLE

ruleset hits: 0..4; close: boolean; range_end: boolean; credit: boolean do
  rule "front end cycle"
    part = FRONT
    & (!range_end | (close & end_state = CHASE & gather_state != IDLE) | gather_state = IDLE)
    & lane_allowed(hits, close)
  ==>
  var issue: read_item_t;
      chosen: 0..3;
      available: 0..3;
      emitted: read_item_t;
      skip: boolean;
      was_idle: boolean;
      size: window_t;
  begin
    issue := no_item();
    was_idle := gather_state = IDLE;

    -- GATHER: EVENT START, start address from the table
    if gather_state = IDLE then
      if credit & !entry_write then
        issue.kind := HEADER;
        issue.first := base;
        issue.halves := 1;
        gather_state := STARTING;
        undefine end_address;
        undefine true_end;
        -- range_end here: the event's last group closed before the event started
        if range_end then
          true_end := row_pointer;
          end_state := LOOKUP;
        else
          end_state := CHASE;
        endif;
      endif;

    elsif gather_state = STARTING then
      gather_state := READING;

    -- GATHER: READ ISSUE
    else
      measure_window(size);
      available := 0;
      for p := 0 to 4 do
        if available < 3 & size[p] > 0 then
          available := available + 1;
        endif;
      endfor;

      chosen := 3;
      if credit then
        for p := 0 to 2 do
          if chosen = 3 & size[p] > 0 then
            if p = 0 then
              if !bank_busy(base.bank) then
                chosen := p;
              endif;
            elsif !bank_busy(bank_of(word_start(base, p))) then
              chosen := p;
            endif;
          endif;
        endfor;
        assert available < 3 | chosen != 3 "three readable words and no read issued";
      endif;

      cover "base word refused for the writer's bank" size[0] > 0 & bank_busy(base.bank) & credit;
      if chosen != 3 then
        issue.kind := WORD;
        if chosen = 0 then
          issue.first := base;
        else
          issue.first := word_start(base, chosen);
        endif;
        issue.halves := size[chosen];
        cover "low half read before its high half closed" chosen = 0 & base.half = 0 & issue.halves = 1
                                                          & end_state = CHASE;
        cover "high half read again" chosen = 0 & base.half = 1 & end_state = CHASE;

        -- ownership of the hits read
        assert !bank_busy(issue.first.bank) "read meets a write on one bank";
        assert distance(issue.first, stored_end) >= issue.halves
               & distance(issue.first, stored_end) <= RING_HITS "read of a hit not yet in the SRAM";
        if !isundefined(true_end.lap) then
          assert distance(issue.first, true_end) >= issue.halves
                 & distance(issue.first, true_end) <= RING_HITS "read past the end of the event";
        endif;

        if chosen = 0 then
          base := plus(base, issue.halves);
          if base.half = 0 then
            skip := ahead[1];
            ahead[1] := ahead[2];
            ahead[2] := false;
            while skip do
              if end_state = KNOWN & distance(base, end_address) < 2 then
                base := end_address;
              else
                base := plus(base, 2);
              endif;
              skip := ahead[1];
              ahead[1] := ahead[2];
              ahead[2] := false;
            end;
          endif;
        else
          cover "word read ahead of the base" true;
          ahead[chosen] := true;
        endif;

      -- trailer once every word of the event is read
      elsif end_state = KNOWN & base = end_address & !ahead[1] & !ahead[2] then
        issue.kind := TRAILER;
        issue.first := end_address;
        issue.halves := 1;
        gather_state := IDLE;
        end_state := CHASE;
        undefine end_address;
        undefine true_end;
      endif;

      -- end address from the table, writer first
      cover "end address read retried behind the writer" end_state = LOOKUP & entry_write;
      if end_state = LOOKUP & !entry_write then
        end_state := TABLE_READ;
      elsif end_state = TABLE_READ then
        end_address := true_end;
        end_state := KNOWN;
      endif;
    endif;

    reorder(emitted);
    access := request;
    request := issue;

    -- WRITER W2: words written in this cycle
    if lane.low_only then
      stored_end := lane.end_address;
    elsif lane.words > 0 then
      stored_end := word_start(lane.end_address, 0);
    endif;
    entry_write := lane.close;
    if lane.close then
      row_pointer := lane.end_address;
      if lane.range_end then
        end_state := LOOKUP;
        true_end := lane.end_address;
      endif;
    endif;

    -- WRITER W1: words for the next cycle, at most two on consecutive banks
    lane.words := lane_words(hits, close);
    lane.low_only := lane_low(hits, close);
    if lane.low_only then
      held_written := true;
    elsif hits > 0 then
      held_written := false;
    endif;
    if lane.words > 0 then
      lane.first := word_start(write_address, 0);
    else
      undefine lane.first;
    endif;
    lane.close := close;
    lane.range_end := range_end & !was_idle;
    write_address := plus(write_address, hits);
    lane.end_address := write_address;

    rebase_all();
  end;
endruleset;

-- CREDIT LOOP: ONE CORE CYCLE

-- The front end is free here: in any cycle it may start an event, read a word of one or two
-- hits, send the trailer, or wait, as long as it holds the credits.
ruleset action: 0..3; ready: boolean; keep: 0..2; pass: boolean do
  rule "credit loop cycle"
    part = CREDITS
    & (ready | !ready_held)
    & (keep = 0 | (filter_a.kind = WORD & keep <= filter_a.hits))
  ==>
  var issue: read_item_t;
      emitted: read_item_t;
      beats: 0..2;
      returned: 0..3;
      taken: 0..EVENT_CREDITS;
      total: 0..3;
  begin
    issue := no_item();
    taken := 0;
    returned := 0;

    -- FRONT END
    if gather_state = IDLE then
      if action != 0 & credits >= EVENT_CREDITS then
        issue.kind := HEADER;
        issue.halves := 1;
        taken := EVENT_CREDITS;
        gather_state := READING;
      endif;
    elsif action = 1 | action = 2 then
      if ready_held then
        assert credits >= 1 "read waits for a credit with evt_ready held";
      endif;
      cover "read waits for a credit" credits = 0;
      if credits >= 1 then
        issue.kind := WORD;
        issue.halves := action;
        taken := 1;
      endif;
    elsif action = 3 then
      issue.kind := TRAILER;
      issue.halves := 1;
      gather_state := IDLE;
    endif;

    -- REORDER, in order here, holding at will while fewer than three wait
    if access.kind != NONE then
      if held[2].kind != NONE then
        error "reorder holds more than two words";
      elsif held[1].kind != NONE then
        held[2] := access;
      elsif held[0].kind != NONE then
        held[1] := access;
      else
        held[0] := access;
      endif;
    endif;
    emitted := no_item();
    if held[0].kind != NONE & (pass | held[2].kind != NONE) then
      emitted := held[0];
      held[0] := held[1];
      held[1] := held[2];
      held[2] := no_item();
    endif;

    -- PACKER (CYCLE 5) AND OUTPUT BUFFER
    beats := 0;
    switch packer.kind
    case HEADER:
      beats := 1;
    case WORD:
      if unpaired then
        total := packer.hits + 1;
      else
        total := packer.hits;
      endif;
      beats := total / 2;
      unpaired := total % 2 = 1;
      if beats = 0 then
        returned := returned + 1;
      endif;
    case TRAILER:
      if unpaired then
        beats := 2;
      else
        beats := 1;
        returned := returned + 1;
      endif;
      unpaired := false;
    else
    endswitch;

    if ready & buffered > 0 then
      buffered := buffered - 1;
      returned := returned + 1;
    endif;
    assert buffered + beats <= BUFFER_BEATS "output buffer overflow";
    buffered := buffered + beats;
    cover "output buffer full" buffered = BUFFER_BEATS;

    assert credits + returned >= taken "credit count below zero";
    credits := credits + returned - taken;

    -- PIPELINE ADVANCE
    packer := filter_b;
    filter_b := filter_a;
    if filter_b.kind = WORD then
      filter_b.hits := keep;
    endif;
    filter_a.kind := emitted.kind;
    if emitted.kind = WORD then
      filter_a.hits := emitted.halves;
    else
      undefine filter_a.hits;
    endif;
    access := request;
    request := issue;
  end;
endruleset;

-- PROPERTIES

liveness "every event ends"
  gather_state = IDLE;
