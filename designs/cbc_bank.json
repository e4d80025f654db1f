{
  "top": "cbc_bank",
  "files": [
    "rtl/cbc_pkg.sv",
    "rtl/cbc_clock_gate.sv",
    "rtl/cbc_sram.sv",
    "rtl/cbc_request_queue.sv",
    "rtl/cbc_slot_arbiter.sv",
    "rtl/cbc_pending_write_buffer.sv",
    "rtl/cbc_return_queue.sv",
    "rtl/cbc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/cbc_reset_control.sv",
      "rtl/cbc_rename_table.sv",
      "rtl/cbc_request_credits.sv",
      "rtl/cbc_top_request.sv",
      "rtl/cbc_page_tracker.sv",
      "rtl/cbc_fill_fifo.sv",
      "rtl/cbc_fill_dispatch.sv",
      "rtl/cbc_command_queue.sv",
      "rtl/cbc_prefetch_streamer.sv",
      "rtl/cbc_top_draw_table.sv",
      "rtl/cbc_return_skid.sv",
      "rtl/cbc_return_arbiter.sv",
      "rtl/cbc_top_return_select.sv",
      "rtl/henna_cbc.sv",
      "build/bench/tb/cbc_reference_model.sv",
      "build/bench/tb/cbc_l1_model.sv",
      "build/bench/tb/henna_cbc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/cbc_reference_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cbc_bank/config.mk",
    "sdc": [
      "constraints/1200/cbc_bank_func.sdc"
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
