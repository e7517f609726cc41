// ============================================================================
// chan_state.sv : channel state pipeline, commit, restore and sweeper
// ============================================================================
module chan_state
  import mbx_pkg::*;
#(
  parameter int EXPRESS_DEPTH = 16
) (
  input  logic                   core_clk,
  input  logic                   ingress_clk,
  input  logic                   rst_n,
  output logic                   idle,

  // ---------------------------------------------------------------- configuration
  input  logic [15:0]            flush_timeout,
  input  logic [15:0]            tick_div,
  output logic                   state_ready,

  // ---------------------------------------------------------------- arbiter
  input  logic                   pick_next_valid,
  input  logic [2:0]             pick_next_port,
  input  logic [3:0]             pick_next_chan,
  input  logic                   pick_valid,
  input  logic [2:0]             pick_port,
  input  logic [3:0]             pick_chan,
  input  logic                   pick_head,
  input  logic [3:0]             pick_len,
  input  logic                   pick_end,
  input  logic                   pick_good,
  input  logic                   pick_abort,
  input  logic                   pick_multi,
  input  logic                   pick_opening,
  output logic [4:0]             grant_index_next,
  output logic                   grant_write_next,
  output logic                   slot_claim,
  output logic [PORTS-1:0]       port_hold,
  input  logic [PORTS-1:0][3:0]  stream_chan,
  output logic [PORTS-1:0]       stream_room,

  // ---------------------------------------------------------------- close queue
  output logic [1:0]             push_valid,
  output logic [1:0]             push_express,
  output close_entry_t [1:0]     push_entry,
  input  logic [CLOSE_BITS-1:0]  close_pops,
  input  logic [$clog2(EXPRESS_DEPTH):0] express_pops,
  input  logic [PORTS-1:0][CLOSE_BITS-1:0] markers_taken,
  input  logic                   mark_done_valid,
  input  logic [2:0]             mark_done_port,

  // ---------------------------------------------------------------- egress returns
  input  logic                   free_valid,
  input  logic [6:0]             free_chan,
  input  logic [3:0]             free_beats,

  // ---------------------------------------------------------------- drop counters
  output logic [PORTS-1:0][31:0] ring_drops,
  output logic [PORTS-1:0][31:0] queue_drops
);

  // An operation in cycle 2 reads its word at the same edge at which the
  // operation ahead of it writes, and the macro then returns the old word.
  // When the two channels match, the last word register replaces the macro
  // data. Two cycles apart the macro already holds the new word. Occupancy,
  // touched mask and drop flags live in flops written at edge 3 and need no
  // bypass.
  //
  // The time base and the sweep request run on the ungated core clock, so
  // flush deadlines keep their time while the ingress branch is gated. All
  // else runs on the ingress clock. A tick starts a sweep round only while
  // some channel has an open batch, so an idle engine keeps the ingress
  // branch stopped.

  typedef struct packed {
    logic [16:0] stamp;
    logic [3:0]  records;
    logic [3:0]  beats;
    logic [4:0]  ptr;
  } batch_t;

  // room counts the beats that the frame may still write before it reaches
  // the committed copy's open batch. shared marks a working batch that still
  // starts with that committed batch, so it holds no close of this frame.
  typedef struct packed {
    logic       shared;
    logic [4:0] room;
    batch_t     committed;
    batch_t     working;
  } state_t;

  // ==========================================================================
  // Clear after reset
  // ==========================================================================
  logic       ready;
  logic [6:0] clear_addr;

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      clear_addr <= '0;
    end else if (!ready) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'(CHANNELS - 1)) begin
        ready <= 1'b1;
      end
    end
  end

  assign state_ready = ready;

  // ==========================================================================
  // Time base
  // ==========================================================================
  logic [15:0] tick_limit;
  logic [15:0] timeout;
  logic [15:0] tick_count;
  logic        tick;
  logic [16:0] now;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tick_limit <= '0;
      timeout    <= 16'd4;
    end else begin
      tick_limit <= (tick_div == 16'd0) ? 16'd0 : tick_div - 16'd1;
      timeout    <= (flush_timeout < 16'd4) ? 16'd4 : flush_timeout;
    end
  end

  assign tick = tick_count >= tick_limit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      now        <= '0;
    end else begin
      tick_count <= tick ? 16'd0 : tick_count + 16'd1;
      now        <= now + 17'(tick);
    end
  end

  // ==========================================================================
  // Own operations (cycle 1)
  // ==========================================================================
  logic [PORTS-1:0]                     restoring;
  logic [PORTS-1:0]                     waiting;
  logic [PORTS-1:0][LOCAL_CHANNELS-1:0] touched;
  logic [PORTS-1:0][LOCAL_CHANNELS-1:0] spoiled;
  logic [PORTS-1:0]                     dropping;
  logic [PORTS-1:0]                     frame_pending;
  logic [2:0]                           restore_port;
  logic [3:0]                           restore_chan;
  logic                                 sweep_active;
  logic                                 sweep_start;
  logic                                 sweep_last;
  logic [6:0]                           sweep_chan;
  logic [7:0]                           open_batches;

  always_comb begin
    restore_port = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (restoring[port]) begin
        restore_port = 3'(port);
      end
    end
    restore_chan = '0;
    for (int chan = LOCAL_CHANNELS - 1; chan >= 0; chan--) begin
      if (touched[restore_port][chan]) begin
        restore_chan = 4'(chan);
      end
    end
  end

  logic       own_restore;
  logic       own_sweep;
  logic       own_issue;
  logic [6:0] own_chan;

  // A restore needs no check of the arbiter's pick, because slot_claim has
  // kept the arbiter off since restoring was set.
  assign own_restore = ready && restoring != '0;
  assign own_sweep   = ready && restoring == '0 && sweep_active;
  assign own_issue   = own_restore || (own_sweep && !pick_next_valid);
  assign own_chan    = own_restore ? {restore_port, restore_chan} : sweep_chan;

  // A tick starts one round of the sweeper over all channels when a batch
  // is open. The request flop is on the ungated clock, and it counts towards
  // busy, so the ingress branch runs for the whole round.
  assign sweep_start = tick && ready && open_batches != 8'd0;
  assign sweep_last  = own_issue && own_sweep && sweep_chan == 7'(CHANNELS - 1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else begin
      if (sweep_last) begin
        sweep_active <= 1'b0;
      end
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      sweep_chan <= '0;
    end else if (own_issue && own_sweep) begin
      sweep_chan <= sweep_chan + 7'd1;
    end
  end

  // ==========================================================================
  // Macro read (edge 2)
  // ==========================================================================
  logic       read_enable;
  logic [6:0] read_addr;
  logic       op_restore;
  logic       op_sweep;
  logic       op_any;
  logic [6:0] op_chan;
  logic       bypass;

  assign read_enable = pick_next_valid || own_issue;
  assign read_addr   = pick_next_valid ? {pick_next_port, pick_next_chan} : own_chan;

  // The bypass select is settled here, a cycle ahead of the macro data.
  // During the clear sweep it stays on, so the zero last word is written.
  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      op_restore <= 1'b0;
      op_sweep   <= 1'b0;
      op_chan    <= '0;
      bypass     <= 1'b1;
    end else begin
      op_restore <= own_restore;
      op_sweep   <= own_issue && own_sweep;
      op_chan    <= read_addr;
      bypass     <= !ready || (read_enable && op_any && read_addr == op_chan);
    end
  end

  // ==========================================================================
  // Word with bypass (cycle 2)
  // ==========================================================================
  logic       op_beat;
  logic [2:0] op_port;
  logic [3:0] op_local;
  state_t     ram_word;
  state_t     last_word;
  state_t     current;

  assign op_beat  = pick_valid;
  assign op_any   = op_beat || op_restore || op_sweep;
  assign op_port  = op_chan[6:4];
  assign op_local = op_chan[3:0];
  assign current  = bypass ? last_word : ram_word;

  // ==========================================================================
  // Admission and batch close
  // ==========================================================================
  // Occupancy counts the beats written. The head admits its record against
  // the occupancy plus the record length, and every later beat of the
  // record then has its slot. While the committed copy holds an open batch,
  // the frame's beats must also stay clear of it, because egress may have
  // freed those beats with a posted batch that a bad verdict reopens.
  logic [CHANNELS-1:0][5:0] occupancy;
  logic [5:0]               op_occupancy;
  logic                     fits;
  logic                     data_beat;
  logic                     head_beat;
  logic                     body_beat;
  logic                     first_touch;
  logic                     spoiled_here;
  logic [4:0]               batch_sum;
  logic                     close_needed;
  logic                     committed_open;
  logic                     only_committed;
  logic                     split;
  logic                     release_committed;
  logic                     close_pending;
  logic                     guard_ok;
  logic                     op_pool_full;
  logic                     queue_full;
  logic                     admit;
  logic                     drop_ring;
  logic                     drop_queue;
  logic                     spoil;
  logic                     beat_write;
  logic                     beat_close;
  logic                     pool_issue;

  assign fits              = 7'(op_occupancy) + 7'(pick_len) <= 7'(RING_BEATS);
  assign data_beat         = op_beat && !pick_abort;
  assign head_beat         = data_beat && pick_head;
  assign body_beat         = data_beat && !pick_head;
  assign first_touch       = data_beat && !touched[op_port][op_local];
  assign spoiled_here      = spoiled[op_port][op_local];
  assign batch_sum         = 5'(current.working.beats) + 5'(pick_len);
  assign close_needed      = head_beat && batch_sum > 5'(BATCH_BEATS);
  assign committed_open    = !first_touch && current.shared && current.committed.beats != 4'd0;
  assign only_committed    = committed_open && current.working.beats == current.committed.beats;
  assign split             = committed_open && !only_committed && pick_opening;
  assign release_committed = close_needed && (only_committed || split);
  assign close_pending     = close_needed && !first_touch && !only_committed;
  assign guard_ok          = first_touch || current.committed.beats == 4'd0 || release_committed
                             || 5'(pick_len) <= current.room;
  assign admit             = head_beat && !spoiled_here && fits && guard_ok && !(close_pending && op_pool_full);
  assign drop_ring         = head_beat && (spoiled_here || !fits || !guard_ok);
  assign drop_queue        = head_beat && !drop_ring && close_pending && op_pool_full;
  assign spoil             = (drop_ring || drop_queue) && pick_multi;
  assign beat_write        = admit || (body_beat && !dropping[op_port]);
  assign beat_close        = admit && close_needed;
  assign pool_issue        = beat_close && close_pending;

  assign grant_index_next = current.working.ptr;
  assign grant_write_next = beat_write;

  // ==========================================================================
  // Flush sweep
  // ==========================================================================
  // Stamps and the time base carry one bit more than the timeout. An
  // expired batch then stays expired for at least 65,537 ticks, far longer
  // than a sweeper round.
  logic [16:0] elapsed;
  logic        expired;
  logic        sweep_close;

  assign elapsed     = now - current.working.stamp;
  assign expired     = current.working.beats != 4'd0 && elapsed >= 17'(timeout);
  assign sweep_close = op_sweep && expired && !touched[op_port][op_local] && !queue_full;

  // ==========================================================================
  // New word
  // ==========================================================================
  batch_t closed;
  batch_t emptied;
  state_t next_word;

  always_comb begin
    closed          = current.working;
    closed.beats    = '0;
    closed.records  = '0;
    emptied         = current.committed;
    emptied.beats   = '0;
    emptied.records = '0;
  end

  always_comb begin
    next_word = current;

    // restore
    if (op_restore) begin
      next_word.working = current.committed;
      next_word.shared  = 1'b0;
    end

    // timed-out batch, closed in both copies
    if (sweep_close) begin
      next_word.working   = closed;
      next_word.committed = closed;
    end

    // lazy commit at the frame's first record on this channel, after the
    // close that the record makes
    if (first_touch) begin
      next_word.committed = beat_close ? closed : current.working;
      next_word.room      = 5'(6'd32 - (beat_close ? 6'd0 : 6'(current.working.beats)));
      next_word.shared    = !beat_close;
    end

    // committed records closed in a batch of their own
    if (beat_close && release_committed) begin
      next_word.committed = emptied;
    end

    // record joins the batch
    if (admit) begin
      if (beat_close) begin
        next_word.working.beats   = pick_len;
        next_word.working.records = 4'd1;
        next_word.working.stamp   = now;
        next_word.shared          = 1'b0;
      end else begin
        next_word.working.beats   = batch_sum[3:0];
        next_word.working.records = current.working.records + 4'd1;
        if (current.working.beats == 4'd0) begin
          next_word.working.stamp = now;
        end
      end
    end

    // beat written
    if (beat_write) begin
      next_word.working.ptr = current.working.ptr + 5'd1;
      next_word.room        = next_word.room - 5'd1;
    end
  end

  // ==========================================================================
  // State macro 0
  // ==========================================================================
  // The macro word has no spare bit, so bit 16 of both stamps is kept in
  // flops beside it, read at the same edge as the macro. The bypass then
  // covers them as well.
  logic [63:0]              ram_rdata;
  logic [63:0]              ram_wdata;
  logic [CHANNELS-1:0][1:0] stamp_high;
  logic [1:0]               read_high;

  assign ram_wdata = {next_word.shared, next_word.room,
                      next_word.committed.stamp[15:0], next_word.committed.records,
                      next_word.committed.beats, next_word.committed.ptr,
                      next_word.working.stamp[15:0], next_word.working.records,
                      next_word.working.beats, next_word.working.ptr};

  state_ram u_state_ram (
    .clk  (ingress_clk),
    .write(!ready || op_any),
    .waddr(ready ? op_chan : clear_addr),
    .wdata(ram_wdata),
    .read (read_enable),
    .raddr(read_addr),
    .rdata(ram_rdata)
  );

  // The flops are written one edge after the macro, so that the word's
  // decision feeds two registers rather than the write enables of all 256.
  // A read at that edge takes the waiting bits instead.
  logic       high_write;
  logic [6:0] high_addr;
  logic [1:0] high_data;

  always_ff @(posedge ingress_clk) begin
    high_write <= !ready || op_any;
    high_addr  <= ready ? op_chan : clear_addr;
    high_data  <= {next_word.committed.stamp[16], next_word.working.stamp[16]};
    if (high_write) begin
      stamp_high[high_addr] <= high_data;
    end
    if (read_enable) begin
      read_high <= (high_write && high_addr == read_addr) ? high_data : stamp_high[read_addr];
    end
  end

  assign ram_word = state_t'({ram_rdata[63:58], read_high[1], ram_rdata[57:29], read_high[0], ram_rdata[28:0]});

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      last_word <= '0;
    end else begin
      last_word <= next_word;
    end
  end

  // open batches, for the sweep request
  // The count follows a cycle behind its operation, which at most moves a
  // sweep round to the next tick.
  logic open_before;
  logic open_after;
  logic open_change;
  logic open_rise;

  assign open_before = current.working.beats != 4'd0;
  assign open_after  = next_word.working.beats != 4'd0;

  always_ff @(posedge ingress_clk) begin
    if (!rst_n || !ready) begin
      open_change  <= 1'b0;
      open_rise    <= 1'b0;
      open_batches <= '0;
    end else begin
      open_change <= op_any && (open_after != open_before);
      open_rise   <= open_after;
      if (open_change) begin
        open_batches <= open_rise ? open_batches + 8'd1 : open_batches - 8'd1;
      end
    end
  end

  // ==========================================================================
  // Occupancy (edge 3)
  // ==========================================================================
  logic       free_taken;
  logic [6:0] free_taken_chan;
  logic [3:0] free_taken_beats;
  logic [5:0] free_taken_occupancy;
  logic [5:0] free_occupancy;
  logic       freed_here;
  logic [5:0] freed;
  logic [5:0] write_occupancy;
  logic [5:0] restore_occupancy;
  logic [5:0] op_occupancy_next;
  logic [5:0] free_occupancy_next;
  logic       op_updates;
  logic [5:0] read_occupancy;

  // Freed beats are counted a cycle late, which only delays an admission.
  // A free thus reaches the flops after the admission of its own edge. The
  // freed channel's occupancy is registered with the free, as it stands
  // after that edge.
  always_comb begin
    if (op_updates && op_chan == free_chan) begin
      free_occupancy = op_occupancy_next;
    end else if (free_taken && free_taken_chan == free_chan) begin
      free_occupancy = free_occupancy_next;
    end else begin
      free_occupancy = occupancy[free_chan];
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      free_taken           <= 1'b0;
      free_taken_chan      <= '0;
      free_taken_beats     <= '0;
      free_taken_occupancy <= '0;
    end else begin
      free_taken           <= free_valid;
      free_taken_chan      <= free_chan;
      free_taken_beats     <= free_beats;
      free_taken_occupancy <= free_occupancy;
    end
  end

  // The written value is ready before beat_write itself, which only enables
  // the update. A restore runs only after egress has freed every batch that
  // closed on the channel before the verdict, so the reopened committed
  // batch is all that the ring still holds.
  assign freed_here          = free_taken && free_taken_chan == op_chan;
  assign freed               = freed_here ? 6'(free_taken_beats) : 6'd0;
  assign write_occupancy     = op_occupancy + 6'd1 - freed;
  assign restore_occupancy   = 6'(current.committed.beats);
  assign op_occupancy_next   = op_restore ? restore_occupancy : write_occupancy;
  assign free_occupancy_next = free_taken_occupancy - 6'(free_taken_beats);
  assign op_updates          = beat_write || op_restore;

  // The read channel's occupancy is registered at edge 2 with the macro
  // read. It takes the value that the operation ahead or a free writes at
  // that same edge, so cycle 2 starts from a flop and not from a 128-way mux.
  always_comb begin
    if (op_updates && op_chan == read_addr) begin
      read_occupancy = op_occupancy_next;
    end else if (free_taken && free_taken_chan == read_addr) begin
      read_occupancy = free_occupancy_next;
    end else begin
      read_occupancy = occupancy[read_addr];
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      op_occupancy <= '0;
    end else begin
      op_occupancy <= read_occupancy;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (op_updates && op_chan == 7'(chan)) begin
          occupancy[chan] <= op_occupancy_next;
        end else if (free_taken && free_taken_chan == 7'(chan)) begin
          occupancy[chan] <= free_occupancy_next;
        end
      end
    end
  end

  // ==========================================================================
  // Streaming ring room
  // ==========================================================================
  // The flag is registered from the occupancy flops, so a head granted in the
  // next cycle is admitted after up to two more of its port's beats have been
  // written, the one in cycle 2 now and the one granted now. Frees only lower
  // the count, so the flag is never late in the direction of a refusal.
  localparam int STREAM_LIMIT = RING_BEATS - BATCH_BEATS - 2;

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      stream_room <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        stream_room[port] <= occupancy[{3'(port), stream_chan[port]}] <= 6'(STREAM_LIMIT);
      end
    end
  end

  // ==========================================================================
  // Frame tracking
  // ==========================================================================
  // A bad end restores every touched channel and a good end every spoiled
  // one. The restore waits until egress reports the frame's marker, which
  // follows the frees of every batch closed ahead of it, and the port gets
  // no grant meanwhile.
  logic                      frame_end;
  logic                      frame_good;
  logic [LOCAL_CHANNELS-1:0] op_bit;
  logic [LOCAL_CHANNELS-1:0] touched_end;
  logic [LOCAL_CHANNELS-1:0] spoiled_end;
  logic [LOCAL_CHANNELS-1:0] restore_set;

  assign frame_end   = op_beat && pick_end;
  assign frame_good  = pick_good && !pick_abort;
  assign op_bit      = LOCAL_CHANNELS'(1) << op_local;
  assign touched_end = touched[op_port] | (data_beat ? op_bit : '0);
  assign spoiled_end = spoiled[op_port] | (spoil ? op_bit : '0);
  assign restore_set = frame_good ? spoiled_end : touched_end;

  // A frame that closed no pending batch and needs no restore leaves no
  // marker, which keeps the close queue short under small frames.
  logic frame_marker;

  assign frame_marker = frame_end && (frame_pending[op_port] || pool_issue || restore_set != '0);

  logic [PORTS-1:0] restoring_next;
  logic [PORTS-1:0] waiting_next;
  logic [PORTS-1:0] several_touched;
  logic [PORTS-1:0] touched_below;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      several_touched[port] = 1'b0;
      touched_below[port]   = touched[port][0];
      for (int chan = 1; chan < LOCAL_CHANNELS; chan++) begin
        several_touched[port] = several_touched[port] | (touched[port][chan] & touched_below[port]);
        touched_below[port]   = touched_below[port] | touched[port][chan];
      end
    end
  end

  // A restore issue (cycle 1) and a beat (cycle 2) never belong to one port,
  // since the restoring port gets no grant.
  always_comb begin
    restoring_next = restoring;
    waiting_next   = waiting;
    if (own_restore && !several_touched[restore_port]) begin
      restoring_next[restore_port] = 1'b0;
    end
    if (mark_done_valid) begin
      waiting_next[mark_done_port]   = 1'b0;
      restoring_next[mark_done_port] = waiting[mark_done_port];
    end
    if (frame_end) begin
      waiting_next[op_port] = restore_set != '0;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      touched       <= '0;
      spoiled       <= '0;
      restoring     <= '0;
      waiting       <= '0;
      dropping      <= '0;
      frame_pending <= '0;
    end else begin
      restoring <= restoring_next;
      waiting   <= waiting_next;
      if (own_restore) begin
        touched[restore_port][restore_chan] <= 1'b0;
      end
      if (data_beat) begin
        touched[op_port][op_local] <= 1'b1;
      end
      if (spoil) begin
        spoiled[op_port][op_local] <= 1'b1;
      end
      if (pool_issue) begin
        frame_pending[op_port] <= 1'b1;
      end
      if (head_beat) begin
        dropping[op_port] <= !admit;
      end
      if (frame_end) begin
        dropping[op_port]      <= 1'b0;
        spoiled[op_port]       <= '0;
        touched[op_port]       <= restore_set;
        frame_pending[op_port] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Close queue and pending counts
  // ==========================================================================
  // Pushes are counted as they leave, pops as egress reports them, so the
  // count of entries in use only runs ahead. Both outcomes of this cycle's
  // count are compared from flops, and the cycle's own pushes only select.
  //
  // A frame closes at most PORT_QUEUE pending batches, and the count starts
  // again at each frame end. Egress holds a pending close while its port's
  // queue in the write builder may be full. That queue then drains, because
  // the entries of earlier frames have already met their markers.
  logic [CLOSE_BITS-1:0] pushed;
  logic [CLOSE_BITS-1:0] queue_used;
  logic [PORTS-1:0][QUEUE_BITS-1:0] pool_issued;
  logic [PORTS-1:0]                 pool_issue_port;
  logic [PORTS-1:0]                 pool_full_if_issue;
  logic [PORTS-1:0]                 pool_full_if_not;
  logic                             full_if_issue_q;
  logic                             full_if_not_q;
  logic                             same_port_q;
  logic                             issue_q;

  assign queue_used         = pushed - close_pops;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      pool_issue_port[port]    = pool_issue && op_port == 3'(port);
      pool_full_if_issue[port] = pool_issued[port] >= QUEUE_BITS'(PORT_QUEUE - 1);
      pool_full_if_not[port]   = pool_issued[port] >= QUEUE_BITS'(PORT_QUEUE);
    end
  end

  // The next operation's port is known a cycle ahead, so its two outcomes are
  // selected then, and only this cycle's issue on the same port picks one.
  always_ff @(posedge ingress_clk) begin
    full_if_issue_q <= pool_full_if_issue[read_addr[6:4]];
    full_if_not_q   <= pool_full_if_not[read_addr[6:4]];
    same_port_q     <= read_addr[6:4] == op_port;
  end

  assign op_pool_full = (same_port_q && issue_q) ? full_if_issue_q : full_if_not_q;

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      pushed      <= '0;
      pool_issued <= '0;
      issue_q     <= 1'b0;
      queue_full  <= 1'b0;
    end else begin
      pushed      <= pushed + CLOSE_BITS'(push_valid[0] && !push_express[0])
                     + CLOSE_BITS'(push_valid[1] && !push_express[1]);
      issue_q     <= pool_issue;
      for (int port = 0; port < PORTS; port++) begin
        if (frame_end && op_port == 3'(port)) begin
          pool_issued[port] <= '0;
        end else begin
          pool_issued[port] <= pool_issued[port] + QUEUE_BITS'(pool_issue_port[port]);
        end
      end
      queue_full  <= queue_used >= CLOSE_BITS'(CLOSE_CLAIM);
    end
  end

  // A restore takes every slot until it ends, so the held port's channels are
  // back in their committed state before any port moves on. A nearly full
  // close queue holds every port, which leaves room for the operations
  // already on their way.
  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      slot_claim <= 1'b1;
      port_hold  <= '0;
    end else begin
      slot_claim <= restoring_next != '0 || queue_full || !(ready || clear_addr == 7'(CHANNELS - 1));
      port_hold  <= restoring_next | waiting_next;
    end
  end

  // ==========================================================================
  // Express routing
  // ==========================================================================
  // A close made at a segment head, and the marker of a frame that restores
  // nothing, go to the express queue, which egress serves first. A close may
  // pass the close queue only when every unread close of its channel went
  // ahead of it through the express queue, or has been freed, and only when
  // no marker of its port waits in the close queue. A committed close that
  // passed such a marker would need a place in the port's pending queue that
  // no frame's limit counts, and could hold egress for good once that queue
  // is full. Anything else keeps its place in the close queue.
  //
  // Egress passes its count of markers taken from the close queue rather
  // than a pulse for each, because this branch's clock can be stopped when
  // egress takes one.
  localparam int EXPRESS_BITS = $clog2(EXPRESS_DEPTH) + 1;

  logic [PORTS-1:0]                     owned;
  logic [PORTS-1:0][3:0]                owned_chan;
  logic [PORTS-1:0][CLOSE_BITS-1:0]     markers_pushed;
  logic [EXPRESS_BITS-1:0]              express_pushed;
  logic                                 express_room;
  logic                                 chan_clear;
  logic                                 port_clear;
  logic                                 close_express;
  logic                                 marker_express;
  logic [1:0]                           express_count;

  assign chan_clear     = op_occupancy == 6'(current.working.beats)
                          || (owned[op_port] && owned_chan[op_port] == op_local);
  assign port_clear     = markers_pushed[op_port] == markers_taken[op_port];
  assign close_express  = beat_close && pick_multi && chan_clear && port_clear && express_room;
  assign marker_express = frame_marker && restore_set == '0 && port_clear && express_room;
  assign express_count  = 2'(close_express) + 2'(close_express && split) + 2'(marker_express);

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      owned          <= '0;
      owned_chan     <= '0;
      markers_pushed <= '0;
      express_pushed <= '0;
      express_room   <= 1'b0;
    end else begin
      express_pushed <= express_pushed + EXPRESS_BITS'(express_count);
      express_room   <= EXPRESS_BITS'(express_pushed - express_pops) <= EXPRESS_BITS'(EXPRESS_DEPTH - 4);
      for (int port = 0; port < PORTS; port++) begin
        if ((beat_close || sweep_close) && op_port == 3'(port)) begin
          if (close_express) begin
            owned[port]      <= 1'b1;
            owned_chan[port] <= op_local;
          end else if (owned_chan[port] == op_local) begin
            owned[port] <= 1'b0;
          end
        end
        if (frame_marker && !marker_express && op_port == 3'(port)) begin
          markers_pushed[port] <= markers_pushed[port] + CLOSE_BITS'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Close queue entries
  // ==========================================================================
  // A split batch leaves as its committed records and then the frame's. A
  // frame's last record may close a batch in the same operation, and its
  // marker then follows the close.
  close_entry_t whole_close;
  close_entry_t committed_close;
  close_entry_t frame_close;
  close_entry_t marker;

  always_comb begin
    whole_close.marker  = 1'b0;
    whole_close.pending = beat_close && close_pending;
    whole_close.port    = op_port;
    whole_close.body    = close_body_t'{chan:    op_local,
                                        start:   current.working.ptr - 5'(current.working.beats),
                                        beats:   current.working.beats,
                                        records: current.working.records};

    committed_close         = whole_close;
    committed_close.pending = 1'b0;
    committed_close.body    = close_body_t'{chan:    op_local,
                                            start:   current.committed.ptr - 5'(current.committed.beats),
                                            beats:   current.committed.beats,
                                            records: current.committed.records};

    frame_close         = whole_close;
    frame_close.pending = 1'b1;
    frame_close.body    = close_body_t'{chan:    op_local,
                                        start:   current.committed.ptr,
                                        beats:   current.working.beats - current.committed.beats,
                                        records: current.working.records - current.committed.records};

    marker.marker  = 1'b1;
    marker.pending = 1'b0;
    marker.port    = op_port;
    marker.body    = marker_body_t'{restore: restore_set != '0,
                                    keep:    frame_good ? ~spoiled_end : '0};
  end

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      push_valid   <= '0;
      push_express <= '0;
    end else begin
      push_valid[0]   <= beat_close || sweep_close || frame_marker;
      push_valid[1]   <= (beat_close && split) || (beat_close && frame_marker);
      push_express[0] <= beat_close ? close_express : (!sweep_close && marker_express);
      push_express[1] <= split ? close_express : marker_express;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (beat_close && split) begin
      push_entry[0] <= committed_close;
      push_entry[1] <= frame_close;
    end else if (beat_close || sweep_close) begin
      push_entry[0] <= whole_close;
      push_entry[1] <= marker;
    end else begin
      push_entry[0] <= marker;
      push_entry[1] <= marker;
    end
  end

  // ==========================================================================
  // Drop counters (edge 4)
  // ==========================================================================
  // One drop at most per cycle, so one saturating incrementer serves all
  // sixteen counters.
  logic        drop_valid;
  logic        drop_is_queue;
  logic [2:0]  drop_port;
  logic [31:0] drop_count;
  logic [31:0] drop_count_next;

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      drop_valid    <= 1'b0;
      drop_is_queue <= 1'b0;
      drop_port     <= '0;
    end else begin
      drop_valid    <= drop_ring || drop_queue;
      drop_is_queue <= drop_queue;
      drop_port     <= op_port;
    end
  end

  assign drop_count      = drop_is_queue ? queue_drops[drop_port] : ring_drops[drop_port];
  assign drop_count_next = (&drop_count) ? drop_count : drop_count + 32'd1;

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      ring_drops  <= '0;
      queue_drops <= '0;
    end else if (drop_valid) begin
      if (drop_is_queue) begin
        queue_drops[drop_port] <= drop_count_next;
      end else begin
        ring_drops[drop_port] <= drop_count_next;
      end
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  // Nothing in the pipeline, no restore or sweep to come and no message or
  // free still to pass on. The arbiter and the columns report their own
  // requests.
  assign idle = ready && !op_any && !open_change && restoring == '0 && waiting == '0 && !sweep_active
                && !sweep_start && push_valid == '0 && !drop_valid && !free_taken;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge ingress_clk) begin
    if (rst_n) begin
      assert (!(op_restore && freed_here));
      assert (!(beat_close && split && frame_end));
      assert (queue_used <= CLOSE_BITS'(CLOSE_DEPTH));
      for (int port = 0; port < PORTS; port++) begin
        assert (pool_issued[port] <= QUEUE_BITS'(PORT_QUEUE));
      end
      assert (!(free_taken && free_taken_occupancy < 6'(free_taken_beats)));
      assert (!(free_taken && free_taken_occupancy != occupancy[free_taken_chan]));
      assert (!(beat_write && op_occupancy == 6'(RING_BEATS)));
      assert (!(head_beat && pick_multi && !pick_opening && !fits));
      assert (!(op_any && op_occupancy != occupancy[op_chan]));
    end
  end

endmodule
