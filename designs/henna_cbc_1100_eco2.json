{
  "top": "henna_cbc",
  "files": [
    "build/eco2/src/rtl/cbc_pkg.sv",
    "build/eco2/src/rtl/cbc_clock_gate.sv",
    "build/eco2/src/rtl/cbc_sram.sv",
    "build/eco2/src/rtl/cbc_request_queue.sv",
    "build/eco2/src/rtl/cbc_slot_arbiter.sv",
    "build/eco2/src/rtl/cbc_pending_write_buffer.sv",
    "build/eco2/src/rtl/cbc_return_queue.sv",
    "build/eco2/src/rtl/cbc_bank.sv",
    "build/eco2/src/rtl/cbc_reset_control.sv",
    "build/eco2/src/rtl/cbc_rename_table.sv",
    "build/eco2/src/rtl/cbc_request_credits.sv",
    "build/eco2/src/rtl/cbc_top_request.sv",
    "build/eco2/src/rtl/cbc_page_tracker.sv",
    "build/eco2/src/rtl/cbc_fill_fifo.sv",
    "build/eco2/src/rtl/cbc_fill_dispatch.sv",
    "build/eco2/src/rtl/cbc_command_queue.sv",
    "build/eco2/src/rtl/cbc_prefetch_streamer.sv",
    "build/eco2/src/rtl/cbc_top_draw_table.sv",
    "build/eco2/src/rtl/cbc_return_skid.sv",
    "build/eco2/src/rtl/cbc_return_arbiter.sv",
    "build/eco2/src/rtl/cbc_top_return_select.sv",
    "build/eco2/src/rtl/henna_cbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "henna_cbc_tb",
    "files": [
      "build/eco2/src/tb/cbc_reference_model.sv",
      "build/eco2/src/tb/cbc_l1_model.sv",
      "build/eco2/src/tb/henna_cbc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=latency",
      "+test=merge",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=skid_overflow",
      "+test=pending_reuse",
      "+test=fill_pressure",
      "+test=draw_reuse +then=duplicate",
      "+test=credits",
      "+test=reset +then=stray",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/tb/cbc_reference_model.sv",
  "macros": [
    "cbc_bank",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/henna_cbc/config_1100.mk",
    "sdc": [
      "constraints/1100/henna_cbc_func.sdc"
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
