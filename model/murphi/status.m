-- Status protocol between the context banks and the scheduler, one host.

const
  QUEUES      : 3;      -- q0 (rate-limited), q1 in word 0, q2 in word 1
  WORDS       : 2;
  WORD_BITS   : 2;
  POOL        : 2;
  REQ_CREDITS : 2;
  ACT_CREDITS : 1;
  CROWDED_FREE : 0;     -- a write-back goes ahead of an activation with this many free pool slots or fewer
  PICK_ANY    : 1;      -- 1: any pending word may move to the register, 0: the lowest one
  POSTED_MAX  : 2;
  RATE_LIMIT  : 1;      -- 0: every queue unlimited, so nothing is deferred
  OUTBOX      : 2;

  -- Fault switches: 0 is the design, each other value restores one old behaviour
  FAULT_NONE    : 0;
  FAULT_DR05    : 1;    -- sweep sets the RAM copy of a resident word
  FAULT_DR06W   : 2;    -- updates in the read window go to the RAM
  FAULT_DR06R   : 3;    -- a word is read again while a copy is resident
  FAULT_DR07    : 4;    -- activation applied before a same-cycle outcome
  FAULT_CASE1   : 5;    -- sweep clears every bit it read
  FAULT_CASE3   : 6;    -- masked sweep write on a word with a clear summary
  FAULT_MERGE   : 7;    -- a pending word leaves without the bits merged in its issue cycle
  FAULT         : 0;

type
  queue_t  : 0..QUEUES-1;
  word_t   : 0..WORDS-1;
  bit_t    : 0..WORD_BITS-1;
  ptr_t    : 0..WORD_BITS;
  slot_t   : 0..POOL-1;
  bits_t   : array [bit_t] of boolean;
  count_t  : 0..REQ_CREDITS;
  code_t   : enum { KEEP, EMPTY, DEFER, NULLQ, RETRY };

  outcome_t : record
    queue    : queue_t;
    code     : code_t;
    released : boolean;
  end;

  activation_t : record
    queue : queue_t;
    ahead : count_t;    -- outcomes in the lane when the activation was sent
  end;

  entry_t : record
    valid   : boolean;
    word    : word_t;
    data    : bits_t;
    pending : count_t;
    changed : boolean;
  end;

  sweep_phase_t : enum { SW_IDLE, SW_FIND, SW_APPLY, SW_CLEAR };
  slot_flags_t  : array [slot_t] of boolean;
  words_t       : array [word_t] of bits_t;

var
  -- BANK
  active     : array [queue_t] of boolean;
  posted     : array [queue_t] of 0..POSTED_MAX;
  tokens     : array [queue_t] of 0..1;

  -- LANES
  dq_lane    : array [0..REQ_CREDITS-1] of queue_t;
  dq_count   : count_t;
  oc_lane    : array [0..REQ_CREDITS-1] of outcome_t;
  oc_count   : count_t;
  outbox     : array [0..OUTBOX-1] of queue_t;
  outbox_count : 0..OUTBOX;
  bank_act_credits : 0..ACT_CREDITS;
  act_lane   : array [0..ACT_CREDITS-1] of activation_t;
  act_lane_count : 0..ACT_CREDITS;
  requests   : count_t;           -- released requests in the top's FIFO

  -- SCHEDULER
  a_ram      : words_t;
  d_ram      : words_t;
  a_summary  : array [word_t] of boolean;
  d_summary  : array [word_t] of boolean;
  scan       : entry_t;
  scan_ptr   : ptr_t;
  scan_reading : boolean;
  read_data  : bits_t;
  pool       : array [slot_t] of entry_t;
  act_fifo   : array [0..ACT_CREDITS-1] of queue_t;
  act_fifo_count : 0..ACT_CREDITS;
  pend_valid : array [word_t] of boolean;   -- pending activations, one entry a word
  pend_bits  : words_t;
  act_valid  : boolean;                     -- activation register
  act_word   : word_t;
  act_bits   : bits_t;
  credits    : count_t;
  sweep_phase : sweep_phase_t;
  sweep_ptr  : 0..WORDS;
  sweep_word : word_t;
  sweep_data : bits_t;

  -- OBSERVERS
  logical_a  : array [queue_t] of boolean;
  written_back : array [word_t] of boolean;   -- a write-back since the last read

-- QUEUE NUMBERING

function word_of(q : queue_t) : word_t;
begin
  if q < 2 then return 0; else return 1; endif;
end;

function bit_of(q : queue_t) : bit_t;
begin
  if q < 2 then return q; else return q - 2; endif;
end;

function queue_exists(w : word_t; b : bit_t) : boolean;
begin
  return w = 0 | b = 0;
end;

function queue_at(w : word_t; b : bit_t) : queue_t;
begin
  if w = 0 then return b; else return 2; endif;
end;

function limited(q : queue_t) : boolean;
begin
  return q = 0 & RATE_LIMIT = 1;
end;

function posted_cap(q : queue_t) : 0..POSTED_MAX;
begin
  if q = 0 then return POSTED_MAX; endif;
  return 1;
end;

function any(x : bits_t) : boolean;
begin
  return exists b : bit_t do x[b] endexists;
end;

function zero_bits() : bits_t;
var z : bits_t;
begin
  for b : bit_t do z[b] := false; endfor;
  return z;
end;

-- RESIDENCY

function in_scan(w : word_t) : boolean;
begin
  return scan.valid & scan.word = w;
end;

function pool_slot(w : word_t) : 0..POOL;
begin
  for s : slot_t do
    if pool[s].valid & pool[s].word = w then return s; endif;
  endfor;
  return POOL;
end;

function resident(w : word_t) : boolean;
begin
  return in_scan(w) | pool_slot(w) < POOL;
end;

-- Value of one A bit as the scheduler will next see it
function a_view(q : queue_t) : boolean;
var w : word_t; b : bit_t; s : 0..POOL;
begin
  w := word_of(q);
  b := bit_of(q);
  if in_scan(w) then
    if scan_reading then return scan.data[b] | read_data[b]; endif;
    return scan.data[b];
  endif;
  s := pool_slot(w);
  if s < POOL then return pool[s].data[b]; endif;
  return a_summary[w] & a_ram[w][b];
end;

function d_view(q : queue_t) : boolean;
begin
  return d_summary[word_of(q)] & d_ram[word_of(q)][bit_of(q)];
end;

function activation_pending(q : queue_t) : boolean;
begin
  return (exists i : 0..OUTBOX-1 do i < outbox_count & outbox[i] = q endexists)
       | (exists i : 0..ACT_CREDITS-1 do i < act_lane_count & act_lane[i].queue = q endexists)
       | (exists i : 0..ACT_CREDITS-1 do i < act_fifo_count & act_fifo[i] = q endexists)
       | (pend_valid[word_of(q)] & pend_bits[word_of(q)][bit_of(q)])
       | (act_valid & act_word = word_of(q) & act_bits[bit_of(q)]);
end;

function sweep_holds(q : queue_t) : boolean;
begin
  return sweep_phase = SW_APPLY & sweep_word = word_of(q) & sweep_data[bit_of(q)];
end;

function defer_in_flight(q : queue_t) : boolean;
begin
  return exists i : 0..REQ_CREDITS-1 do
    i < oc_count & oc_lane[i].queue = q & oc_lane[i].code = DEFER
  endexists;
end;

-- A RAM WRITES

-- Where a set of A bits goes: false for the resident copy, true for the RAM
function to_ram(w : word_t; from_sweep : boolean) : boolean;
begin
  if FAULT = FAULT_DR05 & from_sweep then return true; endif;
  if FAULT = FAULT_DR06W & in_scan(w) & scan_reading then return true; endif;
  return !resident(w);
end;

procedure set_entry(var e : entry_t; x : bits_t);
begin
  for b : bit_t do
    if x[b] & !e.data[b] then
      e.data[b] := true;
      e.changed := true;
    endif;
  endfor;
end;

-- Set of A bits by an activation or the sweep; false when it must wait for the port
function apply_set(w : word_t; x : bits_t; var port_used : boolean; var hit : slot_flags_t;
                   from_sweep : boolean) : boolean;
var s : 0..POOL;
begin
  if !to_ram(w, from_sweep) then
    if in_scan(w) then
      set_entry(scan, x);
    else
      s := pool_slot(w);
      set_entry(pool[s], x);
      hit[s] := true;
    endif;
    return true;
  endif;

  if port_used then return false; endif;
  port_used := true;
  if a_summary[w] | (from_sweep & FAULT = FAULT_CASE3) then
    for b : bit_t do
      if x[b] then a_ram[w][b] := true; endif;
    endfor;
  else
    -- Summary clear: the RAM copy is stale, so the whole word is written
    a_ram[w] := x;
  endif;
  a_summary[w] := true;
  return true;
end;

-- OUTCOME AT THE SCHEDULER

procedure apply_outcome(o : outcome_t);
var w : word_t; b : bit_t; s : 0..POOL; clears : boolean;
begin
  w := word_of(o.queue);
  b := bit_of(o.queue);
  clears := o.code = EMPTY | o.code = NULLQ | o.code = DEFER;
  s := pool_slot(w);

  if in_scan(w) then
    if scan_reading then error "outcome for a word in its read window"; endif;
    if scan.pending = 0 then error "outcome with no decision in flight"; endif;
    scan.pending := scan.pending - 1;
    if clears & scan.data[b] then
      scan.data[b] := false;
      scan.changed := true;
    endif;
  elsif s < POOL then
    if pool[s].pending = 0 then error "outcome with no decision in flight"; endif;
    pool[s].pending := pool[s].pending - 1;
    if clears & pool[s].data[b] then
      pool[s].data[b] := false;
      pool[s].changed := true;
    endif;
  else
    error "outcome for a word that is not resident";
  endif;

  if clears then logical_a[o.queue] := false; endif;

  -- D summary clear: the RAM word is stale (or being swept), so the whole word is written
  if o.code = DEFER then
    if d_summary[w] then
      d_ram[w][b] := true;
    else
      d_ram[w] := zero_bits();
      d_ram[w][b] := true;
    endif;
    d_summary[w] := true;
  endif;

  if o.released then
    requests := requests + 1;
  else
    if credits = REQ_CREDITS then error "request credit returned twice"; endif;
    credits := credits + 1;
  endif;
end;

-- Activation register, resident target or RAM target
procedure apply_activation(ram_phase : boolean; var port_used : boolean; var hit : slot_flags_t);
begin
  if !act_valid then return; endif;
  if to_ram(act_word, false) != ram_phase then return; endif;
  if apply_set(act_word, act_bits, port_used, hit, false) then
    for b : bit_t do
      if act_bits[b] then logical_a[queue_at(act_word, b)] := true; endif;
    endfor;
    act_valid := false;
    undefine act_word;
    undefine act_bits;
  endif;
end;

-- The buffer head joins the pending entry of its word, which returns its credit, and one
-- pending word moves to an empty activation register with the bits merged in this cycle.
procedure pending_step(pick : word_t);
var q : queue_t; w : word_t; before : bits_t; had : boolean;
begin
  had := pend_valid[pick];
  before := pend_bits[pick];
  if act_fifo_count > 0 then
    q := act_fifo[0];
    w := word_of(q);
    if !pend_valid[w] then
      pend_valid[w] := true;
      pend_bits[w] := zero_bits();
    endif;
    pend_bits[w][bit_of(q)] := true;
    for i : 0..ACT_CREDITS-1 do
      if i + 1 < act_fifo_count then act_fifo[i] := act_fifo[i+1]; endif;
    endfor;
    undefine act_fifo[act_fifo_count-1];
    act_fifo_count := act_fifo_count - 1;
    if bank_act_credits = ACT_CREDITS then error "activation credit overflow"; endif;
    bank_act_credits := bank_act_credits + 1;
  endif;

  if !act_valid & pend_valid[pick] then
    act_valid := true;
    act_word := pick;
    if FAULT = FAULT_MERGE & had then
      act_bits := before;
    else
      act_bits := pend_bits[pick];
    endif;
    pend_valid[pick] := false;
    undefine pend_bits[pick];
  endif;
end;

function pool_crowded() : boolean;
var free : 0..POOL;
begin
  free := 0;
  for s : slot_t do
    if !pool[s].valid then free := free + 1; endif;
  endfor;
  return free <= CROWDED_FREE;
end;

-- HOST SCAN

function first_set(x : bits_t; from : ptr_t) : ptr_t;
begin
  for b : bit_t do
    if b >= from & x[b] then return b; endif;
  endfor;
  return WORD_BITS;
end;

-- Next word with its summary bit set after the scan word, the scan word itself last
function next_word() : 0..WORDS;
var w : word_t; start : 0..WORDS-1;
begin
  if scan.valid then start := (scan.word + 1) % WORDS; else start := 0; endif;
  for i : 0..WORDS-1 do
    w := (start + i) % WORDS;
    if a_summary[w] then return w; endif;
  endfor;
  return WORDS;
end;

function free_slot() : 0..POOL;
begin
  for s : slot_t do
    if !pool[s].valid then return s; endif;
  endfor;
  return POOL;
end;

procedure undefine_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- One cycle of the host: a decision, or a change of scan word
procedure host_cycle(hold : boolean; var issued : boolean; var swapped : slot_flags_t);
var b : ptr_t; n : 0..WORDS; s : 0..POOL; t : entry_t;
begin
  issued := false;
  if scan_reading then return; endif;

  if scan.valid then
    b := first_set(scan.data, scan_ptr);
    if b < WORD_BITS then
      if credits > 0 & !hold then
        if dq_count + oc_count >= REQ_CREDITS then error "decision without a request credit"; endif;
        dq_lane[dq_count] := queue_at(scan.word, b);
        dq_count := dq_count + 1;
        credits := credits - 1;
        scan.pending := scan.pending + 1;
        scan_ptr := b + 1;
      endif;
      return;
    endif;
  endif;

  n := next_word();
  if n = WORDS then return; endif;

  if scan.valid & n = scan.word then
    if any(scan.data) then
      scan_ptr := 0;
      return;
    endif;
    -- An empty scan word goes to the pool, where it leaves
    s := free_slot();
    if s = POOL then return; endif;
    pool[s] := scan;
    swapped[s] := true;
    undefine_entry(scan);
    undefine scan_ptr;
    return;
  endif;

  s := pool_slot(n);
  if s < POOL & FAULT != FAULT_DR06R then
    t := pool[s];
    pool[s] := scan;
    if !pool[s].valid then undefine_entry(pool[s]); endif;
    scan := t;
    scan_ptr := 0;
    swapped[s] := true;
    return;
  endif;

  s := free_slot();
  if scan.valid & s = POOL then return; endif;
  if scan.valid then
    pool[s] := scan;
    swapped[s] := true;
  endif;

  -- Read issued: resident from this cycle, data registered at the end of the next
  read_data := a_ram[n];
  scan.valid := true;
  scan.word := n;
  scan.data := zero_bits();
  scan.pending := 0;
  scan.changed := false;
  scan_ptr := 0;
  scan_reading := true;
  issued := true;
  written_back[n] := false;
end;

-- POOL EXIT

-- One word a cycle leaves the pool once its last outcome is in
procedure pool_exit(var port_used : boolean; hit : slot_flags_t; swapped : slot_flags_t);
begin
  for s : slot_t do
    if pool[s].valid then
      if pool[s].pending = 0 & !hit[s] & !swapped[s] then
        if !any(pool[s].data) then
          a_summary[pool[s].word] := false;
          undefine_entry(pool[s]);
          return;
        elsif !pool[s].changed then
          undefine_entry(pool[s]);
          return;
        elsif !port_used then
          port_used := true;
          if written_back[pool[s].word] then error "second write-back in one visit"; endif;
          written_back[pool[s].word] := true;
          a_ram[pool[s].word] := pool[s].data;
          undefine_entry(pool[s]);
          return;
        endif;
      endif;
    endif;
  endfor;
end;

-- SWEEP

-- Read of the next deferred word; its D summary bit is cleared in the same cycle
procedure sweep_read(d_before : words_t);
begin
  for i : 0..WORDS-1 do
    if i >= sweep_ptr & d_summary[i] & sweep_phase = SW_FIND then
      sweep_word := i;
      sweep_data := d_before[i];
      sweep_ptr := i + 1;
      sweep_phase := SW_APPLY;
      if FAULT != FAULT_CASE1 then d_summary[i] := false; endif;
    endif;
  endfor;
  if sweep_phase = SW_FIND then
    sweep_phase := SW_IDLE;
    undefine sweep_ptr;
  endif;
end;

-- The deferred word is applied to A as an activation of its bits
procedure sweep_apply(var port_used : boolean; var hit : slot_flags_t);
begin
  if apply_set(sweep_word, sweep_data, port_used, hit, true) then
    for b : bit_t do
      if sweep_data[b] then logical_a[queue_at(sweep_word, b)] := true; endif;
    endfor;
    if FAULT = FAULT_CASE1 then
      sweep_phase := SW_CLEAR;
    else
      sweep_phase := SW_FIND;
      undefine sweep_word;
      undefine sweep_data;
    endif;
  endif;
end;

-- Old design: the bits read are cleared after the apply, whatever came since
procedure sweep_clear();
var left : boolean;
begin
  left := false;
  for b : bit_t do
    if sweep_data[b] then d_ram[sweep_word][b] := false; endif;
    if d_ram[sweep_word][b] then left := true; endif;
  endfor;
  d_summary[sweep_word] := left;
  sweep_phase := SW_FIND;
  undefine sweep_word;
  undefine sweep_data;
end;

-- INITIAL STATE

startstate "reset"
begin
  for q : queue_t do
    active[q] := false;
    posted[q] := 0;
    tokens[q] := 1;
    logical_a[q] := false;
  endfor;
  undefine dq_lane;
  dq_count := 0;
  undefine oc_lane;
  oc_count := 0;
  undefine outbox;
  outbox_count := 0;
  bank_act_credits := ACT_CREDITS;
  undefine act_lane;
  act_lane_count := 0;
  requests := 0;

  for w : word_t do
    a_ram[w] := zero_bits();
    d_ram[w] := zero_bits();
    a_summary[w] := false;
    d_summary[w] := false;
    written_back[w] := false;
  endfor;
  undefine_entry(scan);
  undefine scan_ptr;
  scan_reading := false;
  undefine read_data;
  for s : slot_t do undefine_entry(pool[s]); endfor;
  undefine act_fifo;
  act_fifo_count := 0;
  for w : word_t do pend_valid[w] := false; endfor;
  undefine pend_bits;
  act_valid := false;
  undefine act_word;
  undefine act_bits;
  credits := REQ_CREDITS;
  sweep_phase := SW_IDLE;
  undefine sweep_ptr;
  undefine sweep_word;
  undefine sweep_data;
end;

-- BANK AND TOP

ruleset q : queue_t do
  -- A full activation buffer holds doorbells for idle queues back
  rule "doorbell"
    posted[q] < posted_cap(q) & (active[q] | outbox_count < OUTBOX)
  ==>
  begin
    posted[q] := posted[q] + 1;
    if !active[q] then
      active[q] := true;
      outbox[outbox_count] := q;
      outbox_count := outbox_count + 1;
    endif;
  end;
endruleset;

ruleset miss : boolean do
  rule "bank dequeue"
    dq_count > 0
  ==>
  var q : queue_t; o : outcome_t; n : 0..POSTED_MAX;
  begin
    q := dq_lane[0];
    for i : 0..REQ_CREDITS-1 do
      if i + 1 < dq_count then dq_lane[i] := dq_lane[i+1]; endif;
    endfor;
    undefine dq_lane[dq_count-1];
    dq_count := dq_count - 1;

    o.queue := q;
    o.released := false;
    if !active[q] then
      o.code := NULLQ;
    elsif miss then
      o.code := RETRY;
    else
      n := 1;
      if limited(q) & n > tokens[q] then n := tokens[q]; endif;
      posted[q] := posted[q] - n;
      if limited(q) then tokens[q] := tokens[q] - n; endif;
      o.released := n > 0;
      if posted[q] = 0 then
        o.code := EMPTY;
        active[q] := false;
      elsif limited(q) & tokens[q] = 0 then
        o.code := DEFER;
      else
        o.code := KEEP;
      endif;
    endif;
    oc_lane[oc_count] := o;
    oc_count := oc_count + 1;
  end;
endruleset;

rule "bank sends activation"
  outbox_count > 0 & bank_act_credits > 0
==>
begin
  act_lane[act_lane_count].queue := outbox[0];
  act_lane[act_lane_count].ahead := oc_count;
  act_lane_count := act_lane_count + 1;
  bank_act_credits := bank_act_credits - 1;
  for i : 0..OUTBOX-1 do
    if i + 1 < outbox_count then outbox[i] := outbox[i+1]; endif;
  endfor;
  undefine outbox[outbox_count-1];
  outbox_count := outbox_count - 1;
end;

rule "request leaves the FIFO"
  requests > 0
==>
begin
  requests := requests - 1;
  if credits = REQ_CREDITS then error "request credit returned twice"; endif;
  credits := credits + 1;
end;

rule "refill tick"
  sweep_phase = SW_IDLE & RATE_LIMIT = 1
==>
begin
  for q : queue_t do
    if limited(q) then tokens[q] := 1; endif;
  endfor;
  sweep_phase := SW_FIND;
  sweep_ptr := 0;
end;

-- SCHEDULER CYCLE

ruleset pick : word_t do
ruleset take_oc : boolean do
ruleset take_act : boolean do
ruleset hold : boolean do
ruleset stall : boolean do
  rule "scheduler cycle"
    (take_oc -> oc_count > 0)
    & (pend_valid[pick] | (act_fifo_count > 0 & word_of(act_fifo[0]) = pick)
       | (pick = 0 & act_fifo_count = 0 & forall w : word_t do !pend_valid[w] endforall))
    & (PICK_ANY = 0 -> forall w : word_t do
         (w < pick -> !(pend_valid[w] | (act_fifo_count > 0 & word_of(act_fifo[0]) = w))) endforall)
    & (take_act -> (act_lane_count > 0
                    & (act_lane[0].ahead = 0 | (take_oc & act_lane[0].ahead = 1))))
  ==>
  var o : outcome_t; port_used : boolean;
      hit : slot_flags_t; swapped : slot_flags_t; issued : boolean;
      d_before : words_t; phase : sweep_phase_t; crowded : boolean;
  begin
    port_used := false;
    d_before := d_ram;
    phase := sweep_phase;
    for s : slot_t do
      hit[s] := false;
      swapped[s] := false;
    endfor;

    -- Input registers
    if take_oc then
      o := oc_lane[0];
      for i : 0..REQ_CREDITS-1 do
        if i + 1 < oc_count then oc_lane[i] := oc_lane[i+1]; endif;
      endfor;
      undefine oc_lane[oc_count-1];
      oc_count := oc_count - 1;
      for i : 0..ACT_CREDITS-1 do
        if i < act_lane_count then
          if act_lane[i].ahead > 0 then act_lane[i].ahead := act_lane[i].ahead - 1; endif;
        endif;
      endfor;
    endif;
    if take_act then
      if act_fifo_count = ACT_CREDITS then error "activation without a credit"; endif;
      act_fifo[act_fifo_count] := act_lane[0].queue;
      act_fifo_count := act_fifo_count + 1;
      for i : 0..ACT_CREDITS-1 do
        if i + 1 < act_lane_count then act_lane[i] := act_lane[i+1]; endif;
      endfor;
      undefine act_lane[act_lane_count-1];
      act_lane_count := act_lane_count - 1;
    endif;

    crowded := pool_crowded();

    -- Pending activations and the activation register
    pending_step(pick);

    -- Decision or change of scan word
    host_cycle(hold, issued, swapped);

    -- Sweep read on the D port before this cycle's DEFER
    if phase = SW_FIND & !stall then sweep_read(d_before); endif;

    -- A port: sweep, then an activation unless the pool is crowded, then a write-back
    if phase = SW_APPLY & !stall then sweep_apply(port_used, hit); endif;
    if FAULT = FAULT_DR07 then
      apply_activation(false, port_used, hit);
      if take_oc then apply_outcome(o); endif;
    else
      if take_oc then apply_outcome(o); endif;
      apply_activation(false, port_used, hit);
    endif;
    if !crowded then apply_activation(true, port_used, hit); endif;
    pool_exit(port_used, hit, swapped);
    apply_activation(true, port_used, hit);

    -- Old design only: the D clear waits for a cycle without a DEFER
    if phase = SW_CLEAR & !stall & !(take_oc & o.code = DEFER) then sweep_clear(); endif;

    -- Read data registered
    if scan_reading & !issued then
      for b : bit_t do
        if read_data[b] then scan.data[b] := true; endif;
      endfor;
      scan_reading := false;
      undefine read_data;
    endif;
  end;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

-- PROPERTIES

invariant "one_copy"
  forall w : word_t do
    !(in_scan(w) & pool_slot(w) < POOL)
    & forall s : slot_t do forall t : slot_t do
        (s != t & pool[s].valid & pool[t].valid) -> pool[s].word != pool[t].word
      endforall endforall
  endforall;

invariant "no_lost_activation"
  forall q : queue_t do
    active[q] -> (a_view(q) | d_view(q) | sweep_holds(q) | activation_pending(q) | defer_in_flight(q))
  endforall;

invariant "resident_has_summary"
  forall w : word_t do resident(w) -> a_summary[w] endforall;

invariant "no_stale_bit"
  forall q : queue_t do a_view(q) -> logical_a[q] endforall;

invariant "request_credits_conserved"
  credits + dq_count + oc_count + requests = REQ_CREDITS;

invariant "activation_credits_conserved"
  bank_act_credits + act_lane_count + act_fifo_count = ACT_CREDITS;

liveness "queues_drain" forall q : queue_t do !active[q] endforall;
