-- Link stop, restart and reset with loss accounting, one link.
--
-- Left out: chip reset, data values (a tag is only its identity), the
-- corrector, reorder buffer and merge (one core register that merges, rejects
-- or drops a tag as late), metastability (every synchronizer copies a settled
-- value, with any delay the interleaving gives), and cycle counts. The
-- 16-cycle stop detection, the 4-cycle flush delay and the 1 us minimum stop
-- are reduced to their order: a stopped clock restarts only after the monitor
-- has detected the stop and flushed, and the flush reads a write pointer that
-- has settled. The FIFO holds 2 tags, and the received and dropped counts run
-- at most 2 ahead of the core.

const
  TAG_IDS: 5;
  LAG_LIMIT: 2;

type
  TagId: scalarset(TAG_IDS);
  Fate: enum { FREE, HALF, RECEIVED };
  Pointer: 0..3;
  Slot: 0..1;
  MonitorState: enum { SERVICE, FLUSH_WAIT, HELD, RELEASING };

var
  -- front end and clock
  clock_running: boolean;
  sender_busy: boolean;
  sender_tag: TagId;

  -- SPI request
  link_reset_request: boolean;

  -- link domain
  pending: boolean;
  pending_tag: TagId;
  staged_valid: boolean;
  staged_tag: TagId;
  divider: 0..3;
  hold_stages: 0..2;
  write_pointer: Pointer;
  read_seen_link: Pointer;
  fifo: array [Slot] of TagId;

  -- core domain
  monitor: MonitorState;
  activity_seen: boolean;
  clock_ok: boolean;
  write_seen_core: Pointer;
  read_pointer: Pointer;
  received_lag: 0..LAG_LIMIT;
  dropped_lag: 0..LAG_LIMIT;
  core_valid: boolean;
  core_tag: TagId;

  -- ghost state
  fate: array [TagId] of Fate;
  balance: -8..8;

-- queries

function occupancy(write: Pointer; read: Pointer): 0..3;
begin
  return (write - read + 4) % 4;
end;

function link_full(): boolean;
begin
  return occupancy(write_pointer, read_seen_link) = 2;
end;

function in_fifo(t: TagId): 0..2;
var count: 0..2;
var pointer: Pointer;
begin
  count := 0;
  pointer := read_pointer;
  while pointer != write_pointer do
    if fifo[pointer % 2] = t then
      count := count + 1;
    end;
    pointer := (pointer + 1) % 4;
  end;
  return count;
end;

function copies(t: TagId): 0..4;
var count: 0..4;
begin
  count := in_fifo(t);
  if staged_valid & staged_tag = t then
    count := count + 1;
  end;
  if core_valid & core_tag = t then
    count := count + 1;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return !staged_valid & write_pointer = read_pointer & !core_valid
         & received_lag = 0 & dropped_lag = 0;
end;

function in_service(): boolean;
begin
  return monitor = SERVICE & hold_stages = 0 & clock_running;
end;

-- A tag leaves the design counted once. Every exit goes through here.
procedure retire(t: TagId);
begin
  assert fate[t] = RECEIVED "tag counted twice or never received";
  fate[t] := FREE;
end;

-- core side of a hold

procedure start_hold();
begin
  hold_stages := 2;
  if core_valid then
    retire(core_tag);
    balance := balance - 1;
    core_valid := false;
    undefine core_tag;
  end;
  monitor := FLUSH_WAIT;
end;

-- link clock edge

procedure capture_second_half(genuine: boolean);
begin
  assert genuine "phantom received tag";
  assert sender_tag = pending_tag "second half of another tag";
  assert fate[pending_tag] = HALF "second half of an unknown tag";
  fate[pending_tag] := RECEIVED;
  staged_valid := true;
  staged_tag := pending_tag;
  received_lag := received_lag + 1;
  pending := false;
  undefine pending_tag;
end;

procedure edge_start();
begin
  if staged_valid then
    if hold_stages > 0 | link_full() then
      retire(staged_tag);
      dropped_lag := dropped_lag + 1;
    else
      fifo[write_pointer % 2] := staged_tag;
      write_pointer := (write_pointer + 1) % 4;
    end;
    staged_valid := false;
    undefine staged_tag;
  end;
end;

procedure edge_end();
begin
  read_seen_link := read_pointer;
  if divider = 3 then
    activity_seen := true;
  end;
  divider := (divider + 1) % 4;
  if (monitor = SERVICE | monitor = RELEASING) & hold_stages > 0 then
    hold_stages := hold_stages - 1;
  end;
end;

-- Every edge can raise both lags by one, so an edge waits for the core to
-- take the counts. Both clocks run at 100 MHz, so this costs no behaviour.
ruleset t: TagId do
  rule "edge, first beat"
    clock_running & !sender_busy & fate[t] = FREE
    & received_lag < LAG_LIMIT & dropped_lag < LAG_LIMIT
  ==>
  begin
    edge_start();
    if pending then
      fate[pending_tag] := FREE;
    end;
    pending := true;
    pending_tag := t;
    fate[t] := HALF;
    sender_busy := true;
    sender_tag := t;
    edge_end();
  end;
end;

rule "edge, second beat"
  clock_running & sender_busy
  & received_lag < LAG_LIMIT & dropped_lag < LAG_LIMIT
==>
begin
  edge_start();
  assert pending "second beat without a first";
  capture_second_half(true);
  sender_busy := false;
  undefine sender_tag;
  edge_end();
end;

rule "edge, idle beat"
  clock_running & !sender_busy
  & received_lag < LAG_LIMIT & dropped_lag < LAG_LIMIT
==>
begin
  edge_start();
  if pending then
    capture_second_half(false);
  end;
  edge_end();
end;

-- clock and front end

-- The front end powers down with the clock, so a half-sent tag is abandoned.
rule "clock stops"
  clock_running
==>
begin
  clock_running := false;
  sender_busy := false;
  undefine sender_tag;
end;

-- A stop lasts at least 1 us, longer than the detection and the flush.
rule "clock restarts"
  !clock_running & !activity_seen & monitor = HELD
==>
begin
  clock_running := true;
end;

-- SPI link reset

rule "link reset requested"
  clock_running & !link_reset_request
==>
begin
  link_reset_request := true;
end;

-- The monitor stretches a short request, so it ends only once seen.
rule "link reset request ends"
  link_reset_request & (monitor = FLUSH_WAIT | monitor = HELD)
==>
begin
  link_reset_request := false;
end;

-- link monitor

rule "stop detected"
  !clock_running & activity_seen
==>
begin
  activity_seen := false;
  clock_ok := false;

  -- frame_clear also presets the divider, so the first edge after a restart
  -- toggles activity and a run of fewer than four edges is still detected.
  if pending then
    fate[pending_tag] := FREE;
    pending := false;
    undefine pending_tag;
  end;
  divider := 3;

  if monitor = SERVICE | monitor = RELEASING then
    start_hold();
  end;
end;

rule "reset request seen"
  link_reset_request & (monitor = SERVICE | monitor = RELEASING)
==>
begin
  start_hold();
end;

rule "clock seen running"
  clock_running & activity_seen & !clock_ok
==>
begin
  clock_ok := true;
end;

rule "fifo flush"
  monitor = FLUSH_WAIT & write_seen_core = write_pointer
==>
begin
  while read_pointer != write_seen_core do
    retire(fifo[read_pointer % 2]);
    balance := balance - 1;
    undefine fifo[read_pointer % 2];
    read_pointer := (read_pointer + 1) % 4;
  end;
  monitor := HELD;
end;

rule "hold released"
  monitor = HELD & clock_ok & !link_reset_request
==>
begin
  monitor := RELEASING;
end;

rule "link release seen"
  monitor = RELEASING & hold_stages = 0
==>
begin
  monitor := SERVICE;
end;

-- synchronizers into the core

rule "write pointer synchronized"
  write_seen_core != write_pointer
==>
begin
  write_seen_core := write_pointer;
end;

rule "received count taken"
  received_lag > 0
==>
begin
  balance := balance + received_lag;
  received_lag := 0;
end;

rule "dropped count taken"
  dropped_lag > 0
==>
begin
  balance := balance - dropped_lag;
  dropped_lag := 0;
end;

-- core data path

rule "core reads fifo"
  monitor = SERVICE & !core_valid & read_pointer != write_seen_core
==>
begin
  core_valid := true;
  core_tag := fifo[read_pointer % 2];
  undefine fifo[read_pointer % 2];
  read_pointer := (read_pointer + 1) % 4;
end;

-- Merged, rejected and late tags all leave the balance the same way.
rule "core retires tag"
  monitor = SERVICE & core_valid
==>
begin
  retire(core_tag);
  balance := balance - 1;
  core_valid := false;
  undefine core_tag;
end;

startstate
begin
  clock_running := true;
  sender_busy := false;
  undefine sender_tag;
  link_reset_request := false;
  pending := false;
  undefine pending_tag;
  staged_valid := false;
  undefine staged_tag;
  divider := 0;
  hold_stages := 0;
  write_pointer := 0;
  read_seen_link := 0;
  undefine fifo;
  monitor := SERVICE;
  activity_seen := true;
  clock_ok := true;
  write_seen_core := 0;
  read_pointer := 0;
  received_lag := 0;
  dropped_lag := 0;
  core_valid := false;
  undefine core_tag;
  for t: TagId do
    fate[t] := FREE;
  end;
  balance := 0;
end;

-- properties

invariant "loss accounting at quiet points"
  quiet() -> balance = 0;

invariant "tags in flight match the counts"
  balance + received_lag - dropped_lag
    = (staged_valid ? 1 : 0) + occupancy(write_pointer, read_pointer)
      + (core_valid ? 1 : 0);

invariant "every received tag held exactly once"
  forall t: TagId do
    (fate[t] = RECEIVED -> copies(t) = 1)
    & (fate[t] != RECEIVED -> copies(t) = 0)
  end;

invariant "half tag only in the frame detector"
  forall t: TagId do
    fate[t] = HALF -> (pending & pending_tag = t)
  end;

invariant "fifo never over full"
  occupancy(write_pointer, read_pointer) <= 2;

invariant "link side released whenever the core side is"
  monitor = SERVICE -> hold_stages = 0;

liveness "link returns to service with nothing in flight"
  in_service() & quiet() & !link_reset_request;
