{
  "top": "mir_slice",
  "files": [
    "build/eco1/source/rtl/common/*.v",
    "build/eco1/source/rtl/slice/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mir_tb",
    "files": [
      "build/eco1/source/rtl/top/*.v",
      "build/eco1/source/tb/*.sv"
    ],
    "inc": [
      "build/eco1/source/tb",
      "build/eco1/source/model"
    ],
    "instance": "dut.u_slice0",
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
  "model": "build/eco1/source/model/mir_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mir_slice/setup.tcl",
    "sdc": [
      "constraints/mir_slice_func.sdc",
      "constraints/mir_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
