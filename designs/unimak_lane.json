{
  "top": "unimak_lane",
  "files": [
    "rtl/common/unimak_pkg.sv",
    "rtl/common/unimak_sync.sv",
    "rtl/common/unimak_reset_sync.sv",
    "rtl/common/unimak_clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "lane_clk",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "unimak_tb",
    "files": [
      "rtl/common/unimak_sram_128x64.sv",
      "rtl/top/*.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/unimak_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/unimak_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/unimak_lane/config.mk",
    "sdc": [
      "constraints/unimak_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_group",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
