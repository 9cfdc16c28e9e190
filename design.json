{
  "top": "zebu_ddc",
  "files": [
    "rtl/ddc_clock_gate.sv", "rtl/ddc_sync.sv", "rtl/ddc_reset_sync.sv", "rtl/ddc_fifo.sv", "rtl/ddc_out_buffer.sv", "rtl/ddc_sram.sv",
    "rtl/lane.sv", "rtl/tile_out.sv", "rtl/ddc_tile.sv",
    "rtl/apb_regs.sv", "rtl/core_ctrl.sv", "rtl/meta_walker.sv", "rtl/mem_read_if.sv", "rtl/tile_queue.sv",
    "rtl/bcast.sv", "rtl/range_merge.sv", "rtl/reduce.sv", "rtl/row_ctrl.sv", "rtl/pass_stage.sv",
    "rtl/zebu_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "zebu_ddc_tb",
    "files": ["tb/ddc_tb_pkg.sv", "tb/ddc_tb_memory.sv", "tb/ddc_tb_raw_sink.sv", "tb/ddc_tb_meta_sink.sv",
              "tb/ddc_tb_apb.sv", "tb/zebu_ddc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=rawstall +case=workload",
      "+test=readphase +case=workload",
      "+test=metastall +case=mixed",
      "+test=corereset +case=mixed",
      "+test=apbreset +case=mixed",
      "+test=resetmin +case=small +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +case=mixed +seed=3",
      "+test=plain +case=corners",
      "+test=farline +case=mixed",
      "+test=apbrules +case=mixed",
      "+test=queuefill +case=queue_alternate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": ["fakeram_256x128", "ddc_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/zebu_ddc/config.mk", "sdc": ["constraints/zebu_ddc.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
