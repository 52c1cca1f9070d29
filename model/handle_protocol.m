-- Handle ownership and fragment order between intake, queues, links and refcount

const
  LINKS: 2;
  HANDLES: 3;
  FRAGMENTS: 2;
  QUEUE_DEPTH: 2;
  HEAD_DEPTH: 1;
  READS_MAX: 2;
  MEMORY_DEPTH: 4;
  REPORT_DEPTH: 4;
  ORDER_DEPTH: 5;
  DONE_DEPTH: 5;
  RELEASE_DEPTH: 1;

  -- Rule switches. As set here they are the design's rules. The Makefile
  -- flips each one alone and expects the check to fail.
  COUNT_AT_TAKE: true;
  STOP_MARGIN: 1;
  REPORT_AFTER_READS: true;
  KEEP_READ_COUNT: true;
  ABORT_WORD: true;

type
  Handle: scalarset(HANDLES);
  Link: scalarset(LINKS);
  Class: enum { UNICAST, MULTICAST };
  Fragment: 0..FRAGMENTS - 1;
  Ownership: enum { FREE, HELD, RELEASING };
  EventKind: enum { INIT, DEC, REL };

  Cell: record
    handle: Handle;
    last: Fragment;
  end;

  CellQueue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of Cell;
  end;

  HeadCache: record
    count: 0..HEAD_DEPTH;
    entry: array [0..HEAD_DEPTH - 1] of Cell;
  end;

  OpenCell: record
    handle: Handle;
    next: Fragment;
    last: Fragment;
  end;

  -- what the cell memory is reading
  MemoryRead: record
    handle: Handle;
    fragment: Fragment;
  end;

  MemoryReads: record
    count: 0..MEMORY_DEPTH;
    entry: array [0..MEMORY_DEPTH - 1] of MemoryRead;
  end;

  -- what the link expects back, in staging
  Expected: record
    class: Class;
    handle: Handle;
    fragment: Fragment;
    last: boolean;
  end;

  ExpectedReads: record
    count: 0..READS_MAX;
    entry: array [0..READS_MAX - 1] of Expected;
  end;

  DoneEvent: record
    handle: Handle;
    multicast: boolean;
  end;

  DoneQueue: record
    count: 0..DONE_DEPTH;
    entry: array [0..DONE_DEPTH - 1] of DoneEvent;
  end;

  ReportList: record
    count: 0..REPORT_DEPTH;
    entry: array [0..REPORT_DEPTH - 1] of DoneEvent;
  end;

  ReleaseQueue: record
    count: 0..RELEASE_DEPTH;
    entry: array [0..RELEASE_DEPTH - 1] of Handle;
  end;

  FarCell: record
    handle: Handle;
    next: Fragment;
  end;

  OrderList: record
    count: 0..ORDER_DEPTH;
    entry: array [0..ORDER_DEPTH - 1] of Handle;
  end;

var
  -- no new traffic, release_ready held high
  draining: boolean;

  -- cell memory
  ownership: array [Handle] of Ownership;
  release_ready: boolean;

  -- descriptor intake
  intake_busy: boolean;
  intake_handle: Handle;
  intake_class: Class;
  intake_last: Fragment;
  intake_pending: array [Link] of boolean;
  intake_queued: 0..LINKS;

  -- intake event to the refcount unit
  event_valid: boolean;
  event_kind: EventKind;
  event_handle: Handle;
  event_count: 0..LINKS;

  -- top
  queue: array [Link] of array [Class] of CellQueue;
  refcount: array [Handle] of 0..LINKS;
  done_queue: DoneQueue;
  owed: 0..LINKS * HANDLES;
  release_queue: ReleaseQueue;

  -- partition
  head: array [Link] of array [Class] of HeadCache;
  open: array [Link] of array [Class] of OpenCell;
  memory: array [Link] of MemoryReads;
  expected: array [Link] of ExpectedReads;
  recovering: array [Link] of boolean;
  report: array [Link] of ReportList;

  -- far end of each link, and the order in which its copies were queued
  far: array [Link] of array [Class] of FarCell;
  order: array [Link] of array [Class] of OrderList;

-- Queue helpers

-- The pick that makes this true has already been made, so STOP_MARGIN counts
-- it: it stands for the picks that happen before stop takes effect.
function StopNow(): boolean;
begin
  return DONE_DEPTH - done_queue.count < owed + STOP_MARGIN;
end;

procedure PushDone(h: Handle; multicast: boolean);
begin
  if done_queue.count = DONE_DEPTH then
    error "done event finds the done queue full";
  end;
  done_queue.entry[done_queue.count].handle := h;
  done_queue.entry[done_queue.count].multicast := multicast;
  done_queue.count := done_queue.count + 1;
  if owed = 0 then
    error "done event with nothing owed";
  end;
  owed := owed - 1;
end;

procedure PopDone();
begin
  for i: 0..DONE_DEPTH - 1 do
    if i + 1 < done_queue.count then
      done_queue.entry[i] := done_queue.entry[i + 1];
    end;
  end;
  done_queue.count := done_queue.count - 1;
  undefine done_queue.entry[done_queue.count];
end;

procedure Release(h: Handle);
begin
  if ownership[h] != HELD then
    error "handle released twice";
  end;
  if release_queue.count = RELEASE_DEPTH then
    error "release queue overflow";
  end;
  ownership[h] := RELEASING;
  release_queue.entry[release_queue.count] := h;
  release_queue.count := release_queue.count + 1;
end;

procedure Decrement(h: Handle);
begin
  if isundefined(refcount[h]) then
    error "decrement of a handle that has no count";
  end;
  if refcount[h] = 1 then
    undefine refcount[h];
    Release(h);
  else
    refcount[h] := refcount[h] - 1;
  end;
end;

procedure CloseIntake();
begin
  intake_busy := false;
  undefine intake_handle;
  undefine intake_class;
  undefine intake_last;
  intake_queued := 0;
end;

procedure PostEvent(kind: EventKind; h: Handle; count: 0..LINKS);
begin
  assert !event_valid "intake event overwritten";
  event_valid := true;
  event_kind := kind;
  event_handle := h;
  event_count := count;
end;

procedure PopOrder(l: Link; c: Class);
begin
  for i: 0..ORDER_DEPTH - 1 do
    if i + 1 < order[l][c].count then
      order[l][c].entry[i] := order[l][c].entry[i + 1];
    end;
  end;
  order[l][c].count := order[l][c].count - 1;
  undefine order[l][c].entry[order[l][c].count];
end;

procedure AddReport(l: Link; h: Handle; multicast: boolean);
begin
  if report[l].count = REPORT_DEPTH then
    error "report list overflow";
  end;
  report[l].entry[report[l].count].handle := h;
  report[l].entry[report[l].count].multicast := multicast;
  report[l].count := report[l].count + 1;
end;

function Idle(): boolean;
begin
  return !intake_busy
    & !event_valid
    & release_queue.count = 0
    & owed = 0
    & done_queue.count = 0
    & (forall h: Handle do ownership[h] = FREE endforall)
    & (forall l: Link do
         memory[l].count = 0
         & report[l].count = 0
         & !recovering[l]
         & (forall c: Class do
              queue[l][c].count = 0
              & head[l][c].count = 0
              & isundefined(open[l][c].handle)
              & order[l][c].count = 0
            endforall)
       endforall);
end;

-- A destination can still read h while a copy of it is waiting, queued,
-- cached, open or being read.
function Readable(h: Handle): boolean;
begin
  if intake_busy & intake_handle = h then
    if exists l: Link do intake_pending[l] endexists then
      return true;
    end;
  end;
  return exists l: Link do
      (exists c: Class do
         (exists i: 0..QUEUE_DEPTH - 1 do
            i < queue[l][c].count & queue[l][c].entry[i].handle = h
          endexists)
         | (exists i: 0..HEAD_DEPTH - 1 do
              i < head[l][c].count & head[l][c].entry[i].handle = h
            endexists)
         | (!isundefined(open[l][c].handle) & open[l][c].handle = h)
       endexists)
      | (exists i: 0..MEMORY_DEPTH - 1 do
           i < memory[l].count & memory[l].entry[i].handle = h
         endexists)
    endexists;
end;

startstate
begin
  draining := false;
  for h: Handle do
    ownership[h] := FREE;
  end;
  release_ready := true;
  intake_busy := false;
  undefine intake_handle;
  undefine intake_class;
  undefine intake_last;
  for l: Link do
    intake_pending[l] := false;
  end;
  intake_queued := 0;
  event_valid := false;
  undefine event_kind;
  undefine event_handle;
  undefine event_count;
  undefine refcount;
  release_queue.count := 0;
  undefine release_queue.entry;
  done_queue.count := 0;
  undefine done_queue.entry;
  owed := 0;
  for l: Link do
    for c: Class do
      queue[l][c].count := 0;
      undefine queue[l][c].entry;
      head[l][c].count := 0;
      undefine head[l][c].entry;
      undefine open[l][c];
      undefine far[l][c];
      order[l][c].count := 0;
      undefine order[l][c].entry;
    end;
    memory[l].count := 0;
    undefine memory[l].entry;
    expected[l].count := 0;
    undefine expected[l].entry;
    recovering[l] := false;
    report[l].count := 0;
    undefine report[l].entry;
  end;
end;

-- Descriptor intake

ruleset h: Handle; last: Fragment do

  ruleset l: Link do
    rule "take unicast"
      !draining & !intake_busy & ownership[h] = FREE
    ==>
    begin
      ownership[h] := HELD;
      intake_busy := true;
      intake_handle := h;
      intake_class := UNICAST;
      intake_last := last;
      intake_pending[l] := true;
    end;
  end;

  rule "take multicast to both links"
    !draining & !intake_busy & ownership[h] = FREE & (!COUNT_AT_TAKE | !event_valid)
  ==>
  begin
    ownership[h] := HELD;
    intake_busy := true;
    intake_handle := h;
    intake_class := MULTICAST;
    intake_last := last;
    for l: Link do
      intake_pending[l] := true;
    end;
    if COUNT_AT_TAKE then
      PostEvent(INIT, h, LINKS);
    end;
  end;
end;

ruleset h: Handle do
  rule "take invalid descriptor"
    !draining & !intake_busy & ownership[h] = FREE & !event_valid
  ==>
  begin
    ownership[h] := HELD;
    PostEvent(REL, h, 0);
  end;
end;

ruleset l: Link do

  -- A copy waits until the refcount unit has taken its cell's count.
  rule "queue copy"
    intake_busy & intake_pending[l]
    & queue[l][intake_class].count < QUEUE_DEPTH
    & !(event_valid & event_kind = INIT)
  ==>
  var c: Class;
  begin
    c := intake_class;
    queue[l][c].entry[queue[l][c].count].handle := intake_handle;
    queue[l][c].entry[queue[l][c].count].last := intake_last;
    queue[l][c].count := queue[l][c].count + 1;
    if order[l][c].count = ORDER_DEPTH then
      error "order list overflow";
    end;
    order[l][c].entry[order[l][c].count] := intake_handle;
    order[l][c].count := order[l][c].count + 1;
    intake_pending[l] := false;
    if !COUNT_AT_TAKE then
      intake_queued := intake_queued + 1;
    end;
    if COUNT_AT_TAKE & !(exists k: Link do intake_pending[k] endexists) then
      CloseIntake();
    end;
  end;

  -- A copy may be dropped whether or not its queue is full, which stands
  -- for the node limits and the shared node reserve.
  rule "drop copy"
    intake_busy & intake_pending[l]
    & (!event_valid | (!COUNT_AT_TAKE & intake_class = MULTICAST))
  ==>
  begin
    if intake_class = UNICAST then
      PostEvent(REL, intake_handle, 0);
    elsif COUNT_AT_TAKE then
      PostEvent(DEC, intake_handle, 0);
    end;
    intake_pending[l] := false;
    if COUNT_AT_TAKE & !(exists k: Link do intake_pending[k] endexists) then
      CloseIntake();
    end;
  end;
end;

-- Rejected rule: the count is written once every copy is decided, and a
-- dropped copy is left out of it.
rule "write count after copies"
  !COUNT_AT_TAKE & intake_busy & !event_valid
  & !(exists l: Link do intake_pending[l] endexists)
==>
begin
  if intake_class = MULTICAST then
    if intake_queued = 0 then
      PostEvent(REL, intake_handle, 0);
    else
      PostEvent(INIT, intake_handle, intake_queued);
    end;
  end;
  CloseIntake();
end;

-- Head feed

ruleset l: Link; c: Class do
  rule "head feed"
    queue[l][c].count > 0 & head[l][c].count < HEAD_DEPTH
  ==>
  begin
    head[l][c].entry[head[l][c].count] := queue[l][c].entry[0];
    head[l][c].count := head[l][c].count + 1;
    for i: 0..QUEUE_DEPTH - 1 do
      if i + 1 < queue[l][c].count then
        queue[l][c].entry[i] := queue[l][c].entry[i + 1];
      end;
    end;
    queue[l][c].count := queue[l][c].count - 1;
    undefine queue[l][c].entry[queue[l][c].count];
  end;
end;

-- Pick

ruleset l: Link; c: Class do
  rule "pick"
    !recovering[l] & !StopNow()
    & expected[l].count < READS_MAX
    & memory[l].count < MEMORY_DEPTH
    & (!isundefined(open[l][c].handle) | head[l][c].count > 0)
  ==>
  var fragment: Fragment;
  begin

    -- open the oldest cached cell
    if isundefined(open[l][c].handle) then
      open[l][c].handle := head[l][c].entry[0].handle;
      open[l][c].last := head[l][c].entry[0].last;
      open[l][c].next := 0;
      for i: 0..HEAD_DEPTH - 1 do
        if i + 1 < head[l][c].count then
          head[l][c].entry[i] := head[l][c].entry[i + 1];
        end;
      end;
      head[l][c].count := head[l][c].count - 1;
      undefine head[l][c].entry[head[l][c].count];
      owed := owed + 1;
    end;

    -- read request
    fragment := open[l][c].next;
    memory[l].entry[memory[l].count].handle := open[l][c].handle;
    memory[l].entry[memory[l].count].fragment := fragment;
    memory[l].count := memory[l].count + 1;
    expected[l].entry[expected[l].count].class := c;
    expected[l].entry[expected[l].count].handle := open[l][c].handle;
    expected[l].entry[expected[l].count].fragment := fragment;
    expected[l].entry[expected[l].count].last := fragment = open[l][c].last;
    expected[l].count := expected[l].count + 1;

    if fragment = open[l][c].last then
      undefine open[l][c];
    else
      open[l][c].next := fragment + 1;
    end;
  end;
end;

-- Read data

ruleset l: Link do
  rule "read data"
    memory[l].count > 0
  ==>
  var data: MemoryRead;
      frame: Expected;
      c: Class;
  begin
    data := memory[l].entry[0];
    for i: 0..MEMORY_DEPTH - 1 do
      if i + 1 < memory[l].count then
        memory[l].entry[i] := memory[l].entry[i + 1];
      end;
    end;
    memory[l].count := memory[l].count - 1;
    undefine memory[l].entry[memory[l].count];

    -- words with no read outstanding are dropped
    if expected[l].count > 0 then
      frame := expected[l].entry[0];
      for i: 0..READS_MAX - 1 do
        if i + 1 < expected[l].count then
          expected[l].entry[i] := expected[l].entry[i + 1];
        end;
      end;
      expected[l].count := expected[l].count - 1;
      undefine expected[l].entry[expected[l].count];

      if data.handle != frame.handle | data.fragment != frame.fragment then
        error "read data framed into another cell";
      end;

      -- far end
      c := frame.class;
      if isundefined(far[l][c].handle) then
        if frame.fragment != 0 then
          error "cell starts at a later fragment";
        end;
        if order[l][c].count = 0 then
          error "cell sent that was never queued";
        end;
        if order[l][c].entry[0] != frame.handle then
          error "cells of one class out of order";
        end;
        PopOrder(l, c);
        if !frame.last then
          far[l][c].handle := frame.handle;
          far[l][c].next := 1;
        end;
      else
        if far[l][c].handle != frame.handle then
          error "two cells of one class interleaved";
        end;
        if far[l][c].next != frame.fragment then
          error "fragments out of order";
        end;
        if frame.last then
          undefine far[l][c];
        else
          far[l][c].next := frame.fragment + 1;
        end;
      end;

      if frame.last then
        PushDone(frame.handle, c = MULTICAST);
      end;
    end;

    if recovering[l] & memory[l].count = 0 & report[l].count = 0 then
      recovering[l] := false;
    end;
  end;
end;

-- Tx reset of one link

ruleset l: Link do
  rule "tx reset"
    !draining
  ==>
  var kept: 0..ORDER_DEPTH;
  begin

    -- cut open cells
    for c: Class do
      if !isundefined(open[l][c].handle) then
        AddReport(l, open[l][c].handle, c = MULTICAST);
        undefine open[l][c];
      end;
    end;

    -- cells whose last fragment is in flight
    for i: 0..READS_MAX - 1 do
      if i < expected[l].count then
        if expected[l].entry[i].last then
          AddReport(l, expected[l].entry[i].handle,
                    expected[l].entry[i].class = MULTICAST);
        end;
      end;
    end;

    -- staging flush
    expected[l].count := 0;
    undefine expected[l].entry;

    -- abort word, and only queued cells are still to be sent
    for c: Class do
      if ABORT_WORD then
        undefine far[l][c];
      end;
      kept := queue[l][c].count + head[l][c].count;
      while order[l][c].count > kept do
        PopOrder(l, c);
      end;
    end;

    recovering[l] := KEEP_READ_COUNT & (memory[l].count > 0 | report[l].count > 0);
  end;
end;

ruleset l: Link do
  rule "report cut cell"
    report[l].count > 0 & (!REPORT_AFTER_READS | memory[l].count = 0)
  ==>
  begin
    PushDone(report[l].entry[0].handle, report[l].entry[0].multicast);
    for i: 0..REPORT_DEPTH - 1 do
      if i + 1 < report[l].count then
        report[l].entry[i] := report[l].entry[i + 1];
      end;
    end;
    report[l].count := report[l].count - 1;
    undefine report[l].entry[report[l].count];
    if memory[l].count = 0 & report[l].count = 0 then
      recovering[l] := false;
    end;
  end;
end;

-- Refcount unit. Intake and done events go in either order, and every event
-- waits until the release queue has room, whether or not it releases.

rule "intake event"
  event_valid & release_queue.count < RELEASE_DEPTH
==>
begin
  switch event_kind
  case INIT:
    if !isundefined(refcount[event_handle]) then
      error "count initialized twice";
    end;
    refcount[event_handle] := event_count;
  case DEC:
    Decrement(event_handle);
  case REL:
    Release(event_handle);
  end;
  event_valid := false;
  undefine event_kind;
  undefine event_handle;
  undefine event_count;
end;

rule "done event"
  done_queue.count > 0
  & release_queue.count < RELEASE_DEPTH
==>
var event: DoneEvent;
begin
  event := done_queue.entry[0];
  PopDone();
  if event.multicast then
    Decrement(event.handle);
  else
    Release(event.handle);
  end;
end;

-- Release port

rule "release"
  release_ready & release_queue.count > 0
==>
var h: Handle;
begin
  h := release_queue.entry[0];
  for i: 0..RELEASE_DEPTH - 1 do
    if i + 1 < release_queue.count then
      release_queue.entry[i] := release_queue.entry[i + 1];
    end;
  end;
  release_queue.count := release_queue.count - 1;
  undefine release_queue.entry[release_queue.count];
  ownership[h] := FREE;
end;

-- release_ready falls only while a handle waits. Lower with the queue empty it
-- would give no behaviour beyond this, and more states.
rule "release_ready falls"
  !draining & release_ready & release_queue.count > 0
==>
begin
  release_ready := false;
end;

rule "release_ready rises"
  !draining & !release_ready
==>
begin
  release_ready := true;
end;

-- Properties

invariant "no handle is released while a destination can still read it"
  forall h: Handle do
    ownership[h] != HELD -> !Readable(h)
  endforall;

invariant "a count only for a held handle"
  forall h: Handle do
    !isundefined(refcount[h]) -> ownership[h] = HELD
  endforall;

-- Deadlock. From any state new descriptors can stop and release_ready rise,
-- while the cells already taken go on. Every rule left then makes progress,
-- so a drain that ends anywhere but idle is reported as a deadlock.

rule "drain"
  !draining
==>
begin
  draining := true;
  release_ready := true;
end;

rule "resume"
  draining & Idle()
==>
begin
  draining := false;
end;
