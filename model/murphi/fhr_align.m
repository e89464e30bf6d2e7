const
  LANES: 3;
  INTERVAL: 6;           -- data blocks from one marker to the next
  SKEW: 2;               -- largest lead of one lane over another, in blocks
  WORDS: 3;              -- buffer words per lane
  VALUES: 2 * INTERVAL;  -- block index modulo two marker sets
  WINDOW: 3;             -- block times from the first recorded marker to the last

type
  lane_t: 0..LANES-1;
  value_t: 0..VALUES-1;
  lead_t: 0..SKEW;
  fill_t: 0..WORDS;
  word_t: 0..WORDS-1;
  count_t: 0..INTERVAL;
  lock_t: enum { UNLOCKED, HUNT, LOCKED };
  status_t: enum { NO_CHANGE, LOCK_UP, LOCK_DOWN };
  mode_t: enum { WAIT_LOCK, ARMED, ALIGNED };

  block_t: record
    valid: boolean;
    value: value_t;
    mark: boolean;
  end;

var
  -- LINE AND PARTITIONS
  base: value_t;                        -- index of the slowest lane's next block
  lead: array [lane_t] of lead_t;
  lock: array [lane_t] of lock_t;
  status_message: array [lane_t] of status_t;
  channel: array [lane_t] of block_t;   -- one block in the RX FIFO and arbiter

  -- ALIGNER
  mode: mode_t;
  lock_seen: array [lane_t] of boolean;
  recorded: array [lane_t] of boolean;
  buffer: array [lane_t] of array [word_t] of value_t;
  fill: array [lane_t] of fill_t;
  since_mark: array [lane_t] of count_t;
  read_next: value_t;
  window: 0..WINDOW;
  realigns: 0..1;                       -- sticky, for the liveness check
  slipped: array [lane_t] of boolean;   -- a recorded lane lost a block without losing lock

-- HELPERS

function marker_set(value: value_t): 0..1;
begin
  return value / INTERVAL;
end;

function next_value(value: value_t): value_t;
begin
  return (value + 1) % VALUES;
end;

function all_locked(): boolean;
begin
  for l: lane_t do
    if !lock_seen[l] then
      return false;
    endif;
  endfor;
  return true;
end;

function all_recorded(): boolean;
begin
  for l: lane_t do
    if !recorded[l] then
      return false;
    endif;
  endfor;
  return true;
end;

function row_ready(): boolean;
begin
  if mode != ALIGNED then
    return false;
  endif;
  for l: lane_t do
    if fill[l] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function any_recorded(): boolean;
begin
  for l: lane_t do
    if recorded[l] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_lane(l: lane_t);
begin
  recorded[l] := false;
  fill[l] := 0;
  undefine buffer[l];
  undefine since_mark[l];
end;

procedure restart();
begin
  if mode = ALIGNED then
    realigns := 1;
  endif;
  mode := WAIT_LOCK;
  undefine read_next;
  window := 0;
  for l: lane_t do
    clear_lane(l);
    slipped[l] := false;
  endfor;
end;

function any_slipped(): boolean;
begin
  for l: lane_t do
    if slipped[l] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure store(l: lane_t; value: value_t);
begin
  buffer[l][fill[l]] := value;
  fill[l] := fill[l] + 1;
end;

function channel_behind(): boolean;
begin
  for l: lane_t do
    if channel[l].valid & channel[l].value != base then
      return true;
    endif;
  endfor;
  return false;
end;

function status_moving(): boolean;
begin
  for l: lane_t do
    if status_message[l] != NO_CHANGE then
      return true;
    endif;
  endfor;
  return false;
end;

-- LINE
-- A lane takes its next block when it is less than SKEW ahead of the slowest lane. Lock
-- changes wait until the previous status change has reached the aligner, because a marker
-- lock is lost over four intervals and regained over two, far longer than the synchronizer.
-- The slowest lane does not move on while an older block or a status change is still on its
-- way, because the RX FIFO, the arbiter and the status synchronizer all deliver within one
-- block time.

ruleset l: lane_t; seen: boolean; slip: boolean do
  rule "line block"
    lead[l] < SKEW
    & !row_ready()
    & !(lead[l] = 0 & (channel_behind() | status_moving()))
    & (lock[l] != LOCKED | !channel[l].valid)
    & (lock[l] != HUNT | !channel[l].valid)
  ==>
  var
    value: value_t;
    boundary: boolean;
    smallest: lead_t;
  begin
    value := (base + lead[l]) % VALUES;
    boundary := value % INTERVAL = 0;

    switch lock[l]
      case UNLOCKED:
        -- a lane may miss a marker, so it finds its first one an interval late
        if boundary & seen & status_message[l] = NO_CHANGE then
          lock[l] := HUNT;
        endif;
      case HUNT:
        if boundary then
          lock[l] := LOCKED;
          status_message[l] := LOCK_UP;
          channel[l].valid := true;
          channel[l].value := value;
          channel[l].mark := true;
        endif;
      case LOCKED:
        -- a slip loses a data block but keeps lock, so only the marker count shows it
        if slip & !boundary & !slipped[l] then
          if recorded[l] then
            slipped[l] := true;
          endif;
        else
          channel[l].valid := true;
          channel[l].value := value;
          channel[l].mark := boundary;
        endif;
    endswitch;

    lead[l] := lead[l] + 1;
    smallest := SKEW;
    for m: lane_t do
      if lead[m] < smallest then
        smallest := lead[m];
      endif;
    endfor;
    if smallest > 0 then
      for m: lane_t do
        lead[m] := lead[m] - 1;
      endfor;
      base := next_value(base);

      -- acquisition window, counted in line time
      if mode = ARMED & any_recorded() then
        if window = WINDOW - 1 then
          restart();
        else
          window := window + 1;
        endif;
      endif;
    endif;
  end;
endruleset;

ruleset l: lane_t do
  rule "lock lost"
    lock[l] = LOCKED & status_message[l] = NO_CHANGE
  ==>
  begin
    lock[l] := UNLOCKED;
    status_message[l] := LOCK_DOWN;
  end;
endruleset;

-- ALIGNER

ruleset l: lane_t do
  rule "status"
    status_message[l] != NO_CHANGE
  ==>
  begin
    if status_message[l] = LOCK_UP then
      if lock_seen[l] then
        error "lock up while locked";
      endif;
      lock_seen[l] := true;
    else
      if !lock_seen[l] then
        error "lock down while unlocked";
      endif;
      lock_seen[l] := false;
      if mode != WAIT_LOCK then
        restart();
      endif;
    endif;
    status_message[l] := NO_CHANGE;
  end;
endruleset;

rule "arm"
  mode = WAIT_LOCK & all_locked()
==>
begin
  mode := ARMED;
end;

ruleset l: lane_t do
  rule "block"
    channel[l].valid
  ==>
  var
    value: value_t;
    mark: boolean;
  begin
    value := channel[l].value;
    mark := channel[l].mark;
    undefine channel[l];
    channel[l].valid := false;

    switch mode
      case WAIT_LOCK:
        -- blocks of a lane whose lock has not been seen yet are dropped

      case ARMED, ALIGNED:
        if !lock_seen[l] then
          error "block from a lane not seen locked";
        endif;

        if !recorded[l] then
          if mode = ALIGNED then
            error "aligned with a lane not recorded";
          endif;
          if mark then
            recorded[l] := true;
            store(l, value);
            since_mark[l] := 1;
            if all_recorded() then
              for m: lane_t do
                assert marker_set(buffer[m][0]) = marker_set(buffer[l][0]) "alignment on two marker sets";
              endfor;
              mode := ALIGNED;
              read_next := value;
            endif;
          endif;
        elsif mark != (since_mark[l] = INTERVAL) then
          restart();
        elsif fill[l] = WORDS then
          restart();
        else
          if mark & slipped[l] then
            error "slip not caught at the next marker";
          endif;
          store(l, value);
          if mark then
            since_mark[l] := 1;
          else
            since_mark[l] := since_mark[l] + 1;
          endif;
        endif;
    endswitch;
  end;
endruleset;

rule "read row"
  row_ready()
==>
begin
  for l: lane_t do
    assert any_slipped() | buffer[l][0] = read_next "row out of order";
    for w: word_t do
      if w = WORDS - 1 | isundefined(buffer[l][w + 1]) then
        undefine buffer[l][w];
      else
        buffer[l][w] := buffer[l][w + 1];
      endif;
    endfor;
    fill[l] := fill[l] - 1;
  endfor;
  read_next := next_value(read_next);
end;

startstate
begin
  base := 0;
  for l: lane_t do
    lead[l] := 0;
    lock[l] := UNLOCKED;
    status_message[l] := NO_CHANGE;
    undefine channel[l];
    channel[l].valid := false;
    lock_seen[l] := false;
  endfor;
  mode := WAIT_LOCK;
  undefine read_next;
  for l: lane_t do
    clear_lane(l);
  endfor;
  realigns := 0;
  window := 0;
  for l: lane_t do
    slipped[l] := false;
  endfor;
end;

-- PROPERTIES

invariant "aligned only with every marker recorded"
  mode = ALIGNED -> all_recorded();

invariant "aligned only while every lane is seen locked"
  mode = ALIGNED -> all_locked();

liveness "alignment is always reached again"
  mode = ALIGNED;

liveness "a realigned port reads again"
  realigns = 1 -> row_ready();
