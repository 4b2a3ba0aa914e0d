{
  "top": "timpani",
  "files": [
    "build/b1/rtl/adder_tree.sv",
    "build/b1/rtl/clock_gate.sv",
    "build/b1/rtl/clock_mux.sv",
    "build/b1/rtl/clock_reset.sv",
    "build/b1/rtl/datapath.sv",
    "build/b1/rtl/datapath_schedule.sv",
    "build/b1/rtl/gat.sv",
    "build/b1/rtl/in_port.sv",
    "build/b1/rtl/inverse_gat.sv",
    "build/b1/rtl/line_buffer.sv",
    "build/b1/rtl/mac_array.sv",
    "build/b1/rtl/motion.sv",
    "build/b1/rtl/out_port.sv",
    "build/b1/rtl/requantize.sv",
    "build/b1/rtl/residual.sv",
    "build/b1/rtl/sequencer.sv",
    "build/b1/rtl/spi_regs.sv",
    "build/b1/rtl/sram_1024x64.sv",
    "build/b1/rtl/sram_64x64.sv",
    "build/b1/rtl/state_delay.sv",
    "build/b1/rtl/sync_cell.sv",
    "build/b1/rtl/temporal.sv",
    "build/b1/rtl/timpani.sv",
    "build/b1/rtl/weight_store.sv",
    "build/b1/rtl/window.sv"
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
      "+test=workload +a1 +a2 +b1",
      "+test=basic,controlchange +a1 +a2 +b1",
      "+test=edge,bypass +a1 +a2 +b1",
      "+test=wide +a1 +a2 +b1",
      "+test=motion,padsaturation +a1 +a2 +b1",
      "+test=requantizers +a1 +a2 +b1",
      "+test=widthchange,controlbits +a1 +a2 +b1",
      "+test=softresets,readyedges +a1 +a2 +b1",
      "+test=hardresets +a1 +a2 +b1",
      "+test=spi,cutread +a1 +a2 +b1",
      "+test=framing,overflow +a1 +a2 +b1",
      "+test=framedone,testmode +a1 +a2 +b1"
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
