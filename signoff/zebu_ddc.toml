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
what = "constant_output"
names = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]", "mem_req_addr[4]", "mem_req_addr[5]",
         "raw_n_addr[0]", "raw_n_addr[1]", "raw_n_addr[2]", "raw_n_addr[3]", "raw_n_addr[4]", "raw_n_addr[5]",
         "raw_s_addr[0]", "raw_s_addr[1]", "raw_s_addr[2]", "raw_s_addr[3]", "raw_s_addr[4]", "raw_s_addr[5]"]
reason = "memory reads are aligned 64-byte lines; the raw base is 64-byte aligned and the beats of a port lie 320 bytes apart, the south port 160 bytes after the north, so the low six bits of each address are constant (bit 5 of the south address is 1)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a tile or changes from the core clock to the APB clock; transparent while the clock is low, so they hold the shifted bit for half a period"

[[coverage.exclude]]
module = "ddc_reset_sync"
text = ["test_mode ? rst_n_in : stage2"]
reason = "scan_mode is 1 only in scan test, where the reset bypass drives the shift; the functional bench holds it at 0 and the scan shift simulation of the routed netlists covers it"

# crossings, functional mode; the first entry that matches takes a crossing

[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flops of the scan chains drive scan_out, which carries data only in shift, where one tester clock drives both clocks; in func the pins are unused"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.snap_req_tgl", "u_apb.start_tgl", "u_ctrl.busy_out", "u_ctrl.done_tgl", "u_ctrl.snap_ack_tgl"]
modes = ["func"]
reason = "toggle handshakes of the start command, the counter snapshot and the done event, and the busy level, each through ddc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_core_in_apb.stage1", "u_rst_core_in_apb.stage2", "u_rst_ports.stage1", "u_rst_ports.stage2"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_rst_apb.stage1", "u_rst_apb.stage2", "u_rst_apb_in_core.stage1", "u_rst_apb_in_core.stage2"]
modes = ["func"]
reason = "the APB reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_tile_count", "u_apb.cfg_raw_base", "u_apb.cfg_clear_z0", "u_apb.cfg_clear_stencil",
        "u_apb.cfg_range_base", "u_apb.cfg_meta_base", "u_apb.cfg_group_base", "u_apb.cfg_comp_base"]
modes = ["func"]
reason = "quasi-static configuration, copied by the core when the start toggle has passed its synchronizer; the APB side writes it only while idle, and the pass begins a cycle later from a single flop that the APB reset as seen in the core domain clears, so no pass runs on a copy that an APB reset cleared"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.snap_counts_n"]
modes = ["func"]
reason = "counter snapshot held in the core domain until its acknowledge toggle has passed the APB synchronizer, which enables the read data register"

[[crossing]]
scheme = "qualified"
from = ["u_walker.error_seen"]
modes = ["func"]
reason = "error flag of a pass, sampled by the APB side on the edge of the synchronized done toggle; it changes only at a start, which waits for DONE, and at a core reset, and a core reset that meets the end of a pass also clears the single flop that takes the end, so DONE and ERROR are set together from the flop and the sample or not at all"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset reaches the core's registers only through the asynchronous clear of its synchronizers, whose outputs are the registers' synchronous resets and the gates of the port handshakes: assertion takes every register to reset at the next edges, and release comes from the synchronizers' second stage"

[[crossing]]
scheme = "other"
from = ["apb_presetn"]
modes = ["func"]
reason = "the APB reset reaches the APB registers only through the asynchronous clear of its synchronizer, as the core reset does in the core domain"

# release 1.1: power at TT 3% under release 1.0's 242.9 mW, and the tree's
# mean arrival at SS
[[goal]]
figure = "power_mw"
max = 235.6

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.450
