name,figure,value
ddc_tile,cell_area_um2,2185.31
ddc_tile,core_area_um2,3458.14
ddc_tile,die_area_um2,3716.85
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,2
ddc_tile,hold_slack_ns,0.013166
ddc_tile,period_ns,0.88889
ddc_tile,power_mw,9.22096
ddc_tile,setup_slack_ns,0.015116
ddc_tile,synth_cells,11233
ddc_tile,timed_endpoints,11846
ddc_tile,wire_length_um,81036.6
zebu_ddc,bench_first_beat_latency_cycles,10
zebu_ddc,bench_pass_latency_cycles,2
zebu_ddc,bench_tile_interval_cycles,4
zebu_ddc,cell_area_um2,11642.4
zebu_ddc,core_area_um2,108610
zebu_ddc,die_area_um2,110276
zebu_ddc,excepted_endpoints,1696
zebu_ddc,exceptions,14
zebu_ddc,hold_slack_ns,-0.423733
zebu_ddc,max_delays_ns,8.55556
zebu_ddc,period_ns,0.88889
zebu_ddc,power_mw,251.517
zebu_ddc,setup_slack_ns,-0.226988
zebu_ddc,synth_cells,25951
zebu_ddc,timed_endpoints,73784
zebu_ddc,wire_length_um,2.61642e+06
