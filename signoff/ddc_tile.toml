include = "signoff/ddc_tile.limits.toml"
design = "designs/ddc_tile.json"

[files]
synth = "build/ddc_tile/synth/ddc_tile.v"
def = "build/ddc_tile/results/asap7/ddc_tile/base/6_final.def"
gds = "build/ddc_tile/results/asap7/ddc_tile/base/6_final.gds"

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

# port budgets, derived from the top's paths in the specification, section "Tile port budgets"
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_pop"
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["range_min[15]", "range_min[14]", "range_max[15]", "range_max[14]",
         "out_data[31]", "out_data[30]", "out_data[71]", "out_data[70]", "out_data[111]", "out_data[110]", "out_data[151]", "out_data[150]"]
reason = "a depth is never above 1.0, so the FP32 sign bit and the top exponent bit are 0"

# release 1.1: power at TT 3% under release 1.0's 9.17 mW
[[goal]]
figure = "power_mw"
max = 8.90
