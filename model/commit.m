-- ============================================================================
-- commit.m : frame commit, ring and batch protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PORTS         : 2;
  CHANNELS      : 2;    -- local channels of each port
  RING          : 4;    -- ring beats of a channel
  BATCH_BEATS   : 3;    -- record beats of a batch
  RECORD_BEATS  : 2;
  FRAME_RECORDS : 2;    -- records of a frame on port 0
  SHORT_RECORDS : 1;    -- records of a frame on the other ports
  FRAMES        : 2;    -- frames of a port between two drained states
  QUEUE         : 2;    -- closed batches waiting in a port's queue
  TAGS          : 8;    -- record tags, more than a ring holds records
  SLOTS         : 2;    -- host slots of a channel
  DESC_ENTRIES  : 2;    -- batches listed by one descriptor

  -- The committed copy is taken after a close that the first record makes.
  -- Set false to copy before the close: a bad verdict then reopens the batch
  -- that the close released.
  COPY_AFTER_CLOSE : true;

type
  port_t        : 0..PORTS-1;
  chan_t        : scalarset(CHANNELS);
  ptr_t         : 0..2*RING-1;
  index_t       : 0..RING-1;
  occ_t         : 0..RING;
  len_t         : 1..RECORD_BEATS;
  open_beats_t  : 0..BATCH_BEATS;
  batch_beats_t : 1..BATCH_BEATS;
  tag_t         : 0..TAGS-1;
  seq_t         : 0..2*SLOTS-1;
  slot_index_t  : 0..SLOTS-1;
  queue_index_t : 0..QUEUE-1;
  desc_index_t  : 0..DESC_ENTRIES-1;

  -- ring beat, with the tag of its record for the checks
  slot_t : record
    full : boolean;
    head : boolean;
    tag  : tag_t;
  end;

  -- ingress word of state macro 0 (working or committed copy)
  ingress_t : record
    wr    : ptr_t;
    beats : open_beats_t;
    recs  : open_beats_t;
    tag   : tag_t;
  end;

  channel_t : record
    work   : ingress_t;
    saved  : ingress_t;
    occ    : occ_t;
    rd     : ptr_t;
    seq    : seq_t;
    ring   : array [index_t] of slot_t;
    expect : tag_t;
    host   : array [slot_index_t] of seq_t;
  end;

  batch_t : record
    chan  : chan_t;
    start : ptr_t;
    beats : batch_beats_t;
    recs  : batch_beats_t;
    held  : boolean;
  end;

  msg_kind_t : enum { MSG_NONE, MSG_RECORD, MSG_ABORT };

  msg_t : record
    kind : msg_kind_t;
    chan : chan_t;
    len  : len_t;
    last : boolean;
    good : boolean;
  end;

  frame_state_t : enum { IDLE, FRAME, RESTORE };

  port_rec_t : record
    out     : msg_t;
    sent    : 0..FRAME_RECORDS;
    open    : boolean;
    frames  : 0..FRAMES;
    state   : frame_state_t;
    touched : array [chan_t] of boolean;
    queue   : array [queue_index_t] of batch_t;
    count   : 0..QUEUE;
  end;

  desc_entry_t : record
    port : port_t;
    chan : chan_t;
    seq  : seq_t;
  end;

var
  ports      : array [port_t] of port_rec_t;
  chans      : array [port_t] of array [chan_t] of channel_t;
  desc       : array [desc_index_t] of desc_entry_t;
  desc_count : 0..DESC_ENTRIES;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function ptr_add(p : ptr_t; n : 0..2*RING) : ptr_t;
begin
  return (p + n) % (2*RING);
end;

function ptr_diff(a : ptr_t; b : ptr_t) : 0..2*RING-1;
begin
  return (a + 2*RING - b) % (2*RING);
end;

function full_slots(p : port_t; c : chan_t) : occ_t;
var n : occ_t;
begin
  n := 0;
  for k : index_t do
    if chans[p][c].ring[k].full then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Ports differ in frame size only to keep the run short, so they are not a
-- scalarset.
function record_limit(p : port_t) : 1..FRAME_RECORDS;
begin
  return (p = 0 ? FRAME_RECORDS : SHORT_RECORDS);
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

function ready(p : port_t; i : queue_index_t) : boolean;
begin
  if i >= ports[p].count | ports[p].queue[i].held then
    return false;
  endif;
  for j : queue_index_t do
    if j < i & ports[p].queue[j].chan = ports[p].queue[i].chan then
      return false;
    endif;
  endfor;
  return true;
end;

function any_ready() : boolean;
begin
  for p : port_t do
    for i : queue_index_t do
      if ready(p, i) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure clear_message(p : port_t);
begin
  undefine ports[p].out;
  ports[p].out.kind := MSG_NONE;
end;

procedure remove_entry(p : port_t; i : queue_index_t);
begin
  for j : queue_index_t do
    if j >= i & j + 1 < ports[p].count then
      ports[p].queue[j] := ports[p].queue[j + 1];
    endif;
  endfor;
  undefine ports[p].queue[ports[p].count - 1];
  ports[p].count := ports[p].count - 1;
end;

-- ----------------------------------------------------------------------------
-- chan_state: batch close, record write, verdict
-- ----------------------------------------------------------------------------
procedure close_batch(p : port_t; c : chan_t; held : boolean);
begin
  alias pt : ports[p]; w : chans[p][c].work do
    assert pt.count < QUEUE "close into a full queue";
    assert w.beats > 0 "close of an empty batch";
    pt.queue[pt.count].chan  := c;
    pt.queue[pt.count].start := ptr_diff(w.wr, w.beats);
    pt.queue[pt.count].beats := w.beats;
    pt.queue[pt.count].recs  := w.recs;
    pt.queue[pt.count].held  := held;
    pt.count := pt.count + 1;
    w.beats := 0;
    w.recs  := 0;
  endalias;
end;

procedure write_record(p : port_t; c : chan_t; len : len_t);
var index : index_t;
begin
  alias ch : chans[p][c] do
    for k : 0..RECORD_BEATS-1 do
      if k < len then
        index := ptr_add(ch.work.wr, k) % RING;
        assert !ch.ring[index].full "ring slot written while it is not free";
        ch.ring[index].full := true;
        ch.ring[index].head := (k = 0);
        ch.ring[index].tag  := ch.work.tag;
      endif;
    endfor;
    ch.work.wr    := ptr_add(ch.work.wr, len);
    ch.work.beats := ch.work.beats + len;
    ch.work.recs  := ch.work.recs + 1;
    ch.work.tag   := (ch.work.tag + 1) % TAGS;
    ch.occ        := ch.occ + len;
  endalias;
end;

procedure verdict(p : port_t; good : boolean);
var i : 0..QUEUE;
begin
  alias pt : ports[p] do
    assert pt.state = FRAME "verdict outside a frame";
    if good then
      for j : queue_index_t do
        if j < pt.count then
          pt.queue[j].held := false;
        endif;
      endfor;
      for c : chan_t do
        if pt.touched[c] then
          undefine chans[p][c].saved;
        endif;
        pt.touched[c] := false;
      endfor;
      pt.state := IDLE;
    else
      i := 0;
      while i < pt.count do
        if pt.queue[i].held then
          remove_entry(p, i);
        else
          i := i + 1;
        endif;
      endwhile;
      if any_touched(p) then
        pt.state := RESTORE;
      else
        pt.state := IDLE;
      endif;
    endif;
  endalias;
end;

procedure take_record(p : port_t);
var c : chan_t;
var len : len_t;
var first : boolean;
var closing : boolean;
begin
  c   := ports[p].out.chan;
  len := ports[p].out.len;
  alias pt : ports[p]; ch : chans[p][c] do
    switch pt.state
    case IDLE:
      pt.state := FRAME;
    case FRAME:
    else
      error "record while the port is restoring";
    endswitch;

    -- lazy commit at the first touch
    first := !pt.touched[c];
    if first then
      pt.touched[c] := true;
      if !COPY_AFTER_CLOSE then
        ch.saved := ch.work;
      endif;
    endif;

    -- admission, close by size, write
    closing := ch.work.beats + len > BATCH_BEATS;
    if ch.occ + len <= RING & !(closing & pt.count = QUEUE) then
      if closing then
        close_batch(p, c, !first);
      endif;
      if first & COPY_AFTER_CLOSE then
        ch.saved := ch.work;
      endif;
      write_record(p, c, len);
    elsif first & COPY_AFTER_CLOSE then
      ch.saved := ch.work;
    endif;

    if pt.out.last then
      verdict(p, pt.out.good);
    endif;
  endalias;
  clear_message(p);
end;

-- ----------------------------------------------------------------------------
-- Write builder: descriptor after data
-- ----------------------------------------------------------------------------
procedure post_descriptor();
begin
  for i : desc_index_t do
    if i < desc_count then
      alias e : desc[i] do
        assert !isundefined(chans[e.port][e.chan].host[e.seq % SLOTS])
               & chans[e.port][e.chan].host[e.seq % SLOTS] = e.seq
               "descriptor lists a batch whose host slot holds another batch";
      endalias;
      undefine desc[i];
    endif;
  endfor;
  desc_count := 0;
end;

procedure reset_all();
begin
  for p : port_t do
    undefine ports[p];
    ports[p].out.kind := MSG_NONE;
    ports[p].sent     := 0;
    ports[p].open     := false;
    ports[p].frames   := 0;
    ports[p].state    := IDLE;
    ports[p].count    := 0;
    for c : chan_t do
      ports[p].touched[c] := false;
      undefine chans[p][c];
      chans[p][c].work.wr    := 0;
      chans[p][c].work.beats := 0;
      chans[p][c].work.recs  := 0;
      chans[p][c].work.tag   := 0;
      chans[p][c].occ        := 0;
      chans[p][c].rd         := 0;
      chans[p][c].seq        := 0;
      chans[p][c].expect     := 0;
      for k : index_t do
        chans[p][c].ring[k].full := false;
      endfor;
    endfor;
  endfor;
  undefine desc;
  desc_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Partition: records and verdicts on the beat interface
-- ----------------------------------------------------------------------------
ruleset p : port_t; c : chan_t; len : len_t; last : boolean; good : boolean do
  rule "partition sends a record"
    ports[p].out.kind = MSG_NONE
    & (ports[p].open | ports[p].frames < FRAMES)
    & (last | ports[p].sent + 1 < record_limit(p))
    & (last | !good)
  ==>
  begin
    alias pt : ports[p] do
      if !pt.open then
        pt.open   := true;
        pt.frames := pt.frames + 1;
      endif;
      pt.out.kind := MSG_RECORD;
      pt.out.chan := c;
      pt.out.len  := len;
      pt.out.last := last;
      pt.out.good := good;
      if last then
        pt.open := false;
        pt.sent := 0;
      else
        pt.sent := pt.sent + 1;
      endif;
    endalias;
  end;
endruleset;

-- An abort can end a frame that has sent no record yet (staging FIFO full at
-- its first record), so the top sees it while idle.
ruleset p : port_t do
  rule "partition sends an abort"
    ports[p].out.kind = MSG_NONE
    & (ports[p].open | ports[p].frames < FRAMES)
  ==>
  begin
    alias pt : ports[p] do
      if !pt.open then
        pt.frames := pt.frames + 1;
      endif;
      pt.out.kind := MSG_ABORT;
      pt.open := false;
      pt.sent := 0;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- chan_state: beat interface, restore, flush sweeper
-- ----------------------------------------------------------------------------
ruleset p : port_t do
  rule "top takes a message"
    ports[p].out.kind != MSG_NONE & ports[p].state != RESTORE
  ==>
  begin
    switch ports[p].out.kind
    case MSG_RECORD:
      take_record(p);
    case MSG_ABORT:
      if ports[p].state = FRAME then
        verdict(p, false);
      endif;
      clear_message(p);
    else
      error "unexpected message on the beat interface";
    endswitch;
  end;
endruleset;

ruleset p : port_t; c : chan_t do
  rule "restore a touched channel"
    ports[p].state = RESTORE & ports[p].touched[c]
  ==>
  var n : 0..2*RING-1;
  begin
    alias ch : chans[p][c] do
      n := ptr_diff(ch.work.wr, ch.saved.wr);
      assert n <= ch.occ "restore of more beats than the ring holds";
      for k : 0..RING-1 do
        if k < n then
          assert ch.ring[ptr_add(ch.saved.wr, k) % RING].full "restore of a free slot";
          undefine ch.ring[ptr_add(ch.saved.wr, k) % RING];
          ch.ring[ptr_add(ch.saved.wr, k) % RING].full := false;
        endif;
      endfor;
      ch.occ  := ch.occ - n;
      ch.work := ch.saved;
      undefine ch.saved;
    endalias;
    ports[p].touched[c] := false;
    if !any_touched(p) then
      ports[p].state := IDLE;
    endif;
  end;

  rule "sweeper closes a batch"
    !ports[p].touched[c] & chans[p][c].work.beats > 0 & ports[p].count < QUEUE
  ==>
  begin
    close_batch(p, c, false);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- egress_sched and host: read, free, post
-- ----------------------------------------------------------------------------
ruleset p : port_t; i : queue_index_t do
  rule "egress posts a batch"
    ready(p, i)
  ==>
  var c : chan_t;
  var index : index_t;
  var heads : 0..BATCH_BEATS;
  begin
    c := ports[p].queue[i].chan;
    alias b : ports[p].queue[i]; ch : chans[p][c] do
      assert b.start = ch.rd "batch does not start at the ring's read pointer";
      assert b.beats <= ch.occ "free of more beats than the ring holds";
      heads := 0;
      for k : 0..BATCH_BEATS-1 do
        if k < b.beats then
          index := ptr_add(b.start, k) % RING;
          assert ch.ring[index].full "batch reads a free slot";
          if ch.ring[index].head then
            assert ch.ring[index].tag = ch.expect "host receives a record out of order";
            ch.expect := (ch.expect + 1) % TAGS;
            heads := heads + 1;
          else
            assert k > 0 "batch starts inside a record";
            assert ch.ring[index].tag = (ch.expect + TAGS - 1) % TAGS "record beats of two records mixed";
          endif;
          undefine ch.ring[index];
          ch.ring[index].full := false;
        endif;
      endfor;
      assert heads = b.recs "record count of the batch is wrong";
      ch.occ := ch.occ - b.beats;
      ch.rd  := ptr_add(ch.rd, b.beats);
      ch.host[ch.seq % SLOTS] := ch.seq;
      desc[desc_count].port := p;
      desc[desc_count].chan := c;
      desc[desc_count].seq  := ch.seq;
      desc_count := desc_count + 1;
      ch.seq := (ch.seq + 1) % (2*SLOTS);
    endalias;
    remove_entry(p, i);
    if desc_count = DESC_ENTRIES then
      post_descriptor();
    endif;
  end;
endruleset;

rule "descriptor when no batch is ready"
  desc_count > 0 & !any_ready()
==>
begin
  post_descriptor();
end;

-- Every port has sent its frames and everything has drained: check that the
-- host holds every committed record, then start again from reset, since the
-- pointers and tags of a drained state add nothing but their offsets.
rule "drained"
  forall p : port_t do
    ports[p].frames = FRAMES & !ports[p].open & ports[p].out.kind = MSG_NONE
    & ports[p].state = IDLE & ports[p].count = 0
    & forall c : chan_t do chans[p][c].work.beats = 0 endforall
  endforall
  & desc_count = 0
==>
begin
  for p : port_t do
    for c : chan_t do
      assert chans[p][c].expect = chans[p][c].work.tag "committed record never reached the host";
      assert chans[p][c].occ = 0 "ring not empty after the drain";
    endfor;
  endfor;
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "occupancy counts the full ring slots"
  forall p : port_t do forall c : chan_t do
    chans[p][c].occ = full_slots(p, c)
  endforall endforall;

invariant "ring holds exactly the beats between read and write pointers"
  forall p : port_t do forall c : chan_t do
    ptr_diff(chans[p][c].work.wr, chans[p][c].rd) = chans[p][c].occ
  endforall endforall;

invariant "held batches only during a frame"
  forall p : port_t do forall i : queue_index_t do
    (i < ports[p].count & ports[p].queue[i].held) -> ports[p].state = FRAME
  endforall endforall;

invariant "idle port has no touched channel"
  forall p : port_t do
    ports[p].state = IDLE -> forall c : chan_t do !ports[p].touched[c] endforall
  endforall;
