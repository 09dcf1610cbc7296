-- Messages between the NoC, the engine and the controller for one tensor,
-- two chunks of one MAC line and two NoC IDs. A step is a whole burst (an AR,
-- an AW with its W beats, an R burst, a B). The version word is read at
-- acceptance, which is the same as at pad start because a command waits for
-- an empty table. A flush may happen whenever a tag is pending, so flush
-- triggers are checked in mie_pipeline.m. Left out: a second tensor or line,
-- controller error responses, resets, and the FLUSH, TENSOR_SET, TENSOR_CLEAR
-- and POWERS_WRITE commands (a key load stands for a new key and its powers).
-- A run holds REQUESTS requests; make model also runs 4 requests without
-- commands and 4 good requests with commands, since 4 with everything takes
-- over ten minutes.
--
-- FAULT selects a broken variant for the self-check of make model:
--   1 an accepted write leaves the fetched slots of its line open
--   2 a write retires on its MAC line B without waiting for its data B
--   3 a fetched slot fetches without waiting for the older writes of its line

const
  FAULT: 0;
  CONTEXTS: 3;
  FETCH_SLOTS: 2;
  REQUESTS: 3;         -- NoC requests in one run
  BAD_REQUESTS: 1;     -- of these, answered with SLVERR at acceptance
  PARTIAL_WRITES: 1;   -- of these, writes with a strobe low
  BUMPS: 1;
  KEY_LOADS: 1;

type
  Context: scalarset(CONTEXTS);
  FetchSlot: scalarset(FETCH_SLOTS);
  NocId: scalarset(2);
  Chunk: scalarset(2);
  WriteNumber: 0..REQUESTS;
  Version: 0..BUMPS;
  KeySlot: 0..1;
  Epoch: 0..KEY_LOADS;
  Depth: 0..CONTEXTS;
  Kind: enum { READ, WRITE };
  TagState: enum { NO_TAG, PENDING, IN_FLIGHT, STORED };
  FetchState: enum { WAITING, FETCHING, FILLED };
  Transfer: enum { IDLE, QUEUED, DONE };
  CommandOp: enum { BUMP, KEY_LOAD };

  -- the data a tag was made of, so that two tags are equal when these are
  Mac: record
    data: WriteNumber;
    version: Version;
    slot: KeySlot;
    epoch: Epoch;
  end;

  Entry: record
    used: boolean;
    kind: Kind;
    bad: boolean;
    partial: boolean;
    id: NocId;
    chunk: Chunk;
    chunk_pred: Context;
    chunk_pred_valid: boolean;
    chunk_tail: boolean;
    id_pred: Context;
    id_pred_valid: boolean;
    id_tail: boolean;
    fetch_slot: FetchSlot;
    pad: boolean;                -- pad started, version word read
    version: Version;
    slot: KeySlot;
    epoch: Epoch;
    issued: boolean;             -- read sent to MC AR, or write beats sent to MC W
    data_back: boolean;          -- R burst in, or data B in
    data: WriteNumber;
    tag: TagState;
    verdict: boolean;
    poison: boolean;
    responded: boolean;          -- NoC R last beat or NoC B sent
    expect_data: WriteNumber;    -- scoreboard
    expect_poison: boolean;      -- scoreboard
    acked: WriteNumber;          -- scoreboard: newest write of the chunk acknowledged before acceptance
  end;

  Fetched: record
    used: boolean;
    open: boolean;
    state: FetchState;
    waits: array[Context] of boolean;
    mac: array[Chunk] of Mac;
  end;

  ControllerWrite: record
    chunk: Chunk;
    data: WriteNumber;
  end;

var
  -- NOC
  requests_left: 0..REQUESTS;
  bad_left: 0..BAD_REQUESTS;
  partial_left: 0..PARTIAL_WRITES;
  bumps_left: 0..BUMPS;
  loads_left: 0..KEY_LOADS;
  ar: record valid: boolean; id: NocId; chunk: Chunk; bad: boolean; end;
  aw: record valid: boolean; id: NocId; chunk: Chunk; bad: boolean; partial: boolean; end;
  command: record valid: boolean; taken: boolean; op: CommandOp; slot: KeySlot; end;

  -- ENGINE
  entries: array[Context] of Entry;
  w_order: array[0..CONTEXTS-1] of Context;
  w_count: Depth;
  fetched: array[FetchSlot] of Fetched;
  coalesce_tag: array[Chunk] of TagState;
  coalesce_mac: array[Chunk] of Mac;
  version: Version;
  key_slot: KeySlot;
  epoch: array[KeySlot] of Epoch;

  -- CONTROLLER
  memory_data: array[Chunk] of WriteNumber;
  memory_mac: array[Chunk] of Mac;
  mc_read: array[NocId] of record state: Transfer; chunk: Chunk; data: WriteNumber; end;
  mc_fetch: array[FetchSlot] of record state: Transfer; mac: array[Chunk] of Mac; end;
  mc_write: array[NocId] of record
    count: Depth;
    done: Depth;
    queue: array[0..CONTEXTS-1] of ControllerWrite;
  end;
  mc_line: record state: Transfer; valid: array[Chunk] of boolean; mac: array[Chunk] of Mac; end;

  -- SCOREBOARD
  older: array[Context] of array[Context] of boolean;
  written: array[Chunk] of WriteNumber;
  reference_mac: array[Chunk] of Mac;
  acked: array[Chunk] of WriteNumber;
  reference_version: Version;
  reference_slot: KeySlot;
  reference_epoch: array[KeySlot] of Epoch;
  slot_of_version: array[Version] of KeySlot;

-- FUNCTIONS

function predecessor_responded(e: Context): boolean;
begin
  return !entries[e].id_pred_valid | entries[entries[e].id_pred].responded;
end;

function predecessor_data_back(e: Context): boolean;
begin
  return !entries[e].id_pred_valid | entries[entries[e].id_pred].data_back;
end;

function table_empty(): boolean;
begin
  return forall e: Context do !entries[e].used end;
end;

function fetch_slot_available(): boolean;
begin
  return exists s: FetchSlot do !fetched[s].used | fetched[s].open end;
end;

function responses_in_order(e: Context): boolean;
begin
  return forall o: Context do
    !(entries[o].used & older[o][e] & entries[o].kind = entries[e].kind
      & entries[o].id = entries[e].id & !entries[o].responded)
  end;
end;

procedure release_fetched();
begin
  for s: FetchSlot do
    if fetched[s].used & fetched[s].state = FILLED
       & forall e: Context do
           !(entries[e].used & entries[e].kind = READ & !entries[e].bad
             & entries[e].fetch_slot = s & !entries[e].verdict)
         end then
      undefine fetched[s];
      fetched[s].used := false;
    end;
  end;
end;

procedure claim(e: Context; kind: Kind; id: NocId; chunk: Chunk; bad: boolean);
begin
  undefine entries[e];
  alias n: entries[e] do
    n.used := true;
    n.kind := kind;
    n.bad := bad;
    n.partial := false;
    n.id := id;
    n.chunk := chunk;
    n.pad := !bad;
    if !bad then
      n.version := version;
      n.slot := key_slot;
      n.epoch := epoch[key_slot];
    end;
    n.issued := false;
    n.data_back := false;
    n.responded := false;
    n.tag := NO_TAG;
    n.verdict := false;

    -- chunk chain
    n.chunk_pred_valid := false;
    if !bad then
      for o: Context do
        if o != e & entries[o].used & !entries[o].bad & entries[o].chunk_tail
           & entries[o].chunk = chunk then
          n.chunk_pred := o;
          n.chunk_pred_valid := true;
          entries[o].chunk_tail := false;
        end;
      end;
      n.chunk_tail := true;
    end;

    -- id chain
    n.id_pred_valid := false;
    for o: Context do
      if o != e & entries[o].used & entries[o].id_tail & entries[o].kind = kind
         & entries[o].id = id then
        n.id_pred := o;
        n.id_pred_valid := true;
        entries[o].id_tail := false;
      end;
    end;
    n.id_tail := true;
  end;

  for o: Context do
    older[o][e] := entries[o].used & o != e;
    older[e][o] := false;
  end;
end;

procedure retire(e: Context);
begin
  for o: Context do
    if entries[o].used then
      if entries[o].chunk_pred_valid & entries[o].chunk_pred = e then
        entries[o].chunk_pred_valid := false;
        undefine entries[o].chunk_pred;
      end;
      if entries[o].id_pred_valid & entries[o].id_pred = e then
        entries[o].id_pred_valid := false;
        undefine entries[o].id_pred;
      end;
    end;
    older[o][e] := false;
    older[e][o] := false;
  end;
  for s: FetchSlot do
    if fetched[s].used then
      fetched[s].waits[e] := false;
    end;
  end;
  undefine entries[e];
  entries[e].used := false;
  release_fetched();
end;

procedure retire_if_done(e: Context);
begin
  alias n: entries[e] do
    if n.used & n.kind = WRITE & n.responded
       & (n.bad | n.partial | (n.tag = STORED & (n.data_back | FAULT = 2))) then
      retire(e);
    end;
  end;
end;

-- NOC

ruleset id: NocId; chunk: Chunk; bad: boolean do
  rule "noc read"
    !ar.valid & requests_left > 0 & (!bad | bad_left > 0)
  ==>
  begin
    ar.valid := true;
    ar.id := id;
    ar.chunk := chunk;
    ar.bad := bad;
    requests_left := requests_left - 1;
    if bad then bad_left := bad_left - 1; end;
  end;
end;

ruleset id: NocId; chunk: Chunk; bad: boolean; partial: boolean do
  rule "noc write"
    !aw.valid & requests_left > 0 & !(bad & partial)
    & (!bad | bad_left > 0) & (!partial | partial_left > 0)
  ==>
  begin
    aw.valid := true;
    aw.id := id;
    aw.chunk := chunk;
    aw.bad := bad;
    aw.partial := partial;
    requests_left := requests_left - 1;
    if bad then bad_left := bad_left - 1; end;
    if partial then partial_left := partial_left - 1; end;
  end;
end;

ruleset op: CommandOp; slot: KeySlot do
  rule "noc command"
    !command.valid & (op = BUMP ? bumps_left > 0 : loads_left > 0)
  ==>
  begin
    command.valid := true;
    command.taken := false;
    command.op := op;
    command.slot := slot;
    if op = BUMP then bumps_left := bumps_left - 1; else loads_left := loads_left - 1; end;
  end;
end;

-- ACCEPTANCE

ruleset e: Context do
  rule "accept read"
    ar.valid & !command.taken & !entries[e].used & (ar.bad | fetch_slot_available())
  ==>
  var joined: boolean;
  begin
    claim(e, READ, ar.id, ar.chunk, ar.bad);
    alias n: entries[e] do
      if !ar.bad then
        joined := false;
        for s: FetchSlot do
          if fetched[s].used & fetched[s].open then
            n.fetch_slot := s;
            joined := true;
          end;
        end;
        if !joined then
          for s: FetchSlot do
            if !joined & !fetched[s].used then
              undefine fetched[s];
              fetched[s].used := true;
              fetched[s].open := true;
              fetched[s].state := WAITING;
              for o: Context do
                fetched[s].waits[o] := entries[o].used & entries[o].kind = WRITE & !entries[o].bad;
              end;
              n.fetch_slot := s;
              joined := true;
            end;
          end;
        end;

        n.expect_data := written[ar.chunk];
        n.expect_poison := reference_mac[ar.chunk].data != written[ar.chunk]
                           | reference_mac[ar.chunk].version != reference_version
                           | reference_mac[ar.chunk].slot != reference_slot
                           | reference_mac[ar.chunk].epoch != reference_epoch[reference_slot];
        n.acked := acked[ar.chunk];
      end;
    end;
    undefine ar;
    ar.valid := false;
  end;

  rule "accept write"
    aw.valid & !command.taken & !entries[e].used
  ==>
  begin
    claim(e, WRITE, aw.id, aw.chunk, aw.bad);
    alias n: entries[e] do
      n.partial := aw.partial;
      if !aw.bad then
        written[aw.chunk] := written[aw.chunk] + 1;
        n.data := written[aw.chunk];
        if !aw.partial then
          reference_mac[aw.chunk].data := written[aw.chunk];
          reference_mac[aw.chunk].version := reference_version;
          reference_mac[aw.chunk].slot := reference_slot;
          reference_mac[aw.chunk].epoch := reference_epoch[reference_slot];
        end;
        if FAULT != 1 then
          for s: FetchSlot do
            if fetched[s].used then
              fetched[s].open := false;
            end;
          end;
        end;
      end;
    end;
    w_order[w_count] := e;
    w_count := w_count + 1;
    undefine aw;
    aw.valid := false;
  end;
end;

-- COMMANDS

rule "take command"
  command.valid & !command.taken
==>
begin
  command.taken := true;
  if command.op = BUMP then
    reference_version := reference_version + 1;
    reference_slot := command.slot;
    slot_of_version[reference_version] := command.slot;
  else
    reference_epoch[command.slot] := reference_epoch[command.slot] + 1;
  end;
end;

rule "execute command"
  command.valid & command.taken & table_empty()
==>
begin
  if command.op = BUMP then
    version := version + 1;
    key_slot := command.slot;
  else
    epoch[command.slot] := epoch[command.slot] + 1;
  end;
  undefine command;
  command.valid := false;
  command.taken := false;
end;

-- ENGINE

ruleset e: Context do
  rule "issue read"
    entries[e].used & entries[e].kind = READ & !entries[e].bad & entries[e].pad
    & !entries[e].issued & !entries[e].chunk_pred_valid & predecessor_responded(e)
    & fetched[entries[e].fetch_slot].state = FILLED
  ==>
  begin
    assert mc_read[entries[e].id].state = IDLE "two reads of one NoC ID at the controller";
    mc_read[entries[e].id].state := QUEUED;
    mc_read[entries[e].id].chunk := entries[e].chunk;
    entries[e].issued := true;
  end;

  rule "verdict"
    entries[e].used & entries[e].kind = READ & !entries[e].bad
    & entries[e].data_back & !entries[e].verdict
  ==>
  begin
    alias n: entries[e]; stored: fetched[entries[e].fetch_slot].mac[entries[e].chunk] do
      assert stored.data >= n.acked "read compared against a MAC older than an acknowledged write";
      n.poison := stored.data != n.data | stored.version != n.version
                  | stored.slot != n.slot | stored.epoch != n.epoch;
      n.verdict := true;
    end;
    release_fetched();
  end;

  rule "noc r"
    entries[e].used & entries[e].kind = READ & !entries[e].responded
    & (entries[e].bad | entries[e].verdict) & predecessor_responded(e)
  ==>
  begin
    assert responses_in_order(e) "NoC R out of order for its ID";
    if !entries[e].bad then
      assert entries[e].data = entries[e].expect_data "NoC R returned data other than the last write's";
      assert entries[e].poison = entries[e].expect_poison "NoC R poison differs from the reference";
    end;
    entries[e].responded := true;
    retire(e);
  end;

  rule "bad write passes data B order"
    entries[e].used & entries[e].kind = WRITE & entries[e].bad
    & !entries[e].data_back & predecessor_data_back(e)
  ==>
  begin
    entries[e].data_back := true;
  end;

  rule "tag"
    entries[e].used & entries[e].kind = WRITE & !entries[e].bad & !entries[e].partial
    & entries[e].issued & entries[e].tag = NO_TAG
  ==>
  begin
    alias n: entries[e] do
      assert coalesce_tag[n.chunk] = NO_TAG "tag written over a live tag";
      coalesce_tag[n.chunk] := PENDING;
      coalesce_mac[n.chunk].data := n.data;
      coalesce_mac[n.chunk].version := n.version;
      coalesce_mac[n.chunk].slot := n.slot;
      coalesce_mac[n.chunk].epoch := n.epoch;
      n.tag := PENDING;
    end;
  end;

  rule "noc b"
    entries[e].used & entries[e].kind = WRITE & !entries[e].responded
    & predecessor_responded(e)
    & entries[e].issued
    & (entries[e].bad
       | (entries[e].partial & entries[e].data_back)
       | (!entries[e].partial & entries[e].tag != NO_TAG & (entries[e].data_back | FAULT = 2)))
  ==>
  begin
    assert responses_in_order(e) "NoC B out of order for its ID";
    entries[e].responded := true;
    if !entries[e].bad & !entries[e].partial then
      acked[entries[e].chunk] := entries[e].data;
    end;
    retire_if_done(e);
  end;

end;

-- A write behind an error write of its ID waits until that one has passed the
-- data B order, so that an MC B always finds a single oldest write.
function error_write_ahead(e: Context): boolean;
begin
  return entries[e].id_pred_valid & entries[entries[e].id_pred].bad
         & !entries[entries[e].id_pred].data_back;
end;

rule "w burst"
  w_count > 0
  & (entries[w_order[0]].bad
     | (entries[w_order[0]].pad & !entries[w_order[0]].chunk_pred_valid
        & !error_write_ahead(w_order[0])))
==>
var e: Context;
begin
  e := w_order[0];
  for i := 0 to CONTEXTS - 2 do
    if i + 1 < w_count then
      w_order[i] := w_order[i + 1];
    end;
  end;
  w_count := w_count - 1;
  undefine w_order[w_count];

  entries[e].issued := true;
  if !entries[e].bad then
    alias q: mc_write[entries[e].id] do
      q.queue[q.count].chunk := entries[e].chunk;
      q.queue[q.count].data := entries[e].data;
      q.count := q.count + 1;
    end;
  end;
end;

rule "flush"
  mc_line.state = IDLE & exists c: Chunk do coalesce_tag[c] = PENDING end
==>
begin
  mc_line.state := QUEUED;
  for c: Chunk do
    mc_line.valid[c] := coalesce_tag[c] = PENDING;
    if coalesce_tag[c] = PENDING then
      mc_line.mac[c] := coalesce_mac[c];
      coalesce_tag[c] := IN_FLIGHT;
    end;
  end;
  for e: Context do
    if entries[e].used & entries[e].kind = WRITE & !entries[e].bad & entries[e].tag = PENDING then
      entries[e].tag := IN_FLIGHT;
    end;
  end;
end;

ruleset s: FetchSlot do
  rule "fetch"
    fetched[s].used & fetched[s].state = WAITING
    & (FAULT = 3 | forall o: Context do !fetched[s].waits[o] end)
  ==>
  begin
    assert mc_fetch[s].state = IDLE "second fetch on one slot";
    fetched[s].state := FETCHING;
    mc_fetch[s].state := QUEUED;
  end;
end;

-- CONTROLLER

ruleset id: NocId do
  rule "mc read sample"
    mc_read[id].state = QUEUED
  ==>
  begin
    mc_read[id].state := DONE;
    mc_read[id].data := memory_data[mc_read[id].chunk];
  end;

  rule "mc r"
    mc_read[id].state = DONE
  ==>
  var found: 0..CONTEXTS;
  begin
    found := 0;
    for e: Context do
      if entries[e].used & entries[e].kind = READ & !entries[e].bad & entries[e].id = id
         & entries[e].issued & !entries[e].data_back then
        found := found + 1;
        entries[e].data := mc_read[id].data;
        entries[e].data_back := true;
      end;
    end;
    if found != 1 then error "MC R burst with no single read of its ID waiting"; end;
    undefine mc_read[id];
    mc_read[id].state := IDLE;
  end;

  rule "mc write perform"
    mc_write[id].done < mc_write[id].count
  ==>
  begin
    alias q: mc_write[id] do
      memory_data[q.queue[q.done].chunk] := q.queue[q.done].data;
      q.done := q.done + 1;
    end;
  end;

  rule "mc b"
    mc_write[id].done > 0
  ==>
  var found: 0..CONTEXTS;
      match: Context;
  begin
    alias q: mc_write[id] do
      for i := 0 to CONTEXTS - 2 do
        if i + 1 < q.count then
          q.queue[i] := q.queue[i + 1];
        end;
      end;
      q.count := q.count - 1;
      q.done := q.done - 1;
      undefine q.queue[q.count];
    end;
    found := 0;
    for e: Context do
      if entries[e].used & entries[e].kind = WRITE & !entries[e].bad & entries[e].id = id
         & entries[e].issued & !entries[e].data_back & predecessor_data_back(e) then
        found := found + 1;
        match := e;
      end;
    end;
    if found = 1 then
      entries[match].data_back := true;
      retire_if_done(match);
    elsif FAULT != 2 then
      error "MC B with no single write of its ID waiting";
    end;
  end;
end;

ruleset s: FetchSlot do
  rule "mc fetch sample"
    mc_fetch[s].state = QUEUED
  ==>
  begin
    mc_fetch[s].state := DONE;
    mc_fetch[s].mac := memory_mac;
  end;

  rule "mc fetch r"
    mc_fetch[s].state = DONE
  ==>
  begin
    if !(fetched[s].used & fetched[s].state = FETCHING) then
      error "MAC line beats with no fetch waiting";
    end;
    fetched[s].state := FILLED;
    fetched[s].mac := mc_fetch[s].mac;
    undefine mc_fetch[s];
    mc_fetch[s].state := IDLE;
  end;
end;

rule "mc line perform"
  mc_line.state = QUEUED
==>
begin
  for c: Chunk do
    if mc_line.valid[c] then
      memory_mac[c] := mc_line.mac[c];
    end;
  end;
  mc_line.state := DONE;
end;

rule "mc line b"
  mc_line.state = DONE
==>
begin
  if !exists e: Context do
       entries[e].used & entries[e].kind = WRITE & !entries[e].bad & entries[e].tag = IN_FLIGHT
     end then
    error "MAC line B with no tag in flight";
  end;
  for c: Chunk do
    if coalesce_tag[c] = IN_FLIGHT then
      coalesce_tag[c] := NO_TAG;
      undefine coalesce_mac[c];
    end;
  end;
  for e: Context do
    if entries[e].used & entries[e].kind = WRITE & !entries[e].bad & entries[e].tag = IN_FLIGHT then
      entries[e].tag := STORED;
      retire_if_done(e);
    end;
  end;
  undefine mc_line;
  mc_line.state := IDLE;
end;

-- END OF RUN

function drained(): boolean;
begin
  return !ar.valid & !aw.valid & !command.valid & table_empty() & w_count = 0
         & mc_line.state = IDLE
         & (forall s: FetchSlot do !fetched[s].used & mc_fetch[s].state = IDLE end)
         & (forall i: NocId do mc_read[i].state = IDLE & mc_write[i].count = 0 end)
         & (forall c: Chunk do coalesce_tag[c] = NO_TAG end);
end;

-- Every other rule moves the run forward and the NoC's budget is finite, so
-- the state graph has no cycle but this one. A state that is not drained and
-- has no rule enabled is then a hang, which the deadlock check reports.
rule "drained"
  drained()
==>
begin
end;

-- CHECKS

invariant "at most one open fetched slot per line"
  forall s: FetchSlot do forall t: FetchSlot do
    s = t | !(fetched[s].used & fetched[s].open & fetched[t].used & fetched[t].open)
  end end;

invariant "a fetched slot waits only on writes in the table"
  forall s: FetchSlot do forall e: Context do
    !fetched[s].used | !fetched[s].waits[e]
    | (entries[e].used & entries[e].kind = WRITE & !entries[e].bad)
  end end;

invariant "every good read holds a fetched slot"
  forall e: Context do
    !(entries[e].used & entries[e].kind = READ & !entries[e].bad & !entries[e].verdict)
    | fetched[entries[e].fetch_slot].used
  end;

invariant "a version is read with its own key slot"
  forall e: Context do
    !(entries[e].used & !entries[e].bad & entries[e].pad)
    | entries[e].slot = slot_of_version[entries[e].version]
  end;

invariant "a tag in flight belongs to a write in the table"
  forall c: Chunk do
    coalesce_tag[c] = NO_TAG
    | exists e: Context do
        entries[e].used & entries[e].kind = WRITE & !entries[e].bad & entries[e].chunk = c
        & (entries[e].tag = PENDING | entries[e].tag = IN_FLIGHT)
      end
  end;

-- REACH

cover "MAC line B ahead of the data B"
  exists e: Context do
    entries[e].used & entries[e].kind = WRITE & !entries[e].bad
    & entries[e].tag = STORED & !entries[e].data_back
  end;

cover "read waits on a write of its chunk"
  exists e: Context do
    entries[e].used & entries[e].kind = READ & entries[e].chunk_pred_valid
    & entries[entries[e].chunk_pred].kind = WRITE
  end;

cover "two fetched slots of the line"
  forall s: FetchSlot do fetched[s].used end;

cover "filled slot closed with a reader on it"
  exists s: FetchSlot do fetched[s].used & !fetched[s].open & fetched[s].state = FILLED end;

cover "fetch waits on an older write"
  exists s: FetchSlot do exists e: Context do fetched[s].used & fetched[s].waits[e] end end;

-- These two need a bump, a key load or a partial write, and an error
-- request, so they are counted only in runs that have them.
cover "poisoned read"
  BUMPS + KEY_LOADS + PARTIAL_WRITES = 0
  | exists e: Context do entries[e].used & entries[e].kind = READ & !entries[e].bad
      & entries[e].verdict & entries[e].poison end;

cover "write held behind an error write"
  BAD_REQUESTS = 0
  | (w_count > 0 & !entries[w_order[0]].bad & error_write_ahead(w_order[0]));

-- START

startstate
begin
  requests_left := REQUESTS;
  bad_left := BAD_REQUESTS;
  partial_left := PARTIAL_WRITES;
  bumps_left := BUMPS;
  loads_left := KEY_LOADS;
  undefine ar;
  ar.valid := false;
  undefine aw;
  aw.valid := false;
  undefine command;
  command.valid := false;
  command.taken := false;

  for e: Context do
    undefine entries[e];
    entries[e].used := false;
  end;
  undefine w_order;
  w_count := 0;
  for s: FetchSlot do
    undefine fetched[s];
    fetched[s].used := false;
  end;
  for c: Chunk do
    coalesce_tag[c] := NO_TAG;
  end;
  undefine coalesce_mac;
  version := 0;
  key_slot := 0;
  epoch[0] := 0;
  epoch[1] := 0;

  for c: Chunk do
    memory_data[c] := 0;
    memory_mac[c].data := 0;
    memory_mac[c].version := 0;
    memory_mac[c].slot := 0;
    memory_mac[c].epoch := 0;
  end;
  for i: NocId do
    undefine mc_read[i];
    mc_read[i].state := IDLE;
    undefine mc_write[i];
    mc_write[i].count := 0;
    mc_write[i].done := 0;
  end;
  for s: FetchSlot do
    undefine mc_fetch[s];
    mc_fetch[s].state := IDLE;
  end;
  undefine mc_line;
  mc_line.state := IDLE;

  for e: Context do
    for o: Context do
      older[e][o] := false;
    end;
  end;
  for c: Chunk do
    written[c] := 0;
    acked[c] := 0;
    reference_mac[c] := memory_mac[c];
  end;
  reference_version := 0;
  reference_slot := 0;
  reference_epoch[0] := 0;
  reference_epoch[1] := 0;
  undefine slot_of_version;
  slot_of_version[0] := 0;
end;
