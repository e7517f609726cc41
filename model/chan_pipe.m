-- ============================================================================
-- chan_pipe.m : chan_state pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PORTS         : 2;
  CHANNELS      : 2;    -- channel c belongs to port c % PORTS
  RING          : 4;
  BATCH_BEATS   : 3;
  RECORD_BEATS  : 2;
  FRAME_RECORDS : 2;
  FRAMES        : 2;    -- frames of port 0 between two drained states
  SHORT_FRAMES  : 1;    -- frames of the other ports
  QUEUE         : 3;    -- close queue, shared by the ports
  COLUMN        : 2;    -- column buffer beats of a port
  TAGS          : 8;
  READ_DELAY    : 2;    -- rd_req flop to bank read, in edges

  -- The arbiter holds a port from the grant of its bad end beat or abort.
  -- Set false to hold it only from the verdict's own cycle 2.
  HOLD_AT_GRANT : true;

  -- Occupancy counts written beats, so a restore gives back exactly the
  -- beats between the two write pointers. Set false to reserve a record's
  -- whole length at its head.
  OCC_PER_BEAT  : true;

  -- A restore waits until the frame's verdict marker has passed egress.
  -- Set false to start the restores at the verdict.
  MARKER_WAIT   : true;

  -- No beat of a frame is written into the committed copy's open batch,
  -- checked on ring pointers. Set false to admit on occupancy alone.
  GUARD         : true;

type
  port_t     : 0..PORTS-1;
  chan_t     : 0..CHANNELS-1;
  ptr_t      : 0..2*RING-1;
  index_t    : 0..RING-1;
  occ_t      : 0..RING;
  len_t      : 1..RECORD_BEATS;
  open_t     : 0..BATCH_BEATS;
  tag_t      : 0..TAGS-1;
  queue_t    : 0..QUEUE-1;
  pend_t     : 0..FRAME_RECORDS+BATCH_BEATS;
  column_t   : 0..COLUMN-1;

  -- working or committed copy in a word of state macro 0
  copy_t : record
    wr    : ptr_t;
    beats : open_t;
    recs  : open_t;
    tag   : tag_t;
  end;

  word_t : record
    work  : copy_t;
    saved : copy_t;
  end;

  op_kind_t : enum { OP_BEAT, OP_ABORT, OP_RESTORE, OP_SWEEP };

  -- beat on the beat interface, as held in the column buffer
  beat_t : record
    abort : boolean;
    chan  : chan_t;
    head  : boolean;
    len   : len_t;
    end_  : boolean;
    good  : boolean;
  end;

  -- pipeline register of cycle 2
  stage2_t : record
    valid : boolean;
    kind  : op_kind_t;
    port  : port_t;
    chan  : chan_t;
    beat  : beat_t;
    rdata : word_t;
    due   : boolean;    -- sweep: flush deadline passed
  end;

  -- bank write register of cycle 3
  stage3_t : record
    valid : boolean;
    chan  : chan_t;
    index : index_t;
    head  : boolean;
    tag   : tag_t;
  end;

  slot_state_t : enum { FREE, RESERVED, FULL };

  slot_t : record
    state : slot_state_t;
    head  : boolean;
    tag   : tag_t;
  end;

  entry_kind_t : enum { E_CLOSE, E_MARKER };

  -- close queue entry: a closed batch or a verdict marker
  entry_t : record
    kind    : entry_kind_t;
    port    : port_t;
    chan    : chan_t;
    start   : ptr_t;
    beats   : 1..BATCH_BEATS;
    recs    : 1..BATCH_BEATS;
    pending : boolean;
    keep    : boolean;
    restore : boolean;
  end;

  -- partition side of one port
  source_t : record
    column : array [column_t] of beat_t;
    count  : 0..COLUMN;
    frames : 0..FRAMES;
    open   : boolean;
    sent   : 0..FRAME_RECORDS;
    left   : 0..RECORD_BEATS-1;   -- body beats still to send
    chan   : chan_t;
  end;

  -- chan_state flops of one port, and the write builder's pending records
  port_state_t : record
    touched  : array [chan_t] of boolean;
    pending  : array [chan_t] of boolean;   -- restores not yet granted
    restores : 0..CHANNELS;                 -- restores granted, not yet done
    hold     : boolean;
    go       : boolean;                     -- the marker has passed egress
    marked   : boolean;                     -- the frame closed a pending batch
    left     : 0..RECORD_BEATS-1;           -- body beats of the record
    drop     : boolean;                     -- record refused at its head
    tag      : tag_t;                       -- tag of the record
    pend     : pend_t;                      -- records of pending batches read
    pend_tag : tag_t;                       -- tag of the first of them
  end;

var
  source   : array [port_t] of source_t;
  ports    : array [port_t] of port_state_t;
  macro    : array [chan_t] of word_t;
  current  : array [chan_t] of word_t;     -- state of an unpipelined design
  occ      : array [chan_t] of occ_t;
  ring     : array [chan_t] of array [index_t] of slot_t;
  rd       : array [chan_t] of ptr_t;
  expect   : array [chan_t] of tag_t;
  queue    : array [queue_t] of entry_t;
  count    : 0..QUEUE;
  batch    : entry_t;                      -- batch being read by egress
  s2       : stage2_t;
  s3       : stage3_t;
  bypass   : word_t;
  bypass_c : chan_t;
  bypass_v : boolean;
  reading  : boolean;                      -- egress read in flight
  read_t   : 0..READ_DELAY;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function owner(c : chan_t) : port_t;
begin
  return c % PORTS;
end;

function ptr_add(p : ptr_t; n : 0..2*RING) : ptr_t;
begin
  return (p + n) % (2*RING);
end;

function ptr_diff(a : ptr_t; b : ptr_t) : 0..2*RING-1;
begin
  return (a + 2*RING - b) % (2*RING);
end;

function used_slots(c : chan_t) : occ_t;
var n : occ_t;
begin
  n := 0;
  for k : index_t do
    if ring[c][k].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function frame_limit(p : port_t) : 1..FRAMES;
begin
  return (p = 0 ? FRAMES : SHORT_FRAMES);
end;

function any_pending(p : port_t) : boolean;
begin
  for c : chan_t do
    if ports[p].pending[c] then
      return true;
    endif;
  endfor;
  return false;
end;

function any_touched(p : port_t) : boolean;
begin
  for c : chan_t do
    if ports[p].touched[c] then
      return true;
    endif;
  endfor;
  return false;
end;

function marker_queued(p : port_t) : boolean;
begin
  for i : queue_t do
    if i < count & queue[i].kind = E_MARKER & queue[i].port = p then
      return true;
    endif;
  endfor;
  return false;
end;

-- ring index k lies in the committed copy's open batch of a touched channel
function guarded(c : chan_t; k : index_t) : boolean;
begin
  if !ports[owner(c)].touched[c] | isundefined(current[c].saved.beats) then
    return false;
  endif;
  return ptr_diff(k, ptr_diff(current[c].saved.wr, current[c].saved.beats) % RING) % RING
         < current[c].saved.beats;
end;

-- The committed copy is a don't-care while its channel is untouched.
function same_state(a : word_t; b : word_t; touched : boolean) : boolean;
begin
  return a.work = b.work & (!touched | a.saved = b.saved);
end;

-- close queue entries that an operation can push, a close and a marker
function beat_pushes(b : beat_t) : 0..2;
begin
  if b.abort then
    return 1;
  endif;
  return (b.head ? 1 : 0) + (b.end_ ? 1 : 0);
end;

function stage2_pushes() : 0..2;
begin
  if !s2.valid | s2.kind = OP_RESTORE then
    return 0;
  elsif s2.kind = OP_SWEEP then
    return 1;
  endif;
  return beat_pushes(s2.beat);
end;

-- The arbiter and the sweeper hold while the close queue lacks room for the
-- pushes of the operation in cycle 2 and of the one they would start.
function grant_ok(grant : 0..PORTS; sweep_c : chan_t; due : boolean; restore_c : chan_t) : boolean;
begin
  if grant = PORTS then
    return restore_c = 0 & (due | sweep_c = 0)
           & (due -> (current[sweep_c].work.beats > 0 & count + stage2_pushes() + 1 <= QUEUE));
  endif;
  if sweep_c != 0 | due then
    return false;
  endif;
  if ports[grant].hold then
    return ports[grant].go & owner(restore_c) = grant & ports[grant].pending[restore_c];
  endif;
  return restore_c = 0 & source[grant].count > 0
         & count + stage2_pushes() + beat_pushes(source[grant].column[0]) <= QUEUE;
end;

procedure queue_push(e : entry_t);
begin
  assert count < QUEUE "push into a full close queue";
  queue[count] := e;
  count := count + 1;
end;

procedure queue_pop();
begin
  for j : queue_t do
    if j + 1 < count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  undefine queue[count - 1];
  count := count - 1;
end;

procedure pop_column(p : port_t);
begin
  for k : column_t do
    if k + 1 < source[p].count then
      source[p].column[k] := source[p].column[k + 1];
    endif;
  endfor;
  undefine source[p].column[source[p].count - 1];
  source[p].count := source[p].count - 1;
end;

-- free slots keep their beat only while a restore may reopen them
procedure forget_free(c : chan_t);
begin
  for k : index_t do
    if ring[c][k].state = FREE then
      undefine ring[c][k];
      ring[c][k].state := FREE;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Cycle 2: compute on the word read at edge 2 or bypassed
-- ----------------------------------------------------------------------------
procedure close_batch(p : port_t; c : chan_t; var w : word_t; is_pending : boolean);
var e : entry_t;
begin
  undefine e;
  e.kind    := E_CLOSE;
  e.port    := p;
  e.chan    := c;
  e.start   := ptr_diff(w.work.wr, w.work.beats);
  e.beats   := w.work.beats;
  e.recs    := w.work.recs;
  e.pending := is_pending;
  queue_push(e);
  if is_pending then
    ports[p].marked := true;
  endif;
  w.work.beats := 0;
  w.work.recs  := 0;
end;

procedure reserve_beat(p : port_t; c : chan_t; var w : word_t; head : boolean);
var index : index_t;
begin
  index := w.work.wr % RING;
  assert ring[c][index].state = FREE "ring slot taken while it is not free";
  ring[c][index].state := RESERVED;
  s3.valid := true;
  s3.chan  := c;
  s3.index := index;
  s3.head  := head;
  s3.tag   := ports[p].tag;
  w.work.wr    := ptr_add(w.work.wr, 1);
  w.work.beats := w.work.beats + 1;
  if OCC_PER_BEAT then
    occ[c] := occ[c] + 1;
  endif;
end;

-- A frame end pushes a marker when the frame closed a pending batch or a
-- restore waits for its verdict.
procedure verdict(p : port_t; good : boolean);
var e : entry_t;
begin
  alias pt : ports[p] do
    if good then
      for c : chan_t do
        if pt.touched[c] then
          undefine macro[c].saved;
          undefine current[c].saved;
          forget_free(c);
        endif;
        pt.touched[c] := false;
      endfor;
    else
      for c : chan_t do
        pt.pending[c] := pt.touched[c];
      endfor;
      pt.hold := any_pending(p);
      pt.go   := !MARKER_WAIT & pt.hold;
    endif;
    if pt.marked | (!good & any_pending(p)) then
      undefine e;
      e.kind    := E_MARKER;
      e.port    := p;
      e.keep    := good;
      e.restore := !good & any_pending(p);
      queue_push(e);
    endif;
    pt.marked := false;
  endalias;
end;

procedure do_beat(p : port_t; c : chan_t; b : beat_t; var w : word_t);
var first : boolean;
var closing : boolean;
var only_committed : boolean;
var guard_ok : boolean;
begin
  alias pt : ports[p] do
    assert !any_pending(p) & pt.restores = 0 "beat of a port whose restores are not done";
    if b.head then
      assert pt.left = 0 "record head inside a record";
      pt.left := b.len - 1;
      first := !pt.touched[c];
      pt.touched[c] := true;
      closing := w.work.beats + b.len > BATCH_BEATS;

      -- the open batch holds only the committed records, which a close
      -- releases
      only_committed := false;
      guard_ok := true;
      if !first then
        if w.saved.beats > 0 then
          only_committed := ptr_diff(w.work.wr, w.work.beats) = ptr_diff(w.saved.wr, w.saved.beats)
                            & w.work.beats = w.saved.beats;
          guard_ok := !GUARD | (closing & only_committed)
                      | ptr_diff(w.work.wr, w.saved.wr) + b.len <= RING - w.saved.beats;
        endif;
      endif;

      if occ[c] + b.len <= RING & guard_ok then
        pt.drop := false;
        if closing then
          close_batch(p, c, w, !first & !only_committed);
          if only_committed then
            w.saved.beats := 0;
            w.saved.recs  := 0;
            forget_free(c);
          endif;
        endif;
        if first then
          w.saved := w.work;
        endif;
        pt.tag := w.work.tag;
        w.work.tag  := (w.work.tag + 1) % TAGS;
        w.work.recs := w.work.recs + 1;
        if !OCC_PER_BEAT then
          occ[c] := occ[c] + b.len;
        endif;
        reserve_beat(p, c, w, true);
      else
        pt.drop := true;
        if first then
          w.saved := w.work;
        endif;
      endif;
    else
      assert pt.left > 0 "record beat outside a record";
      pt.left := pt.left - 1;
      if !pt.drop then
        reserve_beat(p, c, w, false);
      endif;
    endif;
    if b.end_ then
      assert pt.left = 0 "frame ends inside a record";
      verdict(p, b.good);
    endif;
  endalias;
end;

-- Every batch closed ahead of the marker has been read and freed, so the
-- ring holds the frame's unclosed beats and the committed open batch, which
-- the guard has kept even where egress freed it.
procedure do_restore(p : port_t; c : chan_t; var w : word_t);
var start : ptr_t;
var age : 0..TAGS-1;
begin
  start := ptr_diff(w.saved.wr, w.saved.beats);
  for k : index_t do
    alias slot : ring[c][k] do
      assert slot.state != RESERVED "restore while a beat of the channel is still to be written";
      if ptr_diff(k, start % RING) % RING < w.saved.beats then
        assert !isundefined(slot.tag) "restore reopens a beat that was never written";
        age := (w.saved.tag + TAGS - slot.tag) % TAGS;
        assert age >= 1 & age <= w.saved.recs "restore reopens a beat that the frame overwrote";
        slot.state := FULL;
      else
        undefine slot;
        slot.state := FREE;
      endif;
    endalias;
  endfor;
  occ[c] := w.saved.beats;
  rd[c]  := start;
  w.work := w.saved;
  ports[p].touched[c] := false;
  ports[p].restores := ports[p].restores - 1;
  if ports[p].restores = 0 & !any_pending(p) then
    ports[p].hold := false;
    ports[p].go   := false;
  endif;
end;

procedure do_sweep(p : port_t; c : chan_t; due : boolean; var w : word_t);
begin
  if !ports[p].touched[c] & due & w.work.beats > 0 then
    close_batch(p, c, w, false);
  endif;
end;

procedure cycle2();
var w : word_t;
begin
  if s2.valid & s2.kind = OP_ABORT then
    ports[s2.port].left := 0;
    ports[s2.port].drop := false;
    verdict(s2.port, false);
    undefine bypass;
    undefine bypass_c;
    bypass_v := false;
  elsif s2.valid then
    alias c : s2.chan; p : s2.port do
      if bypass_v & bypass_c = c then
        w := bypass;
      else
        w := s2.rdata;
      endif;
      assert same_state(w, current[c], ports[p].touched[c]) "cycle 2 sees a stale channel state";

      switch s2.kind
      case OP_BEAT:
        do_beat(p, c, s2.beat, w);
      case OP_RESTORE:
        do_restore(p, c, w);
      case OP_SWEEP:
        do_sweep(p, c, s2.due, w);
      endswitch;

      if !ports[p].touched[c] then
        undefine w.saved;
      endif;
      current[c] := w;
      bypass     := w;
      bypass_c   := c;
      bypass_v   := true;
      macro[c]   := w;
    endalias;
  else
    undefine bypass;
    undefine bypass_c;
    bypass_v := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Edge 4: bank write
-- ----------------------------------------------------------------------------
procedure bank_write();
begin
  if s3.valid then
    alias slot : ring[s3.chan][s3.index] do
      assert slot.state = RESERVED "bank write to a slot not reserved";
      slot.state := FULL;
      slot.head  := s3.head;
      slot.tag   := s3.tag;
    endalias;
  endif;
  undefine s3;
  s3.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Egress: ring read READ_DELAY edges after rd_req, then free
-- ----------------------------------------------------------------------------
-- Reads the batch from the banks as they were before this edge's writes. A
-- pending batch's records reach the host only with a good marker.
procedure egress_read();
var index : index_t;
var heads : 0..BATCH_BEATS;
var c : chan_t;
var p : port_t;
var last : tag_t;
begin
  c := batch.chan;
  p := batch.port;
  assert batch.start = rd[c] "batch does not start at the read pointer";
  heads := 0;
  undefine last;
  for k : 0..BATCH_BEATS-1 do
    if k < batch.beats then
      index := ptr_add(batch.start, k) % RING;
      alias slot : ring[c][index]; pt : ports[p] do
        assert slot.state = FULL "ring read of a beat not yet written";
        if slot.head then
          if batch.pending then
            if pt.pend = 0 then
              pt.pend_tag := slot.tag;
            else
              assert slot.tag = (pt.pend_tag + pt.pend) % TAGS "pending records out of order";
            endif;
            pt.pend := pt.pend + 1;
          else
            assert pt.pend = 0 "committed batch read behind pending records";
            assert slot.tag = expect[c] "host receives a record out of order";
            expect[c] := (expect[c] + 1) % TAGS;
          endif;
          last  := slot.tag;
          heads := heads + 1;
        else
          assert k > 0 "batch starts inside a record";
          assert slot.tag = last "beats of two records mixed";
        endif;
        slot.state := FREE;
        if !guarded(c, index) then
          undefine slot.head;
          undefine slot.tag;
        endif;
      endalias;
    endif;
  endfor;
  assert heads = batch.recs "record count of the batch is wrong";
  rd[c] := ptr_add(rd[c], batch.beats);
end;

-- free_valid reaches the occupancy flops after the compute of this edge
procedure egress_free();
var c : chan_t;
begin
  c := batch.chan;
  assert batch.beats <= occ[c] "free of more beats than the ring holds";
  occ[c] := occ[c] - batch.beats;
  undefine batch;
  reading := false;
  read_t  := 0;
end;

-- The marker passes egress behind every batch ahead of it. It releases or
-- drops the port's pending records and lets a waiting restore start.
procedure egress_marker();
begin
  alias e : queue[0]; pt : ports[queue[0].port] do
    if e.keep & pt.pend > 0 then
      for c : chan_t do
        if owner(c) = e.port then
          assert pt.pend_tag = expect[c] "host receives a record out of order";
          expect[c] := (expect[c] + pt.pend) % TAGS;
        endif;
      endfor;
    endif;
    pt.pend := 0;
    undefine pt.pend_tag;
    if e.restore then
      pt.go := true;
    endif;
  endalias;
  queue_pop();
end;

-- ----------------------------------------------------------------------------
-- Partition: beats into the column buffer
-- ----------------------------------------------------------------------------
ruleset p : port_t; c : chan_t; len : len_t; end_ : boolean; good : boolean do
  rule "partition sends a record head"
    owner(c) = p & source[p].count < COLUMN & source[p].left = 0
    & (source[p].open | source[p].frames < frame_limit(p))
    & (end_ -> len = 1)
    & ((source[p].sent + 1 = FRAME_RECORDS & len = 1) -> end_)
    & (good -> end_)
  ==>
  begin
    alias s : source[p]; b : source[p].column[source[p].count] do
      if !s.open then
        s.open   := true;
        s.frames := s.frames + 1;
      endif;
      b.abort := false;
      b.chan  := c;
      b.head  := true;
      b.len   := len;
      b.end_  := end_;
      b.good  := good;
      s.count := s.count + 1;
      s.sent  := s.sent + 1;
      s.left  := len - 1;
      s.chan  := c;
      if end_ then
        s.open := false;
        s.sent := 0;
      endif;
      if s.left = 0 then
        undefine s.chan;
      endif;
    endalias;
  end;
endruleset;

ruleset p : port_t; end_ : boolean; good : boolean do
  rule "partition sends a record beat"
    source[p].count < COLUMN & source[p].left > 0
    & (end_ -> source[p].left = 1)
    & ((source[p].left = 1 & source[p].sent = FRAME_RECORDS) -> end_)
    & (good -> end_)
  ==>
  begin
    alias s : source[p]; b : source[p].column[source[p].count] do
      b.abort := false;
      b.chan  := s.chan;
      b.head  := false;
      undefine b.len;
      b.end_  := end_;
      b.good  := good;
      s.count := s.count + 1;
      s.left  := s.left - 1;
      if s.left = 0 then
        undefine s.chan;
      endif;
      if end_ then
        s.open := false;
        s.sent := 0;
      endif;
    endalias;
  end;
endruleset;

-- An abort may follow any beat of a frame, including one inside a record.
ruleset p : port_t do
  rule "partition sends an abort"
    source[p].count < COLUMN & source[p].open
  ==>
  begin
    alias s : source[p]; b : source[p].column[source[p].count] do
      undefine b;
      b.abort := true;
      b.chan  := p;
      b.end_  := true;
      b.good  := false;
      s.count := s.count + 1;
      s.open  := false;
      s.sent  := 0;
      s.left  := 0;
      undefine s.chan;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core clock: one rule per cycle, with the arbiter's and sweeper's choices
-- ----------------------------------------------------------------------------
-- grant is the port whose beat or restore takes cycle 1, or PORTS for a free
-- cycle, which the sweeper takes on sweep_c when due. A sweep of an empty
-- batch changes nothing, so it is left out, and a stuck state then shows as
-- stuttering. take is whether egress takes the head of the close queue.
ruleset grant : 0..PORTS; sweep_c : chan_t; due : boolean; restore_c : chan_t; take : boolean do
  rule "core cycle"
    grant_ok(grant, sweep_c, due, restore_c) & (take -> (!reading & count > 0))
  ==>
  var next : stage2_t;
  var freeing : boolean;
  begin
    -- cycle 1: pick the operation whose word is read at the coming edge
    undefine next;
    next.valid := false;
    if grant < PORTS then
      next.valid := true;
      next.port  := grant;
      if ports[grant].hold then
        next.kind := OP_RESTORE;
        next.chan := restore_c;
        ports[grant].pending[restore_c] := false;
        ports[grant].restores := ports[grant].restores + 1;
      else
        next.beat := source[grant].column[0];
        next.chan := next.beat.chan;
        next.kind := (next.beat.abort ? OP_ABORT : OP_BEAT);
        if HOLD_AT_GRANT & next.beat.end_ & !next.beat.good then
          ports[grant].hold := true;
        endif;
        pop_column(grant);
      endif;
    elsif due then
      next.valid := true;
      next.kind  := OP_SWEEP;
      next.port  := owner(sweep_c);
      next.chan  := sweep_c;
      next.due   := true;
    endif;

    -- egress: bank read READ_DELAY edges after the take, from pre-edge state
    freeing := false;
    if reading then
      if read_t = 1 then
        egress_read();
        freeing := true;
      else
        read_t := read_t - 1;
      endif;
    endif;
    if take then
      if queue[0].kind = E_CLOSE then
        batch   := queue[0];
        reading := true;
        read_t  := READ_DELAY;
        queue_pop();
      else
        egress_marker();
      endif;
    endif;

    -- edge: bank write of cycle 3, compute of cycle 2, macro write and read
    bank_write();
    cycle2();
    if freeing then
      egress_free();
    endif;
    if next.valid then
      if s2.valid & s2.kind != OP_ABORT & s2.chan = next.chan then
        undefine next.rdata;
      else
        next.rdata := macro[next.chan];
      endif;
    endif;
    s2 := next;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Drained: check the host has every committed record, start again
-- ----------------------------------------------------------------------------
procedure reset_all();
begin
  for p : port_t do
    undefine source[p];
    source[p].count  := 0;
    source[p].frames := 0;
    source[p].open   := false;
    source[p].sent   := 0;
    source[p].left   := 0;
    undefine ports[p];
    for c : chan_t do
      ports[p].touched[c] := false;
      ports[p].pending[c] := false;
    endfor;
    ports[p].restores := 0;
    ports[p].hold   := false;
    ports[p].go     := false;
    ports[p].marked := false;
    ports[p].left   := 0;
    ports[p].drop   := false;
    ports[p].pend   := 0;
  endfor;
  for c : chan_t do
    undefine macro[c];
    macro[c].work.wr    := 0;
    macro[c].work.beats := 0;
    macro[c].work.recs  := 0;
    macro[c].work.tag   := 0;
    current[c] := macro[c];
    occ[c]     := 0;
    rd[c]      := 0;
    expect[c]  := 0;
    undefine ring[c];
    for k : index_t do
      ring[c][k].state := FREE;
    endfor;
  endfor;
  undefine queue;
  count := 0;
  undefine batch;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine bypass;
  undefine bypass_c;
  bypass_v := false;
  reading  := false;
  read_t   := 0;
end;

rule "drained"
  forall p : port_t do
    source[p].frames = frame_limit(p) & !source[p].open & source[p].count = 0
    & !ports[p].hold & ports[p].pend = 0
  endforall
  & forall c : chan_t do current[c].work.beats = 0 endforall
  & !s2.valid & !s3.valid & !reading & count = 0
==>
begin
  for c : chan_t do
    assert expect[c] = current[c].work.tag "committed record never reached the host";
    assert occ[c] = 0 "ring not empty after the drain";
  endfor;
  reset_all();
end;

startstate
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "occupancy counts reserved and written slots"
  OCC_PER_BEAT -> forall c : chan_t do occ[c] = used_slots(c) endforall;

invariant "ring holds the beats between read and write pointers"
  forall c : chan_t do ptr_diff(current[c].work.wr, rd[c]) = used_slots(c) endforall;

invariant "pending records only while their frame or its marker is on the way"
  forall p : port_t do
    ports[p].pend > 0 -> (any_touched(p) | marker_queued(p))
  endforall;
