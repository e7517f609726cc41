// ============================================================================
// darkhan_mbx.sv : mailbox engine top, partitions and spine
// ============================================================================
module darkhan_mbx
  import mbx_pkg::*;
(
  // ---------------------------------------------------------------- clocks
  input  logic         core_pll,
  input  logic         core_aon,
  input  logic         pcie_clk,
  input  logic         scan_clk,
  input  logic         eth10g_clk_0,
  input  logic         eth10g_clk_1,
  input  logic         eth10g_clk_2,
  input  logic         eth10g_clk_3,
  input  logic         eth10g_clk_4,
  input  logic         eth10g_clk_5,
  input  logic         eth10g_clk_6,
  input  logic         eth10g_clk_7,
  input  logic         eth1g_clk_0,
  input  logic         eth1g_clk_1,
  input  logic         eth1g_clk_2,
  input  logic         eth1g_clk_3,
  input  logic         eth1g_clk_4,
  input  logic         eth1g_clk_5,
  input  logic         eth1g_clk_6,
  input  logic         eth1g_clk_7,
  input  logic         core_clk_sel,
  input  logic [7:0]   port_clk_sel,

  // ---------------------------------------------------------------- resets
  input  logic         core_rst_n,
  input  logic         aon_rst_n,
  input  logic         pcie_rst_n,
  input  logic         port_rst_n_0,
  input  logic         port_rst_n_1,
  input  logic         port_rst_n_2,
  input  logic         port_rst_n_3,
  input  logic         port_rst_n_4,
  input  logic         port_rst_n_5,
  input  logic         port_rst_n_6,
  input  logic         port_rst_n_7,

  // ---------------------------------------------------------------- port streams
  input  logic [31:0]  rx0_tdata,
  input  logic [3:0]   rx0_tkeep,
  input  logic         rx0_tvalid,
  input  logic         rx0_tlast,
  input  logic         rx0_tuser,
  output logic         rx0_tready,
  input  logic [31:0]  rx1_tdata,
  input  logic [3:0]   rx1_tkeep,
  input  logic         rx1_tvalid,
  input  logic         rx1_tlast,
  input  logic         rx1_tuser,
  output logic         rx1_tready,
  input  logic [31:0]  rx2_tdata,
  input  logic [3:0]   rx2_tkeep,
  input  logic         rx2_tvalid,
  input  logic         rx2_tlast,
  input  logic         rx2_tuser,
  output logic         rx2_tready,
  input  logic [31:0]  rx3_tdata,
  input  logic [3:0]   rx3_tkeep,
  input  logic         rx3_tvalid,
  input  logic         rx3_tlast,
  input  logic         rx3_tuser,
  output logic         rx3_tready,
  input  logic [31:0]  rx4_tdata,
  input  logic [3:0]   rx4_tkeep,
  input  logic         rx4_tvalid,
  input  logic         rx4_tlast,
  input  logic         rx4_tuser,
  output logic         rx4_tready,
  input  logic [31:0]  rx5_tdata,
  input  logic [3:0]   rx5_tkeep,
  input  logic         rx5_tvalid,
  input  logic         rx5_tlast,
  input  logic         rx5_tuser,
  output logic         rx5_tready,
  input  logic [31:0]  rx6_tdata,
  input  logic [3:0]   rx6_tkeep,
  input  logic         rx6_tvalid,
  input  logic         rx6_tlast,
  input  logic         rx6_tuser,
  output logic         rx6_tready,
  input  logic [31:0]  rx7_tdata,
  input  logic [3:0]   rx7_tkeep,
  input  logic         rx7_tvalid,
  input  logic         rx7_tlast,
  input  logic         rx7_tuser,
  output logic         rx7_tready,

  // ---------------------------------------------------------------- PCIe posted writes
  output logic         pcie_tx_valid,
  input  logic         pcie_tx_ready,
  output logic [255:0] pcie_tx_data,
  output logic         pcie_tx_first,
  output logic         pcie_tx_last,
  output logic [63:0]  pcie_tx_addr,
  output logic [3:0]   pcie_tx_len,
  output logic [1:0]   pcie_tx_kind,

  // ---------------------------------------------------------------- register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  // ---------------------------------------------------------------- scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in_port,
  output logic [31:0]  scan_out_port,
  input  logic [7:0]   scan_in_top,
  output logic [7:0]   scan_out_top
);

  // ==========================================================================
  // Port bundles
  // ==========================================================================
  logic [PORTS-1:0]         eth10g_clk;
  logic [PORTS-1:0]         eth1g_clk;
  logic [PORTS-1:0]         port_rst_n;
  logic [PORTS-1:0]         port_ready;
  logic [PORTS-1:0]         port_open;

  assign eth10g_clk = {eth10g_clk_7, eth10g_clk_6, eth10g_clk_5, eth10g_clk_4,
                       eth10g_clk_3, eth10g_clk_2, eth10g_clk_1, eth10g_clk_0};
  assign eth1g_clk  = {eth1g_clk_7, eth1g_clk_6, eth1g_clk_5, eth1g_clk_4,
                       eth1g_clk_3, eth1g_clk_2, eth1g_clk_1, eth1g_clk_0};
  assign port_rst_n = {port_rst_n_7, port_rst_n_6, port_rst_n_5, port_rst_n_4,
                       port_rst_n_3, port_rst_n_2, port_rst_n_1, port_rst_n_0};

  // The MAC transfers on its own clock, which the port root holds off from
  // the partition in a handover and after a stop. rx_tready is therefore
  // also low, and rx_tvalid masked, while the root does not pass the
  // selected source's next edge.
  assign rx0_tready = port_ready[0] & port_open[0];
  assign rx1_tready = port_ready[1] & port_open[1];
  assign rx2_tready = port_ready[2] & port_open[2];
  assign rx3_tready = port_ready[3] & port_open[3];
  assign rx4_tready = port_ready[4] & port_open[4];
  assign rx5_tready = port_ready[5] & port_open[5];
  assign rx6_tready = port_ready[6] & port_open[6];
  assign rx7_tready = port_ready[7] & port_open[7];

  assign scan_out_top = 8'h00;

  // ==========================================================================
  // Signals
  // ==========================================================================
  // clocks
  logic                     core_clk;
  logic                     aon_clk;
  logic                     pcie_root_clk;
  logic [PORTS-1:0]         port_clk;
  logic [PORTS-1:0]         port_core_clk;
  logic                     ingress_clk;
  logic                     egress_clk;
  logic                     ring_clk;

  // clock roots and watch
  logic                     core_root_rst_n;
  logic                     pcie_root_rst_n;
  logic [PORTS-1:0]         port_root_rst_n;
  logic [1:0]               core_busy;
  logic                     aon_busy;
  logic                     pcie_busy;
  logic [PORTS-1:0]         eth10g_busy;
  logic [PORTS-1:0]         eth1g_busy;
  logic                     pll_release;
  logic                     pcie_release;
  logic [PORTS-1:0]         eth10g_release;
  logic [PORTS-1:0]         eth1g_release;
  logic                     core_stopped;
  logic                     pcie_stopped;
  logic [PORTS-1:0]         port_stopped;

  // resets
  logic                     core_sweep_rst_n;
  logic                     core_domain_rst_n;
  logic                     core_hold_n;
  logic                     core_up;
  logic                     pcie_domain_rst_n;
  logic                     pcie_down_core;
  logic                     flush_ack_seen;

  // partition beats
  logic [PORTS-1:0]         beat_valid;
  logic [PORTS-1:0]         beat_new;
  logic [PORTS-1:0][127:0]  beat_data;
  logic [PORTS-1:0][3:0]    beat_chan;
  logic [PORTS-1:0]         beat_head;
  logic [PORTS-1:0][3:0]    beat_len;
  logic [PORTS-1:0]         beat_end;
  logic [PORTS-1:0]         beat_good;
  logic [PORTS-1:0]         beat_abort;
  logic [PORTS-1:0]         beat_credit;
  logic [PORTS-1:0]         wake;

  // partition configuration
  logic [PORTS-1:0]         cfg_req;
  logic                     cfg_we;
  logic [7:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [PORTS-1:0]         cfg_ack;
  logic [PORTS-1:0]         cfg_err;
  logic [PORTS-1:0][31:0]   cfg_rdata;
  logic [PORTS-1:0]         cfg_pending;

  // core configuration and counters
  logic [15:0]              flush_timeout;
  logic [15:0]              tick_div;
  logic [63:0]              data_base;
  logic [3:0]               slot_log2;
  logic [63:0]              desc_base;
  logic [3:0]               desc_log2;
  logic [PORTS-1:0][31:0]   ring_drops;
  logic [PORTS-1:0][31:0]   queue_drops;
  logic [31:0]              lost_batches;
  logic [31:0]              batches_posted;
  logic [31:0]              descriptors_posted;

  // column requests
  logic [PORTS-1:0]         req_valid;
  logic [PORTS-1:0][3:0]    req_chan;
  logic [PORTS-1:0]         req_head;
  logic [PORTS-1:0][3:0]    req_len;
  logic [PORTS-1:0]         req_end;
  logic [PORTS-1:0]         req_good;
  logic [PORTS-1:0]         req_abort;

  // arbiter and channel state
  logic                     slot_claim;
  logic                     pick_next_valid;
  logic [2:0]               pick_next_port;
  logic [3:0]               pick_next_chan;
  logic                     pick_valid;
  logic [2:0]               pick_port;
  logic [3:0]               pick_chan;
  logic                     pick_head;
  logic [3:0]               pick_len;
  logic                     pick_end;
  logic                     pick_good;
  logic                     pick_abort;
  logic [4:0]               grant_index_next;
  logic                     grant_write_next;
  logic                     grant_valid;
  logic [2:0]               grant_port;
  logic [4:0]               grant_index;
  logic                     grant_write;
  logic                     state_ready;
  logic                     arbiter_idle;
  logic                     chan_idle;

  // batch closes and verdicts
  logic [PORTS-1:0]         port_hold;
  logic [PORTS-1:0][3:0]    stream_chan;
  logic [PORTS-1:0]         stream_room;
  logic                     room_wait_valid;
  logic [2:0]               room_wait_port;
  logic [3:0]               room_wait_chan;
  logic                     room_wait_pass;
  logic [2:0]               room_wait_pass_port;
  logic                     pick_multi;
  logic                     pick_opening;
  logic [PORTS-1:0]         req_multi;
  logic [PORTS-1:0]         req_opening;
  localparam int EXPRESS_DEPTH = 16;

  logic [1:0]               push_valid;
  logic [1:0]               push_express;
  close_entry_t [1:0]       push_entry;
  logic [CLOSE_BITS-1:0]    close_pops;
  logic [$clog2(EXPRESS_DEPTH):0] express_pops;
  logic [PORTS-1:0][CLOSE_BITS-1:0] markers_taken;
  logic                     mark_done_valid;
  logic [2:0]               mark_done_port;
  logic [PORTS-1:0][QUEUE_BITS-1:0] pool_freed;
  logic [PORTS-1:0]         defer_block;
  logic                     free_valid;
  logic [6:0]               free_chan;
  logic [3:0]               free_beats;

  // ring reads
  logic                     rd_req;
  logic                     rd_next;
  logic [2:0]               rd_port;
  logic [3:0]               rd_chan;
  logic [4:0]               rd_index;
  logic [3:0][255:0]        column_rd_data;
  logic [255:0]             rd_data;

  // egress to write builder
  logic                     eg_valid;
  logic [255:0]             eg_data;
  logic                     eg_half;
  logic                     eg_first;
  logic                     eg_last;
  logic [6:0]               eg_chan;
  logic [15:0]              eg_seq;
  logic [3:0]               eg_beats;
  logic [3:0]               eg_records;
  logic                     eg_pending;
  logic                     eg_mark_valid;
  logic [2:0]               eg_mark_port;
  logic [15:0]              eg_mark_keep;
  logic                     eg_reserve;
  logic [3:0]               eg_reserve_beats;
  logic                     eg_idle;
  logic                     wb_room;
  logic                     sweep_done;
  logic                     egress_idle;
  logic                     builder_idle;

  // write builder to PCIe FIFO
  logic                     push_data;
  logic [255:0]             push_beat;
  logic                     push_cmd;
  logic [63:0]              cmd_addr;
  logic [3:0]               cmd_len;
  logic [1:0]               cmd_kind;
  logic [6:0]               data_free;
  logic [3:0]               cmd_free;
  logic                     pcie_down;
  logic [3:0]               done_batches;
  logic [3:0]               done_descriptors;
  logic [3:0]               dropped_batches;
  logic                     fifo_idle;

  // PCIe FIFO to pcie_tx
  logic                     data_read;
  logic [5:0]               data_raddr;
  logic [255:0]             data_rdata;
  logic [6:0]               data_done_gray;
  logic [3:0]               cmd_write_ptr;
  logic [7:0][63:0]         cmd_addr_table;
  logic [7:0][3:0]          cmd_len_table;
  logic [7:0][1:0]          cmd_kind_table;
  logic [3:0]               cmd_done_gray;
  logic                     pcie_flush_ack;
  logic                     pcie_tx_offered;

  // branch gate enables
  logic [PORTS-1:0]         wake_seen;
  logic [PORTS-1:0][1:0]    outstanding;
  logic [PORTS-1:0][1:0]    outstanding_next;
  logic [3:0]               settle_count;
  logic                     settling;
  logic [PORTS-1:0]         port_gate_q;
  logic [PORTS-1:0]         port_edge_q;
  logic [RING_RD_LAT:1]     read_history;
  logic                     ring_gate_q;
  logic                     ingress_gate_q;
  logic                     egress_gate_q;

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  // A root resets only while aon_rst_n and its own domain's reset are both
  // asserted, so an aon reset alone never pauses a running domain.
  assign core_root_rst_n = aon_rst_n | core_rst_n;
  assign pcie_root_rst_n = aon_rst_n | pcie_rst_n;
  assign port_root_rst_n = {PORTS{aon_rst_n}} | port_rst_n;

  clock_root #(.LEGS(3)) u_core_root (
    .leg_clk    ({core_aon, core_pll}),
    .scan_clk   (scan_clk),
    .select     (core_clk_sel),
    .leg_release({1'b1, pll_release}),
    .rst_n      (core_root_rst_n),
    .scan_mode  (scan_mode),
    .clk_out    (core_clk),
    .leg_busy   (core_busy),
    .select_open()
  );

  clock_root #(.LEGS(2)) u_aon_root (
    .leg_clk    (core_aon),
    .scan_clk   (scan_clk),
    .select     (1'b1),
    .leg_release(1'b1),
    .rst_n      (aon_rst_n),
    .scan_mode  (scan_mode),
    .clk_out    (aon_clk),
    .leg_busy   (aon_busy),
    .select_open()
  );

  clock_root #(.LEGS(2)) u_pcie_root (
    .leg_clk    (pcie_clk),
    .scan_clk   (scan_clk),
    .select     (1'b1),
    .leg_release(pcie_release),
    .rst_n      (pcie_root_rst_n),
    .scan_mode  (scan_mode),
    .clk_out    (pcie_root_clk),
    .leg_busy   (pcie_busy),
    .select_open()
  );

  clock_watch u_clock_watch (
    .aon_clk        (aon_clk),
    .aon_rst_n      (aon_rst_n),
    .core_pll       (core_pll),
    .pcie_clk       (pcie_clk),
    .eth10g_clk     (eth10g_clk),
    .eth1g_clk      (eth1g_clk),
    .core_clk_sel   (core_clk_sel),
    .port_clk_sel   (port_clk_sel),
    .core_root_rst_n(core_root_rst_n),
    .pcie_root_rst_n(pcie_root_rst_n),
    .port_root_rst_n(port_root_rst_n),
    .pll_busy       (core_busy[0]),
    .pcie_busy      (pcie_busy),
    .eth10g_busy    (eth10g_busy),
    .eth1g_busy     (eth1g_busy),
    .pll_release    (pll_release),
    .pcie_release   (pcie_release),
    .eth10g_release (eth10g_release),
    .eth1g_release  (eth1g_release),
    .core_stopped   (core_stopped),
    .pcie_stopped   (pcie_stopped),
    .port_stopped   (port_stopped)
  );

  // The port roots keep one instance name each (u_port_root0 to
  // u_port_root7), since the mode constraints find their legs by that name.

  clock_root #(.LEGS(3)) u_port_root0 (
    .leg_clk    ({eth1g_clk[0], eth10g_clk[0]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[0]),
    .leg_release({eth1g_release[0], eth10g_release[0]}),
    .rst_n      (port_root_rst_n[0]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[0]),
    .leg_busy   ({eth1g_busy[0], eth10g_busy[0]}),
    .select_open(port_open[0])
  );

  clock_root #(.LEGS(3)) u_port_root1 (
    .leg_clk    ({eth1g_clk[1], eth10g_clk[1]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[1]),
    .leg_release({eth1g_release[1], eth10g_release[1]}),
    .rst_n      (port_root_rst_n[1]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[1]),
    .leg_busy   ({eth1g_busy[1], eth10g_busy[1]}),
    .select_open(port_open[1])
  );

  clock_root #(.LEGS(3)) u_port_root2 (
    .leg_clk    ({eth1g_clk[2], eth10g_clk[2]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[2]),
    .leg_release({eth1g_release[2], eth10g_release[2]}),
    .rst_n      (port_root_rst_n[2]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[2]),
    .leg_busy   ({eth1g_busy[2], eth10g_busy[2]}),
    .select_open(port_open[2])
  );

  clock_root #(.LEGS(3)) u_port_root3 (
    .leg_clk    ({eth1g_clk[3], eth10g_clk[3]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[3]),
    .leg_release({eth1g_release[3], eth10g_release[3]}),
    .rst_n      (port_root_rst_n[3]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[3]),
    .leg_busy   ({eth1g_busy[3], eth10g_busy[3]}),
    .select_open(port_open[3])
  );

  clock_root #(.LEGS(3)) u_port_root4 (
    .leg_clk    ({eth1g_clk[4], eth10g_clk[4]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[4]),
    .leg_release({eth1g_release[4], eth10g_release[4]}),
    .rst_n      (port_root_rst_n[4]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[4]),
    .leg_busy   ({eth1g_busy[4], eth10g_busy[4]}),
    .select_open(port_open[4])
  );

  clock_root #(.LEGS(3)) u_port_root5 (
    .leg_clk    ({eth1g_clk[5], eth10g_clk[5]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[5]),
    .leg_release({eth1g_release[5], eth10g_release[5]}),
    .rst_n      (port_root_rst_n[5]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[5]),
    .leg_busy   ({eth1g_busy[5], eth10g_busy[5]}),
    .select_open(port_open[5])
  );

  clock_root #(.LEGS(3)) u_port_root6 (
    .leg_clk    ({eth1g_clk[6], eth10g_clk[6]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[6]),
    .leg_release({eth1g_release[6], eth10g_release[6]}),
    .rst_n      (port_root_rst_n[6]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[6]),
    .leg_busy   ({eth1g_busy[6], eth10g_busy[6]}),
    .select_open(port_open[6])
  );

  clock_root #(.LEGS(3)) u_port_root7 (
    .leg_clk    ({eth1g_clk[7], eth10g_clk[7]}),
    .scan_clk   (scan_clk),
    .select     (port_clk_sel[7]),
    .leg_release({eth1g_release[7], eth10g_release[7]}),
    .rst_n      (port_root_rst_n[7]),
    .scan_mode  (scan_mode),
    .clk_out    (port_clk[7]),
    .leg_busy   ({eth1g_busy[7], eth10g_busy[7]}),
    .select_open(port_open[7])
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The sweepers (chan_state, egress_sched) run on the plain synchronized core
  // reset. Everything else in the core domain, the partitions' core sides
  // included, stays in reset until both state sweeps have ended and pcie_tx
  // has acknowledged its flush, or the PCIe domain is itself in reset.
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_sweep_rst_n)
  );

  reset_sync u_pcie_reset (
    .clk      (pcie_root_clk),
    .rst_n_in (pcie_rst_n),
    .rst_n_out(pcie_domain_rst_n)
  );

  reset_sync u_pcie_down_reset (
    .clk      (core_clk),
    .rst_n_in (pcie_rst_n),
    .rst_n_out(pcie_down_core)
  );

  sync_bits #(.WIDTH(1)) u_flush_ack_sync (
    .clk(core_clk),
    .d  (pcie_flush_ack),
    .q  (flush_ack_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_sweep_rst_n) begin
      core_up <= 1'b0;
    end else if (state_ready && sweep_done && (flush_ack_seen || !pcie_down_core)) begin
      core_up <= 1'b1;
    end
  end

  assign core_hold_n = core_sweep_rst_n && core_up;

  reset_release u_core_domain_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_in(core_hold_n),
    .rst_n_out (core_domain_rst_n)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  reg_block u_reg_block (
    .aon_clk           (aon_clk),
    .aon_rst_n         (aon_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .core_stopped      (core_stopped),
    .pcie_stopped      (pcie_stopped),
    .port_stopped      (port_stopped),
    .pcie_rst_n        (pcie_domain_rst_n),
    .port_rst_n        (port_rst_n),
    .port_ready        (port_ready),
    .core_clk          (core_clk),
    .core_rst_n        (core_domain_rst_n),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_err           (cfg_err),
    .cfg_rdata         (cfg_rdata),
    .cfg_pending       (cfg_pending),
    .flush_timeout     (flush_timeout),
    .tick_div          (tick_div),
    .data_base         (data_base),
    .slot_log2         (slot_log2),
    .desc_base         (desc_base),
    .desc_log2         (desc_log2),
    .admit_drops       (ring_drops),
    .queue_drops       (queue_drops),
    .batches_lost      (lost_batches),
    .batches_posted    (batches_posted),
    .descriptors_posted(descriptors_posted)
  );

  // ==========================================================================
  // Branch gate enables
  // ==========================================================================
  // Every enable is a flop on the ungated core clock, set for cycle c from
  // what is known in cycle c-1, so each term below covers the events that
  // the next cycle can bring. Each branch also runs during its core reset
  // and for 15 cycles after it.
  always_ff @(posedge core_clk) begin
    if (!core_domain_rst_n) begin
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settling = (settle_count != 4'hF);

  // Partition core sides
  // A partition's clock runs while its staging FIFO holds data, while a beat
  // has not been credited back and while a configuration request is open.
  // A beat launched at the last open edge stays on beat_valid while the gate
  // is closed, so a beat counts only in the cycle after an open edge.
  sync_bits #(.WIDTH(PORTS)) u_wake_sync (
    .clk(core_clk),
    .d  (wake),
    .q  (wake_seen)
  );

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      beat_new[port]         = beat_valid[port] && port_edge_q[port];
      outstanding_next[port] = outstanding[port] + 2'(beat_new[port]) - 2'(beat_credit[port]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_domain_rst_n) begin
      outstanding <= '0;
      port_gate_q <= '1;
      port_edge_q <= '1;
    end else begin
      outstanding <= outstanding_next;
      port_edge_q <= port_gate_q;
      for (int port = 0; port < PORTS; port++) begin
        port_gate_q[port] <= wake_seen[port] || outstanding_next[port] != 2'd0 || cfg_pending[port] || settling;
      end
    end
  end

  // Ring columns
  // The columns run for every edge that a partition can launch a beat at,
  // for the grant and credit that follow a pick, and from the cycle before a
  // ring read until its data has returned to zero.
  always_ff @(posedge core_clk) begin
    if (!core_sweep_rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[RING_RD_LAT-1:1], rd_req};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_sweep_rst_n) begin
      ring_gate_q <= 1'b1;
    end else begin
      ring_gate_q <= (port_gate_q != '0) || (beat_new != '0) || pick_valid || grant_valid
                     || rd_next || rd_req || (read_history[RING_RD_LAT-1:1] != '0) || settling;
    end
  end

  // Ingress and egress
  // Ingress runs for its own work, for a captured beat's request and for the
  // free that ends a ring read. Egress runs for its own work, the write
  // builder and PCIe FIFO included, and for the closes and verdicts that
  // ingress can send.
  always_ff @(posedge core_clk) begin
    if (!core_sweep_rst_n) begin
      ingress_gate_q <= 1'b1;
      egress_gate_q  <= 1'b1;
    end else begin
      ingress_gate_q <= !chan_idle || !arbiter_idle || (beat_new != '0) || read_history[RING_RD_LAT] || free_valid
                        || settling;
      egress_gate_q  <= !egress_idle || !builder_idle || !fifo_idle || !chan_idle || settling;
    end
  end

  // ==========================================================================
  // Branch gates
  // ==========================================================================
  clock_gate u_ring_gate (
    .clk        (core_clk),
    .enable     (ring_gate_q),
    .test_enable(scan_en),
    .gclk       (ring_clk)
  );

  clock_gate u_ingress_gate (
    .clk        (core_clk),
    .enable     (ingress_gate_q),
    .test_enable(scan_en),
    .gclk       (ingress_clk)
  );

  clock_gate u_egress_gate (
    .clk        (core_clk),
    .enable     (egress_gate_q),
    .test_enable(scan_en),
    .gclk       (egress_clk)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_port_gate
    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (port_gate_q[port]),
      .test_enable(scan_en),
      .gclk       (port_core_clk[port])
    );
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================
  // Written out one by one, since a generate block would rename the hardened
  // instances u_port0 to u_port7.
  mbx_port u_port0 (
    .port_clk   (port_clk[0]),
    .core_clk   (port_core_clk[0]),
    .port_rst_n (port_rst_n[0]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx0_tdata),
    .rx_tkeep   (rx0_tkeep),
    .rx_tvalid  (rx0_tvalid & port_open[0]),
    .rx_tlast   (rx0_tlast),
    .rx_tuser   (rx0_tuser),
    .rx_tready  (port_ready[0]),
    .beat_valid (beat_valid[0]),
    .beat_data  (beat_data[0]),
    .beat_chan  (beat_chan[0]),
    .beat_head  (beat_head[0]),
    .beat_len   (beat_len[0]),
    .beat_end   (beat_end[0]),
    .beat_good  (beat_good[0]),
    .beat_abort (beat_abort[0]),
    .beat_credit(beat_credit[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_err    (cfg_err[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .wake       (wake[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[3:0]),
    .scan_out   (scan_out_port[3:0])
  );

  mbx_port u_port1 (
    .port_clk   (port_clk[1]),
    .core_clk   (port_core_clk[1]),
    .port_rst_n (port_rst_n[1]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx1_tdata),
    .rx_tkeep   (rx1_tkeep),
    .rx_tvalid  (rx1_tvalid & port_open[1]),
    .rx_tlast   (rx1_tlast),
    .rx_tuser   (rx1_tuser),
    .rx_tready  (port_ready[1]),
    .beat_valid (beat_valid[1]),
    .beat_data  (beat_data[1]),
    .beat_chan  (beat_chan[1]),
    .beat_head  (beat_head[1]),
    .beat_len   (beat_len[1]),
    .beat_end   (beat_end[1]),
    .beat_good  (beat_good[1]),
    .beat_abort (beat_abort[1]),
    .beat_credit(beat_credit[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_err    (cfg_err[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .wake       (wake[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[7:4]),
    .scan_out   (scan_out_port[7:4])
  );

  mbx_port u_port2 (
    .port_clk   (port_clk[2]),
    .core_clk   (port_core_clk[2]),
    .port_rst_n (port_rst_n[2]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx2_tdata),
    .rx_tkeep   (rx2_tkeep),
    .rx_tvalid  (rx2_tvalid & port_open[2]),
    .rx_tlast   (rx2_tlast),
    .rx_tuser   (rx2_tuser),
    .rx_tready  (port_ready[2]),
    .beat_valid (beat_valid[2]),
    .beat_data  (beat_data[2]),
    .beat_chan  (beat_chan[2]),
    .beat_head  (beat_head[2]),
    .beat_len   (beat_len[2]),
    .beat_end   (beat_end[2]),
    .beat_good  (beat_good[2]),
    .beat_abort (beat_abort[2]),
    .beat_credit(beat_credit[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_err    (cfg_err[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .wake       (wake[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[11:8]),
    .scan_out   (scan_out_port[11:8])
  );

  mbx_port u_port3 (
    .port_clk   (port_clk[3]),
    .core_clk   (port_core_clk[3]),
    .port_rst_n (port_rst_n[3]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx3_tdata),
    .rx_tkeep   (rx3_tkeep),
    .rx_tvalid  (rx3_tvalid & port_open[3]),
    .rx_tlast   (rx3_tlast),
    .rx_tuser   (rx3_tuser),
    .rx_tready  (port_ready[3]),
    .beat_valid (beat_valid[3]),
    .beat_data  (beat_data[3]),
    .beat_chan  (beat_chan[3]),
    .beat_head  (beat_head[3]),
    .beat_len   (beat_len[3]),
    .beat_end   (beat_end[3]),
    .beat_good  (beat_good[3]),
    .beat_abort (beat_abort[3]),
    .beat_credit(beat_credit[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_err    (cfg_err[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .wake       (wake[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[15:12]),
    .scan_out   (scan_out_port[15:12])
  );

  mbx_port u_port4 (
    .port_clk   (port_clk[4]),
    .core_clk   (port_core_clk[4]),
    .port_rst_n (port_rst_n[4]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx4_tdata),
    .rx_tkeep   (rx4_tkeep),
    .rx_tvalid  (rx4_tvalid & port_open[4]),
    .rx_tlast   (rx4_tlast),
    .rx_tuser   (rx4_tuser),
    .rx_tready  (port_ready[4]),
    .beat_valid (beat_valid[4]),
    .beat_data  (beat_data[4]),
    .beat_chan  (beat_chan[4]),
    .beat_head  (beat_head[4]),
    .beat_len   (beat_len[4]),
    .beat_end   (beat_end[4]),
    .beat_good  (beat_good[4]),
    .beat_abort (beat_abort[4]),
    .beat_credit(beat_credit[4]),
    .cfg_req    (cfg_req[4]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[4]),
    .cfg_err    (cfg_err[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .wake       (wake[4]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[19:16]),
    .scan_out   (scan_out_port[19:16])
  );

  mbx_port u_port5 (
    .port_clk   (port_clk[5]),
    .core_clk   (port_core_clk[5]),
    .port_rst_n (port_rst_n[5]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx5_tdata),
    .rx_tkeep   (rx5_tkeep),
    .rx_tvalid  (rx5_tvalid & port_open[5]),
    .rx_tlast   (rx5_tlast),
    .rx_tuser   (rx5_tuser),
    .rx_tready  (port_ready[5]),
    .beat_valid (beat_valid[5]),
    .beat_data  (beat_data[5]),
    .beat_chan  (beat_chan[5]),
    .beat_head  (beat_head[5]),
    .beat_len   (beat_len[5]),
    .beat_end   (beat_end[5]),
    .beat_good  (beat_good[5]),
    .beat_abort (beat_abort[5]),
    .beat_credit(beat_credit[5]),
    .cfg_req    (cfg_req[5]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[5]),
    .cfg_err    (cfg_err[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .wake       (wake[5]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[23:20]),
    .scan_out   (scan_out_port[23:20])
  );

  mbx_port u_port6 (
    .port_clk   (port_clk[6]),
    .core_clk   (port_core_clk[6]),
    .port_rst_n (port_rst_n[6]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx6_tdata),
    .rx_tkeep   (rx6_tkeep),
    .rx_tvalid  (rx6_tvalid & port_open[6]),
    .rx_tlast   (rx6_tlast),
    .rx_tuser   (rx6_tuser),
    .rx_tready  (port_ready[6]),
    .beat_valid (beat_valid[6]),
    .beat_data  (beat_data[6]),
    .beat_chan  (beat_chan[6]),
    .beat_head  (beat_head[6]),
    .beat_len   (beat_len[6]),
    .beat_end   (beat_end[6]),
    .beat_good  (beat_good[6]),
    .beat_abort (beat_abort[6]),
    .beat_credit(beat_credit[6]),
    .cfg_req    (cfg_req[6]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[6]),
    .cfg_err    (cfg_err[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .wake       (wake[6]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[27:24]),
    .scan_out   (scan_out_port[27:24])
  );

  mbx_port u_port7 (
    .port_clk   (port_clk[7]),
    .core_clk   (port_core_clk[7]),
    .port_rst_n (port_rst_n[7]),
    .core_rst_n (core_rst_n),
    .core_release(core_domain_rst_n),
    .rx_tdata   (rx7_tdata),
    .rx_tkeep   (rx7_tkeep),
    .rx_tvalid  (rx7_tvalid & port_open[7]),
    .rx_tlast   (rx7_tlast),
    .rx_tuser   (rx7_tuser),
    .rx_tready  (port_ready[7]),
    .beat_valid (beat_valid[7]),
    .beat_data  (beat_data[7]),
    .beat_chan  (beat_chan[7]),
    .beat_head  (beat_head[7]),
    .beat_len   (beat_len[7]),
    .beat_end   (beat_end[7]),
    .beat_good  (beat_good[7]),
    .beat_abort (beat_abort[7]),
    .beat_credit(beat_credit[7]),
    .cfg_req    (cfg_req[7]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[7]),
    .cfg_err    (cfg_err[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .wake       (wake[7]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in_port[31:28]),
    .scan_out   (scan_out_port[31:28])
  );

  // ==========================================================================
  // Ring columns
  // ==========================================================================
  // Column k serves port k (side 0) and port k + 4 (side 1).
  for (genvar column = 0; column < 4; column++) begin : g_column
    ring_column #(.COLUMN(column)) u_column (
      .clk        (ring_clk),
      .rst_n      (core_domain_rst_n),
      .beat_valid ({beat_new[column+4], beat_new[column]}),
      .beat_data  ({beat_data[column+4], beat_data[column]}),
      .beat_chan  ({beat_chan[column+4], beat_chan[column]}),
      .beat_head  ({beat_head[column+4], beat_head[column]}),
      .beat_len   ({beat_len[column+4], beat_len[column]}),
      .beat_end   ({beat_end[column+4], beat_end[column]}),
      .beat_good  ({beat_good[column+4], beat_good[column]}),
      .beat_abort ({beat_abort[column+4], beat_abort[column]}),
      .beat_credit({beat_credit[column+4], beat_credit[column]}),
      .req_valid  ({req_valid[column+4], req_valid[column]}),
      .req_chan   ({req_chan[column+4], req_chan[column]}),
      .req_head   ({req_head[column+4], req_head[column]}),
      .req_len    ({req_len[column+4], req_len[column]}),
      .req_end    ({req_end[column+4], req_end[column]}),
      .req_good   ({req_good[column+4], req_good[column]}),
      .req_abort  ({req_abort[column+4], req_abort[column]}),
      .req_multi  ({req_multi[column+4], req_multi[column]}),
      .req_opening({req_opening[column+4], req_opening[column]}),
      .grant_valid(grant_valid),
      .grant_port (grant_port),
      .grant_index(grant_index),
      .grant_write(grant_write),
      .rd_req     (rd_req),
      .rd_port    (rd_port),
      .rd_chan    (rd_chan),
      .rd_index   (rd_index),
      .rd_data    (column_rd_data[column])
    );
  end

  // idle columns drive zeros
  assign rd_data = column_rd_data[0] | column_rd_data[1] | column_rd_data[2] | column_rd_data[3];

  // ==========================================================================
  // Ingress
  // ==========================================================================
  ingress_arbiter u_ingress_arbiter (
    .clk             (ingress_clk),
    .rst_n           (core_domain_rst_n),
    .req_valid       (req_valid),
    .req_chan        (req_chan),
    .req_head        (req_head),
    .req_len         (req_len),
    .req_end         (req_end),
    .req_good        (req_good),
    .req_abort       (req_abort),
    .req_multi       (req_multi),
    .req_opening     (req_opening),
    .rd_req          (rd_req),
    .rd_port         (rd_port),
    .slot_claim      (slot_claim),
    .port_hold       (port_hold),
    .stream_room     (stream_room),
    .stream_chan     (stream_chan),
    .pick_next_valid (pick_next_valid),
    .pick_next_port  (pick_next_port),
    .pick_next_chan  (pick_next_chan),
    .pick_valid      (pick_valid),
    .pick_port       (pick_port),
    .pick_chan       (pick_chan),
    .pick_head       (pick_head),
    .pick_len        (pick_len),
    .pick_end        (pick_end),
    .pick_good       (pick_good),
    .pick_abort      (pick_abort),
    .pick_multi      (pick_multi),
    .pick_opening    (pick_opening),
    .grant_index_next(grant_index_next),
    .grant_write_next(grant_write_next),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_index     (grant_index),
    .grant_write     (grant_write),
    .room_wait_valid (room_wait_valid),
    .room_wait_port  (room_wait_port),
    .room_wait_chan  (room_wait_chan),
    .room_wait_pass  (room_wait_pass),
    .room_wait_pass_port (room_wait_pass_port),
    .idle            (arbiter_idle)
  );

  chan_state #(.EXPRESS_DEPTH(EXPRESS_DEPTH)) u_chan_state (
    .core_clk        (core_clk),
    .ingress_clk     (ingress_clk),
    .rst_n           (core_sweep_rst_n),
    .idle            (chan_idle),
    .flush_timeout   (flush_timeout),
    .tick_div        (tick_div),
    .state_ready     (state_ready),
    .pick_next_valid (pick_next_valid),
    .pick_next_port  (pick_next_port),
    .pick_next_chan  (pick_next_chan),
    .pick_valid      (pick_valid),
    .pick_port       (pick_port),
    .pick_chan       (pick_chan),
    .pick_head       (pick_head),
    .pick_len        (pick_len),
    .pick_end        (pick_end),
    .pick_good       (pick_good),
    .pick_abort      (pick_abort),
    .pick_multi      (pick_multi),
    .pick_opening    (pick_opening),
    .grant_index_next(grant_index_next),
    .grant_write_next(grant_write_next),
    .slot_claim      (slot_claim),
    .port_hold       (port_hold),
    .stream_chan     (stream_chan),
    .stream_room     (stream_room),
    .push_valid      (push_valid),
    .push_express    (push_express),
    .push_entry      (push_entry),
    .close_pops      (close_pops),
    .express_pops    (express_pops),
    .markers_taken   (markers_taken),
    .mark_done_valid (mark_done_valid),
    .mark_done_port  (mark_done_port),
    .free_valid      (free_valid),
    .free_chan       (free_chan),
    .free_beats      (free_beats),
    .ring_drops      (ring_drops),
    .queue_drops     (queue_drops)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  egress_sched #(.EXPRESS_DEPTH(EXPRESS_DEPTH)) u_egress_sched (
    .core_clk        (egress_clk),
    .core_rst_n      (core_sweep_rst_n),
    .push_valid      (push_valid),
    .push_express    (push_express),
    .push_entry      (push_entry),
    .close_pops      (close_pops),
    .express_pops    (express_pops),
    .markers_taken   (markers_taken),
    .mark_done_valid (mark_done_valid),
    .mark_done_port  (mark_done_port),
    .pool_freed      (pool_freed),
    .defer_block     (defer_block),
    .room_wait_valid (room_wait_valid),
    .room_wait_port  (room_wait_port),
    .room_wait_chan  (room_wait_chan),
    .room_wait_pass  (room_wait_pass),
    .room_wait_pass_port (room_wait_pass_port),
    .free_valid      (free_valid),
    .free_chan       (free_chan),
    .free_beats      (free_beats),
    .rd_req          (rd_req),
    .rd_port         (rd_port),
    .rd_chan         (rd_chan),
    .rd_index        (rd_index),
    .rd_data         (rd_data),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data),
    .eg_half         (eg_half),
    .eg_first        (eg_first),
    .eg_last         (eg_last),
    .eg_chan         (eg_chan),
    .eg_seq          (eg_seq),
    .eg_beats        (eg_beats),
    .eg_records      (eg_records),
    .eg_pending      (eg_pending),
    .eg_mark_valid   (eg_mark_valid),
    .eg_mark_port    (eg_mark_port),
    .eg_mark_keep    (eg_mark_keep),
    .wb_room         (wb_room),
    .eg_reserve      (eg_reserve),
    .eg_reserve_beats(eg_reserve_beats),
    .eg_idle         (eg_idle),
    .sweep_done      (sweep_done),
    .rd_next         (rd_next),
    .idle            (egress_idle)
  );

  write_builder u_write_builder (
    .core_clk          (egress_clk),
    .core_rst_n        (core_domain_rst_n),
    .eg_valid          (eg_valid),
    .eg_data           (eg_data),
    .eg_half           (eg_half),
    .eg_first          (eg_first),
    .eg_last           (eg_last),
    .eg_chan           (eg_chan),
    .eg_seq            (eg_seq),
    .eg_beats          (eg_beats),
    .eg_records        (eg_records),
    .eg_pending        (eg_pending),
    .eg_mark_valid     (eg_mark_valid),
    .eg_mark_port      (eg_mark_port),
    .eg_mark_keep      (eg_mark_keep),
    .eg_reserve        (eg_reserve),
    .eg_reserve_beats  (eg_reserve_beats),
    .eg_idle           (eg_idle),
    .wb_room           (wb_room),
    .data_base         (data_base),
    .slot_log2         (slot_log2),
    .desc_base         (desc_base),
    .desc_log2         (desc_log2),
    .push_data         (push_data),
    .data              (push_beat),
    .push_cmd          (push_cmd),
    .cmd_addr          (cmd_addr),
    .cmd_len           (cmd_len),
    .cmd_kind          (cmd_kind),
    .data_free         (data_free),
    .cmd_free          (cmd_free),
    .pcie_down         (pcie_down),
    .done_batches      (done_batches),
    .done_descriptors  (done_descriptors),
    .dropped_batches   (dropped_batches),
    .lost_batches      (lost_batches),
    .batches_posted    (batches_posted),
    .descriptors_posted(descriptors_posted),
    .pool_freed        (pool_freed),
    .defer_block       (defer_block),
    .idle              (builder_idle)
  );

  // ==========================================================================
  // PCIe side
  // ==========================================================================
  pcie_fifo u_pcie_fifo (
    .core_clk        (egress_clk),
    .core_rst_n      (core_domain_rst_n),
    .pcie_clk        (pcie_root_clk),
    .pcie_rst_n      (pcie_rst_n),
    .push_data       (push_data),
    .data            (push_beat),
    .push_cmd        (push_cmd),
    .cmd_addr        (cmd_addr),
    .cmd_len         (cmd_len),
    .cmd_kind        (cmd_kind),
    .data_free       (data_free),
    .cmd_free        (cmd_free),
    .pcie_down       (pcie_down),
    .done_batches    (done_batches),
    .done_descriptors(done_descriptors),
    .dropped_batches (dropped_batches),
    .idle            (fifo_idle),
    .data_read       (data_read),
    .data_raddr      (data_raddr),
    .data_rdata      (data_rdata),
    .data_done_gray  (data_done_gray),
    .cmd_write_ptr   (cmd_write_ptr),
    .cmd_addr_table  (cmd_addr_table),
    .cmd_len_table   (cmd_len_table),
    .cmd_kind_table  (cmd_kind_table),
    .cmd_done_gray   (cmd_done_gray)
  );

  pcie_tx u_pcie_tx (
    .pcie_clk      (pcie_root_clk),
    .pcie_rst_n    (pcie_domain_rst_n),
    .core_rst_n    (core_hold_n),
    .cmd_write_ptr (cmd_write_ptr),
    .cmd_addr_table(cmd_addr_table),
    .cmd_len_table (cmd_len_table),
    .cmd_kind_table(cmd_kind_table),
    .cmd_done_gray (cmd_done_gray),
    .data_read     (data_read),
    .data_raddr    (data_raddr),
    .data_rdata    (data_rdata),
    .data_done_gray(data_done_gray),
    .pcie_tx_valid (pcie_tx_offered),
    .pcie_tx_ready (pcie_tx_ready),
    .pcie_tx_data  (pcie_tx_data),
    .pcie_tx_first (pcie_tx_first),
    .pcie_tx_last  (pcie_tx_last),
    .pcie_tx_addr  (pcie_tx_addr),
    .pcie_tx_len   (pcie_tx_len),
    .pcie_tx_kind  (pcie_tx_kind),
    .pcie_flush_ack(pcie_flush_ack)
  );

  // The valid register clears only on a pcie_clk edge, and that clock can be
  // stopped in reset. The synchronized reset asserts without a clock, so it
  // holds the stream's valid low from the reset's first instant.
  assign pcie_tx_valid = pcie_tx_offered && pcie_domain_rst_n;

endmodule
