{
  "top": "mir_top",
  "files": [
    "build/eco2/source/rtl/common/*.v",
    "build/eco2/source/rtl/slice/*.v",
    "build/eco2/source/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mir_tb",
    "files": [
      "build/eco2/source/tb/*.sv"
    ],
    "inc": [
      "build/eco2/source/tb",
      "build/eco2/source/model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=partial",
      "+test=idle",
      "+test=wake",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=overflow",
      "+test=profiles",
      "+test=records",
      "+test=bist",
      "+test=coherence"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/source/model/mir_model.sv",
  "macros": [
    "mir_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mir_top/setup.tcl",
    "sdc": [
      "constraints/mir_top_func.sdc",
      "constraints/mir_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mirror_cycles_per_trigger",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
