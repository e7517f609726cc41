// ============================================================================
// flush_tests.svh : flush timeouts at the top of their range
// ============================================================================

  // ==========================================================================
  // Flush timeout near its maximum (test=flush)
  // ==========================================================================
  // At a divider of 1 a tick is one core cycle. One ACF CAN message goes to an
  // idle channel of each of four ports, after the tick count has run for a
  // random time. Each batch must be posted no earlier than its deadline, and
  // within one tick, two sweeper rounds at full load and 1 us after it.
  localparam int WRAP_PORTS        = 4;
  localparam int WRAP_ROUND_CYCLES = 128 * 32;

  task automatic flush_timeout_wrap(input int ticks);
    tb_frame frames [WRAP_PORTS];
    realtime sent   [WRAP_PORTS];
    int      global [WRAP_PORTS];
    int      logged [WRAP_PORTS];
    real     cycle_ns;
    realtime limit;
    bit      waiting;
    note($sformatf("flush timeout of %0d ticks at a divider of 1", ticks));
    hold_all();
    drain(20000);
    set_tick(1);
    set_flush(ticks);
    cycle_ns = real'(clock_high[CLK_CORE] + clock_low[CLK_CORE]) / 1000.0;
    #(real'(random_gen.range(200, 3000)));

    // one message on each port
    for (int i = 0; i < WRAP_PORTS; i++) begin
      tb_message list[$];
      int        port;
      port = 1 + 2 * i;
      set_nibble_filters(port, 2);
      list.push_back(make_can(KIND_CAN, 0, 29'h0000_0510 + 29'(i % 2), 8, 32'h4700_0000 + 32'(16 * ticks + i)));
      global[i] = 16 * port + filters[port].lookup(KIND_CAN, list[0].id);
      if (global[i] < 16 * port) begin
        miss($sformatf("port %0d has no filter entry for ID 0x%h", port, list[0].id));
        return;
      end
      logged[i] = posted_log[global[i]].size();
      frames[i] = ntscf_frame(port, list);
      sent[i]   = $realtime;
      send(frames[i], 8);
      #(real'(random_gen.range(100, 600)));
    end

    // the four batches
    limit = $realtime + real'(ticks + 1 + 2 * WRAP_ROUND_CYCLES) * cycle_ns + 1000.0;
    do begin
      #100;
      waiting = 0;
      for (int i = 0; i < WRAP_PORTS; i++) begin
        waiting |= (posted_log[global[i]].size() == logged[i]);
      end
    end while (waiting && $realtime < limit);

    for (int i = 0; i < WRAP_PORTS; i++) begin
      tb_expect_frame entry;
      realtime        posted;
      realtime        due;
      entry = expect_of(frames[i].serial);
      due   = sent[i] + real'(ticks) * cycle_ns;
      if (posted_log[global[i]].size() == logged[i]) begin
        miss($sformatf("channel %0d: no batch posted %0.1f us after its frame, deadline %0.1f us", global[i],
                       ($realtime - sent[i]) / 1000.0, (due - sent[i]) / 1000.0));
        continue;
      end
      posted = posted_log[global[i]][logged[i]].time_posted;
      note($sformatf("channel %0d: batch posted %0.2f us after its frame", global[i], (posted - sent[i]) / 1000.0));
      if (posted < due - cycle_ns || entry == null
          || posted > entry.end_time + real'(ticks + 1 + 2 * WRAP_ROUND_CYCLES) * cycle_ns + 1000.0) begin
        miss($sformatf("channel %0d: batch posted %0.2f us after its frame, deadline %0.2f us", global[i],
                       (posted - sent[i]) / 1000.0, (due - sent[i]) / 1000.0));
      end
    end
  endtask

  task automatic flush_timeouts_wrapped();
    flush_timeout_wrap(16'hFFF0);
    set_tick(45);
    set_flush(4);
  endtask
