{
  "top": "rxbf",
  "files": [
    "build/mask_src/rtl/rxbf_clock_gate.v",
    "build/mask_src/rtl/rxbf_sync2.v",
    "build/mask_src/rtl/rxbf_reset_sync.v",
    "build/mask_src/rtl/rxbf_reset_sync_full.v",
    "build/mask_src/rtl/rxbf_sram_256x48.v",
    "build/mask_src/rtl/rxbf_multiply.v",
    "build/mask_src/rtl/rxbf_input_reg.v",
    "build/mask_src/rtl/rxbf_line_seq.v",
    "build/mask_src/rtl/rxbf_capture.v",
    "build/mask_src/rtl/rxbf_window.v",
    "build/mask_src/rtl/rxbf_lane.v",
    "build/mask_src/rtl/rxbf_reduce.v",
    "build/mask_src/rtl/rxbf_table_arbiter.v",
    "build/mask_src/rtl/rxbf_table_port.v",
    "build/mask_src/rtl/rxbf_delay_gen.v",
    "build/mask_src/rtl/rxbf_apod.v",
    "build/mask_src/rtl/rxbf_tables.v",
    "build/mask_src/rtl/rxbf_regs.v",
    "build/mask_src/rtl/rxbf_ring_fifo.v",
    "build/mask_src/rtl/rxbf_ring_node.v",
    "build/mask_src/rtl/rxbf_ring_cdc.v",
    "build/mask_src/rtl/rxbf_ring.v",
    "build/mask_src/rtl/rxbf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxbf_tb",
    "files": [
      "build/mask_src/tb/rxbf_model.sv",
      "build/mask_src/tb/rxbf_image.sv",
      "build/mask_src/tb/rxbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=crossing +seed=1",
      "+test=crossing +seed=2 +ring_period_ns=30 +every_cycle",
      "+test=preload",
      "+test=longline",
      "+test=tablereset",
      "+test=resets",
      "+test=registers,mask",
      "+test=valid,errorflag",
      "+test=saturate",
      "+test=priming"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mask_src/tb/rxbf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rxbf160_func.sdc"
    ]
  },
  "goal": {
    "figure": "msps_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
