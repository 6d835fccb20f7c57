{
  "top": "pfr_top",
  "files": [
    "rtl/common/pfr_pkg.sv",
    "rtl/common/pfr_sram.sv",
    "rtl/common/pfr_clock_gate.sv",
    "rtl/common/pfr_clock_mux.sv",
    "rtl/common/pfr_sync.sv",
    "rtl/part/pfr_part_input_buffer.sv",
    "rtl/part/pfr_part_merge.sv",
    "rtl/part/pfr_part_bank_queue.sv",
    "rtl/part/pfr_part_counter_bank.sv",
    "rtl/part/pfr_part_window.sv",
    "rtl/part/pfr_part_divider.sv",
    "rtl/part/pfr_part_sort_list.sv",
    "rtl/part/pfr_part_list_merge.sv",
    "rtl/part/pfr_part_ranker.sv",
    "rtl/part/pfr_part_list_output.sv",
    "rtl/part/pfr_part.sv",
    "rtl/top/pfr_clock_unit.sv",
    "rtl/top/pfr_lane.sv",
    "rtl/top/pfr_part_port.sv",
    "rtl/top/pfr_feedback.sv",
    "rtl/top/pfr_list_store.sv",
    "rtl/top/pfr_regfile.sv",
    "rtl/top/pfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "scan_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfr_tb",
    "files": [
      "tb/pfr_model.sv",
      "tb/pfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=steering",
      "+test=backpressure",
      "+test=registers",
      "+test=queue_full",
      "+test=ranking",
      "+test=scan",
      "+test=fractions",
      "+test=shift_fill",
      "+test=reset_press"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pfr_model.sv",
  "macros": [
    "fakeram_256x64",
    "pfr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}