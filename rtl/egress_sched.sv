// ============================================================================
// egress_sched.sv : batch queues, sequence tags and ring reads
// ============================================================================
module egress_sched
  import mbx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         close_valid,
  input  logic [2:0]   close_port,
  input  logic [3:0]   close_chan,
  input  logic [4:0]   close_start,
  input  logic [3:0]   close_beats,
  input  logic [3:0]   close_records,
  input  logic         close_held,
  input  logic         verdict_valid,
  input  logic [2:0]   verdict_port,
  input  logic         verdict_good,

  output logic         free_valid,
  output logic [6:0]   free_chan,
  output logic [3:0]   free_beats,
  output logic [7:0]   queue_full,

  output logic         rd_req,
  output logic [2:0]   rd_port,
  output logic [3:0]   rd_chan,
  output logic [4:0]   rd_index,
  input  logic [255:0] rd_data,

  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic         eg_half,
  output logic         eg_first,
  output logic         eg_last,
  output logic [6:0]   eg_chan,
  output logic [15:0]  eg_seq,
  output logic [3:0]   eg_beats,
  output logic [3:0]   eg_records,
  input  logic         wb_room,
  output logic         eg_reserve,
  output logic [3:0]   eg_reserve_beats,
  output logic         eg_idle,

  output logic         sweep_done,
  output logic         rd_next,
  output logic         idle
);

  localparam int DEPTH      = 20;
  localparam int FULL_LEVEL = DEPTH - 2;
  localparam int LAT        = RING_RD_LAT;

  typedef struct packed {
    logic [3:0] chan;
    logic [4:0] start;
    logic [3:0] beats;
    logic [3:0] records;
  } batch_t;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        half;
    logic [6:0]  chan;
    logic [3:0]  beats;
    logic [3:0]  records;
  } tag_t;

  // ==========================================================================
  // Waiting queues, one per port
  // ==========================================================================
  // Entries are kept in age order from index 0. A removal shifts the younger
  // entries down by one, so at most one entry leaves a queue per cycle.
  batch_t           entry_q     [PORTS][DEPTH];
  logic [DEPTH-1:0] valid_q     [PORTS];
  logic [DEPTH-1:0] held_q      [PORTS];
  logic [DEPTH-1:0] dead_q      [PORTS];
  logic [4:0]       count_q     [PORTS];

  batch_t           entry_d     [PORTS][DEPTH];
  logic [DEPTH-1:0] valid_d     [PORTS];
  logic [DEPTH-1:0] held_d      [PORTS];
  logic [DEPTH-1:0] dead_d      [PORTS];
  logic [4:0]       count_d     [PORTS];

  batch_t           cand_q      [PORTS];
  logic [DEPTH-1:0] cand_mask_q [PORTS];
  logic [PORTS-1:0] cand_ok_q;
  logic [DEPTH-1:0] dead_mask_q [PORTS];
  logic [PORTS-1:0] dead_ok_q;
  logic [PORTS-1:0] dead_any_q;

  batch_t           cand_d      [PORTS];
  logic [DEPTH-1:0] cand_mask_d [PORTS];
  logic [DEPTH-1:0] dead_mask_d [PORTS];
  logic [DEPTH-1:0] eligible    [PORTS];
  logic [DEPTH-1:0] dead_live   [PORTS];
  logic [DEPTH-1:0] shift_mask  [PORTS];
  logic [4:0]       append_slot [PORTS];

  logic [PORTS-1:0] append;
  logic [PORTS-1:0] verdict;
  logic [PORTS-1:0] remove_cand;
  logic [PORTS-1:0] remove_dead;
  logic [PORTS-1:0] remove;
  logic [PORTS-1:0] cand_any;
  logic [PORTS-1:0] dead_seen;

  logic             grant_valid_q;
  logic [2:0]       grant_port_q;
  logic [PORTS-1:0] grant_q;

  batch_t           new_entry;

  assign new_entry = '{chan: close_chan, start: close_start, beats: close_beats, records: close_records};

  // per-port events
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      append[p]      = close_valid && (close_port == 3'(p));
      verdict[p]     = verdict_valid && (verdict_port == 3'(p));
      remove_cand[p] = grant_q[p] && cand_ok_q[p];
      remove_dead[p] = dead_ok_q[p] && !grant_q[p];
      remove[p]      = remove_cand[p] || remove_dead[p];
    end
  end

  // queue next state
  // A close that arrives with its port's verdict belongs to the frame being
  // judged, so the verdict is applied to it as well.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (remove_cand[p]) begin
        shift_mask[p] = cand_mask_q[p];
      end else if (remove_dead[p]) begin
        shift_mask[p] = dead_mask_q[p];
      end else begin
        shift_mask[p] = '0;
      end
      append_slot[p] = count_q[p] - {4'd0, remove[p]};

      for (int j = 0; j < DEPTH; j++) begin
        if (shift_mask[p][j]) begin
          if (j == DEPTH - 1) begin
            entry_d[p][j] = entry_q[p][j];
            valid_d[p][j] = 1'b0;
            held_d[p][j]  = 1'b0;
            dead_d[p][j]  = 1'b0;
          end else begin
            entry_d[p][j] = entry_q[p][j+1];
            valid_d[p][j] = valid_q[p][j+1];
            held_d[p][j]  = held_q[p][j+1];
            dead_d[p][j]  = dead_q[p][j+1];
          end
        end else begin
          entry_d[p][j] = entry_q[p][j];
          valid_d[p][j] = valid_q[p][j];
          held_d[p][j]  = held_q[p][j];
          dead_d[p][j]  = dead_q[p][j];
        end

        if (append[p] && (append_slot[p] == 5'(j))) begin
          entry_d[p][j] = new_entry;
          valid_d[p][j] = 1'b1;
          held_d[p][j]  = close_held;
          dead_d[p][j]  = 1'b0;
        end

        if (verdict[p] && held_d[p][j]) begin
          held_d[p][j] = 1'b0;
          dead_d[p][j] = !verdict_good;
        end
      end

      count_d[p] = count_q[p] - {4'd0, remove[p]};
      if (append[p] && (append_slot[p] < 5'(DEPTH))) begin
        count_d[p] = count_d[p] + 5'd1;
      end
    end
  end

  // oldest eligible entry and first dead entry
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      eligible[p]    = valid_q[p] & ~held_q[p] & ~dead_q[p];
      dead_live[p]   = valid_q[p] & dead_q[p];
      cand_d[p]      = '0;
      cand_any[p]    = 1'b0;
      dead_seen[p]   = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (eligible[p][j] && !cand_any[p]) begin
          cand_d[p] = cand_d[p] | entry_q[p][j];
        end
        cand_any[p]       = cand_any[p] | eligible[p][j];
        dead_seen[p]      = dead_seen[p] | dead_live[p][j];
        cand_mask_d[p][j] = cand_any[p];
        dead_mask_d[p][j] = dead_seen[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!core_rst_n) begin
        valid_q[p] <= '0;
        held_q[p]  <= '0;
        dead_q[p]  <= '0;
        count_q[p] <= '0;
      end else begin
        valid_q[p] <= valid_d[p];
        held_q[p]  <= held_d[p];
        dead_q[p]  <= dead_d[p];
        count_q[p] <= count_d[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < DEPTH; j++) begin
        entry_q[p][j] <= entry_d[p][j];
      end
    end
  end

  // A candidate is only good for the queue state it was taken from, so it is
  // voided for one cycle after any removal or verdict on its port.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!core_rst_n) begin
        cand_ok_q[p]  <= 1'b0;
        dead_ok_q[p]  <= 1'b0;
        dead_any_q[p] <= 1'b0;
        queue_full[p] <= 1'b0;
      end else begin
        cand_ok_q[p]  <= cand_any[p] && !remove[p] && !verdict[p];
        dead_ok_q[p]  <= dead_seen[p] && !remove[p] && !verdict[p];
        dead_any_q[p] <= dead_seen[p];
        queue_full[p] <= (count_d[p] >= 5'(FULL_LEVEL));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      cand_q[p]      <= cand_d[p];
      cand_mask_q[p] <= cand_mask_d[p];
      dead_mask_q[p] <= dead_mask_d[p];
    end
  end

  // ==========================================================================
  // Port selection
  // ==========================================================================
  // The grant is registered and applied one cycle later, which keeps the
  // round robin out of the queue shift path.
  logic [PORTS-1:0] request;
  logic [2:0]       probe;
  logic             grant_found;
  logic [2:0]       grant_port;
  logic [2:0]       last_port_q;
  logic [3:0]       hold_q;
  logic             grant_allow;
  logic             sweep_done_q;

  always_comb begin
    request     = cand_ok_q & ~dead_any_q;
    grant_found = 1'b0;
    grant_port  = last_port_q;
    for (int k = 1; k <= PORTS; k++) begin
      probe = last_port_q + 3'(k);
      if (!grant_found && request[probe]) begin
        grant_found = 1'b1;
        grant_port  = probe;
      end
    end
  end

  assign grant_allow = sweep_done_q && wb_room && (hold_q == 4'd0) && !grant_valid_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid_q <= 1'b0;
      grant_q       <= '0;
      grant_port_q  <= '0;
      last_port_q   <= 3'(PORTS - 1);
    end else begin
      grant_valid_q <= grant_allow && grant_found;
      grant_q       <= (grant_allow && grant_found) ? (PORTS'(1) << grant_port) : '0;
      if (grant_allow && grant_found) begin
        grant_port_q <= grant_port;
        last_port_q  <= grant_port;
      end
    end
  end

  // ==========================================================================
  // Batch start and ring reads
  // ==========================================================================
  // Batch starts are spaced by the batch's read cycles plus three, which
  // leaves the write builder the idle cycles that it needs for the trailer
  // and a descriptor beat.
  logic       apply;
  batch_t     batch;
  logic [3:0] batch_reads;
  tag_t       issue_q;
  logic [4:0] index_q;
  logic [3:0] left_q;

  assign apply       = |remove_cand;
  assign batch       = cand_q[grant_port_q];
  assign batch_reads = 4'((5'(batch.beats) + 5'd1) >> 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_q           <= '0;
      left_q           <= '0;
      issue_q.valid    <= 1'b0;
      issue_q.first    <= 1'b0;
      issue_q.last     <= 1'b0;
      issue_q.half     <= 1'b0;
      eg_reserve       <= 1'b0;
    end else begin
      eg_reserve <= apply;
      if (apply) begin
        hold_q        <= batch_reads + 4'd1;
        left_q        <= batch_reads - 4'd1;
        issue_q.valid <= 1'b1;
        issue_q.first <= 1'b1;
        issue_q.last  <= (batch_reads == 4'd1);
        issue_q.half  <= (batch_reads == 4'd1) && batch.beats[0];
      end else begin
        if (hold_q != 4'd0) begin
          hold_q <= hold_q - 4'd1;
        end
        if (left_q != 4'd0) begin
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
  end

  always_ff @(posedge core_clk) begin
    if (apply) begin
      issue_q.chan     <= {grant_port_q, batch.chan};
      issue_q.beats    <= batch.beats;
      issue_q.records  <= batch.records;
      index_q          <= batch.start;
      eg_reserve_beats <= 4'((5'(batch.beats) + 5'd2) >> 1);
    end else if (left_q != 4'd0) begin
      index_q <= index_q + 5'd2;
    end
  end

  assign rd_req      = issue_q.valid;
  assign rd_next     = apply || left_q != 4'd0;
  assign rd_port     = issue_q.chan[6:4];
  assign rd_chan     = issue_q.chan[3:0];
  assign rd_index    = index_q;

  // ==========================================================================
  // Sequence tags in state macro 1
  // ==========================================================================
  // The tag is read with the first ring read and written back two cycles
  // later. The next batch reads no earlier than two cycles after that write,
  // so no bypass is needed.
  logic        seq_read;
  logic        seq_write;
  logic [6:0]  seq_waddr;
  logic [63:0] seq_wdata;
  logic [63:0] seq_rdata;
  logic [6:0]  sweep_index_q;
  tag_t        tag_q [1:LAT];
  logic [15:0] seq_q [2:LAT];

  assign seq_read  = issue_q.valid && issue_q.first;
  assign seq_write = !sweep_done_q || (tag_q[2].valid && tag_q[2].first);
  assign seq_waddr = sweep_done_q ? tag_q[2].chan : sweep_index_q;
  assign seq_wdata = sweep_done_q ? {48'd0, seq_q[2] + 16'd1} : 64'd0;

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
  // Read tag pipeline and batch beats out
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 1; k <= LAT; k++) begin
        tag_q[k].valid <= 1'b0;
        tag_q[k].first <= 1'b0;
        tag_q[k].last  <= 1'b0;
        tag_q[k].half  <= 1'b0;
      end
    end else begin
      for (int k = 1; k <= LAT; k++) begin
        if (k == 1) begin
          tag_q[k].valid <= issue_q.valid;
          tag_q[k].first <= issue_q.first;
          tag_q[k].last  <= issue_q.last;
          tag_q[k].half  <= issue_q.half;
        end else begin
          tag_q[k].valid <= tag_q[k-1].valid;
          tag_q[k].first <= tag_q[k-1].first;
          tag_q[k].last  <= tag_q[k-1].last;
          tag_q[k].half  <= tag_q[k-1].half;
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
      end else begin
        tag_q[k].chan    <= tag_q[k-1].chan;
        tag_q[k].beats   <= tag_q[k-1].beats;
        tag_q[k].records <= tag_q[k-1].records;
      end
    end
  end

  // the tag joins the pipeline once the macro has returned it
  always_ff @(posedge core_clk) begin
    for (int k = 2; k <= LAT; k++) begin
      if (k == 2) begin
        if (tag_q[1].valid && tag_q[1].first) begin
          seq_q[k] <= seq_rdata[15:0];
        end
      end else begin
        seq_q[k] <= seq_q[k-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eg_valid   <= 1'b0;
      eg_first   <= 1'b0;
      eg_last    <= 1'b0;
      eg_half    <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      eg_valid   <= tag_q[LAT].valid;
      eg_first   <= tag_q[LAT].first;
      eg_last    <= tag_q[LAT].last;
      eg_half    <= tag_q[LAT].half;
      free_valid <= tag_q[LAT].valid && tag_q[LAT].last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tag_q[LAT].valid) begin
      eg_data    <= rd_data;
      eg_chan    <= tag_q[LAT].chan;
      eg_seq     <= seq_q[LAT];
      eg_beats   <= tag_q[LAT].beats;
      eg_records <= tag_q[LAT].records;
      free_chan  <= tag_q[LAT].chan;
      free_beats <= tag_q[LAT].beats;
    end
  end

  // ==========================================================================
  // Idle indication for descriptor coalescing
  // ==========================================================================
  logic tags_busy;

  always_comb begin
    tags_busy = issue_q.valid;
    for (int k = 1; k <= LAT; k++) begin
      tags_busy = tags_busy | tag_q[k].valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eg_idle <= 1'b0;
    end else begin
      eg_idle <= !(|cand_any) && !grant_valid_q && !apply && !tags_busy && !eg_valid;
    end
  end

  // ==========================================================================
  // Idle for the branch gate
  // ==========================================================================
  // Held entries count as busy too, since their verdict may come at any time.
  logic [PORTS-1:0] entries_live;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      entries_live[p] = valid_q[p] != '0;
    end
  end

  assign idle = sweep_done_q && entries_live == '0 && cand_ok_q == '0 && dead_ok_q == '0 && dead_any_q == '0
                && !grant_valid_q && hold_q == 4'd0 && left_q == 4'd0 && !tags_busy && !eg_valid && !free_valid
                && !eg_reserve && !close_valid && !verdict_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (!(append[p] && (append_slot[p] >= 5'(DEPTH))));
      end
    end
  end

endmodule
