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
    "seconds": 12,
    "instance": "dut.u_lane_0",
    "plusargs": [
      {
        "name": "test=workload",
        "plusargs": "+test=workload +verilator+error+limit+100"
      },
      {
        "name": "test=throughput",
        "plusargs": "+test=throughput +verilator+error+limit+100"
      },
      {
        "name": "test=latency",
        "plusargs": "+test=latency +verilator+error+limit+100"
      },
      {
        "name": "test=skew",
        "plusargs": "+test=skew +verilator+error+limit+100"
      },
      {
        "name": "test=lockloss",
        "plusargs": "+test=lockloss +verilator+error+limit+100"
      },
      {
        "name": "test=errors",
        "plusargs": "+test=errors +verilator+error+limit+100"
      },
      {
        "name": "test=csym",
        "plusargs": "+test=csym +verilator+error+limit+100"
      },
      {
        "name": "test=stalls",
        "plusargs": "+test=stalls +verilator+error+limit+100"
      },
      {
        "name": "test=reset_lane",
        "plusargs": "+test=reset_lane +verilator+error+limit+100"
      },
      {
        "name": "test=reset_core",
        "plusargs": "+test=reset_core +verilator+error+limit+100"
      },
      {
        "name": "test=reset_ahb",
        "plusargs": "+test=reset_ahb +verilator+error+limit+100"
      },
      {
        "name": "test=realign",
        "plusargs": "+test=realign +verilator+error+limit+100"
      }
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
