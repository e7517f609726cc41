// ============================================================================
// reset_tests.svh : register, PCIe and core reset cases
// ============================================================================

  // ==========================================================================
  // reg_ack in an aon reset (test=registers)
  // ==========================================================================
  // reg_ack is judged at every change while aon_rst_n is low, from its fall at
  // power-up. As for pcie_tx_valid, a value that settles within its time step
  // is zero-delay logic, so only one that outlasts it is a miss.
  bit      ack_watch_on   = 0;
  realtime ack_held_since = -1.0;

  wire reg_ack_held = ack_watch_on && aon_rst_n !== 1'b1 && reg_ack !== 1'b0;

  always @(negedge aon_rst_n) begin
    ack_watch_on = (test_name == "registers");
  end

  always @(reg_ack_held) begin
    if (reg_ack_held) begin
      ack_held_since = $realtime;
    end else if (ack_held_since >= 0.0) begin
      if ($realtime > ack_held_since) begin
        miss($sformatf("reg_ack not low in aon reset from %0.3f ns to %0.3f ns", ack_held_since, $realtime));
      end
      ack_held_since = -1.0;
    end
  end

  always @(posedge reg_ack_held) begin
    #0.001;
    if (reg_ack_held && ack_held_since >= 0.0 && $realtime > ack_held_since) begin
      miss($sformatf("reg_ack %b in aon reset since %0.3f ns", reg_ack, ack_held_since));
      ack_held_since = -1.0;
    end
  end

  bit aon_reset_done;

  // The bench takes the answer at the falling edge inside the reg_ack pulse, so
  // the reset that follows it cuts no access.
  task automatic aon_reset_after_answer(input real delay_ns);
    while (reg_ack !== 1'b1) begin
      #0.1;
    end
    @(negedge g_clock[CLK_AON].clk);
    #(delay_ns);
    if (reg_ack !== 1'b1) begin
      miss($sformatf("reg_ack ended %0.2f ns after the falling edge inside it", delay_ns));
    end
    pulse_aon_reset();
    aon_reset_done = 1;
  endtask

  task automatic aon_reset_in_answer(input real delay_ns);
    logic [31:0] data;
    aon_reset_done = 0;
    fork
      aon_reset_after_answer(delay_ns);
    join_none
    reg_read(16'h0014, data);
    while (!aon_reset_done) begin
      #10;
    end
    wait_clock(CLK_AON, 3);
    reg_check(16'h0000, 32'h4D42_5801, "ID after an aon reset inside reg_ack");
  endtask

  task automatic aon_resets_in_answers();
    note("aon resets inside reg_ack pulses");
    for (int step = 0; step < 5; step++) begin
      aon_reset_in_answer(0.1 + 0.5 * real'(step));
    end
  endtask

  // ==========================================================================
  // Register access cut by a core reset (test=registers)
  // ==========================================================================
  localparam int CUT_PORT  = 3;
  localparam int CUT_ENTRY = 20;

  bit access_reset_done;

  // core_rst_n falls offset_ns after the given core_aon rising edge, counted
  // from the one that took reg_req.
  task automatic core_reset_after_request(input int edges, input real offset_ns);
    while (reg_req !== 1'b1) begin
      #0.1;
    end
    @(posedge g_clock[CLK_AON].clk);
    repeat (edges) begin
      @(posedge g_clock[CLK_AON].clk);
    end
    #(offset_ns);
    assert_core_reset();
    hold_core_reset();
    core_rst_n = 1'b1;
    access_reset_done = 1;
  endtask

  // A read of TICK_DIVIDER, or a write of a filter value word, meets a core
  // reset. A read without reg_err must return the value before the reset, and
  // a write without it must have landed, since the window keeps its filter
  // entries. One extra read beforehand flips the crossing's request toggle.
  task automatic core_reset_in_access(input bit write, input logic [31:0] value, input bit extra_read,
                                      input int edges, input real offset_ns);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] readback;
    bit          error;
    int          cycles;
    string       what;
    address = write ? window_address(CUT_PORT, 8'h40 + 4 * CUT_ENTRY) : 16'h0014;
    what    = $sformatf("0x%04h with core_rst_n %0.1f ns after core_aon edge %0d from reg_req", address, offset_ns,
                        edges);
    what    = write ? {"write of ", what} : {"read of ", what};
    if (!write) begin
      reg_write(16'h0014, value);
    end
    if (extra_read) begin
      reg_read(16'h0014, data);
    end

    access_reset_done = 0;
    fork
      core_reset_after_request(edges, offset_ns);
    join_none
    reg_access(write, address, value, data, error, cycles);
    while (!access_reset_done) begin
      #10;
    end
    wait_core_ready();

    if (write) begin
      wait_port_ready(CUT_PORT);
      reg_read(address, readback);
      config_cache[address]              = readback;
      filters[CUT_PORT].value[CUT_ENTRY] = readback;
      if (!error && readback !== value) begin
        miss($sformatf("%s: acknowledged without reg_err, the word reads 0x%08h instead of 0x%08h", what,
                       readback, value));
      end
    end else if (!error && data !== value) begin
      miss($sformatf("%s: acknowledged without reg_err with 0x%08h, the register held 0x%08h", what, data,
                     value));
    end

    // the crossing is free again
    reg_check(16'h0014, 32'd900, $sformatf("TICK_DIVIDER after the %s", what));
  endtask

  task automatic core_resets_in_accesses();
    note("core resets during register accesses");
    hold_all();
    wait_ports_idle(10000);
    for (int edges = 2; edges <= 5; edges++) begin
      for (int extra = 0; extra < 2; extra++) begin
        core_reset_in_access(0, 32'd900, extra, edges, 0.5);
        core_reset_in_access(0, 32'h0000_FFFF, extra, edges, 2.5);
        core_reset_in_access(1, 32'hC0DE_0000 + 32'(16 * edges + extra), extra, edges - 2, 1.5);
      end
    end
    write_core_registers();
  endtask

  // ==========================================================================
  // Descriptor ring across a PCIe reset (test=pcie)
  // ==========================================================================
  // With pcie_tx_ready low, one frame on every port closes two 1-beat batches
  // there, so batch writes and descriptors queue in the PCIe FIFO. The reset
  // drops them unwritten, and the first descriptor written after it must take
  // the ring entry that follows the last one written.
  task automatic pcie_reset_descriptor_ring();
    note("PCIe resets with descriptors queued");
    hold_all();
    wait_ports_idle(10000);
    set_tick(1);
    set_flush(4);
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      tb_frame     frame;
      tb_message   list[$];
      logic [63:0] expected;
      int          written;
      realtime     start;

      // queued behind ready low
      ready_mode = READY_NEVER;
      for (int p = 0; p < PORTS; p++) begin
        list.delete();
        list.push_back(make_can(KIND_CAN, 0, 29'h0000_0100 + 29'(16 * round), 8,
                                32'h4400_0000 + 32'(16 * round + p)));
        list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'h0000_0201 + 29'(16 * round), 4,
                                32'h4480_0000 + 32'(16 * round + p)));
        send(ntscf_frame(p, list), 8);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_port_sent(p);
      end
      #1000;
      if (dseq_loose || in_write) begin
        miss("descriptor ring position unknown before a PCIe reset");
      end
      expected = desc_base + 64'(dseq % (1 << desc_bits())) * 32;
      written  = descriptors_seen;

      assert_pcie_reset();
      hold_pcie_reset();
      ready_mode = READY_ALWAYS;
      pcie_rst_n = 1'b1;

      // one more frame
      list.delete();
      list.push_back(make_can(KIND_CAN, 0, 29'h0000_0300 + 29'(16 * round), 8, 32'h4500_0000 + 32'(round)));
      frame = ntscf_frame(2 + round % 5, list);
      send(frame, 8);

      start = $realtime;
      while (descriptors_seen == written && $realtime - start < 5000.0) begin
        #0.5;
      end
      if (descriptors_seen == written) begin
        miss("no descriptor written within 5 us of a PCIe reset");
      end else if (write_addr !== expected) begin
        miss($sformatf("first descriptor after a PCIe reset at 0x%h, expected 0x%h after the last one written",
                       write_addr, expected));
      end
      wait_delivered(5000, "frame after a PCIe reset with descriptors queued");
      check_whole(frame, 1, "frame after a PCIe reset with descriptors queued");
    end
    set_tick(90);
    finish_traffic(20000);
    check_posted_counts();
  endtask

  // ==========================================================================
  // PCIe resets just after a write was taken (test=pcie)
  // ==========================================================================
  // Each round sends one frame with one 8-byte CAN message, which gives one batch write of 2 beats and
  // then one descriptor. pcie_rst_n falls a swept time after the pcie_clk edge that took the descriptor's
  // beat, or after the edge that took the batch's last beat while pcie_tx_ready holds the descriptor
  // back. The bench counts a beat at the falling edge before it is taken, so no reset falls in that half
  // cycle.
  localparam int  SWEEP_DESCRIPTOR_STEPS = 27;
  localparam real SWEEP_DESCRIPTOR_NS    = 0.15;
  localparam int  SWEEP_BATCH_STEPS      = 14;
  localparam real SWEEP_BATCH_NS         = 0.3;
  localparam real SWEEP_FIRST_NS         = 0.05;

  bit          sweep_check_due;
  logic [63:0] sweep_expected;
  string       sweep_reset;
  logic [31:0] sweep_lost;
  logic [31:0] sweep_posted;
  logic [31:0] sweep_described;
  int          sweep_batches_seen;
  int          sweep_descriptors_seen;

  task automatic sweep_read_counters(output logic [31:0] lost, output logic [31:0] posted,
                                     output logic [31:0] described);
    reg_read(16'h0140, lost);
    reg_read(16'h0144, posted);
    reg_read(16'h0148, described);
  endtask

  // Sends the round's frame and returns once the batch write, and unless held the descriptor, was counted
  task automatic sweep_frame(input int round, input bit hold_descriptor, output bit taken);
    tb_message list[$];
    int        batches;
    int        descriptors;
    realtime   start;
    batches     = batches_seen;
    descriptors = descriptors_seen;
    list.push_back(make_can(KIND_CAN, 0, 29'h0000_0500 + 29'(16 * round), 8, 32'h4700_0000 + 32'(round)));
    send(ntscf_frame(round % PORTS, list), 8);

    start = $realtime;
    while (batches_seen == batches && $realtime - start < 5000.0) begin
      #0.1;
    end
    if (hold_descriptor) begin
      ready_mode = READY_NEVER;
    end else begin
      while (descriptors_seen == descriptors && $realtime - start < 5000.0) begin
        #0.1;
      end
    end
    taken = (batches_seen == batches + 1 && descriptors_seen == descriptors + int'(!hold_descriptor));
    if (!taken) begin
      miss($sformatf("descriptor sweep round %0d: %0d batch and %0d descriptor writes seen, expected 1 and %0d",
                     round, batches_seen - batches, descriptors_seen - descriptors, int'(!hold_descriptor)));
      ready_mode = READY_ALWAYS;
      return;
    end

    // first descriptor after the last reset
    if (!hold_descriptor && sweep_check_due) begin
      sweep_check_due = 0;
      if (write_addr !== sweep_expected) begin
        miss($sformatf("%s: first descriptor after it at 0x%h, expected 0x%h", sweep_reset, write_addr,
                       sweep_expected));
      end
    end
  endtask

  task automatic sweep_round(input int round, input bit on_batch, input real offset_ns);
    bit          taken;
    logic [31:0] lost;
    logic [31:0] posted;
    logic [31:0] described;
    sweep_frame(round, on_batch, taken);
    if (!taken) begin
      return;
    end
    sweep_reset = $sformatf("PCIe reset %0.2f ns after the pcie_clk edge that took %s", offset_ns,
                            on_batch ? "a batch write's last beat"
                                     : $sformatf("the descriptor at 0x%h", write_addr));

    // a reset after a held descriptor keeps the entry that the previous reset expects
    if (!sweep_check_due) begin
      if (dseq_loose) begin
        miss("descriptor ring position unknown before a PCIe reset");
      end
      sweep_expected  = desc_base + 64'(dseq % (1 << desc_bits())) * 32;
      sweep_check_due = 1;
    end

    @(posedge g_clock[CLK_PCIE].clk);
    #(offset_ns);
    assert_pcie_reset();
    hold_pcie_reset();
    ready_mode = READY_ALWAYS;
    pcie_rst_n = 1'b1;

    // every write taken before the reset counts as posted
    sweep_read_counters(lost, posted, described);
    if (posted - sweep_posted != 32'(batches_seen - sweep_batches_seen)
        || described - sweep_described != 32'(descriptors_seen - sweep_descriptors_seen)
        || lost != sweep_lost) begin
      miss($sformatf("%s: BATCHES_POSTED moved by %0d, DESCRIPTORS_POSTED by %0d and BATCHES_LOST by %0d, %s",
                     sweep_reset, posted - sweep_posted, described - sweep_described, lost - sweep_lost,
                     $sformatf("the controller took %0d batch and %0d descriptor writes",
                               batches_seen - sweep_batches_seen, descriptors_seen - sweep_descriptors_seen)));
    end
    sweep_lost             = lost;
    sweep_posted           = posted;
    sweep_described        = described;
    sweep_batches_seen     = batches_seen;
    sweep_descriptors_seen = descriptors_seen;
  endtask

  task automatic pcie_reset_descriptor_sweep();
    bit taken;
    note("PCIe resets swept across the edges that take a batch write and its descriptor");
    hold_all();
    wait_ports_idle(10000);
    ready_mode = READY_ALWAYS;
    set_tick(1);
    set_flush(4);
    sweep_check_due = 0;
    sweep_read_counters(sweep_lost, sweep_posted, sweep_described);
    sweep_batches_seen     = batches_seen;
    sweep_descriptors_seen = descriptors_seen;

    for (int step = 0; step < SWEEP_DESCRIPTOR_STEPS; step++) begin
      sweep_round(step, 0, SWEEP_FIRST_NS + SWEEP_DESCRIPTOR_NS * real'(step));
    end
    for (int step = 0; step < SWEEP_BATCH_STEPS; step++) begin
      sweep_round(SWEEP_DESCRIPTOR_STEPS + step, 1, SWEEP_FIRST_NS + SWEEP_BATCH_NS * real'(step));
    end
    sweep_frame(SWEEP_DESCRIPTOR_STEPS + SWEEP_BATCH_STEPS, 0, taken);
    set_tick(90);
    finish_traffic(20000);
  endtask

  // ==========================================================================
  // Core reset held by a stalled write (test=resets)
  // ==========================================================================
  // One 1-beat batch of every port queues behind pcie_tx_ready low, and ready
  // lets one or two writes through. core_rst_n falls 10 to 20 ns after the last
  // of them while the next write is offered, so pcie_tx holds the core domain
  // in reset until a PCIe reset frees it. No batch is read from the rings after
  // the core reset, so all three write counters must then read 0.
  localparam int STALL_ROUNDS = 8;

  task automatic core_reset_behind_stalled_write(input int writes, input real before_ns, input int release_ns,
                                                 input real phase_ns);
    logic [31:0] status;
    logic [31:0] lost;
    logic [31:0] posted;
    logic [31:0] descriptors;
    int          target;
    realtime     start;

    // backlog behind ready low
    ready_mode = READY_NEVER;
    for (int p = 0; p < PORTS; p++) begin
      tb_message list[$];
      list.push_back(make_can(KIND_CAN, 0, 29'h0000_0400 + 29'(p), 8, 32'h4600_0000 + frame_serial));
      send(ntscf_frame(p, list), 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    #400;

    // The bench takes a beat at the falling edge before the rising edge that
    // transfers it, so the last write ends 1 ns after it is counted.
    target = batches_seen + descriptors_seen + writes;
    ready_mode = READY_ALWAYS;
    start = $realtime;
    while (batches_seen + descriptors_seen < target && $realtime - start < 1000.0) begin
      #0.1;
    end
    ready_mode = READY_NEVER;
    #(1.0 + before_ns);
    if (batches_seen + descriptors_seen != target || pcie_tx_valid !== 1'b1) begin
      miss($sformatf("stalled write: %0d of %0d writes let through, pcie_tx_valid %b at the core reset",
                     batches_seen + descriptors_seen - target + writes, writes, pcie_tx_valid));
    end

    // core reset held by the stalled write
    assert_core_reset();
    hold_core_reset();
    core_rst_n = 1'b1;
    wait_clock(CLK_AON, 8);
    reg_read(16'h0004, status);
    if (!status[0]) begin
      miss($sformatf("core domain out of reset with a write stalled, status 0x%08h", status));
    end

    // freed by a PCIe reset
    #(real'(release_ns));
    @(posedge g_clock[CLK_PCIE].clk);
    #(phase_ns);
    assert_pcie_reset();
    ready_mode = READY_ALWAYS;
    hold_pcie_reset();
    pcie_rst_n = 1'b1;
    wait_core_ready();
    #200;
    reg_read(16'h0140, lost);
    reg_read(16'h0144, posted);
    reg_read(16'h0148, descriptors);
    if (lost != 0 || posted != 0 || descriptors != 0) begin
      miss($sformatf("core domain freed after %0d ns: BATCHES_LOST %0d, BATCHES_POSTED %0d, DESCRIPTORS_POSTED %0d",
                     release_ns, lost, posted, descriptors));
    end
    write_core_registers();
  endtask

  task automatic core_resets_behind_stalled_writes();
    note("core resets behind a stalled write, released by a PCIe reset");
    hold_all();
    wait_ports_idle(10000);
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, 1);
    end
    set_tick(9);
    set_flush(4);
    for (int round = 0; round < STALL_ROUNDS; round++) begin
      core_reset_behind_stalled_write(1 + round % 2, 10.0 + 1.4 * real'(round),
                                      (round == STALL_ROUNDS - 1) ? 1500 : 100 + 50 * round, 0.25 * real'(round));
    end
    set_tick(90);
    set_flush(8);
  endtask

  // ==========================================================================
  // Core reset inside a sweep wave (test=resets)
  // ==========================================================================
  // Each of the 128 channels holds one open batch of one Brief record, under
  // a flush timeout far longer than the part. The timeout then drops to one
  // tick, so all 128 batches expire together and the sweeper closes those of
  // consecutive channels in consecutive core cycles (Block Specification,
  // section 4.3). core_rst_n falls once the first batch of the wave has been
  // written over PCIe, about 20 core cycles into the wave of 128, so a close
  // is on its way into the close queue at the reset.
  //
  // A core reset empties the close queue (section 8.2), so no entry from
  // before it may reach the queues afterwards, and the counts of each port's
  // markers start again from zero. The part then checks that a good frame of
  // port 0 sends its marker through the express queue. PCIe is held off
  // while five other ports fill the PCIe FIFO. Port 0 sends one frame of 50
  // Brief records: the head of the eighth record on local channel 1 closes a
  // pending batch P of the first seven, and the frame goes on over six more
  // channels without a close. Meanwhile the seven other ports each close a
  // pending batch of their own local channel 1, behind P in the close queue.
  // Port 0's frame ends good and restores nothing, and no marker of port 0
  // waits in the close queue, so its marker takes the express queue, which
  // egress reads while PCIe is still held off. P is then sent as a committed
  // batch (section 4.3) and gets its descriptor entry in data order (section
  // 3.3), ahead of the other ports' batches written after it. A marker that
  // took the close queue would release P only after those batches had been
  // listed.
  localparam int WAVE_FLUSH_TICKS = 60000;
  localparam int WAVE_PORT        = 0;

  task automatic core_reset_in_sweep_wave();
    tb_message list[$];
    int        flush_before;
    int        seen;
    realtime   start;
    note("core reset while the sweeper closes 128 batches");
    hold_all();
    for (int p = 0; p < PORTS; p++) begin
      port_profile[p] = PROFILE_NONE;
    end
    wait_ports_idle(10000);
    ready_mode = READY_ALWAYS;
    wait_delivered(20000, "traffic ahead of the sweep wave");
    flush_before = flush_ticks;
    set_flush(WAVE_FLUSH_TICKS);
    for (int p = 0; p < PORTS; p++) begin
      set_nibble_filters(p, LOCAL_CHANNELS);
    end

    // one record on every channel
    for (int p = 0; p < PORTS; p++) begin
      list.delete();
      for (int c = 0; c < LOCAL_CHANNELS; c++) begin
        list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(12'h500 + c), 8, 32'h5E_0000 + 32'(16 * p + c)));
      end
      send(ntscf_frame(p, list), 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    #1000;

    // the wave, cut by a core reset at its first write
    seen = batches_seen;
    set_flush(1);
    start = $realtime;
    while (batches_seen == seen && $realtime - start < 5000.0) begin
      #0.1;
    end
    if (batches_seen == seen) begin
      miss("sweep wave: no batch written within 5 us of the timeout's drop to one tick");
    end
    assert_core_reset();
    hold_core_reset();
    core_rst_n = 1'b1;
    wait_core_ready();
    flush_ticks = flush_before;
    write_core_registers();
    express_marker_after_reset();
  endtask

  task automatic express_marker_after_reset();
    tb_message      list[$];
    tb_frame        frames[$];
    tb_frame        frame;
    int             posted_from [PORTS];
    tb_posted       own;
    tb_posted       other;
    note($sformatf("sweep wave: port %0d's marker after the core reset", WAVE_PORT));
    for (int p = 0; p < PORTS; p++) begin
      posted_from[p] = posted_log[16 * p + 1].size();
    end

    // PCIe FIFO filled by five other ports
    ready_mode = READY_NEVER;
    for (int step = 1; step <= 5; step++) begin
      frames.push_back(fill_frame((WAVE_PORT + step) % PORTS, 32'h5E_1000 + 32'(16 * step)));
      send(frames[$], 8);
    end
    #800;

    // port 0's frame: a pending close on channel 1, then six more channels
    list.delete();
    for (int m = 0; m < 8; m++) begin
      list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(12'h300 + 16 * m + 1), 8, 32'h5E_2000 + 32'(m)));
    end
    for (int c = 2; c < 8; c++) begin
      for (int m = 0; m < 7; m++) begin
        list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(12'h300 + 16 * m + c), 8, 32'h5E_2100 + 32'(16 * c + m)));
      end
    end
    frame = ntscf_frame(WAVE_PORT, list);
    send(frame, 8);
    #250;

    // a pending close on channel 1 of every other port, behind port 0's
    for (int step = 1; step < PORTS; step++) begin
      list.delete();
      for (int m = 0; m < 8; m++) begin
        list.push_back(make_can(KIND_CAN_BRIEF, 0, 29'(12'h300 + 16 * m + 1), 8, 32'h5E_3000 + 32'(16 * step + m)));
      end
      frames.push_back(ntscf_frame((WAVE_PORT + step) % PORTS, list));
      send(frames[$], 8);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p);
    end
    #300;
    ready_mode = READY_ALWAYS;
    wait_delivered(20000, "frames after the core reset in a sweep wave");
    check_whole(frame, 50, $sformatf("port %0d's frame after the core reset in a sweep wave", WAVE_PORT));
    foreach (frames[f]) begin
      check_whole(frames[f], (f < 5) ? 7 : 8, $sformatf("frame %0d of port %0d after the core reset in a sweep wave",
                                                        f, frames[f].port));
    end

    // port 0's pending batch is listed in data order
    if (posted_log[16 * WAVE_PORT + 1].size() <= posted_from[WAVE_PORT]) begin
      miss($sformatf("sweep wave: no batch of channel %0d posted after the core reset", 16 * WAVE_PORT + 1));
      return;
    end
    own = posted_log[16 * WAVE_PORT + 1][posted_from[WAVE_PORT]];
    if (!own.listed) begin
      miss($sformatf("sweep wave: channel %0d's pending batch (write %0d) was never listed", 16 * WAVE_PORT + 1,
                     own.write_number));
      return;
    end
    for (int step = 1; step < PORTS; step++) begin
      int port;
      port = (WAVE_PORT + step) % PORTS;
      if (posted_log[16 * port + 1].size() <= posted_from[port]) begin
        miss($sformatf("sweep wave: no batch of channel %0d posted after the core reset", 16 * port + 1));
        continue;
      end
      other = posted_log[16 * port + 1][posted_from[port]];
      if (other.write_number < own.write_number) begin
        miss($sformatf("sweep wave: channel %0d's batch was written ahead of channel %0d's (writes %0d and %0d)",
                       16 * port + 1, 16 * WAVE_PORT + 1, other.write_number, own.write_number));
      end else if (other.listed && other.list_number < own.list_number) begin
        miss({$sformatf("sweep wave: channel %0d (write %0d) listed ahead of channel %0d (write %0d)", 16 * port + 1,
                        other.write_number, 16 * WAVE_PORT + 1, own.write_number),
              ", whose marker took the express queue"});
      end
    end
  endtask
