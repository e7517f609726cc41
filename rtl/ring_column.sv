// ============================================================================
// ring_column.sv : beat buffers and ring banks of two ports
// ============================================================================
module ring_column
  import mbx_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  // ---------------------------------------------------------------- beats (side 1 is port COLUMN+4)
  input  logic [1:0]          beat_valid,
  input  logic [1:0][127:0]   beat_data,
  input  logic [1:0][3:0]     beat_chan,
  input  logic [1:0]          beat_head,
  input  logic [1:0][3:0]     beat_len,
  input  logic [1:0]          beat_end,
  input  logic [1:0]          beat_good,
  input  logic [1:0]          beat_abort,
  output logic [1:0]          beat_credit,

  // ---------------------------------------------------------------- requests
  output logic [1:0]          req_valid,
  output logic [1:0][3:0]     req_chan,
  output logic [1:0]          req_head,
  output logic [1:0][3:0]     req_len,
  output logic [1:0]          req_end,
  output logic [1:0]          req_good,
  output logic [1:0]          req_abort,
  output logic [1:0]          req_multi,
  output logic [1:0]          req_opening,

  // ---------------------------------------------------------------- grant
  input  logic                grant_valid,
  input  logic [2:0]          grant_port,
  input  logic [4:0]          grant_index,
  input  logic                grant_write,

  // ---------------------------------------------------------------- egress reads
  input  logic                rd_req,
  input  logic [2:0]          rd_port,
  input  logic [3:0]          rd_chan,
  input  logic [4:0]          rd_index,
  output logic [255:0]        rd_data
);

  localparam int SIDES = 2;

  // ==========================================================================
  // Capture and request (edge 1)
  // ==========================================================================
  logic [SIDES-1:0][BEAT_CREDITS-1:0][127:0] buffer_data;
  logic [SIDES-1:0][BEAT_CREDITS-1:0][3:0]   buffer_chan;
  logic [SIDES-1:0]                          buffer_put;
  logic [SIDES-1:0]                          buffer_take;
  logic [SIDES-1:0][127:0]                   stamped;

  // The partition leaves the port field of the header at 0.
  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      stamped[side] = beat_data[side];
      if (beat_head[side]) begin
        stamped[side][6:4] = beat_data[side][6:4] | 3'(COLUMN + 4 * side);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_put <= '0;
    end else begin
      for (int side = 0; side < SIDES; side++) begin
        if (beat_valid[side]) begin
          buffer_put[side] <= ~buffer_put[side];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDES; side++) begin
      if (beat_valid[side]) begin
        buffer_data[side][buffer_put[side]] <= stamped[side];
        buffer_chan[side][buffer_put[side]] <= beat_chan[side];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_chan  <= '0;
      req_head  <= '0;
      req_len   <= '0;
      req_end   <= '0;
      req_good  <= '0;
      req_abort <= '0;
      req_multi   <= '0;
      req_opening <= '0;
    end else begin
      req_valid <= beat_valid;
      for (int side = 0; side < SIDES; side++) begin
        if (beat_valid[side]) begin
          req_chan[side]  <= beat_chan[side];
          req_head[side]  <= beat_head[side];
          req_len[side]   <= beat_len[side];
          req_end[side]   <= beat_end[side];
          req_good[side]  <= beat_good[side];
          req_abort[side] <= beat_abort[side];
          // header byte 3: segment number and last flag of a head beat
          req_multi[side]   <= beat_data[side][31:27] != 5'b0_0001;
          req_opening[side] <= beat_data[side][31:27] == 5'b0_0000;
        end
      end
    end
  end

  // ==========================================================================
  // Grant decode and credit return (edge 4)
  // ==========================================================================
  logic [SIDES-1:0]        granted;
  logic [SIDES-1:0][127:0] write_data;
  logic [SIDES-1:0][7:0]   write_addr;

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      granted[side]    = grant_valid && grant_port == 3'(COLUMN + 4 * side);
      write_data[side] = buffer_data[side][buffer_take[side]];
      write_addr[side] = {buffer_chan[side][buffer_take[side]], grant_index[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_take <= '0;
      beat_credit <= '0;
    end else begin
      beat_credit <= granted;
      for (int side = 0; side < SIDES; side++) begin
        if (granted[side]) begin
          buffer_take[side] <= ~buffer_take[side];
        end
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  // The banks are read at edge t+3 and rd_data is registered at edge t+4. A
  // write picked in cycle t also reaches its bank at edge t+3, which is why
  // the arbiter holds back port rd_port while rd_req is high.
  logic        read_valid;
  logic        read_side;
  logic [3:0]  read_chan;
  logic [4:0]  read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_side  <= 1'b0;
      read_chan  <= '0;
      read_index <= '0;
    end else begin
      read_valid <= rd_req && rd_port[1:0] == 2'(COLUMN);
      read_side  <= rd_port[2];
      read_chan  <= rd_chan;
      read_index <= rd_index;
    end
  end

  // Ring beat k sits in bank k mod 2 of the pair at word k div 2. Beat k+1
  // wraps to word 0 after beat 31.
  logic        bank_read;
  logic        bank_side;
  logic        bank_swap;
  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_side <= 1'b0;
      bank_swap <= 1'b0;
      even_addr <= '0;
      odd_addr  <= '0;
    end else begin
      bank_read <= read_valid;
      bank_side <= read_side;
      bank_swap <= read_index[0];
      even_addr <= {read_chan, read_index[4:1] + 4'(read_index[0])};
      odd_addr  <= {read_chan, read_index[4:1]};
    end
  end

  logic        mux_valid;
  logic        mux_side;
  logic        mux_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_valid <= 1'b0;
      mux_side  <= 1'b0;
      mux_swap  <= 1'b0;
    end else begin
      mux_valid <= bank_read;
      mux_side  <= bank_side;
      mux_swap  <= bank_swap;
    end
  end

  // ==========================================================================
  // Ring banks
  // ==========================================================================
  // Bank g_side[s].g_half[h] is ring bank 2 * (COLUMN + 4 * s) + h.
  logic [SIDES-1:0][1:0][127:0] bank_rdata;
  logic [SIDES-1:0][1:0]        bank_write;
  logic [SIDES-1:0][1:0]        bank_read_here;

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic       enable;
      logic [7:0] addr;

      assign bank_write[side][half]     = granted[side] && grant_write && grant_index[0] == 1'(half);
      assign bank_read_here[side][half] = bank_read && bank_side == 1'(side);
      assign enable                     = bank_write[side][half] | bank_read_here[side][half];
      assign addr                       = bank_write[side][half] ? write_addr[side] : (half == 0 ? even_addr : odd_addr);

      ring_bank u_bank (
        .clk   (clk),
        .enable(enable),
        .write (bank_write[side][half]),
        .addr  (addr),
        .wdata (write_data[side]),
        .rdata (bank_rdata[side][half])
      );
    end
  end

  // ==========================================================================
  // Read mux (edge t+4)
  // ==========================================================================
  // Idle columns drive zeros, so the four columns combine with an OR.
  logic [255:0] read_beats;

  always_comb begin
    if (mux_swap) begin
      read_beats = {bank_rdata[mux_side][0], bank_rdata[mux_side][1]};
    end else begin
      read_beats = {bank_rdata[mux_side][1], bank_rdata[mux_side][0]};
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= mux_valid ? read_beats : '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int side = 0; side < SIDES; side++) begin
        assert (!((bank_write[side] != 2'b00) && bank_read_here[side][0]));
      end
    end
  end

endmodule
