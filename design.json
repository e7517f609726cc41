{
  "top": "darkhan_mbx",
  "files": [
    "rtl/mbx_pkg.sv",
    "rtl/lib/clock_gate.sv", "rtl/lib/clock_or.sv", "rtl/lib/clock_and.sv",
    "rtl/lib/sync_bits.sv", "rtl/lib/reset_sync.sv",
    "rtl/lib/ring_bank.sv", "rtl/lib/state_ram.sv", "rtl/lib/fifo_ram.sv",
    "rtl/rx_intake.sv", "rtl/rx_parser.sv", "rtl/id_filter.sv", "rtl/msg_packer.sv",
    "rtl/stage_fifo.sv", "rtl/port_out.sv", "rtl/mbx_port.sv",
    "rtl/clock_watch.sv", "rtl/clock_root.sv", "rtl/reg_block.sv",
    "rtl/ring_column.sv", "rtl/ingress_arbiter.sv", "rtl/chan_state.sv",
    "rtl/egress_sched.sv", "rtl/write_builder.sv", "rtl/pcie_fifo.sv", "rtl/pcie_tx.sv",
    "rtl/darkhan_mbx.sv"
  ],
  "inc": [],
  "clocks": [],
  "reset": null,
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/mbx_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "mbx_port"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
