-- Acceptance-to-issue pipeline of the match table, one rule firing per
-- core_clk cycle. Every unit decides from the state at the start of the cycle
-- and its results are seen in the next one, as registers would be. The NoC
-- presents a request whenever a channel is free, and the controller returns
-- at most one R beat and one B a cycle, in any order across IDs.
--
-- Sizes are scaled down: a chunk is CHUNK_BEATS beats, a MAC line LINE_BEATS
-- beats of two MACs that drain into the fetched buffer at one MAC a cycle, a
-- pad takes PAD_CYCLES, and the tag or verdict is ready the cycle after a
-- chunk's last beat. A run holds 4 requests (5 runs past ten minutes).
-- Left out: NoC R and B backpressure and NoC W gaps (all always ready or
-- valid), controller AR, AW and W backpressure, the NoC R output slots,
-- key-power writes, commands, error responses, partial strobes and the data
-- values, which mie_messages.m covers. A data W beat here takes MC W in the
-- cycle in which it enters the pipeline, so the RTL's held queue of four
-- beats behind a line write is left out. The flush timer is taken to run out
-- only when nothing at the NoC waits on the engine, so that a response which
-- would wait for FLUSH_TIME shows up as a hang.
--
-- FAULT selects a broken variant for the self-check of make model:
--   1 acceptance links to and masks entries that retire in the same cycle
--   2 a fetched slot also waits on writes of its line accepted after its
--     claim
--   3 a line fetch does not reserve its space in the MAC beat queue
--   4 only a read or a fetch that waits on a write forces its line flush

const
  FAULT: 0;
  CONTEXTS: 3;
  FETCH_SLOTS: 2;
  COALESCE_SLOTS: 2;
  IDS: 2;
  LINES: 2;
  POSITIONS: 2;          -- chunks per MAC line
  REQUESTS: 4;
  CHUNK_BEATS: 2;
  LINE_BEATS: 2;
  QUEUE_BEATS: 2;
  PAD_CYCLES: 1;
  R_CHOICES: 1 + IDS + FETCH_SLOTS;     -- none, a data read of each ID, a fetch of each slot
  B_CHOICES: 1 + IDS + COALESCE_SLOTS;  -- none, a data B of each ID, a line B of each slot

type
  Context: 0..CONTEXTS-1;
  ContextCount: 0..CONTEXTS;
  FetchSlot: 0..FETCH_SLOTS-1;
  CoalesceSlot: 0..COALESCE_SLOTS-1;
  NocId: 0..IDS-1;
  Line: 0..LINES-1;
  Position: 0..POSITIONS-1;
  ChunkBeat: 0..CHUNK_BEATS;
  LineBeat: 0..LINE_BEATS;
  QueueCount: 0..QUEUE_BEATS;
  PadState: enum { PAD_NONE, PAD_RUNNING, PAD_READY };
  TagState: enum { NO_TAG, PENDING, IN_FLIGHT, STORED };
  FetchState: enum { WAITING, FETCHING, FILLED };
  LineWrite: enum { LINE_IDLE, SENDING, WAIT_B };

  Entry: record
    used: boolean;
    write: boolean;
    id: NocId;
    line: Line;
    position: Position;
    chunk_pred: Context;
    chunk_pred_valid: boolean;
    chunk_tail: boolean;
    id_pred: Context;
    id_pred_valid: boolean;
    id_tail: boolean;
    fetch_slot: FetchSlot;
    coalesce_slot: CoalesceSlot;
    pad: PadState;
    issued: boolean;           -- read on MC AR, or first W beat taken
    beats: ChunkBeat;          -- beats through the MAC pipeline
    last_beat: boolean;        -- last beat in the tag stage
    tag: TagState;
    data_back: boolean;        -- data B
    responded: boolean;        -- NoC B
  end;

  Fetched: record
    used: boolean;
    open: boolean;
    stale: boolean;            -- check: a write of the line came after the claim
    line: Line;
    state: FetchState;
    waits: array[Context] of boolean;
    undrained: LineBeat;       -- beats not yet in the fetched buffer
  end;

  Coalesce: record
    used: boolean;
    line: Line;
    tags: array[Position] of TagState;
    state: LineWrite;
    beats_left: LineBeat;
  end;

  QueueBeat: record
    slot: FetchSlot;
    macs: 0..2;
  end;

var
  -- NOC
  requests_left: 0..REQUESTS;
  ids_seen: 0..IDS;
  lines_seen: 0..LINES;
  positions_seen: array[Line] of 0..POSITIONS;
  ar: record valid: boolean; id: NocId; line: Line; position: Position; end;
  aw: record valid: boolean; id: NocId; line: Line; position: Position; end;

  -- ENGINE
  entries: array[Context] of Entry;
  fetched: array[FetchSlot] of Fetched;
  coalesce: array[CoalesceSlot] of Coalesce;
  w_order: array[Context] of Context;
  w_count: ContextCount;
  queue: array[0..QUEUE_BEATS-1] of QueueBeat;
  queue_count: QueueCount;
  queue_reserved: 0..QUEUE_BEATS;
  pad_busy: boolean;
  pad_context: Context;
  pad_left: 0..PAD_CYCLES;

  -- CONTROLLER
  mc_read: array[NocId] of ChunkBeat;
  mc_fetch: array[FetchSlot] of LineBeat;
  mc_data_b: array[NocId] of ContextCount;
  mc_line_b: array[CoalesceSlot] of boolean;

  finished: boolean;
  read_ready: boolean;       -- read_acceptable(), kept to make the rule guards cheap
  write_ready: boolean;      -- write_acceptable(), likewise

-- FUNCTIONS

function free_context(): boolean;
begin
  return exists c: Context do !entries[c].used end;
end;

function lowest_free_context(): Context;
begin
  for c: Context do
    if !entries[c].used then return c; end;
  end;
  error "no free context";
end;

function open_fetched(line: Line): boolean;
begin
  return exists s: FetchSlot do fetched[s].used & fetched[s].open & fetched[s].line = line end;
end;

function fetched_available(line: Line): boolean;
begin
  return open_fetched(line) | exists s: FetchSlot do !fetched[s].used end;
end;

function coalesce_of(line: Line): boolean;
begin
  return exists s: CoalesceSlot do coalesce[s].used & coalesce[s].line = line end;
end;

function coalesce_available(line: Line): boolean;
begin
  return coalesce_of(line) | exists s: CoalesceSlot do !coalesce[s].used end;
end;

function read_acceptable(): boolean;
begin
  return ar.valid & free_context() & fetched_available(ar.line);
end;

function write_acceptable(): boolean;
begin
  return aw.valid & free_context() & coalesce_available(aw.line);
end;

function has_pending(s: CoalesceSlot): boolean;
begin
  return coalesce[s].used & exists p: Position do coalesce[s].tags[p] = PENDING end;
end;

-- a write whose tag waits in a coalescing slot
function waits_on_pending(c: Context): boolean;
begin
  return entries[c].used & entries[c].write & entries[c].tag = PENDING;
end;

function flush_wanted(s: CoalesceSlot): boolean;
begin
  if !has_pending(s) then return false; end;

  -- full line
  if forall p: Position do coalesce[s].tags[p] = PENDING end then return true; end;

  -- a request held for a context or a coalescing slot
  if (ar.valid | aw.valid) & !free_context() then return true; end;
  if aw.valid & free_context() & !coalesce_available(aw.line) then return true; end;

  -- an entry waits on a write of this slot
  for c: Context do
    if entries[c].used & entries[c].chunk_pred_valid
       & (FAULT != 4 | !entries[c].write) then
      if waits_on_pending(entries[c].chunk_pred)
         & entries[entries[c].chunk_pred].coalesce_slot = s then
        return true;
      end;
    end;
  end;

  -- a fetch waits on a write of this slot
  for f: FetchSlot do
    if fetched[f].used & fetched[f].state = WAITING then
      for c: Context do
        if fetched[f].waits[c] & waits_on_pending(c) & entries[c].coalesce_slot = s then
          return true;
        end;
      end;
    end;
  end;

  -- idle
  if !ar.valid & !aw.valid
     & forall c: Context do !entries[c].used | (entries[c].write & entries[c].responded) end then
    return true;
  end;
  return false;
end;

function drained(): boolean;
begin
  return !ar.valid & !aw.valid & w_count = 0 & queue_count = 0 & !pad_busy
         & (forall c: Context do !entries[c].used end)
         & (forall s: FetchSlot do !fetched[s].used & mc_fetch[s] = 0 end)
         & (forall s: CoalesceSlot do !coalesce[s].used & !mc_line_b[s] end)
         & (forall i: NocId do mc_read[i] = 0 & mc_data_b[i] = 0 end);
end;

-- CYCLE

procedure clock(r_choice: 0..R_CHOICES-1; b_choice: 0..B_CHOICES-1; prefer_write: boolean);
var
  before: array[Context] of Entry;
  fetched_before: array[FetchSlot] of Fetched;
  coalesce_before: array[CoalesceSlot] of Coalesce;
  retiring: array[Context] of boolean;
  flush: array[CoalesceSlot] of boolean;
  data_beat: boolean;
  ar_used: boolean;
  w_used: boolean;
  found: ContextCount;
  match: Context;
  head: Context;
  n: Context;
  slot_found: boolean;
  accept_read: boolean;
  accept_write: boolean;
  accept_ar: boolean;
  accept_aw: boolean;
  rid: NocId;
  slot: FetchSlot;
  line_slot: CoalesceSlot;
  queue_free: 0..QUEUE_BEATS;
begin
  before := entries;
  fetched_before := fetched;
  coalesce_before := coalesce;
  for c: Context do retiring[c] := false; end;
  for s: CoalesceSlot do flush[s] := flush_wanted(s); end;
  accept_read := read_acceptable();
  accept_write := write_acceptable();
  queue_free := QUEUE_BEATS - queue_count - queue_reserved;
  data_beat := false;

  -- MAC BEAT QUEUE
  if queue_count > 0 then
    queue[0].macs := queue[0].macs - 1;
    if queue[0].macs = 0 then
      slot := queue[0].slot;
      fetched[slot].undrained := fetched[slot].undrained - 1;
      if fetched[slot].undrained = 0 then
        fetched[slot].state := FILLED;
      end;
      for k: 0..QUEUE_BEATS-1 do
        if k + 1 < queue_count then
          queue[k] := queue[k + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
  end;

  -- MC R
  if r_choice >= 1 & r_choice <= IDS then
    rid := r_choice - 1;
    assert mc_read[rid] > 0 "MC R beat with no read of its ID at the controller";
    found := 0;
    for c: Context do
      if before[c].used & !before[c].write & before[c].issued & before[c].id = rid
         & before[c].beats < CHUNK_BEATS then
        found := found + 1;
        match := c;
      end;
    end;
    if found != 1 then error "MC R beat with no single read of its ID waiting"; end;
    mc_read[rid] := mc_read[rid] - 1;
    entries[match].beats := before[match].beats + 1;
    if entries[match].beats = CHUNK_BEATS then
      entries[match].last_beat := true;
    end;
    data_beat := true;
  elsif r_choice > IDS then
    slot := r_choice - IDS - 1;
    assert mc_fetch[slot] > 0 & fetched_before[slot].used & fetched_before[slot].state = FETCHING
      "MAC line beat with no fetch waiting";
    if queue_count = QUEUE_BEATS then
      error "MAC line beat into a full queue";
    end;
    queue[queue_count].slot := slot;
    queue[queue_count].macs := 2;
    queue_count := queue_count + 1;
    if FAULT != 3 then
      queue_reserved := queue_reserved - 1;
    end;
    mc_fetch[slot] := mc_fetch[slot] - 1;
  end;

  -- MC B
  if b_choice >= 1 & b_choice <= IDS then
    rid := b_choice - 1;
    assert mc_data_b[rid] > 0 "MC B with no data burst of its ID at the controller";
    found := 0;
    for c: Context do
      if before[c].used & before[c].write & before[c].id = rid & before[c].issued
         & before[c].beats = CHUNK_BEATS & !before[c].data_back
         & (!before[c].id_pred_valid | before[before[c].id_pred].data_back) then
        found := found + 1;
        match := c;
      end;
    end;
    if found != 1 then error "MC B with no single oldest write of its ID waiting"; end;
    mc_data_b[rid] := mc_data_b[rid] - 1;
    entries[match].data_back := true;
  elsif b_choice > IDS then
    line_slot := b_choice - IDS - 1;
    assert mc_line_b[line_slot] & coalesce_before[line_slot].state = WAIT_B
      "MAC line B with no line write waiting";
    mc_line_b[line_slot] := false;
    coalesce[line_slot].state := LINE_IDLE;
    for p: Position do
      if coalesce_before[line_slot].tags[p] = IN_FLIGHT then
        coalesce[line_slot].tags[p] := NO_TAG;
      end;
    end;
    for c: Context do
      if before[c].used & before[c].write & before[c].coalesce_slot = line_slot
         & before[c].tag = IN_FLIGHT then
        entries[c].tag := STORED;
      end;
    end;
  end;

  -- TAG STAGE
  for c: Context do
    if before[c].used & before[c].last_beat then
      assert before[c].pad = PAD_READY "tag formed before its pad";
      entries[c].last_beat := false;
      if before[c].write then
        alias t: coalesce[before[c].coalesce_slot].tags[before[c].position] do
          assert coalesce_before[before[c].coalesce_slot].tags[before[c].position] = NO_TAG
            "tag written over a live tag";
          t := PENDING;
        end;
        entries[c].tag := PENDING;
      else
        retiring[c] := true;
      end;
    end;
  end;

  -- NOC B
  found := 0;
  for c: Context do
    if found = 0 & before[c].used & before[c].write & before[c].data_back
       & before[c].tag != NO_TAG & !before[c].responded
       & (!before[c].id_pred_valid | before[before[c].id_pred].responded) then
      entries[c].responded := true;
      found := 1;
    end;
  end;

  -- WRITE RETIREMENT
  for c: Context do
    if before[c].used & before[c].write & before[c].data_back
       & before[c].tag = STORED & before[c].responded then
      retiring[c] := true;
    end;
  end;

  -- PAD GENERATOR
  if pad_busy then
    if pad_left = 1 then
      entries[pad_context].pad := PAD_READY;
      pad_busy := false;
      undefine pad_context;
      pad_left := 0;
    else
      pad_left := pad_left - 1;
    end;
  else
    found := 0;
    for c: Context do
      if found = 0 & before[c].used & before[c].pad = PAD_NONE then
        entries[c].pad := PAD_RUNNING;
        pad_busy := true;
        pad_context := c;
        pad_left := PAD_CYCLES;
        found := 1;
      end;
    end;
  end;

  -- MC AR: line fetch first, then a read
  ar_used := false;
  for s: FetchSlot do
    if !ar_used & fetched_before[s].used & fetched_before[s].state = WAITING
       & (forall c: Context do !fetched_before[s].waits[c] end)
       & (FAULT = 3 | queue_free >= LINE_BEATS) then
      fetched[s].state := FETCHING;
      if FAULT != 3 then
        queue_reserved := queue_reserved + LINE_BEATS;
      end;
      mc_fetch[s] := LINE_BEATS;
      ar_used := true;
    end;
  end;
  for c: Context do
    if !ar_used & before[c].used & !before[c].write & before[c].pad != PAD_NONE
       & !before[c].issued & !before[c].chunk_pred_valid & !before[c].id_pred_valid
       & fetched_before[before[c].fetch_slot].state = FILLED then
      assert mc_read[before[c].id] = 0 "two reads of one NoC ID at the controller";
      mc_read[before[c].id] := CHUNK_BEATS;
      entries[c].issued := true;
      ar_used := true;
    end;
  end;

  -- MC W: a line write in progress, else the data burst in progress, else a
  -- line write that is due, else the next data burst
  w_used := false;
  for s: CoalesceSlot do
    if coalesce_before[s].used & coalesce_before[s].state = SENDING then
      w_used := true;
      coalesce[s].beats_left := coalesce_before[s].beats_left - 1;
      if coalesce[s].beats_left = 0 then
        coalesce[s].state := WAIT_B;
        mc_line_b[s] := true;
      end;
    end;
  end;
  if w_count > 0 then
    head := w_order[0];
  end;
  if !w_used & w_count > 0 & before[head].issued then
    w_used := true;
    if !data_beat then
      entries[head].beats := before[head].beats + 1;
    end;
  end;
  if !w_used then
    for s: CoalesceSlot do
      if !w_used & flush[s] & coalesce_before[s].state = LINE_IDLE then
        w_used := true;
        for p: Position do
          if coalesce_before[s].tags[p] = PENDING then
            coalesce[s].tags[p] := IN_FLIGHT;
          end;
        end;
        for c: Context do
          if before[c].used & before[c].write & before[c].coalesce_slot = s
             & before[c].tag = PENDING then
            entries[c].tag := IN_FLIGHT;
          end;
        end;
        if LINE_BEATS = 1 then
          coalesce[s].state := WAIT_B;
          mc_line_b[s] := true;
        else
          coalesce[s].state := SENDING;
          coalesce[s].beats_left := LINE_BEATS - 1;
        end;
      end;
    end;
  end;
  if !w_used & w_count > 0 & !data_beat & before[head].pad != PAD_NONE
     & !before[head].chunk_pred_valid then
    w_used := true;
    entries[head].issued := true;
    entries[head].beats := 1;
  end;
  if w_count > 0 then
    if entries[head].beats = CHUNK_BEATS & before[head].beats < CHUNK_BEATS then
      entries[head].last_beat := true;
      mc_data_b[before[head].id] := mc_data_b[before[head].id] + 1;
      for k: Context do
        if k + 1 < w_count then
          w_order[k] := w_order[k + 1];
        end;
      end;
      w_count := w_count - 1;
      undefine w_order[w_count];
    end;
  end;

  -- ACCEPTANCE
  accept_ar := accept_read & (!accept_write | !prefer_write);
  accept_aw := accept_write & !accept_ar;
  if accept_ar | accept_aw then
    n := lowest_free_context();
    undefine entries[n];
    alias e: entries[n] do
      e.used := true;
      e.write := accept_aw;
      if accept_aw then
        e.id := aw.id;
        e.line := aw.line;
        e.position := aw.position;
      else
        e.id := ar.id;
        e.line := ar.line;
        e.position := ar.position;
      end;
      e.pad := PAD_NONE;
      e.issued := false;
      e.beats := 0;
      e.last_beat := false;
      e.tag := NO_TAG;
      e.data_back := false;
      e.responded := false;

      -- chains
      e.chunk_pred_valid := false;
      e.chunk_tail := true;
      e.id_pred_valid := false;
      e.id_tail := true;
      for c: Context do
        if before[c].used & (FAULT = 1 | !retiring[c]) then
          if before[c].chunk_tail & before[c].line = e.line & before[c].position = e.position then
            e.chunk_pred := c;
            e.chunk_pred_valid := true;
            entries[c].chunk_tail := false;
          end;
          if before[c].id_tail & before[c].write = e.write & before[c].id = e.id then
            e.id_pred := c;
            e.id_pred_valid := true;
            entries[c].id_tail := false;
          end;
        end;
      end;

      if accept_ar then
        slot_found := false;
        for s: FetchSlot do
          if fetched_before[s].used & fetched_before[s].open & fetched_before[s].line = e.line then
            assert !fetched_before[s].stale "read joins a fetched slot older than a write of its line";
            e.fetch_slot := s;
            slot_found := true;
          end;
        end;
        for s: FetchSlot do
          if !slot_found & !fetched_before[s].used then
            undefine fetched[s];
            fetched[s].used := true;
            fetched[s].open := true;
            fetched[s].stale := false;
            fetched[s].line := e.line;
            fetched[s].state := WAITING;
            fetched[s].undrained := LINE_BEATS;
            for c: Context do
              fetched[s].waits[c] := before[c].used & before[c].write
                                     & before[c].line = e.line
                                     & (FAULT = 1 | !retiring[c]);
            end;
            fetched[s].waits[n] := false;
            e.fetch_slot := s;
            slot_found := true;
          end;
        end;
      else
        slot_found := false;
        for s: CoalesceSlot do
          if coalesce_before[s].used & coalesce_before[s].line = e.line then
            e.coalesce_slot := s;
            slot_found := true;
          end;
        end;
        for s: CoalesceSlot do
          if !slot_found & !coalesce_before[s].used then
            undefine coalesce[s];
            coalesce[s].used := true;
            coalesce[s].line := e.line;
            for p: Position do coalesce[s].tags[p] := NO_TAG; end;
            coalesce[s].state := LINE_IDLE;
            coalesce[s].beats_left := 0;
            e.coalesce_slot := s;
            slot_found := true;
          end;
        end;
        for s: FetchSlot do
          if fetched_before[s].used & fetched_before[s].line = e.line then
            fetched[s].open := false;
            if FAULT = 2 & fetched_before[s].state = WAITING then
              fetched[s].waits[n] := true;
            end;
          end;
        end;
        w_order[w_count] := n;
        w_count := w_count + 1;
      end;
    end;
    if accept_ar then
      undefine ar;
      ar.valid := false;
    else
      undefine aw;
      aw.valid := false;
    end;
  end;

  -- RETIREMENT BROADCAST
  for r: Context do
    if retiring[r] then
      for c: Context do
        if entries[c].used & c != r then
          if entries[c].chunk_pred_valid & entries[c].chunk_pred = r
             & (FAULT != 1 | before[c].used) then
            entries[c].chunk_pred_valid := false;
            undefine entries[c].chunk_pred;
          end;
          if entries[c].id_pred_valid & entries[c].id_pred = r
             & (FAULT != 1 | before[c].used) then
            entries[c].id_pred_valid := false;
            undefine entries[c].id_pred;
          end;
        end;
      end;
      for s: FetchSlot do
        if fetched_before[s].used then
          fetched[s].waits[r] := false;
        end;
      end;
      if pad_busy & pad_context = r then
        error "context retired with its pad running";
      end;
      undefine entries[r];
      entries[r].used := false;
    end;
  end;

  -- SLOT RELEASE
  for s: FetchSlot do
    if fetched[s].used & fetched[s].state = FILLED
       & forall c: Context do !(entries[c].used & !entries[c].write & entries[c].fetch_slot = s) end then
      undefine fetched[s];
      fetched[s].used := false;
    end;
  end;
  for s: CoalesceSlot do
    if coalesce[s].used & coalesce[s].state = LINE_IDLE
       & (forall p: Position do coalesce[s].tags[p] = NO_TAG end)
       & forall c: Context do !(entries[c].used & entries[c].write & entries[c].coalesce_slot = s) end then
      undefine coalesce[s];
      coalesce[s].used := false;
    end;
  end;

  -- CHECK: an open slot made stale by a younger write
  if accept_aw then
    for s: FetchSlot do
      if fetched[s].used & fetched[s].open & fetched_before[s].used
         & fetched[s].line = entries[n].line then
        fetched[s].stale := true;
      end;
    end;
  end;

end;

-- NOC

-- IDs, lines and chunks are interchangeable, so a request uses a new one only
-- if it is the lowest unused.
ruleset write: boolean; id: NocId; line: Line; position: Position do
  rule "noc request"
    !finished & requests_left > 0 & (write ? !aw.valid : !ar.valid)
    & id <= ids_seen & line <= lines_seen & position <= positions_seen[line]
  ==>
  begin
    if write then
      aw.valid := true;
      aw.id := id;
      aw.line := line;
      aw.position := position;
    else
      ar.valid := true;
      ar.id := id;
      ar.line := line;
      ar.position := position;
    end;
    requests_left := requests_left - 1;
    if id = ids_seen then ids_seen := ids_seen + 1; end;
    if line = lines_seen then lines_seen := lines_seen + 1; end;
    if position = positions_seen[line] then
      positions_seen[line] := positions_seen[line] + 1;
    end;
    read_ready := read_acceptable();
    write_ready := write_acceptable();
  end;
end;

-- CLOCK

ruleset r_choice: 0..R_CHOICES-1; b_choice: 0..B_CHOICES-1; prefer_write: boolean do
  rule "cycle"
    !finished
    & (r_choice = 0
       | (r_choice <= IDS & mc_read[r_choice - 1] > 0)
       | (r_choice > IDS & mc_fetch[r_choice - IDS - 1] > 0))
    & (b_choice = 0
       | (b_choice <= IDS & mc_data_b[b_choice - 1] > 0)
       | (b_choice > IDS & mc_line_b[b_choice - IDS - 1]))
    & (!prefer_write | (read_ready & write_ready))
  ==>
  begin
    clock(r_choice, b_choice, prefer_write);
    read_ready := read_acceptable();
    write_ready := write_acceptable();
  end;
end;

-- The end of a run is not a hang: step out of the drained state so that the
-- stuttering check reports only states that can never move on.
rule "finish"
  drained()
==>
begin
  finished := !finished;
end;

-- CHECKS

invariant "at most one open fetched slot per line"
  forall s: FetchSlot do forall t: FetchSlot do
    s = t | !(fetched[s].used & fetched[s].open & fetched[t].used & fetched[t].open
              & fetched[s].line = fetched[t].line)
  end end;

invariant "at most one coalescing slot per line"
  forall s: CoalesceSlot do forall t: CoalesceSlot do
    s = t | !(coalesce[s].used & coalesce[t].used & coalesce[s].line = coalesce[t].line)
  end end;

invariant "queue within its reserve"
  queue_count + queue_reserved <= QUEUE_BEATS;

invariant "a fetched slot waits only on writes in the table"
  forall s: FetchSlot do forall c: Context do
    !fetched[s].used | !fetched[s].waits[c] | (entries[c].used & entries[c].write)
  end end;

invariant "chain links point at entries in the table"
  forall c: Context do
    !entries[c].used
    | ((!entries[c].chunk_pred_valid | entries[entries[c].chunk_pred].used)
       & (!entries[c].id_pred_valid | entries[entries[c].id_pred].used))
  end;

-- REACH

cover "two MAC line beats queued"
  queue_count >= 2;

cover "both fetched slots in use"
  forall s: FetchSlot do fetched[s].used end;

cover "both coalescing slots in use"
  forall s: CoalesceSlot do coalesce[s].used end;

cover "fetched slot waits on an older write"
  exists s: FetchSlot do exists c: Context do fetched[s].used & fetched[s].waits[c] end end;

cover "every context in use"
  forall c: Context do entries[c].used end;

-- START

startstate
begin
  requests_left := REQUESTS;
  ids_seen := 0;
  lines_seen := 0;
  for l: Line do positions_seen[l] := 0; end;
  undefine ar;
  ar.valid := false;
  undefine aw;
  aw.valid := false;

  for c: Context do
    undefine entries[c];
    entries[c].used := false;
  end;
  for s: FetchSlot do
    undefine fetched[s];
    fetched[s].used := false;
  end;
  for s: CoalesceSlot do
    undefine coalesce[s];
    coalesce[s].used := false;
  end;
  undefine w_order;
  w_count := 0;
  undefine queue;
  queue_count := 0;
  queue_reserved := 0;
  pad_busy := false;
  undefine pad_context;
  pad_left := 0;

  for i: NocId do
    mc_read[i] := 0;
    mc_data_b[i] := 0;
  end;
  for s: FetchSlot do mc_fetch[s] := 0; end;
  for s: CoalesceSlot do mc_line_b[s] := false; end;
  finished := false;
  read_ready := false;
  write_ready := false;
end;
