{
  "top": "rct_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_control.sv",
    "rtl/status_block.sv",
    "rtl/link_receiver.sv",
    "rtl/config_decoder.sv",
    "rtl/tower_staging.sv",
    "rtl/ring_crossbar.sv",
    "rtl/lut_bank.sv",
    "rtl/border_exchange.sv",
    "rtl/tower_grid.sv",
    "rtl/isolation_cell.sv",
    "rtl/region_sum.sv",
    "rtl/candidate_select.sv",
    "rtl/rank_lookup.sv",
    "rtl/candidate_sort.sv",
    "rtl/result_output.sv",
    "rtl/rct_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rct_slice_tb",
    "files": [
      "tb/rct_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew0",
      "+test=skew4",
      "+test=skewmix",
      "+test=errors",
      "+test=config",
      "+test=map",
      "+test=border",
      "+test=reset",
      "+test=strobe",
      "+test=phase",
      "+test=overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rct_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rct_slice/setup.tcl",
    "sdc": [
      "constraints/rct_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CMS Calorimeter Level 1 Regional Trigger Conceptual Design"
    ]
  }
}
