// ============================================================================
// port_tests.svh : partition tests of staging room, counters and clocks
// ============================================================================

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
