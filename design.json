{
  "top": "rxb",
  "files": [
    "rtl/rxb_pkg.sv",
    "rtl/rxb_sync.sv",
    "rtl/rxb_reset_sync.sv",
    "rtl/rxb_clock_gate.sv",
    "rtl/rxb_sram_64x256.sv",
    "rtl/rxb_rf_128x64.sv",
    "rtl/rxb_arr_lane.sv",
    "rtl/rxb_ret_lane.sv",
    "rtl/rxb_alloc.sv",
    "rtl/rxb_flow_table.sv",
    "rtl/rxb_xbar.sv",
    "rtl/rxb_dsp_port.sv",
    "rtl/rxb_egr_port.sv",
    "rtl/rxb_counters.sv",
    "rtl/rxb_regs.sv",
    "rtl/rxb.sv",
    "rtl/rxb_gate_checks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxb_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/rxb_tb_pkg.sv",
      "tb/rxb_tb_models.sv",
      "tb/rxb_tb.sv"
    ],
    "inc": [],
    "defines": [
      "MACRO_CLOCK_CHECK"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=recirc_latency +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=apb_reset_enable +seed=11",
      "+test=backpressure +seed=5",
      "+test=flow_order +seed=6",
      "+test=reconfig +seed=7",
      "+test=errors +seed=8",
      "+test=deadlock +seed=9",
      "+test=registers +seed=10",
      "+test=capacity +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxb_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
