-- Teramo-KSE spill and reload protocol

const
  NWAYS: 2;
  NINDEX: 3;
  NENTRY: 2;
  NTOKEN: 2;
  NWAITER: 2;
  NINSTALL: 2;
  NRESET: 1;

type
  Way: 0..NWAYS-1;
  Index: 0..NINDEX-1;
  Entry: scalarset(NENTRY);
  Token: scalarset(NTOKEN);

  -- Index i starts with key value i, the installs take the values after them,
  -- and the last value marks a key whose install beats are half written.
  Value: 0..NINDEX+NINSTALL;

  TagState: enum {T_INVALID, T_CLEAN, T_DIRTY, T_RELOAD, T_SPILL};
  Status: enum {S_OK, S_PINNED_SET, S_AUTH_FAIL, S_DRAM_ERROR, S_NOT_PRESENT};

  Slot: record
    state: TagState;
    index: Index;
    data: Value;
    pinned: boolean;
  end;

  EntryKind: enum {E_FREE, E_RELOAD, E_INSTALL};
  ReadState: enum {R_NONE, R_ORDER, R_READY, R_ISSUED, R_DATA};
  InstallState: enum {I_VICTIM, I_BEATS, I_LAST, I_RETIRE, I_RETIRING};

  MissEntry: record
    kind: EntryKind;
    index: Index;
    slot: Way;
    victim: boolean;
    read: ReadState;
    data: Value;
    failed: boolean;
    status: Status;
    lost: boolean;
    phase: InstallState;
  end;

  SpillOwner: enum {O_VICTIM, O_EVICT};

  SpillBuffer: record
    valid: boolean;
    issued: boolean;
    index: Index;
    data: Value;
    owner: SpillOwner;
    entry: Entry;
    way: Way;
  end;

  WriteKind: enum {W_IDLE, W_SPILL, W_RETIRE};

  WriteChannel: record
    kind: WriteKind;
    entry: Entry;
  end;

  ReadChannel: record
    busy: boolean;
    entry: Entry;
    index: Index;
  end;

  CellKind: enum {D_SEALED, D_RETIRED, D_GARBAGE};

  Cell: record
    kind: CellKind;
    data: Value;
  end;

  TokenState: enum {K_IDLE, K_LOOKUP, K_WAIT};

  Request: record
    state: TokenState;
    index: Index;
    entry: Entry;
  end;

  CommandOp: enum {C_IDLE, C_INSTALL, C_PIN, C_UNPIN, C_EVICT};

  Command: record
    op: CommandOp;
    index: Index;
    pin: boolean;
    value: Value;
    busy: boolean;
  end;

var
  slots: array[Way] of Slot;
  entries: array[Entry] of MissEntry;
  spill: SpillBuffer;
  write: WriteChannel;
  read: ReadChannel;
  dram: array[Index] of Cell;
  requests: array[Token] of Request;
  command: Command;

  -- reference state, not hardware
  latest: array[Index] of Value;
  evicted: array[Index] of boolean;
  installs: 0..NINSTALL;
  resets: 0..NRESET;

-- Queries

function torn_value(): Value;
begin
  return NINDEX + NINSTALL;
end;

function live(e: Entry): boolean;
begin
  return entries[e].kind != E_FREE;
end;

function has_entry(i: Index): boolean;
begin
  return exists e: Entry do live(e) & entries[e].index = i endexists;
end;

function entry_of(i: Index): Entry;
begin
  for e: Entry do
    if live(e) & entries[e].index = i then
      return e;
    end;
  end;
  error "entry_of without a live entry";
end;

function holds(w: Way; i: Index): boolean;
begin
  return (slots[w].state = T_CLEAN | slots[w].state = T_DIRTY | slots[w].state = T_SPILL)
         & slots[w].index = i;
end;

function cached(i: Index): boolean;
begin
  return exists w: Way do holds(w, i) endexists;
end;

function way_of(i: Index): Way;
begin
  for w: Way do
    if holds(w, i) then
      return w;
    end;
  end;
  error "way_of without a cached index";
end;

function owned(w: Way): boolean;
begin
  return exists e: Entry do live(e) & !entries[e].lost & entries[e].slot = w endexists;
end;

function candidate(w: Way): boolean;
begin
  return !slots[w].pinned & !owned(w)
         & (slots[w].state = T_INVALID | slots[w].state = T_CLEAN | slots[w].state = T_DIRTY);
end;

-- The model may take any candidate, which covers every PLRU outcome.
function victim_ok(w: Way): boolean;
begin
  return candidate(w)
         & (slots[w].state = T_INVALID
            | !exists x: Way do candidate(x) & slots[x].state = T_INVALID endexists)
         & (slots[w].state != T_DIRTY | !spill.valid);
end;

function all_pinned(): boolean;
begin
  return forall w: Way do slots[w].pinned endforall;
end;

function spilling(i: Index): boolean;
begin
  return spill.valid & spill.index = i;
end;

function waiters(): 0..NTOKEN;
var n: 0..NTOKEN;
begin
  n := 0;
  for t: Token do
    if requests[t].state = K_WAIT then
      n := n + 1;
    end;
  end;
  return n;
end;

function fill_buffer_busy(): boolean;
begin
  return exists e: Entry do
    live(e) & (entries[e].read = R_ISSUED | entries[e].read = R_DATA)
  endexists;
end;

function asked(i: Index): boolean;
begin
  return exists t: Token do
    requests[t].state != K_IDLE & requests[t].index = i
  endexists;
end;

function lookup_pending(): boolean;
begin
  return exists t: Token do requests[t].state = K_LOOKUP endexists;
end;

-- Actions

procedure answer(t: Token; s: Status; v: Value);
begin
  if s = S_OK then
    assert v != torn_value() "OK answer with a half-written key";
    assert v = latest[requests[t].index] "OK answer with a stale or foreign key";
  end;
  requests[t].state := K_IDLE;
  undefine requests[t].index;
  undefine requests[t].entry;
end;

procedure answer_waiters(e: Entry; s: Status; v: Value);
begin
  for t: Token do
    if requests[t].state = K_WAIT then
      if requests[t].entry = e then
        answer(t, s, v);
      end;
    end;
  end;
end;

procedure command_done(s: Status);
begin
  assert command.op != C_IDLE "command response without a command";
  command.op := C_IDLE;
  undefine command.index;
  undefine command.pin;
  undefine command.value;
  undefine command.busy;
end;

procedure invalidate(w: Way);
begin
  slots[w].state := T_INVALID;
  undefine slots[w].index;
  undefine slots[w].data;
  slots[w].pinned := false;
end;

procedure free_entry(e: Entry);
begin
  entries[e].kind := E_FREE;
  undefine entries[e].index;
  undefine entries[e].slot;
  undefine entries[e].victim;
  undefine entries[e].read;
  undefine entries[e].data;
  undefine entries[e].failed;
  undefine entries[e].status;
  undefine entries[e].lost;
  undefine entries[e].phase;
end;

procedure clear_spill();
begin
  spill.valid := false;
  undefine spill.issued;
  undefine spill.index;
  undefine spill.data;
  undefine spill.owner;
  undefine spill.entry;
  undefine spill.way;
end;

-- Reserve way w for entry e and index i, and start the victim spill if the way is dirty.
procedure reserve(e: Entry; w: Way; i: Index; k: EntryKind);
begin
  entries[e].kind := k;
  entries[e].index := i;
  entries[e].slot := w;
  entries[e].failed := false;
  entries[e].lost := false;
  entries[e].victim := false;
  entries[e].read := R_NONE;

  if slots[w].state = T_DIRTY & slots[w].index != i then
    assert !spill.valid "victim spill with the spill buffer in use";
    spill.valid := true;
    spill.issued := false;
    spill.index := slots[w].index;
    spill.data := slots[w].data;
    spill.owner := O_VICTIM;
    spill.entry := e;
    spill.way := w;
    entries[e].victim := true;
  elsif slots[w].state = T_INVALID | slots[w].index != i then
    undefine slots[w].data;
  end;

  slots[w].state := T_RELOAD;
  slots[w].index := i;

  if k = E_RELOAD then
    if spilling(i) then
      entries[e].read := R_ORDER;
    else
      entries[e].read := R_READY;
    end;
  else
    if entries[e].victim then
      entries[e].phase := I_VICTIM;
    else
      entries[e].phase := I_BEATS;
    end;
  end;
end;

-- Fail entry e, answer its waiters, and free it once nothing more is due to it.
procedure fail_entry(e: Entry; s: Status);
begin
  entries[e].failed := true;
  entries[e].status := s;
  answer_waiters(e, s, 0);
  if entries[e].kind = E_INSTALL then
    command_done(s);
  end;
  if entries[e].read != R_ISSUED then
    entries[e].read := R_NONE;
    if !entries[e].victim then
      if !entries[e].lost then
        invalidate(entries[e].slot);
      end;
      free_entry(e);
    end;
  end;
end;

-- XTS requests

ruleset t: Token; i: Index do
  rule "request"
    requests[t].state = K_IDLE & !lookup_pending()
  ==>
  begin
    requests[t].state := K_LOOKUP;
    requests[t].index := i;
    evicted[i] := false;
  end;
end;

ruleset t: Token do
  rule "request hit"
    requests[t].state = K_LOOKUP & cached(requests[t].index)
  ==>
  begin
    answer(t, S_OK, slots[way_of(requests[t].index)].data);
  end;

  rule "request merges"
    requests[t].state = K_LOOKUP & !cached(requests[t].index)
    & has_entry(requests[t].index)
    & (entries[entry_of(requests[t].index)].failed | waiters() < NWAITER)
  ==>
  var e: Entry;
  begin
    e := entry_of(requests[t].index);
    if entries[e].failed then
      answer(t, entries[e].status, 0);
    else
      requests[t].state := K_WAIT;
      requests[t].entry := e;
    end;
  end;

  rule "request to a fully pinned set"
    requests[t].state = K_LOOKUP & !cached(requests[t].index)
    & !has_entry(requests[t].index) & all_pinned()
  ==>
  begin
    answer(t, S_PINNED_SET, 0);
  end;
end;

ruleset t: Token; e: Entry; w: Way do
  rule "request allocates"
    requests[t].state = K_LOOKUP & !cached(requests[t].index)
    & !has_entry(requests[t].index) & !all_pinned()
    & !live(e) & victim_ok(w) & waiters() < NWAITER
  ==>
  begin
    reserve(e, w, requests[t].index, E_RELOAD);
    requests[t].state := K_WAIT;
    requests[t].entry := e;
  end;
end;

-- Commands

ruleset i: Index; p: boolean do
  rule "install"
    command.op = C_IDLE & installs < NINSTALL
  ==>
  begin
    command.op := C_INSTALL;
    command.index := i;
    command.pin := p;
    command.value := NINDEX + installs;
    command.busy := false;
    installs := installs + 1;
    evicted[i] := false;
  end;
end;

ruleset i: Index; op: CommandOp do
  rule "pin, unpin or evict"
    command.op = C_IDLE & (op = C_PIN | op = C_UNPIN | op = C_EVICT)
  ==>
  begin
    command.op := op;
    command.index := i;
    command.busy := false;
  end;
end;

rule "install to a fully pinned set"
  command.op = C_INSTALL & !command.busy
  & !has_entry(command.index) & !spilling(command.index)
  & !cached(command.index) & all_pinned()
==>
begin
  command_done(S_PINNED_SET);
end;

ruleset e: Entry; w: Way do
  rule "install reserves"
    command.op = C_INSTALL & !command.busy
    & !has_entry(command.index) & !spilling(command.index) & !live(e)
    & (cached(command.index) & way_of(command.index) = w
       | !cached(command.index) & victim_ok(w))
  ==>
  begin
    assert slots[w].state != T_SPILL "install meets an evict";
    reserve(e, w, command.index, E_INSTALL);
    command.busy := true;
  end;
end;

ruleset e: Entry do
  rule "install first beats"
    live(e) & entries[e].kind = E_INSTALL & entries[e].phase = I_BEATS
  ==>
  begin
    assert !entries[e].victim "install beats before the victim write response";
    assert slots[entries[e].slot].state = T_RELOAD "install beats into a slot it does not hold";
    slots[entries[e].slot].data := torn_value();
    entries[e].phase := I_LAST;
  end;

  rule "install last beat"
    live(e) & entries[e].kind = E_INSTALL & entries[e].phase = I_LAST
  ==>
  begin
    slots[entries[e].slot].data := command.value;
    entries[e].phase := I_RETIRE;
  end;

  rule "install writes retired entry"
    live(e) & entries[e].kind = E_INSTALL & entries[e].phase = I_RETIRE
    & write.kind = W_IDLE
  ==>
  begin
    write.kind := W_RETIRE;
    write.entry := e;
    entries[e].phase := I_RETIRING;
  end;
end;

rule "pin or unpin"
  (command.op = C_PIN | command.op = C_UNPIN)
  & !has_entry(command.index) & !spilling(command.index)
==>
begin
  if cached(command.index) then
    slots[way_of(command.index)].pinned := command.op = C_PIN;
    command_done(S_OK);
  else
    command_done(S_NOT_PRESENT);
  end;
end;

rule "evict"
  command.op = C_EVICT & !command.busy
  & !has_entry(command.index) & !spilling(command.index)
  & (!cached(command.index) | slots[way_of(command.index)].state != T_DIRTY | !spill.valid)
==>
var w: Way;
begin
  if !cached(command.index) then
    evicted[command.index] := !asked(command.index);
    command_done(S_NOT_PRESENT);
  else
    w := way_of(command.index);
    if slots[w].state = T_CLEAN then
      invalidate(w);
      evicted[command.index] := !asked(command.index);
      command_done(S_OK);
    else
      slots[w].state := T_SPILL;
      spill.valid := true;
      spill.issued := false;
      spill.index := command.index;
      spill.data := slots[w].data;
      spill.owner := O_EVICT;
      spill.way := w;
      command.busy := true;
    end;
  end;
end;

-- Spill and reload sequencing

rule "spill write issued"
  spill.valid & !spill.issued & write.kind = W_IDLE
==>
begin
  spill.issued := true;
  write.kind := W_SPILL;
  undefine write.entry;
end;

ruleset e: Entry do
  rule "reload read issued"
    live(e) & entries[e].read = R_READY & !read.busy & !fill_buffer_busy()
  ==>
  begin
    assert !spilling(entries[e].index) "reload read while a spill of its index is in flight";
    read.busy := true;
    read.entry := e;
    read.index := entries[e].index;
    entries[e].read := R_ISSUED;
  end;

  rule "fill"
    live(e) & entries[e].kind = E_RELOAD & entries[e].read = R_DATA
    & !entries[e].victim & !entries[e].failed
  ==>
  var w: Way;
  begin
    w := entries[e].slot;
    assert slots[w].state = T_RELOAD & slots[w].index = entries[e].index "fill into a slot it does not hold";
    slots[w].state := T_CLEAN;
    slots[w].data := entries[e].data;
    answer_waiters(e, S_OK, entries[e].data);
    free_entry(e);
  end;
end;

-- DRAM read response

ruleset outcome: Status do
  rule "read response"
    read.busy & (outcome = S_OK | outcome = S_AUTH_FAIL | outcome = S_DRAM_ERROR)
  ==>
  var e: Entry;
  begin
    e := read.entry;
    assert live(e) & entries[e].kind = E_RELOAD & entries[e].read = R_ISSUED
           & entries[e].index = read.index "read response that no entry expects";
    read.busy := false;
    undefine read.entry;
    undefine read.index;

    if entries[e].lost then
      free_entry(e);
    elsif outcome = S_DRAM_ERROR then
      entries[e].read := R_NONE;
      fail_entry(e, S_DRAM_ERROR);
    elsif outcome = S_AUTH_FAIL | dram[entries[e].index].kind != D_SEALED then
      entries[e].read := R_NONE;
      fail_entry(e, S_AUTH_FAIL);
    else
      entries[e].read := R_DATA;
      entries[e].data := dram[entries[e].index].data;
    end;
  end;
end;

-- DRAM write response

ruleset okay: boolean; garbled: boolean do
  rule "spill write response"
    write.kind = W_SPILL & (okay -> !garbled)
  ==>
  var e: Entry;
      w: Way;
      i: Index;
  begin
    assert spill.valid & spill.issued "spill response without a spill";
    w := spill.way;
    i := spill.index;

    if okay then
      dram[i].kind := D_SEALED;
      dram[i].data := spill.data;
    elsif garbled then
      dram[i].kind := D_GARBAGE;
      undefine dram[i].data;
    end;

    if spill.owner = O_EVICT then
      assert command.op = C_EVICT & command.busy & slots[w].state = T_SPILL
             & slots[w].index = i "evict spill response in the wrong state";
      if okay then
        invalidate(w);
        evicted[i] := !asked(i);
        command_done(S_OK);
      else
        slots[w].state := T_DIRTY;
        command_done(S_DRAM_ERROR);
      end;
    else
      e := spill.entry;
      assert live(e) & entries[e].victim & entries[e].slot = w & !entries[e].lost
             "victim spill response that no entry expects";
      assert slots[w].data = spill.data "victim key overwritten before its write response";
      entries[e].victim := false;

      if okay then
        for f: Entry do
          if live(f) & entries[f].read = R_ORDER & entries[f].index = i then
            entries[f].read := R_READY;
          end;
        end;
        if entries[e].failed & entries[e].read = R_NONE then
          invalidate(w);
          free_entry(e);
        elsif entries[e].kind = E_INSTALL then
          entries[e].phase := I_BEATS;
        end;
      else
        slots[w].state := T_DIRTY;
        slots[w].index := i;
        slots[w].pinned := false;
        entries[e].lost := true;
        if !entries[e].failed then
          fail_entry(e, S_DRAM_ERROR);
        elsif entries[e].read != R_ISSUED then
          free_entry(e);
        end;

        -- Cancel a reload of the restored index and answer it from the slot.
        for f: Entry do
          if live(f) & entries[f].read = R_ORDER & entries[f].index = i then
            assert !entries[f].victim "cancelled reload with a victim spill";
            answer_waiters(f, S_OK, slots[w].data);
            invalidate(entries[f].slot);
            free_entry(f);
          end;
        end;
      end;
    end;

    clear_spill();
    write.kind := W_IDLE;
    undefine write.entry;
  end;

  rule "retire write response"
    write.kind = W_RETIRE & (okay -> !garbled)
  ==>
  var e: Entry;
      w: Way;
      i: Index;
  begin
    e := write.entry;
    assert live(e) & entries[e].kind = E_INSTALL & entries[e].phase = I_RETIRING
           "retire response that no install expects";
    w := entries[e].slot;
    i := entries[e].index;

    if okay then
      dram[i].kind := D_RETIRED;
      undefine dram[i].data;
      slots[w].state := T_DIRTY;
      slots[w].pinned := command.pin;
      latest[i] := command.value;
      answer_waiters(e, S_OK, command.value);
      command_done(S_OK);
    else
      if garbled then
        dram[i].kind := D_GARBAGE;
        undefine dram[i].data;
      end;
      invalidate(w);
      answer_waiters(e, S_DRAM_ERROR, 0);
      command_done(S_DRAM_ERROR);
    end;
    free_entry(e);

    write.kind := W_IDLE;
    undefine write.entry;
  end;
end;

-- Core reset

-- A write in flight at reset may land whole, not at all, or in part.
ruleset landed: 0..2 do
  rule "core reset"
    resets < NRESET
  ==>
  var i: Index;
  begin
    resets := resets + 1;

    if write.kind = W_SPILL then
      i := spill.index;
      if landed = 1 then
        dram[i].kind := D_SEALED;
        dram[i].data := spill.data;
      elsif landed = 2 then
        dram[i].kind := D_GARBAGE;
        undefine dram[i].data;
      end;
    elsif write.kind = W_RETIRE then
      i := entries[write.entry].index;
      if landed = 1 then
        dram[i].kind := D_RETIRED;
        undefine dram[i].data;
      elsif landed = 2 then
        dram[i].kind := D_GARBAGE;
        undefine dram[i].data;
      end;
    end;

    for w: Way do
      invalidate(w);
    end;
    for e: Entry do
      free_entry(e);
    end;
    clear_spill();
    write.kind := W_IDLE;
    undefine write.entry;
    read.busy := false;
    undefine read.entry;
    undefine read.index;
    for t: Token do
      requests[t].state := K_IDLE;
      undefine requests[t].index;
      undefine requests[t].entry;
    end;
    command.op := C_IDLE;
    undefine command.index;
    undefine command.pin;
    undefine command.value;
    undefine command.busy;
  end;
end;

startstate
begin
  for w: Way do
    invalidate(w);
  end;
  for e: Entry do
    free_entry(e);
  end;
  clear_spill();
  write.kind := W_IDLE;
  read.busy := false;
  for i: Index do
    dram[i].kind := D_SEALED;
    dram[i].data := i;
    latest[i] := i;
    evicted[i] := true;
  end;
  for t: Token do
    requests[t].state := K_IDLE;
  end;
  command.op := C_IDLE;
  installs := 0;
  resets := 0;
end;

-- Ownership

invariant "one slot per index"
  forall i: Index do
    forall w: Way do
      forall x: Way do
        (w != x & slots[w].state != T_INVALID & slots[x].state != T_INVALID)
        -> (slots[w].index != i | slots[x].index != i)
      endforall
    endforall
  endforall;

invariant "one live entry per index"
  forall e: Entry do
    forall f: Entry do
      (e != f & live(e) & live(f)) -> entries[e].index != entries[f].index
    endforall
  endforall;

invariant "one owner per slot"
  forall e: Entry do
    forall f: Entry do
      (e != f & live(e) & live(f) & !entries[e].lost & !entries[f].lost)
      -> entries[e].slot != entries[f].slot
    endforall
  endforall;

invariant "reserved slot has its owner"
  forall w: Way do
    slots[w].state = T_RELOAD
    -> exists e: Entry do
         live(e) & !entries[e].lost & entries[e].slot = w & entries[e].index = slots[w].index
       endexists
  endforall;

invariant "victim key kept until its write response"
  forall e: Entry do
    (live(e) & entries[e].victim)
    -> (spill.valid & spill.owner = O_VICTIM & spill.entry = e
        & slots[entries[e].slot].data = spill.data)
  endforall;

-- Data

invariant "cached key is the latest"
  forall w: Way do
    (slots[w].state = T_CLEAN | slots[w].state = T_DIRTY | slots[w].state = T_SPILL)
    -> slots[w].data = latest[slots[w].index]
  endforall;

invariant "evicted index stays out"
  forall i: Index do
    evicted[i] -> !cached(i)
  endforall;

-- Order

invariant "reload waits for a spill of its index"
  forall e: Entry do
    (live(e) & (entries[e].read = R_ISSUED | entries[e].read = R_DATA))
    -> !spilling(entries[e].index)
  endforall;

invariant "install waits for spills of its index"
  forall e: Entry do
    (live(e) & entries[e].kind = E_INSTALL) -> !spilling(entries[e].index)
  endforall;

-- Deadlock

liveness "every request and command is answered"
  command.op = C_IDLE & forall t: Token do requests[t].state = K_IDLE endforall;
