const
  LANES: 4;
  PAIRS: 2;
  SLOTS: 2;              -- lanes per pair
  WORDS: 3;              -- SRAM words per lane
  DEPTH: 3;              -- read-ahead queue entries per pair
  SKEW: 2;               -- largest lead of one lane over another, in blocks
  CREDITS: 4;            -- a write costs two credits and an idle cycle earns one
  VALUES: 4;             -- row number modulo VALUES
  WAIT_LIMIT: 3;         -- cycles the reorder may wait on blocks that have arrived
  AHEAD: WORDS + DEPTH + 2;

type
  lane_t: 0..LANES-1;
  pair_t: 0..PAIRS-1;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  entry_t: 0..DEPTH-1;
  value_t: 0..VALUES-1;
  input_t: 0..SLOTS;     -- SLOTS means no block this cycle

  block_t: record
    value: value_t;
    lane: lane_t;
  end;

var
  -- LANE MAP, fixed while aligned
  pair_of: array [lane_t] of pair_t;
  slot_of: array [lane_t] of slot_t;
  lane_at: array [pair_t] of array [slot_t] of lane_t;   -- slot 0 holds the lower lane

  -- PAIR PORTS
  sram: array [pair_t] of array [slot_t] of array [word_t] of value_t;
  owned: array [pair_t] of array [slot_t] of array [word_t] of boolean;
  write_word: array [pair_t] of array [slot_t] of word_t;
  read_word: array [pair_t] of array [slot_t] of word_t;
  fill: array [pair_t] of array [slot_t] of 0..WORDS;
  cursor: array [pair_t] of slot_t;
  read_valid: array [pair_t] of boolean;
  read_data: array [pair_t] of block_t;

  -- READ-AHEAD QUEUES
  queue: array [pair_t] of array [entry_t] of block_t;
  count: array [pair_t] of 0..DEPTH;

  -- REORDER
  step: 0..LANES/2-1;
  row: value_t;
  waiting: 0..WAIT_LIMIT;

  -- PARTITIONS
  ahead: array [lane_t] of 0..AHEAD;    -- blocks sent and not yet taken by the reorder
  credits: array [pair_t] of 0..CREDITS;

-- HELPERS

function taken(l: lane_t): 0..1;
begin
  if l < 2 * step then
    return 1;
  else
    return 0;
  endif;
end;

function next_block(l: lane_t): value_t;
begin
  return (row + taken(l) + ahead[l]) % VALUES;
end;

-- lanes stay within SKEW blocks of each other
function may_send(l: lane_t): boolean;
begin
  for m: lane_t do
    if ahead[l] + taken(l) + 1 > ahead[m] + taken(m) + SKEW then
      return false;
    endif;
  endfor;
  return ahead[l] < AHEAD;
end;

function in_flight(p: pair_t): 0..1;
begin
  if read_valid[p] then
    return 1;
  else
    return 0;
  endif;
end;

procedure push(p: pair_t; b: block_t);
begin
  assert count[p] < DEPTH "queue overflow";
  queue[p][count[p]] := b;
  count[p] := count[p] + 1;
end;

procedure pop(p: pair_t; n: 1..2);
begin
  for e: entry_t do
    if e + n < DEPTH & e + n < count[p] then
      queue[p][e] := queue[p][e + n];
    else
      undefine queue[p][e];
    endif;
  endfor;
  count[p] := count[p] - n;
end;

procedure advance_cursor(p: pair_t);
begin
  cursor[p] := (cursor[p] + 1) % SLOTS;
end;

-- CYCLE

ruleset in0: input_t; in1: input_t do
  rule "cycle"
    (in0 = SLOTS | (credits[0] >= 2 & may_send(lane_at[0][in0])))
    & (in1 = SLOTS | (credits[1] >= 2 & may_send(lane_at[1][in1])))
  ==>
  var
    choice: array [pair_t] of input_t;
    lane_a: lane_t;
    lane_b: lane_t;
    pair_a: pair_t;
    pair_b: pair_t;
    ready: boolean;
    first: block_t;
    second: block_t;
    was_count: array [pair_t] of 0..DEPTH;
    was_flight: array [pair_t] of 0..1;
    returning: boolean;
    s: slot_t;
    l: lane_t;
    b: block_t;
    w: word_t;
  begin
    choice[0] := in0;
    choice[1] := in1;
    for p: pair_t do
      was_count[p] := count[p];
      was_flight[p] := in_flight(p);
    endfor;

    -- REORDER of lanes 2k and 2k+1 from the queue heads
    lane_a := 2 * step;
    lane_b := 2 * step + 1;
    pair_a := pair_of[lane_a];
    pair_b := pair_of[lane_b];
    if pair_a = pair_b then
      ready := count[pair_a] >= 2;
    else
      ready := count[pair_a] >= 1 & count[pair_b] >= 1;
    endif;

    if ready then
      first := queue[pair_a][0];
      if pair_a = pair_b then
        second := queue[pair_a][1];
        pop(pair_a, 2);
      else
        second := queue[pair_b][0];
        pop(pair_a, 1);
        pop(pair_b, 1);
      endif;
      assert first.lane = lane_a & second.lane = lane_b "lane order";
      assert first.value = row & second.value = row "row data";
      ahead[lane_a] := ahead[lane_a] - 1;
      ahead[lane_b] := ahead[lane_b] - 1;
      if step = LANES/2 - 1 then
        step := 0;
        row := (row + 1) % VALUES;
      else
        step := step + 1;
      endif;
      waiting := 0;
    elsif ahead[lane_a] > 0 & ahead[lane_b] > 0 then
      if waiting = WAIT_LIMIT then
        error "reorder waits on blocks that have arrived";
      endif;
      waiting := waiting + 1;
    else
      waiting := 0;
    endif;

    for p: pair_t do
      -- QUEUE WRITE of last cycle's read
      returning := read_valid[p];
      if read_valid[p] then
        push(p, read_data[p]);
      endif;
      read_valid[p] := false;
      undefine read_data[p];

      if choice[p] != SLOTS then
        -- WRITE, which always has the port
        s := choice[p];
        l := lane_at[p][s];
        b.value := next_block(l);
        b.lane := l;
        ahead[l] := ahead[l] + 1;
        credits[p] := credits[p] - 2;
        w := write_word[p][s];
        if cursor[p] = s & fill[p][s] = 0 & !returning & was_count[p] < DEPTH then
          -- write-through: the lane is at its read point, so the SRAM copy is never read. It
          -- waits for the SRAM when a read returns in the same cycle.
          push(p, b);
          read_word[p][s] := (read_word[p][s] + 1) % WORDS;
          advance_cursor(p);
        else
          assert fill[p][s] < WORDS "buffer overflow";
          assert !owned[p][s][w] "word overwritten before it was read";
          sram[p][s][w] := b.value;
          owned[p][s][w] := true;
          fill[p][s] := fill[p][s] + 1;
        endif;
        write_word[p][s] := (w + 1) % WORDS;
      else
        -- READ into the queue when the port is free
        if credits[p] < CREDITS then
          credits[p] := credits[p] + 1;
        endif;
        s := cursor[p];
        if fill[p][s] > 0 & was_count[p] + was_flight[p] < DEPTH then
          w := read_word[p][s];
          assert owned[p][s][w] "read of a word that holds no block";
          read_valid[p] := true;
          read_data[p].value := sram[p][s][w];
          read_data[p].lane := lane_at[p][s];
          owned[p][s][w] := false;
          undefine sram[p][s][w];
          read_word[p][s] := (w + 1) % WORDS;
          fill[p][s] := fill[p][s] - 1;
          advance_cursor(p);
        endif;
      endif;
    endfor;
  end;
endruleset;

-- START, one for each way of placing four lanes in two pairs

ruleset map: 0..2 do
  startstate
  begin
    -- pair 0 holds lane 0 and lane map + 1, pair 1 the other two, the lower lane in slot 0
    for l: lane_t do
      if l = 0 | l = map + 1 then
        pair_of[l] := 0;
      else
        pair_of[l] := 1;
      endif;
    endfor;
    for l: lane_t do
      slot_of[l] := 0;
      for m: lane_t do
        if pair_of[m] = pair_of[l] & m < l then
          slot_of[l] := 1;
        endif;
      endfor;
      lane_at[pair_of[l]][slot_of[l]] := l;
    endfor;

    for p: pair_t do
      for s: slot_t do
        for w: word_t do
          undefine sram[p][s][w];
          owned[p][s][w] := false;
        endfor;
        write_word[p][s] := 0;
        read_word[p][s] := 0;
        fill[p][s] := 0;
      endfor;
      cursor[p] := 0;
      read_valid[p] := false;
      undefine read_data[p];
      undefine queue[p];
      count[p] := 0;
      credits[p] := CREDITS;
    endfor;
    step := 0;
    row := 0;
    waiting := 0;
    for l: lane_t do
      ahead[l] := 0;
    endfor;
  end;
endruleset;

-- PROPERTIES

invariant "read pointer trails write pointer by the fill"
  forall p: pair_t do forall s: slot_t do
    (read_word[p][s] + fill[p][s]) % WORDS = write_word[p][s]
  endforall endforall;

liveness "the reorder always moves on"
  step = 0 & row = 0;
