include = "signoff/zebu_ddc.limits.toml"
design = "design.json"

[files]
synth = "build/zebu_ddc/synth/zebu_ddc.v"
def = "build/zebu_ddc/final/zebu_ddc.def"
gds = "build/zebu_ddc/final/zebu_ddc.gds"

[[mode]]
name = "func"
sdc = ["constraints/zebu_ddc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zebu_ddc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ddc_tile"
lef = "build/ddc_tile/views/ddc_tile.lef"
gds = "build/ddc_tile/results/asap7/ddc_tile/base/6_final.gds"
lib = { slow = "build/ddc_tile/views/ddc_tile_slow.lib", typical = "build/ddc_tile/views/ddc_tile_typical.lib", fast = "build/ddc_tile/views/ddc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; test enables are held off in functional mode"
