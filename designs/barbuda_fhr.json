{
  "top": "barbuda_fhr",
  "files": [
    "rtl/fhr_lane_pkg.sv",
    "rtl/barbuda_fhr.sv",
    "rtl/fhr_[a-k]*.sv",
    "rtl/fhr_lane.sv",
    "rtl/fhr_lane_[a-o]*.sv",
    "rtl/fhr_lane_[q-z]*.sv",
    "rtl/fhr_[m-z]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "tx_clk",
      "period_ns": 3.1029,
      "target_ns": 3.1029
    },
    {
      "port": "clk_smp",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barbuda_fhr_tb",
    "files": [
      "tb/fhr_tb_pkg.sv",
      "tb/fhr_tb_clock.sv",
      "tb/fhr_tb_north.sv",
      "tb/fhr_tb_south.sv",
      "tb/fhr_tb_axis.sv",
      "tb/fhr_tb_reg.sv",
      "tb/fhr_tb_static.sv",
      "tb/barbuda_fhr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skew +seed=1",
      "+test=skew +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=relock",
      "+test=txstart",
      "+test=grid",
      "+test=handshake +slot",
      "+test=markers +bip",
      "+test=interval +frames"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fhr_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fhr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/barbuda_fhr/config.mk",
    "sdc": [
      "constraints/barbuda_fhr.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
