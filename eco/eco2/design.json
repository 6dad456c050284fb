{
  "top": "arras_amq",
  "files": [
    "build/eco2/src/rtl/amq_pkg.sv",
    "build/eco2/src/rtl/common/*.sv",
    "build/eco2/src/rtl/mem/*.sv",
    "build/eco2/src/rtl/port/*.sv",
    "build/eco2/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "port_clk0",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "port_clk1",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "port_clk2",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "port_clk3",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "port_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n3",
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
    "files": [
      "build/eco2/src/model/macros/*.v",
      "build/eco2/src/model/amq_ref_pkg.sv",
      "build/eco2/src/tb/amq_tb_pkg.sv",
      "build/eco2/src/tb/amq_tb_runs_pkg.sv",
      "build/eco2/src/tb/amq_tb_mac.sv",
      "build/eco2/src/tb/amq_tb_core.sv",
      "build/eco2/src/tb/amq_tb_ring_host.sv",
      "build/eco2/src/tb/arras_amq_tb.sv"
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
      "+test=seals",
      "+test=misconfigured",
      "+test=refusals",
      "+test=counterexample"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/amq_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "amq_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/arras_amq/settings.tcl",
    "sdc": [
      "constraints/arras_amq_eco2.func.sdc",
      "constraints/arras_amq.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
