{
  "top": "torne_sas",
  "files": [
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/synchronizer.sv",
    "build/eco1/rtl/reset_synchronizer.sv",
    "build/eco1/rtl/sram_128x64.sv",
    "build/eco1/rtl/sram_256x128.sv",
    "build/eco1/rtl/codebook_memory.sv",
    "build/eco1/rtl/code_memory.sv",
    "build/eco1/rtl/ring_config.sv",
    "build/eco1/rtl/stream_loader.sv",
    "build/eco1/rtl/lut_builder.sv",
    "build/eco1/rtl/lut_table.sv",
    "build/eco1/rtl/scanner.sv",
    "build/eco1/rtl/sorter.sv",
    "build/eco1/rtl/merge_unit.sv",
    "build/eco1/rtl/fetch_scheduler.sv",
    "build/eco1/rtl/head_sequencer.sv",
    "build/eco1/rtl/torne_sas.sv"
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
    "defines": [
      "ROUND_HALF_EVEN"
    ],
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
      "+test=second_review"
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
