{
  "top": "menai_hre",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_weight.sv",
    "rtl/sram_bank.sv",
    "rtl/input_stage.sv",
    "rtl/recomb_array.sv",
    "rtl/output_round.sv",
    "rtl/output_formatter.sv",
    "rtl/weight_store.sv",
    "rtl/control_sequencer.sv",
    "rtl/register_port_reg.sv",
    "rtl/register_port_core.sv",
    "rtl/cov_lane.sv",
    "rtl/cov_dwell_control.sv",
    "rtl/cov_clear_control.sv",
    "rtl/cov_gate_enable.sv",
    "rtl/cov_counts.sv",
    "rtl/cov_dump.sv",
    "rtl/covariance.sv",
    "rtl/menai_hre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "menai_hre_tb",
    "files": [
      "rtl/models/fakeram7_128x64.sv",
      "rtl/models/fakeram_256x64.sv",
      "tb/menai_hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=recombination",
      "+test=sweep",
      "+test=dwells",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=core_reset_sweep",
      "+test=reg_reset_sweep",
      "+test=both_reset_sweep +seed=1",
      "+test=both_reset_sweep +seed=2",
      "+test=dump_reset,load_reset,split_read"
    ]
  },
  "spec": "doc/menai_hre.rst",
  "model": "model/menai_hre_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
