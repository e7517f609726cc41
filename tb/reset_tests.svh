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
        miss($sformatf("reg_ack %b in aon reset from %0.3f ns to %0.3f ns", reg_ack, ack_held_since, $realtime));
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
