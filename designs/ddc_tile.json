{
  "top": "ddc_tile",
  "files": ["rtl/ddc_clock_gate.sv", "rtl/lane.sv", "rtl/tile_out.sv", "rtl/ddc_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ddc_tile_tb",
    "files": ["tb/ddc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 10,
    "plusargs": [
      "+test=stream +row=0 +col=0",
      "+test=stream +row=1 +col=7",
      "+test=random +row=0 +col=3 +seed=1",
      "+test=random +row=1 +col=6 +seed=2",
      "+test=reset +row=1 +col=2 +seed=3",
      "+test=sweep +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ddc_tile/config.mk", "sdc": ["constraints/ddc_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
