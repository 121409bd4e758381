{
  "top": "rxbf",
  "files": [
    "rtl/rxbf_clock_gate.v",
    "rtl/rxbf_sync2.v",
    "rtl/rxbf_reset_sync.v",
    "rtl/rxbf_reset_sync_full.v",
    "rtl/rxbf_sram_256x48.v",
    "rtl/rxbf_multiply.v",
    "rtl/rxbf_input_reg.v",
    "rtl/rxbf_line_seq.v",
    "rtl/rxbf_capture.v",
    "rtl/rxbf_window.v",
    "rtl/rxbf_lane.v",
    "rtl/rxbf_reduce.v",
    "rtl/rxbf_table_arbiter.v",
    "rtl/rxbf_table_port.v",
    "rtl/rxbf_delay_gen.v",
    "rtl/rxbf_apod.v",
    "rtl/rxbf_tables.v",
    "rtl/rxbf_regs.v",
    "rtl/rxbf_ring_fifo.v",
    "rtl/rxbf_ring_node.v",
    "rtl/rxbf_ring_cdc.v",
    "rtl/rxbf_ring.v",
    "rtl/rxbf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "ring_clk", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rxbf_tb",
    "files": ["tb/rxbf_model.sv", "tb/rxbf_image.sv", "tb/rxbf_tb.sv"],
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
      "+test=registers",
      "+test=valid,errorflag",
      "+test=saturate",
      "+test=priming"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxbf_model.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rxbf160_func.sdc"]},
  "goal": {"figure": "msps_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
