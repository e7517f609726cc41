// ============================================================================
// clock_root.sv : glitch-free gated-leg clock root
// ============================================================================
module clock_root #(
  parameter int LEGS = 3
) (
  input  logic [LEGS-2:0] leg_clk,
  input  logic            scan_clk,
  input  logic            select,
  input  logic [LEGS-2:0] leg_release,
  input  logic            rst_n,
  input  logic            scan_mode,
  output logic            clk_out,
  output logic [LEGS-2:0] leg_busy,
  output logic            select_open
);

  localparam int FUNCTIONAL = LEGS - 1;

  logic [FUNCTIONAL-1:0] leg_enable;
  logic [FUNCTIONAL-1:0] leg_gated;
  logic [FUNCTIONAL-1:0] leg_out;
  logic                  scan_enable;
  logic                  scan_busy;
  logic                  scan_gated;
  logic                  functional_clk;

  // ==========================================================================
  // Functional leg enables
  // ==========================================================================
  // A leg turns on only after the busy flags of the other functional leg and
  // of the scan leg, each of which falls only once that gate has closed,
  // are seen low on its own clock. A leg that the clock watch has released
  // counts as off, so a stopped clock cannot hold the root.
  for (genvar leg = 0; leg < FUNCTIONAL; leg++) begin : g_leg
    logic       leg_reset_n;
    logic       other_busy;
    logic       other_release;
    logic [5:0] seen;
    logic       seen_scan_mode;
    logic       seen_scan_busy;
    logic       seen_select;
    logic       seen_release;
    logic       seen_other_busy;
    logic       seen_other_release;
    logic       wanted;
    logic       enable_next;
    logic       enable_q;
    logic       busy_q;

    if (FUNCTIONAL == 2) begin : g_pair
      assign other_busy    = leg_busy[1-leg];
      assign other_release = leg_release[1-leg];
    end else begin : g_single
      assign other_busy    = 1'b0;
      assign other_release = 1'b0;
    end

    reset_sync u_leg_reset (
      .clk      (leg_clk[leg]),
      .rst_n_in (rst_n),
      .rst_n_out(leg_reset_n)
    );

    sync_bits #(.WIDTH(6)) u_leg_sync (
      .clk(leg_clk[leg]),
      .d  ({scan_mode, scan_busy, select, leg_release[leg], other_busy, other_release}),
      .q  (seen)
    );

    assign {seen_scan_mode, seen_scan_busy, seen_select, seen_release, seen_other_busy, seen_other_release} = seen;

    // leg 0 follows select high, leg 1 select low
    assign wanted      = (leg == 0) ? seen_select : !seen_select;
    assign enable_next = wanted && seen_release && !seen_scan_mode && !seen_scan_busy
                         && (!seen_other_busy || !seen_other_release);

    // A single-source root starts enabled, so its domain keeps a clock through
    // every reset. A two-source root starts with both legs off. The busy flag
    // stands for an open gate, and the gate is also closed by scan_mode
    // itself, so the flag starts low and stays low in shift mode. The scan
    // leg can then start in a reset taken in shift mode while this leg's
    // clock is stopped.
    always_ff @(posedge leg_clk[leg] or negedge leg_reset_n) begin
      if (!leg_reset_n) begin
        enable_q <= (FUNCTIONAL == 1);
        busy_q   <= 1'b0;
      end else begin
        enable_q <= enable_next;
        busy_q   <= enable_next || (enable_q && !seen_scan_mode);
      end
    end

    assign leg_enable[leg] = enable_q;
    assign leg_busy[leg]   = busy_q;
  end

  // ==========================================================================
  // Scan leg enable
  // ==========================================================================
  // The scan leg waits in the same way for every functional leg to be seen
  // off on scan_clk. It starts enabled with its busy flag low, so that a
  // reset taken in shift mode keeps scan_clk at the root output, while the
  // AND with scan_mode closes its gate in the functional modes, where
  // scan_clk may be stopped and must then hold no functional leg.
  logic                      scan_reset_n;
  logic [2*FUNCTIONAL:0]     scan_seen;
  logic                      scan_seen_mode;
  logic [FUNCTIONAL-1:0]     scan_seen_busy;
  logic [FUNCTIONAL-1:0]     scan_seen_release;
  logic                      scan_enable_next;
  logic                      scan_enable_q;
  logic                      scan_busy_q;

  reset_sync u_scan_reset (
    .clk      (scan_clk),
    .rst_n_in (rst_n),
    .rst_n_out(scan_reset_n)
  );

  sync_bits #(.WIDTH(2 * FUNCTIONAL + 1)) u_scan_sync (
    .clk(scan_clk),
    .d  ({scan_mode, leg_busy, leg_release}),
    .q  (scan_seen)
  );

  assign {scan_seen_mode, scan_seen_busy, scan_seen_release} = scan_seen;

  assign scan_enable_next = scan_seen_mode && ((scan_seen_busy & scan_seen_release) == '0);

  always_ff @(posedge scan_clk or negedge scan_reset_n) begin
    if (!scan_reset_n) begin
      scan_enable_q <= 1'b1;
      scan_busy_q   <= 1'b0;
    end else begin
      scan_enable_q <= scan_enable_next;
      scan_busy_q   <= scan_enable_next || (scan_enable_q && scan_seen_mode);
    end
  end

  assign scan_enable = scan_enable_q;
  assign scan_busy   = scan_busy_q;

  // ==========================================================================
  // Gates and merge
  // ==========================================================================
  // scan_mode stays in every gate's enable, so that the functional modes'
  // case analysis on scan_mode alone holds the scan leg off and shift mode
  // holds the functional legs off.
  clock_gate u_leg_gate_0 (
    .clk        (leg_clk[0]),
    .enable     (leg_enable[0] && !scan_mode),
    .test_enable(1'b0),
    .gclk       (leg_gated[0])
  );

  clock_and u_leg_release_0 (
    .a(leg_gated[0]),
    .b(leg_release[0]),
    .y(leg_out[0])
  );

  clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_enable && scan_mode),
    .test_enable(1'b0),
    .gclk       (scan_gated)
  );

  if (FUNCTIONAL == 2) begin : g_alternate
    clock_gate u_leg_gate_1 (
      .clk        (leg_clk[1]),
      .enable     (leg_enable[1] && !scan_mode),
      .test_enable(1'b0),
      .gclk       (leg_gated[1])
    );

    clock_and u_leg_release_1 (
      .a(leg_gated[1]),
      .b(leg_release[1]),
      .y(leg_out[1])
    );

    clock_or u_merge_legs (
      .a(leg_out[0]),
      .b(leg_out[1]),
      .y(functional_clk)
    );
  end else begin : g_one_leg
    assign functional_clk = leg_out[0];
  end

  clock_or u_merge (
    .a(functional_clk),
    .b(scan_gated),
    .y(clk_out)
  );

  // ==========================================================================
  // Selected leg open
  // ==========================================================================
  // High while the leg that select names passes its next rising edge to the
  // root output. It mirrors that leg's gate enable and release, and select
  // picks the leg directly, so an interface clocked by the selected source
  // can tell the edges that the domain behind the root never sees.
  logic [FUNCTIONAL-1:0] leg_open;

  assign leg_open = leg_enable & leg_release & {FUNCTIONAL{!scan_mode}};

  if (FUNCTIONAL == 2) begin : g_open_pair
    assign select_open = select ? leg_open[0] : leg_open[1];
  end else begin : g_open_single
    assign select_open = leg_open[0];
  end

endmodule
