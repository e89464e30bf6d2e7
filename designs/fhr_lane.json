{
  "top": "fhr_lane",
  "files": [
    "rtl/fhr_lane_pkg.sv",
    "rtl/fhr_sync.sv",
    "rtl/fhr_reset_sync.sv",
    "rtl/fhr_clock_gate.sv",
    "rtl/fhr_async_fifo.sv",
    "rtl/fhr_lane.sv",
    "rtl/fhr_lane_[a-o]*.sv",
    "rtl/fhr_lane_[q-z]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 3.1026,
      "target_ns": 3.1026
    },
    {
      "port": "tx_clk",
      "period_ns": 3.1029,
      "target_ns": 3.1029
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "barbuda_fhr_tb",
    "files": [
      "rtl/barbuda_fhr.sv",
      "rtl/fhr_deskew*.sv",
      "rtl/fhr_relay*.sv",
      "rtl/fhr_txpath.sv",
      "rtl/fhr_tx_control.sv",
      "rtl/fhr_extract*.sv",
      "rtl/fhr_symbol_timer.sv",
      "rtl/fhr_regs*.sv",
      "rtl/fhr_sram_*.sv",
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
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=relock",
      "+test=resets",
      "+test=txstart",
      "+test=registers",
      "+test=skew +seed=1",
      "+test=markers +bip",
      "+test=interval +frames"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fhr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhr_lane/config.mk",
    "sdc": [
      "constraints/fhr_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}