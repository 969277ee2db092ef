{
  "top": "attribution_slice",
  "files": [
    "rtl/hat_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tag_ram.sv",
    "rtl/entry_ram.sv",
    "rtl/entry_class.sv",
    "rtl/entry_summary.sv",
    "rtl/entry_merge_plan.sv",
    "rtl/entry_merge_apply.sv",
    "rtl/entry_merge.sv",
    "rtl/slice_hint_queue.sv",
    "rtl/slice_request_queue.sv",
    "rtl/attribution_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "slice_tb",
    "files": [
      "tb/slice_tb_pkg.sv",
      "tb/slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=r18",
      "+test=pending",
      "+test=c1",
      "+test=c2",
      "+test=flush_done",
      "+test=hints",
      "+test=saturate",
      "+test=flush",
      "+test=reset",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hat_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attribution_slice/settings.tcl",
    "sdc": [
      "constraints/attribution_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
