{
  "top": "prach",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_tables_pkg.sv",
    "rtl/prach.sv",
    "rtl/prach_ahb_regs.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_combiner.sv",
    "rtl/prach_config_cdc.sv",
    "rtl/prach_ctrl.sv",
    "rtl/prach_event_receiver.sv",
    "rtl/prach_event_sender.sv",
    "rtl/prach_ingest.sv",
    "rtl/prach_lane.sv",
    "rtl/prach_lane_butterfly.sv",
    "rtl/prach_lane_power.sv",
    "rtl/prach_lane_product.sv",
    "rtl/prach_lane_sequencer.sv",
    "rtl/prach_lane_twiddle.sv",
    "rtl/prach_lane_write.sv",
    "rtl/prach_peak.sv",
    "rtl/prach_peak_fit.sv",
    "rtl/prach_ram_256x128.sv",
    "rtl/prach_refgen.sv",
    "rtl/prach_regfile_128x64.sv",
    "rtl/prach_reset_sync.sv",
    "rtl/prach_result_fifo.sv",
    "rtl/prach_sequencer.sv",
    "rtl/prach_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "model/prach_model_pkg.sv",
      "tb/prach_tb_pkg.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=pause",
      "+test=resets",
      "+test=reset_cdc +seed=2",
      "+test=config",
      "+test=saturation",
      "+test=zones",
      "+test=framing",
      "+test=occasions",
      "+test=random +seed=3",
      "+test=ahb_reset +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
