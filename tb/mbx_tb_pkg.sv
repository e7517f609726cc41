// ============================================================================
// mbx_tb_pkg.sv : frames, records and expectations for the top testbench
// ============================================================================
package mbx_tb_pkg;

  import mbx_pkg::*;

  typedef byte unsigned byte_list_t[$];
  typedef logic [127:0] beat_list_t[$];

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // An own generator keeps every run the same in each simulator.
  class tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // CRCs
  // ==========================================================================
  localparam logic [31:0] POLY_ETHERNET   = 32'hEDB8_8320;
  localparam logic [31:0] POLY_CASTAGNOLI = 32'h82F6_3B78;

  function automatic logic [31:0] crc_reflected(const ref byte_list_t data, input int first, input int count,
                                                input logic [31:0] poly);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ poly) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Message descriptions
  // ==========================================================================
  // Largest ACF payload that the packer holds whole before passing it on
  localparam int HELD_BYTES = 476;

  // Generation kinds beyond the record kinds
  localparam int GEN_UNSUPPORTED = 4;
  localparam int GEN_ZERO_LENGTH = 5;

  class tb_message;
    int          kind;
    logic [31:0] id;
    logic [5:0]  flags;
    byte_list_t  payload;
    int          pad;

    function new(int kind = KIND_NATIVE);
      this.kind = kind;
      id        = '0;
      flags     = '0;
      pad       = 0;
    endfunction
  endclass

  // ==========================================================================
  // Frame building
  // ==========================================================================
  class tb_frame;
    byte_list_t  data;
    bit          mac_error;
    int          port;
    int unsigned serial;
    tb_message   messages[$];
    int          vlan_tags;
    int          gap_after;

    function new();
      gap_after = -1;
      mac_error = 0;
      port      = 0;
      serial    = 0;
      vlan_tags = 0;
    endfunction

    function void put8(int value);
      data.push_back(8'(value));
    endfunction

    function void put16(int value);
      put8(value >> 8);
      put8(value);
    endfunction

    function void put32(logic [31:0] value);
      put16(int'(value[31:16]));
      put16(int'(value[15:0]));
    endfunction

    function void put_header(int ethertype);
      data.delete();
      put16(16'h0200 | port);
      put32(32'h00D0_0001);
      put16(16'h0200);
      put32(serial);
      for (int v = 0; v < vlan_tags; v++) begin
        put16((v == 0 && vlan_tags == 2) ? 16'h88A8 : 16'h8100);
        put16(16'h0000 | (serial & 16'h0FFF));
      end
      put16(ethertype);
    endfunction

    function void add_fcs();
      logic [31:0] fcs;
      fcs = crc_reflected(data, 0, data.size(), POLY_ETHERNET);
      for (int i = 0; i < 4; i++) begin
        put8(int'(fcs[8*i +: 8]));
      end
    endfunction

    // Native frame: one message, the EtherType is its ID
    function void build_native(tb_message message);
      messages.delete();
      messages.push_back(message);
      put_header(int'(message.id[15:0]));
      foreach (message.payload[i]) begin
        data.push_back(message.payload[i]);
      end
      add_fcs();
    endfunction

    function int acf_bytes(tb_message message);
      case (message.kind)
        KIND_CAN:        return 16 + message.payload.size() + message.pad;
        KIND_CAN_BRIEF:  return 8 + message.payload.size() + message.pad;
        KIND_CAN_XL:     return 20 + message.payload.size() + message.pad;
        GEN_UNSUPPORTED: return 4 + message.payload.size() + message.pad;
        default:         return 4;
      endcase
    endfunction

    function void put_acf(tb_message message);
      int quadlets;
      int type_code;
      quadlets = acf_bytes(message) / 4;
      case (message.kind)
        KIND_CAN:        type_code = 8'h01;
        KIND_CAN_BRIEF:  type_code = 8'h02;
        KIND_CAN_XL:     type_code = 8'h0F;
        GEN_UNSUPPORTED: type_code = 8'h04;
        default:         type_code = 8'h01;
      endcase
      if (message.kind == GEN_ZERO_LENGTH) begin
        quadlets = 0;
      end
      put8((type_code << 1) | ((quadlets >> 8) & 1));
      put8(quadlets);
      case (message.kind)
        KIND_CAN, KIND_CAN_BRIEF: begin
          // flags are {rtr, eff, brs, fdf, esi, sec}
          put8((message.pad << 6) | int'(message.flags[5:1]));
          put8(int'(message.id[4:0]) ^ 5'h15);
          if (message.kind == KIND_CAN) begin
            put32(32'h1234_0000 | serial);
            put32(32'h0000_5678);
          end
          put32({3'b000, message.id[28:0]});
        end
        KIND_CAN_XL: begin
          put8((message.pad << 6) | (int'(message.flags[0]) << 4));
          put8(8'h0A);
          put32(32'h1234_0000 | serial);
          put32(32'h0000_9ABC);
          put16(int'(message.id[10:0]));
          put8(int'(message.id[18:11]));
          put8(int'(message.id[26:19]));
          put32(32'hACCE_0000 | serial[15:0]);
        end
        GEN_UNSUPPORTED: begin
          put16(16'h5A5A);
        end
        default: begin
          put16(16'h0000);
        end
      endcase
      if (message.kind != GEN_ZERO_LENGTH) begin
        foreach (message.payload[i]) begin
          data.push_back(message.payload[i]);
        end
        for (int i = 0; i < message.pad; i++) begin
          put8(0);
        end
      end
    endfunction

    // Flips bits of one byte, counted from the end when negative
    function void flip(int index, int bits);
      int at;
      at = (index < 0) ? data.size() + index : index;
      data[at] = data[at] ^ 8'(bits);
    endfunction

    // IEEE 1722 NTSCF frame carrying ACF messages back to back
    function void build_ntscf(tb_message list[$], int subtype = 8'h82);
      int length;
      messages = list;
      length   = 0;
      foreach (list[i]) begin
        length += acf_bytes(list[i]);
      end
      put_header(16'h22F0);
      put8(subtype);
      put8(8'h80 | ((length >> 8) & 7));
      put8(length);
      put8(serial);
      put32(32'h00D0_0000 | port);
      put32(serial);
      foreach (list[i]) begin
        put_acf(list[i]);
      end
      add_fcs();
    endfunction
  endclass

  // Payload bytes that tell messages apart
  function automatic void fill_payload(tb_message message, int length, int unsigned tag);
    message.payload.delete();
    for (int i = 0; i < length; i++) begin
      case (i)
        0:       message.payload.push_back(8'(tag));
        1:       message.payload.push_back(8'(tag >> 8));
        2:       message.payload.push_back(8'(tag >> 16));
        3:       message.payload.push_back(8'(tag >> 24));
        default: message.payload.push_back(8'(tag * 7 + i * 13));
      endcase
    end
  endfunction

  // Message constructors; id is the record's message ID
  function automatic tb_message make_native(int ethertype, int length, int unsigned tag);
    tb_message message;
    message = new(KIND_NATIVE);
    message.id = {16'h0000, 16'(ethertype)};
    fill_payload(message, length, tag);
    return message;
  endfunction

  function automatic tb_message make_can(int kind, bit eff, logic [28:0] ident, int length, int unsigned tag,
                                         bit rtr = 0, bit brs = 0, bit fdf = 0, bit esi = 0);
    tb_message message;
    message = new(kind);
    message.id    = {eff, 2'b00, ident};
    message.flags = {rtr, eff, brs, fdf, esi, 1'b0};
    fill_payload(message, length, tag);
    message.pad = (4 - ((length + ((kind == KIND_CAN) ? 16 : 8)) % 4)) % 4;
    return message;
  endfunction

  function automatic tb_message make_can_xl(logic [10:0] prio, logic [7:0] sdt, logic [7:0] vcid, int length,
                                            int unsigned tag, bit sec = 0);
    tb_message message;
    message = new(KIND_CAN_XL);
    message.id    = {5'b00000, vcid, sdt, prio};
    message.flags = {5'b00000, sec};
    fill_payload(message, length, tag);
    message.pad = (4 - ((length + 20) % 4)) % 4;
    return message;
  endfunction

  function automatic tb_message make_zero_length();
    tb_message message;
    message = new(GEN_ZERO_LENGTH);
    return message;
  endfunction

  function automatic tb_message make_unsupported(int length);
    tb_message message;
    message = new(GEN_UNSUPPORTED);
    fill_payload(message, length, 32'h5555);
    message.pad = (4 - ((length + 4) % 4)) % 4;
    return message;
  endfunction

  // ==========================================================================
  // Frame parsing, from the wire bytes
  // ==========================================================================
  class tb_parse;
    tb_message messages[$];
    tb_message cut;
    int        cut_payload;
    int        cut_start;
    bit        good;
    int        unsupported;

    function int get16(const ref byte_list_t data, input int at);
      return (int'(data[at]) << 8) | int'(data[at + 1]);
    endfunction

    function logic [31:0] get32(const ref byte_list_t data, input int at);
      return {data[at], data[at + 1], data[at + 2], data[at + 3]};
    endfunction

    function void run(const ref byte_list_t data, input bit mac_error);
      int          length;
      int          position;
      int          ethertype;
      logic [31:0] fcs;
      messages.delete();
      cut         = null;
      unsupported = 0;
      length = data.size() - 4;
      good = !mac_error && data.size() >= 18 && data.size() <= 2048;
      if (good) begin
        fcs  = {data[length + 3], data[length + 2], data[length + 1], data[length]};
        good = (fcs == crc_reflected(data, 0, length, POLY_ETHERNET));
      end
      if (data.size() < 18) begin
        return;
      end
      ethertype = get16(data, 12);
      position  = 14;
      for (int v = 0; v < 2; v++) begin
        if ((ethertype == 16'h8100 || ethertype == 16'h88A8) && position + 4 <= length) begin
          ethertype = get16(data, position + 2);
          position += 4;
        end
      end
      if (ethertype == 16'h22F0) begin
        parse_ntscf(data, position, length);
      end else begin
        tb_message message;
        message = new(KIND_NATIVE);
        message.id = 32'(ethertype);
        for (int i = position; i < length; i++) begin
          message.payload.push_back(data[i]);
        end
        messages.push_back(message);
      end
    endfunction

    function void parse_ntscf(const ref byte_list_t data, input int start, input int length);
      int data_length;
      int position;
      int data_end;
      if (start + 12 > length || data[start] != 8'h82) begin
        unsupported++;
        return;
      end
      data_length = ((int'(data[start + 1]) & 7) << 8) | int'(data[start + 2]);
      position    = start + 12;
      data_end    = position + data_length;
      while (position < data_end) begin
        int        type_code;
        int        message_bytes;
        int        header_bytes;
        int        pad;
        tb_message message;
        if (position + 2 > data_end || position + 2 > length) begin
          unsupported++;
          return;
        end
        type_code     = int'(data[position]) >> 1;
        message_bytes = 4 * (((int'(data[position]) & 1) << 8) | int'(data[position + 1]));
        if (message_bytes == 0 || position + message_bytes > data_end) begin
          unsupported++;
          return;
        end

        // A message whose header is whole but whose payload runs past the frame may be taken to the
        // filter before the frame ends; its counts are then allowed, never a record.
        if (position + message_bytes > length) begin
          cut         = cut_message(data, position, length, message_bytes);
          cut_start   = position + ((type_code == 8'h0F) ? 20 : (type_code == 8'h01) ? 16 : 8);
          cut_payload = length - position - ((type_code == 8'h0F) ? 20 : (type_code == 8'h01) ? 16 : 8);
          unsupported++;
          return;
        end
        pad = int'(data[position + 2]) >> 6;
        case (type_code)
          8'h01, 8'h02: begin
            header_bytes = (type_code == 8'h01) ? 16 : 8;
            message = new((type_code == 8'h01) ? KIND_CAN : KIND_CAN_BRIEF);
            message.id        = get32(data, position + header_bytes - 4) & 32'h1FFF_FFFF;
            message.id[31]    = data[position + 2][3];
            message.flags     = {data[position + 2][4:0], 1'b0};
          end
          8'h0F: begin
            header_bytes = 20;
            message = new(KIND_CAN_XL);
            message.id    = {5'b00000, data[position + 15], data[position + 14],
                             3'(data[position + 12]), data[position + 13]};
            message.flags = {5'b00000, data[position + 2][4]};
          end
          default: begin
            header_bytes = 0;
          end
        endcase
        // a known message shorter than its own header ends the frame's messages
        if (header_bytes == 0) begin
          unsupported++;
        end else if (message_bytes - pad < header_bytes) begin
          unsupported++;
          return;
        end else begin
          for (int i = position + header_bytes; i < position + message_bytes - pad; i++) begin
            message.payload.push_back(data[i]);
          end
          messages.push_back(message);
        end
        position += message_bytes;
      end
    endfunction
  endclass

  // Header fields of a message cut off by the end of its frame, or null
  // The payload holds the declared length in zeros, which only the length rule reads.
  function automatic tb_message cut_message(const ref byte_list_t data, input int position, input int length,
                                            input int message_bytes);
    tb_message message;
    int        type_code;
    int        header_bytes;
    int        at;
    type_code = int'(data[position]) >> 1;
    case (type_code)
      8'h01:   header_bytes = 16;
      8'h02:   header_bytes = 8;
      8'h0F:   header_bytes = 20;
      default: return null;
    endcase
    if (position + header_bytes > length) begin
      return null;
    end
    if (type_code == 8'h0F) begin
      message = new(KIND_CAN_XL);
      message.id = {5'b00000, data[position + 15], data[position + 14], 3'(data[position + 12]), data[position + 13]};
    end else begin
      message = new((type_code == 8'h01) ? KIND_CAN : KIND_CAN_BRIEF);
      at = position + header_bytes - 4;
      message.id     = {data[at], data[at + 1], data[at + 2], data[at + 3]} & 32'h1FFF_FFFF;
      message.id[31] = data[position + 2][3];
    end
    for (int i = 0; i < message_bytes - header_bytes - (int'(data[position + 2]) >> 6); i++) begin
      message.payload.push_back(8'h00);
    end
    return message;
  endfunction

  // ==========================================================================
  // Filter table mirror
  // ==========================================================================
  class tb_filter;
    logic [31:0] value   [FILTER_ENTRIES];
    logic [31:0] mask    [FILTER_ENTRIES];
    logic [31:0] control [FILTER_ENTRIES];

    function new();
      for (int e = 0; e < FILTER_ENTRIES; e++) begin
        value[e]   = '0;
        mask[e]    = '0;
        control[e] = '0;
      end
    endfunction

    // First enabled entry that matches wins; -1 is no match
    function int lookup(int kind, logic [31:0] id);
      logic [33:0] key;
      logic [33:0] entry_value;
      logic [33:0] entry_mask;
      key = {2'(kind), id};
      for (int e = 0; e < FILTER_ENTRIES; e++) begin
        entry_value = {control[e][1:0], value[e]};
        entry_mask  = {control[e][3:2], mask[e]};
        if (control[e][31] && ((key ^ entry_value) & entry_mask) == '0) begin
          return int'(control[e][11:8]);
        end
      end
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Expected frames, messages and records
  // ==========================================================================
  class tb_expect_frame;
    int unsigned serial;
    int          port;
    int          records;
    int          delivered;
    bit          optional;
    bit          atomic;
    bit          stale;
    bit          ended;
    realtime     end_time;

    function new(int unsigned serial, int port);
      this.serial = serial;
      this.port   = port;
      records     = 0;
      delivered   = 0;
      optional    = 0;
      atomic      = 0;
      stale       = 0;
      ended       = 0;
      end_time    = 0;
    endfunction
  endclass

  class tb_expect_message;
    tb_expect_frame frame;
    int             records;
    int             delivered;
    int             channel_taken;
    bit             ambiguous;
    bit             withdrawn;

    function new(tb_expect_frame frame);
      this.frame    = frame;
      records       = 0;
      delivered     = 0;
      channel_taken = -1;
      ambiguous     = 0;
      withdrawn     = 0;
    endfunction
  endclass

  class tb_record;
    logic [127:0]     beats[$];
    tb_expect_message message;
    int               channel;
  endclass

  // A posted batch as the host's slot holds it, until a descriptor lists it or a later batch overwrites it
  class tb_posted;
    int         global_channel;
    int         beats;
    int         records;
    int         seq;
    bit         listed;
    bit         settled;
    realtime    time_posted;
    int         write_number;
    int         list_number;
    beat_list_t contents;
  endclass

  // Record beats of one message on global channel g; the top's port bits are in byte 0
  function automatic void message_records(tb_message message, int global_channel, ref tb_record records[$]);
    int          remaining;
    int          offset;
    int          segment;
    logic [31:0] crc;
    crc       = crc_reflected(message.payload, 0, message.payload.size(), POLY_CASTAGNOLI);
    remaining = message.payload.size();
    offset    = 0;
    segment   = 0;
    do begin
      tb_record   record;
      byte_list_t bytes;
      int         length;
      bit         last;
      int         beats;
      length = (remaining > SEGMENT_BYTES) ? SEGMENT_BYTES : remaining;
      last   = (remaining <= SEGMENT_BYTES);
      beats  = last ? (8 + length + 4 + 15) / 16 : (8 + length + 15) / 16;
      bytes.push_back(8'(global_channel));
      bytes.push_back({2'(message.kind), message.flags});
      bytes.push_back(8'(length));
      bytes.push_back({4'(segment), last, 3'b000});
      for (int i = 0; i < 4; i++) begin
        bytes.push_back(message.id[8*i +: 8]);
      end
      for (int i = 0; i < length; i++) begin
        bytes.push_back(message.payload[offset + i]);
      end
      while (bytes.size() < 16 * beats) begin
        bytes.push_back(8'h00);
      end
      if (last) begin
        for (int i = 0; i < 4; i++) begin
          bytes[16 * beats - 4 + i] = crc[8*i +: 8];
        end
      end
      record = new();
      record.channel = global_channel;
      for (int b = 0; b < beats; b++) begin
        logic [127:0] beat;
        for (int i = 0; i < 16; i++) begin
          beat[8*i +: 8] = bytes[16 * b + i];
        end
        record.beats.push_back(beat);
      end
      records.push_back(record);
      remaining -= length;
      offset    += length;
      segment++;
    end while (remaining > 0);
  endfunction

  // Record beats of a record that starts with the given header beat
  function automatic int record_beats(logic [127:0] head);
    int length;
    bit last;
    length = int'(head[23:16]);
    last   = head[27];
    return last ? (8 + length + 4 + 15) / 16 : (8 + length + 15) / 16;
  endfunction

  // Hash of a record's beats, the key of the set of records sent
  function automatic longint unsigned record_key(beat_list_t record);
    longint unsigned key;
    key = 64'hCBF2_9CE4_8422_2325;
    foreach (record[b]) begin
      key = (key ^ record[b][63:0]) * 64'h0000_0100_0000_01B3;
      key = (key ^ record[b][127:64]) * 64'h0000_0100_0000_01B3;
    end
    return key ^ 64'(record.size());
  endfunction

  // The first field of a record that breaks the layout of the Interface Specification, section 9.4, or an
  // empty string. Only a message of one segment carries a CRC that the record alone can confirm.
  function automatic string record_fault(beat_list_t record, int global_channel);
    byte_list_t  bytes;
    int          length;
    int          kind;
    logic [5:0]  flags;
    logic [31:0] id;
    bit          last;
    int          segment;
    int          crc_at;
    logic [31:0] crc;
    foreach (record[b]) begin
      for (int i = 0; i < 16; i++) begin
        bytes.push_back(record[b][8*i +: 8]);
      end
    end
    kind    = int'(bytes[1][7:6]);
    flags   = bytes[1][5:0];
    length  = int'(bytes[2]);
    segment = int'(bytes[3][7:4]);
    last    = bytes[3][3];
    id      = {bytes[7], bytes[6], bytes[5], bytes[4]};
    if (bytes[0] != 8'(global_channel)) begin
      return $sformatf("names channel %0d in byte 0", bytes[0]);
    end
    if (bytes[3][2:0] != 3'b000) begin
      return "has bits 2:0 of byte 3 set";
    end
    if (length > SEGMENT_BYTES) begin
      return $sformatf("has L %0d", length);
    end
    if (!last && length != SEGMENT_BYTES) begin
      return $sformatf("is segment %0d with L %0d and no last flag", segment, length);
    end
    if (record.size() != record_beats(record[0])) begin
      return $sformatf("has %0d beats for L %0d", record.size(), length);
    end
    case (kind)
      KIND_NATIVE: begin
        if (flags != '0 || id[31:16] != '0) begin
          return $sformatf("is native with flags %02h and ID %08h", flags, id);
        end
      end
      KIND_CAN_XL: begin
        if (flags[5:1] != '0 || id[31:27] != '0) begin
          return $sformatf("is CAN-XL with flags %02h and ID %08h", flags, id);
        end
      end
      default: begin
        if (flags[0] || id[30:29] != '0 || flags[4] != id[31]) begin
          return $sformatf("is CAN of kind %0d with flags %02h and ID %08h", kind, flags, id);
        end
      end
    endcase
    crc_at = last ? bytes.size() - 4 : bytes.size();
    for (int i = 8 + length; i < crc_at; i++) begin
      if (bytes[i] != 8'h00) begin
        return $sformatf("has padding byte %0d at %02h", i, bytes[i]);
      end
    end
    if (last && segment == 0) begin
      crc = crc_reflected(bytes, 8, length, POLY_CASTAGNOLI);
      if ({bytes[crc_at + 3], bytes[crc_at + 2], bytes[crc_at + 1], bytes[crc_at]} != crc) begin
        return "has a CRC that does not cover its payload";
      end
    end
    return "";
  endfunction

endpackage
