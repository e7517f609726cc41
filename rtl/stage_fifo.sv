// ============================================================================
// stage_fifo.sv : staging FIFO from port clock to core clock
// ============================================================================
module stage_fifo
  import mbx_pkg::*;
(
  // write side, port clock
  input  logic         wr_clk,
  input  logic         wr_stage_clk,
  input  logic         wr_clear,
  input  logic         scan_en,
  input  logic         a_write,
  input  logic [4:0]   a_entry,
  input  logic [127:0] a_data,
  input  logic         a_low,
  input  logic         a_head,
  input  logic [3:0]   a_channel,
  input  logic [3:0]   a_length,
  input  logic         a_end,
  input  logic         a_good,
  input  logic         a_abort,
  input  logic         p_write,
  input  logic [4:0]   p_entry,
  input  logic [63:0]  p_data,
  input  logic [3:0]   p_length,
  input  logic         m_write,
  input  logic [4:0]   m_entry,
  input  logic         m_good,
  input  logic         publish,
  output logic [5:0]   wr_pointer,
  output logic [5:0]   wr_read_pointer,
  output logic         wr_not_empty,
  output logic         wr_active,
  // read side, core clock
  input  logic         rd_clk,
  input  logic         rd_clear,
  input  logic         rd_pop,
  output logic         rd_ready,
  output logic         rd_write_zero,
  output logic [127:0] rd_data,
  output logic         rd_head,
  output logic [3:0]   rd_channel,
  output logic [3:0]   rd_length,
  output logic         rd_end,
  output logic         rd_good,
  output logic         rd_abort
);

  localparam int DEPTH = STAGE_DEPTH;

  // ===========================================================================
  // Write stage
  // ===========================================================================
  // Writes are registered on entry and land one cycle after the packer
  // issues them. The packer never publishes an entry before the cycle after
  // its write, so the pointer passes an entry no earlier than its data lands.
  // The write stage and the end marks run on the port-side branch clock. The
  // write pointer stays on the ungated clock, so that it is cleared from the
  // first port clock edge of a reset.
  logic         a_write_q;
  logic [4:0]   a_entry_q;
  logic [127:0] a_data_q;
  logic         a_low_q;
  logic         a_head_q;
  logic [3:0]   a_channel_q;
  logic [3:0]   a_length_q;
  logic         a_end_q;
  logic         a_good_q;
  logic         a_abort_q;
  logic         p_write_q;
  logic [4:0]   p_entry_q;
  logic [63:0]  p_data_q;
  logic [3:0]   p_length_q;
  logic         m_write_q;
  logic [4:0]   m_entry_q;
  logic         m_good_q;

  always_ff @(posedge wr_stage_clk) begin
    if (wr_clear) begin
      a_write_q <= 1'b0;
      p_write_q <= 1'b0;
      m_write_q <= 1'b0;
    end else begin
      a_write_q <= a_write;
      p_write_q <= p_write;
      m_write_q <= m_write;
    end
  end

  always_ff @(posedge wr_stage_clk) begin
    a_entry_q   <= a_entry;
    a_data_q    <= a_data;
    a_low_q     <= a_low;
    a_head_q    <= a_head;
    a_channel_q <= a_channel;
    a_length_q  <= a_length;
    a_end_q     <= a_end;
    a_good_q    <= a_good;
    a_abort_q   <= a_abort;
    p_entry_q   <= p_entry;
    p_data_q    <= p_data;
    p_length_q  <= p_length;
    m_entry_q   <= m_entry;
    m_good_q    <= m_good;
  end

  assign wr_active = a_write_q | p_write_q | m_write_q;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // ===========================================================================
  // Storage
  // ===========================================================================
  // An entry is three groups with their own write enables. The upper group
  // (lanes 2..3 and beat flags) is written only by port A. The lower group
  // (lanes 0..1 and record length) takes port A or a header patch, and the
  // mark group (end, good) takes port A or the frame-end mark.
  typedef struct packed {
    logic [63:0] lanes;
    logic        head;
    logic [3:0]  channel;
    logic        abort_beat;
  } upper_t;

  typedef struct packed {
    logic [63:0] lanes;
    logic [3:0]  length;
  } lower_t;

  upper_t     upper [DEPTH];
  lower_t     lower [DEPTH];
  logic [1:0] mark  [DEPTH];

  upper_t     upper_bus;
  lower_t     lower_bus;
  logic [1:0] mark_bus;

  assign upper_bus = '{lanes: a_data_q[127:64], head: a_head_q, channel: a_channel_q, abort_beat: a_abort_q};
  assign lower_bus = p_write_q ? '{lanes: p_data_q, length: p_length_q} : '{lanes: a_data_q[63:0], length: a_length_q};
  assign mark_bus  = m_write_q ? {1'b1, m_good_q} : {a_end_q, a_good_q};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   upper_clk;
    logic   lower_clk;
    logic   upper_enable;
    logic   lower_enable;
    upper_t upper_q;
    lower_t lower_q;

    assign upper_enable = a_write_q && a_entry_q == 5'(e);
    assign lower_enable = (a_write_q && a_low_q && a_entry_q == 5'(e)) || (p_write_q && p_entry_q == 5'(e));

    clock_gate u_upper_gate (
      .clk        (wr_clk),
      .enable     (upper_enable),
      .test_enable(scan_en),
      .gclk       (upper_clk)
    );

    clock_gate u_lower_gate (
      .clk        (wr_clk),
      .enable     (lower_enable),
      .test_enable(scan_en),
      .gclk       (lower_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_q <= upper_bus;
    end

    always_ff @(posedge lower_clk) begin
      lower_q <= lower_bus;
    end

    assign upper[e] = upper_q;
    assign lower[e] = lower_q;

    always_ff @(posedge wr_stage_clk) begin
      if (upper_enable || (m_write_q && m_entry_q == 5'(e))) begin
        mark[e] <= mark_bus;
      end
    end
  end

  always_ff @(posedge wr_stage_clk) begin
    if (!wr_clear) begin
      assert (!(a_write_q && a_low_q && p_write_q));
      assert (!(a_write_q && m_write_q));
    end
  end

  // ===========================================================================
  // Write pointer, port clock
  // ===========================================================================
  logic [5:0] wr_gray;
  logic [5:0] wr_next;
  logic [5:0] rd_gray_sync;
  logic [5:0] rd_pointer;
  logic [5:0] rd_gray;
  logic [5:0] rd_next;
  logic [5:0] rd_gray_next;
  logic [5:0] wr_gray_sync;
  logic [5:0] wr_gray_seen;
  logic [5:0] rd_gray_plus;
  logic [5:0] rd_plus_next;

  assign wr_next = wr_pointer + {5'b0, publish};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer <= 6'd0;
      wr_gray    <= 6'd0;
    end else begin
      wr_pointer <= wr_next;
      wr_gray    <= wr_next ^ (wr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_clear) begin
      assert ($countones(wr_gray ^ (wr_next ^ (wr_next >> 1))) <= 1);
    end
  end

  sync_bits #(
    .WIDTH(6)
  ) u_read_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_sync)
  );

  // The read pointer is decoded into a register, which lags by one cycle
  // and so only understates the free space.
  always_ff @(posedge wr_clk) begin
    wr_read_pointer <= gray_to_binary(rd_gray_sync);
  end

  assign wr_not_empty = (wr_gray != rd_gray_sync);

  // ===========================================================================
  // Read pointer, core clock
  // ===========================================================================
  assign rd_next      = rd_pointer + {5'b0, rd_pop};
  assign rd_gray_next = rd_clear ? 6'd0 : (rd_pop ? rd_gray_plus : rd_gray);
  assign rd_plus_next = rd_clear ? 6'd1 : (rd_next + 6'd1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer <= 6'd0;
    end else begin
      rd_pointer <= rd_next;
    end
    rd_gray      <= rd_gray_next;
    rd_gray_plus <= rd_plus_next ^ (rd_plus_next >> 1);
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_clear) begin
      assert ($countones(rd_gray ^ (rd_next ^ (rd_next >> 1))) <= 1);
    end
  end

  sync_bits #(
    .WIDTH(6)
  ) u_write_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_sync)
  );

  // rd_ready is registered against a further copy of the write pointer, so
  // the pop decision starts at flops. Both outcomes of this cycle's pop are
  // compared ahead, and the pop only selects one.
  logic ready_if_pop;
  logic ready_if_hold;

  assign ready_if_pop  = (wr_gray_sync != rd_gray_plus);
  assign ready_if_hold = (wr_gray_sync != rd_gray);

  // Clearing the copy is safe, since the write pointer is held at zero for
  // the whole of a core reset and in the CLEAR step.
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      wr_gray_seen <= 6'd0;
      rd_ready     <= 1'b0;
    end else begin
      wr_gray_seen <= wr_gray_sync;
      rd_ready     <= rd_pop ? ready_if_pop : ready_if_hold;
    end
  end

  assign rd_write_zero = (wr_gray_seen == 6'd0);

  // ===========================================================================
  // Read data
  // ===========================================================================
  // The read entry is also kept one-hot, so that the read mux is an AND-OR
  // whose select lines each drive one entry.
  logic [DEPTH-1:0] rd_select;
  upper_t           rd_upper;
  lower_t           rd_lower;
  logic [1:0]       rd_mark;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_select <= DEPTH'(1);
    end else if (rd_pop) begin
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  always_comb begin
    rd_upper = '0;
    rd_lower = '0;
    rd_mark  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      rd_upper = rd_upper | ({$bits(upper_t){rd_select[e]}} & upper[e]);
      rd_lower = rd_lower | ({$bits(lower_t){rd_select[e]}} & lower[e]);
      rd_mark  = rd_mark | ({2{rd_select[e]}} & mark[e]);
    end
  end

  assign rd_data    = {rd_upper.lanes, rd_lower.lanes};
  assign rd_head    = rd_upper.head;
  assign rd_channel = rd_upper.channel;
  assign rd_abort   = rd_upper.abort_beat;
  assign rd_length  = rd_lower.length;
  assign rd_end     = rd_mark[1];
  assign rd_good    = rd_mark[0];

endmodule
