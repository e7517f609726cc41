// ============================================================================
// port_tests.svh : partition tests of staging room, counters and clocks
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  function automatic int segment_count(int payload);
    return (payload <= SEGMENT_BYTES) ? 1 : (payload + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  endfunction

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
