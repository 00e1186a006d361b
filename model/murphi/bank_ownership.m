const
  ENGINES: 2;
  SEGMENTS: 2;
  FIFO_DEPTH: 3;
  OLDEST: 4;                 -- dwell age at which two dwells can no longer be told apart

type
  Engine: scalarset(ENGINES);
  Buffer: 0..1;
  Segment: 0..SEGMENTS-1;
  Count: 0..3;
  Age: 0..OLDEST;            -- dwells started since this one, 0 is the dwell in progress
  Slot: 0..FIFO_DEPTH-1;
  GrayBit: 0..1;

  WordKind: enum { HIT, MARKER };
  Word: record
    kind: WordKind;
    dwell: Age;
  end;

  EventFifo: record
    words: array [Slot] of Word;
    count: 0..FIFO_DEPTH;
  end;

  BankData: record
    used: boolean;
    dwell: Age;
  end;

  EnginePhase: enum { RESET_CLEAR, RUN };
  CorrectorStep: enum { WAIT_FACTORS, SEGMENT_READS };
  IdleOwner: enum { FREE, CORRECTOR, CLEAR_PASS };

  HistEngine: record
    phase: EnginePhase;
    active: BankData;
    idle: BankData;
    owner: IdleOwner;
    freed: Count;
  end;

  Corrector: record
    busy: boolean;
    step: CorrectorStep;
    dwell: Age;
    segment: Segment;
    written: boolean;        -- last segment read, waiting for its credits
    writing: boolean;        -- reads a segment, its words go into next_fill
    token: boolean;          -- holds the background stage
    credit: array [Buffer] of boolean;
    next_fill: Buffer;
  end;

  Stage: record
    head: Engine;            -- first in the rotation, undefined after a reset
    slot: boolean;           -- last words of a segment still in the stage
    slot_engine: Engine;
    slot_buffer: Buffer;
  end;

  BackgroundWord: record
    written: boolean;
    dwell: Age;
  end;

  FrameBuffer: record
    valid: boolean;          -- holds a complete segment not yet sent
    dwell: Age;
    segment: Segment;
  end;

  Channel: record
    full_pending: array [Buffer] of boolean;
    free_pending: array [Buffer] of boolean;
    ready: array [Buffer] of boolean;
    next_send: Buffer;
    flush: boolean;
  end;

  Wire: record
    busy: boolean;
    clean: boolean;          -- no reset since the frame started
    engine: Engine;
    buffer: Buffer;
  end;

  SchedulerPhase: enum { WAIT_FREED, DWELL, BOUNDARY };
  Scheduler: record
    phase: SchedulerPhase;
    boundaries: Count;
    due: boolean;
    view: array [Engine] of Count;
    snapshot_valid: boolean;
    snapshot: Age;
    dark_valid: boolean;
    dark: Age;               -- dark count, latched at the commit
  end;

  LastFrame: record
    sent: boolean;
    dwell: Age;
    segment: Segment;
    lossless: boolean;       -- no reset since that frame started
  end;

var
  sched: Scheduler;
  fifo: array [Engine] of EventFifo;
  engine: array [Engine] of HistEngine;
  corr: array [Engine] of Corrector;
  stage: Stage;
  background: array [Engine] of BackgroundWord;
  frame: array [Engine] of array [Buffer] of FrameBuffer;
  chan: array [Engine] of Channel;
  wire: Wire;
  last: array [Engine] of LastFrame;
  hist_held: boolean;
  sample_held: boolean;
  resets_on: boolean;
  took_boundary: boolean;

-- COMMON FUNCTIONS
function gray(n: Count): Count;
begin
  if n = 2 then return 3; elsif n = 3 then return 2; else return n; endif;
end;

function bit_of(value: Count; b: GrayBit): GrayBit;
begin
  if b = 0 then return value % 2; else return value / 2; endif;
end;

function flip(value: Count; b: GrayBit): Count;
var weight: Count;
begin
  if b = 0 then weight := 1; else weight := 2; endif;
  if bit_of(value, b) = 1 then return value - weight; else return value + weight; endif;
end;

function older(a: Age): Age;
begin
  if a = OLDEST then return OLDEST; else return a + 1; endif;
end;

function same_dwell(a: Age; b: Age): boolean;
begin
  if a = OLDEST & b = OLDEST then
    error "model limit: two dwells too old to tell apart";
  endif;
  return a = b;
end;

function all_freed(): boolean;
begin
  return forall e: Engine do sched.view[e] = gray((sched.boundaries + 1) % 4) end;
end;

function fifo_open(): boolean;
begin
  return !hist_held & !sample_held;
end;

function on_wire(e: Engine; b: Buffer): boolean;
begin
  return wire.busy & wire.engine = e & wire.buffer = b;
end;

function in_slot(e: Engine; b: Buffer): boolean;
begin
  return stage.slot & stage.slot_engine = e & stage.slot_buffer = b;
end;

function asks(e: Engine): boolean;
begin
  return corr[e].busy & corr[e].step = SEGMENT_READS & !corr[e].written
         & !corr[e].writing & corr[e].credit[corr[e].next_fill];
end;

function stage_free(): boolean;
begin
  return forall f: Engine do !corr[f].token end;
end;

function turn_of(e: Engine): boolean;
begin
  return isundefined(stage.head) | stage.head = e
         | forall f: Engine do f = e | !asks(f) end;
end;

-- EVENT FIFO
procedure push(e: Engine; kind: WordKind);
begin
  if fifo[e].count = FIFO_DEPTH then
    error "event FIFO overflow";
  endif;
  fifo[e].words[fifo[e].count].kind := kind;
  fifo[e].words[fifo[e].count].dwell := 0;
  fifo[e].count := fifo[e].count + 1;
end;

procedure pop(e: Engine);
begin
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo[e].count then
      fifo[e].words[i] := fifo[e].words[i + 1];
    endif;
  end;
  fifo[e].count := fifo[e].count - 1;
  undefine fifo[e].words[fifo[e].count];
end;

-- DWELL IDENTITY
procedure age_all();
begin
  for e: Engine do
    for i: Slot do
      if i < fifo[e].count then
        fifo[e].words[i].dwell := older(fifo[e].words[i].dwell);
      endif;
    end;
    if engine[e].active.used then
      engine[e].active.dwell := older(engine[e].active.dwell);
    endif;
    if engine[e].idle.used then
      engine[e].idle.dwell := older(engine[e].idle.dwell);
    endif;
    if corr[e].busy then
      corr[e].dwell := older(corr[e].dwell);
    endif;
    for b: Buffer do
      if frame[e][b].valid then
        frame[e][b].dwell := older(frame[e][b].dwell);
      endif;
    end;
    if last[e].sent then
      last[e].dwell := older(last[e].dwell);
    endif;
    if background[e].written then
      background[e].dwell := older(background[e].dwell);
    endif;
  end;
  if sched.snapshot_valid then
    sched.snapshot := older(sched.snapshot);
  endif;
  if sched.dark_valid then
    sched.dark := older(sched.dark);
  endif;
end;

-- RESET
procedure drop_frame(e: Engine; b: Buffer);
begin
  frame[e][b].valid := false;
  undefine frame[e][b].dwell;
  undefine frame[e][b].segment;
end;

procedure reset_channel(e: Engine);
begin
  fifo[e].count := 0;
  undefine fifo[e].words;

  engine[e].phase := RESET_CLEAR;
  engine[e].active.used := false;
  undefine engine[e].active.dwell;
  engine[e].idle.used := false;
  undefine engine[e].idle.dwell;
  engine[e].owner := FREE;
  engine[e].freed := 0;

  if corr[e].writing then
    drop_frame(e, corr[e].next_fill);
  endif;
  corr[e].busy := false;
  corr[e].written := false;
  corr[e].writing := false;
  corr[e].token := false;
  undefine corr[e].step;
  undefine corr[e].dwell;
  undefine corr[e].segment;
  corr[e].next_fill := 0;

  for b: Buffer do
    corr[e].credit[b] := false;
    chan[e].full_pending[b] := false;
    chan[e].free_pending[b] := false;
    chan[e].ready[b] := false;
    if !on_wire(e, b) then
      drop_frame(e, b);
    endif;
  end;
  chan[e].next_send := 0;
  chan[e].flush := true;

  sched.view[e] := 0;
  last[e].sent := false;
  undefine last[e].dwell;
  undefine last[e].segment;
  undefine last[e].lossless;
end;

procedure reset_crossing();
begin
  for e: Engine do
    reset_channel(e);
  end;
  sched.phase := WAIT_FREED;
  sched.boundaries := 0;
  sched.due := false;

  -- Nothing may read the snapshot again before the next boundary writes it,
  -- so it is marked invalid even where the reset leaves it in place.
  sched.snapshot_valid := false;
  undefine sched.snapshot;
  sched.dark_valid := false;
  undefine sched.dark;

  -- The rotation restarts at channel 0. That breaks the symmetry of the
  -- engines, so the head is left free, which includes channel 0.
  stage.slot := false;
  undefine stage.slot_engine;
  undefine stage.slot_buffer;
  undefine stage.head;

  -- The background memory keeps its words. Every later dwell is newer than a
  -- kept word, so the word takes the oldest age at once, which tells it apart
  -- from all of them without the states of its true age.
  for e: Engine do
    if background[e].written then
      background[e].dwell := OLDEST;
    endif;
  end;

  if wire.busy then
    wire.clean := false;
  endif;
  hist_held := true;
  sample_held := true;
end;

startstate "power-up"
begin
  undefine wire;
  wire.busy := false;
  for e: Engine do
    corr[e].writing := false;
    background[e].written := false;
    undefine background[e].dwell;
    for b: Buffer do
      chan[e].ready[b] := false;
      frame[e][b].valid := false;
      undefine frame[e][b].dwell;
      undefine frame[e][b].segment;
    end;
    last[e].sent := false;
    undefine last[e].dwell;
    undefine last[e].segment;
  end;
  reset_crossing();
  resets_on := true;
  took_boundary := false;
end;

-- SCHEDULER
rule "first dwell starts"
  !sample_held & sched.phase = WAIT_FREED & all_freed()
==>
begin
  took_boundary := false;
  sched.phase := DWELL;
  age_all();
end;

ruleset e: Engine do
  -- Hits of one dwell in a row are one word here, since only their dwell
  -- matters to the banks. That keeps the FIFO at three words.
  rule "hit enters FIFO"
    !sample_held & sched.phase != WAIT_FREED & fifo_open()
    & !(fifo[e].count > 0
        & fifo[e].words[fifo[e].count - 1].kind = HIT
        & fifo[e].words[fifo[e].count - 1].dwell = 0)
  ==>
  begin
    took_boundary := false;
    push(e, HIT);
    if sched.due then
      cover "hit counted in an extended dwell" engine[e].owner != FREE;
    endif;
    cover "hit of the ending dwell between boundary and commit"
      sched.phase = BOUNDARY;
  end;
endruleset;

rule "dwell length reached"
  !sample_held & sched.phase = DWELL & !sched.due
==>
begin
  took_boundary := false;
  sched.due := true;
end;

-- The boundary writes the common and channel parts of the snapshot. Hits of
-- the ending dwell still come until the commit, which writes the dark count
-- and the markers.
rule "boundary taken"
  !sample_held & sched.phase = DWELL & sched.due & all_freed()
==>
begin
  took_boundary := false;
  sched.boundaries := (sched.boundaries + 1) % 4;
  sched.due := false;
  sched.snapshot_valid := true;
  sched.snapshot := 0;
  sched.phase := BOUNDARY;
end;

rule "commit"
  !sample_held & sched.phase = BOUNDARY
==>
begin
  for e: Engine do
    if !fifo_open() then
      error "marker refused by an event FIFO in reset";
    endif;
    push(e, MARKER);
  end;
  sched.dark_valid := true;
  sched.dark := 0;
  sched.phase := DWELL;
  age_all();
  took_boundary := true;
end;

-- The scheduler sees each Gray bit change on its own, in either order.
ruleset e: Engine; b: GrayBit do
  rule "freed bit crosses"
    !sample_held & bit_of(sched.view[e], b) != bit_of(gray(engine[e].freed), b)
  ==>
  begin
    took_boundary := false;
    sched.view[e] := flip(sched.view[e], b);
  end;
endruleset;

-- HISTOGRAM ENGINE
ruleset e: Engine do
  -- A frame lasts about 9 us and the clear after a reset 2,048 cycles
  -- (32.8 us), so a frame on the wire at a reset always ends first. Without
  -- this the untimed wire could hold one frame across any number of dwells.
  rule "both banks cleared"
    !hist_held & engine[e].phase = RESET_CLEAR & !(wire.busy & !wire.clean)
  ==>
  begin
    took_boundary := false;
    engine[e].phase := RUN;
    engine[e].freed := 1;
  end;

  rule "engine counts hit"
    !hist_held & engine[e].phase = RUN & fifo_open() & fifo[e].count > 0
    & fifo[e].words[0].kind = HIT
  ==>
  begin
    took_boundary := false;
    alias bank: engine[e].active do
      if bank.used then
        if !same_dwell(bank.dwell, fifo[e].words[0].dwell) then
          error "bank mixes hits of two dwells";
        endif;
      else
        bank.used := true;
        bank.dwell := fifo[e].words[0].dwell;
      endif;
    end;
    pop(e);
  end;

  rule "engine swaps banks"
    !hist_held & engine[e].phase = RUN & fifo_open() & fifo[e].count > 0
    & fifo[e].words[0].kind = MARKER
  ==>
  begin
    took_boundary := false;
    if engine[e].owner != FREE then
      error "marker while the idle bank is owned";
    endif;
    if engine[e].idle.used then
      error "idle bank not cleared at the swap";
    endif;
    if engine[e].active.used then
      if !same_dwell(engine[e].active.dwell, fifo[e].words[0].dwell) then
        error "marker ends a dwell other than the bank's";
      endif;
    endif;
    engine[e].idle := engine[e].active;
    engine[e].active.used := false;
    undefine engine[e].active.dwell;
    engine[e].owner := CORRECTOR;
    corr[e].busy := true;
    corr[e].step := WAIT_FACTORS;
    corr[e].dwell := fifo[e].words[0].dwell;
    corr[e].segment := 0;
    pop(e);
  end;

  rule "clear pass done"
    !hist_held & engine[e].phase = RUN & engine[e].owner = CLEAR_PASS
  ==>
  begin
    took_boundary := false;
    engine[e].idle.used := false;
    undefine engine[e].idle.dwell;
    engine[e].owner := FREE;
    engine[e].freed := (engine[e].freed + 1) % 4;
  end;
endruleset;

-- CORRECTOR
procedure start_segment(e: Engine);
begin
  if !corr[e].token then
    error "segment starts without the background stage";
  endif;
  alias b: corr[e].next_fill do
    corr[e].writing := true;
    corr[e].credit[b] := false;
    drop_frame(e, b);
    frame[e][b].dwell := corr[e].dwell;
    frame[e][b].segment := corr[e].segment;
  end;
end;

procedure publish(e: Engine; b: Buffer);
begin
  if chan[e].full_pending[b] then
    error "two publish toggles in flight on one buffer";
  endif;
  chan[e].full_pending[b] := true;
end;

ruleset e: Engine do
  -- The engine's turn for the channel writes the width factors and the
  -- channel's background word from the snapshot and the dark count. The
  -- pre-roll reads follow in the same step, since they give no word and hold
  -- nothing that another unit waits for.
  rule "engine serves corrector"
    !hist_held & corr[e].busy & corr[e].step = WAIT_FACTORS
  ==>
  begin
    took_boundary := false;
    if !sched.snapshot_valid then
      error "engine reads a snapshot that was reset";
    elsif !same_dwell(sched.snapshot, corr[e].dwell) then
      error "engine reads another dwell's snapshot";
    endif;
    if !sched.dark_valid then
      error "engine reads a dark count that was reset";
    elsif !same_dwell(sched.dark, corr[e].dwell) then
      error "engine reads another dwell's dark count";
    endif;
    background[e].written := true;
    background[e].dwell := corr[e].dwell;
    corr[e].step := SEGMENT_READS;
  end;

  rule "stage granted"
    !hist_held & asks(e) & stage_free() & turn_of(e)
  ==>
  begin
    took_boundary := false;
    if stage.slot then
      cover "stage passed on while a segment drains" stage.slot_engine != e;
    endif;
    cover "stage granted in rotation while both correctors ask"
      exists f: Engine do f != e & asks(f) end;
    corr[e].token := true;
    for f: Engine do
      if f != e then
        stage.head := f;
      endif;
    end;
    start_segment(e);
  end;

  -- A segment takes 256 cycles and the stage four, so the words of the
  -- segment before have left the stage long before this read.
  rule "last read of a segment"
    !hist_held & corr[e].writing & !stage.slot
  ==>
  begin
    took_boundary := false;
    if engine[e].owner != CORRECTOR then
      error "corrector reads a bank it does not own";
    endif;
    if engine[e].idle.used then
      if !same_dwell(engine[e].idle.dwell, corr[e].dwell) then
        error "segment carries bins of another dwell";
      endif;
    endif;
    if !sched.snapshot_valid then
      error "corrector reads a snapshot that was reset";
    elsif !same_dwell(sched.snapshot, corr[e].dwell) then
      error "corrector reads another dwell's snapshot";
    endif;
    corr[e].writing := false;
    corr[e].token := false;
    stage.slot := true;
    stage.slot_engine := e;
    stage.slot_buffer := corr[e].next_fill;
    corr[e].next_fill := 1 - corr[e].next_fill;
    if corr[e].segment = SEGMENTS - 1 then
      corr[e].written := true;
      undefine corr[e].segment;
    else
      corr[e].segment := corr[e].segment + 1;
    endif;
  end;

  -- The snapshot and the background word are the frame header, so the bank
  -- is released only after the last frame of the dwell has left.
  rule "dwell done"
    !hist_held & corr[e].busy & corr[e].written
    & forall b: Buffer do corr[e].credit[b] end
  ==>
  begin
    took_boundary := false;
    corr[e].busy := false;
    corr[e].written := false;
    undefine corr[e].step;
    undefine corr[e].dwell;
    engine[e].owner := CLEAR_PASS;
  end;
endruleset;

rule "last word through the stage"
  !hist_held & stage.slot
==>
begin
  took_boundary := false;
  frame[stage.slot_engine][stage.slot_buffer].valid := true;
  publish(stage.slot_engine, stage.slot_buffer);
  stage.slot := false;
  undefine stage.slot_engine;
  undefine stage.slot_buffer;
end;

ruleset e: Engine; b: Buffer do
  rule "credit arrives"
    !hist_held & chan[e].free_pending[b]
  ==>
  begin
    took_boundary := false;
    chan[e].free_pending[b] := false;
    if corr[e].credit[b] | (corr[e].writing & corr[e].next_fill = b)
       | in_slot(e, b) then
      error "credit for a buffer the corrector owns";
    endif;
    corr[e].credit[b] := true;
  end;
endruleset;

-- PACKETIZER AND MAC
ruleset e: Engine; b: Buffer do
  rule "publish arrives"
    !sample_held & chan[e].full_pending[b]
  ==>
  begin
    took_boundary := false;
    chan[e].full_pending[b] := false;
    if chan[e].ready[b] | on_wire(e, b) then
      error "publish of a buffer the packetizer holds";
    endif;
    chan[e].ready[b] := true;
  end;

  rule "frame starts"
    !sample_held & !wire.busy & chan[e].ready[b] & chan[e].next_send = b
  ==>
  begin
    took_boundary := false;
    if !frame[e][b].valid then
      error "frame sent from a stale or partial buffer";
    endif;
    if !sched.snapshot_valid then
      error "frame header from a snapshot that was reset";
    elsif !same_dwell(sched.snapshot, frame[e][b].dwell) then
      error "frame header from another dwell's snapshot";
    endif;
    if !background[e].written then
      error "frame header from a background word never written";
    elsif !same_dwell(background[e].dwell, frame[e][b].dwell) then
      error "frame header with another dwell's background word";
    endif;
    chan[e].ready[b] := false;
    chan[e].next_send := 1 - b;
    wire.busy := true;
    wire.clean := true;
    wire.engine := e;
    wire.buffer := b;
  end;
endruleset;

rule "frame ends"
  wire.busy
==>
begin
  took_boundary := false;
  alias e: wire.engine do
  alias b: wire.buffer do
  alias f: frame[e][b] do
    if f.dwell = OLDEST then
      error "model limit: frame too old to order";
    endif;
    if last[e].sent then
      if same_dwell(f.dwell, last[e].dwell) then
        if f.segment != last[e].segment + 1 then
          error "segment repeated or out of order";
        endif;
      elsif f.dwell < last[e].dwell then
        if f.segment != 0 then
          error "dwell sent without its first segment";
        endif;
        if last[e].lossless
           & (f.dwell + 1 != last[e].dwell | last[e].segment != SEGMENTS - 1) then
          error "segment lost without a reset";
        endif;
      else
        error "dwell sent after a newer one";
      endif;
    elsif f.segment != 0 & wire.clean then
      error "dwell sent without its first segment";
    endif;
    last[e].sent := true;
    last[e].dwell := f.dwell;
    last[e].segment := f.segment;
    last[e].lossless := wire.clean;
    drop_frame(e, b);
    if !chan[e].flush then
      if chan[e].free_pending[b] then
        error "two credit toggles in flight on one buffer";
      endif;
      chan[e].free_pending[b] := true;
    endif;
  end;
  end;
  end;
  undefine wire;
  wire.busy := false;
end;

ruleset e: Engine do
  rule "credits returned after reset"
    !sample_held & chan[e].flush & !(wire.busy & wire.engine = e)
  ==>
  begin
    took_boundary := false;
    for b: Buffer do
      chan[e].free_pending[b] := true;
    end;
    chan[e].flush := false;
  end;
endruleset;

-- RESETS
-- Either reset is asserted at once on both sides of every crossing (engines,
-- correctors, event FIFOs, toggles, freed synchronizers, dwell state of the
-- scheduler, packetizer channels) and released by each domain on its own.
rule "clk_hist reset"
  resets_on
==>
begin
  took_boundary := false;
  cover "clk_hist reset drops a segment in the stage" stage.slot;
  reset_crossing();
end;

rule "clk_sample reset"
  resets_on
==>
begin
  took_boundary := false;
  reset_crossing();
  if wire.busy then
    drop_frame(wire.engine, wire.buffer);
    undefine wire;
    wire.busy := false;
  endif;
end;

rule "clk_hist released"
  hist_held
==>
begin
  took_boundary := false;
  hist_held := false;
end;

rule "clk_sample released"
  sample_held
==>
begin
  took_boundary := false;
  sample_held := false;
end;

rule "no more resets"
  resets_on
==>
begin
  took_boundary := false;
  resets_on := false;
end;

-- PROPERTIES
invariant "frame buffer written while the MAC reads it"
  forall e: Engine do
    !(corr[e].writing & on_wire(e, corr[e].next_fill))
  end
  & !(stage.slot & on_wire(stage.slot_engine, stage.slot_buffer));

invariant "both correctors hold the background stage"
  forall e: Engine do
    forall f: Engine do
      e = f | !(corr[e].token & corr[f].token)
    end
  end;

invariant "hits wait on an engine that is clearing"
  forall e: Engine do
    fifo[e].count > 0 -> engine[e].phase = RUN
  end;

invariant "corrector and idle bank disagree"
  forall e: Engine do
    engine[e].phase = RUN -> corr[e].busy = (engine[e].owner = CORRECTOR)
  end;

liveness "a boundary can always be taken again" took_boundary;

cover "boundary due while only one engine has freed its bank"
  sched.phase = DWELL & sched.due
  & (exists e: Engine do sched.view[e] = gray((sched.boundaries + 1) % 4) end)
  & !all_freed();

cover "boundary due while a bank is busy and the link is held"
  sched.phase = DWELL & sched.due & wire.busy
  & exists e: Engine do engine[e].owner = CORRECTOR end;

cover "corrector holds a credit and waits for the stage"
  exists e: Engine do
    asks(e) & exists f: Engine do f != e & corr[f].token end
  end;
