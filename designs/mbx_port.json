{
  "top": "mbx_port",
  "files": [
    "rtl/mbx_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_bits.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/reset_release.sv",
    "rtl/rx_intake.sv",
    "rtl/rx_parser.sv",
    "rtl/id_filter.sv",
    "rtl/msg_packer.sv",
    "rtl/stage_fifo.sv",
    "rtl/port_out.sv",
    "rtl/mbx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "port_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "darkhan_mbx_tb",
    "files": [
      "rtl/lib/clock_or.sv",
      "rtl/lib/clock_and.sv",
      "rtl/lib/ring_bank.sv",
      "rtl/lib/state_ram.sv",
      "rtl/lib/fifo_ram.sv",
      "rtl/clock_watch.sv",
      "rtl/clock_root.sv",
      "rtl/reg_block.sv",
      "rtl/ring_column.sv",
      "rtl/ingress_arbiter.sv",
      "rtl/chan_state.sv",
      "rtl/egress_sched.sv",
      "rtl/write_builder.sv",
      "rtl/pcie_fifo.sv",
      "rtl/pcie_tx.sv",
      "rtl/darkhan_mbx.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/mbx_tb_pkg.sv",
      "tb/darkhan_mbx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=formats",
      "+test=workload",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=resets",
      "+test=modes",
      "+test=registers",
      "+test=idle",
      "+test=brief",
      "+test=flush",
      "+test=pcie",
      "+test=single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/mbx_port_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
