// ============================================================================
// clock_watch.sv : stopped-clock detection and leg release
// ============================================================================
module clock_watch (
  input  logic       aon_clk,
  input  logic       aon_rst_n,

  input  logic       core_pll,
  input  logic       pcie_clk,
  input  logic [7:0] eth10g_clk,
  input  logic [7:0] eth1g_clk,

  input  logic       core_clk_sel,
  input  logic [7:0] port_clk_sel,

  input  logic       core_root_rst_n,
  input  logic       pcie_root_rst_n,
  input  logic [7:0] port_root_rst_n,

  input  logic       pll_busy,
  input  logic       pcie_busy,
  input  logic [7:0] eth10g_busy,
  input  logic [7:0] eth1g_busy,

  output logic       pll_release,
  output logic       pcie_release,
  output logic [7:0] eth10g_release,
  output logic [7:0] eth1g_release,

  output logic       core_stopped,
  output logic       pcie_stopped,
  output logic [7:0] port_stopped
);

  localparam int WATCHED     = 18;
  localparam int QUIET_LIMIT = 16;
  localparam int RUN_CHANGES = 2;

  logic                aon_reset_n;
  logic [WATCHED-1:0]  watched_clk;
  logic [WATCHED-1:0]  group_rst_n;
  logic [WATCHED-1:0]  leg_busy;
  logic [WATCHED-1:0]  busy_seen;
  logic [WATCHED-1:0]  leg_release;
  logic [WATCHED-1:0]  declared_stopped;

  reset_sync u_aon_reset (
    .clk      (aon_clk),
    .rst_n_in (aon_rst_n),
    .rst_n_out(aon_reset_n)
  );

  // index 0 core_pll, 1 pcie_clk, 2..9 eth10g_clk, 10..17 eth1g_clk
  assign watched_clk = {eth1g_clk, eth10g_clk, pcie_clk, core_pll};
  assign group_rst_n = {port_root_rst_n, port_root_rst_n, pcie_root_rst_n, core_root_rst_n};
  assign leg_busy    = {eth1g_busy, eth10g_busy, pcie_busy, pll_busy};

  sync_bits #(.WIDTH(WATCHED)) u_busy_sync (
    .clk(aon_clk),
    .d  (leg_busy),
    .q  (busy_seen)
  );

  // ==========================================================================
  // Watched clocks
  // ==========================================================================
  for (genvar input_index = 0; input_index < WATCHED; input_index++) begin : g_watch
    localparam int DIVIDER_BITS = (input_index >= 10) ? 3 : 4;

    logic                    divider_reset_n;
    logic [DIVIDER_BITS-1:0] divider;
    logic                    sampled;
    logic                    sampled_last;
    logic                    changed;
    logic [4:0]              quiet_count;
    logic [1:0]              change_count;
    logic                    release_reset_n;
    logic                    release_q;

    // divider in the watched domain
    reset_sync u_divider_reset (
      .clk      (watched_clk[input_index]),
      .rst_n_in (aon_rst_n),
      .rst_n_out(divider_reset_n)
    );

    always_ff @(posedge watched_clk[input_index] or negedge divider_reset_n) begin
      if (!divider_reset_n) begin
        divider <= '0;
      end else begin
        divider <= divider + 1'b1;
      end
    end

    // change detection on core_aon
    sync_bits #(.WIDTH(1)) u_sample (
      .clk(aon_clk),
      .d  (divider[DIVIDER_BITS-1]),
      .q  (sampled)
    );

    always_ff @(posedge aon_clk) begin
      sampled_last <= sampled;
    end

    assign changed = sampled ^ sampled_last;

    always_ff @(posedge aon_clk) begin
      if (!aon_reset_n) begin
        quiet_count  <= '0;
        change_count <= '0;
      end else if (changed) begin
        quiet_count <= '0;
        if (change_count != 2'(RUN_CHANGES)) begin
          change_count <= change_count + 1'b1;
        end
      end else if (quiet_count != 5'(QUIET_LIMIT)) begin
        quiet_count <= quiet_count + 1'b1;
      end else begin
        change_count <= '0;
      end
    end

    // The release flop resets only with the root that it serves, so an aon
    // reset alone never reopens the AND after a leg that stopped high. It
    // rises again only once the leg's busy flag is seen low, when the gate
    // output is already quiet.
    reset_sync u_release_reset (
      .clk      (aon_clk),
      .rst_n_in (group_rst_n[input_index]),
      .rst_n_out(release_reset_n)
    );

    always_ff @(posedge aon_clk or negedge release_reset_n) begin
      if (!release_reset_n) begin
        release_q <= 1'b1;
      end else if (quiet_count == 5'(QUIET_LIMIT)) begin
        release_q <= 1'b0;
      end else if (change_count == 2'(RUN_CHANGES) && !busy_seen[input_index]) begin
        release_q <= 1'b1;
      end
    end

    assign leg_release[input_index]      = release_q;
    assign declared_stopped[input_index] = (quiet_count == 5'(QUIET_LIMIT));
  end

  assign pll_release    = leg_release[0];
  assign pcie_release   = leg_release[1];
  assign eth10g_release = leg_release[9:2];
  assign eth1g_release  = leg_release[17:10];

  // ==========================================================================
  // Stopped flags of the selected sources
  // ==========================================================================
  logic       core_select_seen;
  logic [7:0] port_select_seen;

  sync_bits #(.WIDTH(9)) u_select_sync (
    .clk(aon_clk),
    .d  ({core_clk_sel, port_clk_sel}),
    .q  ({core_select_seen, port_select_seen})
  );

  always_ff @(posedge aon_clk) begin
    if (!aon_reset_n) begin
      core_stopped <= 1'b0;
      pcie_stopped <= 1'b0;
      port_stopped <= '0;
    end else begin
      core_stopped <= core_select_seen && declared_stopped[0];
      pcie_stopped <= declared_stopped[1];
      for (int port = 0; port < 8; port++) begin
        port_stopped[port] <= port_select_seen[port] ? declared_stopped[2+port] : declared_stopped[10+port];
      end
    end
  end

endmodule
