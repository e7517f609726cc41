// ============================================================================
// rx_intake.sv : port stream intake and FCS check
// ============================================================================
module rx_intake (
  input  logic        capture_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,
  input  logic        ready,
  input  logic [31:0] rx_tdata,
  input  logic [3:0]  rx_tkeep,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  input  logic        rx_tuser,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_bytes,
  output logic        out_last,
  output logic        out_good,
  output logic        out_abort,
  output logic        frame_done,
  output logic        frame_bad,
  output logic        active
);

  localparam logic [31:0] FCS_POLY    = 32'hEDB88320;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;
  localparam int          MIN_FRAME   = 18;
  localparam int          MAX_FRAME   = 2048;

  function automatic logic [31:0] crc_update(
    input logic [31:0] crc,
    input logic [31:0] data,
    input logic [2:0]  count
  );
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 4; b++) begin
      if (b < int'(count)) begin
        value = value ^ {24'b0, data[8*b +: 8]};
        for (int i = 0; i < 8; i++) begin
          value = value[0] ? ((value >> 1) ^ FCS_POLY) : (value >> 1);
        end
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // The input register stays on the ungated port clock. The rest of the unit
  // runs on the port-side branch clock, whose gate is opened by the same edge
  // that captures a beat.
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_keep;
  logic        in_last;
  logic        in_user;

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_tvalid & ready;
    end
  end

  always_ff @(posedge capture_clk) begin
    in_data <= rx_tdata;
    in_keep <= rx_tkeep;
    in_last <= rx_tlast;
    in_user <= rx_tuser;
  end

  // ---------------------------------------------------------------------------
  // FCS and length
  // ---------------------------------------------------------------------------
  logic        in_frame;
  logic        discard;
  logic [31:0] crc;
  logic [11:0] length;
  logic [2:0]  in_bytes;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic [12:0] length_next;
  logic        cut;
  logic        accept;

  always_comb begin
    in_bytes = 3'd4;
    if (in_last) begin
      if (!in_keep[1]) begin
        in_bytes = 3'd1;
      end else if (!in_keep[2]) begin
        in_bytes = 3'd2;
      end else if (!in_keep[3]) begin
        in_bytes = 3'd3;
      end
    end
  end

  assign crc_start   = in_frame ? crc : 32'hFFFFFFFF;
  assign crc_next    = crc_update(crc_start, in_data, in_bytes);
  assign length_next = (in_frame ? {1'b0, length} : 13'd0) + {10'b0, in_bytes};
  assign accept      = in_valid & !discard;
  assign cut         = accept & (length_next > 13'(MAX_FRAME));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discard  <= 1'b0;
    end else if (in_valid) begin
      in_frame <= !in_last & !cut & !discard;
      discard  <= (discard | cut) & !in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      crc    <= crc_next;
      length <= length_next[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // A frame longer than the limit ends at the beat that passes it, marked as
  // cut, and the rest of it is discarded up to its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_good   <= 1'b0;
      out_abort  <= 1'b0;
    end else begin
      out_valid  <= accept;
      out_last   <= accept & (in_last | cut);
      out_abort  <= cut;
      out_good   <= !cut & !in_user & (crc_next == FCS_RESIDUE) & (length_next >= 13'(MIN_FRAME));
    end
  end

  // The counter pulses take only the port reset, so that a frame whose last
  // beat was taken just before a core reset is still counted.
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      frame_done <= 1'b0;
      frame_bad  <= 1'b0;
    end else begin
      frame_done <= accept & (in_last | cut);
      frame_bad  <= accept & (in_last | cut) & (cut | in_user | (crc_next != FCS_RESIDUE) | (length_next < 13'(MIN_FRAME)));
    end
  end

  always_ff @(posedge clk) begin
    out_data  <= in_data;
    out_bytes <= in_bytes;
  end

  // frame_done and frame_bad only rise with out_valid
  assign active = in_valid | out_valid;

endmodule
