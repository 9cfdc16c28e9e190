include = "signoff/ddc_tile.limits.toml"
design = "designs/ddc_tile.json"

[files]
synth = "build/ddc_tile/synth/ddc_tile.v"
def = "build/ddc_tile/final/ddc_tile.def"
gds = "build/ddc_tile/final/ddc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddc_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ddc_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; clock-gate test enables are held off in functional mode"
