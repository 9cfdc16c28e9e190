include = "signoff/zebu_ddc.limits.toml"
design = "design.json"

[files]
synth = "build/zebu_ddc/synth/zebu_ddc.v"
def = "build/zebu_ddc/results/asap7/zebu_ddc/base/6_final.def"
gds = "build/zebu_ddc/results/asap7/zebu_ddc/base/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan and chained after global placement; test enables are held off in functional mode"

[[allow]]
what = "constant_output"
names = ["raw_n_data[31]", "raw_n_data[30]", "raw_n_data[71]", "raw_n_data[70]", "raw_n_data[111]", "raw_n_data[110]",
         "raw_n_data[151]", "raw_n_data[150]", "raw_n_data[191]", "raw_n_data[190]", "raw_n_data[231]", "raw_n_data[230]",
         "raw_n_data[271]", "raw_n_data[270]", "raw_n_data[311]", "raw_n_data[310]", "raw_n_data[351]", "raw_n_data[350]",
         "raw_n_data[391]", "raw_n_data[390]", "raw_n_data[431]", "raw_n_data[430]", "raw_n_data[471]", "raw_n_data[470]",
         "raw_n_data[511]", "raw_n_data[510]", "raw_n_data[551]", "raw_n_data[550]", "raw_n_data[591]", "raw_n_data[590]",
         "raw_n_data[631]", "raw_n_data[630]", "raw_n_data[671]", "raw_n_data[670]", "raw_n_data[711]", "raw_n_data[710]",
         "raw_n_data[751]", "raw_n_data[750]", "raw_n_data[791]", "raw_n_data[790]", "raw_n_data[831]", "raw_n_data[830]",
         "raw_n_data[871]", "raw_n_data[870]", "raw_n_data[911]", "raw_n_data[910]", "raw_n_data[951]", "raw_n_data[950]",
         "raw_n_data[991]", "raw_n_data[990]", "raw_n_data[1031]", "raw_n_data[1030]", "raw_n_data[1071]", "raw_n_data[1070]",
         "raw_n_data[1111]", "raw_n_data[1110]", "raw_n_data[1151]", "raw_n_data[1150]", "raw_n_data[1191]", "raw_n_data[1190]",
         "raw_n_data[1231]", "raw_n_data[1230]", "raw_n_data[1271]", "raw_n_data[1270]", "raw_s_data[31]", "raw_s_data[30]",
         "raw_s_data[71]", "raw_s_data[70]", "raw_s_data[111]", "raw_s_data[110]", "raw_s_data[151]", "raw_s_data[150]",
         "raw_s_data[191]", "raw_s_data[190]", "raw_s_data[231]", "raw_s_data[230]", "raw_s_data[271]", "raw_s_data[270]",
         "raw_s_data[311]", "raw_s_data[310]", "raw_s_data[351]", "raw_s_data[350]", "raw_s_data[391]", "raw_s_data[390]",
         "raw_s_data[431]", "raw_s_data[430]", "raw_s_data[471]", "raw_s_data[470]", "raw_s_data[511]", "raw_s_data[510]",
         "raw_s_data[551]", "raw_s_data[550]", "raw_s_data[591]", "raw_s_data[590]", "raw_s_data[631]", "raw_s_data[630]",
         "raw_s_data[671]", "raw_s_data[670]", "raw_s_data[711]", "raw_s_data[710]", "raw_s_data[751]", "raw_s_data[750]",
         "raw_s_data[791]", "raw_s_data[790]", "raw_s_data[831]", "raw_s_data[830]", "raw_s_data[871]", "raw_s_data[870]",
         "raw_s_data[911]", "raw_s_data[910]", "raw_s_data[951]", "raw_s_data[950]", "raw_s_data[991]", "raw_s_data[990]",
         "raw_s_data[1031]", "raw_s_data[1030]", "raw_s_data[1071]", "raw_s_data[1070]", "raw_s_data[1111]", "raw_s_data[1110]",
         "raw_s_data[1151]", "raw_s_data[1150]", "raw_s_data[1191]", "raw_s_data[1190]", "raw_s_data[1231]", "raw_s_data[1230]",
         "raw_s_data[1271]", "raw_s_data[1270]"]
reason = "a depth is never above 1.0, so the FP32 sign bit and the top exponent bit of every sample are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a tile or changes from the core clock to the APB clock; transparent while the clock is low, so they hold the shifted bit for half a period"

[[coverage.exclude]]
module = "ddc_reset_sync"
text = ["test_mode ? rst_n_in : stage2"]
reason = "scan_mode is 1 only in scan test, where the reset bypass drives the shift; the functional bench holds it at 0 and the scan shift simulation of the routed netlists covers it"
