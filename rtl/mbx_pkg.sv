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

  // PCIe side
  parameter int PCIE_DATA_DEPTH = 64;
  parameter int PCIE_CMD_DEPTH  = 8;

  // message kinds
  parameter logic [1:0] KIND_NATIVE    = 2'd0;
  parameter logic [1:0] KIND_CAN       = 2'd1;
  parameter logic [1:0] KIND_CAN_BRIEF = 2'd2;
  parameter logic [1:0] KIND_CAN_XL    = 2'd3;

  // posted write kinds
  parameter logic [1:0] WRITE_BATCH      = 2'd0;
  parameter logic [1:0] WRITE_DESCRIPTOR = 2'd1;

endpackage
