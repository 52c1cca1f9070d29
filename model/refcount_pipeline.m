-- Refcount read-modify-write pipeline, one rule firing per core cycle

const
  BANKS: 2;
  SLOTS: 2;
  ROWS: 2;
  HANDLES: 8;
  LIVE_MAX: 3;
  MAX_COUNT: 2;
  DONE_DEPTH: 2;
  RELEASE_DEPTH: 2;

  -- Rule switches. As set here they are the design's rules. The Makefile
  -- flips each one alone and expects the check to fail.
  COPIES_AFTER_COUNT: true;
  BANK_BUSY_IN_WRITE: true;
  ROOM_FOR_IN_FLIGHT: true;

type
  Handle: 0..HANDLES - 1;
  Bank: 0..BANKS - 1;
  Slot: 0..SLOTS - 1;
  Row: 0..ROWS - 1;
  Count: 0..MAX_COUNT;
  Kind: enum { INIT, DEC, REL };
  Ownership: enum { FREE, HELD, RELEASING };
  Word: array [Slot] of Count;

  Op: record
    kind: Kind;
    handle: Handle;
    count: Count;
  end;

var
  -- no new events, release_ready held high
  draining: boolean;

  -- refcount banks
  memory: array [Bank] of array [Row] of Word;

  -- inputs: the intake register and the done queue
  intake_valid: boolean;
  intake: Op;
  done_count: 0..DONE_DEPTH;
  done_queue: array [0..DONE_DEPTH - 1] of Op;

  -- write stage
  write_valid: boolean;
  write_op: Op;
  write_word: Word;
  write_release: boolean;

  -- release FIFO and port
  release_count: 0..RELEASE_DEPTH;
  release_fifo: array [0..RELEASE_DEPTH - 1] of Handle;
  release_ready: boolean;

  -- sequential reference, and the copies each handle still has to account for
  ownership: array [Handle] of Ownership;
  multicast: array [Handle] of boolean;
  outstanding: array [Handle] of Count;
  reference: array [Handle] of Count;

-- Handle to bank, word and slot

function BankOf(h: Handle): Bank;
begin
  return h % BANKS;
end;

function SlotOf(h: Handle): Slot;
begin
  return (h / BANKS) % SLOTS;
end;

function RowOf(h: Handle): Row;
begin
  return h / (BANKS * SLOTS);
end;

function HandleAt(b: Bank; r: Row; s: Slot): Handle;
begin
  return b + BANKS * s + BANKS * SLOTS * r;
end;

function Live(): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: Handle do
    if ownership[h] != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function Idle(): boolean;
begin
  return !intake_valid & done_count = 0 & !write_valid & release_count = 0
    & (forall h: Handle do ownership[h] = FREE endforall);
end;

procedure Hold(h: Handle; is_multicast: boolean; copies: Count);
begin
  ownership[h] := HELD;
  multicast[h] := is_multicast;
  outstanding[h] := copies;
end;

procedure PushDone(kind: Kind; h: Handle);
begin
  done_queue[done_count].kind := kind;
  done_queue[done_count].handle := h;
  done_queue[done_count].count := 0;
  done_count := done_count + 1;
end;

startstate
begin
  draining := false;
  for b: Bank do
    for r: Row do
      for s: Slot do
        memory[b][r][s] := 0;
      end;
    end;
  end;
  intake_valid := false;
  undefine intake;
  done_count := 0;
  undefine done_queue;
  write_valid := false;
  undefine write_op;
  undefine write_word;
  undefine write_release;
  release_count := 0;
  undefine release_fifo;
  release_ready := true;
  for h: Handle do
    ownership[h] := FREE;
    reference[h] := 0;
  end;
  undefine multicast;
  undefine outstanding;
end;

-- Intake events: a multicast descriptor taken, a dropped multicast copy,
-- an invalid descriptor or a dropped unicast copy.

ruleset h: Handle; n: 1..MAX_COUNT do
  rule "intake INIT"
    !draining & !intake_valid & ownership[h] = FREE & Live() < LIVE_MAX
  ==>
  begin
    Hold(h, true, n);
    intake_valid := true;
    intake.kind := INIT;
    intake.handle := h;
    intake.count := n;
  end;
end;

ruleset h: Handle do
  rule "intake DEC"
    !intake_valid & ownership[h] = HELD
    & multicast[h] & outstanding[h] > 0
  ==>
  begin
    outstanding[h] := outstanding[h] - 1;
    intake_valid := true;
    intake.kind := DEC;
    intake.handle := h;
    intake.count := 0;
  end;

  rule "intake REL"
    !draining & !intake_valid & ownership[h] = FREE & Live() < LIVE_MAX
  ==>
  begin
    Hold(h, false, 0);
    intake_valid := true;
    intake.kind := REL;
    intake.handle := h;
    intake.count := 0;
  end;

  -- A copy is queued only once the refcount unit has taken its INIT, so no
  -- done DEC arrives while the INIT still waits in the intake register.
  rule "done DEC"
    done_count < DONE_DEPTH & ownership[h] = HELD
    & multicast[h] & outstanding[h] > 0
    & !(COPIES_AFTER_COUNT & intake_valid & intake.kind = INIT & intake.handle = h)
  ==>
  begin
    outstanding[h] := outstanding[h] - 1;
    PushDone(DEC, h);
  end;

  rule "done REL"
    !draining & done_count < DONE_DEPTH & ownership[h] = FREE
    & Live() < LIVE_MAX
  ==>
  begin
    Hold(h, false, 0);
    PushDone(REL, h);
  end;
end;

rule "release_ready falls"
  !draining & release_ready & release_count > 0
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

-- One core cycle. Every decision is taken on the registers as they stand at
-- the start of the cycle, and every update lands at its end. Intake and done
-- events take turns, so either may be offered first.

ruleset done_turn: boolean do
rule "cycle"
  !draining | !Idle()
==>
var from_intake: boolean;
    candidate: boolean;
    op: Op;
    busy: array [Bank] of boolean;
    in_flight: 0..1;
    issue: boolean;
    read_word: Word;
    new_word: Word;
    new_release: boolean;
    slot: Slot;
    h: Handle;
    neighbour: Handle;
begin

  -- issue choice
  candidate := true;
  from_intake := intake_valid & (!done_turn | done_count = 0);
  if from_intake then
    op := intake;
  elsif done_count > 0 then
    op := done_queue[0];
  else
    candidate := false;
  end;

  -- bank busy while it writes
  for b: Bank do
    busy[b] := false;
  end;
  if BANK_BUSY_IN_WRITE & write_valid then
    if write_op.kind != REL then
      busy[BankOf(write_op.handle)] := true;
    end;
  end;

  -- release room for this op and the one in flight
  in_flight := 0;
  if ROOM_FOR_IN_FLIGHT & write_valid then
    in_flight := 1;
  end;

  issue := false;
  if candidate then
    issue := release_count + in_flight + 1 <= RELEASE_DEPTH;
    if op.kind != REL then
      issue := issue & !busy[BankOf(op.handle)];
    end;
  end;

  -- read in the issue cycle sees the word before this cycle's write
  if issue & op.kind != REL then
    read_word := memory[BankOf(op.handle)][RowOf(op.handle)];
    for s: Slot do
      neighbour := HandleAt(BankOf(op.handle), RowOf(op.handle), s);
      if read_word[s] != reference[neighbour] then
        error "read count differs from the sequential result";
      end;
    end;
  end;

  -- write stage
  if write_valid & write_op.kind != REL then
    for s: Slot do
      neighbour := HandleAt(BankOf(write_op.handle), RowOf(write_op.handle), s);
      if write_word[s] != reference[neighbour] then
        error "written count differs from the sequential result";
      end;
    end;
    memory[BankOf(write_op.handle)][RowOf(write_op.handle)] := write_word;
  end;

  -- release port
  if release_ready & release_count > 0 then
    h := release_fifo[0];
    if ownership[h] != RELEASING then
      error "release of a handle that was not freed";
    end;
    ownership[h] := FREE;
    undefine multicast[h];
    undefine outstanding[h];
    for i: 0..RELEASE_DEPTH - 1 do
      if i + 1 < release_count then
        release_fifo[i] := release_fifo[i + 1];
      end;
    end;
    release_count := release_count - 1;
    undefine release_fifo[release_count];
  end;

  -- release from the write stage
  if write_valid & write_release then
    h := write_op.handle;
    if ownership[h] != HELD then
      error "handle released twice";
    end;
    if release_count = RELEASE_DEPTH then
      error "release FIFO overflow";
    end;
    ownership[h] := RELEASING;
    release_fifo[release_count] := h;
    release_count := release_count + 1;
  end;

  -- read-modify-write of the issued op
  write_valid := issue;
  undefine write_op;
  undefine write_word;
  undefine write_release;
  if issue then
    h := op.handle;
    new_release := false;
    switch op.kind
    case INIT:
      new_word := read_word;
      slot := SlotOf(h);
      if new_word[slot] != 0 then
        error "INIT finds a live count";
      end;
      new_word[slot] := op.count;
      reference[h] := op.count;
    case DEC:
      new_word := read_word;
      slot := SlotOf(h);
      if new_word[slot] = 0 then
        error "DEC of a zero count";
      end;
      new_word[slot] := new_word[slot] - 1;
      new_release := new_word[slot] = 0;
      if reference[h] = 0 then
        error "DEC before INIT in issue order";
      end;
      reference[h] := reference[h] - 1;
    case REL:
      new_release := true;
    end;
    write_op := op;
    if op.kind != REL then
      write_word := new_word;
    end;
    write_release := new_release;

    if from_intake then
      intake_valid := false;
      undefine intake;
    else
      for i: 0..DONE_DEPTH - 1 do
        if i + 1 < done_count then
          done_queue[i] := done_queue[i + 1];
        end;
      end;
      done_count := done_count - 1;
      undefine done_queue[done_count];
    end;
  end;
end;
end;

-- Deadlock. From any state new handles can stop and release_ready rise, while
-- the copies already taken still come back. A cycle that changes nothing
-- before idle is then reported as stuttering.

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

invariant "a free handle has no count"
  forall h: Handle do
    ownership[h] = FREE -> reference[h] = 0
  endforall;

invariant "memory matches the sequential result when nothing is in flight"
  write_valid
  | (forall b: Bank do
       forall r: Row do
         forall s: Slot do
           memory[b][r][s] = reference[HandleAt(b, r, s)]
         endforall
       endforall
     endforall);
