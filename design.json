{
  "top": "darkhan_mbx",
  "files": [
    "rtl/mbx_pkg.sv",
    "rtl/lib/clock_gate.sv", "rtl/lib/clock_or.sv", "rtl/lib/clock_and.sv",
    "rtl/lib/sync_bits.sv", "rtl/lib/reset_sync.sv", "rtl/lib/reset_release.sv",
    "rtl/lib/ring_bank.sv", "rtl/lib/state_ram.sv", "rtl/lib/fifo_ram.sv",
    "rtl/rx_intake.sv", "rtl/rx_parser.sv", "rtl/id_filter.sv", "rtl/msg_packer.sv",
    "rtl/stage_fifo.sv", "rtl/port_out.sv", "rtl/mbx_port.sv",
    "rtl/clock_watch.sv", "rtl/clock_root.sv", "rtl/reg_block.sv",
    "rtl/ring_column.sv", "rtl/ingress_arbiter.sv", "rtl/chan_state.sv",
    "rtl/egress_sched.sv", "rtl/write_builder.sv", "rtl/pcie_fifo.sv", "rtl/pcie_tx.sv",
    "rtl/darkhan_mbx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_pll", "period_ns": 1.1111, "target_ns": 1.1111},
    {"port": "core_aon", "period_ns": 4.4444, "target_ns": 4.4444},
    {"port": "pcie_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "eth10g_clk_0", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth10g_clk_1", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth10g_clk_2", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth10g_clk_3", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth10g_clk_4", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth10g_clk_5", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth10g_clk_6", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth10g_clk_7", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "eth1g_clk_0", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "eth1g_clk_1", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "eth1g_clk_2", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "eth1g_clk_3", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "eth1g_clk_4", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "eth1g_clk_5", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "eth1g_clk_6", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "eth1g_clk_7", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aon_rst_n", "active": "low", "sync": false},
    {"port": "pcie_rst_n", "active": "low", "sync": false},
    {"port": "port_rst_n_0", "active": "low", "sync": false},
    {"port": "port_rst_n_1", "active": "low", "sync": false},
    {"port": "port_rst_n_2", "active": "low", "sync": false},
    {"port": "port_rst_n_3", "active": "low", "sync": false},
    {"port": "port_rst_n_4", "active": "low", "sync": false},
    {"port": "port_rst_n_5", "active": "low", "sync": false},
    {"port": "port_rst_n_6", "active": "low", "sync": false},
    {"port": "port_rst_n_7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "darkhan_mbx_tb",
    "files": ["tb/mbx_tb_pkg.sv", "tb/darkhan_mbx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=formats", "+test=workload", "+test=vectors", "+test=random +seed=1",
                 "+test=resets", "+test=modes", "+test=registers", "+test=idle", "+test=brief",
                 "+test=flush", "+test=pcie", "+test=single"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbx_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "mbx_port"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
