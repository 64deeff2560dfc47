-- Teramo-KSE tag pipeline

const
  NSETS: 2;
  NWAYS: 2;
  NINDEX: 4;
  NENTRY: 2;
  NTOKEN: 2;
  NWAITER: 2;
  NCREDIT: 1;
  NCOMMAND: 1;
  NERROR: 1;
  NDRAIN: 48;

type
  Set: 0..NSETS-1;
  Way: 0..NWAYS-1;
  Index: 0..NINDEX-1;
  Entry: 0..NENTRY-1;
  Token: 0..NTOKEN-1;
  Credit: 0..NCREDIT;

  TagState: enum {T_INVALID, T_CLEAN, T_RELOAD};
  Status: enum {S_OK, S_PINNED_SET, S_DRAM_ERROR};

  Word: record
    state: TagState;
    index: Index;
  end;

  -- Reload entries only. Victim spills and their order are in the protocol model.
  Phase: enum {
    P_FREE,
    P_RESERVE,      -- reservation tag write pending
    P_WAIT,         -- waiting for DRAM
    P_FILL,         -- key write pending
    P_CLEAN,        -- valid tag write pending
    P_CLOSE_WAIT,   -- valid tag write on its way to S3
    P_ANSWER,       -- closing, answers to waiters pending
    P_FAILED,       -- error answers to waiters pending
    P_INVALIDATE,   -- invalidating tag write pending
    P_INVALID_WAIT  -- invalidating tag write on its way to S3
  };

  MissEntry: record
    phase: Phase;
    index: Index;
    way: Way;
    status: Status;
  end;

  OpKind: enum {O_NONE, O_REQUEST, O_COMMAND, O_TAG_WRITE, O_FILL, O_ANSWER};
  Effect: enum {X_NONE, X_HIT, X_RESPOND, X_FILL, X_ANSWER};

  Op: record
    kind: OpKind;
    token: Token;
    index: Index;
    entry: Entry;
    words: array[Way] of Word;
    effect: Effect;
    way: Way;
    status: Status;
  end;

  TokenState: enum {K_IDLE, K_REGISTER, K_REPLAY, K_PIPE, K_WAIT, K_ANSWER};

  Request: record
    state: TokenState;
    index: Index;
    entry: Entry;
  end;

  CommandState: enum {C_IDLE, C_PENDING, C_PIPE};

  Command: record
    state: CommandState;
    index: Index;
  end;

var
  tags: array[Set] of array[Way] of Word;
  pinned: array[Set] of array[Way] of boolean;
  lru: array[Set] of Way;
  keys: array[Set] of array[Way] of Index;
  entries: array[Entry] of MissEntry;
  requests: array[Token] of Request;
  command: Command;
  commands: 0..NCOMMAND;
  errors: 0..NERROR;
  s2: Op;
  s2_fresh: boolean;
  s3: Op;
  s4: Op;
  held: Credit;

  -- tag SRAM accesses within one edge, zero between edges
  port_uses: 0..2;

-- Queries

-- Indices 0 to 2 share set 0, so that a valid way can be a victim there.
function set_of(i: Index): Set;
begin
  if i = NINDEX - 1 then
    return 1;
  end;
  return 0;
end;

function other(w: Way): Way;
begin
  return NWAYS - 1 - w;
end;

function live(e: Entry): boolean;
begin
  return entries[e].phase != P_FREE;
end;

function closing(e: Entry): boolean;
begin
  return entries[e].phase = P_ANSWER;
end;

function failed(e: Entry): boolean;
begin
  return entries[e].phase = P_FAILED | entries[e].phase = P_INVALIDATE
         | entries[e].phase = P_INVALID_WAIT;
end;

function matching(i: Index): boolean;
begin
  return exists e: Entry do live(e) & !closing(e) & entries[e].index = i endexists;
end;

function match_of(i: Index): Entry;
begin
  for e: Entry do
    if live(e) & !closing(e) & entries[e].index = i then
      return e;
    end;
  end;
  error "match_of without a match";
end;

-- A way held by an entry that has not yet written its valid tag must not hit,
-- because the word read in S2 can still be the victim's.
function reserved(s: Set; w: Way): boolean;
begin
  return exists e: Entry do
    live(e) & !closing(e) & set_of(entries[e].index) = s & entries[e].way = w
  endexists;
end;

function held_by_entry(s: Set; w: Way): boolean;
begin
  return exists e: Entry do
    live(e) & set_of(entries[e].index) = s & entries[e].way = w
  endexists;
end;

function hit(o: Op; w: Way): boolean;
begin
  return o.words[w].state = T_CLEAN & o.words[w].index = o.index
         & !reserved(set_of(o.index), w);
end;

function candidate(o: Op; w: Way): boolean;
var s: Set;
begin
  s := set_of(o.index);
  return !pinned[s][w] & !held_by_entry(s, w);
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

function waiter_of(e: Entry): boolean;
begin
  return exists t: Token do
    requests[t].state = K_WAIT & requests[t].entry = e
  endexists;
end;

function replay_pending(): boolean;
begin
  return exists t: Token do requests[t].state = K_REPLAY endexists;
end;

function settled(): boolean;
begin
  return command.state = C_IDLE & forall t: Token do requests[t].state = K_IDLE endforall;
end;

function needs_credit(o: Op): boolean;
begin
  return o.kind != O_NONE
         & (o.effect = X_HIT | o.effect = X_RESPOND | o.effect = X_ANSWER);
end;

-- Actions

procedure clear_op(var o: Op);
begin
  undefine o;
  o.kind := O_NONE;
end;

procedure answer(t: Token);
begin
  requests[t].state := K_IDLE;
  undefine requests[t].index;
  undefine requests[t].entry;
end;

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].phase := P_FREE;
end;

-- S4: key SRAM access and response credit
procedure stage4();
var s: Set;
begin
  if s4.kind = O_NONE then
    return;
  end;
  s := set_of(s4.index);
  switch s4.effect
  case X_HIT:
    assert keys[s][s4.way] = s4.index "hit reads another index's key";
    held := held + 1;
    answer(s4.token);
  case X_RESPOND:
    held := held + 1;
    answer(s4.token);
  case X_FILL:
    keys[s][s4.way] := s4.index;
  case X_ANSWER:
    if s4.status = S_OK then
      assert keys[s][s4.way] = s4.index "waiter answered with another index's key";
    end;
    held := held + 1;
    answer(s4.token);
  else
  endswitch;
end;

-- S3: compare, miss-table search, allocation and victim, PLRU and pins
procedure stage3();
var s: Set;
    e: Entry;
    w: Way;
    found: boolean;
    t: Token;
begin
  s4 := s3;
  undefine s4.words;
  s4.effect := X_NONE;
  if s3.kind = O_NONE then
    return;
  end;
  s := set_of(s3.index);

  switch s3.kind
  case O_TAG_WRITE:
    e := s3.entry;
    if entries[e].phase = P_CLOSE_WAIT then
      entries[e].phase := P_ANSWER;
    elsif entries[e].phase = P_INVALID_WAIT then
      free_entry(e);
    end;

  case O_FILL:
    s4.effect := X_FILL;

  case O_ANSWER:
    s4.effect := X_ANSWER;

  case O_COMMAND:
    if exists f: Entry do live(f) & entries[f].index = s3.index endexists then
      command.state := C_PENDING;
    else
      for x: Way do
        if hit(s3, x) then
          pinned[s][x] := true;
        end;
      end;
      command.state := C_IDLE;
      undefine command.index;
    end;

  case O_REQUEST:
    t := s3.token;
    if matching(s3.index) then
      e := match_of(s3.index);
      if failed(e) then
        s4.effect := X_RESPOND;
        s4.status := entries[e].status;
      elsif waiters() < NWAITER then
        requests[t].state := K_WAIT;
        requests[t].entry := e;
      else
        requests[t].state := K_REPLAY;
      end;
    elsif exists x: Way do hit(s3, x) endexists then
      for x: Way do
        if hit(s3, x) then
          s4.effect := X_HIT;
          s4.way := x;
          lru[s] := other(x);
        end;
      end;
    elsif forall x: Way do pinned[s][x] endforall then
      s4.effect := X_RESPOND;
      s4.status := S_PINNED_SET;
    elsif !exists x: Way do candidate(s3, x) endexists
          | !exists f: Entry do !live(f) endexists
          | waiters() >= NWAITER then
      requests[t].state := K_REPLAY;
    else
      -- Take an invalid way first, then the PLRU way.
      if exists x: Way do candidate(s3, x) & s3.words[x].state = T_INVALID endexists then
        for x: Way do
          if candidate(s3, x) & s3.words[x].state = T_INVALID then
            w := x;
          end;
        end;
      elsif candidate(s3, lru[s]) then
        w := lru[s];
      else
        w := other(lru[s]);
      end;
      found := false;
      for f: Entry do
        if !found & !live(f) then
          e := f;
          found := true;
        end;
      end;
      entries[e].phase := P_RESERVE;
      entries[e].index := s3.index;
      entries[e].way := w;
      lru[s] := other(w);
      requests[t].state := K_WAIT;
      requests[t].entry := e;
    end;
  else
  endswitch;

  if s4.effect = X_NONE then
    clear_op(s4);
  else
    undefine s4.entry;
  end;
end;

-- S1 arbitration: tag writes, fills and answers, commands, replays, new requests
procedure stage1(var o: Op);
begin
  clear_op(o);

  for e: Entry do
    if o.kind = O_NONE
       & (entries[e].phase = P_RESERVE | entries[e].phase = P_CLEAN
          | entries[e].phase = P_INVALIDATE) then
      o.kind := O_TAG_WRITE;
      o.entry := e;
      o.index := entries[e].index;
      o.way := entries[e].way;
    end;
  end;

  for e: Entry do
    if o.kind = O_NONE & entries[e].phase = P_FILL then
      o.kind := O_FILL;
      o.entry := e;
      o.index := entries[e].index;
      o.way := entries[e].way;
    end;
    if o.kind = O_NONE & (entries[e].phase = P_ANSWER | entries[e].phase = P_FAILED) then
      for t: Token do
        if o.kind = O_NONE & requests[t].state = K_WAIT & requests[t].entry = e then
          o.kind := O_ANSWER;
          o.token := t;
          o.entry := e;
          o.index := entries[e].index;
          o.way := entries[e].way;
          if entries[e].phase = P_FAILED then
            o.status := entries[e].status;
          else
            o.status := S_OK;
          end;
        end;
      end;
    end;
  end;

  if o.kind = O_NONE & command.state = C_PENDING then
    o.kind := O_COMMAND;
    o.index := command.index;
  end;

  for t: Token do
    if o.kind = O_NONE & requests[t].state = K_REPLAY then
      o.kind := O_REQUEST;
      o.token := t;
      o.index := requests[t].index;
    end;
  end;

  for t: Token do
    if o.kind = O_NONE & requests[t].state = K_REGISTER then
      o.kind := O_REQUEST;
      o.token := t;
      o.index := requests[t].index;
    end;
  end;
end;

-- Apply the side effects of the S1 winner and make its tag SRAM access.
procedure issue(var o: Op);
var s: Set;
    e: Entry;
begin
  if o.kind = O_NONE then
    return;
  end;
  s := set_of(o.index);

  switch o.kind
  case O_TAG_WRITE:
    e := o.entry;
    if entries[e].phase = P_RESERVE then
      tags[s][o.way].state := T_RELOAD;
      tags[s][o.way].index := o.index;
      entries[e].phase := P_WAIT;
    elsif entries[e].phase = P_CLEAN then
      tags[s][o.way].state := T_CLEAN;
      tags[s][o.way].index := o.index;
      entries[e].phase := P_CLOSE_WAIT;
    else
      tags[s][o.way].state := T_INVALID;
      undefine tags[s][o.way].index;
      entries[e].phase := P_INVALID_WAIT;
    end;

  case O_FILL:
    entries[o.entry].phase := P_CLEAN;

  case O_ANSWER:
    e := o.entry;
    requests[o.token].state := K_ANSWER;
    if !waiter_of(e) then
      if entries[e].phase = P_ANSWER then
        free_entry(e);
      else
        entries[e].phase := P_INVALIDATE;
      end;
    end;

  case O_COMMAND:
    command.state := C_PIPE;

  case O_REQUEST:
    requests[o.token].state := K_PIPE;
  else
  endswitch;
end;

-- Clock edge

procedure clock();
var winner: Op;
begin
  port_uses := 0;
  if needs_credit(s4) & held >= NCREDIT then
    -- A stalled op in S2 reads its set again, since the SRAM output holds for one cycle.
    if s2.kind != O_NONE then
      port_uses := port_uses + 1;
    end;
    s2_fresh := true;
  else
    stage1(winner);
    stage4();
    stage3();
    assert s2.kind = O_NONE | s2_fresh "S3 captures a tag word that is no longer driven";
    s3 := s2;
    if s3.kind = O_REQUEST | s3.kind = O_COMMAND then
      for w: Way do
        s3.words[w] := tags[set_of(s3.index)][w];
      end;
    end;
    issue(winner);
    if winner.kind != O_NONE then
      port_uses := port_uses + 1;
    end;
    s2 := winner;
    s2_fresh := true;
  end;
  assert port_uses <= 1 "two tag SRAM accesses in one cycle";
  port_uses := 0;
end;

-- Take this cycle's inputs and clock the pipeline in one step, so that the
-- order of inputs inside a cycle does not multiply the states.
ruleset q: 0..NTOKEN*NINDEX; d: 0..2*NENTRY; c: 0..NINDEX; taken: boolean do
  rule "cycle"
    (q = 0 | requests[(q-1) / NINDEX].state = K_IDLE & !replay_pending())
    & (d = 0 | entries[(d-1) / 2].phase = P_WAIT & ((d-1) % 2 = 0 | errors < NERROR))
    & (c = 0 | command.state = C_IDLE & commands < NCOMMAND)
    & (!taken | held > 0)
  ==>
  var t: Token;
      e: Entry;
  begin
    -- Accept a request into the register only if it is empty after this edge.
    if q != 0 then
      t := (q-1) / NINDEX;
    end;

    if taken then
      held := held - 1;
    end;

    if d != 0 then
      e := (d-1) / 2;
      if (d-1) % 2 = 0 then
        entries[e].phase := P_FILL;
      else
        errors := errors + 1;
        entries[e].phase := P_FAILED;
        entries[e].status := S_DRAM_ERROR;
      end;
    end;

    if c != 0 then
      commands := commands + 1;
      command.state := C_PENDING;
      command.index := c-1;
    end;

    clock();

    if q != 0 & !exists u: Token do requests[u].state = K_REGISTER endexists then
      requests[t].state := K_REGISTER;
      requests[t].index := (q-1) % NINDEX;
    end;
  end;
end;

-- Deadlock check. From any state, let the inputs turn helpful: no new requests or
-- commands, every DRAM read answered OKAY, every response taken. Every request and
-- command must then be answered within NDRAIN cycles. The check runs inside one rule
-- and puts the state back, so that it adds no states.
rule "helpful inputs answer everything"
  !settled()
==>
var saved_tags: array[Set] of array[Way] of Word;
    saved_pinned: array[Set] of array[Way] of boolean;
    saved_lru: array[Set] of Way;
    saved_keys: array[Set] of array[Way] of Index;
    saved_entries: array[Entry] of MissEntry;
    saved_requests: array[Token] of Request;
    saved_command: Command;
    saved_s2: Op;
    saved_s3: Op;
    saved_s4: Op;
    saved_held: Credit;
begin
  saved_tags := tags;
  saved_pinned := pinned;
  saved_lru := lru;
  saved_keys := keys;
  saved_entries := entries;
  saved_requests := requests;
  saved_command := command;
  saved_s2 := s2;
  saved_s3 := s3;
  saved_s4 := s4;
  saved_held := held;

  for cycle := 1 to NDRAIN do
    if !settled() then
      held := 0;
      for e: Entry do
        if entries[e].phase = P_WAIT then
          entries[e].phase := P_FILL;
        end;
      end;
      clock();
    end;
  end;
  assert settled() "requests still open after NDRAIN helpful cycles";

  tags := saved_tags;
  pinned := saved_pinned;
  lru := saved_lru;
  keys := saved_keys;
  entries := saved_entries;
  requests := saved_requests;
  command := saved_command;
  s2 := saved_s2;
  s3 := saved_s3;
  s4 := saved_s4;
  held := saved_held;
end;

startstate
begin
  for s: Set do
    for w: Way do
      tags[s][w].state := T_INVALID;
      undefine tags[s][w].index;
      pinned[s][w] := false;
      undefine keys[s][w];
    end;
    lru[s] := 0;
  end;
  for e: Entry do
    free_entry(e);
  end;
  for t: Token do
    requests[t].state := K_IDLE;
  end;
  command.state := C_IDLE;
  commands := 0;
  errors := 0;
  clear_op(s2);
  clear_op(s3);
  clear_op(s4);
  s2_fresh := false;
  held := 0;
  port_uses := 0;
end;

-- R1 and ownership

invariant "one entry per slot"
  forall e: Entry do
    forall f: Entry do
      (e != f & live(e) & live(f) & set_of(entries[e].index) = set_of(entries[f].index))
      -> entries[e].way != entries[f].way
    endforall
  endforall;

invariant "one entry per index"
  forall e: Entry do
    forall f: Entry do
      (e != f & live(e) & live(f)) -> entries[e].index != entries[f].index
    endforall
  endforall;

invariant "reserved word has its entry"
  forall s: Set do
    forall w: Way do
      tags[s][w].state = T_RELOAD
      -> exists e: Entry do
           live(e) & entries[e].way = w & entries[e].index = tags[s][w].index
           & set_of(entries[e].index) = s
         endexists
    endforall
  endforall;

invariant "one way per index"
  forall s: Set do
    forall w: Way do
      (tags[s][w].state != T_INVALID & tags[s][other(w)].state != T_INVALID
       & !reserved(s, w) & !reserved(s, other(w)))
      -> tags[s][w].index != tags[s][other(w)].index
    endforall
  endforall;

invariant "valid word holds its key"
  forall s: Set do
    forall w: Way do
      (tags[s][w].state = T_CLEAN & !held_by_entry(s, w)) -> keys[s][w] = tags[s][w].index
    endforall
  endforall;

invariant "no pin on a slot being reclaimed"
  forall e: Entry do
    (live(e) & !closing(e)) -> !pinned[set_of(entries[e].index)][entries[e].way]
  endforall;

invariant "waiters belong to live entries"
  forall t: Token do
    requests[t].state = K_WAIT -> live(requests[t].entry)
  endforall;
