// ============================================================================
// darkhan_mbx_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // +part=NAME runs only that part of a run, without the run's own traffic
  function automatic bit whole_run();
    string part;
    return !$value$plusargs("part=%s", part);
  endfunction

  function automatic bit run_part(string name);
    string part;
    return !$value$plusargs("part=%s", part) || part == name;
  endfunction

  function automatic tb_frame new_frame(int port);
    tb_frame frame;
    frame = new();
    frame.port   = port;
    frame.serial = ++frame_serial;
    return frame;
  endfunction

  function automatic tb_frame native_frame(int port, int ethertype, int length, int vlan_tags = 0);
    tb_frame frame;
    frame = new_frame(port);
    frame.vlan_tags = vlan_tags;
    frame.build_native(make_native(ethertype, length, frame.serial));
    return frame;
  endfunction

  function automatic tb_frame ntscf_frame(int port, tb_message list[$], int subtype = 8'h82);
    tb_frame frame;
    frame = new_frame(port);
    frame.build_ntscf(list, subtype);
    return frame;
  endfunction

  // NTSCF frame with a stated data length, whole messages and then raw bytes, for malformed cases
  function automatic tb_frame ntscf_raw(int port, int data_length, tb_message list[$], byte_list_t tail,
                                        int header_bytes = 12);
    tb_frame frame;
    frame = new_frame(port);
    frame.put_header(16'h22F0);
    frame.put8(8'h82);
    frame.put8(8'h80 | ((data_length >> 8) & 7));
    frame.put8(data_length);
    frame.put8(frame.serial);
    frame.put32(32'h00D0_0000 | port);
    frame.put32(frame.serial);
    while (frame.data.size() > 14 + header_bytes) begin
      void'(frame.data.pop_back());
    end
    foreach (list[i]) begin
      frame.put_acf(list[i]);
    end
    foreach (tail[i]) begin
      frame.put8(tail[i]);
    end
    frame.add_fcs();
    return frame;
  endfunction

  function automatic void send(tb_frame frame, int gap_after = -1);
    frame.gap_after = gap_after;
    port_queue[frame.port].push_back(frame);
  endfunction

  task automatic wait_port_sent(input int port);
    while (port_busy(port)) begin
      #10;
    end
  endtask

  // One frame sent alone, and the move of one port counter across it
  task automatic send_counted(input tb_frame frame, input int word, input int moves, input string what);
    logic [31:0] first;
    logic [31:0] last;
    wait_port_sent(frame.port);
    #400;
    reg_read(window_address(frame.port, word), first);
    send(frame, 8);
    wait_port_sent(frame.port);
    #400;
    reg_read(window_address(frame.port, word), last);
    if (last - first != 32'(moves)) begin
      miss($sformatf("%s: port %0d word 0x%02h moved by %0d, expected %0d", what, frame.port, word,
                     last - first, moves));
    end
  endtask

  // Waits until every record that must arrive has arrived
  task automatic wait_delivered(input int limit_ns, input string what, input int port = -1);
    realtime start;
    start = $realtime;
    while (outstanding_required(port) > 0 && $realtime - start < limit_ns) begin
      #50;
    end
    if (outstanding_required(port) > 0) begin
      miss($sformatf("%s: %0d records still outstanding after %0d ns", what, outstanding_required(port),
                     limit_ns));
    end
  endtask

  task automatic set_tick(input int cycles);
    tick_cycles = cycles;
    reg_write(16'h0014, 32'(cycles));
  endtask

  task automatic set_flush(input int ticks);
    flush_ticks = ticks;
    reg_write(16'h0010, 32'(ticks));
  endtask

  task automatic print_figures(input string prefix);
    $display("FIGURE %slost_messages %0d", prefix, lost_messages);
    $display("FIGURE %spcie_write_gaps %0d", prefix, write_gaps);
    $display("NOTE %0d frames, %0d messages offered, %0d delivered, %0d batches, %0d descriptors",
             frames_all.size(), offered_messages, delivered_messages, batches_seen, descriptors_seen);
  endtask

  // Posted counters against the writes seen on the PCIe side, in a run without a core reset
  task automatic check_posted_counts();
    reg_check(16'h0144, 32'(batches_seen), "batches posted");
    reg_check(16'h0148, 32'(descriptors_seen), "descriptors posted");
  endtask

  task automatic finish_traffic(input int limit_ns);
    drain(limit_ns);
    account(1);
    if (write_gaps != 0) begin
      miss($sformatf("%0d cycles with pcie_tx_valid low inside a posted write", write_gaps));
    end
  endtask

  // ==========================================================================
  // test=formats: every message kind, tags, segments and the drop rules
  // ==========================================================================
  task automatic formats_messages();
    tb_message list[$];
    tb_frame   frame;
    int        runt_lengths[$] = '{10, 12, 14, 16};

    // filter table of port 0
    set_filter(0, 0, 32'h0000_0123, 32'h0000_07FF, filter_control(3, 3, 3, 1));
    set_filter(0, 1, 32'h0000_88B5, 32'hFFFF_FFFF, filter_control(0, 3, 5, 1));
    set_filter(0, 2, 32'h0000_88B5, 32'hFFFF_FFFF, filter_control(0, 3, 6, 1));
    set_filter(0, 3, 32'h8000_0100, 32'hFFFF_FF00, filter_control(1, 3, 1, 1));
    set_filter(0, 4, 32'h0000_0000, 32'h0000_0000, filter_control(2, 3, 2, 1));
    set_filter(0, 5, 32'h0000_0000, 32'h8000_0000, filter_control(1, 3, 4, 1));
    set_filter(0, 6, 32'h0000_0000, 32'h0000_0000, filter_control(0, 0, 9, 0));
    set_filter(0, 7, 32'h0000_9000, 32'hFFFF_FFF0, filter_control(0, 3, 7, 1));
    set_filter(0, 8, 32'h0000_0456, 32'h0000_07FF, filter_control(3, 3, 8, 1));
    for (int e = 9; e < FILTER_ENTRIES; e++) begin
      disable_filter(0, e);
    end
    filter_unknown[0] = 0;

    // over-length frame on port 4 after 25 written records
    set_nibble_filters(4, 8);
    list.delete();
    for (int i = 0; i < 25; i++) begin
      list.push_back(make_can(KIND_CAN, 1, 29'h0000_0400 + 29'(i), 64, 32'hC0DE_4000 + i, 0, 1, 1, 0));
    end
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0420, 24, 32'hC0DE_4019));
    send(ntscf_frame(4, list), 8);
    list.delete();
    list.push_back(make_can_xl(11'h400, 8'h42, 8'h09, HELD_BYTES + 1, 32'hC0DE_4020));
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0421, 12, 32'hC0DE_4021));
    send(ntscf_frame(4, list), 8);

    // segmented messages cut by the frame end at and around their first segment boundary
    set_nibble_filters(5, 4);
    for (int i = 0; i < 3; i++) begin
      list.delete();
      list.push_back(make_can_xl(11'h501, 8'h50, 8'h05, 400, 32'hC0DE_5000 + i));
      frame = ntscf_frame(5, list);
      while (frame.data.size() > 14 + 12 + 20 + SEGMENT_BYTES - 4 + 4 * i) begin
        void'(frame.data.pop_back());
      end
      frame.add_fcs();
      send(frame, 4);
      list.delete();
      list.push_back(make_can_xl(11'h501, 8'h51, 8'h05, 300, 32'hC0DE_5010 + i));
      send(ntscf_frame(5, list), 4);
    end

    // held messages of three segments cut at and around their second segment boundary
    for (int i = 0; i < 3; i++) begin
      list.delete();
      list.push_back(make_can_xl(11'h502, 8'h52, 8'h05, HELD_BYTES - 6, 32'hC0DE_5020 + i));
      frame = ntscf_frame(5, list);
      while (frame.data.size() > 14 + 12 + 20 + 2 * SEGMENT_BYTES - 4 + 4 * i) begin
        void'(frame.data.pop_back());
      end
      frame.add_fcs();
      send(frame, 4);
      list.delete();
      list.push_back(make_can_xl(11'h502, 8'h53, 8'h05, 300, 32'hC0DE_5030 + i));
      send(ntscf_frame(5, list), 4);
    end

    // native frames, first match and VLAN tags
    send(native_frame(0, 16'h88B5, 46), 8);
    send(native_frame(0, 16'h88B5, 60, 1), 8);
    send(native_frame(0, 16'h9003, 0, 2), 8);

    // ACF CAN, CAN FD and CAN Brief with flags and pads
    list.delete();
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0123, 64, 32'hC0DE_0001, 0, 1, 1, 0));
    list.push_back(make_can(KIND_CAN, 0, 29'h0000_007A, 8, 32'hC0DE_0002));
    list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'h0000_0033, 8, 32'hC0DE_0003));
    list.push_back(make_can(KIND_CAN_BRIEF, 1, 29'h1234_5678, 5, 32'hC0DE_0004, 1, 0, 0, 1));
    list.push_back(make_can(KIND_CAN, 0, 29'h0000_0555, 0, 32'hC0DE_0005, 1));
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_01FE, 13, 32'hC0DE_0006, 0, 1, 1, 1));
    send(ntscf_frame(0, list), 8);

    // CAN-XL in two segments, then the largest message in three
    list.delete();
    list.push_back(make_can_xl(11'h123, 8'h40, 8'h07, 400, 32'hC0DE_0010, 1));
    send(ntscf_frame(0, list), 8);
    wait_port_sent(0);
    wait_delivered(10000, "formats segments");
    list.delete();
    list.push_back(make_can_xl(11'h123, 8'h41, 8'h08, HELD_BYTES, 32'hC0DE_0011));
    send(ntscf_frame(0, list), 8);
    wait_port_sent(0);
    wait_delivered(10000, "formats largest message");

    // longer than a ring, no match, unsupported and malformed
    list.delete();
    list.push_back(make_can_xl(11'h123, 8'h42, 8'h09, HELD_BYTES + 1, 32'hC0DE_0012));
    send(ntscf_frame(0, list), 8);
    send(native_frame(0, 16'h9005, 1500), 8);
    send(native_frame(0, 16'hABCD, 20), 8);
    list.delete();
    list.push_back(make_unsupported(10));
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0155, 12, 32'hC0DE_0013));
    send(ntscf_frame(0, list), 8);
    list.delete();
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0156, 12, 32'hC0DE_0014));
    send(ntscf_frame(0, list, 8'h00), 8);
    list.delete();
    list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'h0000_0044, 4, 32'hC0DE_0015));
    list.push_back(make_zero_length());
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0157, 12, 32'hC0DE_0016));
    send(ntscf_frame(0, list), 8);

    // native frames whose EtherType arrives in the last beat
    for (int length = 0; length < 4; length++) begin
      send(native_frame(0, 16'h9006 + length, length), 8);
    end

    // runts that end before or at their EtherType
    foreach (runt_lengths[i]) begin
      frame = native_frame(0, 16'h9008, 0);
      while (frame.data.size() > runt_lengths[i]) begin
        void'(frame.data.pop_back());
      end
      send(frame, 8);
    end

    // one-quadlet messages of an unknown type, ahead of a message and last in the frame
    list.delete();
    list.push_back(make_unsupported(0));
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0158, 4, 32'hC0DE_0018));
    send(ntscf_frame(0, list), 8);
    list.delete();
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0159, 4, 32'hC0DE_0019));
    list.push_back(make_unsupported(0));
    send(ntscf_frame(0, list), 8);

    // NTSCF header cut short, and ACF messages shorter than their header or cut by the frame end
    list.delete();
    send(ntscf_raw(0, 16, list, '{}, 2), 8);
    send(ntscf_raw(0, 16, list, '{}, 6), 8);
    send(ntscf_raw(0, 16, list, '{}, 10), 8);
    list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'h0000_0045, 6, 32'hC0DE_0017));
    send(ntscf_raw(0, 40, list, '{8'h02, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h23,
                                  8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}), 8);
    list.delete();
    send(ntscf_raw(0, 16, list, '{8'h04, 8'h02, 8'h40, 8'h00, 8'h00, 8'h00, 8'h00, 8'h46,
                                  8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}), 8);
    send(ntscf_raw(0, 80, list, '{8'h02, 8'h14, 8'h00, 8'h00, 8'h12, 8'h34}), 8);

    // unknown-type message cut by the frame end, in a part word and on a full word
    send_counted(ntscf_raw(0, 40, list, '{8'h08, 8'h0A, 8'h5A, 8'h5A, 8'h11, 8'h22}), 8'h06, 1,
                 "unknown message cut in a part word");
    send_counted(ntscf_raw(0, 40, list, '{8'h08, 8'h0A, 8'h5A, 8'h5A, 8'h11, 8'h22, 8'h33, 8'h44}), 8'h06, 1,
                 "unknown message cut on a full word");

    // bad frames after several records: nothing of them may reach the host
    list.delete();
    for (int i = 0; i < 3; i++) begin
      list.push_back(make_can(KIND_CAN, 1, 29'h0000_0160 + 29'(i), 64, 32'hBAD0_0000 + i, 0, 1, 1, 0));
      list.push_back(make_can(KIND_CAN, 0, 29'h0000_0060 + 29'(i), 64, 32'hBAD0_0010 + i, 0, 1, 1, 0));
    end
    frame = ntscf_frame(0, list);
    frame.flip(-2, 8'h01);
    send(frame, 8);
    frame = native_frame(0, 16'h88B5, 100);
    frame.mac_error = 1;
    send(frame, 8);
    frame = native_frame(0, 16'h9004, 0);
    void'(frame.data.pop_back());
    send(frame, 8);
    send(native_frame(0, 16'h9001, 2100 - 18), 8);
    frame = native_frame(0, 16'h9002, 64);
    frame.flip(20, 8'h80);
    send(frame, 8);

    // the same channels carry good frames again
    list.delete();
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0170, 64, 32'hC0DE_0020, 0, 1, 1, 0));
    list.push_back(make_can(KIND_CAN, 0, 29'h0000_0070, 20, 32'hC0DE_0021));
    list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'h0000_0071, 3, 32'hC0DE_0022));
    send(ntscf_frame(0, list), 8);
    send(native_frame(0, 16'h88B5, 33), 8);

    // two 400-byte CAN-XL messages 0.4 us apart on one channel
    list.delete();
    list.push_back(make_can_xl(11'h456, 8'h01, 8'h02, 400, 32'hC0DE_0030));
    send(ntscf_frame(0, list), 12);
    list.delete();
    list.push_back(make_can_xl(11'h456, 8'h03, 8'h04, 400, 32'hC0DE_0031));
    send(ntscf_frame(0, list), 8);

    wait_port_sent(0);
    wait_delivered(20000, "formats");
  endtask

  // The frame ends 600 bytes into a CAN-XL message declared at 1,000 bytes, after its first segment was
  // passed on. The frame ends with an abort beat and loses the CAN FD message ahead of it as well.
  task automatic long_cut_stream();
    tb_frame   cut;
    tb_frame   after;
    tb_message list[$];
    note("long: streaming message cut by the frame end");
    set_nibble_filters(6, 8);
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0601, 64, 32'h6C00_0001, 0, 1, 1, 0));
    list.push_back(make_can_xl(11'h062, 8'h33, 8'h07, 1000, 32'h6C00_0002));
    cut = ntscf_frame(6, list);
    while (cut.data.size() > 14 + 12 + 16 + 64 + 20 + 600) begin
      void'(cut.data.pop_back());
    end
    cut.add_fcs();
    send(cut, 8);
    list.delete();
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0611, 64, 32'h6C00_0003, 0, 1, 1, 0));
    list.push_back(make_can_xl(11'h072, 8'h34, 8'h07, 1000, 32'h6C00_0004));
    after = ntscf_frame(6, list);
    send(after, 8);
    wait_port_sent(6);
    wait_delivered(20000, "frame after a cut streaming message", 6);
    check_none(cut, "frame cut inside a streaming message");
    check_whole(after, 6, "frame after a cut streaming message");
  endtask

  // A 2,030-byte native message, the longest a frame holds, on every port at once. Each leaves 8 pending
  // batches at its verdict.
  task automatic long_all_ports();
    tb_frame frames[PORTS];
    note("long: 2,030-byte native messages on all eight ports at once");
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      frames[p] = native_frame(p, 16'h9105, 2030);
      send(frames[p], 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    wait_delivered(30000, "long messages on all eight ports");
    for (int p = 0; p < PORTS; p++) begin
      check_whole(frames[p], 9, $sformatf("2,030-byte native message of port %0d", p));
    end
  endtask

  // Two frames on every port are cut at 2,048 bytes inside a streaming message, a native frame of 2,100 bytes
  // and a 1722 frame whose 2,020-byte CAN-XL message runs past the cut. Each port counts both in BAD and
  // neither in ABORTED, and none of their records reaches the host.
  task automatic over_limit_all_ports();
    tb_frame     frames[PORTS];
    tb_frame     acf_frames[PORTS];
    tb_message   list[$];
    logic [31:0] bad_before[PORTS];
    logic [31:0] aborted_before[PORTS];
    logic [31:0] bad_after;
    logic [31:0] aborted_after;
    note("limits: 2,100-byte native frames cut on all eight ports");
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    #400;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(window_address(p, 8'h01), bad_before[p]);
      reg_read(window_address(p, 8'h05), aborted_before[p]);
    end

    for (int p = 0; p < PORTS; p++) begin
      frames[p] = native_frame(p, 16'h9101, 2100 - 18);
      send(frames[p], 8);
      list.delete();
      list.push_back(make_can_xl(11'h0A2, 8'h44, 8'h03, 2020, 32'h0C07_0000 + p));
      acf_frames[p] = ntscf_frame(p, list);
      send(acf_frames[p], 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    #400;

    for (int p = 0; p < PORTS; p++) begin
      reg_read(window_address(p, 8'h01), bad_after);
      reg_read(window_address(p, 8'h05), aborted_after);
      if (bad_after - bad_before[p] != 2 || aborted_after != aborted_before[p]) begin
        miss($sformatf("frames cut at 2,048 bytes moved port %0d BAD by %0d and ABORTED by %0d, expected 2 and 0",
                       p, bad_after - bad_before[p], aborted_after - aborted_before[p]));
      end
      check_none(frames[p], $sformatf("native frame of port %0d cut at 2,048 bytes", p));
      check_none(acf_frames[p], $sformatf("1722 frame of port %0d cut at 2,048 bytes", p));
    end
  endtask

  // A bad frame with one record on channel 0 and one on channel 1 of every port. The verdict restores both
  // channels, so nothing of it is listed, and the good frame after it on the same channels arrives whole.
  task automatic bad_two_channels_all_ports();
    tb_frame   bad[PORTS];
    tb_frame   good[PORTS];
    tb_message list[$];
    note("restore: bad frames over channels 0 and 1 on all eight ports");
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      list.delete();
      list.push_back(make_can(KIND_CAN, 1, 29'h0000_0A00 + 29'(16 * p), 8, 32'hBAD2_0000 + p));
      list.push_back(make_can(KIND_CAN, 1, 29'h0000_0A01 + 29'(16 * p), 8, 32'hBAD2_0100 + p));
      bad[p] = ntscf_frame(p, list);
      bad[p].flip(-1, 8'h04);
      send(bad[p], 8);
      list.delete();
      list.push_back(make_can(KIND_CAN, 1, 29'h0000_0B00 + 29'(16 * p), 8, 32'h600D_0000 + p));
      list.push_back(make_can(KIND_CAN, 1, 29'h0000_0B01 + 29'(16 * p), 8, 32'h600D_0100 + p));
      good[p] = ntscf_frame(p, list);
      send(good[p], 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    wait_delivered(20000, "good frames after bad ones over channels 0 and 1");
    for (int p = 0; p < PORTS; p++) begin
      check_none(bad[p], $sformatf("bad frame of port %0d over channels 0 and 1", p));
      check_whole(good[p], 2, $sformatf("good frame of port %0d over channels 0 and 1", p));
    end
  endtask

  task automatic test_formats();
    int counted_ports[$] = '{0, 4, 1, 2, 3, 6, 7};

    watchdog_ns = 120000;
    set_tick(90);
    if (whole_run()) begin
      formats_messages();
    end

    // messages longer than a ring, on ports of their own
    if (run_part("native")) begin
      long_native();
    end
    if (run_part("canxl")) begin
      long_canxl();
    end
    if (run_part("bad")) begin
      long_bad_then_good();
    end
    if (run_part("spoiled")) begin
      long_spoiled();
    end
    if (run_part("cut_stream")) begin
      long_cut_stream();
    end
    if (run_part("all_ports")) begin
      long_all_ports();
    end
    if (run_part("over_limit")) begin
      over_limit_all_ports();
    end
    if (run_part("bad_two")) begin
      bad_two_channels_all_ports();
    end
    if (run_part("held_next")) begin
      held_message_then_record(5);
    end
    if (run_part("runts")) begin
      runt_after_frame(5);
    end

    finish_traffic(20000);
    foreach (counted_ports[i]) begin
      check_port_counters(counted_ports[i]);
    end
    print_figures("formats_");
  endtask

  // ==========================================================================
  // test=workload: all ports at full rate, blended and each mix alone
  // ==========================================================================
  localparam int WORKLOAD_WARMUP_NS     = 1500;
  localparam int WORKLOAD_WINDOW_CYCLES = 1250;
  localparam int WORKLOAD_CHANNELS      = 16;
  localparam int FLUSH_SHORTEST         = 4;
  localparam int FLUSH_LONGEST          = 16'hFFFF;
  localparam int FLUSH_RESET            = 8;
  localparam int TICK_CYCLES            = 900;
  localparam int DRAIN_TICK_CYCLES      = 30;
  localparam int DRAIN_QUIET_NS         = 1000;

  // A case lasts until the first closes of all 128 channels have passed the PCIe stream. A wave of 128
  // batches of 8 write beats takes 2.08 us of the stream at full share, and 2.08 us / share below it.
  // CAN FD closes every channel in frames 12 to 15, and at 65% that wave has drained by 6.6 us (24 frames).
  // Native 101 closes one batch a frame and port from frame 16 on, without a wave (32 frames). Classic
  // CAN closes every channel between 2.20 and 2.53 us, drained by 4.3 us (4 frames). CAN-XL 400 closes
  // segment 0 at once and segment 1 at the channel's next message in frame 16 (18 frames), or by the
  // 4-tick flush from 4.2 us on (16 frames). The long messages close segments 0 to 5 inside their frame
  // (2 frames), and segment 6 only by flush, from 5.2 us on with 4 ticks (5 frames).
  // The random share is the mix's PCIe load plus 3 points, rounded up. Over the 1,600 pcie_clk cycles of
  // the CAN FD wave at 65%, its 3.4 points are about three standard deviations of the ready count.
  //                                            CAN FD  Nat 101  Classic  XL 400  Nat 1500  XL 1450
  localparam int MIX_FRAME_CYCLES   [MIXES] = '{88,     30,      368,     113,    380,      376};
  localparam int MIX_READY_SHARE    [MIXES] = '{65,     89,      98,      71,     74,       74};
  localparam int MIX_FRAMES_SHORTEST[MIXES] = '{24,     32,      4,       16,     5,        5};
  localparam int MIX_FRAMES_LONGEST [MIXES] = '{24,     32,      4,       18,     2,        2};

  real    workload_gbps;
  longint drops_counted [3];

  function automatic string mix_name(int mix);
    case (mix)
      MIX_CAN_FD:      return "can_fd";
      MIX_NATIVE_101:  return "native_101";
      MIX_CLASSIC_CAN: return "classic_can";
      MIX_CAN_XL_400:  return "can_xl_400";
      MIX_NATIVE_1500: return "native_1500";
      default:         return "can_xl_1450";
    endcase
  endfunction

  // Records refused at admission, records refused for a full pending queue, and aborted frames
  task automatic read_drops(output longint drops [3]);
    logic [31:0] value;
    drops = '{0, 0, 0};
    for (int p = 0; p < PORTS; p++) begin
      reg_read(16'h0100 + 16'(4 * p), value);
      drops[0] += value;
      reg_read(16'h0120 + 16'(4 * p), value);
      drops[1] += value;
      reg_read(window_address(p, 8'h05), value);
      drops[2] += value;
    end
  endtask

  // Stops the traffic, then shortens the flush so that the batches left open are posted within a
  // microsecond. A message counts as lost once the PCIe side has been quiet for DRAIN_QUIET_NS.
  task automatic workload_drain();
    realtime flush_set;
    hold_all();
    wait_ports_idle(20000);
    ready_mode = READY_ALWAYS;
    set_tick(DRAIN_TICK_CYCLES);
    if (flush_ticks != FLUSH_SHORTEST) begin
      set_flush(FLUSH_SHORTEST);
    end
    flush_set = $realtime;
    forever begin
      #100;
      if (in_write || $realtime - last_pcie_beat < 200.0) begin
        continue;
      end
      if (outstanding_required() == 0
          || ($realtime - flush_set > DRAIN_QUIET_NS && $realtime - last_pcie_beat > DRAIN_QUIET_NS)) begin
        break;
      end
    end
    account(0);
  endtask

  // One NOTE line for each case, with the drop counters when it lost messages
  task automatic workload_figures(input string name, input string timing, input int window_cycles,
                                  input longint lost_before, input longint offered_before,
                                  input longint gaps_before);
    longint beats;
    longint lost;
    real    gbps;
    string  text;
    beats = 0;
    for (int p = 0; p < PORTS; p++) begin
      beats += ingress_beats[p];
    end
    gbps = real'(beats) * 10.0 / real'(window_cycles);
    workload_gbps = (gbps < workload_gbps) ? gbps : workload_gbps;
    lost = lost_messages - lost_before;
    text = $sformatf("case %s: %s%0.3f Gb/s over %0d cycles, %0d of %0d messages lost, %0d write gaps", name, timing,
                     gbps, window_cycles, lost, offered_messages - offered_before, write_gaps - gaps_before);

    // The drop counters move only with a loss, so they are read only then.
    if (lost != 0) begin
      longint drops [3];
      read_drops(drops);
      text = $sformatf("%s, %0d records refused at admission, %0d for a full pending queue, %0d frames aborted",
                       text, drops[0] - drops_counted[0], drops[1] - drops_counted[1], drops[2] - drops_counted[2]);
      drops_counted = drops;
      miss($sformatf("case %s lost %0d messages", name, lost));
    end
    note(text);
    if (gbps < 80.0) begin
      miss($sformatf("case %s: ingress %0.3f Gb/s below 80", name, gbps));
    end
    if (write_gaps != gaps_before) begin
      miss($sformatf("case %s: %0d cycles with pcie_tx_valid low inside a posted write", name,
                     write_gaps - gaps_before));
    end
  endtask

  // A share of 100 keeps pcie_tx_ready always high
  // The staggered starts come from a generator of their own, so that the
  // case sends the same offsets at every bench seed.
  localparam int WORKLOAD_STAGGER_SEED = 1;

  task automatic workload_case(input int mix, input int share, input int flush, input bit stagger = 0);
    string   name;
    int      frames;
    int      cycles;
    int      offset;
    int      first_offset;
    int      last_offset;
    int      window_cycles;
    longint  lost_before;
    longint  offered_before;
    longint  gaps_before;
    realtime start;
    realtime traffic_end;
    tb_random offsets;

    name = $sformatf("%s.%s.%0d", mix_name(mix),
                     stagger ? "stagger" : (share >= 100) ? "always" : $sformatf("ready%0d", share), flush);
    if (!run_part(name)) begin
      return;
    end
    frames = (flush == FLUSH_LONGEST) ? MIX_FRAMES_LONGEST[mix] : MIX_FRAMES_SHORTEST[mix];
    cycles = MIX_FRAME_CYCLES[mix];
    set_tick(TICK_CYCLES);
    if (flush_ticks != flush) begin
      set_flush(flush);
    end
    ready_mode  = (share >= 100) ? READY_ALWAYS : READY_SHARE;
    ready_share = share;
    mix_alone   = mix;
    lost_before    = lost_messages;
    offered_before = offered_messages;
    gaps_before    = write_gaps;

    // every port from the same stream edge, or up to a frame later
    @(posedge stream_clock[0]);
    start        = $realtime;
    first_offset = cycles;
    last_offset  = 0;
    offsets      = new(WORKLOAD_STAGGER_SEED);
    for (int p = 0; p < PORTS; p++) begin
      offset = stagger ? offsets.range(0, cycles) : 0;
      first_offset = (offset < first_offset) ? offset : first_offset;
      last_offset  = (offset > last_offset) ? offset : last_offset;
      port_gap_left[p] = offset;
      ingress_beats[p] = 0;
      for (int f = 0; f < frames; f++) begin
        send(make_frame(p, PROFILE_MIX), 0);
      end
    end
    window_cycles = frames * cycles + first_offset - last_offset;
    window_start  = start + 3.2 * last_offset + 1.6;
    window_end    = window_start + 3.2 * window_cycles;
    wait_ports_idle(20000);
    traffic_end = $realtime;

    workload_drain();
    workload_figures(name, $sformatf("%0d frames a port from %0.0f ns, %0.0f ns of traffic, drained by %0.0f ns, ",
                                     frames, start, traffic_end - start, $realtime),
                     window_cycles, lost_before, offered_before, gaps_before);
  endtask

  // Every port sends the mixes of a list in turn, one frame of each, from its own point of the list,
  // for ROTATION_NS. Each frame is built from the mix's own generator, so a port's messages still go
  // to its 16 channels in turn across the mixes.
  localparam int ROTATION_NS = 15000;

  // Each port's first mix, as a place in the list. Long messages on some ports then meet the close
  // waves of classic CAN frames on others.
  // port                                        0  1  2  3  4  5  6  7
  localparam int ROTATION_FIVE_FIRST [PORTS] = '{1, 2, 2, 0, 4, 3, 0, 1};
  localparam int ROTATION_SIX_FIRST  [PORTS] = '{1, 2, 3, 4, 2, 0, 1, 5};

  task automatic workload_rotation(input string name, input int order[$], input int first[PORTS], input int flush,
                                   input int tick);
    tb_frame frame;
    int      cycles;
    int      window_cycles;
    int      frames;
    longint  lost_before;
    longint  offered_before;
    longint  gaps_before;
    longint  drops [3];
    realtime start;
    realtime traffic_end;
    string   text;
    if (!run_part(name)) begin
      return;
    end
    set_tick(tick);
    if (flush_ticks != flush) begin
      set_flush(flush);
    end
    ready_mode     = READY_ALWAYS;
    lost_before    = lost_messages;
    offered_before = offered_messages;
    gaps_before    = write_gaps;

    // every port from the same stream edge
    @(posedge stream_clock[0]);
    start         = $realtime;
    window_cycles = 0;
    frames        = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_gap_left[p] = 0;
      ingress_beats[p] = 0;
      cycles = 0;
      for (int f = 0; cycles < int'(real'(ROTATION_NS) / 3.2); f++) begin
        mix_alone = order[(first[p] + f) % order.size()];
        frame = make_frame(p, PROFILE_MIX);
        send(frame, 0);
        cycles += (frame.data.size() + 3) / 4;
        frames++;
      end
      window_cycles = (p == 0 || cycles < window_cycles) ? cycles : window_cycles;
    end
    mix_alone    = -1;
    window_start = start + 1.6;
    window_end   = window_start + 3.2 * window_cycles;
    wait_ports_idle(40000);
    traffic_end = $realtime;

    workload_drain();
    text = $sformatf("%0d frames from %0.0f ns, %0.0f ns of traffic, drained by %0.0f ns, ", frames, start,
                     traffic_end - start, $realtime);
    workload_figures(name, text, window_cycles, lost_before, offered_before, gaps_before);

    // a loss has already been reported with the counters' moves
    if (lost_messages == lost_before) begin
      read_drops(drops);
      if (drops != drops_counted) begin
        miss($sformatf("case %s: drop counters moved by %0d, %0d and %0d with no message lost", name,
                       drops[0] - drops_counted[0], drops[1] - drops_counted[1], drops[2] - drops_counted[2]));
        drops_counted = drops;
      end
    end
  endtask

  // The mixes in turn from given first places in the list and first channels, with a salt for the payload
  // tags, at the reset values of FLUSH_TIMEOUT and TICK_DIVIDER
  task automatic workload_rotation_at(input string name, input int order[$], input int first[PORTS],
                                      input int channel[PORTS], input int unsigned salt);
    string text;
    if (!run_part(name)) begin
      return;
    end
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] += 32'((channel[p] - int'(port_count[p] % 32'(WORKLOAD_CHANNELS)) + WORKLOAD_CHANNELS)
                           % WORKLOAD_CHANNELS);
      text = {text, $sformatf(" %0d/%0d", first[p], channel[p])};
    end
    note($sformatf("case %s: place/channel of ports 0 to 7%s, salt 0x%08h", name, text, salt));
    mix_salt = salt;
    workload_rotation(name, order, first, FLUSH_RESET, TICK_CYCLES);
    mix_salt = 0;
  endtask

  // First places, first channels and salt drawn from a seed
  task automatic workload_draw(input string list_name, input int order[$], input int unsigned seed);
    tb_random draw;
    int       first   [PORTS];
    int       channel [PORTS];
    draw = new(seed);
    for (int p = 0; p < PORTS; p++) begin
      first[p]   = draw.range(0, order.size() - 1);
      channel[p] = draw.range(0, WORKLOAD_CHANNELS - 1);
    end
    workload_rotation_at($sformatf("%s_in_turn.draw%0d", list_name, seed), order, first, channel, draw.next());
  endtask

  task automatic test_workload();
    int          five[$];
    int          six[$];
    int unsigned draw_seed;
    string       list_name;
    longint      lost_before;
    longint      offered_before;
    longint      gaps_before;
    watchdog_ns = 360000;
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, WORKLOAD_CHANNELS);
    end
    workload_gbps = 80.0;
    drops_counted = '{0, 0, 0};
    five = '{MIX_CAN_FD, MIX_CAN_XL_400, MIX_NATIVE_1500, MIX_CAN_XL_1450, MIX_CLASSIC_CAN};
    six  = '{MIX_CAN_FD, MIX_NATIVE_101, MIX_CAN_XL_400, MIX_NATIVE_1500, MIX_CAN_XL_1450, MIX_CLASSIC_CAN};

    // One draw alone, +draw=SEED with +rotation=five or six, for the search of make bench-draws. The fixed
    // draws below run first for the same reason, from the state that bring-up leaves.
    if ($value$plusargs("draw=%d", draw_seed)) begin
      if (!$value$plusargs("rotation=%s", list_name)) begin
        list_name = "five";
      end
      workload_draw(list_name, (list_name == "six") ? six : five, draw_seed);
      account(1);
      print_figures("");
      return;
    end

    // Draws 22 and 59 of the search. A port that starts at CAN FD sends a CAN-XL message of 400 bytes
    // whose first segment head closes its channel's batch behind an unread batch of that channel in the
    // close queue, so the second segment waits while the native frame of 1,500 bytes behind it fills the
    // staging FIFO. Release 1.9 aborted that frame on ports 0 and 6 in the first draw and on port 0 in
    // the second.
    workload_rotation_at("five_in_turn.draw22", five, '{0, 2, 1, 2, 1, 1, 0, 2}, '{12, 14, 2, 2, 13, 8, 0, 5},
                         32'h6FE9_9589);
    workload_rotation_at("six_in_turn.draw59", six, '{0, 2, 2, 3, 3, 2, 1, 3}, '{2, 12, 6, 14, 8, 15, 12, 2},
                         32'h660B_A9B2);

    // The blended mixes pick each port's place in the rotation from its message count, which starts again
    // so that the blend is the one sent without the draws.
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] = 0;
    end

    // blended mixes, whose window also gives the activity for power
    if (run_part("blended")) begin
      lost_before    = lost_messages;
      offered_before = offered_messages;
      gaps_before    = write_gaps;
      set_flush(FLUSH_SHORTEST);
      ready_mode = READY_ALWAYS;
      set_profile(PROFILE_MIX, 0, 0, WORKLOAD_CHANNELS);
      #(real'(WORKLOAD_WARMUP_NS));
      window_start = $realtime;
      window_end   = window_start + 3.2 * WORKLOAD_WINDOW_CYCLES;
      #(window_end - window_start);
      #1;
      workload_drain();
      $display("FIGURE window_start_ns %0d", longint'(window_start));
      $display("FIGURE window_end_ns %0d", longint'(window_end));
      workload_figures("blended", $sformatf("drained by %0.0f ns, ", $realtime), WORKLOAD_WINDOW_CYCLES, lost_before,
                       offered_before, gaps_before);
    end

    // each mix alone, then classic CAN from staggered starts and CAN FD at 80% ready
    for (int mix = 0; mix < MIXES; mix++) begin
      workload_case(mix, 100, FLUSH_SHORTEST);
      workload_case(mix, 100, FLUSH_LONGEST);
      workload_case(mix, MIX_READY_SHARE[mix], FLUSH_SHORTEST);
      workload_case(mix, MIX_READY_SHARE[mix], FLUSH_LONGEST);
    end
    workload_case(MIX_CLASSIC_CAN, 100, FLUSH_LONGEST, 1);
    workload_case(MIX_CAN_FD, 80, FLUSH_SHORTEST);

    // the mixes in turn on every port
    workload_rotation("five_in_turn.always.8", '{MIX_CAN_FD, MIX_CAN_XL_400, MIX_NATIVE_1500, MIX_CAN_XL_1450,
                                                 MIX_CLASSIC_CAN}, ROTATION_FIVE_FIRST, 8, TICK_CYCLES);
    workload_rotation("six_in_turn.always.65535", '{MIX_CAN_FD, MIX_NATIVE_101, MIX_CAN_XL_400, MIX_NATIVE_1500,
                                                    MIX_CAN_XL_1450, MIX_CLASSIC_CAN}, ROTATION_SIX_FIRST,
                      FLUSH_LONGEST, 16'hFFFF);

    // sign-off figures over every case
    account(1);
    $display("FIGURE ingress_gbps %0.3f", workload_gbps);
    print_figures("");
    if (workload_gbps < 80.0) begin
      miss($sformatf("ingress %0.3f Gb/s below 80", workload_gbps));
    end
    if (lost_messages != 0) begin
      miss($sformatf("%0d messages lost in the workload", lost_messages));
    end
  endtask

  // ==========================================================================
  // test=pcie: 119-byte native frames with pcie_tx_ready low one cycle in 64
  // ==========================================================================
  task automatic test_pcie();
    watchdog_ns = 100000;
    set_tick(90);
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 2);
    end
    set_flush(4);
    ready_mode = READY_ONE_IN_64;
    set_profile(PROFILE_NATIVE, 0, 0, 2);
    #4000;
    finish_traffic(40000);
    check_posted_counts();
    print_figures("pcie_");
    if (lost_messages != 0) begin
      miss($sformatf("%0d messages lost with back-pressure one cycle in 64", lost_messages));
    end
    stalled_queue();
    held_port_reset(7);
    finish_traffic(40000);

    // parts of test=pcie_reset
    check_drained("test=pcie");
    pcie_reset_setup();
    pcie_reset_parts();
    if (run_part("descriptor_ring")) begin
      pcie_reset_descriptor_ring();
    end
    if (run_part("descriptor_sweep")) begin
      pcie_reset_descriptor_sweep();
    end
  endtask

  // PCIe held off while port 1 sends five 8-beat records to each channel, more than a ring holds. Egress
  // stops once the PCIe FIFO is full, so rings fill and refuse records at admission, and a full close queue
  // holds the arbiter until the staging FIFO aborts frames. Each frame holds one record, so every missing
  // record must be a refused record or an aborted frame.
  task automatic stalled_queue();
    int unsigned first_serial;
    int          missing;
    logic [31:0] admission;
    logic [31:0] queue_full;
    logic [31:0] aborted_start;
    logic [31:0] aborted_end;
    set_nibble_filters(1, 16);
    drops_allowed[1] = 1;
    reg_read(window_address(1, 8'h05), aborted_start);
    ready_mode = READY_NEVER;
    first_serial = frame_serial;
    for (int i = 0; i < 80; i++) begin
      send(native_frame(1, 16'h9100 + i % 16, 101), 2);
    end
    wait_port_sent(1);
    #1000;
    ready_mode = READY_ALWAYS;
    finish_traffic(40000);

    missing = 0;
    foreach (frames_all[i]) begin
      if (frames_all[i].serial > first_serial && !frames_all[i].optional) begin
        missing += frames_all[i].records - frames_all[i].delivered;
      end
    end
    reg_read(16'h0104, admission);
    reg_read(16'h0124, queue_full);
    reg_read(window_address(1, 8'h05), aborted_end);
    note($sformatf("stalled PCIe: %0d records missing, admission drops %0d, queue drops %0d, aborted frames %0d",
                   missing, admission, queue_full, aborted_end - aborted_start));
    if (missing == 0 || 32'(missing) != admission + queue_full + aborted_end - aborted_start) begin
      miss($sformatf("stalled PCIe: %0d records missing, counters show %0d admission, %0d queue drops, %0d aborted",
                     missing, admission, queue_full, aborted_end - aborted_start));
    end
  endtask

  // PCIe held off while one port sends long messages to one channel. Once the ring and the PCIe FIFO are
  // full, a further segment head waits for ring room, the column buffer keeps the port's beats and port_out
  // is left inside a frame without a credit. The port reset must still end that frame with an abort beat
  // once PCIe resumes: the frames around the reset may lose records to the stall, but only whole, and the
  // frame sent after the reset must arrive whole on its own.
  task automatic held_port_reset(input int port);
    tb_frame        held [3];
    tb_frame        frame;
    tb_expect_frame entry;
    realtime        start;
    set_nibble_filters(port, 1);
    drops_allowed[port] = 1;
    ready_mode = READY_NEVER;
    foreach (held[i]) begin
      held[i] = native_frame(port, 16'h9104, 1500);
      send(held[i], 8);
    end
    wait_port_sent(port);
    #1000;
    pulse_port_reset(port);
    #500;
    ready_mode = READY_ALWAYS;
    restore_filters(port);

    // rings drained before the next frame
    start = $realtime;
    while ((in_write || $realtime - last_pcie_beat < 1000.0) && $realtime - start < 20000.0) begin
      #100;
    end
    foreach (held[i]) begin
      entry = expect_of(held[i].serial);
      if (entry != null) begin
        note($sformatf("held frame %0d: %0d of %0d records listed", held[i].serial, entry.delivered,
                       entry.records));
        entry.optional = 1;
      end
    end

    drops_allowed[port] = 0;
    frame = native_frame(port, 16'h9105, 1500);
    send(frame, 8);
    wait_port_sent(port);
    wait_delivered(20000, "long message after a port reset with PCIe held off", port);
    check_whole(frame, 7, "long message after a port reset with PCIe held off");
    drops_allowed[port] = 1;
  endtask

  // ==========================================================================
  // test=brief: all-Brief load beyond the arbiter's capacity
  // ==========================================================================
  // Timing of abort_at_next_frame in port clock cycles. Gaps of 8 to 10 cycles started the next frame's
  // first message in the cycle of the abort beat at the six seeds tried.
  localparam int ABORT_RESTART_CYCLES = 6;
  localparam int ABORT_GAP_FIRST      = 6;
  localparam int ABORT_GAP_LAST       = 11;

  // With the core clock stopped, a frame of eighteen 8-byte Brief messages and one without payload fills
  // the staging FIFO and the write skid, so its last message meets a full FIFO and the frame owes an abort
  // beat. The clock returns a fixed time after the frame, and the next frame of four Brief messages follows
  // after a gap that each round widens by one cycle, so that some round starts its first message in the
  // cycles in which the abort beat is written. The first frame must be dropped whole and counted once in
  // ABORTED. The second may be aborted too, since it can meet the FIFO still full, but then only whole and
  // counted, and otherwise it must arrive whole.
  task automatic abort_at_next_frame(input int port);
    tb_message      list[$];
    tb_frame        full;
    tb_frame        next;
    tb_expect_frame entry;
    logic [31:0]    aborted_before;
    logic [31:0]    aborted_after;
    realtime        start;
    note($sformatf("abort: frames after a frame aborted at a full staging FIFO on port %0d, core clock stopped",
                   port));
    set_filter(port, 0, 32'h0, 32'h0, filter_control(KIND_CAN_BRIEF, 3, 0, 1));
    for (int e = 1; e < FILTER_ENTRIES; e++) begin
      disable_filter(port, e);
    end
    filter_unknown[port] = 0;

    // a short flush, so that the second frame is listed within about 0.5 us
    set_tick(45);
    set_flush(4);
    for (int gap = ABORT_GAP_FIRST; gap <= ABORT_GAP_LAST; gap++) begin
      wait_port_sent(port);
      #200;
      reg_read(window_address(port, 8'h05), aborted_before);

      // fill with the core clock stopped
      list.delete();
      for (int m = 0; m < 19; m++) begin
        list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(12'h300 + 32 * gap + m), (m < 18) ? 8 : 0,
                                32'h4A_0000 + 32'(64 * gap + m)));
      end
      full = ntscf_frame(port, list);
      list.delete();
      for (int m = 0; m < 4; m++) begin
        list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(12'h800 + 32 * gap + m), 8,
                                32'h4B_0000 + 32'(64 * gap + m)));
      end
      next = ntscf_frame(port, list);
      clock_level[CLK_CORE] = 1'b0;
      clock_run[CLK_CORE]   = 0;
      send(full, gap);
      send(next, 8);
      wait_frame_taken(full);
      void'(withdraw_records(full.serial, 16 * port));
      aborts_expected[port]++;

      // restart a fixed time after the full frame
      while (port_frame[port] == full) begin
        #1;
      end
      wait_clock(port_clock(port), ABORT_RESTART_CYCLES);
      clock_run[CLK_CORE] = 1;
      wait_frame_taken(next);
      entry = expect_of(next.serial);
      entry.optional = 1;
      wait_port_sent(port);
      #300;
      reg_read(window_address(port, 8'h05), aborted_after);
      start = $realtime;
      while (aborted_after - aborted_before == 32'd1 && entry.delivered < entry.records
             && $realtime - start < 1500.0) begin
        #50;
      end
      if ((entry.delivered == entry.records && aborted_after - aborted_before != 32'd1)
          || (entry.delivered == 0 && aborted_after - aborted_before != 32'd2)
          || (entry.delivered != 0 && entry.delivered != entry.records)) begin
        miss($sformatf("frame %0d cycles after a frame aborted at a full staging FIFO: %0d of %0d records listed, %s",
                       gap, entry.delivered, entry.records,
                       $sformatf("ABORTED moved by %0d", aborted_after - aborted_before)));
      end
      if (entry.delivered == 0) begin
        aborts_expected[port]++;
      end
      check_none(full, $sformatf("frame aborted at a full staging FIFO, gap %0d", gap));
    end
  endtask

  task automatic test_brief();
    real delivered_gbps;
    watchdog_ns = 80000;
    set_tick(90);
    if (whole_run()) begin
      for (int p = 0; p < PORTS; p++) begin
        set_nibble_filters(p, 2);
        drops_allowed[p] = 1;
      end
      ready_mode = READY_ALWAYS;
      set_profile(PROFILE_BRIEF, 0, 0, 2);
      #3000;
      window_end = $realtime;
      finish_traffic(40000);
      print_figures("brief_");
      // fifteen messages of 16 bytes and one of 8 on the stream, 15.5 bytes each on average
      delivered_gbps = real'(delivered_messages) * 15.5 * 8.0 / 3000.0;
      $display("FIGURE brief_delivered_gbps %0.1f", delivered_gbps);
      if (delivered_messages == 0) begin
        miss("no Brief message delivered");
      end
    end
    if (run_part("abort")) begin
      abort_at_next_frame(0);
      finish_traffic(20000);
    end
  endtask

  // ==========================================================================
  // test=single: one port, back-to-back 1-beat records on one channel
  // ==========================================================================
  // The core clock stops while one port fills its staging FIFO with 1-beat records. Two records are
  // sent first to move both pointers to entry 2. The write side then idles on that entry while it holds
  // the oldest record, and a frame without a match keeps it clocked there.
  task automatic full_staging_fifo(input int port);
    tb_message list[$];
    realtime   start;
    set_filter(port, 0, 32'h0, 32'h0, filter_control(KIND_CAN_BRIEF, 3, 5, 1));
    for (int e = 1; e < FILTER_ENTRIES; e++) begin
      disable_filter(port, e);
    end
    filter_unknown[port] = 0;

    // pointers to entry 2
    for (int m = 0; m < 2; m++) begin
      list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(m), 4, 32'h46_0000 + 32'(m)));
    end
    send(ntscf_frame(port, list), 4);
    wait_port_sent(port);
    wait_delivered(5000, "records ahead of the full staging FIFO", port);
    start = $realtime;
    while ((in_write || undescribed.size() != 0) && $realtime - start < 5000.0) begin
      #50;
    end

    // fill with the core clock stopped
    clock_level[CLK_CORE] = 1'b0;
    clock_run[CLK_CORE]   = 0;
    for (int f = 0; f < 2; f++) begin
      list.delete();
      for (int m = 0; m < STAGE_DEPTH / 2; m++) begin
        list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(2 + 16 * f + m), 1 + m % 4, 32'h46_0100 + 32'(16 * f + m)));
      end
      send(ntscf_frame(port, list), 4);
    end
    send(native_frame(port, 16'h9100, 60), 4);
    wait_port_sent(port);
    wait_clock(port_clock(port), 20);
    clock_run[CLK_CORE] = 1;
    wait_delivered(10000, "records of a full staging FIFO", port);
  endtask

  // Channels and times of the express parts below
  localparam int  FILL_CHANNEL      = 15;
  localparam int  SETTER_CHANNEL    = 8;
  localparam real SETTER_MESSAGE_NS = 201.6;
  localparam real EXPRESS_POSTED_NS = 1000.0;

  // Seven 64-byte CAN FD messages, whose fourth and seventh records close batches of 15 beats
  function automatic tb_frame fill_frame(int port, int unsigned tag);
    tb_message list[$];
    for (int m = 0; m < 7; m++) begin
      list.push_back(make_can(KIND_CAN, 1, 29'(12'h700 + 16 * m + FILL_CHANNEL), 64, tag + 32'(m), 0, 1, 1, 0));
    end
    return ntscf_frame(port, list);
  endfunction

  // Eight 8-byte Brief messages and a CAN-XL message of 229 bytes on one channel. The eighth record's head
  // closes the first seven, and the CAN-XL message's first segment head closes the eighth.
  function automatic void unread_then_head(ref tb_message list[$], input int channel, input int unsigned tag);
    for (int m = 0; m < 8; m++) begin
      list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(12'h300 + 16 * m + channel), 8, tag + 32'(m)));
    end
    list.push_back(make_can_xl(11'(16 * 13 + channel), 8'h4C, 8'h01, 229, tag + 32'h10));
  endfunction

  // Local channel of a victim port, 1 for the port after the setter and 7 for the one before it
  function automatic int victim_channel(int setter, int port);
    return (port - setter + PORTS) % PORTS;
  endfunction

  task automatic set_victim_filters(input int setter, input int port, input bit setter_channel = 0);
    int channels[$];
    channels = '{FILL_CHANNEL, victim_channel(setter, port)};
    if (setter_channel) begin
      channels.push_back(SETTER_CHANNEL);
    end
    set_channel_filters(port, channels);
  endtask

  // PCIe is held off while every port takes part. Five ports first fill the PCIe FIFO. The setter port then
  // sends CAN-XL messages of 229 bytes on local channels 1 to 7. The last beat of each is held back until the
  // next message has been written, so the express close at its second segment head follows the one before
  // by about 0.2 us. Victim m closes a batch of channel m into the close queue, where it stays unread, and the
  // head of its own CAN-XL message closes the next batch about 0.1 us after the setter's close on channel m.
  // That close must keep its place behind the unread one. The first victim also closes a batch of channel 8
  // into the express queue ahead of all the setter's closes, and the setter then takes its own turn as a
  // victim on channel 8. The flush timeout is raised for the part, because a sweep close on a victim's
  // channel would be one more close of that local channel.
  task automatic express_close_order(input int setter);
    int        victims[$];
    int        channels[$];
    tb_message list[$];
    tb_frame   frames[$];
    int        records[$];
    int        flush_before;
    realtime   start;
    note($sformatf("express order: setter port %0d and seven victims, PCIe held off", setter));
    for (int step = 1; step < PORTS; step++) begin
      victims.push_back((setter + step) % PORTS);
    end

    // filters
    channels = '{FILL_CHANNEL, SETTER_CHANNEL};
    for (int m = 1; m < PORTS; m++) begin
      channels.push_back(m);
    end
    set_channel_filters(setter, channels);
    foreach (victims[v]) begin
      set_victim_filters(setter, victims[v], v == 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    flush_before = flush_ticks;
    set_flush(200);
    #200;

    // PCIe FIFO filled
    ready_mode = READY_NEVER;
    for (int v = 0; v < 5; v++) begin
      frames.push_back(fill_frame(victims[v], 32'h4E1D_1000 + 32'(16 * v)));
      records.push_back(7);
      send(frames[$], 8);
    end
    #800;

    // first victim, with the close of channel 8 ahead of the setter's closes
    start = $realtime;
    list.delete();
    list.push_back(make_can_xl(11'(16 * 12 + SETTER_CHANNEL), 8'h4C, 8'h01, 229, 32'h4E1D_2000));
    unread_then_head(list, 1, 32'h4E1D_2100);
    frames.push_back(ntscf_frame(victims[0], list));
    records.push_back(12);
    send(frames[$], 8);

    // Setter closes, then the setter as a victim on channel 8. The last message, of one segment, releases
    // the seventh close.
    list.delete();
    for (int m = 1; m < PORTS; m++) begin
      list.push_back(make_can_xl(11'(16 * 12 + m), 8'h4C, 8'h01, 229, 32'h4E1D_3000 + 32'(256 * m)));
    end
    list.push_back(make_can_xl(11'(16 * 12 + FILL_CHANNEL), 8'h4C, 8'h01, 216, 32'h4E1D_3800));
    frames.push_back(ntscf_frame(setter, list));
    records.push_back(15);
    send(frames[$], 8);
    list.delete();
    unread_then_head(list, SETTER_CHANNEL, 32'h4E1D_4000);
    frames.push_back(ntscf_frame(setter, list));
    records.push_back(10);
    send(frames[$], 8);

    // other victims, one setter message apart
    for (int v = 1; v < victims.size(); v++) begin
      #(start + SETTER_MESSAGE_NS * (v + 1) - $realtime);
      list.delete();
      unread_then_head(list, v + 1, 32'h4E1D_5000 + 32'(256 * v));
      frames.push_back(ntscf_frame(victims[v], list));
      records.push_back(10);
      send(frames[$], 8);
    end
    wait_port_sent(setter);
    #300;
    ready_mode = READY_ALWAYS;
    set_flush(flush_before);

    wait_delivered(20000, "batches around express closes");
    foreach (frames[f]) begin
      check_whole(frames[f], records[f], $sformatf("express order, frame %0d on port %0d", f, frames[f].port));
    end
  endtask

  // An express close with the close queue empty. Four ports fill the PCIe FIFO while PCIe is held off, and a
  // CAN-XL message of 476 bytes, alone in its frame so that the staging FIFO holds it, then stops at its
  // third segment head on the waiting port. That port is thus the last one reported to egress, and its
  // batches are the last entries of the close queue. The second port then sends a CAN-XL message of 400
  // bytes, whose second segment head closes the first into the express queue. The close is freed within
  // about 0.30 us (Block Specification, section 4.3), so its batch must be posted within 1 us of the frame's
  // end, well ahead of the flush timeout of 4 us. The filters of the express order part are kept.
  task automatic express_close_alone(input int setter, input int wait_port, input int port);
    tb_message      list[$];
    tb_frame        frames[$];
    tb_frame        frame;
    tb_expect_frame entry;
    int             global_channel;
    int             posted_before;
    int             flush_before;
    realtime        posted_ns;
    note($sformatf("express close alone: port %0d waits, then port %0d", wait_port, port));
    for (int p = 0; p < PORTS; p++) begin
      if (p != setter) begin
        set_victim_filters(setter, p);
      end
      wait_port_sent(p);
    end
    #200;

    // waiting segment head behind a full PCIe FIFO
    ready_mode = READY_NEVER;
    for (int p = 0; p < PORTS; p++) begin
      if (p != setter && p != wait_port && p != port && frames.size() < 4) begin
        frames.push_back(fill_frame(p, 32'h4E1D_6000 + 32'(16 * p)));
        send(frames[$], 8);
      end
    end
    frames.push_back(fill_frame(wait_port, 32'h4E1D_6100));
    send(frames[$], 8);
    list.push_back(make_can_xl(11'(16 * 12 + victim_channel(setter, wait_port)), 8'h4C, 8'h01, 476, 32'h4E1D_6200));
    frames.push_back(ntscf_frame(wait_port, list));
    send(frames[$], 8);
    wait_port_sent(wait_port);
    #300;
    ready_mode = READY_ALWAYS;
    wait_delivered(20000, "frames ahead of an express close alone");
    check_whole(frames[$], 3, $sformatf("CAN-XL message of 476 bytes on port %0d behind a full PCIe FIFO",
                                        wait_port));

    // express close with the close queue empty
    flush_before = flush_ticks;
    set_flush(40);
    global_channel = 16 * port + victim_channel(setter, port);
    posted_before  = posted_log[global_channel].size();
    list.delete();
    list.push_back(make_can_xl(11'(16 * 12 + victim_channel(setter, port)), 8'h4C, 8'h01, 400, 32'h4E1D_7000));
    frame = ntscf_frame(port, list);
    send(frame, 8);
    wait_port_sent(port);
    entry = expect_of(frame.serial);
    #(entry.end_time + EXPRESS_POSTED_NS - $realtime);
    if (posted_log[global_channel].size() == posted_before) begin
      miss($sformatf("express close alone: no batch of channel %0d posted within %0.0f ns of the frame's end",
                     global_channel, EXPRESS_POSTED_NS));
    end else begin
      posted_ns = posted_log[global_channel][posted_before].time_posted - entry.end_time;
      note($sformatf("express close alone: first batch of channel %0d posted %0.1f ns after the frame's end",
                     global_channel, posted_ns));
      if (posted_ns > EXPRESS_POSTED_NS) begin
        miss($sformatf("express close alone: first batch of channel %0d posted %0.1f ns after the frame's end",
                       global_channel, posted_ns));
      end
    end
    set_flush(flush_before);
    wait_delivered(20000, "express close alone");
    check_whole(frame, 2, $sformatf("CAN-XL message of 400 bytes on port %0d after an express close alone", port));
  endtask

  // Descriptor entry order across ports. Every port first leaves a committed open batch of 14 beats on each
  // of local channels 1 to 15, one 212-byte CAN-XL message each, in two frames. The even ports then send 126
  // Brief messages on channel 0, whose batches of 7 records close while the frame is in progress, and right
  // behind them one Brief record on each of channels 1 to 15. Each of these closes the channel's 14-beat
  // batch at once, so committed batches of all four ports reach the write builder while released entries
  // of the first frames join. The flush timeout is raised to 7 us until every frame has been sent, because
  // the 14-beat batch of channel 1 must still be open when its Brief record arrives about 4.6 us later.
  localparam int ENTRY_ORDER_BRIEF  = 126;
  localparam int ENTRY_ORDER_XL     = 212;
  localparam int ENTRY_ORDER_HELD   = 17;

  task automatic entry_order();
    int        channels[$];
    tb_message list[$];
    tb_frame   frames[$];
    int        records[$];
    tb_posted  committed[$];
    tb_posted  latest;
    int        first_write;
    int        flush_before;
    note("entry order: committed batches of four ports beside released entries");
    for (int c = 0; c < LOCAL_CHANNELS; c++) begin
      channels.push_back(c);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
      set_channel_filters(p, channels);
    end
    flush_before = flush_ticks;
    set_flush(70);
    #200;
    first_write = batches_seen;

    // open batches of 14 beats, then the Brief frames on the even ports
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < 2; f++) begin
        list.delete();
        for (int c = 1 + 8 * f; c < LOCAL_CHANNELS && c < 9 + 8 * f; c++) begin
          list.push_back(make_can_xl(11'(16 * 5 + c), 8'h4C, 8'h01, ENTRY_ORDER_XL,
                                     32'h4E0E_0000 + 32'(256 * p + c)));
        end
        frames.push_back(ntscf_frame(p, list));
        records.push_back(list.size());
        send(frames[$], 8);
      end
      if (p % 2 == 0) begin
        list.delete();
        for (int m = 0; m < ENTRY_ORDER_BRIEF; m++) begin
          list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(16 * m), 8, 32'h4E0E_1000 + 32'(256 * p + m)));
        end
        frames.push_back(ntscf_frame(p, list));
        records.push_back(ENTRY_ORDER_BRIEF);
        send(frames[$], 8);
        list.delete();
        for (int c = 1; c < LOCAL_CHANNELS; c++) begin
          list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(16 * 9 + c), 8, 32'h4E0E_2000 + 32'(256 * p + c)));
        end
        frames.push_back(ntscf_frame(p, list));
        records.push_back(LOCAL_CHANNELS - 1);
        send(frames[$], 8);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    set_flush(flush_before);
    wait_delivered(20000, "entry order");
    foreach (frames[f]) begin
      check_whole(frames[f], records[f], $sformatf("entry order, frame %0d on port %0d", f, frames[f].port));
    end

    // Pending batches are the first 17 on channel 0 of an even port, closed by the Brief frame's own records.
    // Its 18th batch is closed by the sweeper after the frame, and every other batch of the part by a first
    // record of a later frame or by the sweeper, so those hold committed records only.
    for (int g = 0; g < CHANNELS; g++) begin
      int held;
      held = 0;
      foreach (posted_log[g][i]) begin
        tb_posted posted;
        posted = posted_log[g][i];
        if (posted.write_number <= first_write || !posted.listed) begin
          continue;
        end
        if (g % LOCAL_CHANNELS == 0 && (g / LOCAL_CHANNELS) % 2 == 0 && held < ENTRY_ORDER_HELD) begin
          held++;
        end else begin
          committed.push_back(posted);
        end
      end
    end

    // committed entries in data order
    committed.sort(posted) with (posted.list_number);
    latest = null;
    foreach (committed[i]) begin
      if (latest != null && committed[i].write_number < latest.write_number) begin
        miss($sformatf("entry order: channel %0d (data write %0d) listed ahead of channel %0d (data write %0d), %s",
                       latest.global_channel, latest.write_number - first_write, committed[i].global_channel,
                       committed[i].write_number - first_write, "whose data was sent first"));
      end else begin
        latest = committed[i];
      end
    end
    note($sformatf("entry order: %0d committed batches checked", committed.size()));
  endtask

  task automatic test_single();
    tb_message list[$];
    watchdog_ns = 80000;
    set_tick(90);
    if (whole_run()) begin
      full_staging_fifo(0);
      skid_behind_held_message(1);
      skid_slots_behind_held_message(3);
      abort_owed_on_quiet_port(7);
      express_close_order(2);
      express_close_alone(2, 4, 6);
    end
    if (run_part("entry_order")) begin
      entry_order();
    end
    if (whole_run()) begin
      set_filter(3, 0, 32'h0, 32'h0, filter_control(0, 0, 9, 1));
      for (int e = 1; e < FILTER_ENTRIES; e++) begin
        disable_filter(3, e);
      end
      filter_unknown[3] = 0;
      for (int i = 0; i < 60; i++) begin
        send(native_frame(3, 16'h9100 + i, i % 5), 0);
      end
      for (int i = 0; i < 30; i++) begin
        list.delete();
        for (int m = 0; m < 2 + i % 4; m++) begin
          list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(i * 8 + m), m % 5, 32'h51_0000 + 32'(i * 8 + m)));
        end
        send(ntscf_frame(3, list), 0);
      end
      wait_port_sent(3);
      wait_delivered(20000, "single port");
    end
    finish_traffic(20000);
    check_posted_counts();
    print_figures("single_");
  endtask

  // ==========================================================================
  // test=random: random frames and filters on every port
  // ==========================================================================
  task automatic random_filters(input int port);
    int entries;
    entries = random_gen.range(1, 2);
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      if (e < entries) begin
        set_filter(port, e, 32'h0000_9100 | 32'(random_gen.range(0, 15)),
                   random_gen.chance(50) ? 32'h0000_000F : 32'h0000_0003,
                   filter_control(random_gen.range(0, 3), random_gen.range(0, 3), random_gen.range(0, 15), 1));
      end else if (e == entries && random_gen.chance(70)) begin
        set_filter(port, e, 32'h0, 32'h0, filter_control(0, 0, random_gen.range(0, 15), 1));
      end else begin
        disable_filter(port, e);
      end
    end
    filter_unknown[port] = 0;
  endtask

  task automatic test_random();
    watchdog_ns = 100000;
    set_tick(90);
    for (int p = 0; p < PORTS; p++) begin
      random_filters(p);
      drops_allowed[p] = 1;
    end
    ready_mode = READY_RANDOM;
    set_profile(PROFILE_RANDOM, 0, 40, LOCAL_CHANNELS);
    #5000;
    finish_traffic(40000);
    for (int p = 0; p < PORTS; p++) begin
      check_port_counters(p);
    end
    print_figures("random_");
  endtask

  // ==========================================================================
  // test=idle: links up and no traffic, then a partition woken from idle
  // ==========================================================================
  task automatic test_idle();
    realtime idle_start;
    watchdog_ns = 60000;
    set_tick(90);
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 2);
    end
    set_profile(PROFILE_LIGHT, 10, 40, 2);
    #600;
    drain(20000);
    #500;
    idle_start = $realtime;
    #2000;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (last_pcie_beat > idle_start) begin
      miss("posted write while idle");
    end

    // a new frame wakes an idle partition
    send(native_frame(6, 16'h9101, 40));
    wait_port_sent(6);
    wait_delivered(5000, "frame on an idle partition");
    #1000;

    // so does a port reset
    pulse_port_reset(6);
    restore_filters(6);
    send(native_frame(6, 16'h9100, 80));
    wait_port_sent(6);
    wait_delivered(5000, "frame after a port reset on an idle partition");
    finish_traffic(20000);
    print_figures("idle_");
  endtask

  // ==========================================================================
  // test=flush: sweeper closes against records in flight and bad frames
  // ==========================================================================
  // A flushed good batch next to a bad frame of the same port
  bit flush_bad_done;

  task automatic flush_next_to_bad_frame();
    for (int i = 0; i < 8; i++) begin
      tb_message list[$];
      tb_frame   frame;
      send(native_frame(2, 16'h9001, 10), 0);
      wait_port_sent(2);
      #(real'(60 + 20 * i));
      for (int m = 0; m < 6; m++) begin
        list.push_back(make_can(KIND_CAN, 1, 29'h0000_0200 + 29'(m), 64, 32'hBAD1_0000 + 32'(i * 8 + m), 0, 1, 1, 0));
      end
      frame = ntscf_frame(2, list);
      frame.flip(-1, 8'h10);
      send(frame, 0);
      wait_port_sent(2);
      #600;
    end
    flush_bad_done = 1;
  endtask

  task automatic flush_sequences();
    for (int p = 0; p < PORTS; p++) begin
      if (p == 0) begin
        set_filter(0, 0, 32'h0, 32'h0, filter_control(0, 0, 5, 1));
        for (int e = 1; e < FILTER_ENTRIES; e++) begin
          disable_filter(0, e);
        end
        filter_unknown[0] = 0;
      end else if (p == 2) begin
        set_filter(2, 0, 32'h0000_9001, 32'hFFFF_FFFF, filter_control(0, 3, 1, 1));
        set_filter(2, 1, 32'h0, 32'h0, filter_control(1, 3, 2, 1));
        for (int e = 2; e < FILTER_ENTRIES; e++) begin
          disable_filter(2, e);
        end
        filter_unknown[2] = 0;
      end else begin
        set_nibble_filters(p, 2);
        drops_allowed[p] = 1;
      end
    end
    set_tick(45);
    set_flush(4);
    ready_mode = READY_RANDOM;
    set_profile(PROFILE_NATIVE, 10, 40, 2);
    port_profile[0] = PROFILE_NONE;
    port_profile[2] = PROFILE_NONE;
    #1000;

    flush_bad_done = 0;
    fork
      flush_next_to_bad_frame();
    join_none

    // a 6-beat record admitted around its channel's flush deadline
    for (int i = 0; i < 24; i++) begin
      send(native_frame(0, 16'h9005, 4), 0);
      wait_port_sent(0);
      #(real'(120 + 5 * i));
      send(native_frame(0, 16'h9005, 70), 0);
      wait_port_sent(0);
      #300;
    end
    while (!flush_bad_done) begin
      #50;
    end
    wait_delivered(20000, "flush");
  endtask

  task automatic test_flush();
    watchdog_ns = 180000;
    if (whole_run()) begin
      flush_sequences();
    end
    if (run_part("flush")) begin
      long_with_flush(2);
    end
    if (run_part("timeout_wrap")) begin
      flush_timeouts_wrapped();
    end
    finish_traffic(40000);
    print_figures("flush_");
  endtask

  // ==========================================================================
  // test=resets: each reset alone and together, at its minimum length
  // ==========================================================================
  // A 15-beat record starts to cross the beat interface about 36 core cycles after its frame's last
  // beat and takes about 45 cycles more, paced by the two credits.
  localparam int R3_FIRST = 30;
  localparam int R3_LAST  = 86;

  // Register read in the first core_aon cycle after a reset ends; an answer of either kind is accepted.
  task automatic first_cycle_read(input logic [15:0] address, input string what);
    logic [31:0] data;
    bit          error;
    int          cycles;
    reg_access(0, address, '0, data, error, cycles);
    if (cycles > 80) begin
      miss($sformatf("%s: first access took %0d core_aon cycles", what, cycles));
    end
  endtask

  // Window read in flight when its port reset asserts: it must end, with data or with reg_err
  bit reset_under_read_done;

  task automatic delayed_port_reset(input int port, input int delay_ns);
    #(real'(delay_ns));
    pulse_port_reset(port);
    reset_under_read_done = 1;
  endtask

  task automatic reset_under_read(input int port, input int delay_ns);
    logic [31:0] data;
    bit          error;
    int          cycles;
    reset_under_read_done = 0;
    fork
      delayed_port_reset(port, delay_ns);
    join_none
    reg_access(0, window_address(port, 8'h00), '0, data, error, cycles);
    if (cycles > 80) begin
      miss($sformatf("read with port %0d reset %0d ns after it took %0d core_aon cycles", port, delay_ns, cycles));
    end
    while (!reset_under_read_done) begin
      #10;
    end
    restore_filters(port);
  endtask

  // A core reset with a frame half taken moves ABORTED by one. The rest of the frame arrives after the
  // reset as a frame without a header, which fails its FCS and is not counted as aborted.
  task automatic core_reset_in_frame(input int port);
    logic [31:0] aborted_before;
    logic [31:0] aborted_after;
    note($sformatf("core reset with a frame open on port %0d", port));
    port_profile[port] = PROFILE_NONE;
    wait_port_sent(port);
    #300;
    reg_read(window_address(port, 8'h05), aborted_before);
    send(native_frame(port, 16'h9101, 400), 0);
    while (port_frame[port] == null || port_position[port] < 40) begin
      #1;
    end
    pulse_core_reset();
    wait_core_ready();
    write_core_registers();
    wait_port_sent(port);
    #300;
    reg_read(window_address(port, 8'h05), aborted_after);
    if (aborted_after - aborted_before != 32'd1) begin
      miss($sformatf("core reset in mid-frame moved port %0d ABORTED by %0d, expected 1", port,
                     aborted_after - aborted_before));
    end
    port_profile[port] = PROFILE_LIGHT;
  endtask

  // Port 2's clock pauses across the core domain's release: it stops 120 core cycles after core_rst_n
  // rises, before the state sweep of 128 writes can have ended, and starts again once rx3_tready has risen.
  // u_core_reset_port and then u_release_sync each release two port clock edges after their condition, so
  // rx2_tready stays low for the first three edges after the restart. The pause is kept short, since the
  // clock watch frees a leg that has been quiet for 16 core_aon cycles.
  task automatic core_release_paused_port();
    realtime stopped;
    realtime paused;
    longint  restart;
    int      rise_edge;
    note("core reset with port 2's clock paused across the core release");
    port_hold[2] = 1;
    wait_port_sent(2);
    assert_core_reset();
    hold_core_reset();
    core_rst_n = 1'b1;
    wait_core_cycles(120);
    clock_level[CLK_10G + 2] = 1'b0;
    clock_run[CLK_10G + 2]   = 0;
    stopped = $realtime;
    if (rx_tready[3]) begin
      miss("rx3_tready high 120 core cycles after a core reset");
    end
    while (!rx_tready[3] && $realtime - stopped < 2000) begin
      #0.2;
    end
    paused    = $realtime - stopped;
    restart   = clock_edges[CLK_10G + 2];
    rise_edge = 0;
    clock_run[CLK_10G + 2] = 1;
    while (rise_edge == 0 && clock_edges[CLK_10G + 2] - restart < 32) begin
      wait_clock(CLK_10G + 2, 1);
      #0.5;
      if (rx_tready[2]) begin
        rise_edge = int'(clock_edges[CLK_10G + 2] - restart);
      end
    end
    if (rise_edge == 0) begin
      miss("rx2_tready still low 32 port clock edges after its clock restarted");
    end else if (rise_edge < 4) begin
      miss($sformatf("rx2_tready rose at port clock edge %0d after the restart, before the fourth", rise_edge));
    end else begin
      note($sformatf("rx2_tready rose at port clock edge %0d after a pause of %0.1f ns", rise_edge, paused));
    end
    wait_core_ready();
    write_core_registers();
    port_hold[2] = 0;
  endtask

  task automatic reset_sequences();
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 1);
    end
    ready_mode = READY_RANDOM;
    set_profile(PROFILE_LIGHT, 5, 40, 1);
    #1000;

    // each port reset alone in mid-traffic
    for (int p = 0; p < PORTS; p++) begin
      #(real'(random_gen.range(50, 250)));
      pulse_port_reset(p);
      first_cycle_read(window_address(p, 8'h07), "port reset");
      check_filters_disabled(p);
      restore_filters(p);
    end
    for (int delay_ns = 12; delay_ns <= 34; delay_ns += 2) begin
      reset_under_read(0, delay_ns);
    end
    #500;

    // core reset alone, during a posted write
    note("core reset during a posted write");
    ready_mode = READY_SLOW;
    while (!in_write) begin
      #1;
    end
    assert_core_reset();
    hold_core_reset();
    core_rst_n = 1'b1;
    first_cycle_read(16'h0010, "core reset");
    wait_core_ready();
    write_core_registers();
    ready_mode = READY_RANDOM;
    #800;

    core_reset_in_frame(0);
    core_release_paused_port();

    // PCIe reset alone; ready is high in the first cycle after it
    note("PCIe reset");
    ready_mode = READY_ALWAYS;
    pulse_pcie_reset();
    #200;
    ready_mode = READY_RANDOM;
    #800;

    // register port reset alone; a request before the third core_aon edge may go unanswered
    pulse_aon_reset();
    begin
      logic [31:0] data;
      bit          error;
      int          cycles;
      reg_access(0, 16'h0000, '0, data, error, cycles, 0);
      if (reg_cmd_done && (error || data != 32'h4D42_5801)) begin
        miss($sformatf("first access after the register port reset read 0x%08h, error %b", data, error));
      end
    end
    reg_check(16'h0000, 32'h4D42_5801, "ID after the register port reset");
    #600;

    // every reset at once
    note("every reset at once");
    for (int p = 0; p < PORTS; p++) begin
      assert_port_reset(p);
    end
    assert_core_reset();
    assert_pcie_reset();
    aon_rst_n = 1'b0;
    hold_every_reset();
    aon_rst_n  = 1'b1;
    pcie_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b1;
    end
    wait_clock(CLK_AON, 3);
    first_cycle_read(16'h0004, "all resets");
    wait_core_ready();
    write_core_registers();
    for (int p = 0; p < PORTS; p++) begin
      restore_filters(p);
    end
    #800;

    // port 3 reset in each core cycle of a 15-beat record's transfer, other ports loaded
    note("port 3 reset across a 15-beat record");
    set_profile(PROFILE_NATIVE, 10, 30, 1);
    port_profile[3] = PROFILE_NONE;
    wait_port_sent(3);
    for (int offset = R3_FIRST; offset <= R3_LAST; offset++) begin
      tb_frame frame;
      frame = native_frame(3, 16'h9101, 220);
      send(frame, 0);
      while (!port_expect_ended(3, frame.serial)) begin
        #1;
      end
      wait_core_cycles(offset);
      pulse_port_reset(3);
      restore_filters(3);
      send(native_frame(3, 16'h9102, 30 + offset), 0);
      wait_port_sent(3);
    end
  endtask

  task automatic test_resets();
    watchdog_ns = 150000;
    set_tick(90);
    if (whole_run()) begin
      reset_sequences();
    end

    // long messages cut by each reset, with the other ports loaded
    port_profile[5] = PROFILE_NONE;
    port_profile[6] = PROFILE_NONE;
    if (run_part("port_reset")) begin
      long_port_reset(6);
    end
    if (run_part("core_reset")) begin
      long_core_reset(5);
    end
    if (run_part("last_beat")) begin
      core_reset_after_last_beat();
    end
    if (run_part("stalled_write")) begin
      core_resets_behind_stalled_writes();
    end
    if (run_part("sweep_wave")) begin
      core_reset_in_sweep_wave();
    end
    finish_traffic(40000);
    print_figures("resets_");
  endtask

  // ==========================================================================
  // test=modes: drive, parked and back, and stopped clocks at a switch
  // ==========================================================================
  task automatic switch_port(input int port, input bit drive);
    port_hold[port] = 1;
    wait_port_sent(port);
    port_clk_sel[port] = drive;
    #200;
    port_hold[port] = 0;
  endtask

  task automatic stop_port_clock_soon(input bit stop_level, input bit during_switch);
    wait_clock(CLK_AON, 2);
    if (during_switch) begin
      port_clk_sel[5] = 1'b0;
      wait_clock(CLK_10G + 5, 2);
    end
    clock_level[CLK_10G + 5] = stop_level;
    clock_run[CLK_10G + 5]   = 0;
  endtask

  task automatic stop_core_clock_soon();
    wait_clock(CLK_AON, 1);
    clock_level[CLK_CORE] = 1'b0;
    clock_run[CLK_CORE]   = 0;
  endtask

  // Port 5's clock stops with a register write pending; a port reset clears a busy crossing.
  task automatic stopped_port_clock(input bit stop_level, input bit during_switch);
    logic [31:0] data;
    bit          error;
    int          cycles;
    port_hold[5] = 1;
    wait_port_sent(5);
    fork
      stop_port_clock_soon(stop_level, during_switch);
    join_none
    reg_access(1, window_address(5, 8'h40 + 4 * 30), 32'h5A5A_0001, data, error, cycles);
    wait_clock(CLK_AON, 40);
    reg_read(16'h0004, data);
    if (!during_switch && !data[16 + 5]) begin
      miss($sformatf("port 5 clock stopped but status reads 0x%08h", data));
    end
    if (!during_switch) begin
      reg_expect_refused(0, window_address(5, 8'h00), "stopped port clock");
    end
    port_clk_sel[5] = 1'b0;
    wait_clock(CLK_AON, 40);
    reg_read(16'h0004, data);
    if (data[16 + 5]) begin
      miss($sformatf("port 5 on its 1G clock still reads stopped, status 0x%08h", data));
    end
    reg_access(0, window_address(5, 8'h07), '0, data, error, cycles);
    if (error) begin
      pulse_port_reset(5);
    end
    restore_filters(5);
    reg_write(window_address(5, 8'h40 + 4 * 30), 32'h5A5A_0002);
    reg_write(window_address(5, 8'h40 + 4 * 29), 32'h3C3C_0003);
    reg_check(window_address(5, 8'h40 + 4 * 30), 32'h5A5A_0002, "write after a stopped clock");
    reg_check(window_address(5, 8'h40 + 4 * 29), 32'h3C3C_0003, "neighbour after a stopped clock");
    config_cache.delete(window_address(5, 8'h40 + 4 * 30));
    config_cache.delete(window_address(5, 8'h40 + 4 * 29));
    clock_run[CLK_10G + 5] = 1;
    #100;
    port_hold[5] = 0;
    #300;
    switch_port(5, 1'b1);
  endtask

  // With core_pll stopped, every port fills its staging FIFO with short good and bad frames, so that each
  // frame end mark must hold while later beats are written behind it. A good frame takes one entry and a
  // bad one two, so over four rounds the good frames end on every entry.
  task automatic frozen_core_burst();
    tb_message list[$];
    tb_frame   frame;
    hold_all();
    wait_ports_idle(10000);
    for (int round = 0; round < 4; round++) begin
      clock_level[CLK_CORE] = 1'b0;
      clock_run[CLK_CORE]   = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 9; i++) begin
          send(native_frame(p, 16'h9100, 2), 1);
          list.delete();
          list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'h0000_0011, 2, 32'hF0_0000 + 32'(64 * round + i)));
          list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'h0000_0021, 2, 32'hF1_0000 + 32'(64 * round + i)));
          frame = ntscf_frame(p, list);
          frame.flip(-1, 8'h04);
          send(frame, 1);
        end
      end
      wait_ports_idle(10000);
      #50;
      clock_run[CLK_CORE] = 1;
      wait_clock(CLK_AON, 150);
    end
    wait_delivered(10000, "frozen core burst");
  endtask

  task automatic test_modes();
    logic [31:0] data;
    bit          error;
    int          cycles;
    watchdog_ns = 150000;
    set_tick(90);
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 2);
    end
    ready_mode = READY_RANDOM;
    set_profile(PROFILE_LIGHT, 10, 60, 2);
    #600;

    // drive to parked, with traffic
    core_clk_sel = 1'b0;
    #500;
    for (int p = 0; p < PORTS; p++) begin
      switch_port(p, 1'b0);
    end
    #1500;

    // Posted counters while parked. One-beat records are flushed after a short timeout and PCIe ready
    // comes in bursts, so queued one-beat writes leave back to back and several end in one core cycle.
    hold_all();
    wait_ports_idle(10000);
    set_tick(10);
    set_flush(4);
    ready_mode = READY_BURSTS;
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(native_frame(p, 16'h9100 + i % 2, 2), 30);
      end
    end
    drain(20000);
    check_posted_counts();
    set_tick(90);
    set_flush(8);
    ready_mode = READY_RANDOM;
    set_profile(PROFILE_LIGHT, 10, 60, 2);
    #500;

    // parked to drive
    core_clk_sel = 1'b1;
    #500;
    for (int p = 0; p < PORTS; p++) begin
      switch_port(p, 1'b1);
    end
    #800;

    // a port clock stopped high or low, before and during a switch
    stopped_port_clock(1'b1, 1'b0);
    stopped_port_clock(1'b0, 1'b0);
    stopped_port_clock(1'b1, 1'b1);
    stopped_port_clock(1'b0, 1'b1);

    frozen_core_burst();

    // core_pll stopped with a core register write pending, then parked on core_aon
    hold_all();
    wait_ports_idle(10000);
    fork
      stop_core_clock_soon();
    join_none
    reg_access(1, 16'h0010, 32'(flush_ticks), data, error, cycles);
    core_clk_sel = 1'b0;
    wait_clock(CLK_AON, 60);
    reg_access(0, 16'h0010, '0, data, error, cycles);
    if (error) begin
      pulse_core_reset();
      wait_core_ready();
      write_core_registers();
    end
    reg_check(16'h0010, 32'(flush_ticks), "flush timeout after a stopped core clock");
    clock_run[CLK_CORE] = 1;
    #200;
    core_clk_sel = 1'b1;
    #500;

    // shift mode with scan_en low: the register port runs on scan_clk and must answer
    drain(20000);
    scan_mode = 1'b1;
    wait_clock(CLK_SCAN, 4);
    reg_on_scan = 1;
    wait_clock(CLK_SCAN, 2);
    reg_check(16'h0000, 32'h4D42_5801, "ID in shift mode");
    reg_write(16'h0030, 32'h5CA7_0001);
    reg_check(16'h0030, 32'h5CA7_0001, "descriptor base high in shift mode");

    // The last reg_ack falls only at the next scan_clk edge, so shift mode is held a little longer.
    wait_clock(CLK_SCAN, 4);
    scan_mode   = 1'b0;
    reg_on_scan = 0;
    wait_clock(CLK_AON, 20);
    reg_write(16'h0030, desc_base[63:32]);
    set_profile(PROFILE_LIGHT, 10, 60, 2);
    #1000;
    port_clock_restart(0);
    finish_traffic(40000);
    print_figures("modes_");
  endtask

  // ==========================================================================
  // test=registers: the register map, windows, refusals and live filter writes
  // ==========================================================================
  // Each entry takes only the Brief ID equal to its value word, and none is shadowed by another.
  task automatic every_entry_hit(input int port);
    tb_message list[$];
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      set_filter(port, e, filters[port].value[e], 32'hFFFF_FFFF, filter_control(KIND_CAN_BRIEF, 3, e % 16, 1));
    end
    filter_unknown[port] = 0;
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      list.push_back(make_can(KIND_CAN_BRIEF, 0, filters[port].value[e][28:0], e % 9, 32'h4E_0000 + 32'(e)));
      if (list.size() == 12) begin
        send(ntscf_frame(port, list), 2);
        list.delete();
      end
    end
    wait_port_sent(port);
    wait_delivered(5000, $sformatf("one message through each filter entry of port %0d", port), port);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit          error;
    int          cycles;
    logic [15:0] unmapped[$];
    watchdog_ns = 150000;

    // reset values
    reg_check(16'h0000, 32'h4D42_5801, "ID");
    reg_check(16'h0004, 32'h0, "status");
    reg_check(16'h0010, 32'd8, "flush timeout reset");
    reg_check(16'h0014, 32'd900, "tick divider reset");
    reg_check(16'h0028, 32'(slot_log2), "slot_log2 as bring-up wrote it");
    reg_check(16'h0034, 32'd6, "desc_log2 reset");
    for (int p = 0; p < PORTS; p++) begin
      reg_check(16'h0100 + 16'(4 * p), 32'h0, "admission drops reset");
      reg_check(16'h0120 + 16'(4 * p), 32'h0, "batch queue drops reset");
    end
    reg_check(16'h0140, 32'h0, "lost batches reset");
    reg_check(16'h0144, 32'h0, "batches posted reset");
    reg_check(16'h0148, 32'h0, "descriptors posted reset");

    // read and write registers
    for (int bit_index = 0; bit_index < 32; bit_index += 7) begin
      reg_write(16'h0020, 32'h100 << (bit_index % 24));
      reg_check(16'h0020, 32'h100 << (bit_index % 24), "data base low");
      reg_write(16'h0024, ~(32'h1 << bit_index));
      reg_check(16'h0024, ~(32'h1 << bit_index), "data base high");
      reg_write(16'h002C, 32'h20 << (bit_index % 27));
      reg_check(16'h002C, 32'h20 << (bit_index % 27), "descriptor base low");
      reg_write(16'h0030, 32'hA5A5_0000 | 32'(bit_index));
      reg_check(16'h0030, 32'hA5A5_0000 | 32'(bit_index), "descriptor base high");
    end
    reg_access(1, 16'h0000, 32'h1234_5678, data, error, cycles);
    if (error) begin
      miss("write to the ID register ended with reg_err");
    end
    reg_check(16'h0000, 32'h4D42_5801, "ID after a write");
    reg_access(1, window_address(2, 8'h00), 32'h0000_0077, data, error, cycles);
    if (error) begin
      miss("write to a window counter ended with reg_err");
    end
    reg_check(window_address(2, 8'h00), 32'h0, "frame counter after a write");
    for (int value = 1; value <= 8; value++) begin
      reg_write(16'h0028, 32'(value));
      reg_check(16'h0028, 32'(value), "slot_log2");
    end
    for (int value = 1; value <= 12; value++) begin
      reg_write(16'h0034, 32'(value));
      reg_check(16'h0034, 32'(value), "desc_log2");
    end
    reg_write(16'h0028, 32'h0000_0019);
    reg_check(16'h0028, 32'd9, "slot_log2 above its range");
    reg_write(16'h0034, 32'h0000_00FD);
    reg_check(16'h0034, 32'd13, "desc_log2 above its range");
    reg_write(16'h0014, 32'h0001_0000);
    reg_check(16'h0014, 32'd0, "tick divider of zero");

    // writes to read-only core registers are answered and change nothing
    reg_write(16'h0144, 32'hFFFF_FFFF);
    reg_write(16'h0100, 32'h0000_0001);
    reg_check(16'h0144, 32'h0, "batches posted after a write");
    reg_check(16'h0100, 32'h0, "admission drops after a write");
    reg_write(16'h0014, 32'd1234);
    reg_check(16'h0014, 32'd1234, "tick divider");
    reg_write(16'h0010, 32'd1);
    reg_read(16'h0010, data);
    if (data != 32'd1 && data != 32'd4) begin
      miss($sformatf("flush timeout written 1 reads %0d", data));
    end
    tick_cycles = 90;
    slot_log2   = 1;
    desc_log2   = 0;
    write_core_registers();

    // unmapped addresses
    unmapped = '{16'h0008, 16'h000C, 16'h0018, 16'h0038, 16'h0040, 16'h00FC, 16'h014C, 16'h0160, 16'h1FFC,
                 16'h4000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_access(0, unmapped[i], '0, data, error, cycles);
      if (!error) begin
        miss($sformatf("unmapped read of 0x%04h was answered without reg_err", unmapped[i]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_access(0, window_address(p, 8'h08), '0, data, error, cycles);
      if (!error) begin
        miss($sformatf("unmapped window word 0x08 of port %0d answered", p));
      end
      if (8'h40 + 4 * FILTER_ENTRIES <= 255) begin
        reg_access(0, window_address(p, 8'h40 + 4 * FILTER_ENTRIES), '0, data, error, cycles);
        if (!error) begin
          miss($sformatf("window word past the filter table of port %0d answered", p));
        end
      end
    end

    // partition windows: counters, status and every filter word
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 8; w++) begin
        if (p == 0 || w == 0 || w == 7) begin
          reg_check(window_address(p, w), 32'h0, $sformatf("port %0d window word %0d", p, w));
        end
      end
    end
    // Every value word of every port is written and read back, since each entry has its own write enable.
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < FILTER_ENTRIES; e++) begin
        filters[p].value[e] = 32'h1357_0000 ^ 32'(e * 77) ^ (32'(p) << 24);
        config_write(window_address(p, 8'h40 + 4 * e), filters[p].value[e]);
      end
      for (int e = 0; e < FILTER_ENTRIES; e++) begin
        reg_check(window_address(p, 8'h40 + 4 * e), filters[p].value[e], "filter value");
      end
    end
    every_entry_hit(0);

    for (int p = 0; p < PORTS; p++) begin
      int          e;
      logic [31:0] control;
      e       = (p % 2 == 0) ? FILTER_ENTRIES - 1 : 1;
      control = filter_control(p % 4, (p + 1) % 4, 15 - p, 0);
      reg_write(window_address(p, 8'h40 + 4 * e + 0), 32'h2468_0000 ^ (32'(p) << 8));
      reg_write(window_address(p, 8'h40 + 4 * e + 1), 32'hFFFF_0000 >> p);
      reg_write(window_address(p, 8'h40 + 4 * e + 2), control);
      reg_check(window_address(p, 8'h40 + 4 * e + 0), 32'h2468_0000 ^ (32'(p) << 8), "filter value");
      reg_check(window_address(p, 8'h40 + 4 * e + 1), 32'hFFFF_0000 >> p, "filter mask");
      reg_check(window_address(p, 8'h40 + 4 * e + 2), control, "filter control");
      reg_check(window_address(p, 8'h40 + 4 * e + 3), 32'h0, "filter word 3");
      config_cache[window_address(p, 8'h40 + 4 * e + 2)] = control;
    end

    // filter writes during traffic: messages near a write may take the old or the new channel
    for (int p = 0; p < 2; p++) begin
      set_nibble_filters(p, 2);
    end
    set_profile(PROFILE_LIGHT, 5, 20, 2);
    for (int p = 2; p < PORTS; p++) begin
      port_profile[p] = PROFILE_NONE;
    end
    #500;
    // Only the control word changes, so each write moves the entry in one cycle.
    for (int i = 0; i < 3; i++) begin
      int          port;
      logic [31:0] control;
      port    = i % 2;
      control = filter_control(0, 0, 8 + i, 1);
      filters_before[port].control = filters[port].control;
      filters_before[port].value   = filters[port].value;
      filters_before[port].mask    = filters[port].mask;
      filter_moving[port] = 1;
      filters[port].control[1] = control;
      #300;
      config_write(window_address(port, 8'h40 + 4 * 1 + 2), control);
      #300;
      filter_moving[port] = 0;
      #100;
    end

    // accesses to a domain in reset or with a stopped clock end at once
    port_hold[4] = 1;
    wait_port_sent(4);
    assert_port_reset(4);
    wait_clock(CLK_AON, 4);
    reg_expect_refused(0, window_address(4, 8'h00), "port domain in reset");
    reg_expect_refused(1, window_address(4, 8'h40), "port domain in reset");
    reg_read(16'h0004, data);
    if (!data[8 + 4]) begin
      miss($sformatf("status 0x%08h does not show port 4 in reset", data));
    end
    hold_port_reset(4);
    port_rst_n[4] = 1'b1;
    restore_filters(4);
    port_hold[4] = 0;

    port_hold[6] = 1;
    wait_port_sent(6);
    clock_level[CLK_10G + 6] = 1'b1;
    clock_run[CLK_10G + 6]   = 0;
    wait_clock(CLK_AON, 40);
    reg_read(16'h0004, data);
    if (!data[16 + 6]) begin
      miss($sformatf("status 0x%08h does not show port 6 clock stopped", data));
    end
    reg_expect_refused(0, window_address(6, 8'h00), "stopped port clock");
    clock_run[CLK_10G + 6] = 1;
    wait_clock(CLK_AON, 40);
    reg_read(16'h0004, data);
    if (data[16 + 6]) begin
      miss($sformatf("status 0x%08h still shows port 6 clock stopped", data));
    end
    reg_check(window_address(6, 8'h40), filters[6].value[0], "port 6 after its clock returned");
    port_hold[6] = 0;

    hold_all();
    wait_ports_idle(10000);
    drain(20000);
    core_rst_n = 1'b0;
    core_reset_time    = $realtime;
    core_epoch_pending = 1;
    wait_clock(CLK_AON, 4);
    reg_read(16'h0004, data);
    if (!data[0]) begin
      miss($sformatf("status 0x%08h does not show the core domain in reset", data));
    end
    reg_expect_refused(0, 16'h0010, "core domain in reset");
    reg_expect_refused(0, window_address(1, 8'h00), "core domain in reset");
    hold_core_reset();
    core_rst_n = 1'b1;
    wait_core_ready();
    slot_log2 = 11;
    desc_log2 = 14;
    write_core_registers();

    pcie_rst_n = 1'b0;
    wait_clock(CLK_AON, 4);
    reg_read(16'h0004, data);
    if (!data[2]) begin
      miss($sformatf("status 0x%08h does not show the PCIe domain in reset", data));
    end
    hold_pcie_reset();
    pcie_rst_n = 1'b1;

    clock_level[CLK_CORE] = 1'b0;
    clock_run[CLK_CORE]   = 0;
    wait_clock(CLK_AON, 40);
    reg_read(16'h0004, data);
    if (!data[1]) begin
      miss($sformatf("status 0x%08h does not show the core clock stopped", data));
    end
    reg_expect_refused(0, 16'h0014, "stopped core clock");
    clock_run[CLK_CORE] = 1;
    wait_clock(CLK_AON, 40);
    reg_check(16'h0014, 32'(tick_cycles), "tick divider after the core clock returned");

    clock_level[CLK_PCIE] = 1'b1;
    clock_run[CLK_PCIE]   = 0;
    wait_clock(CLK_AON, 40);
    reg_read(16'h0004, data);
    if (!data[3]) begin
      miss($sformatf("status 0x%08h does not show the PCIe clock stopped", data));
    end
    clock_run[CLK_PCIE] = 1;
    wait_clock(CLK_AON, 40);
    reg_check(16'h0004, 32'h0, "status with every clock running");

    aon_resets_in_answers();
    core_resets_in_accesses();

    set_profile(PROFILE_LIGHT, 5, 20, 2);
    for (int p = 2; p < PORTS; p++) begin
      port_profile[p] = PROFILE_NONE;
    end
    #1000;
    finish_traffic(40000);
    print_figures("registers_");
  endtask

  // ==========================================================================
  // test=vectors: the reference model's cases
  // ==========================================================================
  localparam int VECTOR_LINES = 32768;

  logic [47:0]  vector_stream [VECTOR_LINES];
  logic [47:0]  vector_words  [VECTOR_LINES];
  logic [135:0] vector_expect [VECTOR_LINES];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // The bench's own expectation of a case, compared with the model's before the case runs
  beat_list_t shadow_records [CHANNELS][$];
  int         shadow_counts  [PORTS][8];
  int         shadow_slack   [PORTS][8];

  function automatic bit same_beats(beat_list_t first, beat_list_t second);
    if (first.size() != second.size()) begin
      return 0;
    end
    foreach (first[i]) begin
      if (first[i] !== second[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void shadow_frame(int port, tb_frame frame);
    shadow_counts[port][0]++;
    parser.run(frame.data, frame.mac_error);
    shadow_counts[port][2] += parser.messages.size();
    shadow_counts[port][6] += parser.unsupported;
    if (parser.cut != null) begin
      shadow_slack[port][2]++;
      if (filters[port].lookup(parser.cut.kind, parser.cut.id) < 0) begin
        shadow_slack[port][3]++;
      end
    end
    if (!parser.good) begin
      shadow_counts[port][1]++;
      return;
    end
    foreach (parser.messages[m]) begin
      tb_record records[$];
      int       channel;
      channel = filters[port].lookup(parser.messages[m].kind, parser.messages[m].id);
      if (channel < 0) begin
        shadow_counts[port][3]++;
      end else begin
        message_records(parser.messages[m], 16 * port + channel, records);
        foreach (records[r]) begin
          shadow_records[16 * port + channel].push_back(records[r].beats);
        end
      end
    end
  endfunction

  task automatic vector_case(input string name, input bit run_dut);
    string            folder;
    logic [15:0]      counter_address [$];
    logic [31:0]      counter_value   [$];
    logic [31:0]      counter_before  [$];
    tb_expect_frame   case_frame;
    logic [127:0]     pending_beats   [$];
    int               pending_channel;
    logic [31:0]      control_words   [logic [15:0]];
    bit               is_ring_case;
    folder = {"tests/cases/", name, "/"};
    is_ring_case = (name.substr(0, 4) == "ring_");
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "expect.hex"})
        || !file_exists({folder, "counters.hex"})) begin
      miss($sformatf("vector case %s is missing", name));
      return;
    end
    note($sformatf("vector case %s", name));

    // filter writes; value and mask of an entry left disabled have no effect and are skipped
    for (int i = 0; i < VECTOR_LINES; i++) vector_words[i] = 'x;
    $readmemh({folder, "config.hex"}, vector_words);
    control_words.delete();
    for (int i = 0; i < VECTOR_LINES && vector_words[i] !== 48'hFFFF_FFFF_FFFF; i++) begin
      if ($isunknown(vector_words[i])) begin
        miss($sformatf("%s config.hex has no end line", name));
        break;
      end
      if (vector_words[i][47:32] >= 16'h2000 && vector_words[i][35:34] == 2'd2) begin
        control_words[vector_words[i][47:32]] = vector_words[i][31:0];
      end
    end
    for (int i = 0; i < VECTOR_LINES && vector_words[i] !== 48'hFFFF_FFFF_FFFF; i++) begin
      logic [15:0] address;
      logic [15:0] control_address;
      if ($isunknown(vector_words[i])) begin
        break;
      end
      address         = vector_words[i][47:32];
      control_address = {address[15:4], 4'h8};
      if (address >= 16'h2000 && address[3:2] != 2'd2 && control_words.exists(control_address)
          && !control_words[control_address][31]) begin
        continue;
      end
      if (run_dut) begin
        config_write(address, vector_words[i][31:0]);
      end
    end
    for (int i = 0; i < VECTOR_LINES && vector_words[i] !== 48'hFFFF_FFFF_FFFF; i++) begin
      int port;
      int word;
      if ($isunknown(vector_words[i]) || vector_words[i][47:32] < 16'h2000) begin
        break;
      end
      port = int'((vector_words[i][47:32] - 16'h2000) >> 10);
      word = int'(vector_words[i][41:34]);
      if (word >= 8'h40 && (word - 8'h40) / 4 < FILTER_ENTRIES) begin
        case ((word - 8'h40) % 4)
          0:       filters[port].value[(word - 8'h40) / 4]   = vector_words[i][31:0];
          1:       filters[port].mask[(word - 8'h40) / 4]    = vector_words[i][31:0];
          2:       filters[port].control[(word - 8'h40) / 4] = vector_words[i][31:0];
          default: ;
        endcase
      end
    end

    // counters before the case
    for (int i = 0; i < VECTOR_LINES; i++) vector_words[i] = 'x;
    $readmemh({folder, "counters.hex"}, vector_words);
    for (int i = 0; i < VECTOR_LINES && vector_words[i] !== 48'hFFFF_FFFF_FFFF; i++) begin
      logic [31:0] value;
      if ($isunknown(vector_words[i])) begin
        miss($sformatf("%s counters.hex has no end line", name));
        break;
      end
      counter_address.push_back(vector_words[i][47:32]);
      counter_value.push_back(vector_words[i][31:0]);
      value = '0;
      if (run_dut) begin
        reg_read(vector_words[i][47:32], value);
      end
      counter_before.push_back(value);
    end

    // expected records, by channel
    // The case's frames are not tracked one by one, so any of its batches may have waited for a verdict.
    case_frame = new(++frame_serial, 0);
    case_frame.ended    = 1;
    case_frame.end_time = 1.0e12;
    frames_all.push_back(case_frame);
    for (int i = 0; i < VECTOR_LINES; i++) vector_expect[i] = 'x;
    $readmemh({folder, "expect.hex"}, vector_expect);
    pending_channel = -1;
    for (int i = 0; i < VECTOR_LINES && vector_expect[i][135:128] !== 8'hFF; i++) begin
      int           channel;
      logic [127:0] beat;
      if ($isunknown(vector_expect[i])) begin
        miss($sformatf("%s expect.hex has no end line", name));
        break;
      end
      channel = int'(vector_expect[i][134:128]);
      beat    = vector_expect[i][127:0];
      if (pending_beats.size() == 0) begin
        pending_channel = channel;
      end else if (channel != pending_channel) begin
        miss($sformatf("%s expect.hex: record cut at line %0d", name, i));
        pending_beats.delete();
        pending_channel = channel;
      end
      pending_beats.push_back(beat);
      if (pending_beats.size() == record_beats(pending_beats[0])) begin
        tb_record         record;
        tb_expect_message message;
        record = new();
        record.beats = pending_beats;
        message = new(case_frame);
        message.records = 1;
        messages_all.push_back(message);
        case_frame.records++;
        record.message = message;
        record.channel = channel;
        expected[channel].push_back(record);
        pending_beats.delete();
      end
    end

    // streams
    for (int p = 0; p < PORTS; p++) begin
      tb_frame frame;
      own_expect[p] = 0;
      if (!file_exists($sformatf("%sport%0d.hex", folder, p))) begin
        miss($sformatf("%s port%0d.hex is missing", name, p));
        continue;
      end
      for (int i = 0; i < VECTOR_LINES; i++) vector_stream[i] = 'x;
      $readmemh($sformatf("%sport%0d.hex", folder, p), vector_stream);
      frame = null;
      for (int i = 0; i < VECTOR_LINES && vector_stream[i][47:44] !== 4'hF; i++) begin
        logic [47:0] line;
        line = vector_stream[i];
        if ($isunknown(line)) begin
          miss($sformatf("%s port%0d.hex has no end line", name, p));
          break;
        end
        if (int'(line[42:40]) != p) begin
          miss($sformatf("%s port%0d.hex line %0d names port %0d", name, p, i, line[42:40]));
        end
        if (line[47:44] == 4'h0) begin
          if (frame == null) begin
            frame = new_frame(p);
          end
          for (int b = 0; b < 4; b++) begin
            if (line[32 + b]) begin
              frame.data.push_back(line[8*b +: 8]);
            end
          end
          if (line[37]) begin
            frame.mac_error = line[36];
          end
        end else if (line[47:44] == 4'h1) begin
          if (frame != null) begin
            // a long drain gap only has to outlast the flush timeout of 720 core cycles
            shadow_frame(p, frame);
            send(frame, (line[31:0] > 600) ? 600 : int'(line[31:0]));
            frame = null;
          end
        end
      end
    end

    // the bench's reading against the model's, record by record and counter by counter
    for (int g = 0; g < CHANNELS; g++) begin
      int index;
      index = 0;
      foreach (expected[g][i]) begin
        if (expected[g][i].message.frame != case_frame) begin
          continue;
        end
        while (index < shadow_records[g].size() && !same_beats(shadow_records[g][index], expected[g][i].beats)
               && is_ring_case) begin
          index++;
        end
        if (index >= shadow_records[g].size() || !same_beats(shadow_records[g][index], expected[g][i].beats)) begin
          miss($sformatf("%s: bench and model differ on channel %0d, record %0d", name, g, i));
          break;
        end
        index++;
      end
      if (!is_ring_case && index != shadow_records[g].size()) begin
        miss($sformatf("%s: bench expects %0d records on channel %0d, the model fewer", name,
                       shadow_records[g].size(), g));
      end
      shadow_records[g].delete();
    end
    foreach (counter_address[i]) begin
      int port;
      int word;
      port = int'((counter_address[i] - 16'h2000) >> 10);
      word = int'(counter_address[i][9:2]);
      if (counter_address[i] >= 16'h2000 && word < 7 && word != 5
          && (counter_value[i] < 32'(shadow_counts[port][word])
              || counter_value[i] > 32'(shadow_counts[port][word] + shadow_slack[port][word]))) begin
        miss($sformatf("%s: bench counts %0d for port %0d word %0d, the model %0d", name,
                       shadow_counts[port][word], port, word, counter_value[i]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 8; w++) begin
        shadow_counts[p][w] = 0;
        shadow_slack[p][w]  = 0;
      end
    end

    if (!run_dut) begin
      case_frame.optional = 1;
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
      end
      for (int g = 0; g < CHANNELS; g++) begin
        expected[g].delete();
      end
      return;
    end

    // run and compare
    for (int p = 0; p < PORTS; p++) begin
      port_hold[p] = 0;
    end
    wait_ports_idle(200000);
    wait_delivered(40000, name);
    drain(20000);
    foreach (counter_address[i]) begin
      logic [31:0] value;
      reg_read(counter_address[i], value);
      if (value - counter_before[i] != counter_value[i]) begin
        miss($sformatf("%s: register 0x%04h moved by %0d, expected %0d", name, counter_address[i],
                       value - counter_before[i], counter_value[i]));
      end
    end
    for (int g = 0; g < CHANNELS; g++) begin
      while (expected[g].size() > 0) begin
        record_skipped(expected[g].pop_front());
      end
    end
    if (case_frame.delivered != case_frame.records) begin
      miss($sformatf("%s: %0d of %0d records arrived", name, case_frame.delivered, case_frame.records));
    end
  endtask

  // Cases that load the large filter table are compared with the model only: the table alone
  // takes 384 register writes, which would not fit the run.
  task automatic test_vectors();
    string dut_cases[$];
    string model_cases[$];
    string only;
    watchdog_ns = 200000;
    set_tick(90);
    dut_cases   = '{"filter_rules", "malformed", "frame_limits", "commit_restore", "ring_overflow"};
    model_cases = '{"native_basic", "can_acf", "can_brief", "can_xl", "bad_frames", "mix_canfd", "mix_native",
                    "mix_classic", "mix_canxl", "mix_brief"};
    if ($value$plusargs("case=%s", only)) begin
      dut_cases   = '{only};
      model_cases = '{};
    end
    foreach (model_cases[i]) begin
      vector_case(model_cases[i], 0);
    end
    foreach (dut_cases[i]) begin
      if (dut_cases[i] == "ring_overflow") begin
        // admission drops are part of this case's expectation; none may occur before it
        account(1);
      end
      vector_case(dut_cases[i], 1);
    end
    print_figures("vectors_");
  endtask

  // ==========================================================================
  // test=long: messages longer than a ring
  // ==========================================================================
  function automatic tb_expect_frame expect_of(int unsigned serial);
    for (int i = frames_all.size() - 1; i >= 0; i--) begin
      if (frames_all[i].serial == serial) begin
        return frames_all[i];
      end
    end
    return null;
  endfunction

  task automatic wait_frame_taken(input tb_frame frame);
    while (expect_of(frame.serial) == null) begin
      #10;
    end
  endtask

  // Records of a frame on one channel that the specification drops with a spoiled channel
  function automatic int withdraw_records(int unsigned serial, int global_channel);
    tb_record kept[$];
    int       count;
    count = 0;
    foreach (expected[global_channel][i]) begin
      tb_record record;
      record = expected[global_channel][i];
      if (record.message.frame.serial == serial) begin
        if (!record.message.withdrawn) begin
          record.message.withdrawn = 1;
          record.message.frame.records -= record.message.records;
        end
        count++;
      end else begin
        kept.push_back(record);
      end
    end
    expected[global_channel] = kept;
    return count;
  endfunction

  task automatic check_whole(input tb_frame frame, input int records, input string what);
    tb_expect_frame entry;
    entry = expect_of(frame.serial);
    if (entry == null) begin
      miss($sformatf("%s: frame %0d was never taken", what, frame.serial));
    end else if (entry.records != records || entry.delivered != records) begin
      miss($sformatf("%s: %0d of %0d records listed, expected all %0d", what, entry.delivered, entry.records,
                     records));
    end
  endtask

  task automatic check_none(input tb_frame frame, input string what);
    tb_expect_frame entry;
    entry = expect_of(frame.serial);
    if (entry != null && entry.delivered != 0) begin
      miss($sformatf("%s: %0d records of the cut message were listed", what, entry.delivered));
    end
  endtask

  // Every batch posted on the channel since the given point and never listed must have its slot taken by a
  // listed batch of the same tag.
  task automatic check_slots_reused(input int global_channel, input int posted_from, input int listed_from,
                                    input int unlisted_least, input string what);
    int unlisted;
    unlisted = 0;
    for (int i = posted_from; i < posted_log[global_channel].size(); i++) begin
      tb_posted posted;
      bit       reused;
      posted = posted_log[global_channel][i];
      if (posted.listed) begin
        continue;
      end
      unlisted++;
      reused = 0;
      for (int k = listed_from; k < listed_log[global_channel].size(); k++) begin
        reused |= (listed_log[global_channel][k] == posted.seq);
      end
      if (!reused) begin
        miss($sformatf("%s: slot of channel %0d seq %0d was never taken by a listed batch", what, global_channel,
                       posted.seq));
      end
    end
    note($sformatf("%s: %0d batches of channel %0d posted and dropped, %0d listed", what, unlisted, global_channel,
                   listed_log[global_channel].size() - listed_from));
    if (unlisted < unlisted_least) begin
      miss($sformatf("%s: %0d batches posted ahead of the verdict and dropped, expected at least %0d", what,
                     unlisted, unlisted_least));
    end
  endtask

  // 1,500 bytes of native payload alone: 7 records, 6 x 15 + 9 beats
  task automatic long_native();
    tb_frame      frame;
    note("long: native message of 1,500 bytes");
    set_nibble_filters(1, 8);
    frame = native_frame(1, 16'h9103, 1500);
    send(frame, 8);
    wait_port_sent(1);
    wait_delivered(20000, "native message of 1,500 bytes", 1);
    check_whole(frame, 7, "native message of 1,500 bytes");
  endtask

  // 1,450 bytes of CAN-XL payload in a 1722 frame: 7 records, 6 x 15 + 6 beats
  task automatic long_canxl();
    tb_frame      frame;
    tb_message    list[$];
    note("long: CAN-XL message of 1,450 bytes");
    set_nibble_filters(2, 8);
    list.push_back(make_can_xl(11'h0A5, 8'h22, 8'h06, 1450, 32'h10A5_0000, 1));
    frame = ntscf_frame(2, list);
    send(frame, 8);
    wait_port_sent(2);
    wait_delivered(20000, "CAN-XL message of 1,450 bytes", 2);
    check_whole(frame, 7, "CAN-XL message of 1,450 bytes");
  endtask

  // A bad long message posts its closed batches before its verdict. None may be listed, and the good
  // message after it takes the same tags and slots.
  task automatic long_bad_then_good();
    tb_frame      bad;
    tb_frame      good;
    int           channel;
    int           posted_from;
    int           listed_from;
    int           first_seq;
    note("long: bad long message, then a good one on its channel");
    set_nibble_filters(3, 8);
    channel     = 16 * 3 + 6;
    posted_from = posted_log[channel].size();
    listed_from = listed_log[channel].size();
    first_seq   = listed_next[channel];
    bad = native_frame(3, 16'h9106, 1500);
    bad.flip(-1, 8'h20);
    send(bad, 8);
    good = native_frame(3, 16'h9106, 1500);
    send(good, 8);
    wait_port_sent(3);
    wait_delivered(30000, "good long message after a bad one", 3);
    check_whole(good, 7, "good long message after a bad one");
    check_none(bad, "bad long message");
    if (listed_log[channel].size() - listed_from != 7 || listed_log[channel][listed_from] != first_seq) begin
      miss($sformatf("good long message listed %0d batches from seq %0d, expected 7 from seq %0d",
                     listed_log[channel].size() - listed_from,
                     (listed_log[channel].size() > listed_from) ? listed_log[channel][listed_from] : -1, first_seq));
    end
    check_slots_reused(channel, posted_from, listed_from, 6, "bad long message");
  endtask

  // The sweeper closes the port's other channels while a long message streams on channel 0.
  task automatic long_with_flush(input int port);
    tb_frame      frame;
    realtime      start;
    realtime      finish;
    int           closed;
    note("long: flush closes on the port's other channels during a long message");
    set_nibble_filters(port, 8);
    set_tick(90);
    set_flush(4);
    for (int c = 1; c < 7; c++) begin
      send(native_frame(port, 16'h9100 + c, 40), 2);
    end
    frame = native_frame(port, 16'h9100, 1500);
    send(frame, 8);
    for (int c = 1; c < 7; c++) begin
      send(native_frame(port, 16'h9100 + c, 24), 2);
    end
    wait_frame_taken(frame);
    start = $realtime;
    while (!port_expect_ended(port, frame.serial)
           && !(port_expect[port] != null && port_expect[port].serial > frame.serial)) begin
      #10;
    end
    finish = expect_of(frame.serial).end_time;
    wait_port_sent(port);
    wait_delivered(20000, "long message beside flushed channels", port);
    check_whole(frame, 7, "long message beside flushed channels");
    closed = 0;
    for (int c = 1; c < 7; c++) begin
      foreach (posted_log[16 * port + c][i]) begin
        if (posted_log[16 * port + c][i].time_posted > start && posted_log[16 * port + c][i].time_posted < finish) begin
          closed++;
        end
      end
    end
    note($sformatf("long: %0d batches of other channels posted while the long message streamed", closed));
    if (closed == 0) begin
      miss("no batch of another channel was flushed while the long message streamed");
    end
    set_flush(8);
  endtask

  // Core reset once the first segments have been passed on
  task automatic long_core_reset(input int port);
    tb_frame      cut;
    tb_frame      frame;
    logic [31:0]  aborted_before;
    logic [31:0]  aborted_after;
    note("long: core reset in the middle of a long message");
    set_nibble_filters(port, 8);
    wait_port_sent(port);
    reg_read(window_address(port, 8'h05), aborted_before);
    cut = native_frame(port, 16'h9102, 1500);
    send(cut, 0);
    while (port_frame[port] != cut || port_position[port] < 1000) begin
      #1;
    end
    pulse_core_reset();
    wait_core_ready();
    write_core_registers();
    wait_port_sent(port);
    #300;
    reg_read(window_address(port, 8'h05), aborted_after);
    if (aborted_after - aborted_before != 32'd1) begin
      miss($sformatf("core reset in a long message moved port %0d ABORTED by %0d, expected 1", port,
                     aborted_after - aborted_before));
    end
    frame = native_frame(port, 16'h9102, 1500);
    send(frame, 8);
    wait_port_sent(port);
    wait_delivered(20000, "long message after a core reset", port);
    check_whole(frame, 7, "long message after a core reset");
    check_none(cut, "long message cut by a core reset");
  endtask

  // Port reset once the first segments have been passed on: the abort path, whose tags the next message reuses
  task automatic long_port_reset(input int port);
    tb_frame      cut;
    tb_frame      frame;
    int           channel;
    int           posted_from;
    int           listed_from;
    note("long: port reset in the middle of a long message");
    set_nibble_filters(port, 8);
    wait_port_sent(port);
    channel     = 16 * port + 4;
    posted_from = posted_log[channel].size();
    listed_from = listed_log[channel].size();
    cut = native_frame(port, 16'h9104, 1500);
    send(cut, 0);
    while (port_frame[port] != cut || port_position[port] < 1000) begin
      #1;
    end
    pulse_port_reset(port);
    restore_filters(port);
    wait_port_sent(port);
    #300;
    frame = native_frame(port, 16'h9104, 1500);
    send(frame, 8);
    wait_port_sent(port);
    wait_delivered(20000, "long message after a port reset", port);
    check_whole(frame, 7, "long message after a port reset");
    check_none(cut, "long message cut by a port reset");
    check_slots_reused(channel, posted_from, listed_from, 1, "long message cut by a port reset");
  endtask

  // Short records of a frame close a mixed batch, so the guard stays and a later segment of the long message
  // after them is refused. The channel is spoiled: the frame's records there are removed, the other channel
  // of the frame commits, and the committed record of the earlier frame is posted once.
  task automatic long_spoiled();
    tb_frame      first;
    tb_frame      spoiler;
    tb_frame      after;
    tb_message    list[$];
    int           channel;
    int           withdrawn;
    int           posted_from;
    int           listed_from;
    note("long: later segment refused at the guard");
    set_nibble_filters(7, 16);
    set_flush(200);
    channel     = 16 * 7 + 3;
    posted_from = posted_log[channel].size();
    listed_from = listed_log[channel].size();

    // committed open batch of 2 beats
    first = native_frame(7, 16'h9103, 12);
    send(first, 8);

    // 5 beats to channel 9, then 3 x 5 beats and 67 beats of CAN-XL to channel 3
    list.push_back(make_can(KIND_CAN, 1, 29'h0000_0709, 64, 32'h5B01_0000, 0, 1, 1, 0));
    for (int i = 0; i < 3; i++) begin
      list.push_back(make_can(KIND_CAN, 1, 29'h0000_0713 + 29'(16 * i), 64, 32'h5B01_0010 + i, 0, 1, 1, 0));
    end
    list.push_back(make_can_xl(11'h033, 8'h31, 8'h07, 1000, 32'h5B01_0020));
    spoiler = ntscf_frame(7, list);
    send(spoiler, 8);
    wait_frame_taken(spoiler);
    withdrawn = withdraw_records(spoiler.serial, channel);
    drops_expected[7] += 4;
    wait_port_sent(7);
    #2000;

    // the channel streams again once the committed batch closes at the next frame's first record
    list.delete();
    list.push_back(make_can_xl(11'h043, 8'h32, 8'h07, 1000, 32'h5B01_0030));
    after = ntscf_frame(7, list);
    send(after, 8);
    wait_port_sent(7);
    set_flush(8);
    wait_delivered(30000, "records around a spoiled channel", 7);
    check_whole(first, 1, "record committed ahead of the spoiled frame");
    check_whole(spoiler, 1, "other channel of the spoiled frame");
    check_whole(after, 5, "long message after a spoiled channel");
    note($sformatf("long: %0d records of the spoiled channel withdrawn", withdrawn));
    check_slots_reused(channel, posted_from, listed_from, 1, "spoiled channel");
  endtask

  // ==========================================================================
  // test=core_release: light traffic across one core reset
  // ==========================================================================
  // The staging FIFO fault run uses this test, with and without its fault.
  task automatic test_core_release();
    watchdog_ns = 40000;
    set_tick(90);
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 1);
    end
    ready_mode = READY_ALWAYS;
    set_profile(PROFILE_LIGHT, 5, 40, 1);
    #1000;
    note("core reset under light traffic");
    pulse_core_reset();
    wait_core_ready();
    write_core_registers();
    #1500;
    finish_traffic(20000);
    print_figures("core_release_");
  endtask

  // ==========================================================================
  // test=pcie_reset: pcie_tx_valid through PCIe resets, with pcie_clk stopped
  // ==========================================================================
  // The run powers up with pcie_clk stopped through the PCIe reset (bring-up), as test=pcie does, which
  // then runs both parts after its own.
  localparam int CUT_BATCHES  = 4;
  localparam int RESET_ROUNDS = 6;

  task automatic test_pcie_reset();
    watchdog_ns = 120000;
    pcie_reset_setup();

    // traffic after the power-up
    ready_mode = READY_RANDOM;
    set_profile(PROFILE_NATIVE, 10, 40, 2);
    #3000;
    finish_traffic(40000);
    check_posted_counts();
    if (lost_messages != 0) begin
      miss($sformatf("%0d messages lost after a power-up with pcie_clk stopped", lost_messages));
    end

    pcie_reset_parts();
  endtask

  task automatic pcie_reset_setup();
    set_tick(90);
    set_flush(4);
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 2);
    end
  endtask

  task automatic pcie_reset_parts();
    if (run_part("cut_write")) begin
      pcie_reset_in_write();
    end
    if (run_part("first_cycle")) begin
      pcie_reset_first_cycle();
    end
    finish_traffic(40000);
    check_posted_counts();
  endtask

  // The cut write compares the posted and lost counters with the writes that it sees, so no record of an
  // earlier part may still wait in a ring, a batch or the PCIe FIFO. With ready high, anything left there
  // would reach the PCIe side within the flush timeout.
  task automatic check_drained(input string where);
    int      queued;
    realtime start;
    hold_all();
    wait_ports_idle(10000);
    ready_mode = READY_ALWAYS;
    start = $realtime;
    #2000;
    queued = 0;
    for (int g = 0; g < CHANNELS; g++) begin
      queued += expected[g].size();
    end
    if (queued != 0 || in_write || last_pcie_beat >= start || pcie_tx_valid !== 1'b0) begin
      miss($sformatf("%s not drained: %0d records listed as due, write open %0d, last beat at %0.1f ns", where,
                     queued, in_write, last_pcie_beat));
    end
    check_posted_counts();
  endtask

  // Port 2 sends CUT_BATCHES batches of one 13-beat record each, two to each of its channels so that every
  // ring holds its records, while ready is low. The first write gives up one beat, and the PCIe reset then
  // cuts it and pcie_clk stops at once.
  task automatic pcie_reset_in_write();
    tb_frame     frame;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] posted_before;
    logic [31:0] posted_after;
    logic [31:0] status;
    int          seen_before;
    realtime     start;
    note("PCIe reset inside a posted write, pcie_clk stopped");
    hold_all();
    wait_ports_idle(10000);
    reg_read(16'h0140, lost_before);
    reg_read(16'h0144, posted_before);
    seen_before = batches_seen;
    ready_mode  = READY_NEVER;
    for (int i = 0; i < CUT_BATCHES; i++) begin
      send(native_frame(2, 16'h9100 + i % 2, 200), 8);
    end
    wait_port_sent(2);
    #2000;

    // one beat of the first write
    ready_mode = READY_ALWAYS;
    start = $realtime;
    while (!in_write && $realtime - start < 1000.0) begin
      #0.1;
    end
    ready_mode = READY_NEVER;
    wait_clock(CLK_PCIE, 2);
    if (!in_write || write_data.size() != 1 || write_len < 2 || pcie_tx_valid !== 1'b1) begin
      miss($sformatf("no posted write held after its first beat: %0d of %0d beats, pcie_tx_valid %b",
                     write_data.size(), write_len, pcie_tx_valid));
    end

    assert_pcie_reset();
    clock_level[CLK_PCIE] = 1'b0;
    clock_run[CLK_PCIE]   = 0;
    #0.5;
    if (pcie_tx_valid !== 1'b0) begin
      miss($sformatf("pcie_tx_valid %b after a PCIe reset inside a write, pcie_clk stopped", pcie_tx_valid));
    end
    #300;
    reg_read(16'h0004, status);
    if (status[3:2] != 2'b11) begin
      miss($sformatf("status 0x%08h does not show the PCIe domain in reset and pcie_clk stopped", status));
    end
    ready_mode = READY_ALWAYS;
    start_pcie_clock();
    hold_pcie_reset();
    pcie_rst_n = 1'b1;
    wait_core_ready();
    #2000;

    // every batch read from the ring is either posted whole or lost
    reg_read(16'h0140, lost_after);
    reg_read(16'h0144, posted_after);
    note($sformatf("cut write: %0d batches lost, %0d posted after the reset", lost_after - lost_before,
                   posted_after - posted_before));
    if (posted_after - posted_before != 32'(batches_seen - seen_before) || lost_after == lost_before
        || lost_after - lost_before + posted_after - posted_before != 32'(CUT_BATCHES)) begin
      miss($sformatf("cut write: BATCHES_LOST moved by %0d and BATCHES_POSTED by %0d, %0d batches seen, %0d read",
                     lost_after - lost_before, posted_after - posted_before, batches_seen - seen_before,
                     CUT_BATCHES));
    end

    frame = native_frame(2, 16'h9100, 200);
    send(frame, 8);
    wait_port_sent(2);
    wait_delivered(20000, "frame after a cut write", 2);
    check_whole(frame, 1, "frame after a cut write");
  endtask

  // PCIe resets under load with pcie_tx_ready high from each reset's end, released at several phases of
  // pcie_clk. Ready is low for a while before each reset, so no write ends just ahead of it and the posted
  // counters stay exact.
  task automatic pcie_reset_first_cycle();
    longint  released_edge;
    realtime start;
    int      writes_before;
    note("PCIe resets under load, pcie_tx_ready high from the end of each");
    set_profile(PROFILE_NATIVE, 10, 40, 2);
    ready_mode = READY_ALWAYS;
    #1500;
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      ready_mode = READY_NEVER;
      #200;
      assert_pcie_reset();
      hold_pcie_reset();
      ready_mode = READY_ALWAYS;
      wait_clock(CLK_PCIE, 2);
      #(0.35 * real'(round));
      pcie_rst_n    = 1'b1;
      released_edge = clock_edges[CLK_PCIE];
      writes_before = batches_seen + descriptors_seen;

      // the first beat after the reset opens a write
      start = $realtime;
      while (!in_write && batches_seen + descriptors_seen == writes_before && $realtime - start < 2000.0) begin
        #0.1;
      end
      if (!in_write && batches_seen + descriptors_seen == writes_before) begin
        miss("no posted write within 2 us of a PCIe reset under load");
        continue;
      end
      if (clock_edges[CLK_PCIE] - released_edge < 2) begin
        miss($sformatf("beat taken at pcie_clk edge %0d after the PCIe reset", clock_edges[CLK_PCIE] - released_edge + 1));
      end
      note($sformatf("first beat after the PCIe reset at pcie_clk edge %0d", clock_edges[CLK_PCIE] - released_edge + 1));

      // and the write ends whole
      start = $realtime;
      while (in_write && $realtime - start < 200.0) begin
        #0.1;
      end
      if (in_write) begin
        miss("first posted write after a PCIe reset not finished in 200 ns with pcie_tx_ready high");
      end
      #(real'(random_gen.range(100, 400)));
    end
  endtask
