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
  // counter pulses and frame state
  output logic         count_no_match,
  output logic         count_overflow,
  output logic         records_open,
  output logic         end_owed,
  output logic         frame_dropped,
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
  logic        msg_stream,    msg_stream_next;
  logic [1:0]  msg_kind,      msg_kind_next;
  logic [5:0]  msg_flags,     msg_flags_next;
  logic [31:0] msg_id,        msg_id_next;
  logic [3:0]  msg_channel,   msg_channel_next;
  logic [3:0]  segment,       segment_next;
  logic [7:0]  seg_bytes,     seg_bytes_next;
  logic [5:0]  seg_words,     seg_words_next;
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
  logic        overflow_next;

  // write requests of the packer, to the skid or straight to the FIFO
  logic         req_write;
  logic [5:0]   req_pointer;
  logic [127:0] req_data;
  logic         req_low;
  logic         req_head;
  logic [3:0]   req_channel;
  logic         req_end;
  logic         req_good;
  logic         req_abort;
  logic         req_mark;

  // ===========================================================================
  // Write skid
  // ===========================================================================
  // A record beat that finds its entry still taken waits here, in order,
  // when the entry's occupant is already published and so will be read.
  // The read pointer comes back about eight cycles after a held message is
  // published, and the next message's beats can arrive one every two
  // cycles, so four slots cover a FIFO that a held message left full.
  localparam int SKID_SLOTS = 4;

  typedef struct packed {
    logic [5:0]   pointer;
    logic [127:0] data;
    logic         low;
    logic         head;
    logic [3:0]   channel;
    logic [3:0]   length;
    logic         end_mark;
    logic         good;
    logic         abort_beat;
  } skid_slot_t;

  skid_slot_t              skid [SKID_SLOTS];
  skid_slot_t              skid_next [SKID_SLOTS];
  skid_slot_t              skid_in;
  logic [SKID_SLOTS-1:0]   skid_valid;
  logic [SKID_SLOTS-1:0]   skid_valid_next;
  logic                    skid_empty;
  logic                    skid_full;
  logic [5:0]              skid_limit;
  logic [5:0]              publish_limit;
  logic                    direct;
  logic                    push;
  logic                    issue;
  logic [SKID_SLOTS-1:0]   patch_hit;
  logic [SKID_SLOTS-1:0]   mark_hit;
  logic                    patch_merge;
  logic                    mark_merge;
  logic                    patch_direct;

  assign skid_empty = !skid_valid[0];
  assign skid_full  = skid_valid[SKID_SLOTS-1];

  // A beat may wait only for an entry whose occupant lies below the publish
  // limit, since nothing else frees it.
  function automatic logic take_at(input logic [5:0] pointer, input logic [5:0] read, input logic [5:0] bound,
                                   input logic empty, input logic full);
    return empty ? (room_at(pointer, read) || room_at(pointer, bound)) : (!full && room_at(pointer, bound));
  endfunction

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
  logic        stream_cut;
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
  assign room_build = take_at(build, read_pointer, publish_limit, skid_empty, skid_full) && !abort_pending;
  assign room_done  = take_at(done, read_pointer, publish_limit, skid_empty, skid_full) && !abort_pending;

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
    msg_stream_next    = msg_stream;
    msg_kind_next      = msg_kind;
    msg_flags_next     = msg_flags;
    msg_id_next        = msg_id;
    msg_channel_next   = msg_channel;
    segment_next       = segment;
    seg_bytes_next     = seg_bytes;
    seg_words_next     = seg_words;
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
    overflow_next      = 1'b0;

    word_crc    = crc;
    commit      = 1'b0;
    commit_last = 1'b0;
    cancel      = 1'b0;
    overflow    = 1'b0;
    rewind      = 1'b0;
    stream_cut  = 1'b0;
    seg_close   = 1'b0;
    beat_done   = 1'b0;
    word_lane   = lane;
    start_taken = 1'b0;

    req_write   = 1'b0;
    req_pointer = build;
    req_data    = '0;
    req_low     = 1'b1;
    req_head    = 1'b0;
    req_channel = msg_channel;
    req_end     = 1'b0;
    req_good    = 1'b0;
    req_abort   = 1'b0;
    req_mark    = 1'b0;

    // Frame end mark, once the last record is written. While an abort beat is
    // owed, the records on hand belong to the aborted frame.
    if (end_pending && !crc_beat) begin
      end_pending_next = 1'b0;
      if (frame_records && !abort_pending) begin
        req_mark           = 1'b1;
        frame_records_next = 1'b0;
      end
    end

    if (ev_start || ev_word || ev_msg_end) begin
      in_frame_next = 1'b1;
    end

    // CRC beat after a last word in lane 3
    if (crc_beat) begin
      req_data[127:96] = ~crc;
      if (room_build) begin
        req_write   = 1'b1;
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
      end else begin
        start_taken      = 1'b1;
        msg_open_next    = 1'b1;
        msg_stream_next  = ev_kind == KIND_NATIVE || ev_length > 11'(MESSAGE_BYTES);
        msg_kind_next    = ev_kind;
        msg_flags_next   = ev_flags;
        msg_id_next      = ev_id;
        msg_channel_next = ev_channel;
        segment_next     = 4'd0;
        seg_bytes_next   = 8'd0;
        seg_words_next   = 6'd0;
        crc_next         = CRC_INIT;
        lane_next        = 2'd2;
        gather_next      = '{default: 32'd0};
        build_next       = done;
        seg_base_next    = done;
        msg_base_next    = done;
        prior_records_next = frame_records;
      end
    end

    req_channel = msg_channel_next;
    room_here = start_taken ? room_done : room_build;

    // payload word
    if (ev_word && msg_open_next) begin
      word_crc = crc_update(crc_next, word, ev_bytes);
      crc_next       = word_crc;
      seg_bytes_next = seg_bytes_next + {5'b0, ev_bytes};
      seg_words_next = seg_words_next + 6'd1;
      seg_close      = (seg_words_next == 6'(SEGMENT_WORDS)) && !ev_msg_end;
      word_lane      = lane_next;
      beat_done      = (word_lane == 2'd3) || ev_msg_end || seg_close;
      if (beat_done) begin
        req_data = {32'd0, gather_next[2], gather_next[1], gather_next[0]};
        // Constant lane selects, because a variable part-select is written
        // out for mutation as a negative shift that Verilator misreads.
        for (int slot = 0; slot < 4; slot++) begin
          if (word_lane == 2'(slot)) begin
            req_data[32*slot +: 32] = word;
          end
        end
        if (ev_msg_end && word_lane != 2'd3) begin
          req_data[127:96] = ~word_crc;
        end
        req_head    = (build_next == seg_base_next);
        req_low     = !req_head;
        req_pointer = build_next;
        if (room_here) begin
          req_write   = 1'b1;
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

    // message without payload
    if (ev_msg_end && !ev_word && msg_open_next) begin
      req_data[127:96] = ~crc_next;
      req_head         = 1'b1;
      req_low          = 1'b0;
      req_pointer      = build_next;
      if (room_here) begin
        req_write   = 1'b1;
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

    // A held message is published only once it has ended, so one that is
    // cancelled or meets a full FIFO is taken back whole, with its segments.
    // A streaming message keeps the segments that it has finished, since
    // they may have passed on already, and its frame then ends in an abort.
    rewind     = overflow || cancel;
    stream_cut = cancel && msg_stream_next && done_next != msg_base_next;
    if (rewind) begin
      msg_open_next = 1'b0;
      crc_beat_next = 1'b0;
      if (msg_stream_next) begin
        build_next = done_next;
      end else begin
        build_next         = msg_base_next;
        done_next          = msg_base_next;
        frame_records_next = prior_records_next;
        if (patch_inner_next) begin
          patch_valid_next = 1'b0;
        end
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
      end else if (stream_cut) begin
        abort_pending_next = 1'b1;
        overflow_next      = 1'b1;
      end else begin
        end_pending_next = 1'b1;
        end_good_next    = ev_good;
      end
    end

    // Abort beat. While one is owed no record commits, so done is final here.
    if (abort_pending && !req_write && !end_pending && skid_empty && room_at(done, read_pointer)) begin
      req_write          = 1'b1;
      req_pointer        = done;
      req_data           = '0;
      req_head           = 1'b0;
      req_low            = 1'b1;
      req_channel        = 4'd0;
      req_end            = 1'b1;
      req_abort          = 1'b1;
      done_next          = done + 6'd1;
      build_next         = done + 6'd1;
      abort_pending_next = 1'b0;
      frame_records_next = 1'b0;

      // A message that started while the beat was owed took done as its
      // head entry, and the aborted frame's records as its own prior ones.
      if (msg_open_next) begin
        seg_base_next      = done + 6'd1;
        msg_base_next      = done + 6'd1;
        prior_records_next = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Header patch and publication
  // ===========================================================================
  // The write pointer moves one entry per cycle. It stops ahead of an open
  // held message, at a head entry whose header is not yet written, and at
  // the frame's last beat until its end mark. A streaming message passes
  // each finished segment on.
  assign p_entry  = patch_pointer[4:0];
  assign p_data   = patch_header;
  assign p_length = patch_length;

  always_comb begin
    if (msg_open && !msg_stream) begin
      limit = prior_records ? msg_base - 6'd1 : msg_base;
    end else if (patch_valid) begin
      limit = patch_pointer;
    end else begin
      limit = frame_records ? done - 6'd1 : done;
    end
  end

  // While beats wait in the skid, publication stops at the limit that held
  // when the first of them arrived, because later limits can pass entries
  // that are not yet written.
  assign publish_limit = skid_empty ? limit : skid_limit;
  assign publish       = rst_n & (wr_pointer != publish_limit);

  // ===========================================================================
  // Skid and FIFO writes
  // ===========================================================================
  // A header patch or an end mark whose entry still waits in the skid is
  // merged into that slot. Otherwise it is written directly, and the skid
  // holds its head beat for that cycle, because the FIFO takes no low write
  // beside a patch and no beat beside an end mark.
  always_comb begin
    patch_hit = '0;
    mark_hit  = '0;
    for (int k = 0; k < SKID_SLOTS; k++) begin
      if (skid_valid[k] && skid[k].pointer == patch_pointer) begin
        patch_hit    = '0;
        patch_hit[k] = 1'b1;
      end
      if (skid_valid[k] && skid[k].pointer == done - 6'd1) begin
        mark_hit    = '0;
        mark_hit[k] = 1'b1;
      end
    end
  end

  assign patch_merge  = patch_valid && (patch_hit != '0);
  assign patch_direct = patch_valid && (patch_hit == '0);
  assign mark_merge   = req_mark && (mark_hit != '0);
  assign m_write      = req_mark && (mark_hit == '0);
  assign m_entry      = 5'(done - 6'd1);
  assign m_good       = end_good;

  assign direct = req_write && skid_empty && room_at(req_pointer, read_pointer);
  assign push   = req_write && !direct;
  assign issue  = !skid_empty && room_at(skid[0].pointer, read_pointer)
                  && !(skid[0].low && patch_direct) && !m_write
                  && !(patch_merge && patch_hit[0]) && !(mark_merge && mark_hit[0]);

  assign skid_in = '{
    pointer:    req_pointer,
    data:       req_data,
    low:        req_low,
    head:       req_head,
    channel:    req_channel,
    length:     4'd0,
    end_mark:   req_end,
    good:       req_good,
    abort_beat: req_abort
  };

  always_comb begin
    a_write   = 1'b0;
    a_entry   = req_pointer[4:0];
    a_data    = req_data;
    a_low     = req_low;
    a_head    = req_head;
    a_channel = req_channel;
    a_length  = 4'd0;
    a_end     = req_end;
    a_good    = req_good;
    a_abort   = req_abort;
    if (issue) begin
      a_write   = 1'b1;
      a_entry   = skid[0].pointer[4:0];
      a_data    = skid[0].data;
      a_low     = skid[0].low;
      a_head    = skid[0].head;
      a_channel = skid[0].channel;
      a_length  = skid[0].length;
      a_end     = skid[0].end_mark;
      a_good    = skid[0].good;
      a_abort   = skid[0].abort_beat;
    end else if (direct) begin
      a_write = 1'b1;
    end
  end

  assign p_write = patch_direct & !(a_write & a_low);

  always_comb begin
    int tail;
    skid_next       = skid;
    skid_valid_next = skid_valid;

    // merges
    for (int k = 0; k < SKID_SLOTS; k++) begin
      if (patch_merge && patch_hit[k]) begin
        skid_next[k].data[63:0] = patch_header;
        skid_next[k].length     = patch_length;
        skid_next[k].low        = 1'b1;
      end
      if (mark_merge && mark_hit[k]) begin
        skid_next[k].end_mark = 1'b1;
        skid_next[k].good     = end_good;
      end
    end

    // issue from the head
    if (issue) begin
      for (int k = 0; k < SKID_SLOTS - 1; k++) begin
        skid_next[k]       = skid_next[k+1];
        skid_valid_next[k] = skid_valid[k+1];
      end
      skid_valid_next[SKID_SLOTS-1] = 1'b0;
    end

    // push at the tail
    tail = 0;
    for (int k = 0; k < SKID_SLOTS; k++) begin
      if (skid_valid_next[k]) begin
        tail = k + 1;
      end
    end
    if (push && tail < SKID_SLOTS) begin
      skid_next[tail]       = skid_in;
      skid_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
    skid <= skid_next;
    if (skid_empty && push) begin
      skid_limit <= limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !skid_full || issue);
    end
  end

  // Records of a frame written without its end mark, which a core reset
  // would drop. A frame that owes an abort beat has been counted already or
  // is bad.
  assign records_open  = !abort_pending && (frame_records || (msg_open && build != msg_base));
  assign end_owed      = end_pending;
  assign frame_dropped = drop_frame;

  // An open message or frame waits for events and needs no clock. An owed
  // abort beat waits for room, so it keeps the branch gate open.
  assign active = crc_beat | end_pending | abort_pending | patch_valid | publish
                | !skid_empty | count_no_match | count_overflow;

  always_ff @(posedge clk) begin
    if (rst_n && commit && patch_valid) begin
      assert (p_write || patch_merge);
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_open       <= 1'b0;
      msg_stream     <= 1'b0;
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
      count_overflow <= 1'b0;
    end else begin
      msg_open       <= msg_open_next;
      msg_stream     <= msg_stream_next;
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
      patch_valid    <= patch_valid_next & !(patch_valid & (p_write | patch_merge) & !commit);
      count_no_match <= no_match_next;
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
