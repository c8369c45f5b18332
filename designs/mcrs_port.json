{
  "top": "mcrs_port",
  "files": [
    "rtl/mcrs_pkg.sv",
    "rtl/mcrs_clock_gate.sv",
    "rtl/mcrs_sram_256x34.sv",
    "rtl/mcrs_regfile_128x64.sv",
    "rtl/mcrs_parser.sv",
    "rtl/mcrs_grant_check.sv",
    "rtl/mcrs_port_regs.sv",
    "rtl/mcrs_buffer.sv",
    "rtl/mcrs_tracker.sv",
    "rtl/mcrs_egress.sv",
    "rtl/mcrs_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcrs_tb",
    "files": [
      "rtl/mcrs_sync.sv",
      "rtl/mcrs_reset_sync.sv",
      "rtl/mcrs_fifo_storage.sv",
      "rtl/mcrs_egress_hop.sv",
      "rtl/mcrs_distributor.sv",
      "rtl/mcrs_egress_merge.sv",
      "rtl/mcrs_ready_select.sv",
      "rtl/mcrs_egress_east.sv",
      "rtl/mcrs_axi_regs.sv",
      "rtl/mcrs_top.sv",
      "tb/mcrs_ref_model.sv",
      "tb/mcrs_tb.sv"
    ],
    "instance": "dut.u_port0",
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=release",
      "+test=wrap",
      "+test=stall",
      "+test=merge",
      "+test=ready",
      "+test=long",
      "+test=reset_bridge",
      "+test=reset_traffic",
      "+test=registers",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mcrs_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port/config.mk",
    "sdc": [
      "constraints/mcrs_port.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}