{
  "top": "mbx_port",
  "files": [
    "rtl/mbx_pkg.sv",
    "rtl/lib/clock_gate.sv", "rtl/lib/sync_bits.sv", "rtl/lib/reset_sync.sv",
    "rtl/rx_intake.sv", "rtl/rx_parser.sv", "rtl/id_filter.sv", "rtl/msg_packer.sv",
    "rtl/stage_fifo.sv", "rtl/port_out.sv", "rtl/mbx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1111, "target_ns": 1.1111},
    {"port": "port_clk", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "port_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/mbx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/mbx_port_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
