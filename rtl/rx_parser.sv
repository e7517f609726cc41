// ============================================================================
// rx_parser.sv : Ethernet, NTSCF and ACF message parser
// ============================================================================
module rx_parser
  import mbx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_bytes,
  input  logic        in_last,
  input  logic        in_good,
  input  logic        in_abort,
  output logic        ev_start,
  output logic [1:0]  ev_kind,
  output logic [31:0] ev_id,
  output logic [5:0]  ev_flags,
  output logic [10:0] ev_length,
  output logic        ev_word,
  output logic [31:0] ev_data,
  output logic [2:0]  ev_bytes,
  output logic        ev_msg_end,
  output logic        ev_frame_end,
  output logic        ev_good,
  output logic        ev_abort,
  output logic        bad_message,
  output logic        active
);

  localparam logic [15:0] TPID_CTAG   = 16'h8100;
  localparam logic [15:0] TPID_STAG   = 16'h88A8;
  localparam logic [15:0] TYPE_AVTP   = 16'h22F0;
  localparam logic [7:0]  AVTP_NTSCF  = 8'h82;
  localparam logic [6:0]  ACF_CAN     = 7'h01;
  localparam logic [6:0]  ACF_BRIEF   = 7'h02;
  localparam logic [6:0]  ACF_CAN_XL  = 7'h0F;

  // ===========================================================================
  // Header and 2-byte realignment
  // ===========================================================================
  // Every EtherType sits in lanes 0..1 of beat 3, 4 or 5, so the frame body
  // always starts in lane 2 and a fixed 2-byte shift aligns it to words.
  logic [2:0]  beat_index;
  logic [1:0]  vlan_count;
  logic        body;
  logic [15:0] ether_type;
  logic [15:0] prev_high;
  logic [15:0] tag;
  logic        type_beat;
  logic        body_starts;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic [2:0]  bytes;
    logic        last;
    logic        good;
    logic        cut;
    logic        typed;
    logic [15:0] ether_type;
  } body_item_t;

  body_item_t item_first;
  body_item_t item_second;
  body_item_t held;
  body_item_t body_out;

  assign tag         = {in_data[7:0], in_data[15:8]};
  assign type_beat   = !body & (beat_index == 3'd3 + {1'b0, vlan_count}) & (in_bytes >= 3'd2);
  assign body_starts = type_beat & !((tag == TPID_CTAG || tag == TPID_STAG) && vlan_count != 2'd2);

  always_comb begin
    item_first             = '0;
    item_second            = '0;
    item_first.good        = in_good;
    item_second.good       = in_good;
    item_first.cut         = in_abort;
    item_second.cut        = in_abort;
    item_first.typed       = body | body_starts;
    item_second.typed      = 1'b1;
    item_first.ether_type  = body_starts ? tag : ether_type;
    item_second.ether_type = ether_type;
    if (in_valid) begin
      if (body) begin
        item_first.valid = 1'b1;
        item_first.data  = {in_data[15:0], prev_high};
        item_first.bytes = 3'd4;
        if (in_last && in_bytes <= 3'd2) begin
          item_first.bytes = in_bytes + 3'd2;
          item_first.last  = 1'b1;
        end else if (in_last) begin
          item_second.valid = 1'b1;
          item_second.data  = {16'b0, in_data[31:16]};
          item_second.bytes = in_bytes - 3'd2;
          item_second.last  = 1'b1;
        end
      end else if (in_last) begin
        item_first.valid = 1'b1;
        item_first.last  = 1'b1;
        if (body_starts) begin
          item_first.data  = {16'b0, in_data[31:16]};
          item_first.bytes = in_bytes - 3'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 3'd0;
      vlan_count <= 2'd0;
      body       <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        beat_index <= 3'd0;
        vlan_count <= 2'd0;
        body       <= 1'b0;
      end else begin
        if (beat_index != 3'd7) begin
          beat_index <= beat_index + 3'd1;
        end
        if (type_beat && !body_starts) begin
          vlan_count <= vlan_count + 2'd1;
        end
        if (body_starts) begin
          body <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      prev_high <= in_data[31:16];
    end
    if (in_valid && body_starts) begin
      ether_type <= tag;
    end
  end

  // The tail of a frame can yield two words in one cycle. The second waits in
  // the held slot, which is free again before the next frame's body begins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held.valid     <= 1'b0;
      body_out.valid <= 1'b0;
    end else if (held.valid) begin
      held     <= item_first;
      body_out <= held;
    end else begin
      held     <= item_second;
      body_out <= item_first;
    end
  end

  // ===========================================================================
  // FCS removal
  // ===========================================================================
  // The FCS is the last four body bytes, so a data word is known to be payload
  // only once the next body word arrives.
  logic        stash_valid;
  logic [31:0] stash;
  logic        data_valid;
  logic [31:0] data_word;
  logic [2:0]  data_bytes;
  logic        data_last;
  logic        data_good;
  logic        data_abort;
  logic        data_typed;
  logic        data_avtp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      data_valid <= body_out.valid & (body_out.last | stash_valid);
      if (body_out.valid) begin
        stash_valid <= !body_out.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_out.valid) begin
      stash      <= body_out.data;
      data_word  <= stash;
      data_bytes <= 3'd4;
      data_last  <= body_out.last;
      data_good  <= body_out.good;
      data_abort <= body_out.cut;
      data_typed <= body_out.typed;
      data_avtp  <= (body_out.ether_type == TYPE_AVTP);
      if (body_out.last) begin
        data_bytes <= stash_valid ? body_out.bytes : 3'd0;
      end
    end
  end

  logic [15:0] data_type;

  always_ff @(posedge clk) begin
    if (body_out.valid) begin
      data_type <= body_out.ether_type;
    end
  end

  // ===========================================================================
  // Message extraction
  // ===========================================================================
  typedef enum logic [3:0] {
    ST_FIRST,
    ST_NATIVE,
    ST_NTSCF0,
    ST_NTSCF1,
    ST_NTSCF2,
    ST_ACF,
    ST_HEADER,
    ST_PAYLOAD,
    ST_SKIP,
    ST_TAIL
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_now;
  parse_state_t state_next;
  parse_state_t state_after;
  logic [10:0]  remaining;
  logic [10:0]  remaining_next;
  logic [8:0]   count;
  logic [8:0]   count_next;
  logic [2:0]   header_index;
  logic [2:0]   header_index_next;
  logic [2:0]   header_last;
  logic [2:0]   header_last_next;
  logic [1:0]   msg_kind;
  logic [1:0]   msg_kind_next;
  logic [7:0]   msg_control;
  logic [7:0]   msg_control_next;
  logic [31:0]  msg_id;
  logic [31:0]  msg_id_next;

  logic         start_next;
  logic [1:0]   kind_next;
  logic [31:0]  id_next;
  logic [5:0]   flags_next;
  logic [10:0]  length_next;
  logic         word_next;
  logic [2:0]   bytes_next;
  logic         msg_end_next;
  logic         frame_end_next;
  logic         bad_next;

  logic         word_full;
  logic [6:0]   acf_type;
  logic [8:0]   acf_quadlets;
  logic [10:0]  acf_bytes;
  logic [1:0]   acf_pad;
  logic [8:0]   payload_words;

  assign word_full     = (data_bytes == 3'd4);
  assign acf_type      = data_word[7:1];
  assign acf_quadlets  = {data_word[0], data_word[15:8]};
  assign acf_bytes     = {acf_quadlets, 2'b00};
  assign acf_pad       = data_word[23:22];
  assign state_after   = (remaining == 11'd0) ? ST_TAIL : ST_ACF;
  // A frame that ends before its EtherType carries no message.
  always_comb begin
    state_now = state;
    if (state == ST_FIRST) begin
      if (!data_typed) begin
        state_now = ST_TAIL;
      end else if (data_avtp) begin
        state_now = ST_NTSCF0;
      end else begin
        state_now = ST_NATIVE;
      end
    end
  end

  always_comb begin
    state_next        = state;
    remaining_next    = remaining;
    count_next        = count;
    header_index_next = header_index;
    header_last_next  = header_last;
    msg_kind_next     = msg_kind;
    msg_control_next  = msg_control;
    msg_id_next       = msg_id;
    payload_words     = 9'd0;

    start_next     = 1'b0;
    kind_next      = msg_kind;
    id_next        = msg_id;
    flags_next     = 6'd0;
    length_next    = 11'd0;
    word_next      = 1'b0;
    bytes_next     = data_bytes;
    msg_end_next   = 1'b0;
    frame_end_next = 1'b0;
    bad_next       = 1'b0;

    if (data_valid) begin
      state_next = state_now;
      unique case (state_now)

        // native message: EtherType as ID, every data byte as payload
        ST_NATIVE: begin
          if (state == ST_FIRST) begin
            start_next = 1'b1;
            kind_next  = KIND_NATIVE;
            id_next    = {16'b0, data_type};
          end
          word_next    = (data_bytes != 3'd0);
          msg_end_next = data_last;
        end

        // NTSCF header
        ST_NTSCF0: begin
          if (!word_full) begin
            state_next = ST_TAIL;
            bad_next   = 1'b1;
          end else if (data_word[7:0] != AVTP_NTSCF) begin
            state_next = ST_TAIL;
            bad_next   = 1'b1;
          end else begin
            state_next     = ST_NTSCF1;
            remaining_next = {data_word[10:8], data_word[23:16]};
          end
        end

        ST_NTSCF1: begin
          state_next = word_full ? ST_NTSCF2 : ST_TAIL;
          bad_next   = !word_full;
        end

        ST_NTSCF2: begin
          state_next = word_full ? state_after : ST_TAIL;
          bad_next   = !word_full;
        end

        // ACF message common header
        ST_ACF: begin
          msg_control_next = data_word[23:16];
          header_index_next = 3'd1;
          if (!word_full || acf_quadlets == 9'd0 || acf_bytes > remaining) begin
            state_next = ST_TAIL;
            bad_next   = 1'b1;
          end else begin
            remaining_next = remaining - acf_bytes;
            unique case (acf_type)
              ACF_CAN: begin
                msg_kind_next    = KIND_CAN;
                header_last_next = 3'd3;
              end
              ACF_BRIEF: begin
                msg_kind_next    = KIND_CAN_BRIEF;
                header_last_next = 3'd1;
              end
              ACF_CAN_XL: begin
                msg_kind_next    = KIND_CAN_XL;
                header_last_next = 3'd4;
              end
              default: begin
                header_last_next = 3'd0;
              end
            endcase
            if (header_last_next == 3'd0) begin
              bad_next   = 1'b1;
              count_next = acf_quadlets - 9'd1;
              state_next = (acf_quadlets == 9'd1) ? ((remaining_next == 11'd0) ? ST_TAIL : ST_ACF) : ST_SKIP;
            end else if (acf_quadlets <= {6'b0, header_last_next}
                         || (acf_quadlets == {6'b0, header_last_next} + 9'd1 && acf_pad != 2'd0)) begin
              state_next = ST_TAIL;
              bad_next   = 1'b1;
            end else begin
              count_next = acf_quadlets - {6'b0, header_last_next} - 9'd1;
              state_next = ST_HEADER;
            end
          end
        end

        // ACF CAN, CAN Brief and CAN-XL headers
        ST_HEADER: begin
          header_index_next = header_index + 3'd1;
          if (!word_full) begin
            state_next = ST_TAIL;
            bad_next   = 1'b1;
          end else begin
            if (msg_kind == KIND_CAN_XL && header_index == 3'd3) begin
              msg_id_next = {5'b0, data_word[31:24], data_word[23:16], data_word[2:0], data_word[15:8]};
            end else if (msg_kind != KIND_CAN_XL && header_index == header_last) begin
              msg_id_next = {msg_control[3], 2'b0, data_word[4:0], data_word[15:8], data_word[23:16], data_word[31:24]};
            end
            if (header_index == header_last) begin
              payload_words = count;
              start_next    = 1'b1;
              kind_next     = msg_kind;
              id_next       = msg_id_next;
              flags_next    = (msg_kind == KIND_CAN_XL) ? {5'b0, msg_control[4]} : {msg_control[4:0], 1'b0};
              length_next   = {payload_words, 2'b00} - {9'b0, msg_control[7:6]};
              if (payload_words == 9'd0) begin
                msg_end_next = 1'b1;
                state_next   = state_after;
              end else begin
                state_next = ST_PAYLOAD;
              end
            end
          end
        end

        // message payload
        ST_PAYLOAD: begin
          count_next = count - 9'd1;
          if (!word_full) begin
            state_next = ST_TAIL;
            bad_next   = 1'b1;
          end else begin
            word_next = 1'b1;
            if (count == 9'd1) begin
              bytes_next   = 3'd4 - {1'b0, msg_control[7:6]};
              msg_end_next = 1'b1;
              state_next   = state_after;
            end
          end
        end

        // unsupported ACF message, already counted when its header was read
        ST_SKIP: begin
          count_next = count - 9'd1;
          if (!word_full) begin
            state_next = ST_TAIL;
          end else if (count == 9'd1) begin
            state_next = state_after;
          end
        end

        default: begin
        end
      endcase

      // A frame that ends inside its NTSCF data loses the cut message.
      if (data_last) begin
        frame_end_next = 1'b1;
        if (state_next != ST_TAIL && state_now != ST_NATIVE && state_next != ST_SKIP && word_full) begin
          bad_next = 1'b1;
        end
        state_next = ST_FIRST;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_FIRST;
      ev_start     <= 1'b0;
      ev_word      <= 1'b0;
      ev_msg_end   <= 1'b0;
      ev_frame_end <= 1'b0;
      bad_message  <= 1'b0;
    end else begin
      state        <= state_next;
      ev_start     <= start_next;
      ev_word      <= word_next;
      ev_msg_end   <= msg_end_next;
      ev_frame_end <= frame_end_next;
      bad_message  <= bad_next;
    end
  end

  always_ff @(posedge clk) begin
    remaining    <= remaining_next;
    count        <= count_next;
    header_index <= header_index_next;
    header_last  <= header_last_next;
    msg_kind     <= msg_kind_next;
    msg_control  <= msg_control_next;
    msg_id       <= msg_id_next;
    ev_kind      <= kind_next;
    ev_id        <= id_next;
    ev_flags     <= flags_next;
    ev_length    <= length_next;
    ev_data      <= data_word;
    ev_bytes     <= bytes_next;
    ev_good      <= data_good;
    ev_abort     <= data_abort;
  end

  // work in flight
  assign active = held.valid | body_out.valid | data_valid | ev_start | ev_word | ev_msg_end | ev_frame_end | bad_message;

endmodule
