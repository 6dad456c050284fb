{
  "top": "amq_port",
  "files": [
    "rtl/amq_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "port_clk",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arras_amq_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/mem/*.sv",
      "rtl/top/*.sv",
      "model/macros/*.v",
      "model/amq_ref_pkg.sv",
      "tb/amq_tb_pkg.sv",
      "tb/amq_tb_runs_pkg.sv",
      "tb/amq_tb_mac.sv",
      "tb/amq_tb_core.sv",
      "tb/amq_tb_ring_host.sv",
      "tb/arras_amq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=resets",
      "+test=reset_min",
      "+test=errors",
      "+test=ring_full",
      "+test=regs",
      "+test=axi",
      "+test=seals"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amq_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/amq_port/settings.tcl",
    "sdc": [
      "constraints/amq_port.func.sdc",
      "constraints/amq_port.shift.sdc"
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
