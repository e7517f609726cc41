// ============================================================================
// pcie_fifo.sv : two-clock data and command FIFOs toward PCIe
// ============================================================================
module pcie_fifo
  import mbx_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              pcie_clk,
  input  logic              pcie_rst_n,

  input  logic              push_data,
  input  logic [255:0]      data,
  input  logic              push_cmd,
  input  logic [63:0]       cmd_addr,
  input  logic [3:0]        cmd_len,
  input  logic [1:0]        cmd_kind,
  output logic [6:0]        data_free,
  output logic [3:0]        cmd_free,
  output logic              pcie_down,
  output logic [3:0]        done_batches,
  output logic [3:0]        done_descriptors,
  output logic [3:0]        dropped_batches,
  output logic              idle,

  input  logic              data_read,
  input  logic [5:0]        data_raddr,
  output logic [255:0]      data_rdata,
  input  logic [6:0]        data_done_gray,
  output logic [3:0]        cmd_write_ptr,
  output logic [7:0][63:0]  cmd_addr_table,
  output logic [7:0][3:0]   cmd_len_table,
  output logic [7:0][1:0]   cmd_kind_table,
  input  logic [3:0]        cmd_done_gray
);

  function automatic logic [6:0] gray_to_bin7(input logic [6:0] gray);
    gray_to_bin7[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      gray_to_bin7[i] = gray_to_bin7[i+1] ^ gray[i];
    end
  endfunction

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] gray);
    gray_to_bin4[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      gray_to_bin4[i] = gray_to_bin4[i+1] ^ gray[i];
    end
  endfunction

  // commands of one kind in the pointer range [from, to)
  function automatic logic [3:0] count_marked(input logic [3:0] from, input logic [3:0] to,
                                              input logic [7:0] marks);
    logic [3:0] span;
    logic [2:0] offset;
    span         = to - from;
    count_marked = '0;
    for (int e = 0; e < 8; e++) begin
      offset = 3'(e) - from[2:0];
      if (({1'b0, offset} < span) && marks[e]) begin
        count_marked = count_marked + 4'd1;
      end
    end
  endfunction

  // ==========================================================================
  // PCIe domain state seen from the core
  // ==========================================================================
  logic       pcie_up_core;
  logic       pcie_down_q;
  logic [2:0] down_edges_q;
  logic       done_final;
  logic       drop_now;
  logic       counting_q;

  reset_sync u_pcie_up (
    .clk       (core_clk),
    .rst_n_in  (pcie_rst_n),
    .rst_n_out (pcie_up_core)
  );

  assign pcie_down = !pcie_up_core;

  // pcie_tx keeps its done pointers through a PCIe reset. A write taken just
  // before pcie_rst_n falls can still be in the synchronizers, and is certain
  // to have crossed from the third core edge of the reset on, so the queued
  // commands are judged lost only then.
  assign done_final = pcie_down && down_edges_q >= 3'd3;
  assign drop_now   = pcie_down && down_edges_q == 3'd3;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !pcie_down) begin
      down_edges_q <= '0;
    end else if (down_edges_q != 3'd4) begin
      down_edges_q <= down_edges_q + 3'd1;
    end
  end

  // A PCIe reset, rather than the flush acknowledge, can end a core reset
  // while the done pointers still hold the PCIe side's count from before it.
  // Writes are therefore counted only once the PCIe domain has been seen up
  // after the core reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pcie_down_q <= 1'b1;
      counting_q  <= 1'b0;
    end else begin
      pcie_down_q <= pcie_down;
      counting_q  <= counting_q || !pcie_down;
    end
  end

  // ==========================================================================
  // Data FIFO, core side
  // ==========================================================================
  // The data write pointer never crosses: pcie_tx reads a write's beats only
  // after its command, which is pushed after them. A PCIe reset moves the
  // write pointers to the done pointers, where pcie_tx sets its read pointers.
  logic [6:0] data_wptr_q;
  logic [6:0] data_wptr_next;
  logic [6:0] data_wptr_d;
  logic [6:0] data_done_sync;
  logic [6:0] data_done_core;
  logic [6:0] data_used;
  logic       data_write;

  assign data_write     = push_data && !pcie_down;
  assign data_wptr_next = data_wptr_q + {6'd0, data_write};
  assign data_wptr_d    = pcie_down ? data_done_core : data_wptr_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_wptr_q <= '0;
    end else begin
      data_wptr_q <= data_wptr_d;
    end
  end

  sync_bits #(.WIDTH(7)) u_data_done_sync (
    .clk (core_clk),
    .d   (data_done_gray),
    .q   (data_done_sync)
  );

  assign data_done_core = gray_to_bin7(data_done_sync);
  assign data_used      = data_wptr_next - data_done_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_free <= '0;
    end else if (pcie_down) begin
      data_free <= '0;
    end else begin
      data_free <= 7'(PCIE_DATA_DEPTH) - data_used;
    end
  end

  // four macros side by side, 64 bits each
  for (genvar m = 0; m < 4; m++) begin : g_data_ram
    fifo_ram u_ram (
      .wclk  (core_clk),
      .write (data_write),
      .waddr (data_wptr_q[5:0]),
      .wdata (data[64*m +: 64]),
      .rclk  (pcie_clk),
      .read  (data_read),
      .raddr (data_raddr),
      .rdata (data_rdata[64*m +: 64])
    );
  end

  // ==========================================================================
  // Command FIFO, core side
  // ==========================================================================
  logic [3:0] cmd_wptr_q;
  logic [3:0] cmd_wptr_next;
  logic [3:0] cmd_wptr_d;
  logic [3:0] cmd_wgray_q;
  logic [3:0] cmd_wgray_d;
  logic [3:0] cmd_done_sync;
  logic [3:0] cmd_done_core;
  logic [3:0] cmd_seen_q;
  logic [4:0] cmd_used;
  logic       cmd_write;
  logic [7:0] batch_marks;
  logic [7:0] descriptor_marks;

  assign cmd_write     = push_cmd && !pcie_down;
  assign cmd_wptr_next = cmd_wptr_q + {3'd0, cmd_write};
  assign cmd_wptr_d    = !pcie_down ? cmd_wptr_next : done_final ? cmd_done_core : cmd_wptr_q;
  assign cmd_wgray_d   = cmd_wptr_d ^ (cmd_wptr_d >> 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_wptr_q  <= '0;
      cmd_wgray_q <= '0;
    end else begin
      cmd_wptr_q  <= cmd_wptr_d;
      cmd_wgray_q <= cmd_wgray_d;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_write) begin
      cmd_addr_table[cmd_wptr_q[2:0]] <= cmd_addr;
      cmd_len_table[cmd_wptr_q[2:0]]  <= cmd_len;
      cmd_kind_table[cmd_wptr_q[2:0]] <= cmd_kind;
    end
  end

  sync_bits #(.WIDTH(4)) u_cmd_done_sync (
    .clk (core_clk),
    .d   (cmd_done_gray),
    .q   (cmd_done_sync)
  );

  assign cmd_done_core = gray_to_bin4(cmd_done_sync);
  assign cmd_used      = 5'(cmd_wptr_next - cmd_done_core);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_free <= '0;
    end else if (pcie_down) begin
      cmd_free <= '0;
    end else begin
      cmd_free <= 4'(5'(PCIE_CMD_DEPTH) - cmd_used);
    end
  end

  // ==========================================================================
  // Finished and dropped writes
  // ==========================================================================
  // A write counts as posted when pcie_tx has sent its last beat, also when
  // that count arrives during a PCIe reset. Commands still queued at the
  // reset are counted as lost, and so is a batch command pushed into a FIFO
  // that is down.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      batch_marks[e]      = (cmd_kind_table[e] == WRITE_BATCH);
      descriptor_marks[e] = (cmd_kind_table[e] == WRITE_DESCRIPTOR);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_seen_q       <= '0;
      done_batches     <= '0;
      done_descriptors <= '0;
      dropped_batches  <= '0;
    end else begin
      if (counting_q) begin
        done_batches     <= count_marked(cmd_seen_q, cmd_done_core, batch_marks);
        done_descriptors <= count_marked(cmd_seen_q, cmd_done_core, descriptor_marks);
      end else begin
        done_batches     <= '0;
        done_descriptors <= '0;
      end
      if (drop_now && counting_q) begin
        dropped_batches <= count_marked(cmd_done_core, cmd_wptr_q, batch_marks)
                           + {3'd0, push_cmd && (cmd_kind == WRITE_BATCH)};
      end else begin
        dropped_batches <= {3'd0, pcie_down && push_cmd && (cmd_kind == WRITE_BATCH)};
      end
      cmd_seen_q <= cmd_done_core;
    end
  end

  // ==========================================================================
  // Command write pointer into the PCIe domain
  // ==========================================================================
  logic [3:0] cmd_wgray_pcie;

  sync_bits #(.WIDTH(4)) u_cmd_write_sync (
    .clk (pcie_clk),
    .d   (cmd_wgray_q),
    .q   (cmd_wgray_pcie)
  );

  assign cmd_write_ptr = gray_to_bin4(cmd_wgray_pcie);

  // ==========================================================================
  // Idle for the branch gate
  // ==========================================================================
  // Every write has been sent and counted, and the free counts are full. A
  // PCIe domain in reset keeps the core side clocked, for its reset release.
  assign idle = !pcie_down && !pcie_down_q && !push_data && !push_cmd
                && data_wptr_q == data_done_core && cmd_wptr_q == cmd_done_core && cmd_seen_q == cmd_done_core
                && data_free == 7'(PCIE_DATA_DEPTH) && cmd_free == 4'(PCIE_CMD_DEPTH);

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !pcie_down) begin
      assert ($countones(cmd_wgray_d ^ cmd_wgray_q) <= 1);
      assert (!(data_write && (data_wptr_q - data_done_core == 7'(PCIE_DATA_DEPTH))));
      assert (!(cmd_write && (cmd_wptr_q - cmd_done_core == 4'(PCIE_CMD_DEPTH))));
    end
  end

endmodule
