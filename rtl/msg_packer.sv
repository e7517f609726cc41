// ============================================================================
// msg_packer.sv : record builder, segmentation and CRC-32C
// ============================================================================
module msg_packer
  import mbx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // messages after the filter
  input  logic         ev_start,
  input  logic [1:0]   ev_kind,
  input  logic [31:0]  ev_id,
  input  logic [5:0]   ev_flags,
  input  logic [10:0]  ev_length,
  input  logic         ev_word,
  input  logic [31:0]  ev_data,
  input  logic [2:0]   ev_bytes,
  input  logic         ev_msg_end,
  input  logic         ev_frame_end,
  input  logic         ev_good,
  input  logic         ev_abort,
  input  logic         ev_hit,
  input  logic [3:0]   ev_channel,
  // staging FIFO
  input  logic [5:0]   wr_pointer,
  input  logic [5:0]   read_pointer,
  output logic         a_write,
  output logic [4:0]   a_entry,
  output logic [127:0] a_data,
  output logic         a_low,
  output logic         a_head,
  output logic [3:0]   a_channel,
  output logic [3:0]   a_length,
  output logic         a_end,
  output logic         a_good,
  output logic         a_abort,
  output logic         p_write,
  output logic [4:0]   p_entry,
  output logic [63:0]  p_data,
  output logic [3:0]   p_length,
  output logic         m_write,
  output logic [4:0]   m_entry,
  output logic         m_good,
  output logic         publish,
  // counter pulses
  output logic         count_no_match,
  output logic         count_too_long,
  output logic         count_overflow,
  output logic         active
);

  localparam logic [31:0] CRC_POLY      = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT      = 32'hFFFFFFFF;
  localparam int          SEGMENT_WORDS = SEGMENT_BYTES / 4;

  function automatic logic [31:0] crc_update(
    input logic [31:0] crc,
    input logic [31:0] data,
    input logic [2:0]  count
  );
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 4; b++) begin
      if (b < int'(count)) begin
        value = value ^ {24'b0, data[8*b +: 8]};
        for (int i = 0; i < 8; i++) begin
          value = value[0] ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
        end
      end
    end
    return value;
  endfunction

  function automatic logic room_at(input logic [5:0] pointer, input logic [5:0] read);
    logic [5:0] used;
    used = pointer - read;
    return !used[5];
  endfunction


  // ===========================================================================
  // State
  // ===========================================================================
  // message being built
  logic        msg_open,      msg_open_next;
  logic [1:0]  msg_kind,      msg_kind_next;
  logic [5:0]  msg_flags,     msg_flags_next;
  logic [31:0] msg_id,        msg_id_next;
  logic [3:0]  msg_channel,   msg_channel_next;
  logic [3:0]  segment,       segment_next;
  logic [7:0]  seg_bytes,     seg_bytes_next;
  logic [5:0]  seg_words,     seg_words_next;
  logic [9:0]  total,         total_next;
  logic [31:0] crc,           crc_next;
  logic [1:0]  lane,          lane_next;
  logic [31:0] gather [3];
  logic [31:0] gather_next [3];
  logic        crc_beat,      crc_beat_next;

  // FIFO pointers: build is the next entry written, seg_base the current
  // segment's head entry, done the end of the committed segments and
  // msg_base the first entry of the open message
  logic [5:0]  build,         build_next;
  logic [5:0]  seg_base,      seg_base_next;
  logic [5:0]  done,          done_next;
  logic [5:0]  msg_base,      msg_base_next;
  logic        prior_records, prior_records_next;

  // frame
  logic        in_frame,      in_frame_next;
  logic        drop_frame,    drop_frame_next;
  logic        abort_pending, abort_pending_next;
  logic        frame_records, frame_records_next;
  logic        end_pending,   end_pending_next;
  logic        end_good,      end_good_next;

  // header patch
  logic        patch_valid,   patch_valid_next;
  logic [5:0]  patch_pointer, patch_pointer_next;
  logic [63:0] patch_header,  patch_header_next;
  logic [3:0]  patch_length,  patch_length_next;
  logic        patch_inner,   patch_inner_next;

  logic        no_match_next;
  logic        too_long_next;
  logic        overflow_next;

  // ===========================================================================
  // Next state
  // ===========================================================================
  logic [31:0] word;
  logic [31:0] word_crc;
  logic        commit;
  logic        commit_last;
  logic        cancel;
  logic        overflow;
  logic        rewind;
  logic        seg_close;
  logic        beat_done;
  logic [1:0]  word_lane;
  logic        start_taken;
  logic        room_build;
  logic        room_done;
  logic        room_here;
  logic [5:0]  limit;

  // A record is written at build, or at done when its message starts in the
  // same cycle, so both checks are made ahead from registers. Records wait
  // while an abort beat is owed, so that the abort beat keeps its place.
  assign room_build = room_at(build, read_pointer) && !abort_pending;
  assign room_done  = room_at(done, read_pointer) && !abort_pending;

  always_comb begin
    unique case (ev_bytes)
      3'd1:    word = {24'b0, ev_data[7:0]};
      3'd2:    word = {16'b0, ev_data[15:0]};
      3'd3:    word = {8'b0, ev_data[23:0]};
      default: word = ev_data;
    endcase
  end

  always_comb begin
    msg_open_next      = msg_open;
    msg_kind_next      = msg_kind;
    msg_flags_next     = msg_flags;
    msg_id_next        = msg_id;
    msg_channel_next   = msg_channel;
    segment_next       = segment;
    seg_bytes_next     = seg_bytes;
    seg_words_next     = seg_words;
    total_next         = total;
    crc_next           = crc;
    lane_next          = lane;
    gather_next        = gather;
    crc_beat_next      = 1'b0;
    build_next         = build;
    seg_base_next      = seg_base;
    done_next          = done;
    msg_base_next      = msg_base;
    prior_records_next = prior_records;
    in_frame_next      = in_frame;
    drop_frame_next    = drop_frame;
    abort_pending_next = abort_pending;
    frame_records_next = frame_records;
    end_pending_next   = end_pending;
    end_good_next      = end_good;
    patch_valid_next   = patch_valid;
    patch_pointer_next = patch_pointer;
    patch_header_next  = patch_header;
    patch_length_next  = patch_length;
    patch_inner_next   = patch_inner;
    no_match_next      = 1'b0;
    too_long_next      = 1'b0;
    overflow_next      = 1'b0;

    word_crc    = crc;
    commit      = 1'b0;
    commit_last = 1'b0;
    cancel      = 1'b0;
    overflow    = 1'b0;
    rewind      = 1'b0;
    seg_close   = 1'b0;
    beat_done   = 1'b0;
    word_lane   = lane;
    start_taken = 1'b0;

    a_write   = 1'b0;
    a_entry   = build[4:0];
    a_data    = '0;
    a_low     = 1'b1;
    a_head    = 1'b0;
    a_channel = msg_channel;
    a_length  = 4'd0;
    a_end     = 1'b0;
    a_good    = 1'b0;
    a_abort   = 1'b0;
    m_write   = 1'b0;
    m_entry   = 5'(done - 6'd1);
    m_good    = end_good;

    // Frame end mark, once the last record is written. While an abort beat is
    // owed, the records on hand belong to the aborted frame.
    if (end_pending && !crc_beat) begin
      end_pending_next = 1'b0;
      if (frame_records && !abort_pending) begin
        m_write            = 1'b1;
        frame_records_next = 1'b0;
      end
    end

    if (ev_start || ev_word || ev_msg_end) begin
      in_frame_next = 1'b1;
    end

    // CRC beat after a last word in lane 3
    if (crc_beat) begin
      a_data[127:96] = ~crc;
      if (room_build) begin
        a_write     = 1'b1;
        build_next  = build + 6'd1;
        commit      = 1'b1;
        commit_last = 1'b1;
      end else begin
        overflow = 1'b1;
      end
    end

    // message start
    if (ev_start && !drop_frame_next) begin
      if (!ev_hit) begin
        no_match_next = 1'b1;
      end else if (ev_kind != KIND_NATIVE && ev_length > 11'(MESSAGE_BYTES)) begin
        too_long_next = 1'b1;
      end else begin
        start_taken      = 1'b1;
        msg_open_next    = 1'b1;
        msg_kind_next    = ev_kind;
        msg_flags_next   = ev_flags;
        msg_id_next      = ev_id;
        msg_channel_next = ev_channel;
        segment_next     = 4'd0;
        seg_bytes_next   = 8'd0;
        seg_words_next   = 6'd0;
        total_next       = 10'd0;
        crc_next         = CRC_INIT;
        lane_next        = 2'd2;
        gather_next      = '{default: 32'd0};
        build_next       = done;
        seg_base_next    = done;
        msg_base_next    = done;
        prior_records_next = frame_records;
      end
    end

    a_channel = msg_channel_next;
    room_here = start_taken ? room_done : room_build;

    // payload word
    if (ev_word && msg_open_next) begin
      word_crc = crc_update(crc_next, word, ev_bytes);
      if (msg_kind_next == KIND_NATIVE && total_next + {7'b0, ev_bytes} > 10'(MESSAGE_BYTES)) begin
        too_long_next = 1'b1;
        cancel        = 1'b1;
      end else begin
        crc_next       = word_crc;
        total_next     = total_next + {7'b0, ev_bytes};
        seg_bytes_next = seg_bytes_next + {5'b0, ev_bytes};
        seg_words_next = seg_words_next + 6'd1;
        seg_close      = (seg_words_next == 6'(SEGMENT_WORDS)) && !ev_msg_end;
        word_lane      = lane_next;
        beat_done      = (word_lane == 2'd3) || ev_msg_end || seg_close;
        if (beat_done) begin
          a_data = {32'd0, gather_next[2], gather_next[1], gather_next[0]};
          // Constant lane selects, because a variable part-select is written
          // out for mutation as a negative shift that Verilator misreads.
          for (int slot = 0; slot < 4; slot++) begin
            if (word_lane == 2'(slot)) begin
              a_data[32*slot +: 32] = word;
            end
          end
          if (ev_msg_end && word_lane != 2'd3) begin
            a_data[127:96] = ~word_crc;
          end
          a_head   = (build_next == seg_base_next);
          a_low    = !a_head;
          a_entry  = build_next[4:0];
          if (room_here) begin
            a_write     = 1'b1;
            build_next  = build_next + 6'd1;
            lane_next   = 2'd0;
            gather_next = '{default: 32'd0};
            if (ev_msg_end && word_lane == 2'd3) begin
              crc_beat_next = 1'b1;
            end else if (ev_msg_end || seg_close) begin
              commit      = 1'b1;
              commit_last = ev_msg_end;
            end
          end else begin
            overflow = 1'b1;
          end
        end else begin
          gather_next[lane_next] = word;
          lane_next              = lane_next + 2'd1;
        end
      end
    end

    // message without payload
    if (ev_msg_end && !ev_word && msg_open_next) begin
      a_data[127:96] = ~crc_next;
      a_head         = 1'b1;
      a_low          = 1'b0;
      a_entry        = build_next[4:0];
      if (room_here) begin
        a_write     = 1'b1;
        build_next  = build_next + 6'd1;
        commit      = 1'b1;
        commit_last = 1'b1;
      end else begin
        overflow = 1'b1;
      end
    end

    // segment commit and its header patch
    if (commit) begin
      done_next          = build_next;
      frame_records_next = 1'b1;
      patch_valid_next   = 1'b1;
      patch_pointer_next = seg_base_next;
      patch_length_next  = 4'(build_next - seg_base_next);
      patch_header_next  = {msg_id_next, segment_next, commit_last, 3'b000, seg_bytes_next,
                            msg_kind_next, msg_flags_next, 4'b0000, msg_channel_next};
      patch_inner_next   = !commit_last;
      if (commit_last) begin
        msg_open_next = 1'b0;
      end else begin
        segment_next   = segment_next + 4'd1;
        seg_base_next  = build_next;
        seg_bytes_next = 8'd0;
        seg_words_next = 6'd0;
        lane_next      = 2'd2;
      end
    end

    // a frame that ends inside a message loses it
    if (ev_frame_end && msg_open_next && !crc_beat_next) begin
      cancel = 1'b1;
    end

    // A message is published only once it has ended, so a message that is
    // cancelled or meets a full FIFO is taken back whole, with its segments.
    rewind = overflow || cancel;
    if (rewind) begin
      msg_open_next      = 1'b0;
      crc_beat_next      = 1'b0;
      build_next         = msg_base_next;
      done_next          = msg_base_next;
      frame_records_next = prior_records_next;
      if (patch_inner_next) begin
        patch_valid_next = 1'b0;
      end
    end

    // FIFO full: the rest of the frame is dropped
    if (overflow) begin
      overflow_next      = 1'b1;
      drop_frame_next    = in_frame_next;
      end_pending_next   = 1'b0;
      abort_pending_next = abort_pending_next | frame_records_next;
    end

    // Frame end. A frame cut at the length limit ends with an abort beat if
    // records of it were committed.
    if (ev_frame_end) begin
      in_frame_next = 1'b0;
      if (drop_frame_next) begin
        drop_frame_next = 1'b0;
      end else if (ev_abort) begin
        abort_pending_next = abort_pending_next | frame_records_next;
      end else begin
        end_pending_next = 1'b1;
        end_good_next    = ev_good;
      end
    end

    // Abort beat. While one is owed no record commits, so done is final here.
    if (abort_pending && !a_write && !end_pending && room_at(done, read_pointer)) begin
      a_write            = 1'b1;
      a_entry            = done[4:0];
      a_data             = '0;
      a_head             = 1'b0;
      a_low              = 1'b1;
      a_channel          = 4'd0;
      a_end              = 1'b1;
      a_abort            = 1'b1;
      done_next          = done + 6'd1;
      build_next         = done + 6'd1;
      abort_pending_next = 1'b0;
      frame_records_next = 1'b0;
    end
  end

  // ===========================================================================
  // Header patch and publication
  // ===========================================================================
  // The write pointer moves one entry per cycle. It stops ahead of an open
  // message, at a head entry whose header is not yet written, and at the
  // frame's last beat until its end mark.
  assign p_write  = patch_valid & !(a_write & a_low);
  assign p_entry  = patch_pointer[4:0];
  assign p_data   = patch_header;
  assign p_length = patch_length;

  always_comb begin
    if (msg_open) begin
      limit = prior_records ? msg_base - 6'd1 : msg_base;
    end else if (patch_valid) begin
      limit = patch_pointer;
    end else begin
      limit = frame_records ? done - 6'd1 : done;
    end
  end

  assign publish = rst_n & (wr_pointer != limit);

  // An open message or frame waits for events and needs no clock. An owed
  // abort beat waits for room, so it keeps the branch gate open.
  assign active = crc_beat | end_pending | abort_pending | patch_valid | publish
                | count_no_match | count_too_long | count_overflow;

  always_ff @(posedge clk) begin
    if (rst_n && commit && patch_valid) begin
      assert (p_write);
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_open       <= 1'b0;
      crc_beat       <= 1'b0;
      build          <= 6'd0;
      seg_base       <= 6'd0;
      done           <= 6'd0;
      msg_base       <= 6'd0;
      prior_records  <= 1'b0;
      in_frame       <= 1'b0;
      drop_frame     <= 1'b0;
      abort_pending  <= 1'b0;
      frame_records  <= 1'b0;
      end_pending    <= 1'b0;
      patch_valid    <= 1'b0;
      count_no_match <= 1'b0;
      count_too_long <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      msg_open       <= msg_open_next;
      crc_beat       <= crc_beat_next;
      build          <= build_next;
      seg_base       <= seg_base_next;
      done           <= done_next;
      msg_base       <= msg_base_next;
      prior_records  <= prior_records_next;
      in_frame       <= in_frame_next;
      drop_frame     <= drop_frame_next;
      abort_pending  <= abort_pending_next;
      frame_records  <= frame_records_next;
      end_pending    <= end_pending_next;
      patch_valid    <= patch_valid_next & !(patch_valid & p_write & !commit);
      count_no_match <= no_match_next;
      count_too_long <= too_long_next;
      count_overflow <= overflow_next;
    end
  end

  always_ff @(posedge clk) begin
    msg_kind      <= msg_kind_next;
    msg_flags     <= msg_flags_next;
    msg_id        <= msg_id_next;
    msg_channel   <= msg_channel_next;
    segment       <= segment_next;
    seg_bytes     <= seg_bytes_next;
    seg_words     <= seg_words_next;
    total         <= total_next;
    crc           <= crc_next;
    lane          <= lane_next;
    gather        <= gather_next;
    end_good      <= end_good_next;
    patch_pointer <= patch_pointer_next;
    patch_header  <= patch_header_next;
    patch_length  <= patch_length_next;
    patch_inner   <= patch_inner_next;
  end

endmodule
