{
  "top": "unimak_pcs",
  "files": [
    "rtl/common/unimak_pkg.sv",
    "rtl/common/unimak_sync.sv",
    "rtl/common/unimak_reset_sync.sv",
    "rtl/common/unimak_clock_gate.sv",
    "rtl/common/unimak_sram_128x64.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "lane_clk[4]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "lane_clk[5]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "lane_clk[6]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "lane_clk[7]",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "ahb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[7]",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "unimak_tb",
    "files": [
      "tb/unimak_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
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
  "macros": [
    "fakeregfile_128x64",
    "unimak_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/unimak_pcs/config.mk",
    "sdc": [
      "constraints/unimak_pcs_func.sdc"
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
