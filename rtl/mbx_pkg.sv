// ============================================================================
// mbx_pkg.sv : shared sizes and latencies of darkhan-mbx
// ============================================================================
package mbx_pkg;

  // partition sizing
  parameter int FILTER_ENTRIES = 48;
  parameter int STAGE_DEPTH    = 32;
  parameter int BEAT_CREDITS   = 2;

  // rings and channels
  parameter int PORTS          = 8;
  parameter int LOCAL_CHANNELS = 16;
  parameter int CHANNELS       = 128;
  parameter int RING_BEATS     = 32;
  parameter int BATCH_BEATS    = 15;
  parameter int RECORD_BEATS   = 15;
  parameter int SEGMENT_BYTES  = 228;
  parameter int MESSAGE_BYTES  = 476;

  // top pipeline
  parameter int RING_RD_LAT    = 4;
  parameter int SWEEP_SLOT     = 32;
  parameter int CLOSE_DEPTH    = 160;
  parameter int CLOSE_CLAIM    = 144;
  parameter int PORT_QUEUE     = 20;
  parameter int DEFER_DEPTH    = 8;
  parameter int CLOSE_BITS     = $clog2(CLOSE_DEPTH) + 1;
  parameter int QUEUE_BITS     = $clog2(PORT_QUEUE) + 1;

  // PCIe side
  parameter int PCIE_DATA_DEPTH = 64;
  parameter int PCIE_CMD_DEPTH  = 8;

  // message kinds
  parameter logic [1:0] KIND_NATIVE    = 2'd0;
  parameter logic [1:0] KIND_CAN       = 2'd1;
  parameter logic [1:0] KIND_CAN_BRIEF = 2'd2;
  parameter logic [1:0] KIND_CAN_XL    = 2'd3;

  // close queue entry, a batch close or a verdict marker
  typedef struct packed {
    logic [3:0] chan;
    logic [4:0] start;
    logic [3:0] beats;
    logic [3:0] records;
  } close_body_t;

  typedef struct packed {
    logic        restore;
    logic [15:0] keep;
  } marker_body_t;

  typedef struct packed {
    logic        marker;
    logic        pending;
    logic [2:0]  port;
    logic [16:0] body;
  } close_entry_t;

  // posted write kinds
  parameter logic [1:0] WRITE_BATCH      = 2'd0;
  parameter logic [1:0] WRITE_DESCRIPTOR = 2'd1;

endpackage
