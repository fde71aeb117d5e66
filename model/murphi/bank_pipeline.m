-- Cycle model of the context bank's doorbell, completion and dequeue pipelines.

const
  -- PRE-REVIEW SWITCHES (1 restores the plan before review)
  DR01: 0;          -- victim buffer of two, both held for dequeue misses
  DR02: 0;          -- a dequeue without a victim takes one anyway instead of RETRY
  DR07: 0;          -- the dequeue reads the producer index before a same-cycle doorbell

  -- 0: ownership, order and resources over three queues with rings of one and no tokens
  -- 1: release arithmetic, forwarding and scrubs on the rate-limited queue 0 as well
  FOCUS: 0;

  -- SIZES
  QUEUES: 2;        -- both queues in slice 0
  SLICES: 1;
  ENTRIES: 1;
  VB_SIZE: 4 - 2 * DR01;
  VB_HELD: 2;       -- victim buffer entries only the dequeue pipeline may take
  MQ_SIZE: 2;
  XSTAGE: 2;        -- dequeue stages: 0 lookup, 1 read, 2 release
  ACT_DELAY: 3;     -- activation held until every dequeue in flight is out

  -- ARITHMETIC
  INDEX_MOD: 4;     -- queue 0's indices run modulo 4, the others' modulo 2
  RING: 2;          -- queue 0's ring entries, the others' ring has one
  CPL_QUEUE: 1;     -- the queue that gets completions
  MAX_RELEASE: 2;   -- stands for the eight of the design
  BURST: 2;
  RATE: 1;
  STAMP_MOD: 4;     -- stamp, kept relative to a tick count held at 0
  SCRUBS: 2;        -- scrubs a tick, so that every queue is visited within half the wrap

type
  Queue: 0..QUEUES-1;
  QueueOrNone: 0..QUEUES;
  Slice: 0..SLICES-1;
  Entry: 0..ENTRIES-1;
  VbSlot: 0..VB_SIZE-1;
  MqCount: 0..MQ_SIZE;
  MqSlot: 0..MQ_SIZE-1;
  Index: 0..INDEX_MOD-1;
  Tokens: 0..BURST;
  Stamp: 0..STAMP_MOD-1;
  Stage: 0..XSTAGE;
  Delay: 0..ACT_DELAY-1;

  -- tokens and stamp are kept for the rate-limited queue 0 only
  Context: record
    producer: Index;
    fetch: Index;
    completion: boolean;
    active: boolean;
    tokens: Tokens;
    stamp: Stamp;
  end;

  EntryState: enum { EInvalid, EPending, EFilling, EValid };
  CacheEntry: record
    state: EntryState;
    tag: Queue;
    dirty: boolean;
    data: Context;
  end;

  VbState: enum { VFree, VWait, VFull };
  VbEntry: record
    state: VbState;
    tag: Queue;
    data: Context;
  end;

  Pipe: enum { PDoorbell, PCompletion };
  MqEntry: record
    pipe: Pipe;
    queue: Queue;
    entry: Entry;
    producer: Index;
  end;

  -- update pipelines, stage 0 lookup, stage 1 read, stage 2 write
  Up0: record
    valid: boolean;
    queue: Queue;
    producer: Index;
  end;
  Up1Kind: enum { U1Idle, U1Read, U1VbFill, U1EvictOnly };
  Up1: record
    kind: Up1Kind;
    queue: Queue;
    entry: Entry;
    producer: Index;
    source: VbSlot;
    evict: boolean;
    evict_slot: VbSlot;
  end;
  Up2: record
    valid: boolean;
    queue: Queue;
    entry: Entry;
    producer: Index;
    data: Context;
  end;

  DqKind: enum { DqIdle, DqDecision, DqScrub, DqRetry };
  DqSource: enum { FromHit, FromSram, FromVb, FromFill };
  DqOp: record
    kind: DqKind;
    queue: Queue;
    tick: Stamp;
    entry: Entry;
    source: DqSource;
    vb: VbSlot;
    evict: boolean;
    evict_slot: VbSlot;
    data: Context;
  end;

  SliceUse: enum { SIdle, SDequeue, SFill, SDrain };
  SliceSlot: record
    use: SliceUse;
    entry: Entry;
    queue: Queue;
    vb: VbSlot;
  end;
  FillData: record
    valid: boolean;
    entry: Entry;
    data: Context;
  end;

  Outcome: enum { OcNone, OcKeep, OcEmpty, OcDefer, OcNull, OcRetry };

var
  sram: array [Queue] of Context;
  cache: array [Entry] of CacheEntry;
  vb: array [VbSlot] of VbEntry;
  mq: array [MqSlot] of MqEntry;
  mq_count: MqCount;
  up0: array [Pipe] of Up0;
  up1: array [Pipe] of Up1;
  up2: array [Pipe] of Up2;
  dq: array [Stage] of DqOp;
  slice_next: array [Slice] of SliceSlot;   -- slice use decided for the next cycle
  scrub_pointer: Queue;
  scrub_budget: 0..SCRUBS;
  activation: array [Delay] of QueueOrNone;

  -- scheduler
  sched_active: array [Queue] of boolean;
  sched_deferred: array [Queue] of boolean;
  blank: 0..XSTAGE;

  -- reference: every field as the operations applied so far leave it
  ref: array [Queue] of Context;

-- HELPERS

function slice_of(q: Queue): Slice;
begin
  return 0;
end;

function limited(q: Queue): boolean;
begin
  return FOCUS = 1 & q = 0;
end;

function index_mod(q: Queue): 2..INDEX_MOD;
begin
  if limited(q) then return INDEX_MOD; else return 2; endif;
end;

function ring(q: Queue): 1..RING;
begin
  if limited(q) then return RING; else return 1; endif;
end;

function index_sub(q: Queue; a: Index; b: Index): Index;
begin
  return (a + index_mod(q) - b) % index_mod(q);
end;

function min2(a: 0..8; b: 0..8): 0..8;
begin
  if a < b then return a; else return b; endif;
end;

function refill(t: Tokens; elapsed: Stamp): Tokens;
begin
  return min2(BURST, t + RATE * elapsed);
end;

-- An entry drained in this cycle counts as free, since a reservation takes effect at the edge.
function vb_free_count(buffer: array [VbSlot] of VbEntry; drain: array [VbSlot] of boolean): 0..VB_SIZE;
var n: 0..VB_SIZE;
begin
  n := 0;
  for v: VbSlot do
    if buffer[v].state = VFree | drain[v] then n := n + 1; endif;
  endfor;
  return n;
end;

function mq_has_queue(queue: array [MqSlot] of MqEntry; count: MqCount; q: Queue): boolean;
begin
  for i: MqSlot do
    if i < count & queue[i].queue = q then return true; endif;
  endfor;
  return false;
end;

-- Host view of the producer: the newest doorbell in flight, or the applied one
function host_producer(q: Queue): Index;
var p: Index;
begin
  p := ref[q].producer;
  if up2[PDoorbell].valid & up2[PDoorbell].queue = q then p := up2[PDoorbell].producer; endif;
  if (up1[PDoorbell].kind = U1Read | up1[PDoorbell].kind = U1VbFill) & up1[PDoorbell].queue = q then
    p := up1[PDoorbell].producer;
  endif;
  for i: MqSlot do
    if i < mq_count & mq[i].pipe = PDoorbell & mq[i].queue = q then p := mq[i].producer; endif;
  endfor;
  if up0[PDoorbell].valid & up0[PDoorbell].queue = q then p := up0[PDoorbell].producer; endif;
  return p;
end;

function doorbell_in_flight(): boolean;
begin
  if up0[PDoorbell].valid | up2[PDoorbell].valid then return true; endif;
  if up1[PDoorbell].kind = U1Read | up1[PDoorbell].kind = U1VbFill then return true; endif;
  for i: MqSlot do
    if i < mq_count & mq[i].pipe = PDoorbell then return true; endif;
  endfor;
  return false;
end;

function activation_pending(q: Queue): boolean;
begin
  for d: Delay do
    if activation[d] = q then return true; endif;
  endfor;
  return false;
end;

-- Entries that an operation in flight refers to
function locked(e: Entry): boolean;
begin
  for s: Stage do
    if s > 0 & (dq[s].kind = DqDecision | dq[s].kind = DqScrub) & dq[s].entry = e then return true; endif;
  endfor;
  for p: Pipe do
    if (up1[p].kind = U1Read | up1[p].kind = U1VbFill | up1[p].kind = U1EvictOnly) & up1[p].entry = e then return true; endif;
    if up2[p].valid & up2[p].entry = e then return true; endif;
  endfor;
  for i: MqSlot do
    if i < mq_count & mq[i].entry = e then return true; endif;
  endfor;
  return false;
end;

-- The owner's copy of a queue's context, where one copy is at rest
function owner_matches(q: Queue): boolean;
begin
  for e: Entry do
    if cache[e].state = EValid & cache[e].tag = q then return cache[e].data = ref[q]; endif;
  endfor;
  for v: VbSlot do
    if vb[v].state = VFull & vb[v].tag = q then return vb[v].data = ref[q]; endif;
    -- the copy is on its way from the entry to the buffer
    if vb[v].state = VWait & vb[v].tag = q then return true; endif;
  endfor;
  -- no cache or buffer copy, or a fill from the SRAM in flight
  return sram[q] = ref[q];
end;

-- Overlay of one cycle's writes onto a copy of entry e
procedure overlay(var d: Context; e: Entry;
                  db_write: boolean; db_entry: Entry; db_producer: Index; db_activate: boolean;
                  cp_write: boolean; cp_entry: Entry; cp_value: boolean;
                  x_write: boolean; x_entry: Entry; x_data: Context; x_scrub: boolean);
begin
  if db_write & db_entry = e then
    d.producer := db_producer;
    if db_activate then d.active := true; endif;
  endif;
  if cp_write & cp_entry = e then
    d.completion := cp_value;
  endif;
  if x_write & x_entry = e then
    -- a scrub writes the tokens and the stamp alone
    if !x_scrub then
      d.fetch := x_data.fetch;
      d.active := x_data.active;
    endif;
    if !isundefined(x_data.tokens) then
      d.tokens := x_data.tokens;
      d.stamp := x_data.stamp;
    endif;
  endif;
end;

-- Victim choice: invalid first, then clean, then dirty when the buffer has room
function pick_victim(entries: array [Entry] of CacheEntry; lock: array [Entry] of boolean;
                     exclude_one: boolean; excluded: Entry;
                     dirty_ok: boolean; from_top: boolean): 0..ENTRIES;
var best: 0..ENTRIES; rank: 0..3; r: 0..3; e: Entry;
begin
  best := ENTRIES;
  rank := 3;
  for i: Entry do
    if from_top then e := ENTRIES - 1 - i; else e := i; endif;
    if !(exclude_one & e = excluded) & !lock[e] then
      if entries[e].state = EInvalid then r := 0;
      elsif entries[e].state = EValid & !entries[e].dirty then r := 1;
      elsif entries[e].state = EValid & dirty_ok then r := 2;
      else r := 3;
      endif;
      if r < rank then rank := r; best := e; endif;
    endif;
  endfor;
  return best;
end;

function first_free_vb(buffer: array [VbSlot] of VbEntry; drain: array [VbSlot] of boolean;
                       from_top: boolean): VbSlot;
var v: VbSlot;
begin
  for i: VbSlot do
    if from_top then v := VB_SIZE - 1 - i; else v := i; endif;
    if buffer[v].state = VFree | drain[v] then return v; endif;
  endfor;
  return 0;
end;

-- A tick moves every stamp one step back, so that the tick count stays 0
procedure shift(var s: Stamp);
begin
  if !isundefined(s) then s := (s + STAMP_MOD - 1) % STAMP_MOD; endif;
end;

procedure shift_stamps();
begin
  shift(sram[0].stamp);
  shift(ref[0].stamp);
  for e: Entry do shift(cache[e].data.stamp); endfor;
  for v: VbSlot do shift(vb[v].data.stamp); endfor;
  for p: Pipe do shift(up2[p].data.stamp); endfor;
  for st: Stage do
    shift(dq[st].data.stamp);
    shift(dq[st].tick);
  endfor;
end;

-- THE CYCLE

-- Every stage reads the registers as they are before the clock edge (the pre_ copies)
-- and every write takes effect at the edge.
ruleset dq_in: QueueOrNone; db_in: QueueOrNone; cp_in: QueueOrNone; tick_in: boolean do
rule "cycle"
  -- the scheduler decides only queues of A, and none in the slots after a tick
  (dq_in = QUEUES | (sched_active[dq_in] & blank = 0)) &
  -- the tick period leaves room for the scrubs of the tick before
  (!tick_in | (FOCUS = 1 & blank = 0 & scrub_budget = 0)) &
  -- a host posts one descriptor a doorbell and never more than the ring holds
  (cp_in = QUEUES | (FOCUS = 0 & cp_in = CPL_QUEUE & !up0[PCompletion].valid)) &
  (db_in = QUEUES | (!up0[PDoorbell].valid &
                     index_sub(db_in, host_producer(db_in), ref[db_in].fetch) < ring(db_in)))
==>
var
  pre_cache: array [Entry] of CacheEntry;
  pre_vb: array [VbSlot] of VbEntry;
  pre_mq: array [MqSlot] of MqEntry;
  pre_mq_count: MqCount;
  lock: array [Entry] of boolean;
  -- writes of this cycle
  db_write: boolean; db_entry: Entry; db_producer: Index; db_activate: boolean;
  cp_write: boolean; cp_entry: Entry; cp_value: boolean;
  x_write: boolean; x_entry: Entry; x_data: Context; x_scrub: boolean;
  outcome: Outcome; x_queue: Queue;
  view: Context; elapsed: Stamp; posted: Index; to_end: 0..RING; n: 0..MAX_RELEASE; avail: Tokens;
  ref_avail: Tokens;
  fill_write: array [Entry] of boolean; fill_data: array [Entry] of Context;
  -- stage 0
  dq_hit: 0..ENTRIES; up_hit: array [Pipe] of 0..ENTRIES;
  dq_vb_hit: 0..VB_SIZE; up_vb_hit: array [Pipe] of 0..VB_SIZE;
  dq_alloc: boolean; dq_victim: 0..ENTRIES; dq_claim: boolean; scrub_dropped: boolean;
  up_alloc: boolean; victim: 0..ENTRIES; slot: VbSlot; free_now: 0..VB_SIZE;
  replay: boolean; replay_pipe: Pipe;
  advance: array [Pipe] of boolean;
  stalled: boolean;
  old: DqOp;
  new_mq: array [MqSlot] of MqEntry; new_mq_count: MqCount;
  new_up1: array [Pipe] of Up1;
  new_up2: array [Pipe] of Up2;
  new_dq: array [Stage] of DqOp;
  busy: array [Slice] of boolean;
  new_slice: array [Slice] of SliceSlot;
  drain_now: array [VbSlot] of boolean;
  vb_read: array [VbSlot] of boolean;
  s: Slice;
begin
  pre_cache := cache;
  pre_vb := vb;
  pre_mq := mq;
  pre_mq_count := mq_count;
  for e: Entry do lock[e] := locked(e); endfor;
  for v: VbSlot do drain_now[v] := false; vb_read[v] := false; endfor;
  for sl: Slice do
    if slice_next[sl].use = SDrain then drain_now[slice_next[sl].vb] := true; endif;
  endfor;

  -- DOORBELL WRITE STAGE
  db_write := false; db_activate := false;
  db_entry := 0; db_producer := 0;
  if up2[PDoorbell].valid then
    db_write := true;
    db_entry := up2[PDoorbell].entry;
    db_producer := up2[PDoorbell].producer;
    db_activate := !up2[PDoorbell].data.active & db_producer != up2[PDoorbell].data.fetch;
    ref[up2[PDoorbell].queue].producer := db_producer;
    if db_activate then ref[up2[PDoorbell].queue].active := true; endif;
  endif;

  -- COMPLETION WRITE STAGE
  cp_write := false;
  cp_entry := 0; cp_value := false;
  if up2[PCompletion].valid then
    cp_write := true;
    cp_entry := up2[PCompletion].entry;
    cp_value := !up2[PCompletion].data.completion;
    ref[up2[PCompletion].queue].completion := !ref[up2[PCompletion].queue].completion;
  endif;

  -- DEQUEUE RELEASE STAGE
  x_write := false; outcome := OcNone; x_scrub := false;
  x_entry := 0; undefine x_data; undefine x_queue;
  old := dq[XSTAGE];
  if old.kind = DqRetry then
    outcome := OcRetry;
  elsif old.kind = DqScrub then
    if limited(old.queue) then
      view := old.data;
      view.tokens := refill(view.tokens, (old.tick + STAMP_MOD - view.stamp) % STAMP_MOD);
      view.stamp := old.tick;
      ref[old.queue].tokens := refill(ref[old.queue].tokens, (old.tick + STAMP_MOD - ref[old.queue].stamp) % STAMP_MOD);
      ref[old.queue].stamp := old.tick;
      x_write := true;
      x_scrub := true;
      x_entry := old.entry;
      x_data := view;
    endif;
  elsif old.kind = DqDecision then
    x_queue := old.queue;
    view := old.data;
    if DR07 = 0 & db_write & db_entry = old.entry then
      view.producer := db_producer;
      if db_activate then view.active := true; endif;
    endif;
    if !view.active then
      outcome := OcNull;
    else
      posted := index_sub(old.queue, view.producer, view.fetch);
      to_end := ring(old.queue) - (view.fetch % ring(old.queue));
      n := min2(MAX_RELEASE, min2(posted, to_end));
      if limited(old.queue) then
        elapsed := (old.tick + STAMP_MOD - view.stamp) % STAMP_MOD;
        avail := refill(view.tokens, elapsed);
        n := min2(n, avail);
        ref_avail := refill(ref[old.queue].tokens, (old.tick + STAMP_MOD - ref[old.queue].stamp) % STAMP_MOD);
        assert n <= ref_avail "no release beyond the tokens";
        view.tokens := avail - n;
        view.stamp := old.tick;
        ref[old.queue].tokens := ref_avail - n;
        ref[old.queue].stamp := old.tick;
      endif;
      assert n <= index_sub(old.queue, ref[old.queue].producer, ref[old.queue].fetch) "no release beyond the posted descriptors";
      assert n <= ring(old.queue) - (ref[old.queue].fetch % ring(old.queue)) "no release across the ring end";
      view.fetch := (view.fetch + n) % index_mod(old.queue);
      ref[old.queue].fetch := (ref[old.queue].fetch + n) % index_mod(old.queue);
      if posted = n then
        outcome := OcEmpty;
        view.active := false;
        ref[old.queue].active := false;
      elsif limited(old.queue) & view.tokens = 0 then
        outcome := OcDefer;
      else
        outcome := OcKeep;
      endif;
      x_write := true;
      x_entry := old.entry;
      x_data := view;
    endif;
  endif;

  -- FILL WRITES OF THIS CYCLE
  for e: Entry do fill_write[e] := false; undefine fill_data[e]; endfor;
  -- an SRAM read fills its entry at the end of the read cycle
  for sl: Slice do
    if slice_next[sl].use = SFill then
      fill_write[slice_next[sl].entry] := true;
      fill_data[slice_next[sl].entry] := sram[slice_next[sl].queue];
    endif;
  endfor;
  if (dq[1].kind = DqDecision | dq[1].kind = DqScrub) & dq[1].source = FromSram then
    fill_write[dq[1].entry] := true;
    fill_data[dq[1].entry] := sram[dq[1].queue];
  endif;
  if (dq[1].kind = DqDecision | dq[1].kind = DqScrub) & dq[1].source = FromVb then
    fill_write[dq[1].entry] := true;
    fill_data[dq[1].entry] := pre_vb[dq[1].vb].data;
    vb_read[dq[1].vb] := true;
  endif;
  for p: Pipe do
    if up1[p].kind = U1VbFill then
      fill_write[up1[p].entry] := true;
      fill_data[up1[p].entry] := pre_vb[up1[p].source].data;
      vb_read[up1[p].source] := true;
    endif;
  endfor;

  -- DEQUEUE STAGES 1 TO 3, WITH THE CYCLE'S WRITES MERGED
  for st: Stage do undefine new_dq[st]; new_dq[st].kind := DqIdle; endfor;
  for st: Stage do
    if st >= 1 & st < XSTAGE then
      new_dq[st + 1] := dq[st];
      if dq[st].kind = DqDecision | dq[st].kind = DqScrub then
        if st = 1 & (dq[st].source = FromHit | (dq[st].source = FromFill & pre_cache[dq[st].entry].state = EValid)) then
          new_dq[st + 1].data := pre_cache[dq[st].entry].data;
          new_dq[st + 1].source := FromHit;
        elsif st = 1 & dq[st].source = FromSram then
          new_dq[st + 1].data := sram[dq[st].queue];
        elsif st = 1 & dq[st].source = FromVb then
          new_dq[st + 1].data := pre_vb[dq[st].vb].data;
        endif;
        if new_dq[st + 1].source = FromFill & fill_write[dq[st].entry] then
          new_dq[st + 1].data := fill_data[dq[st].entry];
          new_dq[st + 1].source := FromHit;
        endif;
        if new_dq[st + 1].source != FromFill then
          overlay(new_dq[st + 1].data, dq[st].entry, db_write, db_entry, db_producer, db_activate,
                  cp_write, cp_entry, cp_value, x_write, x_entry, x_data, x_scrub);
        endif;
        if st + 1 = XSTAGE then undefine new_dq[st + 1].data.completion; endif;
        new_dq[st + 1].evict := false;
        undefine new_dq[st + 1].evict_slot;
        if new_dq[st + 1].source != FromVb then undefine new_dq[st + 1].vb; endif;
      endif;
    endif;
  endfor;

  -- UPDATE PIPELINES, STAGE 1 TO 2
  for p: Pipe do
    undefine new_up2[p];
    new_up2[p].valid := false;
    if up1[p].kind = U1Read | up1[p].kind = U1VbFill then
      new_up2[p].valid := true;
      new_up2[p].queue := up1[p].queue;
      new_up2[p].entry := up1[p].entry;
      new_up2[p].producer := up1[p].producer;
      if up1[p].kind = U1Read then
        new_up2[p].data := pre_cache[up1[p].entry].data;
        overlay(new_up2[p].data, up1[p].entry, db_write, db_entry, db_producer, db_activate,
                cp_write, cp_entry, cp_value, x_write, x_entry, x_data, x_scrub);
      else
        new_up2[p].data := pre_vb[up1[p].source].data;
      endif;
      -- the write stage reads active and fetch (doorbell) or completion (completion) alone
      if p = PDoorbell then
        undefine new_up2[p].data.completion;
        undefine new_up2[p].data.producer;
      else
        undefine new_up2[p].data.active;
        undefine new_up2[p].data.fetch;
        undefine new_up2[p].data.producer;
      endif;
      undefine new_up2[p].data.tokens;
      undefine new_up2[p].data.stamp;
    endif;
  endfor;

  -- EVICTION READOUT AT STAGE 1
  -- the entry's old data is dead once read out
  if (dq[1].kind = DqDecision | dq[1].kind = DqScrub) & dq[1].evict then
    vb[dq[1].evict_slot].data := pre_cache[dq[1].entry].data;
    vb[dq[1].evict_slot].state := VFull;
    undefine cache[dq[1].entry].data;
  endif;
  for p: Pipe do
    if up1[p].kind != U1Idle & up1[p].evict then
      vb[up1[p].evict_slot].data := pre_cache[up1[p].entry].data;
      vb[up1[p].evict_slot].state := VFull;
      undefine cache[up1[p].entry].data;
    endif;
  endfor;

  -- SRAM SLICES: DRAINS
  for sl: Slice do
    if slice_next[sl].use = SDrain then
      assert pre_vb[slice_next[sl].vb].state = VFull "data: a drain writes a full buffer entry";
      sram[pre_vb[slice_next[sl].vb].tag] := pre_vb[slice_next[sl].vb].data;
      undefine vb[slice_next[sl].vb];
      vb[slice_next[sl].vb].state := VFree;
    endif;
  endfor;

  -- ENTRY WRITES IN THE ORDER DOORBELL, COMPLETION, RELEASE
  if db_write then
    cache[db_entry].data.producer := db_producer;
    if db_activate then cache[db_entry].data.active := true; endif;
    cache[db_entry].dirty := true;
    undefine sram[cache[db_entry].tag];
  endif;
  if cp_write then
    cache[cp_entry].data.completion := cp_value;
    cache[cp_entry].dirty := true;
    undefine sram[cache[cp_entry].tag];
  endif;
  if x_write then
    if !x_scrub then
      cache[x_entry].data.fetch := x_data.fetch;
      cache[x_entry].data.active := x_data.active;
    endif;
    if !isundefined(x_data.tokens) then
      cache[x_entry].data.tokens := x_data.tokens;
      cache[x_entry].data.stamp := x_data.stamp;
    endif;
    cache[x_entry].dirty := true;
    undefine sram[cache[x_entry].tag];
  endif;
  for e: Entry do
    if fill_write[e] then
      cache[e].data := fill_data[e];
      cache[e].state := EValid;
      cache[e].dirty := false;
    endif;
  endfor;
  -- a fill from the victim buffer moves the copy: the entry is dirty and the buffer entry free
  for v: VbSlot do
    if vb_read[v] then
      for e: Entry do
        if fill_write[e] & cache[e].tag = pre_vb[v].tag then
          cache[e].dirty := true;
          undefine sram[cache[e].tag];
        endif;
      endfor;
      undefine vb[v];
      vb[v].state := VFree;
    endif;
  endfor;

  -- SCHEDULER: OUTCOME FIRST, THEN THE ACTIVATION LEAVING THE DELAY LINE
  if outcome = OcEmpty | outcome = OcNull then
    sched_active[x_queue] := false;
  elsif outcome = OcDefer then
    sched_active[x_queue] := false;
    sched_deferred[x_queue] := true;
  endif;
  if activation[ACT_DELAY - 1] != QUEUES then
    sched_active[activation[ACT_DELAY - 1]] := true;
  endif;
  for d: Delay do
    if d > 0 then activation[ACT_DELAY - d] := activation[ACT_DELAY - 1 - d]; endif;
  endfor;
  if db_activate then activation[0] := up2[PDoorbell].queue; else activation[0] := QUEUES; endif;

  -- STAGE 0 LOOKUPS
  -- A buffer entry drained in this cycle counts as gone, so a miss reads the SRAM after the drain.
  -- Entries that any stage 0 matches are locked at once.
  dq_hit := ENTRIES; dq_vb_hit := VB_SIZE;
  if dq[0].kind = DqDecision | dq[0].kind = DqScrub then
    for e: Entry do
      if pre_cache[e].state != EInvalid & pre_cache[e].tag = dq[0].queue then dq_hit := e; lock[e] := true; endif;
    endfor;
    for v: VbSlot do
      if pre_vb[v].state != VFree & pre_vb[v].tag = dq[0].queue & !drain_now[v] then dq_vb_hit := v; endif;
    endfor;
  endif;
  for p: Pipe do
    up_hit[p] := ENTRIES; up_vb_hit[p] := VB_SIZE;
    if up0[p].valid then
      for e: Entry do
        if pre_cache[e].state != EInvalid & pre_cache[e].tag = up0[p].queue then up_hit[p] := e; lock[e] := true; endif;
      endfor;
      for v: VbSlot do
        if pre_vb[v].state != VFree & pre_vb[v].tag = up0[p].queue & !drain_now[v] then up_vb_hit[p] := v; endif;
      endfor;
    endif;
  endfor;

  -- DEQUEUE STAGE 0
  free_now := vb_free_count(pre_vb, drain_now);
  dq_alloc := false; dq_claim := false; dq_victim := ENTRIES; scrub_dropped := false;
  new_dq[1] := dq[0];
  if dq[0].kind = DqDecision | dq[0].kind = DqScrub then
    new_dq[1].evict := false;
    if dq_hit != ENTRIES then
      new_dq[1].entry := dq_hit;
      if pre_cache[dq_hit].state = EValid then
        new_dq[1].source := FromHit;
      elsif pre_cache[dq_hit].state = EPending then
        -- the dequeue takes over a fill that still waits for its slot
        new_dq[1].source := FromSram;
        cache[dq_hit].state := EFilling;
        dq_claim := true;
      else
        new_dq[1].source := FromFill;
      endif;
    else
      dq_victim := pick_victim(pre_cache, lock, false, 0, free_now >= 1, false);
      if dq_victim = ENTRIES & DR02 = 1 then
        -- pre-review plan: the dequeue cannot wait, so it takes the first entry whatever it holds
        dq_victim := 0;
      endif;
      if dq_victim != ENTRIES then
        assert !lock[dq_victim] "ownership: a victim has no operation in flight";
      endif;
      if dq_victim = ENTRIES then
        if dq[0].kind = DqDecision then
          undefine new_dq[1];
          new_dq[1].kind := DqRetry;
        else
          undefine new_dq[1];
          new_dq[1].kind := DqIdle;
          scrub_dropped := true;
        endif;
      else
        dq_alloc := true;
        new_dq[1].entry := dq_victim;
        if pre_cache[dq_victim].state = EValid & pre_cache[dq_victim].dirty & free_now >= 1 then
          slot := first_free_vb(pre_vb, drain_now, false);
          vb[slot].state := VWait;
          vb[slot].tag := pre_cache[dq_victim].tag;
          new_dq[1].evict := true;
          new_dq[1].evict_slot := slot;
        else
          undefine cache[dq_victim].data;
        endif;
        -- under DR02 a dirty victim without room is dropped
        cache[dq_victim].state := EFilling;
        cache[dq_victim].tag := dq[0].queue;
        cache[dq_victim].dirty := false;
        if dq_vb_hit != VB_SIZE then
          new_dq[1].source := FromVb;
          new_dq[1].vb := dq_vb_hit;
        else
          new_dq[1].source := FromSram;
          dq_claim := true;
        endif;
      endif;
    endif;
  endif;

  if dq[0].kind = DqScrub & !scrub_dropped & scrub_budget > 0 then
    scrub_budget := scrub_budget - 1;
  endif;

  -- REPLAY FROM THE MISS QUEUE HEAD
  for p: Pipe do
    undefine new_up1[p];
    new_up1[p].kind := U1Idle;
    new_up1[p].evict := false;
    advance[p] := false;
  endfor;
  new_mq := pre_mq;
  new_mq_count := pre_mq_count;
  replay := false;
  undefine replay_pipe;
  if pre_mq_count > 0 then
    if pre_cache[pre_mq[0].entry].state = EValid then
      replay := true;
      replay_pipe := pre_mq[0].pipe;
      new_up1[replay_pipe].kind := U1Read;
      new_up1[replay_pipe].queue := pre_mq[0].queue;
      new_up1[replay_pipe].entry := pre_mq[0].entry;
      new_up1[replay_pipe].producer := pre_mq[0].producer;
      for i: MqSlot do
        if i + 1 < MQ_SIZE then new_mq[i] := pre_mq[i + 1]; endif;
      endfor;
      undefine new_mq[MQ_SIZE - 1];
      new_mq_count := pre_mq_count - 1;
    endif;
  endif;

  -- UPDATE PIPELINES STAGE 0
  -- Room in the miss queue is judged on its count before the edge.
  up_alloc := false;
  for p: Pipe do
    if up0[p].valid & !(replay & replay_pipe = p) then
      stalled := false;
      if (dq[0].kind = DqDecision | dq[0].kind = DqScrub) & dq[0].queue = up0[p].queue & (dq_alloc | dq_claim) then
        -- wait behind a dequeue that brings the queue in
        stalled := true;
      elsif p = PCompletion & up0[PDoorbell].valid & up0[PDoorbell].queue = up0[p].queue then
        stalled := true;
      elsif up_hit[p] != ENTRIES & (pre_cache[up_hit[p]].state != EValid | mq_has_queue(pre_mq, pre_mq_count, up0[p].queue)) then
        -- wait behind the fill or behind the operations already waiting
        if pre_mq_count < MQ_SIZE & new_mq_count < MQ_SIZE then
          new_mq[new_mq_count].pipe := p;
          new_mq[new_mq_count].queue := up0[p].queue;
          new_mq[new_mq_count].entry := up_hit[p];
          new_mq[new_mq_count].producer := up0[p].producer;
          new_mq_count := new_mq_count + 1;
          advance[p] := true;
        endif;
      elsif up_hit[p] != ENTRIES then
        new_up1[p].kind := U1Read;
        new_up1[p].queue := up0[p].queue;
        new_up1[p].entry := up_hit[p];
        new_up1[p].producer := up0[p].producer;
        advance[p] := true;
      elsif !up_alloc & (up_vb_hit[p] != VB_SIZE | (pre_mq_count < MQ_SIZE & new_mq_count < MQ_SIZE)) then
        -- miss: allocate an entry other than the dequeue's victim
        if dq_alloc then
          victim := pick_victim(pre_cache, lock, true, dq_victim, free_now - 1 > VB_HELD, true);
        else
          victim := pick_victim(pre_cache, lock, false, 0, free_now > VB_HELD, true);
        endif;
        if victim != ENTRIES then
          up_alloc := true;
          advance[p] := true;
          new_up1[p].entry := victim;
          new_up1[p].queue := up0[p].queue;
          new_up1[p].producer := up0[p].producer;
          if pre_cache[victim].state = EValid & pre_cache[victim].dirty then
            slot := first_free_vb(pre_vb, drain_now, true);
            vb[slot].state := VWait;
            vb[slot].tag := pre_cache[victim].tag;
            new_up1[p].evict := true;
            new_up1[p].evict_slot := slot;
          else
            undefine cache[victim].data;
          endif;
          cache[victim].tag := up0[p].queue;
          cache[victim].dirty := false;
          if up_vb_hit[p] != VB_SIZE then
            cache[victim].state := EFilling;
            new_up1[p].kind := U1VbFill;
            new_up1[p].source := up_vb_hit[p];
          else
            cache[victim].state := EPending;
            new_up1[p].kind := U1EvictOnly;
            new_mq[new_mq_count].pipe := p;
            new_mq[new_mq_count].queue := up0[p].queue;
            new_mq[new_mq_count].entry := victim;
            new_mq[new_mq_count].producer := up0[p].producer;
            new_mq_count := new_mq_count + 1;
          endif;
        endif;
      endif;
    endif;
    if new_up1[p].kind = U1EvictOnly & !new_up1[p].evict then
      undefine new_up1[p];
      new_up1[p].kind := U1Idle;
      new_up1[p].evict := false;
    endif;
  endfor;

  -- SLICE USE FOR THE NEXT CYCLE: DEQUEUE READ, THEN FILLS, THEN DRAINS
  for sl: Slice do
    busy[sl] := false;
    undefine new_slice[sl];
    new_slice[sl].use := SIdle;
  endfor;
  if dq_claim then
    s := slice_of(dq[0].queue);
    busy[s] := true;
    new_slice[s].use := SDequeue;
  endif;
  for i: MqSlot do
    if i < pre_mq_count then
      s := slice_of(pre_mq[i].queue);
      if cache[pre_mq[i].entry].state = EPending & !busy[s] then
        busy[s] := true;
        new_slice[s].use := SFill;
        new_slice[s].entry := pre_mq[i].entry;
        new_slice[s].queue := pre_mq[i].queue;
        cache[pre_mq[i].entry].state := EFilling;
      endif;
    endif;
  endfor;
  -- Only the dequeue's match holds a buffer entry back. A doorbell or completion lookup may wait
  -- for a victim, and two that held their entries would keep three from ever being free.
  -- An entry whose data is due at this edge is drained in the next cycle, when the data is there.
  for v: VbSlot do
    if pre_vb[v].state != VFree & !drain_now[v] & !vb_read[v] & !busy[slice_of(pre_vb[v].tag)]
       & v != dq_vb_hit then
      s := slice_of(pre_vb[v].tag);
      busy[s] := true;
      new_slice[s].use := SDrain;
      new_slice[s].vb := v;
    endif;
  endfor;

  -- CLOCK EDGE
  mq := new_mq;
  mq_count := new_mq_count;
  for p: Pipe do
    up2[p] := new_up2[p];
    up1[p] := new_up1[p];
    if advance[p] then undefine up0[p]; up0[p].valid := false; endif;
  endfor;
  for st: Stage do
    if st >= 1 then dq[st] := new_dq[st]; endif;
  endfor;
  for sl: Slice do slice_next[sl] := new_slice[sl]; endfor;

  -- INPUTS
  -- a scrub that found no victim is tried again in the next empty slot
  if scrub_dropped then scrub_pointer := dq[0].queue; endif;
  undefine dq[0];
  dq[0].kind := DqIdle;
  if dq_in != QUEUES then
    dq[0].kind := DqDecision;
    dq[0].queue := dq_in;
  elsif scrub_budget > 0 then
    dq[0].kind := DqScrub;
    dq[0].queue := scrub_pointer;
    scrub_pointer := (scrub_pointer + 1) % QUEUES;
  endif;
  if dq[0].kind != DqIdle & limited(dq[0].queue) then dq[0].tick := 0; endif;
  if db_in != QUEUES & !up0[PDoorbell].valid then
    up0[PDoorbell].producer := (host_producer(db_in) + 1) % index_mod(db_in);
    up0[PDoorbell].valid := true;
    up0[PDoorbell].queue := db_in;
  endif;
  if cp_in != QUEUES & !up0[PCompletion].valid then
    up0[PCompletion].valid := true;
    up0[PCompletion].queue := cp_in;
    up0[PCompletion].producer := 0;
  endif;

  -- TICK AND SWEEP
  if blank > 0 then blank := blank - 1; endif;
  if tick_in then
    shift_stamps();
    blank := XSTAGE;
    scrub_budget := SCRUBS;
    for q: Queue do
      if sched_deferred[q] then
        sched_deferred[q] := false;
        sched_active[q] := true;
      endif;
    endfor;
  endif;
end;
end;

startstate
begin
  for q: Queue do
    undefine sram[q];
    sram[q].producer := 0;
    sram[q].fetch := 0;
    if q = CPL_QUEUE then sram[q].completion := false; endif;
    sram[q].active := false;
    if limited(q) then
      sram[q].tokens := BURST;
      sram[q].stamp := 0;
    endif;
    ref[q] := sram[q];
    sched_active[q] := false;
    sched_deferred[q] := false;
  endfor;
  for e: Entry do undefine cache[e]; cache[e].state := EInvalid; endfor;
  for v: VbSlot do undefine vb[v]; vb[v].state := VFree; endfor;
  undefine mq;
  mq_count := 0;
  for p: Pipe do
    undefine up0[p]; up0[p].valid := false;
    undefine up1[p]; up1[p].kind := U1Idle; up1[p].evict := false;
    undefine up2[p]; up2[p].valid := false;
  endfor;
  for st: Stage do undefine dq[st]; dq[st].kind := DqIdle; endfor;
  for sl: Slice do
    undefine slice_next[sl]; slice_next[sl].use := SIdle;
  endfor;
  for d: Delay do activation[d] := QUEUES; endfor;
  scrub_pointer := 0;
  scrub_budget := 0;
  blank := 0;
end;

-- PROPERTIES

invariant "ownership: one copy of each context"
  forall q: Queue do
    (forall e1: Entry do forall e2: Entry do
       (e1 != e2 & cache[e1].state != EInvalid & cache[e2].state != EInvalid) -> (cache[e1].tag != q | cache[e2].tag != q)
     endforall endforall)
    &
    (forall v1: VbSlot do forall v2: VbSlot do
       (v1 != v2 & vb[v1].state != VFree & vb[v2].state != VFree) -> (vb[v1].tag != q | vb[v2].tag != q)
     endforall endforall)
    &
    (forall e: Entry do forall v: VbSlot do
       !(cache[e].state = EValid & cache[e].tag = q & vb[v].state != VFree & vb[v].tag = q)
     endforall endforall)
  endforall;

invariant "data: the owner's copy holds every applied update"
  forall q: Queue do owner_matches(q) endforall;

invariant "no lost doorbell: an idle queue has nothing posted"
  forall q: Queue do ref[q].active | ref[q].producer = ref[q].fetch endforall;

invariant "scheduler holds every active queue"
  forall q: Queue do
    ref[q].active -> (sched_active[q] | sched_deferred[q] | activation_pending(q))
  endforall;

invariant "stamp within half the wrap"
  !limited(0) | (STAMP_MOD - ref[0].stamp) % STAMP_MOD <= STAMP_MOD / 2;

liveness "the bank drains: every doorbell takes effect and every posted descriptor is released"
  !doorbell_in_flight() & forall q: Queue do ref[q].producer = ref[q].fetch endforall;
