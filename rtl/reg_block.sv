// ============================================================================
// reg_block.sv : register port, core crossing and configuration bus
// ============================================================================
module reg_block
  import mbx_pkg::*;
(
  // ---------------------------------------------------------------- core_aon side
  input  logic                    aon_clk,
  input  logic                    aon_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic                    reg_err,
  output logic [31:0]             reg_rdata,

  // ---------------------------------------------------------------- domain state
  input  logic                    core_stopped,
  input  logic                    pcie_stopped,
  input  logic [PORTS-1:0]        port_stopped,
  input  logic                    pcie_rst_n,
  input  logic [PORTS-1:0]        port_rst_n,
  input  logic [PORTS-1:0]        port_ready,

  // ---------------------------------------------------------------- core side
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  output logic [PORTS-1:0]        cfg_req,
  output logic                    cfg_we,
  output logic [7:0]              cfg_addr,
  output logic [31:0]             cfg_wdata,
  input  logic [PORTS-1:0]        cfg_ack,
  input  logic [PORTS-1:0]        cfg_err,
  input  logic [PORTS-1:0][31:0]  cfg_rdata,
  output logic [PORTS-1:0]        cfg_pending,

  output logic [15:0]             flush_timeout,
  output logic [15:0]             tick_div,
  output logic [63:0]             data_base,
  output logic [3:0]              slot_log2,
  output logic [63:0]             desc_base,
  output logic [3:0]              desc_log2,

  input  logic [PORTS-1:0][31:0]  admit_drops,
  input  logic [PORTS-1:0][31:0]  queue_drops,
  input  logic [31:0]             batches_lost,
  input  logic [31:0]             batches_posted,
  input  logic [31:0]             descriptors_posted
);

  localparam logic [31:0] BLOCK_ID       = 32'h4D42_5801;
  localparam int          TIMEOUT_CYCLES = 64;
  localparam logic [7:0]  STATUS_WORD    = 8'h07;

  // ==========================================================================
  // core_aon side
  // ==========================================================================
  logic              aon_reset_n;
  logic              core_in_reset;
  logic              pcie_in_reset;
  logic [PORTS-1:0]  port_pin_reset;
  logic [PORTS-1:0]  port_not_ready;
  logic [PORTS-1:0]  port_in_reset;
  logic [3:0]        core_settle;
  logic [31:0]       status_word;

  logic              access_open;
  logic              request_valid;
  logic              request_we;
  logic [15:0]       request_addr;
  logic [31:0]       request_wdata;

  logic              cross_we;
  logic [15:0]       cross_addr;
  logic [31:0]       cross_wdata;
  logic              req_toggle;
  logic              ack_toggle;
  logic              ack_seen;
  logic              waiting;
  logic              stuck;
  logic [5:0]        wait_count;
  logic              resp_err;
  logic [31:0]       resp_rdata;
  logic              ack_pulse;

  reset_sync u_aon_reset (
    .clk      (aon_clk),
    .rst_n_in (aon_rst_n),
    .rst_n_out(aon_reset_n)
  );

  // --------------------------------------------------------------------------
  // Domain state
  // --------------------------------------------------------------------------
  logic [2*PORTS+1:0] state_seen;

  sync_bits #(.WIDTH(2*PORTS+2)) u_state_sync (
    .clk(aon_clk),
    .d  ({core_rst_n, pcie_rst_n, port_rst_n, port_ready}),
    .q  (state_seen)
  );

  assign core_in_reset  = !state_seen[2*PORTS+1];
  assign pcie_in_reset  = !state_seen[2*PORTS];
  assign port_pin_reset = ~state_seen[2*PORTS-1:PORTS];
  assign port_not_ready = ~state_seen[PORTS-1:0];

  // rx_tready stays low for a few port cycles after a core reset ends, so it
  // stands for a port reset only once the core has been out for 16 cycles.
  always_ff @(posedge aon_clk) begin
    if (!aon_reset_n || core_in_reset) begin
      core_settle <= '0;
    end else if (core_settle != 4'hF) begin
      core_settle <= core_settle + 1'b1;
    end
  end

  assign port_in_reset = port_pin_reset | (port_not_ready & {PORTS{core_settle == 4'hF}});

  assign status_word = {8'h00, port_stopped, port_in_reset, 4'h0,
                        pcie_stopped, pcie_in_reset, core_stopped, core_in_reset};

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  always_ff @(posedge aon_clk) begin
    if (!aon_reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req && !access_open;
    end

    if (reg_req && !access_open) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [13:0] request_word;
  logic        hit_id;
  logic        hit_status;
  logic        hit_core;
  logic        hit_window;
  logic [2:0]  window_port;
  logic [7:0]  window_word;
  logic        core_usable;
  logic        port_usable;
  logic        issue_cross;

  assign request_word = request_addr[15:2];
  assign window_port  = request_addr[12:10];
  assign window_word  = request_addr[9:2];
  assign hit_id       = (request_word == 14'h0000);
  assign hit_status   = (request_word == 14'h0001);
  assign hit_window   = (request_addr[15:13] == 3'b001);

  always_comb begin
    case (request_word)
      14'h0004, 14'h0005,
      14'h0008, 14'h0009, 14'h000A, 14'h000B, 14'h000C, 14'h000D,
      14'h0050, 14'h0051, 14'h0052: hit_core = 1'b1;
      default:                      hit_core = (request_word[13:4] == 10'h004);
    endcase
  end

  assign core_usable = !core_in_reset && !core_stopped && !stuck && (ack_seen == req_toggle);
  assign port_usable = (window_word == STATUS_WORD) ||
                       (!port_in_reset[window_port] && !port_stopped[window_port]);
  assign issue_cross = request_valid && core_usable && (hit_core || (hit_window && port_usable));

  // --------------------------------------------------------------------------
  // Crossing to the core domain
  // --------------------------------------------------------------------------
  // The crossing keeps its own copy of the request, loaded with the toggle, so
  // accesses refused while it is busy never change what the core side reads.
  always_ff @(posedge aon_clk) begin
    if (issue_cross) begin
      cross_we    <= request_we;
      cross_addr  <= request_addr;
      cross_wdata <= request_wdata;
    end
  end

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk(aon_clk),
    .d  (ack_toggle),
    .q  (ack_seen)
  );

  always_ff @(posedge aon_clk) begin
    if (!aon_reset_n) begin
      access_open <= 1'b0;
      req_toggle  <= 1'b0;
      waiting     <= 1'b0;
      stuck       <= 1'b0;
      wait_count  <= '0;
      ack_pulse   <= 1'b0;
      reg_err     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      ack_pulse <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;

      if (reg_req && !access_open) begin
        access_open <= 1'b1;
      end

      if (request_valid) begin
        if (hit_id || hit_status) begin
          ack_pulse   <= 1'b1;
          reg_rdata   <= request_we ? 32'h0 : (hit_id ? BLOCK_ID : status_word);
          access_open <= 1'b0;
        end else if (issue_cross) begin
          req_toggle <= !req_toggle;
          waiting    <= 1'b1;
          wait_count <= '0;
        end else begin
          ack_pulse   <= 1'b1;
          reg_err     <= 1'b1;
          access_open <= 1'b0;
        end
      end

      // A core reset clears the acknowledge toggle, which can then match the
      // request toggle without an answer, so the reset is taken first. The
      // timeout leaves the crossing stuck until a core reset has been seen on
      // both sides, since a late answer could otherwise end a later access.
      if (waiting) begin
        if (core_in_reset) begin
          ack_pulse   <= 1'b1;
          reg_err     <= 1'b1;
          waiting     <= 1'b0;
          access_open <= 1'b0;
        end else if (ack_seen == req_toggle) begin
          ack_pulse   <= 1'b1;
          reg_err     <= resp_err;
          reg_rdata   <= (resp_err || request_we) ? 32'h0 : resp_rdata;
          waiting     <= 1'b0;
          access_open <= 1'b0;
        end else if (wait_count == 6'(TIMEOUT_CYCLES - 2)) begin
          ack_pulse   <= 1'b1;
          reg_err     <= 1'b1;
          waiting     <= 1'b0;
          access_open <= 1'b0;
          stuck       <= 1'b1;
        end else begin
          wait_count <= wait_count + 1'b1;
        end
      end

      // A core reset clears the core side, so the request toggle follows it.
      if (core_in_reset) begin
        req_toggle <= 1'b0;
        stuck      <= 1'b0;
      end
    end
  end

  // The acknowledge flop clears only on an aon_clk edge. The synchronized
  // reset asserts without one, so it holds reg_ack low from the reset's first
  // instant.
  assign reg_ack = ack_pulse && aon_reset_n;

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic              core_aon_reset_n;
  logic              handshake_rst_n;
  logic              req_seen;
  logic              req_taken;
  logic              core_busy;
  logic              decode_valid;
  logic              core_we;
  logic [15:0]       core_addr;
  logic [31:0]       core_wdata;
  logic              part_wait;
  logic [2:0]        part_target;
  logic [PORTS-1:0]  stopped_seen;
  logic              part_given_up;
  logic              issue_valid;
  logic [2:0]        issue_port;
  logic              answer_valid;
  logic              answer_err;
  logic [31:0]       answer_rdata;

  logic [15:0]       flush_timeout_reg;
  logic [15:0]       tick_div_reg;
  logic [31:8]       data_base_low;
  logic [31:0]       data_base_high;
  logic [3:0]        slot_log2_reg;
  logic [31:5]       desc_base_low;
  logic [31:0]       desc_base_high;
  logic [3:0]        desc_log2_reg;

  // The handshake also clears on an aon reset, so an access begun before it
  // is never answered after it.
  reset_sync u_core_aon_reset (
    .clk      (core_clk),
    .rst_n_in (aon_rst_n),
    .rst_n_out(core_aon_reset_n)
  );

  assign handshake_rst_n = core_rst_n && core_aon_reset_n;

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk(core_clk),
    .d  (req_toggle),
    .q  (req_seen)
  );

  // --------------------------------------------------------------------------
  // Request take
  // --------------------------------------------------------------------------
  // The crossing copy is loaded with the toggle and held until the answer, so
  // it is sampled here without a synchronizer.
  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      req_taken    <= 1'b0;
      core_busy    <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= 1'b0;
      if (req_seen != req_taken && !core_busy) begin
        req_taken    <= req_seen;
        core_busy    <= 1'b1;
        decode_valid <= 1'b1;
      end
      if (answer_valid) begin
        core_busy <= 1'b0;
      end
    end

    if (req_seen != req_taken && !core_busy) begin
      core_we    <= cross_we;
      core_addr  <= cross_addr;
      core_wdata <= cross_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core register decode
  // --------------------------------------------------------------------------
  logic        core_window;
  logic [2:0]  core_window_port;
  logic        core_mapped;
  logic [31:0] core_read;

  assign core_window      = (core_addr[15:13] == 3'b001);
  assign core_window_port = core_addr[12:10];

  always_comb begin
    core_mapped = (core_addr[15:9] == 7'h00);
    core_read   = '0;
    case (core_addr[8:2])
      7'h04:   core_read = {16'h0, flush_timeout_reg};
      7'h05:   core_read = {16'h0, tick_div_reg};
      7'h08:   core_read = {data_base_low, 8'h00};
      7'h09:   core_read = data_base_high;
      7'h0A:   core_read = {28'h0, slot_log2_reg};
      7'h0B:   core_read = {desc_base_low, 5'h00};
      7'h0C:   core_read = desc_base_high;
      7'h0D:   core_read = {28'h0, desc_log2_reg};
      7'h50:   core_read = batches_lost;
      7'h51:   core_read = batches_posted;
      7'h52:   core_read = descriptors_posted;
      default: begin
        if (core_addr[8:5] == 4'h8) begin
          core_read = admit_drops[core_addr[4:2]];
        end else if (core_addr[8:5] == 4'h9) begin
          core_read = queue_drops[core_addr[4:2]];
        end else begin
          core_mapped = 1'b0;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_timeout_reg <= 16'd8;
      tick_div_reg      <= 16'd900;
      data_base_low     <= '0;
      data_base_high    <= '0;
      slot_log2_reg     <= 4'd4;
      desc_base_low     <= '0;
      desc_base_high    <= '0;
      desc_log2_reg     <= 4'd6;
    end else if (decode_valid && core_we && !core_window) begin
      case (core_addr[15:2])
        14'h0004: flush_timeout_reg <= core_wdata[15:0];
        14'h0005: tick_div_reg      <= core_wdata[15:0];
        14'h0008: data_base_low     <= core_wdata[31:8];
        14'h0009: data_base_high    <= core_wdata;
        14'h000A: slot_log2_reg     <= core_wdata[3:0];
        14'h000B: desc_base_low     <= core_wdata[31:5];
        14'h000C: desc_base_high    <= core_wdata;
        14'h000D: desc_log2_reg     <= core_wdata[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_timeout <= 16'd8;
    end else begin
      flush_timeout <= (flush_timeout_reg < 16'd4) ? 16'd4 : flush_timeout_reg;
    end
  end

  assign tick_div  = tick_div_reg;
  assign data_base = {data_base_high, data_base_low, 8'h00};
  assign slot_log2 = slot_log2_reg;
  assign desc_base = {desc_base_high, desc_base_low, 5'h00};
  assign desc_log2 = desc_log2_reg;

  // --------------------------------------------------------------------------
  // Partition configuration bus
  // --------------------------------------------------------------------------
  // Issue and pending state clear only on a core reset, so a request already
  // committed to a partition is always sent and its acknowledge always seen.
  // cfg_pending opens the partition's branch gate a cycle before cfg_req.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_pending <= '0;
      cfg_req     <= '0;
      issue_valid <= 1'b0;
      issue_port  <= '0;
    end else begin
      cfg_req     <= '0;
      issue_valid <= 1'b0;
      cfg_pending <= cfg_pending & ~cfg_ack;
      if (decode_valid && core_window && !cfg_pending[core_window_port]) begin
        cfg_pending[core_window_port] <= 1'b1;
        issue_valid                   <= 1'b1;
        issue_port                    <= core_window_port;
      end
      if (issue_valid) begin
        cfg_req[issue_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (decode_valid && core_window) begin
      cfg_we    <= core_we;
      cfg_addr  <= core_addr[9:2];
      cfg_wdata <= core_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------
  // A partition whose port clock has stopped cannot answer, so the wait ends
  // with an error once the clock watch reports it, well inside the register
  // port's timeout. cfg_pending stays set, and the window refuses accesses,
  // until the partition answers the held request once its port clock runs
  // again. The other registers meanwhile stay reachable.
  sync_bits #(.WIDTH(PORTS)) u_stopped_sync (
    .clk(core_clk),
    .d  (port_stopped),
    .q  (stopped_seen)
  );

  assign part_given_up = part_wait && !cfg_ack[part_target] && stopped_seen[part_target];

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      part_wait   <= 1'b0;
      part_target <= '0;
    end else if (decode_valid && core_window && !cfg_pending[core_window_port]) begin
      part_wait   <= 1'b1;
      part_target <= core_window_port;
    end else if (part_wait && (cfg_ack[part_target] || part_given_up)) begin
      part_wait <= 1'b0;
    end
  end

  // The read data of an answer does not wait on the acknowledge: an answer
  // with an error is read as zero at the register port, so the data chosen
  // here matters only for an answer without one. The partitions'
  // acknowledges then reach only the answer's valid and error bits, not the
  // 32-bit data select, whose late path from cfg_ack missed setup at the
  // top's sign-off by 46 ps (run r21).
  always_comb begin
    answer_valid = 1'b0;
    answer_err   = 1'b0;
    answer_rdata = decode_valid ? core_read : cfg_rdata[part_target];
    if (decode_valid && core_window) begin
      answer_valid = cfg_pending[core_window_port];
      answer_err   = 1'b1;
    end else if (decode_valid) begin
      answer_valid = 1'b1;
      answer_err   = !core_mapped;
    end else if (part_wait && cfg_ack[part_target]) begin
      answer_valid = 1'b1;
      answer_err   = cfg_err[part_target];
    end else if (part_given_up) begin
      answer_valid = 1'b1;
      answer_err   = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (answer_valid) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // The answer is kept through a core reset, because the core_aon side can
  // still take one given a few cycles before the reset.
  always_ff @(posedge core_clk) begin
    if (handshake_rst_n && answer_valid) begin
      resp_err   <= answer_err;
      resp_rdata <= answer_rdata;
    end
  end

endmodule
