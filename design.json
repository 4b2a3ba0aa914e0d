{
  "top": "timpani",
  "files": [
    "rtl/adder_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/datapath.sv",
    "rtl/datapath_schedule.sv",
    "rtl/gat.sv",
    "rtl/in_port.sv",
    "rtl/inverse_gat.sv",
    "rtl/line_buffer.sv",
    "rtl/mac_array.sv",
    "rtl/motion.sv",
    "rtl/out_port.sv",
    "rtl/requantize.sv",
    "rtl/residual.sv",
    "rtl/sequencer.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/state_delay.sv",
    "rtl/sync_cell.sv",
    "rtl/temporal.sv",
    "rtl/timpani.sv",
    "rtl/weight_store.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "in_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "spi_sclk",
      "period_ns": 80,
      "target_ns": 80
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "timpani_tb",
    "files": [
      "tb/timpani_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=rect",
      "+test=wide",
      "+test=motion",
      "+test=saturation",
      "+test=widthchange",
      "+test=softresets",
      "+test=hardresets",
      "+test=spi",
      "+test=framing",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/timpani_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/timpani.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
