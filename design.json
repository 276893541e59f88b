{
  "top": "torne_sas",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/codebook_memory.sv",
    "rtl/code_memory.sv",
    "rtl/ring_config.sv",
    "rtl/stream_loader.sv",
    "rtl/lut_builder.sv",
    "rtl/lut_table.sv",
    "rtl/scanner.sv",
    "rtl/sorter.sv",
    "rtl/merge_unit.sv",
    "rtl/fetch_scheduler.sv",
    "rtl/head_sequencer.sv",
    "rtl/torne_sas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torne_sas_tb",
    "files": [
      "tb/torne_sas_reference.sv",
      "tb/staging_banks.sv",
      "tb/torne_sas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=review_r1",
      "+test=review_r2",
      "+test=review_r3",
      "+test=review_r4",
      "+test=review_r5",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=second_review,rounding_half_up,query_half_rate,load_run"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/torne_sas_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_head",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
