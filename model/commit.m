-- ============================================================================
-- commit.m : frame commit, ring, batch and descriptor protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PORTS          : 2;
  CHANNELS       : 2;    -- local channels of each port
  RING           : 4;    -- ring beats of a channel
  BATCH_BEATS    : 2;    -- record beats of a batch
  SEGMENT_BEATS  : 2;    -- a segment that is not a message's last
  SHORT_BEATS    : 1;    -- a one-segment message, and a last segment
  LONG_SEGMENTS  : 3;    -- 2 + 2 + 1 beats, more than a ring holds
  FRAME_RECORDS  : 4;    -- records of a frame on port 0
  SHORT_RECORDS  : 1;    -- records of a frame on the other ports
  FRAMES         : 2;    -- frames of port 0 between two drained states
  SHORT_FRAMES   : 1;    -- frames of the other ports
  QUEUE          : 4;    -- close queue, shared
  QUEUE_ROOM     : 2;    -- pushes of one operation
  POOL           : 2;    -- pending entries, shared
  SLOTS          : 4;    -- host slots of a channel
  DESC_ENTRIES   : 2;    -- batches listed by one descriptor
  SEQS           : 16;   -- sequence tags, kept modulo this
  SERIALS        : 8;    -- records of a channel between two drained states

  -- The arbiter holds a port after every end beat until chan_state has
  -- decided whether a restore follows. Set false to hold only for a bad end
  -- beat, an abort or a channel that an earlier record spoiled, which is all
  -- the arbiter can see at the grant.
  HOLD_EVERY_END : true;

  -- A batch that holds no pending record gets no entry while released
  -- pending entries of its channel still wait to join the descriptor.
  -- Set false to add it as soon as its data is pushed.
  JOIN_IN_ORDER  : true;

  -- chan_state counts a released entry until it has joined the descriptor,
  -- since it holds its place in the pool until then. Set false to count it
  -- off at its release.
  COUNT_TO_JOIN  : true;

  -- A port reset ends the frame in progress with an abort beat. Set false to
  -- empty the staging FIFO without one.
  PORT_ABORT     : true;

  -- A core reset makes every partition drop its frame in progress. Set false
  -- to let a partition go on with that frame after the reset.
  CORE_DROP      : true;

  -- A pending batch lost to a PCIe reset is counted back to chan_state. Set
  -- false to leave it counted.
  LOST_COUNTED   : true;

  -- A bad verdict or a spoiled channel sets the channel's tag back to its
  -- first dropped batch. Set false to leave the tag as it is.
  TAG_SET_BACK   : true;

type
  port_t        : 0..PORTS-1;
  chan_t        : scalarset(CHANNELS);
  ptr_t         : 0..2*RING-1;
  index_t       : 0..RING-1;
  occ_t         : 0..RING;
  len_t         : 1..SEGMENT_BEATS;
  open_beats_t  : 0..BATCH_BEATS;
  batch_beats_t : 1..BATCH_BEATS;
  serial_t      : 0..SERIALS-1;
  serial_count_t: 0..SERIALS;
  seq_t         : 0..SEQS-1;
  slot_index_t  : 0..SLOTS-1;
  queue_index_t : 0..QUEUE-1;
  pool_index_t  : 0..POOL-1;
  desc_index_t  : 0..DESC_ENTRIES-1;
  record_index_t: 0..BATCH_BEATS-1;

  -- fate of a record, for the checks only
  fate_t : enum { F_OPEN, F_GOOD, F_DEAD, F_LOST };

  -- ring beat, with the serial of its record for the checks
  slot_t : record
    full   : boolean;
    head   : boolean;
    serial : serial_t;
  end;

  -- ingress word of state macro 0 (working or committed copy)
  ingress_t : record
    wr    : ptr_t;
    beats : open_beats_t;
    recs  : open_beats_t;
  end;

  -- host slot: the batch last written there
  host_slot_t : record
    seq     : seq_t;
    recs    : batch_beats_t;
    serials : array [record_index_t] of serial_t;
  end;

  channel_t : record
    work    : ingress_t;
    saved   : ingress_t;
    written : occ_t;          -- beats of the frame in progress, while guarded
    occ     : occ_t;
    rd      : ptr_t;
    seq     : seq_t;
    ring    : array [index_t] of slot_t;
    host    : array [slot_index_t] of host_slot_t;
    fate    : array [serial_t] of fate_t;
    serial  : serial_count_t;   -- next record's serial
    expect  : serial_count_t;   -- next serial that the host may list
    listed  : seq_t;            -- next sequence tag that the host may list
    lost    : 0..SEQS;          -- tags from listed on lost to a PCIe reset
    read_pending : boolean;     -- egress flags for the tag set-back
    back_to      : seq_t;
  end;

  entry_kind_t : enum { E_CLOSE, E_MARKER };

  queue_entry_t : record
    kind    : entry_kind_t;
    port    : port_t;
    chan    : chan_t;
    start   : ptr_t;
    beats   : batch_beats_t;
    recs    : batch_beats_t;
    pending : boolean;
    keep    : array [chan_t] of boolean;
    restore : boolean;
  end;

  desc_entry_t : record
    port : port_t;
    chan : chan_t;
    seq  : seq_t;
  end;

  msg_kind_t : enum { MSG_NONE, MSG_RECORD, MSG_ABORT };

  msg_t : record
    kind   : msg_kind_t;
    chan   : chan_t;
    len    : len_t;
    first  : boolean;    -- first record of its frame
    multi  : boolean;    -- record of a message with several segments
    opens  : boolean;    -- segment 0 with the last flag clear
    last   : boolean;
    good   : boolean;
  end;

  frame_state_t : enum { IDLE, FRAME, WAIT };

  port_rec_t : record
    -- partition
    out      : msg_t;
    sent     : 0..FRAME_RECORDS;
    open     : boolean;
    frames   : 0..FRAMES;
    left     : 0..LONG_SEGMENTS-1;   -- segments still to come
    msg_chan : chan_t;
    -- top
    state    : frame_state_t;
    touched  : array [chan_t] of boolean;
    spoiled  : array [chan_t] of boolean;
    cut      : array [chan_t] of boolean;   -- a segment was refused
    owed     : array [chan_t] of boolean;   -- restore still to come
    go       : boolean;                     -- the marker has passed egress
  end;

var
  ports      : array [port_t] of port_rec_t;
  chans      : array [port_t] of array [chan_t] of channel_t;
  queue      : array [queue_index_t] of queue_entry_t;
  queue_count: 0..QUEUE;
  pending    : 0..POOL;
  pool       : array [pool_index_t] of desc_entry_t;
  pool_count : 0..POOL;
  joins      : array [pool_index_t] of desc_entry_t;   -- released, in the pool
  join_count : 0..POOL;
  desc       : array [desc_index_t] of desc_entry_t;
  desc_count : 0..DESC_ENTRIES;
  pcie_down  : boolean;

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

function ptr_window(a : seq_t; b : seq_t) : 0..SEQS-1;
begin
  return (a + SEQS - b) % SEQS;
end;

function start_of(w : ingress_t) : ptr_t;
begin
  return ptr_diff(w.wr, w.beats);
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

function frame_limit(p : port_t) : 1..FRAMES;
begin
  return (p = 0 ? FRAMES : SHORT_FRAMES);
end;

-- beat k of the ring lies in the committed copy's open batch
function guarded(p : port_t; c : chan_t; k : index_t) : boolean;
begin
  alias ch : chans[p][c] do
    if isundefined(ch.saved.beats) then
      return false;
    endif;
    return ptr_diff(k, start_of(ch.saved) % RING) % RING < ch.saved.beats;
  endalias;
end;

function any_owed(p : port_t) : boolean;
begin
  for c : chan_t do
    if ports[p].owed[c] then
      return true;
    endif;
  endfor;
  return false;
end;

function joins_of(p : port_t; c : chan_t) : boolean;
begin
  for i : pool_index_t do
    if i < join_count & joins[i].port = p & joins[i].chan = c then
      return true;
    endif;
  endfor;
  return false;
end;

function queued_pending() : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := 0;
  for i : queue_index_t do
    if i < queue_count & queue[i].kind = E_CLOSE & queue[i].pending then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Tags of a channel that the host has not reached yet, which are batches
-- waiting for their entry to go out and batches lost to a PCIe reset.
function outstanding(p : port_t; c : chan_t) : 0..2*SEQS;
var n : 0..2*SEQS;
begin
  n := 0;
  for i : desc_index_t do
    if i < desc_count & desc[i].port = p & desc[i].chan = c then
      n := n + 1;
    endif;
  endfor;
  for i : pool_index_t do
    if i < pool_count & pool[i].port = p & pool[i].chan = c then
      n := n + 1;
    endif;
    if i < join_count & joins[i].port = p & joins[i].chan = c then
      n := n + 1;
    endif;
  endfor;
  return n + chans[p][c].lost;
end;

function head_ready() : boolean;
begin
  return queue_count > 0 & queue[0].kind = E_CLOSE;
end;

-- Push a descriptor when it is full, when it holds one less than full while
-- released entries wait, or when egress has no batch ready and no pending
-- entry waits for its verdict.
function push_due() : boolean;
begin
  return desc_count = DESC_ENTRIES
       | (desc_count = DESC_ENTRIES - 1 & join_count > 0)
       | (desc_count > 0 & !head_ready() & pool_count = 0 & join_count = 0);
end;

procedure clear_message(p : port_t);
begin
  undefine ports[p].out;
  ports[p].out.kind := MSG_NONE;
end;

procedure queue_push(e : queue_entry_t);
begin
  assert queue_count < QUEUE "push into a full close queue";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for j : queue_index_t do
    if j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure add_entry(p : port_t; c : chan_t; s : seq_t);
begin
  assert desc_count < DESC_ENTRIES "entry added to a full descriptor";
  desc[desc_count].port := p;
  desc[desc_count].chan := c;
  desc[desc_count].seq  := s;
  desc_count := desc_count + 1;
end;

-- ----------------------------------------------------------------------------
-- chan_state: batch close, record write, verdict
-- ----------------------------------------------------------------------------
-- Close the first n beats (and recs records) of the open batch.
procedure close_part(p : port_t; c : chan_t; n : batch_beats_t; recs : batch_beats_t;
                     is_pending : boolean);
var e : queue_entry_t;
begin
  alias w : chans[p][c].work do
    assert w.beats >= n & w.recs >= recs "close of more than the open batch";
    undefine e;
    e.kind    := E_CLOSE;
    e.port    := p;
    e.chan    := c;
    e.start   := start_of(w);
    e.beats   := n;
    e.recs    := recs;
    e.pending := is_pending;
    queue_push(e);
    if is_pending then
      assert pending < POOL "pending close with a full pool";
      pending := pending + 1;
    endif;
    w.beats := w.beats - n;
    w.recs  := w.recs - recs;
  endalias;
end;

procedure write_record(p : port_t; c : chan_t; len : len_t);
var index : index_t;
begin
  alias ch : chans[p][c] do
    assert ch.serial < SERIALS "more records than serials";
    for k : 0..SEGMENT_BEATS-1 do
      if k < len then
        index := ptr_add(ch.work.wr, k) % RING;
        assert !ch.ring[index].full "ring slot written while it is not free";
        ch.ring[index].full   := true;
        ch.ring[index].head   := (k = 0);
        ch.ring[index].serial := ch.serial;
      endif;
    endfor;
    ch.fate[ch.serial] := F_OPEN;
    ch.serial     := ch.serial + 1;
    ch.work.wr    := ptr_add(ch.work.wr, len);
    ch.work.beats := ch.work.beats + len;
    ch.work.recs  := ch.work.recs + 1;
    ch.occ        := ch.occ + len;
    if !isundefined(ch.saved.beats) & ch.saved.beats > 0 then
      ch.written := ch.written + len;
    endif;
  endalias;
end;

procedure settle_fates(p : port_t; c : chan_t; kept : boolean);
begin
  alias ch : chans[p][c] do
    for s : serial_t do
      if !isundefined(ch.fate[s]) & ch.fate[s] = F_OPEN then
        ch.fate[s] := (kept ? F_GOOD : F_DEAD);
      endif;
    endfor;
  endalias;
end;

procedure verdict(p : port_t; good : boolean; seen : boolean);
var e : queue_entry_t;
var restore : boolean;
begin
  alias pt : ports[p] do
    assert pt.state = FRAME "verdict outside a frame";
    undefine e;
    e.kind := E_MARKER;
    e.port := p;
    restore := false;
    for c : chan_t do
      e.keep[c] := good & pt.touched[c] & !pt.spoiled[c];
      if pt.touched[c] then
        assert !(e.keep[c] & pt.cut[c]) "a message cut by a refused segment is committed";
        settle_fates(p, c, e.keep[c]);
        if e.keep[c] then
          undefine chans[p][c].saved;
        else
          pt.owed[c] := true;
          restore := true;
        endif;
      endif;
      pt.touched[c] := false;
      pt.spoiled[c] := false;
      pt.cut[c]     := false;
      chans[p][c].written := 0;
    endfor;
    e.restore := restore;
    queue_push(e);

    -- The hold comes from the grant of the end beat, which knows of a spoil
    -- only when an earlier record made it.
    if restore & (HOLD_EVERY_END | !good | seen) then
      pt.state := WAIT;
    else
      pt.state := IDLE;
    endif;
  endalias;
end;

procedure take_record(p : port_t);
var c : chan_t;
var len : len_t;
var first : boolean;
var closing : boolean;
var split : boolean;
var held_close : boolean;
var room : boolean;
var guard : boolean;
var seen : boolean;
var committed_beats : open_beats_t;
var committed_recs : open_beats_t;
begin
  c   := ports[p].out.chan;
  len := ports[p].out.len;
  alias pt : ports[p]; ch : chans[p][c] do
    seen := exists k : chan_t do pt.spoiled[k] endexists;
    switch pt.state
    case IDLE:
      assert pt.out.first "a frame reaches chan_state without its first record";
      pt.state := FRAME;
    case FRAME:
      assert !pt.out.first "a frame starts inside the frame in progress";
    else
      error "record while the port is held";
    endswitch;

    -- lazy commit at the first touch
    first := !pt.touched[c];
    pt.touched[c] := true;

    if pt.spoiled[c] then
      -- refused, the channel is spoiled
    else
      -- close by size, and the split of a mixed batch at segment 0
      closing := ch.work.beats > 0 & ch.work.beats + len > BATCH_BEATS;
      split := closing & !first & pt.out.opens
               & !isundefined(ch.saved.beats) & ch.saved.beats > 0
               & start_of(ch.work) = start_of(ch.saved)
               & ch.work.beats > ch.saved.beats;
      held_close := closing & !first;

      -- admission: ring, guarded region, pool
      room  := ch.occ + len <= RING;
      guard := true;
      if !first & !isundefined(ch.saved.beats) & ch.saved.beats > 0 & !split then
        guard := ch.written + len <= RING - ch.saved.beats;
      endif;

      if room & guard & !(held_close & pending = POOL) then
        if split then
          committed_beats := ch.saved.beats;
          committed_recs  := ch.saved.recs;
          close_part(p, c, committed_beats, committed_recs, false);
          ch.saved.beats := 0;
          ch.saved.recs  := 0;
          close_part(p, c, ch.work.beats, ch.work.recs, true);
        elsif closing then
          close_part(p, c, ch.work.beats, ch.work.recs, held_close);
        endif;
        if first then
          ch.saved := ch.work;
        endif;
        write_record(p, c, len);
      else
        if first then
          ch.saved := ch.work;
        endif;
        if pt.out.multi then
          pt.spoiled[c] := true;
          pt.cut[c]     := true;
        endif;
      endif;
    endif;

    if pt.out.last then
      verdict(p, pt.out.good, seen);
    endif;
  endalias;
  clear_message(p);
end;

procedure abort_frame(p : port_t);
begin
  if ports[p].state = FRAME then
    verdict(p, false, false);
  endif;
  clear_message(p);
end;

-- ----------------------------------------------------------------------------
-- Write builder and host
-- ----------------------------------------------------------------------------
procedure host_takes(p : port_t; c : chan_t; t : seq_t);
begin
  alias ch : chans[p][c]; slot : chans[p][c].host[t % SLOTS] do
    assert !isundefined(slot.seq) & slot.seq = t
           "descriptor lists a batch whose host slot holds another batch";
    for r : record_index_t do
      if r < slot.recs then
        assert ch.fate[slot.serials[r]] = F_GOOD
               "descriptor lists a record of a bad frame or a spoiled channel";
        for s : serial_t do
          if s >= ch.expect & s < slot.serials[r] then
            assert ch.fate[s] = F_DEAD | ch.fate[s] = F_LOST "host misses a committed record";
          endif;
        endfor;
        assert slot.serials[r] >= ch.expect "host receives a record out of order";
        ch.expect := slot.serials[r] + 1;
      endif;
    endfor;
    ch.listed := (t + 1) % SEQS;
  endalias;
end;

-- The host passes over a tag lost to a PCIe reset.
procedure host_skips(p : port_t; c : chan_t);
begin
  alias ch : chans[p][c] do
    assert ch.lost > 0 "descriptor lists a channel's batches out of tag order";
    ch.lost   := ch.lost - 1;
    ch.listed := (ch.listed + 1) % SEQS;
  endalias;
end;

procedure post_descriptor();
begin
  for i : desc_index_t do
    if i < desc_count then
      alias e : desc[i]; ch : chans[e.port][e.chan] do
        while ch.listed != e.seq do
          host_skips(e.port, e.chan);
        endwhile;
        host_takes(e.port, e.chan, e.seq);
      endalias;
      undefine desc[i];
    endif;
  endfor;
  desc_count := 0;
end;

procedure lose_record(p : port_t; c : chan_t; s : serial_t);
begin
  alias f : chans[p][c].fate[s] do
    if f = F_OPEN | f = F_GOOD then
      f := F_LOST;
    endif;
  endalias;
end;

-- An entry dropped by a PCIe reset has its data in the host slot, but no
-- descriptor will list it.
procedure lose_entry(e : desc_entry_t);
begin
  alias ch : chans[e.port][e.chan]; slot : chans[e.port][e.chan].host[e.seq % SLOTS] do
    if !isundefined(slot.seq) & slot.seq = e.seq then
      for r : record_index_t do
        if r < slot.recs then
          lose_record(e.port, e.chan, slot.serials[r]);
        endif;
      endfor;
    endif;
    ch.lost := ch.lost + 1;
  endalias;
end;

-- A core reset starts chan_state, egress, the write builder and the tags
-- again, and the host forgets what it was given before.
procedure reset_core();
begin
  for p : port_t do
    ports[p].state := IDLE;
    ports[p].go    := false;
    for c : chan_t do
      ports[p].touched[c] := false;
      ports[p].spoiled[c] := false;
      ports[p].cut[c]     := false;
      ports[p].owed[c]    := false;
      undefine chans[p][c];
      chans[p][c].work.wr      := 0;
      chans[p][c].work.beats   := 0;
      chans[p][c].work.recs    := 0;
      chans[p][c].written      := 0;
      chans[p][c].occ          := 0;
      chans[p][c].rd           := 0;
      chans[p][c].seq          := 0;
      chans[p][c].serial       := 0;
      chans[p][c].expect       := 0;
      chans[p][c].listed       := 0;
      chans[p][c].lost         := 0;
      chans[p][c].read_pending := false;
      for k : index_t do
        chans[p][c].ring[k].full := false;
      endfor;
    endfor;
  endfor;
  undefine queue;
  queue_count := 0;
  pending     := 0;
  undefine pool;
  pool_count  := 0;
  undefine joins;
  join_count  := 0;
  undefine desc;
  desc_count  := 0;
end;

procedure reset_all();
begin
  for p : port_t do
    undefine ports[p];
    ports[p].out.kind := MSG_NONE;
    ports[p].sent     := 0;
    ports[p].open     := false;
    ports[p].frames   := 0;
    ports[p].left     := 0;
  endfor;
  reset_core();
  pcie_down := false;
end;

-- ----------------------------------------------------------------------------
-- Partition: records and verdicts on the beat interface
-- ----------------------------------------------------------------------------
-- A message is one record, or LONG_SEGMENTS records on one channel in a row.
-- A frame ends only after a message's last segment, or with an abort.
ruleset p : port_t; c : chan_t; long : boolean; last : boolean; good : boolean do
  rule "partition sends a record"
    ports[p].out.kind = MSG_NONE
    & (ports[p].open | ports[p].frames < frame_limit(p))
    & (last | !good)
    & (ports[p].left > 0
         -> (c = ports[p].msg_chan & !long
             & (last -> ports[p].left = 1)))
    & (ports[p].left = 0
         -> (ports[p].sent + (long ? LONG_SEGMENTS : 1) <= record_limit(p)
             & (long -> (p = 0 & !last))
             & (!long & ports[p].sent + 1 = record_limit(p) -> last)))
  ==>
  begin
    alias pt : ports[p] do
      pt.out.first := !pt.open;
      if !pt.open then
        pt.open   := true;
        pt.frames := pt.frames + 1;
      endif;
      pt.out.kind := MSG_RECORD;
      pt.out.chan := c;
      if pt.left > 0 then
        pt.out.multi := true;
        pt.out.opens := false;
        pt.out.len   := (pt.left = 1 ? SHORT_BEATS : SEGMENT_BEATS);
        pt.left      := pt.left - 1;
      elsif long then
        pt.out.multi := true;
        pt.out.opens := true;
        pt.out.len   := SEGMENT_BEATS;
        pt.left      := LONG_SEGMENTS - 1;
        pt.msg_chan  := c;
      else
        pt.out.multi := false;
        pt.out.opens := false;
        pt.out.len   := SHORT_BEATS;
      endif;
      if pt.left = 0 then
        undefine pt.msg_chan;
      endif;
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
-- its first record), so the top sees it while idle. It also ends a frame cut
-- inside a streaming message.
ruleset p : port_t do
  rule "partition sends an abort"
    ports[p].out.kind = MSG_NONE
    & (ports[p].open | ports[p].frames < frame_limit(p))
  ==>
  begin
    alias pt : ports[p] do
      if !pt.open then
        pt.frames := pt.frames + 1;
      endif;
      pt.out.kind := MSG_ABORT;
      pt.open := false;
      pt.sent := 0;
      pt.left := 0;
      undefine pt.msg_chan;
    endalias;
  end;
endruleset;

-- A port reset empties the staging FIFO, which may hold the record not yet
-- taken by the top, and ends a frame in progress with an abort beat. The
-- top sees nothing else of it.
ruleset p : port_t do
  rule "port reset"
    ports[p].open | ports[p].out.kind = MSG_RECORD
  ==>
  begin
    alias pt : ports[p] do
      clear_message(p);
      if PORT_ABORT then
        pt.out.kind := MSG_ABORT;
      endif;
      pt.open := false;
      pt.sent := 0;
      pt.left := 0;
      undefine pt.msg_chan;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- chan_state: beat interface, restore, flush sweeper
-- ----------------------------------------------------------------------------
-- The arbiter grants no beat while the close queue lacks room for the two
-- pushes of one operation.
ruleset p : port_t do
  rule "top takes a message"
    ports[p].out.kind != MSG_NONE & ports[p].state != WAIT
    & queue_count + QUEUE_ROOM <= QUEUE
  ==>
  begin
    switch ports[p].out.kind
    case MSG_RECORD:
      take_record(p);
    case MSG_ABORT:
      abort_frame(p);
    else
      error "unexpected message on the beat interface";
    endswitch;
  end;
endruleset;

-- A restore sets occupancy to the committed open batch, whose beats the
-- guard has kept in the ring even where egress has freed them.
ruleset p : port_t; c : chan_t do
  rule "restore a channel"
    ports[p].go & ports[p].owed[c]
  ==>
  var start : ptr_t;
  begin
    alias ch : chans[p][c] do
      start := start_of(ch.saved);
      for k : index_t do
        if guarded(p, c, k) then
          assert !isundefined(ch.ring[k].serial)
                 & (ch.fate[ch.ring[k].serial] = F_GOOD | ch.fate[ch.ring[k].serial] = F_LOST)
                 "restore reopens a beat that the frame overwrote";
          -- posted again, so a loss to a PCIe reset no longer counts
          ch.fate[ch.ring[k].serial] := F_GOOD;
          ch.ring[k].full := true;
        else
          if ch.ring[k].full then
            assert ch.fate[ch.ring[k].serial] != F_GOOD "restore drops a committed beat";
          endif;
          undefine ch.ring[k];
          ch.ring[k].full := false;
        endif;
      endfor;
      ch.work    := ch.saved;
      ch.occ     := ch.saved.beats;
      ch.rd      := start;
      ch.written := 0;
      undefine ch.saved;
    endalias;
    ports[p].owed[c] := false;
    if !any_owed(p) then
      ports[p].go := false;
      if ports[p].state = WAIT then
        ports[p].state := IDLE;
      endif;
    endif;
  end;

  rule "sweeper closes a batch"
    !ports[p].touched[c] & !ports[p].owed[c] & chans[p][c].work.beats > 0
    & queue_count + QUEUE_ROOM <= QUEUE
  ==>
  begin
    close_part(p, c, chans[p][c].work.beats, chans[p][c].work.recs, false);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- egress_sched and write builder: read, free, post, release
-- ----------------------------------------------------------------------------
rule "egress reads a batch"
  head_ready() & !push_due()
  & (queue[0].pending | desc_count < DESC_ENTRIES)
  & (JOIN_IN_ORDER -> (queue[0].pending | !joins_of(queue[0].port, queue[0].chan)))
==>
var p : port_t;
var c : chan_t;
var index : index_t;
var heads : 0..BATCH_BEATS;
var s : seq_t;
begin
  p := queue[0].port;
  c := queue[0].chan;
  alias b : queue[0]; ch : chans[p][c] do
    assert b.start = ch.rd "batch does not start at the ring's read pointer";
    assert b.beats <= ch.occ "free of more beats than the ring holds";
    s := ch.seq;
    if !pcie_down then
      undefine ch.host[s % SLOTS];
      ch.host[s % SLOTS].seq  := s;
      ch.host[s % SLOTS].recs := b.recs;
    endif;
    heads := 0;
    for k : 0..BATCH_BEATS-1 do
      if k < b.beats then
        index := ptr_add(b.start, k) % RING;
        assert ch.ring[index].full "batch reads a free slot";
        if ch.ring[index].head then
          assert heads < b.recs "record count of the batch is wrong";
          if pcie_down then
            lose_record(p, c, ch.ring[index].serial);
          else
            ch.host[s % SLOTS].serials[heads] := ch.ring[index].serial;
          endif;
          heads := heads + 1;
        else
          assert k > 0 "batch starts inside a record";
        endif;
        ch.ring[index].full := false;
        if !guarded(p, c, index) then
          undefine ch.ring[index].head;
          undefine ch.ring[index].serial;
        endif;
      endif;
    endfor;
    assert heads = b.recs "record count of the batch is wrong";
    ch.occ := ch.occ - b.beats;
    ch.rd  := ptr_add(ch.rd, b.beats);
    ch.seq := (s + 1) % SEQS;
    if b.pending & !ch.read_pending then
      ch.read_pending := true;
      ch.back_to      := s;
    endif;
    if pcie_down then
      ch.lost := ch.lost + 1;
      if b.pending & LOST_COUNTED then
        pending := pending - 1;
      endif;
    elsif b.pending then
      assert pool_count + join_count < POOL "pending entry read while the pool is full";
      pool[pool_count].port := p;
      pool[pool_count].chan := c;
      pool[pool_count].seq  := s;
      pool_count := pool_count + 1;
    else
      add_entry(p, c, s);
    endif;
  endalias;
  queue_pop();
end;

-- The marker reaches the write builder behind the data of every batch closed
-- ahead of it. Each pending entry of its port is released or dropped. A
-- channel of the port that had a pending batch read and is not kept goes
-- back to the tag of that batch, even where a PCIe reset lost the entry.
rule "egress passes a verdict marker"
  queue_count > 0 & queue[0].kind = E_MARKER
==>
var p : port_t;
var i : 0..POOL;
begin
  p := queue[0].port;
  for c : chan_t do
    alias ch : chans[p][c] do
      if ch.read_pending & !queue[0].keep[c] & TAG_SET_BACK then
        ch.seq := ch.back_to;
        if ch.lost > ptr_window(ch.back_to, ch.listed) then
          ch.lost := ptr_window(ch.back_to, ch.listed);
        endif;
      endif;
      ch.read_pending := false;
      undefine ch.back_to;
    endalias;
  endfor;
  i := 0;
  while i < pool_count do
    if pool[i].port = p then
      alias e : pool[i] do
        if queue[0].keep[e.chan] then
          joins[join_count] := e;
          join_count := join_count + 1;
          if !COUNT_TO_JOIN then
            pending := pending - 1;
          endif;
        else
          pending := pending - 1;
        endif;
      endalias;
      for j : pool_index_t do
        if j >= i & j + 1 < pool_count then
          pool[j] := pool[j + 1];
        endif;
      endfor;
      undefine pool[pool_count - 1];
      pool_count := pool_count - 1;
    else
      i := i + 1;
    endif;
  endwhile;
  if queue[0].restore then
    ports[p].go := true;
  endif;
  queue_pop();
end;

rule "released entry joins the descriptor"
  join_count > 0 & desc_count < DESC_ENTRIES & !push_due()
==>
begin
  add_entry(joins[0].port, joins[0].chan, joins[0].seq);
  if COUNT_TO_JOIN then
    pending := pending - 1;
  endif;
  for j : pool_index_t do
    if j + 1 < join_count then
      joins[j] := joins[j + 1];
    endif;
  endfor;
  undefine joins[join_count - 1];
  join_count := join_count - 1;
end;

rule "write builder pushes a descriptor"
  push_due()
==>
begin
  post_descriptor();
end;

-- ----------------------------------------------------------------------------
-- Core and PCIe resets
-- ----------------------------------------------------------------------------
-- A core or PCIe reset is asserted only while port 1 has still to start its
-- frame, so every state that offers a reset also offers that port's first
-- record, and no deadlock hides behind the reset. To keep the run short, a
-- reset comes before port 0 starts its last frame and takes that frame's
-- place.
function reset_open() : boolean;
begin
  return ports[0].frames < FRAMES & ports[PORTS-1].frames = 0;
end;

-- The partitions drop their frames in progress, and the next record that
-- reaches the top starts a frame.
rule "core reset"
  reset_open()
==>
begin
  ports[0].frames := FRAMES;
  for p : port_t do
    if CORE_DROP then
      clear_message(p);
      ports[p].open := false;
      ports[p].sent := 0;
      ports[p].left := 0;
      undefine ports[p].msg_chan;
    endif;
  endfor;
  reset_core();
end;

-- The descriptor being filled and every pending entry are dropped at once,
-- and their batches' tags count as lost. While the reset lasts, egress
-- goes on reading and every batch it reads is lost.
rule "PCIe reset asserted"
  reset_open()
==>
begin
  ports[0].frames := FRAMES;
  pcie_down := true;
  for i : desc_index_t do
    if i < desc_count then
      lose_entry(desc[i]);
    endif;
  endfor;
  for i : pool_index_t do
    if i < pool_count then
      lose_entry(pool[i]);
    endif;
    if i < join_count then
      lose_entry(joins[i]);
    endif;
  endfor;
  pending := pending - pool_count - (COUNT_TO_JOIN ? join_count : 0);
  undefine desc;
  desc_count := 0;
  undefine pool;
  pool_count := 0;
  undefine joins;
  join_count := 0;
end;

rule "PCIe reset released"
  pcie_down
==>
begin
  pcie_down := false;
end;

-- Every port has sent its frames and everything has drained: check that the
-- host lists every committed record, then start again from reset.
rule "drained"
  forall p : port_t do
    ports[p].frames = frame_limit(p) & !ports[p].open & ports[p].out.kind = MSG_NONE
    & ports[p].state = IDLE & !any_owed(p)
    & forall c : chan_t do chans[p][c].work.beats = 0 endforall
  endforall
  & queue_count = 0 & pool_count = 0 & join_count = 0 & desc_count = 0 & !pcie_down
==>
begin
  for p : port_t do
    for c : chan_t do
      while chans[p][c].listed != chans[p][c].seq do
        host_skips(p, c);
      endwhile;
      for s : serial_t do
        if s >= chans[p][c].expect & s < chans[p][c].serial then
          assert chans[p][c].fate[s] = F_DEAD | chans[p][c].fate[s] = F_LOST
                 "committed record never listed to the host";
        endif;
      endfor;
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

invariant "pending count matches the pool and the queue"
  pending = pool_count + queued_pending() + (COUNT_TO_JOIN ? join_count : 0);

invariant "host slots up to each channel's tag are listed, waiting or lost"
  forall p : port_t do forall c : chan_t do
    ptr_window(chans[p][c].seq, chans[p][c].listed) = outstanding(p, c)
  endforall endforall;

invariant "idle port has no touched channel"
  forall p : port_t do
    ports[p].state = IDLE -> forall c : chan_t do !ports[p].touched[c] endforall
  endforall;
