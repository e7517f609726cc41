// ============================================================================
// darkhan_mbx_tb.sv : self-checking top-level testbench
// ============================================================================
module darkhan_mbx_tb;

  import mbx_pkg::*;
  import mbx_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Index 0 core_pll, 1 core_aon, 2 pcie_clk, 3 scan_clk, 4 + p eth10g_clk_p, 12 + p eth1g_clk_p
  localparam int CLOCKS     = 20;
  localparam int CLK_CORE   = 0;
  localparam int CLK_AON    = 1;
  localparam int CLK_PCIE   = 2;
  localparam int CLK_SCAN   = 3;
  localparam int CLK_10G    = 4;
  localparam int CLK_1G     = 12;

  int     clock_high  [CLOCKS];
  int     clock_low   [CLOCKS];
  int     clock_phase [CLOCKS];
  bit     clock_run   [CLOCKS];
  bit     clock_level [CLOCKS];
  longint clock_edges [CLOCKS];

  // Tasks wait on the edge counters by polling, since an event control on a
  // clock chosen at run time slows the simulation down for every clock.
  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    logic clk = 1'b0;

    initial begin
      while (clock_high[c] == 0) begin
        #1;
      end
      #(real'(clock_phase[c]) / 1000.0);
      forever begin
        if (!clock_run[c]) begin
          clk = clock_level[c];
          while (!clock_run[c]) begin
            #1;
          end
        end
        clk = 1'b1;
        clock_edges[c]++;
        #(real'(clock_high[c]) / 1000.0);
        clk = 1'b0;
        #(real'(clock_low[c]) / 1000.0);
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         core_clk_sel;
  logic [7:0]   port_clk_sel;
  logic         core_rst_n;
  logic         aon_rst_n;
  logic         pcie_rst_n;
  logic         port_rst_n   [PORTS];

  logic         rx_tready    [PORTS];

  logic         pcie_tx_valid;
  logic         pcie_tx_ready = 1'b0;
  logic [255:0] pcie_tx_data;
  logic         pcie_tx_first;
  logic         pcie_tx_last;
  logic [63:0]  pcie_tx_addr;
  logic [3:0]   pcie_tx_len;
  logic [1:0]   pcie_tx_kind;

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;

  logic         scan_mode;
  logic         scan_en;
  logic [31:0]  scan_out_port;
  logic [7:0]   scan_out_top;

  darkhan_mbx dut (
    .core_pll      (g_clock[CLK_CORE].clk),
    .core_aon      (g_clock[CLK_AON].clk),
    .pcie_clk      (g_clock[CLK_PCIE].clk),
    .scan_clk      (g_clock[CLK_SCAN].clk),
    .eth10g_clk_0  (g_clock[CLK_10G + 0].clk),
    .eth10g_clk_1  (g_clock[CLK_10G + 1].clk),
    .eth10g_clk_2  (g_clock[CLK_10G + 2].clk),
    .eth10g_clk_3  (g_clock[CLK_10G + 3].clk),
    .eth10g_clk_4  (g_clock[CLK_10G + 4].clk),
    .eth10g_clk_5  (g_clock[CLK_10G + 5].clk),
    .eth10g_clk_6  (g_clock[CLK_10G + 6].clk),
    .eth10g_clk_7  (g_clock[CLK_10G + 7].clk),
    .eth1g_clk_0   (g_clock[CLK_1G + 0].clk),
    .eth1g_clk_1   (g_clock[CLK_1G + 1].clk),
    .eth1g_clk_2   (g_clock[CLK_1G + 2].clk),
    .eth1g_clk_3   (g_clock[CLK_1G + 3].clk),
    .eth1g_clk_4   (g_clock[CLK_1G + 4].clk),
    .eth1g_clk_5   (g_clock[CLK_1G + 5].clk),
    .eth1g_clk_6   (g_clock[CLK_1G + 6].clk),
    .eth1g_clk_7   (g_clock[CLK_1G + 7].clk),
    .core_clk_sel  (core_clk_sel),
    .port_clk_sel  (port_clk_sel),
    .core_rst_n    (core_rst_n),
    .aon_rst_n     (aon_rst_n),
    .pcie_rst_n    (pcie_rst_n),
    .port_rst_n_0  (port_rst_n[0]),
    .port_rst_n_1  (port_rst_n[1]),
    .port_rst_n_2  (port_rst_n[2]),
    .port_rst_n_3  (port_rst_n[3]),
    .port_rst_n_4  (port_rst_n[4]),
    .port_rst_n_5  (port_rst_n[5]),
    .port_rst_n_6  (port_rst_n[6]),
    .port_rst_n_7  (port_rst_n[7]),
    .rx0_tdata     (g_stream[0].tdata),
    .rx0_tkeep     (g_stream[0].tkeep),
    .rx0_tvalid    (g_stream[0].tvalid),
    .rx0_tlast     (g_stream[0].tlast),
    .rx0_tuser     (g_stream[0].tuser),
    .rx0_tready    (rx_tready[0]),
    .rx1_tdata     (g_stream[1].tdata),
    .rx1_tkeep     (g_stream[1].tkeep),
    .rx1_tvalid    (g_stream[1].tvalid),
    .rx1_tlast     (g_stream[1].tlast),
    .rx1_tuser     (g_stream[1].tuser),
    .rx1_tready    (rx_tready[1]),
    .rx2_tdata     (g_stream[2].tdata),
    .rx2_tkeep     (g_stream[2].tkeep),
    .rx2_tvalid    (g_stream[2].tvalid),
    .rx2_tlast     (g_stream[2].tlast),
    .rx2_tuser     (g_stream[2].tuser),
    .rx2_tready    (rx_tready[2]),
    .rx3_tdata     (g_stream[3].tdata),
    .rx3_tkeep     (g_stream[3].tkeep),
    .rx3_tvalid    (g_stream[3].tvalid),
    .rx3_tlast     (g_stream[3].tlast),
    .rx3_tuser     (g_stream[3].tuser),
    .rx3_tready    (rx_tready[3]),
    .rx4_tdata     (g_stream[4].tdata),
    .rx4_tkeep     (g_stream[4].tkeep),
    .rx4_tvalid    (g_stream[4].tvalid),
    .rx4_tlast     (g_stream[4].tlast),
    .rx4_tuser     (g_stream[4].tuser),
    .rx4_tready    (rx_tready[4]),
    .rx5_tdata     (g_stream[5].tdata),
    .rx5_tkeep     (g_stream[5].tkeep),
    .rx5_tvalid    (g_stream[5].tvalid),
    .rx5_tlast     (g_stream[5].tlast),
    .rx5_tuser     (g_stream[5].tuser),
    .rx5_tready    (rx_tready[5]),
    .rx6_tdata     (g_stream[6].tdata),
    .rx6_tkeep     (g_stream[6].tkeep),
    .rx6_tvalid    (g_stream[6].tvalid),
    .rx6_tlast     (g_stream[6].tlast),
    .rx6_tuser     (g_stream[6].tuser),
    .rx6_tready    (rx_tready[6]),
    .rx7_tdata     (g_stream[7].tdata),
    .rx7_tkeep     (g_stream[7].tkeep),
    .rx7_tvalid    (g_stream[7].tvalid),
    .rx7_tlast     (g_stream[7].tlast),
    .rx7_tuser     (g_stream[7].tuser),
    .rx7_tready    (rx_tready[7]),
    .pcie_tx_valid (pcie_tx_valid),
    .pcie_tx_ready (pcie_tx_ready),
    .pcie_tx_data  (pcie_tx_data),
    .pcie_tx_first (pcie_tx_first),
    .pcie_tx_last  (pcie_tx_last),
    .pcie_tx_addr  (pcie_tx_addr),
    .pcie_tx_len   (pcie_tx_len),
    .pcie_tx_kind  (pcie_tx_kind),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in_port  (32'h0),
    .scan_out_port (scan_out_port),
    .scan_in_top   (8'h00),
    .scan_out_top  (scan_out_top)
  );

  // ==========================================================================
  // Run state and misses
  // ==========================================================================
  string    test_name;
  int       seed;
  tb_random random_gen;
  int       misses;
  bit       finished;

  function automatic void miss(string text);
    misses++;
    if (misses <= 100) begin
      $display("MISS %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    finished = 1;
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses in test=%s", misses, test_name);
      $error("test=%s failed with %0d misses", test_name, misses);
    end
    $finish;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  // Requests leave on the falling edge of core_aon and answers are sampled there,
  // clear of the edge on which the register block acts. In shift mode the port
  // runs on scan_clk, so the bench switches to that clock while reg_on_scan is set.
  bit          reg_on_scan;
  wire         reg_clk = reg_on_scan ? g_clock[CLK_SCAN].clk : g_clock[CLK_AON].clk;
  bit          reg_cmd_pending;
  bit          reg_cmd_done;
  bit          reg_cmd_write;
  logic [15:0] reg_cmd_addr;
  logic [31:0] reg_cmd_wdata;
  logic [31:0] reg_answer_data;
  bit          reg_answer_err;
  int          reg_answer_cycles;
  bit          reg_outstanding;
  bit          reg_lock;
  bit          aon_released;
  int          reg_accesses;

  always @(negedge reg_clk) begin
    if (reg_outstanding) begin
      reg_answer_cycles++;
    end
    // The register port is judged only once its first reset has been released.
    if (aon_released && aon_rst_n === 1'b1 && reg_ack === 1'b1) begin
      if (!reg_outstanding) begin
        miss($sformatf("reg_ack without a request outstanding (address 0x%04h)", reg_addr));
      end else begin
        reg_outstanding = 0;
        reg_answer_data = reg_rdata;
        reg_answer_err  = reg_err;
        reg_cmd_done    = 1;
      end
    end
    if (aon_released && aon_rst_n === 1'b1 && reg_ack !== 1'b1 && reg_ack !== 1'b0) begin
      miss("reg_ack unknown out of reset");
    end
    if (reg_cmd_pending && !reg_outstanding) begin
      reg_req           <= 1'b1;
      reg_we            <= reg_cmd_write;
      reg_addr          <= reg_cmd_addr;
      reg_wdata         <= reg_cmd_wdata;
      reg_cmd_pending   = 0;
      reg_outstanding   = 1;
      reg_answer_cycles = 0;
    end else begin
      reg_req <= 1'b0;
    end
  end

  // Access with a timeout; cycles counts core_aon cycles from request to answer
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int cycles,
                            input bit answer_due = 1);
    int waited;
    while (reg_lock) begin
      #1;
    end
    reg_lock        = 1;
    reg_cmd_write   = write;
    reg_cmd_addr    = address;
    reg_cmd_wdata   = wdata;
    reg_cmd_done    = 0;
    reg_cmd_pending = 1;
    waited          = 0;
    while (!reg_cmd_done && waited < 400) begin
      #(real'(clock_high[CLK_AON] + clock_low[CLK_AON]) / 1000.0);
      waited++;
    end
    if (!reg_cmd_done) begin
      if (answer_due) begin
        miss($sformatf("register %s of 0x%04h got no answer", write ? "write" : "read", address));
      end
      reg_outstanding = 0;
      reg_cmd_pending = 0;
      error = 1;
      rdata = '0;
      cycles = waited;
    end else begin
      error  = reg_answer_err;
      rdata  = reg_answer_data;
      cycles = reg_answer_cycles;
    end
    reg_accesses++;
    reg_lock = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    reg_access(1, address, data, rdata, error, cycles);
    if (error) begin
      miss($sformatf("write of 0x%08h to 0x%04h ended with reg_err", data, address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int cycles;
    reg_access(0, address, '0, data, error, cycles);
    if (error) begin
      miss($sformatf("read of 0x%04h ended with reg_err", address));
    end
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      miss($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // An access that must end with reg_err within a few core_aon cycles
  task automatic reg_expect_refused(input bit write, input logic [15:0] address, input string what);
    logic [31:0] data;
    bit          error;
    int          cycles;
    reg_access(write, address, 32'h0000_0011, data, error, cycles);
    if (!error) begin
      miss($sformatf("%s: access to 0x%04h was not refused", what, address));
    end else if (cycles > 8) begin
      miss($sformatf("%s: refusal of 0x%04h took %0d core_aon cycles", what, address, cycles));
    end
  endtask

  function automatic logic [15:0] window_address(int port, int word);
    return 16'(32'h2000 + 32'h400 * port + 4 * word);
  endfunction

  // ==========================================================================
  // Host-side register mirror
  // ==========================================================================
  logic [63:0] data_base;
  logic [63:0] desc_base;
  int          slot_log2;
  int          desc_log2;
  int          flush_ticks;
  int          tick_cycles;
  bit          bases_loose;

  // Slot and descriptor sizes outside their ranges act as the nearest limit
  function automatic int slot_bits();
    return (slot_log2 < 6) ? 6 : (slot_log2 > 8) ? 8 : slot_log2;
  endfunction

  function automatic int desc_bits();
    return (desc_log2 < 1) ? 1 : (desc_log2 > 12) ? 12 : desc_log2;
  endfunction

  task automatic write_core_registers();
    reg_write(16'h0010, 32'(flush_ticks));
    reg_write(16'h0014, 32'(tick_cycles));
    reg_write(16'h0020, data_base[31:0]);
    reg_write(16'h0024, data_base[63:32]);
    reg_write(16'h0028, 32'(slot_log2));
    reg_write(16'h002C, desc_base[31:0]);
    reg_write(16'h0030, desc_base[63:32]);
    reg_write(16'h0034, 32'(desc_log2));
    bases_loose = 0;
  endtask

  // ==========================================================================
  // Filter tables
  // ==========================================================================
  tb_filter    filters        [PORTS];
  tb_filter    filters_before [PORTS];
  bit          filter_unknown [PORTS];
  bit          filter_moving  [PORTS];
  logic [31:0] config_cache   [logic [15:0]];

  // Writes that repeat the last value written since the port's last reset are skipped.
  task automatic config_write(input logic [15:0] address, input logic [31:0] data);
    if (config_cache.exists(address) && config_cache[address] == data) begin
      return;
    end
    reg_write(address, data);
    config_cache[address] = data;
  endtask

  function automatic logic [31:0] filter_control(int kind_value, int kind_mask, int channel, bit enable);
    return {enable, 19'd0, 4'(channel), 4'd0, 2'(kind_mask), 2'(kind_value)};
  endfunction

  // The value word is left alone under an all-zero mask, where it takes no part in the match.
  task automatic set_filter(input int port, input int entry, input logic [31:0] value, input logic [31:0] mask,
                            input logic [31:0] control);
    if (mask != '0) begin
      config_write(window_address(port, 8'h40 + 4 * entry + 0), value);
    end
    config_write(window_address(port, 8'h40 + 4 * entry + 1), mask);
    config_write(window_address(port, 8'h40 + 4 * entry + 2), control);
    filters[port].value[entry]   = value;
    filters[port].mask[entry]    = mask;
    filters[port].control[entry] = control;
  endtask

  task automatic disable_filter(input int port, input int entry);
    logic [15:0] address;
    address = window_address(port, 8'h40 + 4 * entry + 2);
    if (!(config_cache.exists(address) && config_cache[address][31] == 1'b0)) begin
      config_write(address, 32'h0);
    end
    filters[port].control[entry] = 32'h0;
  endtask

  // Messages whose ID ends in c go to channel c, through entry channels - 1 - c, so that entry numbers and
  // channels differ; one channel takes every message
  task automatic set_nibble_filters(input int port, input int channels);
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      if (e == 0 && channels == 1) begin
        set_filter(port, 0, 32'h0, 32'h0, filter_control(0, 0, 0, 1));
      end else if (e < channels) begin
        set_filter(port, e, 32'(channels - 1 - e), 32'h0000_000F, filter_control(0, 0, channels - 1 - e, 1));
      end else begin
        disable_filter(port, e);
      end
    end
    filter_unknown[port] = 0;
  endtask

  // A port reset disables every entry and leaves value and mask undefined.
  function automatic void forget_filters(int port);
    logic [15:0] stale[$];
    foreach (config_cache[address]) begin
      if (address >= window_address(port, 0) && address < window_address(port + 1, 0)) begin
        stale.push_back(address);
      end
    end
    foreach (stale[i]) begin
      config_cache.delete(stale[i]);
    end
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      config_cache[window_address(port, 8'h40 + 4 * e + 2)] = 32'h0;
    end
    filter_unknown[port] = 1;
  endfunction

  task automatic wait_port_ready(input int port);
    logic [31:0] data;
    bit          error;
    int          cycles;
    int          tries;
    tries = 0;
    do begin
      reg_access(0, window_address(port, 8'h07), '0, data, error, cycles);
      tries++;
    end while ((error || data[0]) && tries < 400);
    if (error || data[0]) begin
      miss($sformatf("port %0d stays in reset", port));
    end
  endtask

  // A port reset disables every entry, also the one written last before it
  task automatic check_filters_disabled(input int port);
    logic [31:0] data;
    wait_port_ready(port);
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      if (filters[port].control[e][31]) begin
        reg_read(window_address(port, 8'h40 + 4 * e + 2), data);
        if (data[31]) begin
          miss($sformatf("port %0d entry %0d still enabled after a port reset: 0x%08h", port, e, data));
        end
      end
    end
  endtask

  // After a port reset the enabled entries are written again from the mirror
  task automatic restore_filters(input int port);
    wait_port_ready(port);
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      if (filters[port].control[e][31]) begin
        set_filter(port, e, filters[port].value[e], filters[port].mask[e], filters[port].control[e]);
      end
    end
    filter_unknown[port] = 0;
  endtask

  // ==========================================================================
  // Expectations
  // ==========================================================================
  tb_record         expected       [CHANNELS][$];
  tb_expect_frame   frames_all     [$];
  tb_expect_message messages_all   [$];
  tb_expect_frame   frames_recent  [PORTS][$];
  bit               drops_allowed  [PORTS];
  int               drops_expected [PORTS];
  int               aborts_expected [PORTS];
  int               expect_nomatch [PORTS];
  int               expect_unsupported [PORTS];
  int               expect_frames  [PORTS];
  int               expect_bad     [PORTS];
  int               expect_parsed  [PORTS];
  int               frames_odd     [PORTS];
  int               bad_nomatch    [PORTS];
  int               cut_parsed     [PORTS];
  int unsigned      frame_serial;
  tb_parse          parser;
  int unsigned      sent_records   [longint unsigned][$];
  int               port_resets    [PORTS];
  bit               port_cut       [PORTS];

  // Every record that a frame could post, whatever its verdict, with the serials of the frames that sent it
  function automatic void note_sent(tb_record records[$], int unsigned serial);
    foreach (records[i]) begin
      sent_records[record_key(records[i].beats)].push_back(serial);
    end
  endfunction

  // Records of the parsed messages that no expectation holds, on each channel that the filter may give
  function automatic void note_parsed(int port, int unsigned serial, const ref byte_list_t data,
                                      input bit messages);
    tb_message list[$];
    if (messages) begin
      list = parser.messages;
    end

    // a message cut by the frame end posts the segments it has finished
    if (parser.cut != null) begin
      tb_message cut;
      cut = new(parser.cut.kind);
      cut.id    = parser.cut.id;
      cut.flags = parser.cut.flags;
      for (int i = parser.cut_start; i < data.size() - 4; i++) begin
        cut.payload.push_back(data[i]);
      end
      list.push_back(cut);
    end
    foreach (list[m]) begin
      tb_record records[$];
      int       channel;
      int       channel_before;
      channel = filters[port].lookup(list[m].kind, list[m].id);
      channel_before = filter_moving[port] ? filters_before[port].lookup(list[m].kind, list[m].id) : channel;
      if (channel >= 0) begin
        message_records(list[m], 16 * port + channel, records);
        note_sent(records, serial);
      end
      if (channel_before >= 0 && channel_before != channel) begin
        records.delete();
        message_records(list[m], 16 * port + channel_before, records);
        note_sent(records, serial);
      end
    end
  endfunction

  function automatic void push_records(tb_expect_message message, tb_record records[$], int global_channel);
    foreach (records[i]) begin
      records[i].message = message;
      records[i].channel = global_channel;
      expected[global_channel].push_back(records[i]);
    end
    note_sent(records, message.frame.serial);
  endfunction

  // Called when a frame's first beat is taken: the filter in force now classifies it
  function automatic tb_expect_frame expect_frame(int port, tb_frame frame, bit own);
    tb_expect_frame entry;
    bit             cut_streaming;
    byte_list_t     parsed;
    entry = new(frame.serial, port);
    entry.optional = filter_unknown[port];

    // rx_tready falls a few port cycles after core_rst_n, so a frame can start just inside a core reset.
    if (core_resets > 0 && $realtime - core_reset_time < 200.0) begin
      entry.optional = 1;
    end
    frames_all.push_back(entry);
    frames_recent[port].push_back(entry);
    while (frames_recent[port].size() > 0 && frames_recent[port][0].ended
           && frames_recent[port][0].end_time + 20000.0 < $realtime) begin
      void'(frames_recent[port].pop_front());
    end
    expect_frames[port]++;
    if (frame.data.size() > 2048 || frame.data.size() < 18) begin
      frames_odd[port]++;
    end
    // a frame over the limit is parsed as far as the beat that passes it, which ends it as bad
    if (frame.data.size() > 2048) begin
      parsed = frame.data[0:2051];
      parser.run(parsed, 1);
    end else begin
      parsed = frame.data;
      parser.run(parsed, frame.mac_error);
    end
    if (!own) begin
      note_parsed(port, frame.serial, parsed, 1);
      return entry;
    end
    expect_unsupported[port] += parser.unsupported;
    expect_parsed[port]      += parser.messages.size();
    if (parser.cut != null) begin
      cut_parsed[port]++;
      if (filters[port].lookup(parser.cut.kind, parser.cut.id) < 0) begin
        bad_nomatch[port]++;
      end
    end
    if (!parser.good) begin
      note_parsed(port, frame.serial, parsed, 1);
      if (frame.data.size() >= 18 && frame.data.size() <= 2048) begin
        expect_bad[port]++;
      end

      // drops in a bad frame may be counted before its verdict is known
      foreach (parser.messages[m]) begin
        if (filters[port].lookup(parser.messages[m].kind, parser.messages[m].id) < 0) begin
          bad_nomatch[port]++;
        end
      end
      return entry;
    end

    // A streaming message cut after its first segment was passed on ends the frame with an abort beat, and
    // none of the frame's messages reaches the host. Near the segment boundary either outcome is allowed.
    cut_streaming = 0;
    if (parser.cut != null && parser.cut.payload.size() > HELD_BYTES
        && filters[port].lookup(parser.cut.kind, parser.cut.id) >= 0 && parser.cut_payload >= SEGMENT_BYTES - 16) begin
      if (parser.cut_payload < SEGMENT_BYTES + 32) begin
        entry.optional = 1;
      end else begin
        cut_streaming = 1;
        aborts_expected[port]++;
      end
    end
    note_parsed(port, frame.serial, parsed, cut_streaming);
    foreach (parser.messages[m]) begin
      tb_message        message;
      tb_expect_message tracked;
      tb_record         records[$];
      int               channel;
      int               channel_before;
      message = parser.messages[m];
      channel = filters[port].lookup(message.kind, message.id);
      channel_before = filter_moving[port] ? filters_before[port].lookup(message.kind, message.id) : channel;
      if (channel < 0 && channel_before < 0) begin
        expect_nomatch[port]++;
        continue;
      end
      if (cut_streaming) begin
        continue;
      end
      tracked = new(entry);
      messages_all.push_back(tracked);
      if (channel >= 0) begin
        records.delete();
        message_records(message, 16 * port + channel, records);
        tracked.records = records.size();
        push_records(tracked, records, 16 * port + channel);
      end
      if (channel_before != channel) begin
        tracked.ambiguous = 1;
        if (channel_before >= 0) begin
          records.delete();
          message_records(message, 16 * port + channel_before, records);
          tracked.records = records.size();
          push_records(tracked, records, 16 * port + channel_before);
        end
      end
      entry.records += tracked.records;
    end
    return entry;
  endfunction

  // Frames touched by a reset may lose their records, but only whole. A frame that was already optional,
  // because a filter write met it, may have lost some of its messages before the reset.
  function automatic void mark_port_reset(int port, realtime asserted);
    foreach (frames_recent[port][i]) begin
      tb_expect_frame entry;
      entry = frames_recent[port][i];
      if (!entry.ended || entry.end_time > asserted - 2000.0) begin
        entry.atomic   = !entry.optional || entry.atomic;
        entry.optional = 1;
      end
    end
  endfunction

  function automatic void mark_all_optional();
    foreach (frames_all[i]) begin
      if (frames_all[i].delivered < frames_all[i].records) begin
        frames_all[i].optional = 1;
        frames_all[i].atomic   = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Port streams
  // ==========================================================================
  localparam int PROFILE_NONE    = 0;
  localparam int PROFILE_MIX     = 1;
  localparam int PROFILE_NATIVE  = 2;
  localparam int PROFILE_BRIEF   = 3;
  localparam int PROFILE_RANDOM  = 4;
  localparam int PROFILE_LIGHT   = 5;

  // mixes of the Block Specification, section 10.4, in the order of its table
  localparam int MIX_CAN_FD      = 0;
  localparam int MIX_NATIVE_101  = 1;
  localparam int MIX_CLASSIC_CAN = 2;
  localparam int MIX_CAN_XL_400  = 3;
  localparam int MIX_NATIVE_1500 = 4;
  localparam int MIX_CAN_XL_1450 = 5;
  localparam int MIXES           = 6;

  tb_frame        port_queue     [PORTS][$];
  tb_frame        port_frame     [PORTS];
  tb_expect_frame port_expect    [PORTS];
  int             port_position  [PORTS];
  int             port_gap_left  [PORTS];
  int             port_frame_gap [PORTS];
  bit             port_offered   [PORTS];
  bit             stream_exact   [PORTS];
  int             port_profile   [PORTS];
  bit             port_hold      [PORTS];
  int             port_gap_min   [PORTS];
  int             port_gap_max   [PORTS];
  int             port_channels  [PORTS];
  int unsigned    port_count     [PORTS];
  bit             port_reset_seen[PORTS];
  bit             core_reset_seen[PORTS];
  longint         ingress_beats  [PORTS];
  realtime        window_start;
  realtime        window_end;
  bit             own_expect     [PORTS];
  int             workload_mixes;
  int             mix_alone = -1;
  int unsigned    mix_salt;

  // The first beat taken after a reset starts a frame, so the rest of a frame cut by the reset arrives as a
  // fragment. It fails its FCS check, but a streaming message in it can post records before its verdict.
  function automatic void note_fragment(int port);
    byte_list_t fragment;
    fragment = port_frame[port].data[port_position[port]:$];
    parser.run(fragment, 1);
    note_parsed(port, port_frame[port].serial, fragment, 1);
  endfunction

  function automatic bit port_expect_ended(int port, int unsigned serial);
    return port_expect[port] != null && port_expect[port].serial == serial && port_expect[port].ended;
  endfunction

  function automatic bit port_busy(int port);
    return port_frame[port] != null || port_queue[port].size() > 0;
  endfunction

  function automatic logic [10:0] channel_id(int port, int channel);
    port_count[port]++;
    return 11'((port_count[port] << 4) | channel);
  endfunction

  // Frames of the traffic profiles
  function automatic tb_frame make_frame(int port, int profile);
    tb_frame     frame;
    tb_message   list[$];
    int          channel;
    int          mix;
    int unsigned tag;
    frame = new();
    frame.port   = port;
    frame.serial = ++frame_serial;
    channel = int'(port_count[port] % 32'(port_channels[port]));
    case (profile)
      PROFILE_MIX: begin
        tag = frame.serial ^ mix_salt;
        if (mix_alone >= 0) begin
          mix = mix_alone;
        end else begin
          mix = int'((port_count[port] / 32'(port_channels[port]) + 32'(port)) % 32'(workload_mixes));
          // The rotation's last slot sends both long messages in turn, and each of its frames counts as
          // four messages, so that a port stays on that slot for four frames.
          if (mix == MIX_NATIVE_1500 && port_count[port] % 8 >= 4) begin
            mix = MIX_CAN_XL_1450;
          end
        end
        case (mix)
          MIX_CAN_FD: begin
            for (int i = 0; i < 4; i++) begin
              channel = int'(port_count[port] % 32'(port_channels[port]));
              list.push_back(make_can(KIND_CAN, 1, {18'h0, channel_id(port, channel)}, 64, tag * 64 + i,
                                      0, 1, 1, 0));
            end
            frame.build_ntscf(list);
          end
          MIX_NATIVE_101: begin
            frame.build_native(make_native(16'h9100 | channel_id(port, channel)[3:0], 101, tag));
          end
          MIX_CLASSIC_CAN: begin
            for (int i = 0; i < 60; i++) begin
              channel = int'(port_count[port] % 32'(port_channels[port]));
              list.push_back(make_can(KIND_CAN, 0, {18'h0, channel_id(port, channel)}, 8, tag * 64 + i));
            end
            frame.build_ntscf(list);
          end
          MIX_CAN_XL_400: begin
            list.push_back(make_can_xl(channel_id(port, channel), 8'h21, 8'h05, 400, tag));
            frame.build_ntscf(list);
          end
          MIX_NATIVE_1500: begin
            frame.build_native(make_native(16'h9100 | channel_id(port, channel)[3:0], 1500, tag));
          end
          default: begin
            list.push_back(make_can_xl(channel_id(port, channel), 8'h21, 8'h05, 1450, tag));
            frame.build_ntscf(list);
          end
        endcase
        if (mix_alone < 0 && mix >= MIX_NATIVE_1500) begin
          port_count[port] += 3;
        end
      end
      PROFILE_NATIVE: begin
        frame.build_native(make_native(16'h9100 | channel_id(port, channel)[3:0], 101, frame.serial));
      end
      PROFILE_BRIEF: begin
        // the last message carries no payload, so some reach a full staging FIFO as one event
        for (int i = 0; i < 16; i++) begin
          channel = int'(port_count[port] % 32'(port_channels[port]));
          list.push_back(make_can(KIND_CAN_BRIEF, 0, {18'h0, channel_id(port, channel)}, (i == 15) ? 0 : 8,
                                  frame.serial * 128 + i));
        end
        frame.build_ntscf(list);
      end
      PROFILE_RANDOM: begin
        frame = random_frame(port);
      end
      default: begin
        // light traffic: one or two small messages
        if (random_gen.chance(50)) begin
          frame.build_native(make_native(16'h9100 | channel_id(port, channel)[3:0], random_gen.range(0, 120),
                                         frame.serial));
        end else begin
          for (int i = 0; i < random_gen.range(1, 3); i++) begin
            channel = int'(port_count[port] % 32'(port_channels[port]));
            list.push_back(make_can(KIND_CAN, 1, {18'h0, channel_id(port, channel)}, random_gen.range(0, 64),
                                    frame.serial * 8 + i, 0, 1, 1, 0));
          end
          frame.build_ntscf(list);
        end
      end
    endcase
    return frame;
  endfunction

  // Random frame: kinds, tags, lengths and faults drawn from the seed
  function automatic tb_frame random_frame(int port);
    tb_frame   frame;
    tb_message list[$];
    int        draw;
    frame = new();
    frame.port      = port;
    frame.serial    = ++frame_serial;
    frame.vlan_tags = random_gen.chance(20) ? random_gen.range(1, 2) : 0;
    draw = random_gen.range(0, 99);
    if (draw < 35) begin
      int length;
      length = random_gen.chance(5) ? random_gen.range(477, 600) : random_gen.range(0, 300);
      frame.build_native(make_native(16'h9100 | random_gen.range(0, 255), length, frame.serial));
    end else begin
      int count;
      int budget;
      count  = random_gen.range(1, 8);
      budget = 1400;
      for (int i = 0; i < count && budget > 100; i++) begin
        int kind;
        int length;
        kind = random_gen.range(0, 99);
        if (kind < 35) begin
          length = random_gen.range(0, 64);
          list.push_back(make_can(KIND_CAN, random_gen.chance(50), 29'(random_gen.next()) & 29'h0000_0FFF, length,
                                  frame.serial * 16 + i, random_gen.chance(10), random_gen.chance(50),
                                  random_gen.chance(50), random_gen.chance(10)));
        end else if (kind < 65) begin
          length = random_gen.range(0, 16);
          list.push_back(make_can(KIND_CAN_BRIEF, random_gen.chance(50), 29'(random_gen.next()) & 29'h0000_0FFF,
                                  length, frame.serial * 16 + i, random_gen.chance(10), random_gen.chance(50),
                                  random_gen.chance(50), random_gen.chance(10)));
        end else if (kind < 95) begin
          length = random_gen.chance(10) ? random_gen.range(229, 500) : random_gen.range(1, 228);
          if (length > budget - 30) begin
            length = budget - 30;
          end
          list.push_back(make_can_xl(11'(random_gen.next()), 8'(random_gen.next()), 8'(random_gen.next()), length,
                                     frame.serial * 16 + i, random_gen.chance(30)));
        end else begin
          list.push_back(make_unsupported(random_gen.range(0, 20)));
        end
        budget -= frame.acf_bytes(list[list.size() - 1]);
      end
      frame.build_ntscf(list, random_gen.chance(2) ? 8'h00 : 8'h82);
    end
    if (random_gen.chance(6)) begin
      frame.flip(-1, 8'h40);
    end else if (random_gen.chance(3)) begin
      frame.mac_error = 1;
    end
    return frame;
  endfunction

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic        user;
  } stream_beat_t;

  // One step of port p's stream, on the falling edge of its selected clock
  function automatic stream_beat_t stream_step(int port, realtime half_period);
    stream_beat_t beat;
    bit           ready;
    ready = (rx_tready[port] === 1'b1);

    // beat offered on the last falling edge with ready high was taken at the rising edge
    if (port_offered[port]) begin
      if (port_position[port] == 0) begin
        port_expect[port] = expect_frame(port, port_frame[port], own_expect[port]);
      end else if (port_cut[port] && port_rst_n[port] == 1'b1 && core_rst_n == 1'b1) begin
        note_fragment(port);
      end
      if (port_position[port] == 0 || (port_rst_n[port] == 1'b1 && core_rst_n == 1'b1)) begin
        port_cut[port] = 0;
      end
      if ($realtime - half_period >= window_start && $realtime - half_period < window_end) begin
        ingress_beats[port]++;
      end
      port_position[port] += 4;
      if (port_position[port] >= port_frame[port].data.size()) begin
        port_expect[port].ended    = 1;
        port_expect[port].end_time = $realtime - half_period;
        port_frame[port]           = null;
        port_gap_left[port]        = random_gen.range(port_gap_min[port], port_gap_max[port]);
        if (port_frame_gap[port] >= 0) begin
          port_gap_left[port] = port_frame_gap[port];
        end
      end
    end

    // a transfer while the port or core reset has been low for a whole cycle
    if (port_reset_seen[port] && port_rst_n[port] == 1'b0 && ready) begin
      miss($sformatf("rx%0d_tready high in port reset", port));
    end
    if (core_reset_seen[port] && core_rst_n == 1'b0 && ready) begin
      miss($sformatf("rx%0d_tready high in core reset", port));
    end
    port_reset_seen[port] = (port_rst_n[port] == 1'b0);
    core_reset_seen[port] = (core_rst_n == 1'b0);
    if ((port_rst_n[port] == 1'b0 || core_rst_n == 1'b0) && port_frame[port] != null) begin
      port_cut[port] = 1;
    end

    // next frame
    if (port_frame[port] == null) begin
      if (port_gap_left[port] > 0) begin
        port_gap_left[port]--;
      end else if (port_queue[port].size() > 0) begin
        port_frame[port]    = port_queue[port].pop_front();
        port_frame_gap[port] = port_frame[port].gap_after;
        port_position[port] = 0;
      end else if (!port_hold[port] && port_profile[port] != PROFILE_NONE) begin
        port_frame[port]    = make_frame(port, port_profile[port]);
        port_frame_gap[port] = -1;
        port_position[port] = 0;
      end
    end

    beat = '0;
    if (port_frame[port] == null) begin
      port_offered[port] = 0;
    end else begin
      logic [31:0] data;
      logic [3:0]  keep;
      int          size;
      size = port_frame[port].data.size();
      data = '0;
      keep = '0;
      for (int i = 0; i < 4; i++) begin
        if (port_position[port] + i < size) begin
          data[8*i +: 8] = port_frame[port].data[port_position[port] + i];
          keep[i]        = 1'b1;
        end
      end
      beat.valid = 1'b1;
      beat.data  = data;
      beat.keep  = keep;
      beat.last  = (port_position[port] + 4 >= size);
      beat.user  = beat.last && port_frame[port].mac_error;
      port_offered[port] = ready;
    end
    return beat;
  endfunction

  // The stream follows whichever source the port's root selects; traffic is held while it switches.
  logic stream_clock [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_stream
    assign stream_clock[p] = port_clk_sel[p] ? g_clock[CLK_10G + p].clk : g_clock[CLK_1G + p].clk;

    logic [31:0] tdata  = '0;
    logic [3:0]  tkeep  = '0;
    logic        tvalid = 1'b0;
    logic        tlast  = 1'b0;
    logic        tuser  = 1'b0;

    // With stream_exact set, a beat counts as taken by rx_tready at the rising
    // edge itself rather than at the falling edge before it, for a ready that
    // may change between the edges of the stream's clock.
    always @(posedge stream_clock[p]) begin
      if (stream_exact[p]) begin
        port_offered[p] = tvalid && rx_tready[p] === 1'b1;
      end
    end

    always @(negedge stream_clock[p]) begin
      stream_beat_t beat;
      beat = stream_step(p, real'(port_clk_sel[p] ? clock_high[CLK_10G + p] : clock_high[CLK_1G + p]) / 1000.0);
      tvalid <= beat.valid;
      tdata  <= beat.data;
      tkeep  <= beat.keep;
      tlast  <= beat.last;
      tuser  <= beat.user;
    end
  end

  task automatic wait_ports_idle(input int limit_ns);
    realtime start;
    bit      busy;
    start = $realtime;
    do begin
      #20;
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        busy |= port_busy(p);
      end
    end while (busy && $realtime - start < limit_ns);
    if (busy) begin
      miss("port streams did not finish their frames");
    end
  endtask

  task automatic set_profile(input int profile, input int gap_min, input int gap_max, input int channels);
    for (int p = 0; p < PORTS; p++) begin
      port_profile[p]  = profile;
      port_gap_min[p]  = gap_min;
      port_gap_max[p]  = gap_max;
      port_channels[p] = channels;
      port_hold[p]     = 0;
    end
  endtask

  task automatic hold_all();
    for (int p = 0; p < PORTS; p++) begin
      port_hold[p] = 1;
    end
  endtask

  // ==========================================================================
  // PCIe side
  // ==========================================================================
  localparam int READY_ALWAYS = 0;
  localparam int READY_ONE_IN_64 = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SLOW = 3;
  localparam int READY_NEVER = 4;
  localparam int READY_BURSTS = 5;
  localparam int READY_SHARE = 6;

  int           ready_mode;
  int           ready_share;
  longint       pcie_cycles;
  bit           pcie_offered;
  bit           in_write;
  logic [63:0]  write_addr;
  logic [3:0]   write_len;
  logic [1:0]   write_kind;
  logic [255:0] write_data[$];
  longint       write_gaps;
  int           posted_next  [CHANNELS];
  int           listed_next  [CHANNELS];
  bit           seq_loose    [CHANNELS];
  bit           listed_loose [CHANNELS];
  int           dseq;
  bit           dseq_loose;
  tb_posted     undescribed[$];
  tb_posted     slot_content [int];
  tb_posted     posted_log   [CHANNELS][$];
  int           listed_log   [CHANNELS][$];
  int           batches_seen;
  int           descriptors_seen;
  int           entries_seen;
  longint       records_seen;
  realtime      last_pcie_beat;
  bit           pcie_reset_seen;
  bit           core_epoch_pending;
  realtime      core_reset_time;
  int           core_resets;
  bit           valid_was_high;

  always @(negedge g_clock[CLK_PCIE].clk) begin
    pcie_step();
  end

  function automatic void pcie_step();
    bit ready;
    pcie_cycles++;

    if (pcie_reset_seen && pcie_rst_n == 1'b0 && pcie_tx_valid !== 1'b0) begin
      miss("pcie_tx_valid not low in PCIe reset");
    end
    pcie_reset_seen = (pcie_rst_n == 1'b0);
    if (pcie_rst_n == 1'b0) begin
      in_write = 0;
      write_data.delete();
    end

    // a write counts as started once pcie_tx_valid is up, even before its first beat is taken
    if (core_epoch_pending && !in_write && pcie_tx_valid !== 1'b1) begin
      core_epoch();
    end

    case (ready_mode)
      READY_ONE_IN_64: ready = (pcie_cycles % 64) != 63;
      READY_RANDOM:    ready = random_gen.chance(80);
      READY_SLOW:      ready = (pcie_cycles % 4) == 0;
      READY_NEVER:     ready = 0;
      READY_BURSTS:    ready = (pcie_cycles % 256) >= 192;
      READY_SHARE:     ready = random_gen.chance(ready_share);
      default:         ready = 1;
    endcase
    pcie_tx_ready <= ready;

    if (pcie_rst_n == 1'b1 && pcie_tx_valid !== 1'b1 && pcie_tx_valid !== 1'b0) begin
      miss("pcie_tx_valid unknown out of reset");
    end
    if (in_write && ready && pcie_tx_valid !== 1'b1) begin
      write_gaps++;
    end
    if (pcie_rst_n == 1'b1 && pcie_tx_valid === 1'b1 && ready) begin
      pcie_beat();
    end
  endfunction

  // Stream valid in a PCIe reset, judged at every change rather than at a
  // clock edge, since pcie_clk can stop through the reset. Outputs that settle
  // within one time step are zero-delay logic, so only a state that outlasts
  // its time step is a miss.
  bit      pcie_watch_on   = 0;
  int      pcie_edges_out  = 0;
  realtime pcie_held_since = -1.0;

  wire pcie_valid_held = pcie_watch_on && (pcie_rst_n !== 1'b1 || pcie_edges_out < 2) && pcie_tx_valid !== 1'b0;

  always @(negedge pcie_rst_n) begin
    pcie_watch_on  = 1;
    pcie_edges_out = 0;
  end

  always @(posedge g_clock[CLK_PCIE].clk) begin
    if (pcie_rst_n === 1'b1 && pcie_edges_out < 2) begin
      pcie_edges_out++;
    end
  end

  function automatic void pcie_valid_missed(realtime since);
    if (pcie_rst_n !== 1'b1) begin
      miss($sformatf("pcie_tx_valid %b in PCIe reset since %0.3f ns", pcie_tx_valid, since));
    end else begin
      miss($sformatf("pcie_tx_valid %b since %0.3f ns, %0d pcie_clk edges after the PCIe reset", pcie_tx_valid, since,
                     pcie_edges_out));
    end
  endfunction

  always @(pcie_valid_held) begin
    if (pcie_valid_held) begin
      pcie_held_since = $realtime;
    end else if (pcie_held_since >= 0.0) begin
      if ($realtime > pcie_held_since) begin
        pcie_valid_missed(pcie_held_since);
      end
      pcie_held_since = -1.0;
    end
  end

  // A state that never ends is reported one time step (1 ps) after it began.
  always @(posedge pcie_valid_held) begin
    #0.001;
    if (pcie_valid_held && pcie_held_since >= 0.0 && $realtime > pcie_held_since) begin
      pcie_valid_missed(pcie_held_since);
      pcie_held_since = -1.0;
    end
  end

  function automatic void pcie_beat();
    last_pcie_beat = $realtime;
    if (!in_write) begin
      if (pcie_tx_first !== 1'b1) begin
        miss("posted write starts without pcie_tx_first");
      end
      in_write   = 1;
      write_addr = pcie_tx_addr;
      write_len  = pcie_tx_len;
      write_kind = pcie_tx_kind;
      write_data.delete();
      if (pcie_tx_len == 0 || pcie_tx_len > 8) begin
        miss($sformatf("posted write length %0d", pcie_tx_len));
      end
    end else begin
      if (pcie_tx_first !== 1'b0) begin
        miss("pcie_tx_first inside a posted write");
      end
      if (pcie_tx_addr !== write_addr || pcie_tx_len !== write_len || pcie_tx_kind !== write_kind) begin
        miss("pcie_tx_addr, len or kind changed inside a posted write");
      end
    end
    write_data.push_back(pcie_tx_data);
    if (pcie_tx_last !== (write_data.size() == int'(write_len))) begin
      miss($sformatf("pcie_tx_last %b on beat %0d of %0d", pcie_tx_last, write_data.size(), write_len));
    end
    if (pcie_tx_last === 1'b1 || write_data.size() >= 8) begin
      in_write = 0;
      if (write_kind == WRITE_BATCH) begin
        check_batch();
      end else if (write_kind == WRITE_DESCRIPTOR) begin
        check_descriptor();
      end else begin
        miss($sformatf("posted write of kind %0d", write_kind));
      end
    end
  endfunction

  function automatic logic [127:0] batch_beat(int index);
    return index[0] ? write_data[index / 2][255:128] : write_data[index / 2][127:0];
  endfunction

  function automatic void check_batch();
    logic [127:0] trailer;
    byte_list_t   bytes;
    int           beats;
    int           global_channel;
    int           seq;
    int           records;
    int           position;
    logic [31:0]  crc;
    logic [63:0]  address;
    tb_posted     posted;
    int           slot;
    batches_seen++;
    if (write_data.size() != int'(write_len)) begin
      return;
    end
    beats = (batch_beat(2 * write_len - 1) == '0) ? 2 * write_len - 2 : 2 * write_len - 1;
    trailer = batch_beat(beats);
    global_channel = int'(trailer[22:16]);
    seq            = int'(trailer[15:0]);
    if (beats < 1 || beats > BATCH_BEATS || int'(trailer[31:24]) != beats || trailer[23]) begin
      miss($sformatf("batch trailer %h does not fit a write of %0d beats", trailer, write_len));
      return;
    end
    if (trailer[95:40] != '0) begin
      miss($sformatf("batch trailer reserved bytes not zero: %h", trailer));
    end

    // slot address and sequence tag
    address = data_base + ((64'(global_channel) << slot_bits()) + 64'(seq % (1 << slot_bits()))) * 256;
    if (write_addr !== address && !(bases_loose && write_addr === address - data_base)) begin
      miss($sformatf("batch of channel %0d seq %0d at 0x%h, expected 0x%h", global_channel, seq, write_addr,
                     address));
    end
    // A bad verdict sets the tag back, but never behind the next tag to be listed.
    if (!seq_loose[global_channel] && !listed_loose[global_channel]
        && ((posted_next[global_channel] - seq) & 16'hFFFF)
           > ((posted_next[global_channel] - listed_next[global_channel]) & 16'hFFFF)) begin
      miss($sformatf("channel %0d batch seq %0d, expected %0d to %0d", global_channel, seq,
                     listed_next[global_channel], posted_next[global_channel]));
    end
    posted_next[global_channel] = (seq + 1) % 65536;
    seq_loose[global_channel]   = 0;

    // batch CRC over the record bytes
    for (int b = 0; b < beats; b++) begin
      logic [127:0] beat;
      beat = batch_beat(b);
      for (int i = 0; i < 16; i++) begin
        bytes.push_back(beat[8*i +: 8]);
      end
    end
    crc = crc_reflected(bytes, 0, bytes.size(), POLY_CASTAGNOLI);
    if (trailer[127:96] !== crc) begin
      miss($sformatf("channel %0d seq %0d batch CRC %h, expected %h", global_channel, seq, trailer[127:96], crc));
    end

    // whole records of this channel, each one that a frame sent
    position = 0;
    records  = 0;
    while (position < beats) begin
      logic [127:0] head;
      int           length;
      beat_list_t   record;
      string        fault;
      head   = batch_beat(position);
      length = record_beats(head);
      if (head[7:0] != 8'(global_channel) || head[23:16] > SEGMENT_BYTES || position + length > beats) begin
        miss($sformatf("channel %0d seq %0d: record header %h at beat %0d is not whole", global_channel, seq,
                       head[63:0], position));
        return;
      end
      for (int b = 0; b < length; b++) begin
        record.push_back(batch_beat(position + b));
      end
      fault = record_fault(record, global_channel);
      if (fault != "") begin
        miss($sformatf("channel %0d seq %0d: record %h at beat %0d %s", global_channel, seq, head, position, fault));
      end else if (!sent_records.exists(record_key(record))) begin
        miss($sformatf("channel %0d seq %0d: record %h at beat %0d of %0d beats belongs to no message sent",
                       global_channel, seq, head, position, length));
      end
      position += length;
      records++;
    end
    if (records != int'(trailer[39:32])) begin
      miss($sformatf("channel %0d seq %0d: trailer counts %0d records, batch holds %0d", global_channel, seq,
                     trailer[39:32], records));
    end

    // The slot now holds this batch. Its records count only once a descriptor lists it.
    posted = new();
    posted.global_channel = global_channel;
    posted.beats          = beats;
    posted.records        = records;
    posted.seq            = seq;
    posted.listed         = 0;
    posted.time_posted    = $realtime;
    posted.write_number   = batches_seen;
    for (int b = 0; b < beats; b++) begin
      posted.contents.push_back(batch_beat(b));
    end
    posted.settled = batch_settled(posted);
    slot = slot_key(global_channel, seq);
    if (slot_content.exists(slot) && !slot_content[slot].listed) begin
      if (slot_content[slot].seq == seq) begin
        check_rewrite(slot_content[slot], posted);
      end
      drop_undescribed(slot_content[slot]);
    end
    slot_content[slot] = posted;
    undescribed.push_back(posted);
    posted_log[global_channel].push_back(posted);
  endfunction

  // A restore posts the committed records of a dropped batch again in the same slot. The records that the
  // new write leaves out must all be of one frame, the one that the verdict dropped.
  function automatic void check_rewrite(tb_posted earlier, tb_posted later);
    int              position;
    int              length;
    int unsigned     dropped[$];
    int unsigned     frames[$];
    longint unsigned left_out[$];
    int              left_at[$];
    beat_list_t      record;
    bit              same;

    // common records at the start
    position = 0;
    same     = 1;
    while (same && position < earlier.beats) begin
      length = record_beats(earlier.contents[position]);
      same = position + length <= later.beats;
      for (int b = 0; b < length && same; b++) begin
        same = earlier.contents[position + b] === later.contents[position + b];
      end
      if (same) begin
        position += length;
      end
    end
    if (position >= earlier.beats) begin
      return;
    end

    // records left out, and the frames that sent the last of them
    while (position < earlier.beats) begin
      length = record_beats(earlier.contents[position]);
      record.delete();
      for (int b = 0; b < length && position + b < earlier.beats; b++) begin
        record.push_back(earlier.contents[position + b]);
      end
      left_out.push_back(record_key(record));
      left_at.push_back(position);
      position += length;
    end
    if (!sent_records.exists(left_out[left_out.size() - 1])) begin
      return;
    end
    dropped = sent_records[left_out[left_out.size() - 1]];

    foreach (left_out[r]) begin
      bit shared;
      if (!sent_records.exists(left_out[r])) begin
        continue;
      end
      frames = sent_records[left_out[r]];
      shared = 0;
      foreach (frames[i]) begin
        foreach (dropped[k]) begin
          shared |= (frames[i] == dropped[k]);
        end
      end
      if (!shared) begin
        miss($sformatf("channel %0d seq %0d posted again at %0.1f ns lacks record %h of frame %0d, %s",
                       later.global_channel, later.seq, later.time_posted, earlier.contents[left_at[r]],
                       frames[frames.size() - 1],
                       $sformatf("which the write at %0.1f ns held at beat %0d", earlier.time_posted, left_at[r])));
        return;
      end
    end
  endfunction

  function automatic int slot_key(int global_channel, int seq);
    return (global_channel << 8) + (seq % (1 << slot_bits()));
  endfunction

  // A batch whose records all come from frames that ended well before it was posted cannot hold a record of
  // a frame in progress, so its entry follows data order. The margin covers any egress backlog.
  localparam realtime SETTLED_NS = 10000.0;

  function automatic bit batch_settled(tb_posted posted);
    int position;
    position = 0;
    while (position < posted.beats) begin
      beat_list_t record;
      tb_record   due;
      int         length;
      length = record_beats(posted.contents[position]);
      for (int b = 0; b < length && position + b < posted.beats; b++) begin
        record.push_back(posted.contents[position + b]);
      end
      due = find_expected(posted.global_channel, record);
      if (due == null || !due.message.frame.ended || due.message.frame.end_time > posted.time_posted - SETTLED_NS) begin
        return 0;
      end
      position += length;
    end
    return 1;
  endfunction

  function automatic void drop_undescribed(tb_posted posted);
    foreach (undescribed[i]) begin
      if (undescribed[i] == posted) begin
        undescribed.delete(i);
        return;
      end
    end
  endfunction

  // The record of the channel's expectation that equals the given one, or null
  function automatic tb_record find_expected(int global_channel, beat_list_t record);
    foreach (expected[global_channel][i]) begin
      tb_record candidate;
      bit       same;
      candidate = expected[global_channel][i];
      if (candidate.beats.size() != record.size()) begin
        continue;
      end
      same = 1;
      foreach (record[b]) begin
        if (record[b] !== candidate.beats[b]) begin
          same = 0;
          break;
        end
      end
      if (same) begin
        return candidate;
      end
    end
    return null;
  endfunction

  function automatic beat_list_t first_record(tb_posted posted);
    beat_list_t record;
    int         length;
    length = record_beats(posted.contents[0]);
    for (int b = 0; b < length && b < posted.contents.size(); b++) begin
      record.push_back(posted.contents[b]);
    end
    return record;
  endfunction

  function automatic void check_descriptor();
    logic [63:0] address;
    int          count;
    descriptors_seen++;
    if (write_len != 1) begin
      miss($sformatf("descriptor write of %0d beats", write_len));
      return;
    end
    if (dseq_loose) begin
      dseq       = int'((write_addr - desc_base) / 32);
      dseq_loose = 0;
    end
    address = desc_base + 64'(dseq % (1 << desc_bits())) * 32;
    if (write_addr !== address && !(bases_loose && write_addr === address - desc_base)) begin
      miss($sformatf("descriptor %0d at 0x%h, expected 0x%h", dseq, write_addr, address));
    end
    dseq++;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] entry;
      entry = write_data[0][32*i +: 32];
      if (entry[31]) begin
        if (count != i) begin
          miss("descriptor entries are not packed from entry 0");
        end
        count++;
        list_entry(entry);
      end else if (entry != '0) begin
        miss($sformatf("unused descriptor entry %h not zero", entry));
      end
    end
    if (count == 0) begin
      miss("descriptor write with no entry");
    end
  endfunction

  // An entry must name the batch that its slot holds now, in tag order for its channel. The batch's
  // records are then taken as received.
  function automatic void list_entry(logic [31:0] entry);
    tb_posted posted;
    int       global_channel;
    int       seq;
    int       slot;
    int       position;
    global_channel = int'(entry[30:24]);
    seq            = int'(entry[15:0]);
    slot           = slot_key(global_channel, seq);
    if (!slot_content.exists(slot) || slot_content[slot].seq != seq) begin
      miss($sformatf("descriptor entry %h names channel %0d seq %0d, whose slot holds no such batch", entry,
                     global_channel, seq));
      return;
    end
    posted = slot_content[slot];
    if (posted.listed) begin
      miss($sformatf("descriptor entry %h lists channel %0d seq %0d a second time", entry, global_channel, seq));
      return;
    end
    if (entry[23:20] != 4'(posted.beats) || entry[19:16] != 4'(posted.records)) begin
      miss($sformatf("descriptor entry %h, the slot holds %0d beats and %0d records", entry, posted.beats,
                     posted.records));
    end
    if (!listed_loose[global_channel] && seq != listed_next[global_channel]) begin
      miss($sformatf("channel %0d listed seq %0d, expected %0d", global_channel, seq, listed_next[global_channel]));
    end
    listed_next[global_channel]  = (seq + 1) % 65536;
    listed_loose[global_channel] = 0;

    // only a batch that waited for its frame's verdict may be listed after a batch sent later
    foreach (undescribed[i]) begin
      if (undescribed[i] == posted) begin
        break;
      end
      if (undescribed[i].settled) begin
        miss($sformatf("channel %0d seq %0d listed ahead of channel %0d seq %0d, whose data was sent first",
                       global_channel, seq, undescribed[i].global_channel, undescribed[i].seq));
        undescribed[i].settled = 0;
      end
    end
    posted.listed      = 1;
    posted.list_number = ++entries_seen;
    drop_undescribed(posted);
    listed_log[global_channel].push_back(seq);

    position = 0;
    while (position < posted.beats) begin
      beat_list_t record;
      int         length;
      length = record_beats(posted.contents[position]);
      for (int b = 0; b < length; b++) begin
        record.push_back(posted.contents[position + b]);
      end
      match_record(global_channel, record);
      position += length;
    end
  endfunction

  // A received record must be the next expected one of its channel, or a later one where losses are allowed.
  function automatic void match_record(int global_channel, beat_list_t record);
    int found;
    records_seen++;
    found = -1;
    foreach (expected[global_channel][i]) begin
      tb_record candidate;
      bit       same;
      candidate = expected[global_channel][i];
      if (candidate.beats.size() != record.size()) begin
        continue;
      end
      same = 1;
      foreach (record[b]) begin
        if (record[b] !== candidate.beats[b]) begin
          same = 0;
          break;
        end
      end
      if (same) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      miss($sformatf("channel %0d: record %h... of %0d beats matches no expected record", global_channel,
                     record[0], record.size()));
      return;
    end
    for (int i = 0; i < found; i++) begin
      tb_record skipped;
      skipped = expected[global_channel].pop_front();
      record_skipped(skipped, expected[global_channel][found - 1 - i].message.frame.serial);
    end
    begin
      tb_record taken;
      taken = expected[global_channel].pop_front();
      // entries of a frame's batches issue only after its verdict
      if (!taken.message.frame.ended) begin
        miss($sformatf("channel %0d: record of frame %0d listed before the frame ended", global_channel,
                       taken.message.frame.serial));
      end
      if (taken.message.frame.stale) begin
        miss($sformatf("channel %0d: record of frame %0d from before the core reset arrived after it",
                       global_channel, taken.message.frame.serial));
      end
      if (taken.message.channel_taken >= 0 && taken.message.channel_taken != global_channel) begin
        miss($sformatf("message of frame %0d arrived on two channels", taken.message.frame.serial));
      end
      taken.message.channel_taken = global_channel;
      taken.message.delivered++;
      taken.message.frame.delivered++;
    end
  endfunction

  int lost_reports [CHANNELS];

  function automatic void record_skipped(tb_record skipped, int unsigned by_serial = 0);
    tb_expect_message message;
    message = skipped.message;
    if (message.ambiguous || message.frame.optional) begin
      return;
    end
    if (!drops_allowed[message.frame.port]) begin
      lost_reports[skipped.channel]++;
      if (lost_reports[skipped.channel] <= 2) begin
        miss($sformatf("channel %0d: a record of frame %0d, ended at %0.1f ns, was lost or overtaken by frame %0d",
                       skipped.channel, message.frame.serial, message.frame.end_time, by_serial));
      end else begin
        misses++;
      end
    end
  endfunction

  // After a core reset the write in progress completes; from then on every tag starts again
  function automatic void core_epoch();
    core_epoch_pending = 0;
    foreach (frames_all[i]) begin
      tb_expect_frame entry;
      entry = frames_all[i];
      if (entry.delivered < entry.records) begin
        entry.optional = 1;
        entry.atomic   = 0;
        if (entry.ended && entry.end_time < core_reset_time - 500.0) begin
          entry.stale = 1;
        end
      end
    end
    for (int g = 0; g < CHANNELS; g++) begin
      posted_next[g]  = 0;
      listed_next[g]  = 0;
      seq_loose[g]    = 0;
      listed_loose[g] = 0;
    end
    dseq       = 0;
    dseq_loose = 0;
    undescribed.delete();
    slot_content.delete();
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_clock(input int clock, input int count);
    longint target;
    target = clock_edges[clock] + count;
    while (clock_edges[clock] < target) begin
      #(real'(clock_high[clock]) / 2000.0);
    end
  endtask

  task automatic wait_core_cycles(input int count);
    wait_clock(core_clk_sel ? CLK_CORE : CLK_AON, count);
  endtask

  function automatic int core_clock();
    return core_clk_sel ? CLK_CORE : CLK_AON;
  endfunction

  function automatic int port_clock(int port);
    return port_clk_sel[port] ? CLK_10G + port : CLK_1G + port;
  endfunction

  // Waits for count rising edges of every listed clock. The waits are polled rather than forked,
  // since a fork-join in a long initial block breaks when the simulator splits that block up.
  task automatic wait_clocks(input int list[$], input int count);
    longint target[$];
    bit     done;
    foreach (list[i]) begin
      target.push_back(clock_edges[list[i]] + count);
    end
    do begin
      #0.2;
      done = 1;
      foreach (list[i]) begin
        if (clock_edges[list[i]] < target[i]) begin
          done = 0;
        end
      end
    end while (!done);
  endtask

  // Every reset is held for exactly its minimum length in cycles of each clock it clears.
  task automatic hold_port_reset(input int port);
    wait_clocks('{core_clock(), port_clock(port)}, 16);
  endtask

  task automatic hold_core_reset();
    int list[$];
    list = '{core_clock(), CLK_PCIE};
    for (int p = 0; p < PORTS; p++) begin
      list.push_back(port_clock(p));
    end
    wait_clocks(list, 16);
  endtask

  task automatic hold_pcie_reset();
    wait_clocks('{core_clock(), CLK_PCIE}, 16);
  endtask

  task automatic hold_every_reset();
    int list[$];
    list = '{core_clock(), CLK_PCIE, CLK_AON};
    for (int p = 0; p < PORTS; p++) begin
      list.push_back(port_clock(p));
    end
    wait_clocks(list, 16);
  endtask

  task automatic assert_port_reset(input int port);
    port_rst_n[port] = 1'b0;
    port_resets[port]++;
    mark_port_reset(port, $realtime);
    forget_filters(port);
    expect_frames[port]      = 0;
    expect_bad[port]         = 0;
    aborts_expected[port]    = 0;
    expect_nomatch[port]     = 0;
    expect_unsupported[port] = 0;
    expect_parsed[port]      = 0;
    frames_odd[port]         = 0;
    bad_nomatch[port]        = 0;
    cut_parsed[port]         = 0;
  endtask

  task automatic assert_core_reset();
    note("core reset asserted");
    core_rst_n = 1'b0;
    core_resets++;
    core_reset_time    = $realtime;
    core_epoch_pending = 1;
    bases_loose        = 1;
  endtask

  task automatic assert_pcie_reset();
    pcie_rst_n = 1'b0;
    mark_all_optional();
    undescribed.delete();
    dseq_loose = 1;
    for (int g = 0; g < CHANNELS; g++) begin
      seq_loose[g]    = 1;
      listed_loose[g] = 1;
    end
  endtask

  task automatic pulse_port_reset(input int port);
    assert_port_reset(port);
    hold_port_reset(port);
    port_rst_n[port] = 1'b1;
  endtask

  task automatic pulse_core_reset();
    assert_core_reset();
    hold_core_reset();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_pcie_reset();
    assert_pcie_reset();
    hold_pcie_reset();
    pcie_rst_n = 1'b1;
  endtask

  task automatic pulse_aon_reset();
    aon_rst_n = 1'b0;
    wait_clock(CLK_AON, 16);
    aon_rst_n = 1'b1;
  endtask

  // Polls STATUS until the core and PCIe domains have left reset
  task automatic wait_core_ready();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      reg_read(16'h0004, status);
      tries++;
    end while ((status[0] || status[2]) && tries < 200);
    if (status[0] || status[2]) begin
      miss($sformatf("core or PCIe domain stays in reset, status 0x%08h", status));
    end
  endtask

  // ==========================================================================
  // Draining and accounting
  // ==========================================================================
  function automatic int outstanding_required(int port = -1);
    int count;
    count = 0;
    for (int g = 0; g < CHANNELS; g++) begin
      foreach (expected[g][i]) begin
        tb_record record;
        record = expected[g][i];
        if (!record.message.frame.optional && !record.message.ambiguous
            && !drops_allowed[record.message.frame.port] && (port < 0 || record.message.frame.port == port)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Waits out the flush timeout, so that every open batch posts, until the host side goes quiet. The
  // timeout is never shortened here: a shorter one would expire every open batch at once.
  task automatic drain(input int limit_ns);
    realtime start;
    real     flush_ns;
    hold_all();
    wait_ports_idle(limit_ns);
    flush_ns = real'(((flush_ticks < 4) ? 4 : flush_ticks) + 1) * real'(tick_cycles)
             * real'(clock_high[CLK_CORE] + clock_low[CLK_CORE]) / 1000.0;
    start = $realtime;
    while ($realtime - start < flush_ns + limit_ns) begin
      #200;
      if (outstanding_required() == 0 && !in_write && $realtime - last_pcie_beat > 1000.0
          && $realtime - start > 1000.0) begin
        break;
      end
    end

    // Batches of bad frames are posted but never listed. One that holds a record still due was lost.
    foreach (undescribed[i]) begin
      tb_record due;
      due = find_expected(undescribed[i].global_channel, first_record(undescribed[i]));
      if (due != null && !due.message.frame.optional && !due.message.ambiguous
          && !drops_allowed[due.message.frame.port]) begin
        miss($sformatf("channel %0d seq %0d holds records still due and was never listed",
                       undescribed[i].global_channel, undescribed[i].seq));
      end
    end
    if (undescribed.size() != 0) begin
      note($sformatf("%0d posted batches left unlisted", undescribed.size()));
    end
  endtask

  longint delivered_messages;
  longint lost_messages;
  longint offered_messages;

  // Messages and frames: what was due, what arrived, and what the counters explain
  task automatic account(input bit check_counters);
    int          partial_frames [PORTS];
    int          frames_missing [PORTS];
    int          frames_loose   [PORTS];
    logic [31:0] value;
    for (int g = 0; g < CHANNELS; g++) begin
      while (expected[g].size() > 0) begin
        record_skipped(expected[g].pop_front());
      end
    end
    offered_messages   = 0;
    delivered_messages = 0;
    lost_messages      = 0;
    foreach (messages_all[i]) begin
      tb_expect_message message;
      message = messages_all[i];
      if (message.frame.optional || message.withdrawn) begin
        continue;
      end
      offered_messages++;
      if (message.delivered == message.records && message.records > 0) begin
        delivered_messages++;
      end else begin
        lost_messages++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      partial_frames[p] = 0;
      frames_missing[p] = 0;
      frames_loose[p]   = expect_bad[p] + frames_odd[p];
    end
    foreach (frames_all[i]) begin
      tb_expect_frame entry;
      entry = frames_all[i];
      if (entry.atomic && entry.delivered != 0 && entry.delivered != entry.records) begin
        miss($sformatf("frame %0d of port %0d cut by a reset delivered %0d of %0d records", entry.serial,
                       entry.port, entry.delivered, entry.records));
      end
      if (entry.optional) begin
        frames_loose[entry.port]++;
      end
      if (entry.optional || entry.delivered == entry.records) begin
        continue;
      end
      if (entry.delivered == 0) begin
        frames_missing[entry.port]++;
      end else begin
        partial_frames[entry.port]++;
      end
    end
    if (!check_counters) begin
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] admission;
      logic [31:0] queue_full;
      logic [31:0] aborted;
      reg_read(16'h0100 + 16'(4 * p), admission);
      reg_read(16'h0120 + 16'(4 * p), queue_full);
      reg_read(window_address(p, 8'h05), aborted);
      if (admission != 0 || queue_full != 0 || aborted != 0) begin
        note($sformatf("port %0d counters: admission drops %0d, batch queue drops %0d, aborted frames %0d", p,
                       admission, queue_full, aborted));
      end

      // a core reset aborts the frames in progress, and ABORTED counts them
      if (core_resets > 0) begin
        aborted = 32'(aborts_expected[p]);
      end
      if (!drops_allowed[p]) begin
        if (admission != 32'(drops_expected[p]) || queue_full != 0 || aborted != 32'(aborts_expected[p])) begin
          miss($sformatf("port %0d dropped records: admission %0d, batch queue %0d, aborted frames %0d", p,
                         admission, queue_full, aborted));
        end
        continue;
      end

      // A refused segment spoils its channel, which also removes the frame's records there that were
      // admitted and counted nowhere. Every frame that lost records in part still has one counted drop.
      if (partial_frames[p] > int'(admission + queue_full)
          || frames_missing[p] > int'(aborted) + int'(admission + queue_full) - partial_frames[p]) begin
        miss($sformatf("port %0d lost %0d frames in part and %0d whole, counters show %0d records and %0d frames",
                       p, partial_frames[p], frames_missing[p], admission + queue_full, aborted));
      end

      // With no record refused, a frame is lost only whole and only when ABORTED counts it. A bad frame,
      // one of odd length and one that a test left optional may be aborted as well.
      if (admission + queue_full == 0 && core_resets == 0 && port_resets[p] == 0
          && (int'(aborted) < frames_missing[p] + aborts_expected[p]
              || int'(aborted) > frames_missing[p] + aborts_expected[p] + frames_loose[p])) begin
        miss($sformatf("port %0d lost %0d frames whole with no record refused, ABORTED %0d, expected %0d to %0d", p,
                       frames_missing[p], aborted, frames_missing[p] + aborts_expected[p],
                       frames_missing[p] + aborts_expected[p] + frames_loose[p]));
      end
    end
  endtask

  // Partition counters against the frames this bench sent since the last port reset
  task automatic check_port_counters(input int port);
    logic [31:0] frames;
    logic [31:0] bad;
    logic [31:0] nomatch;
    logic [31:0] toolong;
    logic [31:0] unsupported;
    logic [31:0] parsed;
    logic [31:0] aborted;
    reg_read(window_address(port, 8'h00), frames);
    reg_read(window_address(port, 8'h01), bad);
    reg_read(window_address(port, 8'h02), parsed);
    reg_read(window_address(port, 8'h03), nomatch);
    reg_read(window_address(port, 8'h04), toolong);
    reg_read(window_address(port, 8'h05), aborted);
    reg_read(window_address(port, 8'h06), unsupported);
    if (frames != 32'(expect_frames[port])) begin
      miss($sformatf("port %0d frames received %0d, expected %0d", port, frames, expect_frames[port]));
    end
    // a frame cut short by a full staging FIFO counts as aborted, whatever its FCS
    if (bad + aborted < 32'(expect_bad[port]) || bad > 32'(expect_bad[port] + frames_odd[port])
        || (!drops_allowed[port] && aborted > 32'(frames_odd[port] + aborts_expected[port]))) begin
      miss($sformatf("port %0d bad frames %0d and aborted %0d, expected %0d bad and up to %0d of odd length", port,
                     bad, aborted, expect_bad[port], frames_odd[port]));
    end
    if (nomatch < 32'(expect_nomatch[port]) || nomatch > 32'(expect_nomatch[port] + bad_nomatch[port])) begin
      miss($sformatf("port %0d no-match drops %0d, expected %0d and up to %0d more from bad frames", port,
                     nomatch, expect_nomatch[port], bad_nomatch[port]));
    end
    // messages have no length limit, so TOO_LONG never moves
    if (toolong != 0) begin
      miss($sformatf("port %0d too-long drops %0d, expected 0", port, toolong));
    end
    if (unsupported != 32'(expect_unsupported[port])) begin
      miss($sformatf("port %0d unsupported %0d, expected %0d", port, unsupported, expect_unsupported[port]));
    end
    if (frames_odd[port] == 0
        && (parsed < 32'(expect_parsed[port]) || parsed > 32'(expect_parsed[port] + cut_parsed[port]))) begin
      miss($sformatf("port %0d messages received %0d, expected %0d and up to %0d cut by the frame end", port, parsed,
                     expect_parsed[port], cut_parsed[port]));
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic start_clocks();
    int core_ps;
    real period_ns;
    core_ps = 1111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_ps = int'(period_ns * 1000.0);
    end
    clock_high[CLK_CORE] = (core_ps + 1) / 2;
    clock_low[CLK_CORE]  = core_ps / 2;
    clock_high[CLK_AON]  = 2222;
    clock_low[CLK_AON]   = 2222;
    clock_high[CLK_PCIE] = 1000;
    clock_low[CLK_PCIE]  = 1000;
    clock_high[CLK_SCAN] = 5000;
    clock_low[CLK_SCAN]  = 5000;
    for (int p = 0; p < PORTS; p++) begin
      clock_high[CLK_10G + p] = 1600;
      clock_low[CLK_10G + p]  = 1600;
      clock_high[CLK_1G + p]  = 4000;
      clock_low[CLK_1G + p]   = 4000;
    end
    for (int c = 0; c < CLOCKS; c++) begin
      clock_phase[c] = random_gen.range(100, 2000 + clock_high[c]);
      clock_run[c]   = 1;
      clock_level[c] = 0;
    end
    // The port clocks of one kind share a random phase: every distinct edge time costs a full evaluation
    // of the design, and the ports meet only behind their own synchronizers.
    for (int p = 1; p < PORTS; p++) begin
      clock_phase[CLK_10G + p] = clock_phase[CLK_10G];
      clock_phase[CLK_1G + p]  = clock_phase[CLK_1G];
    end
  endtask

  // +test=pcie and +test=pcie_reset power up with pcie_clk stopped, and the
  // PCIe reset then counts only from the clock's start.
  bit pcie_clock_late = 0;

  task automatic hold_power_up();
    int list[$];
    if (!pcie_clock_late) begin
      hold_every_reset();
      return;
    end
    list = '{core_clock(), CLK_AON};
    for (int p = 0; p < PORTS; p++) begin
      list.push_back(port_clock(p));
    end
    wait_clocks(list, 16);
  endtask

  // The clock watch turns off the leg of a pcie_clk that it has declared
  // stopped, and the root passes the clock again only after the watch has seen
  // it run. The reset is counted from then, since a stopped clock does not count.
  task automatic start_pcie_clock();
    logic [31:0] status;
    int          tries;
    clock_run[CLK_PCIE] = 1;
    tries = 0;
    do begin
      reg_read(16'h0004, status);
      tries++;
    end while (status[3] && tries < 50);
    if (status[3]) begin
      miss($sformatf("status 0x%08h still shows pcie_clk stopped after it started", status));
    end
    wait_clock(CLK_AON, 16);
  endtask

  task automatic late_pcie_clock();
    logic [31:0] status;
    reg_read(16'h0004, status);
    if (status[3:2] != 2'b11) begin
      miss($sformatf("status 0x%08h does not show the PCIe domain in reset and pcie_clk stopped", status));
    end
    if (pcie_tx_valid !== 1'b0) begin
      miss($sformatf("pcie_tx_valid %b at power-up with pcie_clk stopped", pcie_tx_valid));
    end
    note("pcie_clk starts");
    start_pcie_clock();
    hold_every_reset();
  endtask

  task automatic bring_up();
    core_clk_sel  = 1'b1;
    port_clk_sel  = 8'hFF;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;

    // Power-on reset falls after time zero. An event-driven simulator applies
    // an asynchronous reset only on its falling edge, so a reset that is low
    // from the start would leave the flops at their random start values.
    core_rst_n    = 1'b1;
    aon_rst_n     = 1'b1;
    pcie_rst_n    = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b1;
    end
    #1;

    core_rst_n    = 1'b0;
    aon_rst_n     = 1'b0;
    pcie_rst_n    = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p]  = 1'b0;
      filters[p]        = new();
      filters_before[p] = new();
      forget_filters(p);
      port_profile[p]   = PROFILE_NONE;
      port_channels[p]  = 16;
      own_expect[p]     = 1;
    end
    start_clocks();
    if (pcie_clock_late) begin
      clock_level[CLK_PCIE] = 1'b0;
      clock_run[CLK_PCIE]   = 0;
    end
    #50;
    hold_power_up();

    // The roots stay off while aon_rst_n and a domain's own reset are both
    // low, and a reset counts only while its clock runs. The always-on reset
    // therefore rises first, and the domain resets are held until every root
    // has started and run for the minimum length.
    aon_rst_n  = 1'b1;
    aon_released = 1;
    hold_power_up();
    hold_power_up();
    if (pcie_clock_late) begin
      late_pcie_clock();
    end
    #(real'(random_gen.range(0, 5)));
    pcie_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b1;
    end

    // the register port serves requests from the third core_aon edge after its reset
    wait_clock(CLK_AON, 3);
    wait_core_ready();
    reg_check(16'h0000, 32'h4D42_5801, "ID");
    write_core_registers();
    note($sformatf("bring-up done after %0d register accesses", reg_accesses));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "darkhan_mbx_tests.svh"
  `include "port_tests.svh"
  `include "reset_tests.svh"
  `include "flush_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  int watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "formats";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // +mixes=4 leaves out the mix of messages longer than a ring
    if (!$value$plusargs("mixes=%d", workload_mixes) || workload_mixes < 1 || workload_mixes > 5) begin
      workload_mixes = 5;
    end
    random_gen  = new(seed);
    parser      = new();
    data_base   = 64'h0000_0040_1000_0000;
    desc_base   = 64'h0000_0040_2000_0400;
    slot_log2   = 6;
    desc_log2   = 6;
    flush_ticks = 8;
    tick_cycles = 900;
    window_start = 0;
    window_end   = 0;
    ready_mode   = READY_ALWAYS;
    watchdog_ns  = 200000;
    $display("test=%s seed=%0d", test_name, seed);
    pcie_clock_late = (test_name == "pcie" || test_name == "pcie_reset");
    bring_up();
    case (test_name)
      "formats":      test_formats();
      "workload":     test_workload();
      "vectors":      test_vectors();
      "random":       test_random();
      "resets":       test_resets();
      "modes":        test_modes();
      "registers":    test_registers();
      "idle":         test_idle();
      "brief":        test_brief();
      "flush":        test_flush();
      "pcie":         test_pcie();
      "single":       test_single();
      "core_release": test_core_release();
      "pcie_reset":   test_pcie_reset();
      default:        miss($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    while (watchdog_ns == 0) begin
      #1;
    end
    #(real'(watchdog_ns));

    // A run may raise the limit after it has started, but not lower it.
    while (!finished && $realtime < real'(watchdog_ns)) begin
      #(real'(watchdog_ns) - $realtime);
    end
    if (!finished) begin
      miss($sformatf("watchdog after %0d ns", watchdog_ns));
      finish_run();
    end
  end

endmodule
