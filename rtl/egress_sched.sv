// ============================================================================
// egress_sched.sv : close queue, sequence tags and ring reads
// ============================================================================
module egress_sched
  import mbx_pkg::*;
#(
  parameter int EXPRESS_DEPTH = 16
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  input  logic [1:0]         push_valid,
  input  logic [1:0]         push_express,
  input  close_entry_t [1:0] push_entry,
  output logic [CLOSE_BITS-1:0] close_pops,
  output logic [$clog2(EXPRESS_DEPTH):0] express_pops,
  output logic [PORTS-1:0][CLOSE_BITS-1:0] markers_taken,
  output logic               mark_done_valid,
  output logic [2:0]         mark_done_port,
  input  logic [PORTS-1:0][QUEUE_BITS-1:0] pool_freed,
  input  logic [PORTS-1:0]   defer_block,

  input  logic               room_wait_valid,
  input  logic [2:0]         room_wait_port,
  input  logic [3:0]         room_wait_chan,
  output logic               room_wait_pass,
  output logic [2:0]         room_wait_pass_port,

  output logic               free_valid,
  output logic [6:0]         free_chan,
  output logic [3:0]         free_beats,

  output logic               rd_req,
  output logic [2:0]         rd_port,
  output logic [3:0]         rd_chan,
  output logic [4:0]         rd_index,
  input  logic [255:0]       rd_data,

  output logic               eg_valid,
  output logic [255:0]       eg_data,
  output logic               eg_half,
  output logic               eg_first,
  output logic               eg_last,
  output logic [6:0]         eg_chan,
  output logic [15:0]        eg_seq,
  output logic [3:0]         eg_beats,
  output logic [3:0]         eg_records,
  output logic               eg_pending,
  output logic               eg_mark_valid,
  output logic [2:0]         eg_mark_port,
  output logic [15:0]        eg_mark_keep,
  input  logic               wb_room,
  output logic               eg_reserve,
  output logic [3:0]         eg_reserve_beats,
  output logic               eg_idle,

  output logic               sweep_done,
  output logic               rd_next,
  output logic               idle
);

  localparam int LAT = RING_RD_LAT;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        half;
    logic        pending;
    logic        mark;
    logic        restore;
    logic [6:0]  chan;
    logic [3:0]  beats;
    logic [3:0]  records;
  } tag_t;

  // ==========================================================================
  // Close queue
  // ==========================================================================
  // chan_state pushes at most two entries a cycle and holds its arbiter
  // while the queue may be nearly full, so a push always finds room. The
  // head is a register of its own, which keeps the wide read mux out of the
  // issue logic. An entry counts as popped once it has moved there.
  localparam int INDEX_BITS = $clog2(CLOSE_DEPTH);

  function automatic logic [INDEX_BITS-1:0] queue_step(input logic [INDEX_BITS-1:0] index);
    queue_step = (index == INDEX_BITS'(CLOSE_DEPTH - 1)) ? '0 : index + INDEX_BITS'(1);
  endfunction

  close_entry_t            queue [CLOSE_DEPTH];
  logic [1:0]              normal_push;
  close_entry_t            normal_first;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   write_second;
  logic [INDEX_BITS-1:0]   read_index;
  logic [CLOSE_BITS-1:0]   stored;
  logic                    head_load;
  logic                    head_take;
  logic                    head_valid;
  close_entry_t            head;

  logic [CLOSE_DEPTH-1:0]  occupied;
  logic [CLOSE_DEPTH-1:0]  pulled;
  logic                    pull_load;
  logic [INDEX_BITS-1:0]   pull_index_q;
  close_entry_t            head_read;
  close_entry_t            pull_read;

  assign normal_push  = push_valid & ~push_express;
  assign normal_first = normal_push[0] ? push_entry[0] : push_entry[1];
  assign write_second = queue_step(write_index);
  assign head_load    = stored != '0 && (!head_valid || head_take) && !pull_load;

  // The head does not load in a cycle in which an entry is pulled. The two
  // reads have muxes of their own, so that the late load decision selects
  // no address.
  assign head_read = queue[read_index];
  assign pull_read = queue[pull_index_q];

  always_ff @(posedge core_clk) begin
    if (normal_push != 2'b00) begin
      queue[write_index] <= normal_first;
    end
    if (normal_push == 2'b11) begin
      queue[write_second] <= push_entry[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      occupied <= '0;
      pulled   <= '0;
    end else begin
      for (int entry = 0; entry < CLOSE_DEPTH; entry++) begin
        if (head_load && read_index == INDEX_BITS'(entry)) begin
          occupied[entry] <= 1'b0;
          pulled[entry]   <= 1'b0;
        end
        if (pull_load && pull_index_q == INDEX_BITS'(entry)) begin
          pulled[entry] <= 1'b1;
        end
        if ((normal_push != 2'b00 && write_index == INDEX_BITS'(entry))
            || (normal_push == 2'b11 && write_second == INDEX_BITS'(entry))) begin
          occupied[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      close_pops  <= '0;
    end else begin
      if (normal_push == 2'b11) begin
        write_index <= queue_step(write_second);
      end else if (normal_push != 2'b00) begin
        write_index <= write_second;
      end
      read_index  <= head_load ? queue_step(read_index) : read_index;
      stored      <= stored + CLOSE_BITS'(normal_push[0]) + CLOSE_BITS'(normal_push[1]) - CLOSE_BITS'(head_load);
      close_pops  <= close_pops + CLOSE_BITS'(head_load);
    end
  end

  // An entry already pulled out of order counts as popped when the head
  // passes it, and is not loaded.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !pulled[read_index];
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head <= head_read;
    end
  end

  // ==========================================================================
  // Express queue
  // ==========================================================================
  // Closes made at a segment head and the markers of good frames come here
  // when chan_state lets them pass the close queue, and the express head
  // always goes first. Each entry keeps a count of its port's close queue
  // entries pushed ahead of it: markers for a close, pending closes for a
  // marker.
  localparam int EXPRESS_INDEX = $clog2(EXPRESS_DEPTH);

  close_entry_t             express [EXPRESS_DEPTH];
  logic [CLOSE_BITS-1:0]    express_ahead [EXPRESS_DEPTH];
  logic [1:0]               express_push;
  close_entry_t             express_first;
  logic [EXPRESS_INDEX-1:0] express_write;
  logic [EXPRESS_INDEX-1:0] express_read;
  logic [EXPRESS_INDEX:0]   express_stored;
  logic                     express_load;
  logic                     express_take;
  logic                     express_valid;
  close_entry_t             express_head;
  logic [CLOSE_BITS-1:0]    express_head_ahead;
  logic [PORTS-1:0][CLOSE_BITS-1:0] markers_pushed;
  logic [PORTS-1:0][CLOSE_BITS-1:0] pending_pushed;
  logic [CLOSE_BITS-1:0]    first_ahead;
  logic [CLOSE_BITS-1:0]    second_ahead;

  assign express_push  = push_valid & push_express;
  assign express_first = express_push[0] ? push_entry[0] : push_entry[1];
  assign express_load  = express_stored != '0 && (!express_valid || express_take);

  // A marker can share its push with a pending close that goes the slow way.
  assign first_ahead  = express_first.marker
                        ? pending_pushed[express_first.port] + CLOSE_BITS'(normal_push[0] && push_entry[0].pending)
                        : markers_pushed[express_first.port];
  assign second_ahead = push_entry[1].marker ? pending_pushed[push_entry[1].port] : markers_pushed[push_entry[1].port];

  always_ff @(posedge core_clk) begin
    if (express_push != 2'b00) begin
      express[express_write]       <= express_first;
      express_ahead[express_write] <= first_ahead;
    end
    if (express_push == 2'b11) begin
      express[express_write + EXPRESS_INDEX'(1)]       <= push_entry[1];
      express_ahead[express_write + EXPRESS_INDEX'(1)] <= second_ahead;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      express_write  <= '0;
      express_read   <= '0;
      express_stored <= '0;
      express_pops   <= '0;
      express_valid  <= 1'b0;
    end else begin
      express_write  <= express_write + EXPRESS_INDEX'(express_push[0]) + EXPRESS_INDEX'(express_push[1]);
      express_read   <= express_read + EXPRESS_INDEX'(express_load);
      express_stored <= express_stored + (EXPRESS_INDEX + 1)'(express_push[0])
                        + (EXPRESS_INDEX + 1)'(express_push[1]) - (EXPRESS_INDEX + 1)'(express_load);
      express_pops   <= express_pops + (EXPRESS_INDEX + 1)'(express_load);
      if (express_load) begin
        express_valid <= 1'b1;
      end else if (express_take) begin
        express_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (express_load) begin
      express_head       <= express[express_read];
      express_head_ahead <= express_ahead[express_read];
    end
  end

  // ==========================================================================
  // Close queue counts of each port
  // ==========================================================================
  // An express marker passes the pending closes of its frame that wait in
  // the close queue. Its frame is good, so the pending closes below the
  // count that the marker carried are sent as committed once the marker
  // has gone. The count of those left stops at zero, so a long run of
  // pending closes with no express marker of the port between never wraps
  // it round to committed.

  logic [PORTS-1:0][CLOSE_BITS-1:0] pending_taken;
  logic [PORTS-1:0][CLOSE_BITS-1:0] judged_left;
  logic [PORTS-1:0][CLOSE_BITS-1:0] judged_start;
  logic [PORTS-1:0]                 pending_take;

  function automatic logic below_count(input logic [CLOSE_BITS-1:0] left);
    return left != '0 && !left[CLOSE_BITS-1];
  endfunction

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      judged_start[port] = express_head_ahead - pending_taken[port];
      pending_take[port] = (head_take && head.pending && head.port == 3'(port))
                           || (pull_take && pull_entry.pending && pull_entry.port == 3'(port));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      markers_pushed  <= '0;
      markers_taken   <= '0;
      pending_pushed  <= '0;
      pending_taken   <= '0;
      judged_left     <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        markers_pushed[port] <= markers_pushed[port]
                                + CLOSE_BITS'(normal_push[0] && push_entry[0].marker && push_entry[0].port == 3'(port))
                                + CLOSE_BITS'(normal_push[1] && push_entry[1].marker && push_entry[1].port == 3'(port));
        pending_pushed[port] <= pending_pushed[port]
                                + CLOSE_BITS'(normal_push[0] && push_entry[0].pending && push_entry[0].port == 3'(port))
                                + CLOSE_BITS'(normal_push[1] && push_entry[1].pending && push_entry[1].port == 3'(port));
        if ((head_take && head.marker && head.port == 3'(port))
            || (pull_take && pull_entry.marker && pull_entry.port == 3'(port))) begin
          markers_taken[port] <= markers_taken[port] + CLOSE_BITS'(1);
        end
        if (pending_take[port]) begin
          pending_taken[port] <= pending_taken[port] + CLOSE_BITS'(1);
        end
        if (express_take && express_head.marker && express_head.port == 3'(port)) begin
          judged_left[port] <= below_count(judged_start[port]) ? judged_start[port] : '0;
        end else if (pending_take[port] && judged_left[port] != '0) begin
          judged_left[port] <= judged_left[port] - CLOSE_BITS'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Pull of a waiting channel's closes
  // ==========================================================================
  // A later segment of a long message waits in the arbiter until egress has
  // freed its channel's earlier batches. When one of them waits in the close
  // queue behind closes of other channels, it is pulled out of order and
  // taken ahead of both queues. The channel's oldest close is pulled when no
  // marker of its port lies ahead of it, nor a pending close of its port
  // when it is pending itself. Otherwise the port's oldest entry is pulled,
  // so the port's own entries leave in order until the close is free. No
  // pull passes an entry of its port in the express queue or the head
  // register, so every order rule of the queues still holds.
  // Ports whose pending closes below an express marker's count are still
  // in the close queue, and ports whose pending batches cannot start now
  logic [PORTS-1:0] port_below;
  logic [PORTS-1:0] port_stop;

  // Entries of each port in the express queue behind its head register
  logic [PORTS-1:0]                   express_ports;
  logic [PORTS-1:0][EXPRESS_INDEX:0]  express_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      express_held <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        express_held[port] <= express_held[port]
                              + (EXPRESS_INDEX + 1)'(express_push != 2'b00 && express_first.port == 3'(port))
                              + (EXPRESS_INDEX + 1)'(express_push == 2'b11 && push_entry[1].port == 3'(port))
                              - (EXPRESS_INDEX + 1)'(express_load && express[express_read].port == 3'(port));
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      express_ports[port] = express_held[port] != '0 || (express_valid && express_head.port == 3'(port));
    end
  end

  function automatic logic [3:0] close_chan(input close_entry_t entry);
    close_body_t body;
    body = close_body_t'(entry.body);
    return body.chan;
  endfunction

  // search stage 1: matches against the waiting channel
  logic                   search_valid;
  logic [2:0]             search_port;
  logic [3:0]             search_chan;
  logic [INDEX_BITS-1:0]  search_base;
  logic [CLOSE_DEPTH-1:0] search_above;
  logic [CLOSE_DEPTH-1:0] match_close;
  logic [CLOSE_DEPTH-1:0] match_marker;
  logic [CLOSE_DEPTH-1:0] match_pending;
  logic [CLOSE_DEPTH-1:0] match_port;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= room_wait_valid;
    end
  end

  // A pending close pushed before the port's last express marker is sent
  // as committed, so while that holds for all of them they order nothing.
  // A pulled marker has already been taken.
  logic judged_good;

  assign judged_good = judged_left[room_wait_port] == pending_pushed[room_wait_port] - pending_taken[room_wait_port];

  always_ff @(posedge core_clk) begin
    search_port <= room_wait_port;
    search_chan <= room_wait_chan;
    search_base <= read_index;
    for (int entry = 0; entry < CLOSE_DEPTH; entry++) begin
      search_above[entry] <= INDEX_BITS'(entry) >= read_index;
    end
    for (int entry = 0; entry < CLOSE_DEPTH; entry++) begin
      match_close[entry]   <= occupied[entry] && !pulled[entry] && !queue[entry].marker
                              && queue[entry].port == room_wait_port
                              && close_chan(queue[entry]) == room_wait_chan;
      match_marker[entry]  <= occupied[entry] && !pulled[entry] && queue[entry].marker
                              && queue[entry].port == room_wait_port;
      match_pending[entry] <= occupied[entry] && !pulled[entry] && !queue[entry].marker && queue[entry].pending
                              && queue[entry].port == room_wait_port && !judged_good;
      match_port[entry]    <= occupied[entry] && !pulled[entry] && queue[entry].port == room_wait_port;
    end
  end

  // search stage 2: first match of each kind from the queue's read side
  typedef struct packed {
    logic                  found;
    logic                  wrapped;
    logic [INDEX_BITS-1:0] index;
  } place_t;

  // Lowest set bit by a tree of halves, eight levels deep, so the search
  // needs no priority chain through 160 entries.
  localparam int TREE_BITS  = $clog2(CLOSE_DEPTH);
  localparam int TREE_WIDTH = 1 << TREE_BITS;

  function automatic logic [TREE_BITS:0] lowest_set(input logic [CLOSE_DEPTH-1:0] bits);
    logic [TREE_WIDTH-1:0] any;
    logic [TREE_BITS-1:0]  index [TREE_WIDTH];
    any = TREE_WIDTH'(bits);
    for (int node = 0; node < TREE_WIDTH; node++) begin
      index[node] = '0;
    end
    for (int level = 0; level < TREE_BITS; level++) begin
      for (int node = 0; node < (TREE_WIDTH >> (level + 1)); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : index[2 * node + 1] | TREE_BITS'(1 << level);
        any[node]   = any[2 * node] || any[2 * node + 1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // At or above the base comes first, then the entries reached after the
  // queue wraps.
  function automatic place_t first_from(input logic [CLOSE_DEPTH-1:0] hits, input logic [CLOSE_DEPTH-1:0] above);
    logic [TREE_BITS:0] upper;
    logic [TREE_BITS:0] every;
    upper = lowest_set(hits & above);
    every = lowest_set(hits);
    if (upper[TREE_BITS]) begin
      return '{found: 1'b1, wrapped: 1'b0, index: INDEX_BITS'(upper[TREE_BITS-1:0])};
    end
    if (every[TREE_BITS]) begin
      return '{found: 1'b1, wrapped: 1'b1, index: INDEX_BITS'(every[TREE_BITS-1:0])};
    end
    return '0;
  endfunction

  function automatic logic ahead_of(input place_t first, input place_t second);
    return first.found && ({first.wrapped, first.index} < {second.wrapped, second.index});
  endfunction

  place_t                close_place;
  place_t                marker_place;
  place_t                pending_place;
  place_t                port_place;
  place_t                pending_close_place;
  logic                  found_valid;
  logic [2:0]            found_port;
  logic [INDEX_BITS-1:0] found_base;
  place_t                close_found;
  place_t                marker_found;
  place_t                pending_found;
  place_t                port_found;
  logic                  close_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= search_valid;
    end
  end

  assign close_place         = first_from(match_close, search_above);
  assign marker_place        = first_from(match_marker, search_above);
  assign pending_place       = first_from(match_pending, search_above);
  assign port_place          = first_from(match_port, search_above);
  assign pending_close_place = first_from(match_close & match_pending, search_above);

  always_ff @(posedge core_clk) begin
    found_port    <= search_port;
    found_base    <= search_base;
    close_found   <= close_place;
    marker_found  <= marker_place;
    pending_found <= pending_place;
    port_found    <= port_place;
    close_pending <= close_place.found && pending_close_place == close_place;
  end

  // search stage 3: the entry to pull
  logic [INDEX_BITS:0]   close_distance;
  place_t                target_place;
  logic                  close_direct;
  logic                  target_pending;
  logic                  pull_pending_q;
  logic                  pull_ready;
  logic                  pull_near;
  logic [2:0]            pull_port_q;
  logic                  pull_near_q;

  assign close_direct   = !ahead_of(marker_found, close_found) && !(close_pending && ahead_of(pending_found, close_found));
  assign target_place   = close_direct ? close_found : port_found;
  assign target_pending = close_direct ? close_pending : pending_found.found && pending_found == port_found;
  assign close_distance = target_place.wrapped
                          ? (INDEX_BITS + 1)'(CLOSE_DEPTH) - (INDEX_BITS + 1)'(found_base) + (INDEX_BITS + 1)'(target_place.index)
                          : (INDEX_BITS + 1)'(target_place.index) - (INDEX_BITS + 1)'(found_base);

  // Up to three entries leave the queue before the pull reads its entry, so
  // an entry that near the head is left to the head, which then goes first.
  assign pull_near  = found_valid && close_found.found && close_distance < (INDEX_BITS + 1)'(4);
  assign pull_ready = found_valid && close_found.found && !pull_near;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pull_near_q <= 1'b0;
    end else begin
      pull_near_q <= pull_near;
    end
  end

  logic pull_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pull_ready_q <= 1'b0;
    end else begin
      pull_ready_q <= pull_ready;
    end
    pull_index_q <= target_place.index;
    pull_pending_q <= target_pending;
    pull_port_q  <= found_port;
  end

  // pull register
  logic         pull_valid;
  logic         pull_take;
  close_entry_t pull_entry;

  // A close that would be judged pending is not pulled while its port's
  // pending batches cannot start, since nothing of its port may pass it.
  assign pull_load = pull_ready_q && !pull_valid && !pulled[pull_index_q] && !express_ports[pull_port_q]
                     && !(head_valid && head.port == pull_port_q)
                     && !(pull_pending_q && !port_below[pull_port_q] && port_stop[pull_port_q]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pull_valid <= 1'b0;
    end else if (pull_load) begin
      pull_valid <= 1'b1;
    end else if (pull_take) begin
      pull_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pull_load) begin
      pull_entry <= pull_read;
    end
  end

  // The report moves on once a pulled entry of the reported port has been
  // taken, or when none of its channel's closes is left to pull and the head
  // register, which goes first for the reported port, holds none of its
  // entries.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      room_wait_pass <= 1'b0;
    end else begin
      room_wait_pass <= (found_valid && !close_found.found && found_port == room_wait_port
                         && !(head_valid && head.port == found_port))
                        || (pull_take && pull_entry.port == room_wait_port);
    end
    room_wait_pass_port <= room_wait_port;
  end

  // ==========================================================================
  // Entry taken next
  // ==========================================================================
  // A pulled entry goes first. While a segment waits, the close queue's head
  // goes ahead of the express queue when it belongs to the waiting port or
  // the waiting channel's close is near it, unless that would pass an
  // express entry of the head's port.
  close_entry_t     next_entry;
  logic             next_valid;
  logic [PORTS-1:0] pending_full;
  logic             pull_go;
  logic             head_first;
  logic             express_go;
  logic             normal_go;
  logic [PORTS-1:0] settle_wait;
  close_body_t      head_close;
  marker_body_t     head_marker;

  // A pulled or head-first close that could not start now, a pending one
  // whose port's pending queue is full or whose port has a deferred batch,
  // leaves the queues to their usual order meanwhile.
  logic                  pull_pending;
  logic                  head_pending;
  logic                  pull_blocked;
  logic                  head_blocked;

  // Each port's flags are formed ahead of the port selects, which keeps the
  // subtraction out of the issue decision.
  logic             express_blocked;
  logic             next_blocked;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_below[port] = judged_left[port] != '0;
      port_stop[port]  = pending_full[port] || defer_block[port] || settle_wait[port];
    end
  end

  assign pull_pending    = !pull_entry.marker && pull_entry.pending && !port_below[pull_entry.port];
  assign head_pending    = !head.marker && head.pending && !port_below[head.port];
  assign pull_blocked    = pull_pending && port_stop[pull_entry.port];
  assign head_blocked    = head_pending && port_stop[head.port];
  assign express_blocked = express_head.pending && port_stop[express_head.port];

  assign head_first = search_valid && head_valid && (head.port == search_port || pull_near_q)
                      && !express_ports[head.port] && !head_blocked;
  // Nothing of the pulled entry's port passes it while it waits.
  logic pull_other;

  assign pull_go    = pull_valid && !pull_blocked;
  assign pull_other = !pull_valid || (express_valid ? express_head.port : head.port) != pull_entry.port;
  assign express_go = !pull_go && !head_first && express_valid && pull_other;
  assign normal_go  = !pull_go && head_valid && (!pull_valid || head.port != pull_entry.port)
                      && (head_first || (!express_valid && express_stored == '0));

  always_comb begin
    next_entry         = head;
    next_entry.pending = head_pending;
    if (pull_go) begin
      next_entry         = pull_entry;
      next_entry.pending = pull_pending;
    end else if (express_go) begin
      next_entry         = express_head;
      next_entry.pending = express_head.pending;
    end
  end

  assign next_valid   = pull_go || express_go || normal_go;
  assign next_blocked = !pull_go && (express_go ? express_blocked : head_blocked);
  assign head_close  = close_body_t'(next_entry.body);
  assign head_marker = marker_body_t'(next_entry.body);

  // ==========================================================================
  // Batch start and ring reads
  // ==========================================================================
  // Batch starts are spaced by the batch's read cycles plus three, which
  // leaves the write builder the idle cycles that it needs for the trailer
  // and a descriptor beat. A marker takes an issue cycle that no read uses.
  logic        sweep_done_q;
  logic        apply;
  logic        mark_take;
  logic [3:0]  batch_reads;
  tag_t        issue_q;
  logic [15:0] issue_keep;
  logic [4:0]  index_q;
  logic [3:0]  left_q;
  logic [3:0]  hold_q;

  assign apply        = next_valid && !next_entry.marker && sweep_done_q && wb_room && hold_q == 4'd0
                        && !next_blocked;
  assign mark_take    = next_valid && next_entry.marker && sweep_done_q && left_q == 4'd0;
  assign pull_take    = pull_go && (apply || mark_take);
  assign express_take = express_go && (apply || mark_take);
  assign head_take    = normal_go && (apply || mark_take);
  assign batch_reads = 4'((5'(head_close.beats) + 5'd1) >> 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_q          <= '0;
      left_q          <= '0;
      issue_q.valid   <= 1'b0;
      issue_q.first   <= 1'b0;
      issue_q.last    <= 1'b0;
      issue_q.half    <= 1'b0;
      issue_q.mark    <= 1'b0;
      eg_reserve      <= 1'b0;
    end else begin
      eg_reserve   <= apply;
      issue_q.mark <= mark_take;
      if (hold_q != 4'd0) begin
        hold_q <= hold_q - 4'd1;
      end
      if (apply) begin
        hold_q        <= batch_reads + 4'd2;
        left_q        <= batch_reads - 4'd1;
        issue_q.valid <= 1'b1;
        issue_q.first <= 1'b1;
        issue_q.last  <= (batch_reads == 4'd1);
        issue_q.half  <= (batch_reads == 4'd1) && head_close.beats[0];
      end else if (left_q != 4'd0) begin
        left_q        <= left_q - 4'd1;
        issue_q.valid <= 1'b1;
        issue_q.first <= 1'b0;
        issue_q.last  <= (left_q == 4'd1);
        issue_q.half  <= (left_q == 4'd1) && issue_q.beats[0];
      end else begin
        issue_q.valid <= 1'b0;
        issue_q.first <= 1'b0;
        issue_q.last  <= 1'b0;
        issue_q.half  <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (apply) begin
      issue_q.chan     <= {next_entry.port, head_close.chan};
      issue_q.beats    <= head_close.beats;
      issue_q.records  <= head_close.records;
      issue_q.pending  <= next_entry.pending;
      index_q          <= head_close.start;
      eg_reserve_beats <= 4'((5'(head_close.beats) + 5'd2) >> 1);
    end else if (mark_take) begin
      issue_q.chan     <= {next_entry.port, 4'd0};
      issue_q.restore  <= head_marker.restore;
      issue_keep       <= head_marker.keep;
    end else if (left_q != 4'd0) begin
      index_q <= index_q + 5'd2;
    end
  end

  assign rd_req   = issue_q.valid;
  assign rd_next  = apply || left_q != 4'd0;
  assign rd_port  = issue_q.chan[6:4];
  assign rd_chan  = issue_q.chan[3:0];
  assign rd_index = index_q;

  // ==========================================================================
  // Committed batches on their way
  // ==========================================================================
  // A committed batch is deferred when it settles in the write builder, and
  // the port's deferred flag comes back a cycle after that. A pending batch
  // of the port started before then could be released ahead of it, so it
  // waits until the committed batch has settled.
  localparam int SETTLE_CYCLES = 10;

  logic [PORTS-1:0][4:0] settle_timer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_timer <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (apply && !next_entry.pending && next_entry.port == 3'(port)) begin
          settle_timer[port] <= 5'(batch_reads) + 5'(SETTLE_CYCLES);
        end else if (settle_timer[port] != 5'd0) begin
          settle_timer[port] <= settle_timer[port] - 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      settle_wait[port] = settle_timer[port] != 5'd0;
    end
  end

  // ==========================================================================
  // Pending queue room
  // ==========================================================================
  // Each pending batch takes an entry in its port's pending queue of the
  // write builder. Its close waits at the head while that queue may be full.
  // The entries ahead of it belong to frames whose markers have passed, or
  // to its own frame, which chan_state limits to PORT_QUEUE, so the wait
  // always ends.
  logic [PORTS-1:0][QUEUE_BITS-1:0] pending_started;
  logic [PORTS-1:0][QUEUE_BITS-1:0] pending_started_next;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      pending_started_next[port] = pending_started[port]
                                   + QUEUE_BITS'(apply && next_entry.pending && next_entry.port == 3'(port));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_started <= '0;
      pending_full    <= '0;
    end else begin
      pending_started <= pending_started_next;
      for (int port = 0; port < PORTS; port++) begin
        pending_full[port] <= QUEUE_BITS'(pending_started_next[port] - pool_freed[port])
                              >= QUEUE_BITS'(PORT_QUEUE);
      end
    end
  end

  // ==========================================================================
  // Sequence tags in state macro 1
  // ==========================================================================
  // The word holds the tag in bits 15:0 and the tag to return to in bits
  // 31:16. The tag is read with the first ring read and written back two
  // cycles later. The next batch reads no earlier than two cycles after that
  // write, so no bypass is needed.
  logic        seq_read;
  logic        seq_write;
  logic [6:0]  seq_waddr;
  logic [63:0] seq_wdata;
  logic [63:0] seq_rdata;
  logic [6:0]  sweep_index_q;
  tag_t        tag_q [1:LAT];
  logic [15:0] keep_q;
  logic [15:0] seq_q [2:LAT];
  logic [15:0] saved_q;
  logic        saved_keep_q;
  logic [15:0] seq_next;
  logic [15:0] saved_next;

  assign seq_read   = issue_q.valid && issue_q.first;
  assign seq_write  = !sweep_done_q || (tag_q[2].valid && tag_q[2].first);
  assign seq_waddr  = sweep_done_q ? tag_q[2].chan : sweep_index_q;
  assign seq_next   = seq_q[2] + 16'd1;
  assign saved_next = saved_keep_q ? saved_q : (tag_q[2].pending ? seq_q[2] : seq_next);
  assign seq_wdata  = sweep_done_q ? {32'd0, saved_next, seq_next} : 64'd0;

  state_ram u_seq_ram (
    .clk   (core_clk),
    .write (seq_write),
    .waddr (seq_waddr),
    .wdata (seq_wdata),
    .read  (seq_read),
    .raddr (issue_q.chan),
    .rdata (seq_rdata)
  );

  // clear sweep after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_index_q <= '0;
      sweep_done_q  <= 1'b0;
    end else if (!sweep_done_q) begin
      sweep_index_q <= sweep_index_q + 7'd1;
      sweep_done_q  <= (sweep_index_q == 7'd127);
    end
  end

  assign sweep_done = sweep_done_q;

  // ==========================================================================
  // Pending reads and tag set-back (tag stage 1)
  // ==========================================================================
  // read_pending marks a channel whose frame in progress has had a pending
  // batch read, and set_back a channel whose next batch takes the saved tag.
  // Batches and markers reach this stage one at a time in queue order, so a
  // marker sees every pending batch of its frame and none of the next.
  logic [CHANNELS-1:0] read_pending;
  logic [CHANNELS-1:0] set_back;
  logic [6:0]          stage_chan;
  logic                batch_here;
  logic                mark_here;

  assign stage_chan = tag_q[1].chan;
  assign batch_here = tag_q[1].valid && tag_q[1].first;
  assign mark_here  = tag_q[1].mark;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending <= '0;
      set_back     <= '0;
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (batch_here && stage_chan == 7'(chan)) begin
          set_back[chan] <= 1'b0;
          if (tag_q[1].pending) begin
            read_pending[chan] <= 1'b1;
          end
        end
        if (mark_here && stage_chan[6:4] == 3'(chan / LOCAL_CHANNELS)) begin
          read_pending[chan] <= 1'b0;
          if (read_pending[chan] && !keep_q[chan % LOCAL_CHANNELS]) begin
            set_back[chan] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (batch_here) begin
      seq_q[2]     <= set_back[stage_chan] ? seq_rdata[31:16] : seq_rdata[15:0];
      saved_q      <= seq_rdata[31:16];
      saved_keep_q <= tag_q[1].pending && read_pending[stage_chan] && !set_back[stage_chan];
    end else if (mark_here) begin
      seq_q[2] <= keep_q;
    end
  end

  // ==========================================================================
  // Read tag pipeline and batch beats out
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 1; k <= LAT; k++) begin
        tag_q[k].valid <= 1'b0;
        tag_q[k].first <= 1'b0;
        tag_q[k].last  <= 1'b0;
        tag_q[k].half  <= 1'b0;
        tag_q[k].mark  <= 1'b0;
      end
    end else begin
      for (int k = 1; k <= LAT; k++) begin
        if (k == 1) begin
          tag_q[k].valid <= issue_q.valid;
          tag_q[k].first <= issue_q.first;
          tag_q[k].last  <= issue_q.last;
          tag_q[k].half  <= issue_q.half;
          tag_q[k].mark  <= issue_q.mark;
        end else begin
          tag_q[k].valid <= tag_q[k-1].valid;
          tag_q[k].first <= tag_q[k-1].first;
          tag_q[k].last  <= tag_q[k-1].last;
          tag_q[k].half  <= tag_q[k-1].half;
          tag_q[k].mark  <= tag_q[k-1].mark;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 1; k <= LAT; k++) begin
      if (k == 1) begin
        tag_q[k].chan    <= issue_q.chan;
        tag_q[k].beats   <= issue_q.beats;
        tag_q[k].records <= issue_q.records;
        tag_q[k].pending <= issue_q.pending;
        tag_q[k].restore <= issue_q.restore;
      end else begin
        tag_q[k].chan    <= tag_q[k-1].chan;
        tag_q[k].beats   <= tag_q[k-1].beats;
        tag_q[k].records <= tag_q[k-1].records;
        tag_q[k].pending <= tag_q[k-1].pending;
        tag_q[k].restore <= tag_q[k-1].restore;
      end
    end
    keep_q <= issue_keep;
  end

  always_ff @(posedge core_clk) begin
    for (int k = 3; k <= LAT; k++) begin
      seq_q[k] <= seq_q[k-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eg_valid        <= 1'b0;
      eg_first        <= 1'b0;
      eg_last         <= 1'b0;
      eg_half         <= 1'b0;
      eg_mark_valid   <= 1'b0;
      free_valid      <= 1'b0;
      mark_done_valid <= 1'b0;
    end else begin
      eg_valid        <= tag_q[LAT].valid;
      eg_first        <= tag_q[LAT].first;
      eg_last         <= tag_q[LAT].last;
      eg_half         <= tag_q[LAT].half;
      eg_mark_valid   <= tag_q[LAT].mark;
      free_valid      <= tag_q[LAT].valid && tag_q[LAT].last;
      mark_done_valid <= tag_q[LAT].mark && tag_q[LAT].restore;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tag_q[LAT].valid) begin
      eg_data    <= rd_data;
      eg_chan    <= tag_q[LAT].chan;
      eg_seq     <= seq_q[LAT];
      eg_beats   <= tag_q[LAT].beats;
      eg_records <= tag_q[LAT].records;
      eg_pending <= tag_q[LAT].pending;
      free_chan  <= tag_q[LAT].chan;
      free_beats <= tag_q[LAT].beats;
    end
    if (tag_q[LAT].mark) begin
      eg_mark_port   <= tag_q[LAT].chan[6:4];
      eg_mark_keep   <= seq_q[LAT];
      mark_done_port <= tag_q[LAT].chan[6:4];
    end
  end

  // ==========================================================================
  // Idle indication for descriptor coalescing
  // ==========================================================================
  logic tags_busy;

  always_comb begin
    tags_busy = issue_q.valid || issue_q.mark;
    for (int k = 1; k <= LAT; k++) begin
      tags_busy = tags_busy | tag_q[k].valid | tag_q[k].mark;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eg_idle <= 1'b0;
    end else begin
      eg_idle <= !head_valid && !pull_valid && stored == '0 && !express_valid && express_stored == '0 && push_valid == '0
                 && !tags_busy && !eg_valid && !eg_mark_valid;
    end
  end

  // ==========================================================================
  // Idle for the branch gate
  // ==========================================================================
  assign idle = sweep_done_q && !head_valid && !pull_valid && stored == '0 && !express_valid && express_stored == '0
                && push_valid == '0 && hold_q == 4'd0 && left_q == 4'd0
                && !tags_busy && !eg_valid && !eg_mark_valid && !free_valid && !mark_done_valid && !eg_reserve;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(push_valid[1] && !push_valid[0]));
      assert (stored <= CLOSE_BITS'(CLOSE_DEPTH));
      assert (express_stored <= (EXPRESS_INDEX + 1)'(EXPRESS_DEPTH));
      assert (!(express_valid && !express_head.marker && express_head_ahead != markers_taken[express_head.port]));
      for (int port = 0; port < PORTS; port++) begin
        assert (QUEUE_BITS'(pending_started[port] - pool_freed[port]) <= QUEUE_BITS'(PORT_QUEUE));
      end
    end
  end

endmodule
