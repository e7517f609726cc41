// ============================================================================
// port_tests.svh : partition tests of staging room, counters and clocks
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  function automatic int segment_count(int payload);
    return (payload <= SEGMENT_BYTES) ? 1 : (payload + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  endfunction

  // A message whose ID ends in one of the listed nibbles goes to the channel
  // of that number, and every other message matches no entry.
  task automatic set_channel_filters(input int port, input int channels[$]);
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      if (e < channels.size()) begin
        set_filter(port, e, 32'(channels[e]), 32'h0000_000F, filter_control(0, 0, channels[e], 1));
      end else begin
        disable_filter(port, e);
      end
    end
    filter_unknown[port] = 0;
  endtask

  function automatic string message_summary(tb_message list[$]);
    string text;
    text = "[";
    foreach (list[m]) begin
      if (m > 0) begin
        text = {text, ", "};
      end
      case (list[m].kind)
        KIND_CAN_XL:    text = {text, "CAN-XL "};
        KIND_CAN_BRIEF: text = {text, "CAN Brief "};
        default:        text = {text, "CAN "};
      endcase
      text = {text, $sformatf("%0d", list[m].payload.size())};
    end
    return {text, "]"};
  endfunction

  // ==========================================================================
  // Runts after a parsed frame
  // ==========================================================================
  // A frame that ends before its EtherType is whole carries no message,
  // whatever frame came before it. A one-message frame and a runt together
  // therefore move MESSAGES and BAD_FRAMES by one each, and neither NO_MATCH
  // nor UNSUPPORTED.
  task automatic runt_after_frame(input int port);
    int          runt_lengths[3] = '{1, 5, 13};
    int          words[5]        = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h06};
    int          moves[5]        = '{2, 1, 1, 0, 0};
    string       names[5]        = '{"FRAMES", "BAD_FRAMES", "MESSAGES", "NO_MATCH", "UNSUPPORTED"};
    logic [31:0] counts_before[5];
    logic [31:0] counts_after[5];
    note("runts: frames of 1 to 13 bytes after a native and an NTSCF frame");
    set_nibble_filters(port, 1);
    wait_port_sent(port);
    #200;
    foreach (words[w]) begin
      reg_read(window_address(port, words[w]), counts_before[w]);
    end
    for (int first = 0; first < 2; first++) begin
      foreach (runt_lengths[i]) begin
        tb_message list[$];
        tb_frame   runt;
        string     what;

        // parsed frame, then the runt
        if (first == 0) begin
          send(native_frame(port, 16'h0800, 30), 8);
          what = "a native frame";
        end else begin
          list.push_back(make_can(KIND_CAN, 0, 29'h0000_0350 + 29'(i), 8, 32'h7E00_0000 + 32'(i)));
          send(ntscf_frame(port, list), 8);
          what = "an NTSCF frame";
        end
        runt = native_frame(port, 16'h9008, 0);
        while (runt.data.size() > runt_lengths[i]) begin
          void'(runt.data.pop_back());
        end
        send(runt, 8);
        wait_port_sent(port);
        #200;

        // both frames together
        foreach (words[w]) begin
          reg_read(window_address(port, words[w]), counts_after[w]);
          if (counts_after[w] - counts_before[w] != 32'(moves[w])) begin
            miss($sformatf("%s and a %0d-byte runt moved port %0d %s by %0d, expected %0d", what,
                           runt_lengths[i], port, names[w], counts_after[w] - counts_before[w], moves[w]));
          end
          counts_before[w] = counts_after[w];
        end
      end
    end
  endtask

  // ==========================================================================
  // Held messages with records after them
  // ==========================================================================
  // The short messages of a frame take channels 1 to 7 in order and each
  // CAN-XL message a channel of its own from 8 up, so that no guarded region
  // or ring refuses a record although the frames are not drained in between.
  function automatic tb_message held_can(int kind, int variant, int channel, int length);
    return make_can(kind, 0, 29'(12'h700 + 16 * variant + channel), length,
                    32'h4E1D_0000 + 32'(16 * variant + channel));
  endfunction

  function automatic tb_message held_xl(int variant, int channel, int length);
    return make_can_xl(11'(16 * variant + channel), 8'h4C, 8'h01, length, 32'h4E1D_0000 + 32'(16 * variant + channel));
  endfunction

  // Only a message of 457 to 476 bytes after another message may fill the
  // staging FIFO. Every frame here must arrive whole and leave ABORTED alone.
  task automatic held_message_then_record(input int port);
    int          ahead[6]  = '{0, 1, 2, 2, 4, 4};
    int          behind[6] = '{1, 1, 1, 2, 1, 2};
    tb_frame     frames[$];
    int          records[$];
    string       summaries[$];
    logic [31:0] aborted_before;
    logic [31:0] aborted_after;
    note("held: CAN-XL messages of 204 to 460 bytes with records after them");
    set_nibble_filters(port, 16);
    wait_port_sent(port);
    #200;
    reg_read(window_address(port, 8'h05), aborted_before);
    for (int variant = 0; variant < 7; variant++) begin
      tb_message list[$];
      int        count;

      // messages of the frame
      if (variant < 6) begin
        for (int m = 0; m < ahead[variant]; m++) begin
          list.push_back(held_can(KIND_CAN, variant, list.size() + 1, 8));
        end
        list.push_back(held_xl(variant, 8 + variant, (variant == 0) ? 460 : 456));
        for (int m = 0; m < behind[variant]; m++) begin
          list.push_back(held_can(KIND_CAN, variant, list.size() + 1, 8));
        end
      end else begin
        list.push_back(held_can(KIND_CAN_BRIEF, variant, 1, 7));
        list.push_back(held_xl(variant, 14, 204));
        list.push_back(held_xl(variant, 15, 428));
        list.push_back(held_can(KIND_CAN_BRIEF, variant, 4, 0));
        list.push_back(held_can(KIND_CAN_BRIEF, variant, 5, 8));
      end
      count = 0;
      foreach (list[m]) begin
        count += segment_count(list[m].payload.size());
      end
      records.push_back(count);
      summaries.push_back($sformatf("frame %s on port %0d", message_summary(list), port));

      // frame alone on the port, then ABORTED
      frames.push_back(ntscf_frame(port, list));
      send(frames[variant], 8);
      wait_port_sent(port);
      #200;
      reg_read(window_address(port, 8'h05), aborted_after);
      if (aborted_after != aborted_before) begin
        miss($sformatf("%s moved ABORTED by %0d, expected 0", summaries[variant], aborted_after - aborted_before));
      end
      aborted_before = aborted_after;
    end

    // every record listed
    wait_delivered(10000, "frames with held messages", port);
    foreach (frames[variant]) begin
      check_whole(frames[variant], records[variant], summaries[variant]);
    end
  endtask

  // ==========================================================================
  // Write skid behind a held message that fills the staging FIFO
  // ==========================================================================
  // A held CAN-XL message of 476 bytes first in its frame takes all 32
  // entries. The core clock is stopped, so no entry is freed, and both beats
  // of the 8-byte CAN message behind it must wait in the skid.
  task automatic skid_behind_held_message(input int port);
    tb_message   list[$];
    tb_frame     frame;
    logic [31:0] aborted_before;
    logic [31:0] aborted_after;
    note("skid: an 8-byte CAN message behind a 476-byte CAN-XL message, core clock stopped");
    set_channel_filters(port, '{9, 1});
    wait_port_sent(port);
    #200;
    reg_read(window_address(port, 8'h05), aborted_before);

    list.push_back(held_xl(7, 9, 476));
    list.push_back(held_can(KIND_CAN, 7, 1, 8));
    frame = ntscf_frame(port, list);
    clock_level[CLK_CORE] = 1'b0;
    clock_run[CLK_CORE]   = 0;
    send(frame, 8);
    wait_port_sent(port);
    wait_clock(port_clock(port), 20);
    clock_run[CLK_CORE] = 1;

    wait_delivered(10000, "messages behind a full staging FIFO", port);
    check_whole(frame, 4, $sformatf("frame %s on port %0d behind a full staging FIFO", message_summary(list), port));
    reg_read(window_address(port, 8'h05), aborted_after);
    if (aborted_after != aborted_before) begin
      miss($sformatf("port %0d: beats waiting in the skid moved ABORTED by %0d, expected 0", port,
                     aborted_after - aborted_before));
    end
  endtask

  // ==========================================================================
  // Skid slots behind a held message
  // ==========================================================================
  // The 8-byte CAN message and the 4-byte Brief message behind the held
  // CAN-XL message put three beats in the skid, so the CAN message's second
  // beat waits in slot 1 and the Brief beat moves through it. The two rounds
  // restart the core clock one port cycle apart to vary how long each beat
  // stays there.
  task automatic skid_slots_behind_held_message(input int port);
    logic [31:0] aborted_before;
    logic [31:0] aborted_after;
    note($sformatf("skid slots: three beats behind a 476-byte CAN-XL message on port %0d, core clock stopped",
                   port));
    set_channel_filters(port, '{9, 1, 2});
    wait_port_sent(port);
    #200;
    reg_read(window_address(port, 8'h05), aborted_before);

    for (int round = 0; round < 2; round++) begin
      tb_message list[$];
      tb_frame   frame;
      string     what;

      // held message and beats for the skid
      list.push_back(held_xl(10 + round, 9, 476));
      list.push_back(held_can(KIND_CAN, 10 + round, 1, 8));
      list.push_back(held_can(KIND_CAN_BRIEF, 10 + round, 2, 4));
      frame = ntscf_frame(port, list);
      what  = $sformatf("frame %s on port %0d, round %0d", message_summary(list), port, round);

      // core clock stopped while the frame arrives
      clock_level[CLK_CORE] = 1'b0;
      clock_run[CLK_CORE]   = 0;
      send(frame, 8);
      wait_port_sent(port);
      wait_clock(port_clock(port), 20 + round);
      clock_run[CLK_CORE] = 1;

      wait_delivered(10000, "beats through the skid slots", port);
      check_whole(frame, 5, what);
    end

    reg_read(window_address(port, 8'h05), aborted_after);
    if (aborted_after != aborted_before) begin
      miss($sformatf("port %0d: beats in the skid slots moved ABORTED by %0d, expected 0", port,
                     aborted_after - aborted_before));
    end
  endtask

  // ==========================================================================
  // Abort beat owed at a full staging FIFO on a quiet port
  // ==========================================================================
  // Both frames are sent with the core clock stopped. The CAN-XL message of
  // 470 bytes reaches the second frame's own CAN record and aborts its frame
  // while three of its beats wait in the skid, so the abort beat is still
  // owed when the clock returns and the port has gone quiet. The first
  // frame's record shares the second frame's batch on channel 3, which closes
  // only once the abort beat has ended that frame.
  task automatic abort_owed_on_quiet_port(input int port);
    tb_message   list[$];
    tb_frame     first;
    tb_frame     aborted;
    logic [31:0] aborted_before;
    logic [31:0] aborted_after;
    note("abort: a frame aborted at a full staging FIFO, core clock stopped, then no traffic");
    set_channel_filters(port, '{3, 9});
    wait_port_sent(port);
    #200;
    reg_read(window_address(port, 8'h05), aborted_before);

    list.push_back(held_can(KIND_CAN, 8, 3, 8));
    first = ntscf_frame(port, list);
    list.delete();
    list.push_back(held_can(KIND_CAN, 9, 3, 8));
    list.push_back(held_xl(9, 9, 470));
    aborted = ntscf_frame(port, list);
    clock_level[CLK_CORE] = 1'b0;
    clock_run[CLK_CORE]   = 0;
    send(first, 8);
    send(aborted, 8);
    wait_frame_taken(aborted);
    void'(withdraw_records(aborted.serial, 16 * port + 3));
    void'(withdraw_records(aborted.serial, 16 * port + 9));
    aborts_expected[port]++;
    wait_port_sent(port);
    wait_clock(port_clock(port), 20);
    clock_run[CLK_CORE] = 1;

    // no access to the port until the first frame is listed
    wait_delivered(10000, "record ahead of a frame aborted on a quiet port", port);
    check_whole(first, 1, $sformatf("frame ahead of an aborted frame on port %0d", port));
    check_none(aborted, $sformatf("frame aborted at the staging FIFO on port %0d", port));
    reg_read(window_address(port, 8'h05), aborted_after);
    if (aborted_after - aborted_before != 1) begin
      miss($sformatf("port %0d: a frame aborted at the staging FIFO moved ABORTED by %0d, expected 1", port,
                     aborted_after - aborted_before));
    end
  endtask

  // ==========================================================================
  // Core reset just after a frame's last beat
  // ==========================================================================
  localparam int RESET_FRAME_FULL = 0;
  localparam int RESET_FRAME_CUT  = 1;
  localparam int RESET_FRAME_GOOD = 2;

  // A frame aborted at the staging FIFO, a streaming message cut after its
  // first segment, or a good frame, with lengths drawn from port and round
  function automatic tb_frame reset_frame(int port, int round, int kind);
    tb_message   list[$];
    tb_frame     frame;
    int          cut;
    int unsigned tag;
    tag = 32'h9E00_0000 + 32'(256 * round + 16 * port);
    case (kind)
      RESET_FRAME_FULL: begin
        list.push_back(make_can(KIND_CAN, 0, 29'(16 * port + 1), 5 + (port + round) % 4, tag + 1));
        list.push_back(make_can_xl(11'(16 * port + 2), 8'h5E, 8'h02, 461 + (7 * port + 3 * round) % 16, tag + 2));
        frame = ntscf_frame(port, list);
      end
      RESET_FRAME_CUT: begin
        list.push_back(make_can_xl(11'(16 * port + 3), 8'h5E, 8'h03, 700 + (97 * port + 131 * round) % 801, tag + 3));
        frame = ntscf_frame(port, list);
        cut = SEGMENT_BYTES + 32 + (13 * port + 29 * round) % 150;
        while (frame.data.size() > 14 + 12 + 20 + cut) begin
          void'(frame.data.pop_back());
        end
        frame.add_fcs();
      end
      default: begin
        list.push_back(make_can(KIND_CAN, 1, 29'(16 * port + 4), (9 * port + 5 * round) % 65, tag + 4, 0, 1, 1, 0));
        list.push_back(make_can_xl(11'(16 * port + 5), 8'h5E, 8'h04, 20 + (37 * port + 23 * round) % 281, tag + 5));
        frame = ntscf_frame(port, list);
      end
    endcase
    return frame;
  endfunction

  // Every port sends one frame, the last beats of all ports fall within one
  // port clock cycle, and core_rst_n falls 0.2 to 1,500 ns after the last of
  // them. Each frame counts once in FRAMES, and an aborted one once in
  // ABORTED. A good frame counts in ABORTED only when the reset dropped one
  // of its records, which is excluded when every record was listed before
  // the reset. Otherwise the ports do not show where its records were, so
  // either count is accepted.
  task automatic core_reset_after_last_beat();
    real         distances[8] = '{0.2, 1.3, 2.6, 3.9, 8.0, 16.0, 25.0, 1500.0};
    string       kind_names[3] = '{"frame aborted at the staging FIFO", "frame cut in a streaming message",
                                   "good frame"};
    logic [31:0] frames_before [PORTS];
    logic [31:0] aborted_before [PORTS];
    note("core reset 0.2 to 1,500 ns after the last beat of a frame on every port");
    hold_all();
    for (int p = 0; p < PORTS; p++) begin
      port_profile[p] = PROFILE_NONE;
    end
    wait_ports_idle(10000);
    wait_delivered(20000, "traffic ahead of the core resets after a last beat");
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_read(window_address(p, 8'h00), frames_before[p]);
      reg_read(window_address(p, 8'h05), aborted_before[p]);
    end

    foreach (distances[round]) begin
      tb_frame        frames     [PORTS];
      tb_expect_frame entries    [PORTS];
      int             kinds      [PORTS];
      int             delivered  [PORTS];
      longint         start_edge [PORTS];
      longint         end_edge   [PORTS];
      bit             sent       [PORTS];
      bit             waiting;
      int             longest;
      realtime        reset_time;

      // frames and their start edges
      longest = 0;
      for (int p = 0; p < PORTS; p++) begin
        kinds[p]  = (p + round) % 3;
        frames[p] = reset_frame(p, round, kinds[p]);
        if ((frames[p].data.size() + 3) / 4 > longest) begin
          longest = (frames[p].data.size() + 3) / 4;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        end_edge[p]   = clock_edges[port_clock(p)] + longest + 2;
        start_edge[p] = end_edge[p] - (frames[p].data.size() + 3) / 4;
        sent[p]       = 0;
      end

      // A frame queued just after edge e of its port clock has its first beat
      // taken at edge e + 1. The port clocks share a period, but a clock that
      // was stopped and restarted has its own phase.
      do begin
        #0.4;
        waiting = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (!sent[p] && clock_edges[port_clock(p)] >= start_edge[p]) begin
            send(frames[p], 8);
            sent[p] = 1;
          end
          waiting |= !sent[p];
        end
      end while (waiting);
      do begin
        #0.05;
        waiting = 0;
        for (int p = 0; p < PORTS; p++) begin
          waiting |= clock_edges[port_clock(p)] < end_edge[p];
        end
      end while (waiting);

      // core reset after the last beats
      #(distances[round]);
      for (int p = 0; p < PORTS; p++) begin
        entries[p]   = expect_of(frames[p].serial);
        delivered[p] = (entries[p] == null) ? 0 : entries[p].delivered;
      end
      reset_time = $realtime;
      pulse_core_reset();
      wait_core_ready();
      write_core_registers();

      // FRAMES and ABORTED of each port
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] frames_after;
        logic [31:0] aborted_after;
        logic [31:0] aborted_move;
        realtime     distance;
        string       what;
        reg_read(window_address(p, 8'h00), frames_after);
        reg_read(window_address(p, 8'h05), aborted_after);
        aborted_move = aborted_after - aborted_before[p];
        if (entries[p] == null || !entries[p].ended || entries[p].end_time > reset_time) begin
          miss($sformatf("port %0d frame %0d had not ended before the core reset at %0.1f ns", p, frames[p].serial,
                         reset_time));
        end else begin
          distance = reset_time - entries[p].end_time;
          what = $sformatf("%s on port %0d, core reset %0.2f ns after its last beat", kind_names[kinds[p]], p,
                           distance);
          if (frames_after - frames_before[p] != 1) begin
            miss($sformatf("%s: FRAMES moved by %0d, expected 1", what, frames_after - frames_before[p]));
          end
          if (kinds[p] != RESET_FRAME_GOOD) begin
            if (aborted_move != 1) begin
              miss($sformatf("%s: ABORTED moved by %0d, expected 1", what, aborted_move));
            end
          end else if (delivered[p] == entries[p].records) begin
            if (aborted_move != 0) begin
              miss($sformatf("%s: ABORTED moved by %0d, expected 0 with every record listed", what, aborted_move));
            end
          end else if (aborted_move > 1) begin
            miss($sformatf("%s: ABORTED moved by %0d, expected 0 or 1", what, aborted_move));
          end
        end
        frames_before[p]  = frames_after;
        aborted_before[p] = aborted_after;
      end
    end
  endtask

  // ==========================================================================
  // Port clock restarts and switches at a frame start
  // ==========================================================================
  // Every beat offered while rx_tready was high at a rising edge must have
  // been taken, so the frame arrives whole, counts once in FRAMES and leaves
  // BAD_FRAMES alone.
  task automatic judge_clock_frame(input tb_frame frame, input string what, inout logic [31:0] frames_count,
                                   inout logic [31:0] bad_count);
    logic [31:0] frames_now;
    logic [31:0] bad_now;
    wait_port_sent(frame.port);
    wait_delivered(5000, what, frame.port);
    check_whole(frame, 1, what);
    reg_read(window_address(frame.port, 8'h00), frames_now);
    reg_read(window_address(frame.port, 8'h01), bad_now);
    if (frames_now - frames_count != 1 || bad_now != bad_count) begin
      miss($sformatf("%s: FRAMES moved by %0d and BAD_FRAMES by %0d, expected 1 and 0", what,
                     frames_now - frames_count, bad_now - bad_count));
    end
    frames_count = frames_now;
    bad_count    = bad_now;
  endtask

  // A 218-byte frame on port p with rx_tvalid high from the first rising edge
  // of its port clock: with the clock running, after a stop of 1 us, after a
  // switch to eth1g_clk_p, and after a switch to an eth1g_clk_p that starts
  // with it. Beats are judged at the rising edge, since rx_tready may change
  // at any time while the root hands over.
  task automatic port_clock_restart(input int port);
    tb_frame     frame;
    logic [31:0] frames_count;
    logic [31:0] bad_count;
    logic [31:0] status;
    int          fast_clock;
    int          slow_clock;
    string       what;
    note($sformatf("port clocks: frames from the first edge after a restart or switch of port %0d's clock", port));
    fast_clock = CLK_10G + port;
    slow_clock = CLK_1G + port;
    port_profile[port] = PROFILE_NONE;
    port_hold[port]    = 1;
    wait_port_sent(port);
    set_nibble_filters(port, 2);
    stream_exact[port] = 1;
    #200;
    reg_read(window_address(port, 8'h00), frames_count);
    reg_read(window_address(port, 8'h01), bad_count);

    // clock running
    frame = native_frame(port, 16'h9100, 200);
    send(frame, 8);
    judge_clock_frame(frame, $sformatf("frame on port %0d with its clock running", port), frames_count, bad_count);

    // Stopping the clock while it is high lets its last falling edge offer
    // the first beat, so that beat is waiting at the first rising edge.
    wait_clock(fast_clock, 1);
    clock_level[fast_clock] = 1'b0;
    clock_run[fast_clock]   = 0;
    frame = native_frame(port, 16'h9101, 200);
    send(frame, 8);
    #1000;
    reg_read(16'h0004, status);
    if (!status[16 + port]) begin
      miss($sformatf("status 0x%08h does not show port %0d clock stopped", status, port));
    end
    clock_run[fast_clock] = 1;
    what = $sformatf("frame from the first edge of eth10g_clk_%0d after a stop of 1 us", port);
    judge_clock_frame(frame, what, frames_count, bad_count);

    // switch just after a rising edge of eth1g_clk_p
    wait_clock(slow_clock, 1);
    port_clk_sel[port] = 1'b0;
    frame = native_frame(port, 16'h9100, 200);
    send(frame, 8);
    what = $sformatf("frame from the first edge of eth1g_clk_%0d after a switch", port);
    judge_clock_frame(frame, what, frames_count, bad_count);
    port_clk_sel[port] = 1'b1;
    #200;

    // The slow clock stays stopped long enough for the watch to declare it
    // stopped. The switch falls in a low phase of eth10g_clk_p, so the
    // stream sees no edge until eth1g_clk_p starts.
    clock_level[slow_clock] = 1'b0;
    clock_run[slow_clock]   = 0;
    #400;
    wait_clock(fast_clock, 1);
    #1.8;
    port_clk_sel[port]    = 1'b0;
    clock_run[slow_clock] = 1;
    frame = native_frame(port, 16'h9101, 200);
    send(frame, 8);
    what = $sformatf("frame from the first edge of eth1g_clk_%0d starting with a switch", port);
    judge_clock_frame(frame, what, frames_count, bad_count);
    port_clk_sel[port] = 1'b1;
    #200;

    stream_exact[port] = 0;
    port_hold[port]    = 0;
    port_profile[port] = PROFILE_LIGHT;
  endtask
