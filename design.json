{
  "top": "restharrow_hat",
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
    "rtl/attribution_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/credit_queue.sv",
    "rtl/port_buffer.sv",
    "rtl/event_counter.sv",
    "rtl/head_ingress.sv",
    "rtl/record_crossbar.sv",
    "rtl/request_column.sv",
    "rtl/table_port.sv",
    "rtl/hint_merge.sv",
    "rtl/config_axi.sv",
    "rtl/config_registers.sv",
    "rtl/restharrow_hat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hat_tb",
    "files": [
      "tb/hat_tb_pkg.sv",
      "tb/hat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_stream.hex",
      "tests/cases/model_table.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=review",
      "+test=review2",
      "+test=ports",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=vectors",
      "+test=random +random_sets +seed=7",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hat_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "attribution_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/restharrow_hat/settings.tcl",
    "sdc": [
      "constraints/restharrow_hat/func.sdc"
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
