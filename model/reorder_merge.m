-- Reorder buffers, horizons and the two-way merge, cycle by cycle.
--
-- Left out: link resets, the corrector and FIFO (a tag reaches the buffer
-- input in the cycle the environment offers it), the window judgment at the
-- buffer output (every photon passes), site counts, decisions and histograms.
-- Each link sends at most 3 tags, after which time runs on until both
-- buffers drain. Link 0 is the marker link, its tags have offsets 0 or 1 and
-- its MIN_OFFSET is 0. Link 1 sends photons with offset -2 only, which is also
-- its MIN_OFFSET, so its buffer stays in arrival order but still bounds the
-- watermark. A tag takes two cycles from insert to issue, so with a latency
-- bound of 1 only that offset lets link 1's first tags after a quiet spell
-- fall behind what link 0 can issue meanwhile.
--
-- The time base is scaled so that one unit is one core cycle (1000 LSB) and
-- timestamps are kept modulo 32 instead of modulo 2^24, with the compare
-- window at half of that. Every stored time is kept relative to the current
-- cycle (NOW is always 0 and each cycle moves every time back by one), which
-- removes 32 copies of the state space that differ only by rotation. The
-- latency bound is 1 cycle, the expiry 3 cycles (4096 in the design) and the
-- window 2 cycles.

const
  TIME_MOD: 32;
  HALF: 16;
  DEPTH: 2;
  LATENCY_BOUND: 1;
  EXPIRY: 3;
  WINDOW_LENGTH: 2;
  MAX_OFFSET: 1;
  MIN_OFFSET_A: 0;
  MIN_OFFSET_B: -2;
  TAGS_PER_LINK: 3;
  NOW: 0;
  FUTURE_SPAN: MAX_OFFSET + WINDOW_LENGTH;

type
  Time: 0..TIME_MOD - 1;
  Link: 0..1;
  Offset: -HALF..HALF;
  Position: 0..DEPTH - 1;
  Entry: record
    time: Time;
    marker: boolean;
  end;

var
  -- per link
  waiting_valid: array [Link] of boolean;
  waiting: array [Link] of Entry;
  waiting_raw: array [Link] of Time;
  rob_count: array [Link] of 0..DEPTH;
  rob: array [Link] of array [Position] of Entry;
  head_valid: array [Link] of boolean;
  head: array [Link] of Entry;
  head_forced: array [Link] of boolean;
  estimate: array [Link] of Time;
  hold_count: array [Link] of 0..LATENCY_BOUND;
  reference: array [Link] of Time;
  active: array [Link] of boolean;
  active_seen: array [Link] of boolean;
  earliest: array [Link] of Time;

  -- merge
  round_robin: Link;
  last_issued_valid: boolean;
  last_issued: Time;
  last_issued_age: 0..EXPIRY;

  -- sorter
  shot_open: boolean;
  shot_marker: Time;
  closed_end_valid: boolean;
  closed_end: Time;
  closed_end_age: 0..EXPIRY;

  -- environment and ghost state
  raw_lag: array [Link] of 0..LATENCY_BOUND + 1;
  unsent: array [Link] of 0..TAGS_PER_LINK;
  in_flight: array [Link] of 0..DEPTH + 2;
  excused: boolean;

-- modulo compare

function le(a: Time; b: Time): boolean;
begin
  return (b - a + TIME_MOD) % TIME_MOD < HALF;
end;

function lt(a: Time; b: Time): boolean;
begin
  return a != b & le(a, b);
end;

function add(a: Time; b: 0..TIME_MOD): Time;
begin
  return (a + b) % TIME_MOD;
end;

function shift(a: Time; b: Offset): Time;
begin
  return (a + b + TIME_MOD) % TIME_MOD;
end;

-- Any two live times must lie less than HALF apart for the compare to hold.
function near_now(t: Time): boolean;
begin
  return (t - NOW + TIME_MOD) % TIME_MOD <= FUTURE_SPAN
       | (NOW - t + TIME_MOD) % TIME_MOD <= HALF - 1 - FUTURE_SPAN;
end;

-- horizon, bounds and frontier

function min_offset(x: Link): Offset;
begin
  if x = 0 then
    return MIN_OFFSET_A;
  end;
  return MIN_OFFSET_B;
end;

function horizon(x: Link): Time;
begin
  return shift(estimate[x], min_offset(x));
end;

function settled(x: Link): boolean;
begin
  return active[x] & active_seen[x];
end;

-- Lower bound on the tags of link x while it is not settled, taken from the
-- other link's reference time. The design registers it once more, which only
-- lowers it.
function idle_bound(x: Link): Time;
begin
  return shift(reference[1 - x], min_offset(x) - LATENCY_BOUND);
end;

function link_bound(x: Link): Time;
begin
  if settled(x) then
    return earliest[x];
  end;
  return idle_bound(x);
end;

function frontier_valid(): boolean;
begin
  return settled(0) | settled(1);
end;

function frontier(): Time;
var result: Time;
var lowest: Time;
var first: boolean;
begin
  first := true;
  for x: Link do
    lowest := link_bound(x);
    if settled(x) & head_valid[x] & lt(head[x].time, lowest) then
      lowest := head[x].time;
    end;
    if first | lt(lowest, result) then
      result := lowest;
      first := false;
    end;
  end;
  return result;
end;

-- The other link's unforced head bounds this head too while that link is
-- settled: its later tags all come after its head, so one below it is late
-- whenever it comes.
function eligible(x: Link): boolean;
begin
  if !head_valid[x] then
    return false;
  end;
  return head_forced[x] | le(head[x].time, link_bound(1 - x))
       | (settled(1 - x) & head_valid[1 - x] & !head_forced[1 - x]
          & le(head[x].time, head[1 - x].time));
end;

function is_late(t: Time): boolean;
begin
  return (last_issued_valid & lt(t, last_issued))
       | (closed_end_valid & lt(t, closed_end));
end;

function pipeline_holds_earlier(t: Time): boolean;
begin
  for x: Link do
    if waiting_valid[x] & lt(waiting[x].time, t) then
      return true;
    end;
    for p: Position do
      if p < rob_count[x] & lt(rob[x][p].time, t) then
        return true;
      end;
    end;
    if head_valid[x] & lt(head[x].time, t) then
      return true;
    end;
  end;
  return false;
end;

-- buffer insert, stable for equal times

procedure insert(x: Link; e: Entry);
var position: 0..DEPTH;
begin
  position := 0;
  for p: Position do
    if p < rob_count[x] & le(rob[x][p].time, e.time) then
      position := p + 1;
    end;
  end;
  if position < rob_count[x] then
    rob[x][1] := rob[x][0];
  end;
  rob[x][position] := e;
  rob_count[x] := rob_count[x] + 1;
end;

procedure pop_buffer(x: Link);
begin
  if rob_count[x] = 2 then
    rob[x][0] := rob[x][1];
  end;
  rob_count[x] := rob_count[x] - 1;
  undefine rob[x][rob_count[x]];
end;

-- time moves on by one cycle

procedure age(var t: Time);
begin
  t := (t + TIME_MOD - 1) % TIME_MOD;
end;

procedure advance_time();
begin
  for x: Link do
    if waiting_valid[x] then
      age(waiting[x].time);
      age(waiting_raw[x]);
    end;
    for p: Position do
      if p < rob_count[x] then
        age(rob[x][p].time);
      end;
    end;
    if head_valid[x] then
      age(head[x].time);
    end;
    if active[x] then
      age(estimate[x]);
      age(reference[x]);
    end;
    if active_seen[x] then
      age(earliest[x]);
    end;
  end;
  if last_issued_valid then
    age(last_issued);
  end;
  if shot_open then
    age(shot_marker);
  end;
  if closed_end_valid then
    age(closed_end);
  end;
end;

-- one core cycle

-- The environment offers at most one tag per link and cycle, with a raw time
-- no older than the latency bound and no earlier than the link's last tag.
-- An unused offer has its other fields at zero to avoid duplicate rules.
ruleset send_a: boolean; delay_a: 0..LATENCY_BOUND; offset_a: 0..MAX_OFFSET;
        marker_a: boolean; send_b: boolean; delay_b: 0..LATENCY_BOUND do
  rule "core cycle"
    (send_a ? !waiting_valid[0] & delay_a <= raw_lag[0] & unsent[0] > 0
            : delay_a = 0 & offset_a = 0 & !marker_a)
    & (send_b ? !waiting_valid[1] & delay_b <= raw_lag[1] & unsent[1] > 0
              : delay_b = 0)
  ==>
  var offered: array [Link] of boolean;
  var offer: array [Link] of Entry;
  var offer_raw: array [Link] of Time;
  var popped: array [Link] of boolean;
  var pick: Link;
  var picking: boolean;
  var issue_valid: boolean;
  var issue: Entry;
  var issue_link: Link;
  var forced_issue: boolean;
  var start_frontier_valid: boolean;
  var start_frontier: Time;
  var start_active: array [Link] of boolean;
  var releasable: boolean;
  var updated: boolean;
  var candidate: Entry;
  var candidate_raw: Time;
  var has_candidate: boolean;
  var lowest: Time;
  begin
    -- offers
    offered[0] := send_a;
    offered[1] := send_b;
    for x: Link do
      undefine offer[x];
      undefine offer_raw[x];
    end;
    if send_a then
      offer_raw[0] := (NOW - delay_a + TIME_MOD) % TIME_MOD;
      offer[0].time := add(offer_raw[0], offset_a);
      offer[0].marker := marker_a;
    end;
    if send_b then
      offer_raw[1] := (NOW - delay_b + TIME_MOD) % TIME_MOD;
      offer[1].time := shift(offer_raw[1], MIN_OFFSET_B);
      offer[1].marker := false;
    end;

    start_frontier_valid := frontier_valid();
    if start_frontier_valid then
      start_frontier := frontier();
    else
      undefine start_frontier;
    end;
    for x: Link do
      start_active[x] := active[x];
    end;

    -- merge pick
    picking := false;
    undefine pick;
    for x: Link do
      popped[x] := false;
      if eligible(x) then
        if !picking then
          pick := x;
          picking := true;
        elsif lt(head[x].time, head[pick].time)
              | (head[x].time = head[pick].time & round_robin = x) then
          pick := x;
        end;
      end;
    end;

    issue_valid := false;
    undefine issue;
    undefine issue_link;
    forced_issue := false;
    if picking then
      popped[pick] := true;
      round_robin := 1 - pick;
      if is_late(head[pick].time) then
        assert excused "tag within the latency bound dropped as late";
        in_flight[pick] := in_flight[pick] - 1;
      else
        issue_valid := true;
        issue := head[pick];
        issue_link := pick;
        forced_issue := head_forced[pick];
        in_flight[pick] := in_flight[pick] - 1;
      end;
      head_valid[pick] := false;
      undefine head[pick];
      undefine head_forced[pick];
    end;

    -- A forced tag can pass tags of either link that are still to come
    if issue_valid & forced_issue then
      excused := true;
    end;

    -- lateness state, ageing first
    if last_issued_valid then
      if last_issued_age = EXPIRY - 1 then
        assert !pipeline_holds_earlier(last_issued) "order lost at expiry";
        last_issued_valid := false;
        undefine last_issued;
        undefine last_issued_age;
      else
        last_issued_age := last_issued_age + 1;
      end;
    end;
    if closed_end_valid then
      if closed_end_age = EXPIRY - 1 then
        closed_end_valid := false;
        undefine closed_end;
        undefine closed_end_age;
      else
        closed_end_age := closed_end_age + 1;
      end;
    end;
    if issue_valid then
      last_issued_valid := true;
      last_issued := issue.time;
      last_issued_age := 0;
    end;

    -- sorter close, then a new shot
    if shot_open
       & ((issue_valid & le(add(shot_marker, WINDOW_LENGTH), issue.time))
          | (start_frontier_valid
             & le(add(shot_marker, WINDOW_LENGTH), start_frontier))
          | !(start_active[0] | start_active[1])) then
      closed_end_valid := true;
      closed_end := add(shot_marker, WINDOW_LENGTH);
      closed_end_age := 0;
      shot_open := false;
      undefine shot_marker;
    end;
    -- A marker inside the open window ends that shot at the new marker, so
    -- photons of the new shot are not taken for late ones.
    if issue_valid & issue.marker & issue_link = 0 then
      if shot_open then
        closed_end_valid := true;
        if lt(issue.time, add(shot_marker, WINDOW_LENGTH)) then
          closed_end := issue.time;
        else
          closed_end := add(shot_marker, WINDOW_LENGTH);
        end;
        closed_end_age := 0;
      end;
      shot_open := true;
      shot_marker := issue.time;
    end;

    -- per link release, insert and horizon
    for x: Link do
      has_candidate := waiting_valid[x] | offered[x];
      undefine candidate;
      undefine candidate_raw;
      if waiting_valid[x] then
        candidate := waiting[x];
        candidate_raw := waiting_raw[x];
      elsif offered[x] then
        candidate := offer[x];
        candidate_raw := offer_raw[x];
      end;

      -- Earliest bound, registered for the next cycle. A buffered tag below the
      -- horizon needs a cycle to reach the merge register, so the bound also
      -- takes the buffer head. A tag at the buffer input bounds every later
      -- tag of its link, as the horizon does.
      undefine lowest;
      if active[x] then
        lowest := horizon(x);
        if has_candidate & lt(lowest, shift(candidate_raw, min_offset(x))) then
          lowest := shift(candidate_raw, min_offset(x));
        end;
        if rob_count[x] > 0 & lt(rob[x][0].time, lowest) then
          lowest := rob[x][0].time;
        end;
      end;

      if (!head_valid[x] | popped[x]) & rob_count[x] > 0 then
        releasable := le(rob[x][0].time, horizon(x));
        if releasable | (rob_count[x] = DEPTH & has_candidate) then
          head_valid[x] := true;
          head[x] := rob[x][0];
          head_forced[x] := false;
          if !releasable then
            head_forced[x] := !le(rob[x][0].time,
                                  shift(candidate_raw, min_offset(x)));
          end;
          pop_buffer(x);
        end;
      end;

      -- reference time, from the estimate before this cycle's insert
      if active[x] then
        if le(add(reference[x], 1), estimate[x]) then
          reference[x] := estimate[x];
        else
          reference[x] := add(reference[x], 1);
        end;
      end;

      updated := false;
      if has_candidate & rob_count[x] < DEPTH then
        insert(x, candidate);
        if !active[x] then
          updated := true;
          reference[x] := candidate_raw;
        elsif le(estimate[x], candidate_raw) then
          updated := true;
        end;
        if updated then
          estimate[x] := candidate_raw;
          hold_count[x] := LATENCY_BOUND;
        end;
        active[x] := true;
        waiting_valid[x] := false;
        undefine waiting[x];
        undefine waiting_raw[x];
      elsif has_candidate then
        if !waiting_valid[x] then
          waiting_valid[x] := true;
          waiting[x] := candidate;
          waiting_raw[x] := candidate_raw;
        end;
      end;
      if offered[x] then
        unsent[x] := unsent[x] - 1;
        in_flight[x] := in_flight[x] + 1;
        raw_lag[x] := (NOW - offer_raw[x] + TIME_MOD) % TIME_MOD;
      end;

      -- The estimate holds while a tag waits at the buffer input, as in the
      -- RTL. With three tags a link none waits behind a full buffer and a
      -- held merge register, and every insert moves the estimate, so no state
      -- reached here takes the hold.
      if !updated & active[x] then
        if waiting_valid[x] then
          hold_count[x] := LATENCY_BOUND;
        elsif hold_count[x] > 0 then
          hold_count[x] := hold_count[x] - 1;
        else
          estimate[x] := add(estimate[x], 1);
        end;
      end;

      if raw_lag[x] <= LATENCY_BOUND then
        raw_lag[x] := raw_lag[x] + 1;
      end;
      active_seen[x] := start_active[x];
      if start_active[x] then
        earliest[x] := lowest;
      else
        undefine earliest[x];
      end;
    end;

    advance_time();
  end;
end;

-- Both links start active and empty, as after a long quiet spell, with the
-- estimate LATENCY_BOUND + 1 cycles and the reference time one cycle behind.
-- The second start state has link 1 still inactive, so its first tags may lag
-- link 0's by up to the latency bound.
ruleset start_inactive: boolean do
  startstate
  begin
    for x: Link do
      waiting_valid[x] := false;
      undefine waiting[x];
      undefine waiting_raw[x];
      rob_count[x] := 0;
      undefine rob[x];
      head_valid[x] := false;
      undefine head[x];
      undefine head_forced[x];
      estimate[x] := TIME_MOD - LATENCY_BOUND - 1;
      hold_count[x] := 0;
      reference[x] := TIME_MOD - 1;
      active[x] := true;
      active_seen[x] := true;
      earliest[x] := horizon(x);
      raw_lag[x] := LATENCY_BOUND + 1;
      in_flight[x] := 0;
      unsent[x] := TAGS_PER_LINK;
    end;
    if start_inactive then
      active[1] := false;
      active_seen[1] := false;
      undefine estimate[1];
      undefine hold_count[1];
      undefine reference[1];
      undefine earliest[1];
    end;
    round_robin := 0;
    excused := false;
    last_issued_valid := false;
    undefine last_issued;
    undefine last_issued_age;
    shot_open := false;
    undefine shot_marker;
    closed_end_valid := false;
    undefine closed_end;
    undefine closed_end_age;
  end;
end;

-- properties

invariant "every tag issued or late exactly once"
  forall x: Link do
    in_flight[x] = (waiting_valid[x] ? 1 : 0) + rob_count[x]
                   + (head_valid[x] ? 1 : 0)
  end;

invariant "buffer kept in time order"
  forall x: Link do
    rob_count[x] = 2 -> le(rob[x][0].time, rob[x][1].time)
  end;

invariant "live times stay near now"
  forall x: Link do
    (waiting_valid[x] -> near_now(waiting[x].time))
    & (rob_count[x] > 0 -> near_now(rob[x][0].time))
    & (rob_count[x] > 1 -> near_now(rob[x][1].time))
    & (head_valid[x] -> near_now(head[x].time))
    & (active[x] -> near_now(estimate[x]) & near_now(reference[x]))
    & (active_seen[x] -> near_now(earliest[x]))
  end
  & (last_issued_valid -> near_now(last_issued))
  & (closed_end_valid -> near_now(closed_end))
  & (shot_open -> near_now(shot_marker));

invariant "open shot never behind a closed one"
  shot_open & closed_end_valid -> le(closed_end, add(shot_marker, WINDOW_LENGTH));

liveness "buffers drain once traffic stops"
  forall x: Link do
    !waiting_valid[x] & rob_count[x] = 0 & !head_valid[x]
  end;
