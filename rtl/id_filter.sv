// ============================================================================
// id_filter.sv : message ID filter table, first match wins
// ============================================================================
module id_filter
  import mbx_pkg::*;
#(
  parameter int                    EVENT_BITS  = 1,
  parameter logic [EVENT_BITS-1:0] ACTIVE_MASK = '1
) (
  input  logic                  table_clk,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  table_rst_n,
  input  logic                  scan_en,
  input  logic                  lookup,
  input  logic [33:0]           key,
  input  logic [EVENT_BITS-1:0] in_event,
  output logic [EVENT_BITS-1:0] out_event,
  output logic                  out_hit,
  output logic [3:0]            out_channel,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_entry,
  input  logic [1:0]            cfg_word,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_busy,
  output logic                  active
);

  localparam int ENTRIES = FILTER_ENTRIES;

  typedef struct packed {
    logic        enable;
    logic [3:0]  channel;
    logic [33:0] mask;
    logic [33:0] value;
  } entry_t;

  entry_t entries [ENTRIES];

  // ===========================================================================
  // Table and staging register
  // ===========================================================================
  entry_t     selected;
  entry_t     staging;
  logic [5:0] staging_entry;
  logic       staging_full;
  logic       table_write;

  always_comb begin
    selected = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (cfg_entry == 6'(e)) begin
        selected = entries[e];
      end
    end
  end

  always_comb begin
    unique case (cfg_word)
      2'd0:    cfg_rdata = selected.value[31:0];
      2'd1:    cfg_rdata = selected.mask[31:0];
      2'd2:    cfg_rdata = {selected.enable, 19'b0, selected.channel, 4'b0, selected.mask[33:32], selected.value[33:32]};
      default: cfg_rdata = 32'd0;
    endcase
  end

  // A lookup compares in one cycle and reads the channel in the next. The
  // write waits out a lookup's first cycle so that the lookup sees one entry.
  assign table_write = staging_full & !lookup;
  assign cfg_busy    = staging_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_full <= 1'b0;
    end else if (cfg_write) begin
      staging_full <= 1'b1;
    end else if (table_write) begin
      staging_full <= 1'b0;
    end
  end

  // The staging register is cleared in reset, and every entry loads it then.
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      staging <= '0;
    end else if (cfg_write) begin
      staging       <= selected;
      staging_entry <= cfg_entry;
      unique case (cfg_word)
        2'd0: begin
          staging.value[31:0] <= cfg_wdata;
        end
        2'd1: begin
          staging.mask[31:0] <= cfg_wdata;
        end
        2'd2: begin
          staging.value[33:32] <= cfg_wdata[1:0];
          staging.mask[33:32]  <= cfg_wdata[3:2];
          staging.channel      <= cfg_wdata[11:8];
          staging.enable       <= cfg_wdata[31];
        end
        default: begin
        end
      endcase
    end
  end

  // Each entry has its own clock gate on the ungated port clock, open for its
  // write and during reset. The gate is not chained behind the branch gate,
  // to keep one gate level in the port clock tree.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic   entry_clk;
    logic   entry_enable;
    entry_t entry_q;

    assign entry_enable = (table_write && staging_entry == 6'(e)) || !table_rst_n;

    clock_gate u_gate (
      .clk        (table_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!table_rst_n) begin
        entry_q.enable <= 1'b0;
      end else begin
        entry_q.enable <= staging.enable;
      end
      entry_q.channel <= staging.channel;
      entry_q.mask    <= staging.mask;
      entry_q.value   <= staging.value;
    end

    assign entries[e] = entry_q;
  end

  // ===========================================================================
  // Lookup pipeline
  // ===========================================================================
  logic [ENTRIES-1:0]    match;
  logic [ENTRIES-1:0]    match_stage;
  logic [ENTRIES-1:0]    first;
  logic [EVENT_BITS-1:0] event_stage;
  logic                  lookup_stage;
  logic [3:0]            channel_found;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entries[e].enable && (((key ^ entries[e].value) & entries[e].mask) == 34'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage <= 1'b0;
    end else begin
      lookup_stage <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    match_stage <= match;
    event_stage <= in_event;
  end

  assign first = match_stage & ~(match_stage - ENTRIES'(1));

  always_comb begin
    channel_found = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      channel_found = channel_found | ({4{first[e]}} & entries[e].channel);
    end
  end

  always_ff @(posedge clk) begin
    out_event   <= event_stage;
    out_hit     <= lookup_stage & (match_stage != '0);
    out_channel <= channel_found;
  end

  // ACTIVE_MASK marks the valid fields of an event
  assign active = staging_full | (|(event_stage & ACTIVE_MASK)) | (|(out_event & ACTIVE_MASK));

endmodule
