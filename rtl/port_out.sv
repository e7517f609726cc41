// ============================================================================
// port_out.sv : beat output, credits and port reset handshake
// ============================================================================
module port_out
  import mbx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // port domain state
  input  logic         port_running,
  output logic         port_release,
  // staging FIFO read side
  input  logic         rd_ready,
  input  logic         rd_write_zero,
  input  logic [127:0] rd_data,
  input  logic         rd_head,
  input  logic [3:0]   rd_channel,
  input  logic [3:0]   rd_length,
  input  logic         rd_end,
  input  logic         rd_good,
  input  logic         rd_abort,
  output logic         rd_pop,
  output logic         rd_clear,
  // beats to the top
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_chan,
  output logic         beat_head,
  output logic [3:0]   beat_len,
  output logic         beat_end,
  output logic         beat_good,
  output logic         beat_abort,
  input  logic         beat_credit,
  // configuration, core side
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  // configuration crossing
  output logic         req_toggle,
  output logic         hold_we,
  output logic [7:0]   hold_addr,
  output logic [31:0]  hold_wdata,
  input  logic         ack_toggle,
  input  logic         resp_err,
  input  logic [31:0]  resp_rdata
);

  localparam int CREDIT_BITS = $clog2(BEAT_CREDITS + 1);

  // ===========================================================================
  // Port reset handshake
  // ===========================================================================
  // After a port reset, or a core reset, the port domain is held in reset
  // until this side has ended the open frame, emptied the FIFO and cleared
  // its read pointer.
  typedef enum logic [1:0] {
    S_FLUSH,
    S_CLEAR,
    S_WAIT,
    S_RUN
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        running_sync;
  logic        ack_sync;
  logic        in_frame;
  logic        in_frame_now;
  logic        send_abort;
  logic        accepting;
  logic        has_credit;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  sync_bits #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d  ({port_running, ack_toggle}),
    .q  ({running_sync, ack_sync})
  );

  always_comb begin
    state_next = state;
    unique case (state)
      S_RUN: begin
        if (!running_sync) begin
          state_next = S_FLUSH;
        end
      end
      S_FLUSH: begin
        if (!in_frame_now && !running_sync && rd_write_zero) begin
          state_next = S_CLEAR;
        end
      end
      S_CLEAR: begin
        state_next = S_WAIT;
      end
      S_WAIT: begin
        if (running_sync) begin
          state_next = S_RUN;
        end
      end
    endcase
  end

  // accepting is a register of its own, so the pop decision starts at flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_FLUSH;
      port_release <= 1'b0;
      accepting    <= 1'b0;
    end else begin
      state        <= state_next;
      port_release <= (state_next == S_WAIT) || (state_next == S_RUN);
      accepting    <= (state_next == S_RUN);
    end
  end

  assign rd_clear = !rst_n || (state == S_CLEAR);

  // ===========================================================================
  // Beat output
  // ===========================================================================
  // The open frame is tracked from the output register, which keeps the read
  // mux out of this path.
  assign in_frame_now = beat_valid ? !beat_end : in_frame;
  assign rd_pop       = accepting && rd_ready && has_credit;
  assign send_abort   = (state == S_FLUSH) && in_frame_now && has_credit;
  assign credits_next = credits - CREDIT_BITS'(rd_pop || send_abort) + CREDIT_BITS'(beat_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= CREDIT_BITS'(BEAT_CREDITS);
      has_credit <= 1'b1;
      in_frame   <= 1'b0;
    end else begin
      credits    <= credits_next;
      has_credit <= (credits_next != '0);
      in_frame   <= in_frame_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_chan  <= 4'd0;
      beat_head  <= 1'b0;
      beat_len   <= 4'd0;
      beat_end   <= 1'b0;
      beat_good  <= 1'b0;
      beat_abort <= 1'b0;
    end else begin
      beat_valid <= rd_pop || send_abort;
      beat_chan  <= rd_pop ? rd_channel : 4'd0;
      beat_head  <= rd_pop && rd_head;
      beat_len   <= rd_pop ? rd_length : 4'd0;
      beat_end   <= rd_pop ? rd_end : send_abort;
      beat_good  <= rd_pop && rd_good;
      beat_abort <= rd_pop ? rd_abort : send_abort;
    end
  end

  // The data register loads every cycle. It is read only with beat_valid,
  // and it holds still while the read pointer and the entry do.
  always_ff @(posedge clk) begin
    beat_data <= rd_data;
  end

  // ===========================================================================
  // Configuration handshake
  // ===========================================================================
  logic pending;
  logic ack_seen;
  logic ack_event;
  logic status_read;

  // Word 0x07 is answered here, so that it works while the port domain is in
  // reset.
  assign status_read = cfg_req && (cfg_addr == 8'h07);

  // A request during the core reset is answered with an error as well.
  // An acknowledge is taken one cycle after its toggle arrives, and only if
  // the port domain is still running then. A port reset clears the toggle
  // together with the running flag, and the two may cross one cycle apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      ack_seen   <= 1'b0;
      ack_event  <= 1'b0;
      req_toggle <= 1'b0;
      cfg_ack    <= cfg_req;
      cfg_err    <= cfg_req;
    end else begin
      ack_seen  <= ack_sync;
      ack_event <= accepting && pending && (ack_sync != ack_seen);
      cfg_ack   <= status_read;
      cfg_err   <= 1'b0;
      if (!accepting) begin
        req_toggle <= 1'b0;
        pending    <= 1'b0;
        if (pending || (cfg_req && !status_read)) begin
          cfg_ack <= 1'b1;
          cfg_err <= 1'b1;
        end
      end else if (ack_event) begin
        pending <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_err <= resp_err;
      end else if (cfg_req && !pending && !status_read) begin
        pending    <= 1'b1;
        req_toggle <= !req_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      hold_we    <= cfg_we;
      hold_addr  <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
    if (status_read) begin
      cfg_rdata <= {31'b0, state != S_RUN};
    end else if (ack_event) begin
      cfg_rdata <= resp_rdata;
    end
  end

endmodule
