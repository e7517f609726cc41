// ============================================================================
// ingress_arbiter.sv : per-port request queues and round-robin beat grant
// ============================================================================
module ingress_arbiter
  import mbx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ---------------------------------------------------------------- requests
  input  logic [PORTS-1:0]        req_valid,
  input  logic [PORTS-1:0][3:0]   req_chan,
  input  logic [PORTS-1:0]        req_head,
  input  logic [PORTS-1:0][3:0]   req_len,
  input  logic [PORTS-1:0]        req_end,
  input  logic [PORTS-1:0]        req_good,
  input  logic [PORTS-1:0]        req_abort,

  input  logic [PORTS-1:0]        req_multi,
  input  logic [PORTS-1:0]        req_opening,

  // ---------------------------------------------------------------- egress reads
  input  logic                    rd_req,
  input  logic [2:0]              rd_port,

  // ---------------------------------------------------------------- channel state
  input  logic                    slot_claim,
  input  logic [PORTS-1:0]        port_hold,
  input  logic [PORTS-1:0]        stream_room,
  output logic [PORTS-1:0][3:0]   stream_chan,
  output logic                    pick_next_valid,
  output logic [2:0]              pick_next_port,
  output logic [3:0]              pick_next_chan,
  output logic                    pick_valid,
  output logic [2:0]              pick_port,
  output logic [3:0]              pick_chan,
  output logic                    pick_head,
  output logic [3:0]              pick_len,
  output logic                    pick_end,
  output logic                    pick_good,
  output logic                    pick_abort,
  output logic                    pick_multi,
  output logic                    pick_opening,
  input  logic [4:0]              grant_index_next,
  input  logic                    grant_write_next,

  // ---------------------------------------------------------------- grant
  output logic                    grant_valid,
  output logic [2:0]              grant_port,
  output logic [4:0]              grant_index,
  output logic                    grant_write,
  output logic                    room_wait_valid,
  output logic [2:0]              room_wait_port,
  output logic [3:0]              room_wait_chan,
  input  logic                    room_wait_pass,
  input  logic [2:0]              room_wait_pass_port,
  output logic                    idle
);

  typedef struct packed {
    logic [3:0] chan;
    logic       head;
    logic [3:0] len;
    logic       frame_end;
    logic       good;
    logic       aborted;
    logic       multi;
    logic       opening;
  } request_t;

  // ==========================================================================
  // Request queues
  // ==========================================================================
  // Two entries are enough, because a port holds at most BEAT_CREDITS beats
  // in its column buffer and each of them has at most one request here.
  request_t [PORTS-1:0]   incoming;
  request_t [PORTS-1:0]   queue_head;
  request_t [PORTS-1:0]   queue_tail;
  logic     [PORTS-1:0][1:0] queue_count;
  request_t [PORTS-1:0]   offered;
  logic     [PORTS-1:0]   pending;
  logic     [PORTS-1:0]   taken;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      incoming[port].chan      = req_chan[port];
      incoming[port].head      = req_head[port];
      incoming[port].len       = req_len[port];
      incoming[port].frame_end = req_end[port];
      incoming[port].good      = req_good[port];
      incoming[port].aborted   = req_abort[port];
      incoming[port].multi     = req_multi[port];
      incoming[port].opening   = req_opening[port];
      pending[port]            = (queue_count[port] != 2'd0) | req_valid[port];
      offered[port]            = (queue_count[port] != 2'd0) ? queue_head[port] : incoming[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (taken[port]) begin
          if (queue_count[port] == 2'd2) begin
            queue_head[port]  <= queue_tail[port];
            queue_count[port] <= 2'd1;
          end else if (queue_count[port] == 2'd1) begin
            queue_head[port]  <= incoming[port];
            queue_count[port] <= {1'b0, req_valid[port]};
          end
        end else if (req_valid[port]) begin
          if (queue_count[port] == 2'd0) begin
            queue_head[port] <= incoming[port];
          end else begin
            queue_tail[port] <= incoming[port];
          end
          queue_count[port] <= queue_count[port] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Streaming message
  // ==========================================================================
  // Every granted head names the port's current message and its channel.
  // stream_room is computed from stream_chan a cycle later, so it is not used
  // in the cycle after a head grant, and a further segment head on that
  // channel waits one cycle.
  logic [PORTS-1:0] stream_valid;
  logic [PORTS-1:0] stream_fresh;
  logic [PORTS-1:0] segment_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
      stream_fresh <= '0;
      stream_chan  <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        stream_fresh[port] <= taken[port] && offered[port].head;
        if (taken[port] && offered[port].head) begin
          stream_valid[port] <= offered[port].multi && !offered[port].aborted;
          stream_chan[port]  <= offered[port].chan;
        end
        if (taken[port] && offered[port].frame_end) begin
          stream_valid[port] <= 1'b0;
        end
      end
    end
  end

  // A further segment head of the streaming message waits until its ring has
  // room for 15 beats beside the beats still in the pipeline. Granted into a
  // full ring it would be refused and the whole message dropped, while
  // waiting only backs its beats up into the staging FIFO until egress frees
  // the ring.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      segment_wait[port] = pending[port] && offered[port].head && offered[port].multi
                           && !offered[port].aborted && stream_valid[port]
                           && offered[port].chan == stream_chan[port]
                           && (stream_fresh[port] || !stream_room[port]);
    end
  end

  // A segment head that waits for ring room is reported to egress, which
  // then frees that channel's batches first. One port is reported at a time.
  // The report passes to the next waiting port in turn once egress has
  // taken a pulled entry of the port or finds no close of its channel to
  // pull, and after 16 cycles at the latest.
  logic [PORTS-1:0] room_wait;
  logic [3:0]       room_wait_age;
  logic [2:0]       room_wait_next;
  logic             room_wait_move;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      room_wait[port] = segment_wait[port] && !stream_fresh[port];
    end
    room_wait_next = room_wait_port;
    for (int step = PORTS - 1; step >= 1; step--) begin
      if (room_wait[3'(room_wait_port + 3'(step))]) begin
        room_wait_next = 3'(room_wait_port + 3'(step));
      end
    end
  end

  assign room_wait_move = !room_wait[room_wait_port] || room_wait_age == '1
                          || (room_wait_pass && room_wait_pass_port == room_wait_port);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_wait_valid <= 1'b0;
      room_wait_port  <= '0;
      room_wait_age   <= '0;
    end else begin
      room_wait_valid <= room_wait != '0;
      room_wait_age   <= room_wait_move ? '0 : room_wait_age + 4'd1;
      if (room_wait_move) begin
        room_wait_port <= room_wait_next;
      end
    end
  end

  assign room_wait_chan = stream_chan[room_wait_port];

  // ==========================================================================
  // Eligibility
  // ==========================================================================
  // One cycle in SWEEP_SLOT carries no beat, so the sweeper always gets slots.
  logic [$clog2(SWEEP_SLOT)-1:0] slot_count;
  logic                          sweep_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  assign sweep_slot = &slot_count;

  // A beat picked now is written to its bank at the same edge as a read
  // requested now, so the port read by egress waits one cycle. The cycle after
  // a frame's last beat is also skipped for that port, which keeps its verdict
  // and its next batch close in different cycles.
  logic [PORTS-1:0] eligible;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      eligible[port] = pending[port];
      if (rd_req && rd_port == 3'(port)) begin
        eligible[port] = 1'b0;
      end
      if (pick_valid && pick_end && pick_port == 3'(port)) begin
        eligible[port] = 1'b0;
      end
      if (sweep_slot || slot_claim || port_hold[port] || segment_wait[port]) begin
        eligible[port] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Round robin
  // ==========================================================================
  logic [2:0]       last_port;
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] candidates;
  logic [2:0]       chosen;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      after_last[port] = 3'(port) > last_port;
    end
    candidates = ((eligible & after_last) != '0) ? (eligible & after_last) : eligible;
    chosen     = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (candidates[port]) begin
        chosen = 3'(port);
      end
    end
  end

  assign pick_next_valid = eligible != '0;
  assign pick_next_port  = chosen;
  assign pick_next_chan  = offered[chosen].chan;

  always_comb begin
    taken = '0;
    if (pick_next_valid) begin
      taken[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
    end else if (pick_next_valid) begin
      last_port <= chosen;
    end
  end

  // ==========================================================================
  // Pick register (edge 2)
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_port    <= '0;
      pick_chan    <= '0;
      pick_head    <= 1'b0;
      pick_len     <= '0;
      pick_end     <= 1'b0;
      pick_good    <= 1'b0;
      pick_abort   <= 1'b0;
      pick_multi   <= 1'b0;
      pick_opening <= 1'b0;
    end else if (pick_next_valid) begin
      pick_port    <= chosen;
      pick_chan    <= offered[chosen].chan;
      pick_head    <= offered[chosen].head;
      pick_len     <= offered[chosen].len;
      pick_end     <= offered[chosen].frame_end;
      pick_good    <= offered[chosen].good;
      pick_abort   <= offered[chosen].aborted;
      pick_multi   <= offered[chosen].multi;
      pick_opening <= offered[chosen].opening;
    end
  end

  // ==========================================================================
  // Grant register (edge 3)
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_write <= 1'b0;
    end else begin
      grant_valid <= pick_valid;
      grant_write <= pick_valid & grant_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_port  <= '0;
      grant_index <= '0;
    end else if (pick_valid) begin
      grant_port  <= pick_port;
      grant_index <= grant_index_next;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  logic [PORTS-1:0] queued;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      queued[port] = queue_count[port] != 2'd0;
    end
  end

  assign idle = queued == '0 && req_valid == '0 && !pick_valid && !grant_valid && !room_wait_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        assert (!(req_valid[port] && queue_count[port] == 2'd2));
      end
    end
  end

endmodule
