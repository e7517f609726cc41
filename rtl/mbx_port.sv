// ============================================================================
// mbx_port.sv : port partition, stream to record beats
// ============================================================================
module mbx_port
  import mbx_pkg::*;
(
  input  logic         port_clk,
  input  logic         core_clk,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         core_release,
  input  logic [31:0]  rx_tdata,
  input  logic [3:0]   rx_tkeep,
  input  logic         rx_tvalid,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  output logic         rx_tready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_chan,
  output logic         beat_head,
  output logic [3:0]   beat_len,
  output logic         beat_end,
  output logic         beat_good,
  output logic         beat_abort,
  input  logic         beat_credit,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  output logic         wake,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign scan_out = 4'b0000;

  // ===========================================================================
  // Resets
  // ===========================================================================
  // port_ok follows the port reset alone and clears the counters and filter
  // enables. port_live also needs the core out of reset and the core side's
  // release, and it resets the data path.
  logic port_ok;
  logic core_ok_port;
  logic core_ok;
  logic port_release;
  logic release_port;
  logic port_live;
  logic port_running;

  reset_sync u_port_reset (
    .clk      (port_clk),
    .rst_n_in (port_rst_n),
    .rst_n_out(port_ok)
  );

  // The top's core reset is held past its synchronizer until the state sweep
  // and the PCIe flush end. That hold comes in on core_release, so the core
  // reset pin itself stays a reset port of the top.
  reset_release u_core_reset_port (
    .clk       (port_clk),
    .rst_n_in  (core_rst_n),
    .release_in(core_release),
    .rst_n_out (core_ok_port)
  );

  reset_release u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_in(core_release),
    .rst_n_out (core_ok)
  );

  // The release synchronizer is cleared with the core side's reset, so the
  // staging FIFO's write side is cleared from the first port clock edge, even
  // when the port clock starts only as the resets end.
  reset_release u_release_sync (
    .clk       (port_clk),
    .rst_n_in  (core_rst_n),
    .release_in(port_release && core_ok_port),
    .rst_n_out (release_port)
  );

  assign port_live = port_ok & core_ok_port & release_port;
  assign rx_tready = port_live;

  always_ff @(posedge port_clk) begin
    port_running <= port_live;
  end

  // ===========================================================================
  // Port-side branch gate
  // ===========================================================================
  // The enable flop samples rx_tvalid at the edge that captures the beat, so
  // the gate is open for the first edge at which the beat moves on. Every
  // other term is set by the edge before its work needs a gated edge.
  logic branch_clk;
  logic branch_enable;
  logic branch_open;
  logic intake_active;
  logic parser_active;
  logic filter_active;
  logic packer_active;
  logic fifo_active;
  logic config_active;
  logic frame_open;
  logic stream_abort;
  logic path_abort;

  assign branch_enable = rx_tvalid | frame_open | stream_abort | path_abort | !port_live | config_active
                       | intake_active | parser_active | filter_active | packer_active | fifo_active;

  always_ff @(posedge port_clk) begin
    branch_open <= branch_enable;
  end

  clock_gate u_branch_gate (
    .clk        (port_clk),
    .enable     (branch_open),
    .test_enable(scan_en),
    .gclk       (branch_clk)
  );

  // ===========================================================================
  // Receive path, port clock
  // ===========================================================================
  logic        intake_valid;
  logic [31:0] intake_data;
  logic [2:0]  intake_bytes;
  logic        intake_last;
  logic        intake_good;
  logic        intake_abort;
  logic        frame_done;
  logic        frame_bad;

  rx_intake u_intake (
    .capture_clk(port_clk),
    .clk        (branch_clk),
    .rst_n      (port_live),
    .count_rst_n(port_ok),
    .ready      (rx_tready),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tvalid  (rx_tvalid),
    .rx_tlast   (rx_tlast),
    .rx_tuser   (rx_tuser),
    .out_valid  (intake_valid),
    .out_data   (intake_data),
    .out_bytes  (intake_bytes),
    .out_last   (intake_last),
    .out_good   (intake_good),
    .out_abort  (intake_abort),
    .frame_done (frame_done),
    .frame_bad  (frame_bad),
    .active     (intake_active)
  );

  logic        ev_start;
  logic [1:0]  ev_kind;
  logic [31:0] ev_id;
  logic [5:0]  ev_flags;
  logic [10:0] ev_length;
  logic        ev_word;
  logic [31:0] ev_data;
  logic [2:0]  ev_bytes;
  logic        ev_msg_end;
  logic        ev_frame_end;
  logic        ev_good;
  logic        ev_abort;
  logic        bad_message;

  rx_parser u_parser (
    .clk         (branch_clk),
    .rst_n       (port_live),
    .in_valid    (intake_valid),
    .in_data     (intake_data),
    .in_bytes    (intake_bytes),
    .in_last     (intake_last),
    .in_good     (intake_good),
    .in_abort    (intake_abort),
    .ev_start    (ev_start),
    .ev_kind     (ev_kind),
    .ev_id       (ev_id),
    .ev_flags    (ev_flags),
    .ev_length   (ev_length),
    .ev_word     (ev_word),
    .ev_data     (ev_data),
    .ev_bytes    (ev_bytes),
    .ev_msg_end  (ev_msg_end),
    .ev_frame_end(ev_frame_end),
    .ev_good     (ev_good),
    .ev_abort    (ev_abort),
    .bad_message (bad_message),
    .active      (parser_active)
  );

  // The filter carries the whole message event along its lookup stages, so
  // the packer sees each event together with its lookup result.
  typedef struct packed {
    logic        start;
    logic [1:0]  kind;
    logic [31:0] id;
    logic [5:0]  flags;
    logic [10:0] length;
    logic        word;
    logic [31:0] data;
    logic [2:0]  bytes;
    logic        msg_end;
    logic        frame_end;
    logic        good;
    logic        cut;
  } message_event_t;

  message_event_t parsed_event;
  message_event_t filtered_event;
  logic           filter_hit;
  logic [3:0]     filter_channel;
  logic           filter_write;
  logic [5:0]     filter_entry;
  logic [31:0]    filter_rdata;
  logic           filter_busy;
  logic [1:0]     hold_word;
  logic           hold_we;
  logic [7:0]     hold_addr;
  logic [31:0]    hold_wdata;

  assign parsed_event = '{
    start:     ev_start,
    kind:      ev_kind,
    id:        ev_id,
    flags:     ev_flags,
    length:    ev_length,
    word:      ev_word,
    data:      ev_data,
    bytes:     ev_bytes,
    msg_end:   ev_msg_end,
    frame_end: ev_frame_end,
    good:      ev_good,
    cut:       ev_abort
  };

  localparam message_event_t EVENT_VALID = '{
    start:     1'b1,
    word:      1'b1,
    msg_end:   1'b1,
    frame_end: 1'b1,
    default:   '0
  };

  id_filter #(
    .EVENT_BITS ($bits(message_event_t)),
    .ACTIVE_MASK(EVENT_VALID)
  ) u_filter (
    .table_clk  (port_clk),
    .clk        (branch_clk),
    .rst_n      (port_live),
    .table_rst_n(port_ok),
    .scan_en    (scan_en),
    .lookup     (ev_start),
    .key        ({ev_kind, ev_id}),
    .in_event   (parsed_event),
    .out_event  (filtered_event),
    .out_hit    (filter_hit),
    .out_channel(filter_channel),
    .cfg_write  (filter_write),
    .cfg_entry  (filter_entry),
    .cfg_word   (hold_word),
    .cfg_wdata  (hold_wdata),
    .cfg_rdata  (filter_rdata),
    .cfg_busy   (filter_busy),
    .active     (filter_active)
  );

  logic         a_write;
  logic [4:0]   a_entry;
  logic [127:0] a_data;
  logic         a_low;
  logic         a_head;
  logic [3:0]   a_channel;
  logic [3:0]   a_length;
  logic         a_end;
  logic         a_good;
  logic         a_abort;
  logic         p_write;
  logic [4:0]   p_entry;
  logic [63:0]  p_data;
  logic [3:0]   p_length;
  logic         m_write;
  logic [4:0]   m_entry;
  logic         m_good;
  logic         publish;
  logic [5:0]   wr_pointer;
  logic [5:0]   wr_read_pointer;
  logic         wr_not_empty;
  logic         count_no_match;
  logic         count_overflow;
  logic         records_open;
  logic         end_owed;
  logic         frame_dropped;

  msg_packer u_packer (
    .clk           (branch_clk),
    .rst_n         (port_live),
    .ev_start      (filtered_event.start),
    .ev_kind       (filtered_event.kind),
    .ev_id         (filtered_event.id),
    .ev_flags      (filtered_event.flags),
    .ev_length     (filtered_event.length),
    .ev_word       (filtered_event.word),
    .ev_data       (filtered_event.data),
    .ev_bytes      (filtered_event.bytes),
    .ev_msg_end    (filtered_event.msg_end),
    .ev_frame_end  (filtered_event.frame_end),
    .ev_good       (filtered_event.good),
    .ev_abort      (filtered_event.cut),
    .ev_hit        (filter_hit),
    .ev_channel    (filter_channel),
    .wr_pointer    (wr_pointer),
    .read_pointer  (wr_read_pointer),
    .a_write       (a_write),
    .a_entry       (a_entry),
    .a_data        (a_data),
    .a_low         (a_low),
    .a_head        (a_head),
    .a_channel     (a_channel),
    .a_length      (a_length),
    .a_end         (a_end),
    .a_good        (a_good),
    .a_abort       (a_abort),
    .p_write       (p_write),
    .p_entry       (p_entry),
    .p_data        (p_data),
    .p_length      (p_length),
    .m_write       (m_write),
    .m_entry       (m_entry),
    .m_good        (m_good),
    .publish       (publish),
    .count_no_match(count_no_match),
    .count_overflow(count_overflow),
    .records_open  (records_open),
    .end_owed      (end_owed),
    .frame_dropped (frame_dropped),
    .active        (packer_active)
  );

  always_ff @(posedge port_clk) begin
    wake <= !port_live || wr_not_empty;
  end

  // ===========================================================================
  // Staging FIFO and core side
  // ===========================================================================
  logic         rd_ready;
  logic         rd_write_zero;
  logic [127:0] rd_data;
  logic         rd_head;
  logic [3:0]   rd_channel;
  logic [3:0]   rd_length;
  logic         rd_end;
  logic         rd_good;
  logic         rd_abort;
  logic         rd_pop;
  logic         rd_clear;

  stage_fifo u_fifo (
    .wr_clk         (port_clk),
    .wr_stage_clk   (branch_clk),
    .wr_clear       (!release_port),
    .scan_en        (scan_en),
    .a_write        (a_write),
    .a_entry        (a_entry),
    .a_data         (a_data),
    .a_low          (a_low),
    .a_head         (a_head),
    .a_channel      (a_channel),
    .a_length       (a_length),
    .a_end          (a_end),
    .a_good         (a_good),
    .a_abort        (a_abort),
    .p_write        (p_write),
    .p_entry        (p_entry),
    .p_data         (p_data),
    .p_length       (p_length),
    .m_write        (m_write),
    .m_entry        (m_entry),
    .m_good         (m_good),
    .publish        (publish),
    .wr_pointer     (wr_pointer),
    .wr_read_pointer(wr_read_pointer),
    .wr_not_empty   (wr_not_empty),
    .wr_active      (fifo_active),
    .rd_clk         (core_clk),
    .rd_clear       (rd_clear),
    .rd_pop         (rd_pop),
    .rd_ready       (rd_ready),
    .rd_write_zero  (rd_write_zero),
    .rd_data        (rd_data),
    .rd_head        (rd_head),
    .rd_channel     (rd_channel),
    .rd_length      (rd_length),
    .rd_end         (rd_end),
    .rd_good        (rd_good),
    .rd_abort       (rd_abort)
  );

  logic        req_toggle;
  logic        ack_toggle;
  logic        resp_err;
  logic [31:0] resp_rdata;

  port_out u_out (
    .clk          (core_clk),
    .rst_n        (core_ok),
    .port_running (port_running),
    .port_release (port_release),
    .rd_ready     (rd_ready),
    .rd_write_zero(rd_write_zero),
    .rd_data      (rd_data),
    .rd_head      (rd_head),
    .rd_channel   (rd_channel),
    .rd_length    (rd_length),
    .rd_end       (rd_end),
    .rd_good      (rd_good),
    .rd_abort     (rd_abort),
    .rd_pop       (rd_pop),
    .rd_clear     (rd_clear),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_chan    (beat_chan),
    .beat_head    (beat_head),
    .beat_len     (beat_len),
    .beat_end     (beat_end),
    .beat_good    (beat_good),
    .beat_abort   (beat_abort),
    .beat_credit  (beat_credit),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .req_toggle   (req_toggle),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .ack_toggle   (ack_toggle),
    .resp_err     (resp_err),
    .resp_rdata   (resp_rdata)
  );

  // ===========================================================================
  // Register window, port side
  // ===========================================================================
  typedef enum logic [1:0] {
    R_IDLE,
    R_ACCESS,
    R_WAIT
  } responder_state_t;

  responder_state_t responder;
  logic             req_sync;
  logic             req_seen;
  logic             table_hit;
  logic             counter_hit;
  logic [5:0]       table_index;
  logic [31:0]      read_value;
  logic [31:0]      counters [7];

  sync_bits #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(port_clk),
    .d  (req_toggle),
    .q  (req_sync)
  );

  // Entries start at word 0x40, four words each.
  assign table_index  = hold_addr[7:2] - 6'd16;
  assign table_hit    = (hold_addr[7:6] != 2'b00) && (table_index < 6'(FILTER_ENTRIES));
  assign counter_hit  = (hold_addr[7:3] == 5'd0);
  assign filter_entry = table_index;
  assign hold_word    = hold_addr[1:0];
  assign filter_write = (responder == R_ACCESS) && hold_we && table_hit && (hold_word != 2'd3);

  always_comb begin
    unique case (hold_addr[2:0])
      3'd0:    read_value = counters[0];
      3'd1:    read_value = counters[1];
      3'd2:    read_value = counters[2];
      3'd3:    read_value = counters[3];
      3'd4:    read_value = counters[4];
      3'd5:    read_value = counters[5];
      3'd6:    read_value = counters[6];
      default: read_value = 32'd0;
    endcase
    if (table_hit) begin
      read_value = filter_rdata;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!port_live) begin
      responder  <= R_IDLE;
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      unique case (responder)
        R_IDLE: begin
          if (req_sync != req_seen) begin
            req_seen  <= req_sync;
            responder <= R_ACCESS;
          end
        end
        R_ACCESS: begin
          responder <= R_WAIT;
        end
        R_WAIT: begin
          if (!filter_busy) begin
            ack_toggle <= !ack_toggle;
            responder  <= R_IDLE;
          end
        end
        default: begin
          responder <= R_IDLE;
        end
      endcase
    end
  end

  assign config_active = (req_sync != req_seen) || (responder != R_IDLE);

  always_ff @(posedge branch_clk) begin
    if (responder == R_ACCESS) begin
      resp_rdata <= read_value;
      resp_err   <= !(table_hit || counter_hit);
    end
  end

  // ===========================================================================
  // Frames at a core reset
  // ===========================================================================
  // A core reset counts the frame open on the stream and, if it is another
  // frame, the one whose records the packer holds without their end mark.
  // frames_ahead counts the frame ends between the intake and the packer, so
  // the two are the same frame only while it is zero. A frame that the
  // staging FIFO has already aborted is not counted again.
  logic [3:0] frames_ahead;
  logic       same_frame;

  always_ff @(posedge branch_clk) begin
    if (!port_live) begin
      frames_ahead <= 4'd0;
    end else begin
      frames_ahead <= frames_ahead + 4'(frame_done) - 4'(filtered_event.frame_end);
    end
  end

  assign same_frame = frame_open && (frames_ahead == 4'd0) && !end_owed;

  always_ff @(posedge port_clk) begin
    if (!port_ok) begin
      frame_open   <= 1'b0;
      stream_abort <= 1'b0;
      path_abort   <= 1'b0;
    end else begin
      stream_abort <= port_running && !port_live && frame_open && !(same_frame && frame_dropped);
      path_abort   <= port_running && !port_live && records_open && !same_frame;
      if (!port_live) begin
        frame_open <= 1'b0;
      end else if (rx_tvalid && rx_tready) begin
        frame_open <= !rx_tlast;
      end
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================
  // Saturating. TOO_LONG stays mapped but never counts, since messages have
  // no length limit. ABORTED can take up to three frames in one cycle.
  logic [1:0] count_step [7];

  always_comb begin
    count_step[0] = {1'b0, frame_done};
    count_step[1] = {1'b0, frame_bad};
    count_step[2] = {1'b0, ev_start};
    count_step[3] = {1'b0, count_no_match};
    count_step[4] = 2'd0;
    count_step[5] = 2'(count_overflow) + 2'(stream_abort) + 2'(path_abort);
    count_step[6] = {1'b0, bad_message};
  end

  always_ff @(posedge branch_clk) begin
    for (int i = 0; i < 7; i++) begin
      logic [32:0] sum;
      sum = {1'b0, counters[i]} + 33'(count_step[i]);
      if (!port_ok) begin
        counters[i] <= 32'd0;
      end else begin
        counters[i] <= sum[32] ? 32'hFFFFFFFF : sum[31:0];
      end
    end
  end

endmodule
