// ============================================================================
// write_builder.sv : batch trailer, batch CRC and descriptor writes
// ============================================================================
module write_builder
  import mbx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         eg_valid,
  input  logic [255:0] eg_data,
  input  logic         eg_half,
  input  logic         eg_first,
  input  logic         eg_last,
  input  logic [6:0]   eg_chan,
  input  logic [15:0]  eg_seq,
  input  logic [3:0]   eg_beats,
  input  logic [3:0]   eg_records,
  input  logic         eg_pending,
  input  logic         eg_mark_valid,
  input  logic [2:0]   eg_mark_port,
  input  logic [15:0]  eg_mark_keep,
  input  logic         eg_reserve,
  input  logic [3:0]   eg_reserve_beats,
  input  logic         eg_idle,
  output logic         wb_room,

  input  logic [63:0]  data_base,
  input  logic [3:0]   slot_log2,
  input  logic [63:0]  desc_base,
  input  logic [3:0]   desc_log2,

  output logic         push_data,
  output logic [255:0] data,
  output logic         push_cmd,
  output logic [63:0]  cmd_addr,
  output logic [3:0]   cmd_len,
  output logic [1:0]   cmd_kind,
  input  logic [6:0]   data_free,
  input  logic [3:0]   cmd_free,
  input  logic         pcie_down,
  input  logic [3:0]   done_batches,
  input  logic [3:0]   done_descriptors,
  input  logic [3:0]   dropped_batches,

  output logic [31:0]  lost_batches,
  output logic [31:0]  batches_posted,
  output logic [31:0]  descriptors_posted,
  output logic [PORTS-1:0][QUEUE_BITS-1:0] pool_freed,
  output logic [PORTS-1:0] defer_block,

  output logic         idle
);

  // ==========================================================================
  // CRC-32C matrices
  // ==========================================================================
  // Record byte i sits in beat bits 8i+7:8i and CRC-32C takes each byte from
  // its least significant bit, so a beat is consumed from bit 0 upward.
  localparam logic [31:0] CRC_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_shift(input logic [31:0] state);
    crc_shift = (state >> 1) ^ (state[0] ? CRC_POLY : 32'd0);
  endfunction

  // row i: data bits that feed output bit i after a step of width bits
  function automatic logic [31:0][255:0] crc_data_rows(input int width);
    logic [31:0] column;
    crc_data_rows = '0;
    column = CRC_POLY;
    for (int k = width - 1; k >= 0; k--) begin
      for (int i = 0; i < 32; i++) begin
        crc_data_rows[i][k] = column[i];
      end
      column = crc_shift(column);
    end
  endfunction

  // row i: state bits that feed output bit i after a step of width bits
  function automatic logic [31:0][31:0] crc_state_rows(input int width);
    logic [31:0] column;
    crc_state_rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int k = 0; k < width; k++) begin
        column = crc_shift(column);
      end
      for (int i = 0; i < 32; i++) begin
        crc_state_rows[i][j] = column[i];
      end
    end
  endfunction

  function automatic logic [31:0] crc_state_step(input logic [31:0] state, input int width);
    crc_state_step = state;
    for (int k = 0; k < width; k++) begin
      crc_state_step = crc_shift(crc_state_step);
    end
  endfunction

  localparam logic [31:0][255:0] DATA_ROWS_256  = crc_data_rows(256);
  localparam logic [31:0][31:0]  STATE_ROWS_256 = crc_state_rows(256);
  localparam logic [31:0][31:0]  STATE_ROWS_128 = crc_state_rows(128);
  localparam logic [31:0]        INIT_STEP_256  = crc_state_step(CRC_INIT, 256);
  localparam logic [31:0]        INIT_STEP_128  = crc_state_step(CRC_INIT, 128);

  // ==========================================================================
  // Beat input register
  // ==========================================================================
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic         in_half;
  logic [255:0] in_data;
  logic [6:0]   batch_chan;
  logic [15:0]  batch_seq;
  logic [3:0]   batch_beats;
  logic [3:0]   batch_records;
  logic         batch_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_half  <= 1'b0;
    end else begin
      in_valid <= eg_valid;
      in_first <= eg_valid && eg_first;
      in_last  <= eg_valid && eg_last;
      in_half  <= eg_valid && eg_half;
    end
  end

  always_ff @(posedge core_clk) begin
    if (eg_valid) begin
      in_data <= eg_data;
    end
    if (eg_valid && eg_first) begin
      batch_chan    <= eg_chan;
      batch_seq     <= eg_seq;
      batch_beats   <= eg_beats;
      batch_records <= eg_records;
      batch_pending <= eg_pending;
    end
  end

  // ==========================================================================
  // Batch CRC pipeline
  // ==========================================================================
  // The beat's own contribution is an XOR tree registered on its own; the
  // state update that follows is only a 32-input XOR per bit. A half beat
  // goes through the same tree in its upper half, since the last 128 bits of
  // a 256-bit step feed the state exactly as a 128-bit step does.
  logic [255:0] crc_input;
  logic        part_valid;
  logic        part_first;
  logic        part_last;
  logic        part_half;
  logic [31:0] part_crc;
  logic [31:0] beat_crc;
  logic [31:0] crc_state;
  logic [31:0] crc_step;
  logic        crc_done;

  assign crc_input = in_half ? {in_data[127:0], 128'd0} : in_data;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_crc[i] = ^(crc_input & DATA_ROWS_256[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (part_first) begin
        crc_step[i] = part_half ? INIT_STEP_128[i] : INIT_STEP_256[i];
      end else if (part_half) begin
        crc_step[i] = ^(crc_state & STATE_ROWS_128[i]);
      end else begin
        crc_step[i] = ^(crc_state & STATE_ROWS_256[i]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last  <= 1'b0;
      part_half  <= 1'b0;
      crc_done   <= 1'b0;
    end else begin
      part_valid <= in_valid;
      part_first <= in_first;
      part_last  <= in_last;
      part_half  <= in_half;
      crc_done   <= part_valid && part_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      part_crc <= beat_crc;
    end
    if (part_valid) begin
      crc_state <= crc_step ^ part_crc;
    end
  end

  // ==========================================================================
  // Batch state and host address
  // ==========================================================================
  // A batch is dropped whole if the PCIe domain is in reset at any time
  // between its first beat and its command.
  logic         batch_drop_q;
  logic         batch_drop;
  logic         batch_cmd_q;
  logic [3:0]   slot_bits;
  logic [7:0]   slot_mask;
  logic [14:0]  slot_index_q;
  logic [63:0]  batch_addr_q;
  logic [3:0]   batch_len;

  assign batch_drop = (in_valid && in_first) ? pcie_down : (batch_drop_q || pcie_down);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      batch_drop_q <= 1'b0;
    end else begin
      batch_drop_q <= batch_drop;
    end
  end

  // slot_log2 outside 6 to 8 acts as the nearest limit. A channel can have up
  // to 36 batches posted whose entries are not yet pushed, and fewer slots
  // would let a later batch overwrite a slot before its descriptor leaves.
  always_comb begin
    if (slot_log2 < 4'd6) begin
      slot_bits = 4'd6;
    end else if (slot_log2 > 4'd8) begin
      slot_bits = 4'd8;
    end else begin
      slot_bits = slot_log2;
    end
    slot_mask = 8'(9'((9'd1 << slot_bits) - 9'd1));
  end

  always_ff @(posedge core_clk) begin
    slot_index_q <= (15'(batch_chan) << slot_bits) + 15'(batch_seq[7:0] & slot_mask);
    batch_addr_q <= data_base + {41'd0, slot_index_q, 8'd0};
  end

  assign batch_len = 4'((5'(batch_beats) + 5'd2) >> 1);

  // ==========================================================================
  // Trailer and last beat
  // ==========================================================================
  logic [127:0] trailer;
  logic [255:0] last_beat;

  assign trailer = {~crc_state, 56'd0, 4'd0, batch_records, 4'd0, batch_beats, 1'b0, batch_chan, batch_seq};

  // An odd batch ends in a half beat, whose high half takes the trailer.
  assign last_beat = batch_beats[0] ? {trailer, in_data[127:0]} : {128'd0, trailer};

  // ==========================================================================
  // Verdict markers
  // ==========================================================================
  // A marker is delayed by the four stages from a batch's last beat to its
  // command, so it acts after the entry of every batch ahead of it.
  logic [4:1]        mark_valid_q;
  logic [2:0]        mark_port_q [4:1];
  logic [15:0]       mark_keep_q [4:1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark_valid_q <= '0;
    end else begin
      mark_valid_q <= {mark_valid_q[3:1], eg_mark_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    mark_port_q[1] <= eg_mark_port;
    mark_keep_q[1] <= eg_mark_keep;
    for (int k = 2; k <= 4; k++) begin
      mark_port_q[k] <= mark_port_q[k-1];
      mark_keep_q[k] <= mark_keep_q[k-1];
    end
  end

  // ==========================================================================
  // Pending queues
  // ==========================================================================
  // Each port keeps its pending entries in its own ring in data order, so a
  // waiting frame of one port never blocks another port and the port needs
  // no field of its own. A take is chosen from registers in one cycle and
  // carried out in the next, one every other cycle, which keeps the wide read
  // mux out of the choice.
  localparam int SLOT_BITS = $clog2(PORT_QUEUE);

  typedef struct packed {
    logic [3:0]  chan;
    logic [3:0]  beats;
    logic [3:0]  records;
    logic [15:0] seq;
  } pool_t;

  pool_t [PORTS-1:0]                head_entry;
  logic [PORTS-1:0][PORT_QUEUE-1:0][3:0] queue_chan;
  logic [PORTS-1:0][PORT_QUEUE-1:0] queue_valid;
  logic [PORTS-1:0][PORT_QUEUE-1:0] queue_resolved;
  logic [PORTS-1:0][PORT_QUEUE-1:0] queue_dead;
  logic [SLOT_BITS-1:0]             queue_head     [PORTS];
  logic [SLOT_BITS-1:0]             queue_tail     [PORTS];

  function automatic logic [SLOT_BITS-1:0] queue_step(input logic [SLOT_BITS-1:0] index);
    queue_step = (index == SLOT_BITS'(PORT_QUEUE - 1)) ? '0 : index + SLOT_BITS'(1);
  endfunction

  logic                    batch_pushed;
  logic                    batch_settled;
  logic                    batch_direct;
  logic                    batch_defer;
  logic                    batch_lost_pending;
  logic                    pool_append;
  logic [2:0]              append_port;
  pool_t                   new_entry;

  assign batch_pushed       = batch_cmd_q && !batch_drop;
  assign batch_settled      = batch_pushed && !batch_pending;
  assign pool_append        = batch_pushed && batch_pending;
  assign batch_lost_pending = batch_cmd_q && batch_drop && batch_pending;
  assign append_port        = batch_chan[6:4];
  assign new_entry          = '{chan: batch_chan[3:0], beats: batch_beats, records: batch_records, seq: batch_seq};

  // released entries still to join, for each port
  logic [PORTS-1:0] released_waiting;
  logic             good_waiting;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      released_waiting[port] = (queue_valid[port] & queue_resolved[port] & ~queue_dead[port]) != '0;
    end
  end

  assign good_waiting = released_waiting != '0;

  // deferred entries
  localparam int DEFER_BITS = $clog2(DEFER_DEPTH);

  logic [30:0]           defer_data  [DEFER_DEPTH];
  logic [DEFER_BITS-1:0] defer_head;
  logic [DEFER_BITS-1:0] defer_tail;
  logic [DEFER_BITS:0]   defer_count;
  logic [DEFER_BITS:0]   defer_held [PORTS];
  logic [30:0]           defer_entry;
  logic                  defer_ready;
  logic                  defer_take;

  // choice of the next take (cycle 1)
  logic [PORTS-1:0]        head_ready;
  logic                    choose;
  logic [2:0]              choose_port;
  logic                    take_q;
  logic [2:0]              take_port_q;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_ready[port] = queue_valid[port][queue_head[port]] && queue_resolved[port][queue_head[port]];
    end
    choose_port = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (head_ready[port]) begin
        choose_port = 3'(port);
      end
    end

    // the port that holds up the deferred queue goes first
    if (defer_count != '0 && head_ready[defer_entry[30:28]]) begin
      choose_port = defer_entry[30:28];
    end
  end

  assign choose = head_ready != '0 && !take_q && !pcie_down;

  // take (cycle 2)
  pool_t                   take_entry;
  logic                    take_dead;
  logic                    release_avail;
  logic                    release_take;
  logic                    pool_remove;

  assign take_entry    = head_entry[take_port_q];
  assign take_dead     = queue_dead[take_port_q][queue_head[take_port_q]];
  assign release_avail = take_q && !take_dead && !pcie_down;
  assign pool_remove   = take_q && (take_dead || pcie_down || release_take);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= choose || (take_q && !pool_remove);
    end
  end

  always_ff @(posedge core_clk) begin
    if (choose) begin
      take_port_q <= choose_port;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    pool_t ring [PORT_QUEUE];

    always_ff @(posedge core_clk) begin
      if (pool_append && append_port == 3'(port)) begin
        ring[queue_tail[port]] <= new_entry;
      end
    end

    assign head_entry[port] = ring[queue_head[port]];

    for (genvar j = 0; j < PORT_QUEUE; j++) begin : g_chan
      assign queue_chan[port][j] = ring[j].chan;
    end
  end

  // A marker judges the entries of its port that came before it, and a PCIe
  // reset drops every entry. An entry appended in the marker's cycle is
  // behind it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_valid    <= '0;
      queue_resolved <= '0;
      queue_dead     <= '0;
      for (int port = 0; port < PORTS; port++) begin
        queue_head[port] <= '0;
        queue_tail[port] <= '0;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        for (int j = 0; j < PORT_QUEUE; j++) begin
          if (mark_valid_q[4] && mark_port_q[4] == 3'(port) && queue_valid[port][j] && !queue_resolved[port][j]) begin
            queue_resolved[port][j] <= 1'b1;
            queue_dead[port][j]     <= !mark_keep_q[4][queue_chan[port][j]];
          end
          if (pcie_down && queue_valid[port][j]) begin
            queue_resolved[port][j] <= 1'b1;
            queue_dead[port][j]     <= 1'b1;
          end
        end
        if (pool_remove && take_port_q == 3'(port)) begin
          queue_valid[port][queue_head[port]] <= 1'b0;
          queue_head[port]                    <= queue_step(queue_head[port]);
        end
        if (pool_append && append_port == 3'(port)) begin
          queue_valid[port][queue_tail[port]]    <= 1'b1;
          queue_resolved[port][queue_tail[port]] <= 1'b0;
          queue_dead[port][queue_tail[port]]     <= 1'b0;
          queue_tail[port]                       <= queue_step(queue_tail[port]);
        end
      end
    end
  end

  // Removals reach the counts one edge late, which keeps the take's choice
  // off the adders, and chan_state's count then only runs ahead.
  logic [PORTS-1:0] removed_q;
  logic [PORTS-1:0] lost_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      removed_q  <= '0;
      lost_q     <= '0;
      pool_freed <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        removed_q[port]  <= pool_remove && take_port_q == 3'(port);
        lost_q[port]     <= batch_lost_pending && append_port == 3'(port);
        pool_freed[port] <= pool_freed[port] + QUEUE_BITS'(removed_q[port]) + QUEUE_BITS'(lost_q[port]);
      end
    end
  end

  // ==========================================================================
  // Deferred entries
  // ==========================================================================
  // A batch without pending records must not be listed ahead of released
  // entries of its port, or one channel's tags would leave out of order. It
  // waits here, and so does every settled batch while any port's batch
  // waits, which keeps the entries in data order. Egress starts no pending
  // batch of a port that has one here, whose release would pass it, and no
  // batch at all while the queue lacks room for every batch on its way.
  assign batch_defer  = batch_settled && (defer_count != '0 || released_waiting[append_port]);
  assign batch_direct = batch_settled && !batch_defer;
  assign defer_entry  = defer_data[defer_head];
  assign defer_ready  = defer_count != '0 && !released_waiting[defer_entry[30:28]] && !pcie_down;

  always_ff @(posedge core_clk) begin
    if (batch_defer) begin
      defer_data[defer_tail] <= {batch_chan, batch_beats, batch_records, batch_seq};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pcie_down) begin
      defer_head  <= '0;
      defer_tail  <= '0;
      defer_count <= '0;
    end else begin
      defer_head  <= defer_head + DEFER_BITS'(defer_take);
      defer_tail  <= defer_tail + DEFER_BITS'(batch_defer);
      defer_count <= defer_count + (DEFER_BITS + 1)'(batch_defer) - (DEFER_BITS + 1)'(defer_take);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pcie_down) begin
      for (int port = 0; port < PORTS; port++) begin
        defer_held[port] <= '0;
      end
      defer_block <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        defer_held[port] <= defer_held[port] + (DEFER_BITS + 1)'(batch_defer && append_port == 3'(port))
                            - (DEFER_BITS + 1)'(defer_take && defer_entry[30:28] == 3'(port));
        defer_block[port] <= (defer_held[port] != '0 && !(defer_take && defer_entry[30:28] == 3'(port)
                                                          && defer_held[port] == (DEFER_BITS + 1)'(1)))
                             || (batch_defer && append_port == 3'(port));
      end
    end
  end

  // ==========================================================================
  // Descriptor coalescing
  // ==========================================================================
  // Released entries fill a descriptor up to seven, so that a batch entry
  // still finds the eighth place before its descriptor can leave.
  logic [3:0]   pending_q;
  logic [255:0] pending_entries_q;
  logic         desc_due;
  logic         desc_room;
  logic         desc_push;
  logic         desc_cmd_q;
  logic [11:0]  dseq_q;
  logic [11:0]  dseq_taken_q;
  logic [3:0]   desc_bits;
  logic [11:0]  desc_mask;
  logic [63:0]  desc_addr_q;
  logic         beat_push;
  logic         batch_open_q;
  logic         entry_add;
  logic [31:0]  desc_entry;
  logic [31:0]  added_entry;
  logic [6:0]   reserved_beats_q;
  logic [3:0]   reserved_batches_q;

  assign beat_push   = in_valid && !in_half;
  assign desc_entry  = {1'b1, batch_chan, batch_beats, batch_records, batch_seq};
  assign added_entry = batch_direct ? desc_entry
                     : defer_take ? {1'b1, defer_entry}
                     : {1'b1, take_port_q, take_entry.chan, take_entry.beats, take_entry.records, take_entry.seq};

  assign desc_room = (8'(data_free) > 8'(reserved_beats_q) + 8'd2) && (5'(cmd_free) > 5'(reserved_batches_q) + 5'd1);
  assign desc_due  = (pending_q != 4'd0) && !pcie_down && !desc_cmd_q && desc_room
                     && ((pending_q == 4'd8) || (pending_q == 4'd7 && (good_waiting || defer_count != '0))
                         || (eg_idle && (reserved_batches_q == 4'd0) && !good_waiting && defer_count == '0
                             && mark_valid_q == '0));
  assign desc_push = desc_due && !beat_push && !crc_done && !batch_open_q;

  assign defer_take   = defer_ready && !batch_direct && !desc_push && (pending_q < 4'd7);
  assign release_take = release_avail && !pcie_down && !batch_direct && !defer_take && !desc_push && (pending_q < 4'd7);
  assign entry_add    = batch_direct || defer_take || release_take;

  // a descriptor beat must never land between a batch's beats and its trailer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      batch_open_q <= 1'b0;
    end else if (in_valid && in_first) begin
      batch_open_q <= 1'b1;
    end else if (crc_done) begin
      batch_open_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q         <= '0;
      pending_entries_q <= '0;
      desc_cmd_q        <= 1'b0;
      dseq_q            <= '0;
      dseq_taken_q      <= '0;
    end else begin
      desc_cmd_q <= desc_push;
      if (pcie_down) begin
        pending_q         <= '0;
        pending_entries_q <= '0;
      end else if (desc_push) begin
        pending_q         <= {3'd0, batch_direct};
        pending_entries_q <= batch_direct ? {224'd0, desc_entry} : 256'd0;
      end else if (entry_add) begin
        pending_q <= pending_q + 4'd1;
        for (int entry = 0; entry < 8; entry++) begin
          if (pending_q[2:0] == 3'(entry)) begin
            pending_entries_q[32*entry +: 32] <= added_entry;
          end
        end
      end

      // A PCIe reset drops the descriptors still queued, whose addresses were
      // fixed at the push, so the ring position goes back to the descriptor
      // writes that the controller took.
      dseq_taken_q <= dseq_taken_q + 12'(done_descriptors);
      if (pcie_down) begin
        dseq_q <= dseq_taken_q + 12'(done_descriptors);
      end else if (desc_cmd_q) begin
        dseq_q <= dseq_q + 12'd1;
      end
    end
  end

  // desc_log2 outside 1 to 12 acts as the nearest limit
  always_comb begin
    if (desc_log2 == 4'd0) begin
      desc_bits = 4'd1;
    end else if (desc_log2 > 4'd12) begin
      desc_bits = 4'd12;
    end else begin
      desc_bits = desc_log2;
    end
    desc_mask = 12'(13'((13'd1 << desc_bits) - 13'd1));
  end

  always_ff @(posedge core_clk) begin
    desc_addr_q <= desc_base + {47'd0, dseq_q & desc_mask, 5'd0};
  end

  // ==========================================================================
  // FIFO pushes
  // ==========================================================================
  // Batch beats pass straight through. The trailer beat, the batch command
  // and a descriptor beat use the idle cycles that egress leaves between
  // batches, so none of them meets a passing beat.
  logic lost_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_data   <= 1'b0;
      push_cmd    <= 1'b0;
      batch_cmd_q <= 1'b0;
      lost_now    <= 1'b0;
    end else begin
      push_data   <= ((beat_push || crc_done) && !batch_drop) || desc_push;
      push_cmd    <= batch_pushed || (desc_cmd_q && !pcie_down);
      batch_cmd_q <= crc_done;
      lost_now    <= batch_cmd_q && batch_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (crc_done) begin
      data <= last_beat;
    end else if (beat_push) begin
      data <= in_data;
    end else begin
      data <= pending_entries_q;
    end
    if (batch_cmd_q) begin
      cmd_addr <= batch_addr_q;
      cmd_len  <= batch_len;
      cmd_kind <= WRITE_BATCH;
    end else begin
      cmd_addr <= desc_addr_q;
      cmd_len  <= 4'd1;
      cmd_kind <= WRITE_DESCRIPTOR;
    end
  end

  // ==========================================================================
  // Room for the next batch
  // ==========================================================================
  // Reserved beats cover batches between their start in egress and their
  // trailer. The thresholds add a descriptor and two beats for the FIFO's
  // registered free counts.
  localparam int ROOM_BEATS    = 8 + 1 + 2;
  localparam int ROOM_COMMANDS = 1 + 1 + 2;

  logic [6:0] reserved_beats_d;
  logic [3:0] reserved_batches_d;

  always_comb begin
    reserved_beats_d   = reserved_beats_q;
    reserved_batches_d = reserved_batches_q;
    if (eg_reserve) begin
      reserved_beats_d   = reserved_beats_d + 7'(eg_reserve_beats);
      reserved_batches_d = reserved_batches_d + 4'd1;
    end
    if (crc_done) begin
      reserved_beats_d = reserved_beats_d - 7'(batch_len);
    end
    if (batch_cmd_q) begin
      reserved_batches_d = reserved_batches_d - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved_beats_q   <= '0;
      reserved_batches_q <= '0;
      wb_room            <= 1'b0;
    end else begin
      reserved_beats_q   <= reserved_beats_d;
      reserved_batches_q <= reserved_batches_d;
      wb_room            <= pcie_down
                            || ((5'(defer_count) + 5'(batch_defer) + 5'(reserved_batches_d) + 5'd2
                                 <= 5'(DEFER_DEPTH))
                                && (8'(data_free) >= 8'(reserved_beats_d) + 8'(ROOM_BEATS))
                                && (5'(cmd_free) >= 5'(reserved_batches_d) + 5'(ROOM_COMMANDS)));
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [4:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(step);
    saturating_add = sum[32] ? 32'hFFFFFFFF : sum[31:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lost_batches       <= '0;
      batches_posted     <= '0;
      descriptors_posted <= '0;
    end else begin
      lost_batches       <= saturating_add(lost_batches, 5'(dropped_batches) + 5'(lost_now));
      batches_posted     <= saturating_add(batches_posted, 5'(done_batches));
      descriptors_posted <= saturating_add(descriptors_posted, 5'(done_descriptors));
    end
  end

  // ==========================================================================
  // Idle for the branch gate
  // ==========================================================================
  assign idle = !eg_valid && !eg_reserve && !in_valid && !part_valid && !crc_done && !batch_cmd_q && !desc_cmd_q
                && !push_data && !push_cmd && !lost_now && pending_q == 4'd0 && reserved_beats_q == 7'd0
                && !eg_mark_valid && mark_valid_q == '0 && queue_valid == '0 && defer_count == '0 && !take_q
                && reserved_batches_q == 4'd0 && done_batches == 4'd0 && done_descriptors == 4'd0
                && dropped_batches == 4'd0 && removed_q == '0 && lost_q == '0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(beat_push && crc_done));
      assert (!(batch_pushed && desc_cmd_q));
      assert (!(batch_direct && !desc_push && (pending_q == 4'd8)));
      assert (!(pool_append && queue_valid[append_port][queue_tail[append_port]]));
      assert (!(batch_defer && !defer_take && defer_count == (DEFER_BITS + 1)'(DEFER_DEPTH)));
    end
  end

endmodule
