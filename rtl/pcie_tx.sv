// ============================================================================
// pcie_tx.sv : posted-write stream toward the PCIe controller
// ============================================================================
module pcie_tx
  import mbx_pkg::*;
(
  input  logic              pcie_clk,
  input  logic              pcie_rst_n,
  input  logic              core_rst_n,

  input  logic [3:0]        cmd_write_ptr,
  input  logic [7:0][63:0]  cmd_addr_table,
  input  logic [7:0][3:0]   cmd_len_table,
  input  logic [7:0][1:0]   cmd_kind_table,
  output logic [3:0]        cmd_done_gray,
  output logic              data_read,
  output logic [5:0]        data_raddr,
  input  logic [255:0]      data_rdata,
  output logic [6:0]        data_done_gray,

  output logic              pcie_tx_valid,
  input  logic              pcie_tx_ready,
  output logic [255:0]      pcie_tx_data,
  output logic              pcie_tx_first,
  output logic              pcie_tx_last,
  output logic [63:0]       pcie_tx_addr,
  output logic [3:0]        pcie_tx_len,
  output logic [1:0]        pcie_tx_kind,

  output logic              pcie_flush_ack
);

  // ==========================================================================
  // Core reset handling
  // ==========================================================================
  // On a core reset the write on the stream is finished, queued commands and
  // beats read ahead are dropped, and every pointer returns to zero. The
  // acknowledge stays up until the core domain leaves reset.
  typedef enum logic [1:0] {
    RUN     = 2'd0,
    FLUSH   = 2'd1,
    CLEARED = 2'd2
  } flush_state_t;

  flush_state_t state_q;
  logic         core_up;
  logic         clear;

  reset_sync u_core_up (
    .clk       (pcie_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_up)
  );

  assign clear = (state_q == FLUSH) && !pcie_tx_valid;

  always_ff @(posedge pcie_clk) begin
    if (!pcie_rst_n) begin
      state_q        <= RUN;
      pcie_flush_ack <= 1'b0;
    end else begin
      case (state_q)
        RUN: begin
          if (!core_up) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          if (clear) begin
            state_q <= CLEARED;
          end
        end
        default: begin
          if (core_up) begin
            state_q <= RUN;
          end
        end
      endcase
      pcie_flush_ack <= (state_q == CLEARED) && !core_up;
    end
  end

  // ==========================================================================
  // Read ahead from the data macros
  // ==========================================================================
  // Three beats can be held: the macro output (m), a spare register (s) and
  // the output register. A read is issued only while one of the three is
  // free, so the macro output always moves on before it is overwritten.
  logic       m_valid;
  logic       m_first;
  logic       m_last;
  logic [2:0] m_tag;
  logic       s_valid;
  logic       s_first;
  logic       s_last;
  logic [2:0] s_tag;
  logic [255:0] s_data;
  logic [2:0] out_tag;

  logic [3:0] cmd_read_q;
  logic [3:0] cmd_done_q;
  logic [3:0] cmd_done_d;
  logic [3:0] read_left_q;
  logic [2:0] read_tag_q;
  logic [6:0] data_read_q;
  logic [6:0] data_done_q;
  logic [6:0] data_done_d;
  logic       space;
  logic       take_cmd;
  logic       continue_read;
  logic       read_issue;
  logic [3:0] take_len;

  assign space    = !(pcie_tx_valid && s_valid && m_valid);
  assign take_len = cmd_len_table[cmd_read_q[2:0]];
  assign take_cmd = (state_q == RUN) && (read_left_q == 4'd0)
                    && (cmd_read_q != cmd_write_ptr) && space;

  // during a flush only the write already on the stream is read further
  assign continue_read = (read_left_q != 4'd0) && space
                         && ((state_q == RUN)
                             || ((state_q == FLUSH) && pcie_tx_valid && (read_tag_q == out_tag)));

  assign read_issue = take_cmd || continue_read;
  assign data_read  = read_issue;
  assign data_raddr = data_read_q[5:0];

  // a PCIe reset empties the FIFO at the done pointers
  always_ff @(posedge pcie_clk) begin
    if (!pcie_rst_n) begin
      cmd_read_q  <= cmd_done_d;
      read_left_q <= '0;
      read_tag_q  <= '0;
      data_read_q <= data_done_d;
    end else if (clear) begin
      cmd_read_q  <= '0;
      read_left_q <= '0;
      data_read_q <= '0;
    end else begin
      if (take_cmd) begin
        cmd_read_q  <= cmd_read_q + 4'd1;
        read_left_q <= take_len - 4'd1;
        read_tag_q  <= cmd_read_q[2:0];
      end else if (continue_read) begin
        read_left_q <= read_left_q - 4'd1;
      end
      if (read_issue) begin
        data_read_q <= data_read_q + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Beat moves between macro, spare and output
  // ==========================================================================
  logic         pop;
  logic         out_free;
  logic         cand_valid;
  logic         cand_first;
  logic         cand_last;
  logic [2:0]   cand_tag;
  logic         out_load;
  logic         take_spare;
  logic         take_macro;
  logic         spare_load;
  logic         macro_taken;

  assign pop        = pcie_tx_valid && pcie_tx_ready;
  assign out_free   = !pcie_tx_valid || pcie_tx_ready;
  assign cand_valid = s_valid || m_valid;
  assign cand_first = s_valid ? s_first : m_first;
  assign cand_last  = s_valid ? s_last : m_last;
  assign cand_tag   = s_valid ? s_tag : m_tag;

  // a new write starts only in RUN; a flush takes continuation beats only
  assign out_load    = out_free && cand_valid && !clear
                       && ((state_q == RUN) || ((state_q == FLUSH) && !cand_first));
  assign take_spare  = out_load && s_valid;
  assign take_macro  = out_load && !s_valid;
  assign spare_load  = m_valid && !take_macro && (!s_valid || take_spare);
  assign macro_taken = take_macro || spare_load;

  always_ff @(posedge pcie_clk) begin
    if (!pcie_rst_n || clear) begin
      m_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        m_valid <= 1'b1;
      end else if (macro_taken) begin
        m_valid <= 1'b0;
      end
      if (spare_load) begin
        s_valid <= 1'b1;
      end else if (take_spare) begin
        s_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pcie_clk) begin
    if (read_issue) begin
      m_first <= take_cmd;
      m_last  <= take_cmd ? (take_len == 4'd1) : (read_left_q == 4'd1);
      m_tag   <= take_cmd ? cmd_read_q[2:0] : read_tag_q;
    end
    if (spare_load) begin
      s_first <= m_first;
      s_last  <= m_last;
      s_tag   <= m_tag;
      s_data  <= data_rdata;
    end
  end

  // ==========================================================================
  // Stream output
  // ==========================================================================
  always_ff @(posedge pcie_clk) begin
    if (!pcie_rst_n) begin
      pcie_tx_valid <= 1'b0;
      pcie_tx_first <= 1'b0;
      pcie_tx_last  <= 1'b0;
    end else if (out_load) begin
      pcie_tx_valid <= 1'b1;
      pcie_tx_first <= cand_first;
      pcie_tx_last  <= cand_last;
    end else if (pop) begin
      pcie_tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge pcie_clk) begin
    if (out_load) begin
      pcie_tx_data <= s_valid ? s_data : data_rdata;
      out_tag      <= cand_tag;
      if (cand_first) begin
        pcie_tx_addr <= cmd_addr_table[cand_tag];
        pcie_tx_len  <= cmd_len_table[cand_tag];
        pcie_tx_kind <= cmd_kind_table[cand_tag];
      end
    end
  end

  // ==========================================================================
  // Published read pointers
  // ==========================================================================
  // Entries are released when their beat has been accepted, not when read
  // ahead, so the core counts free space conservatively.
  //
  // The done pointers hold through a PCIe reset, so a write taken in the
  // last cycles before it still reaches the core's counts and ring position.
  // They clear on a flush, or in a PCIe reset while the core is in reset.
  // No beat counts in the reset, where the gate holds the stream's valid low
  // ahead of the valid register.
  logic done_clear;
  logic done_step;

  assign done_clear  = clear || (!pcie_rst_n && !core_up);
  assign done_step   = pop && pcie_rst_n;
  assign data_done_d = done_clear ? 7'd0 : data_done_q + {6'd0, done_step};
  assign cmd_done_d  = done_clear ? 4'd0 : cmd_done_q + {3'd0, done_step && pcie_tx_last};

  always_ff @(posedge pcie_clk) begin
    data_done_q    <= data_done_d;
    cmd_done_q     <= cmd_done_d;
    data_done_gray <= data_done_d ^ (data_done_d >> 1);
    cmd_done_gray  <= cmd_done_d ^ (cmd_done_d >> 1);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge pcie_clk) begin
    if (!done_clear) begin
      assert ($countones(data_done_gray ^ (data_done_d ^ (data_done_d >> 1))) <= 1);
      assert ($countones(cmd_done_gray ^ (cmd_done_d ^ (cmd_done_d >> 1))) <= 1);
    end
    if (pcie_rst_n && !clear) begin
      assert (!(read_issue && m_valid && !macro_taken));
      assert (!(take_cmd && (take_len == 4'd0)));
    end
  end

endmodule
