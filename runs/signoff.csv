name,figure,value
ddc_tile,cell_area_um2,2170.67
ddc_tile,core_area_um2,3440.88
ddc_tile,die_area_um2,3701.45
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,2
ddc_tile,hold_slack_ns,0.012246
ddc_tile,period_ns,0.88889
ddc_tile,power_mw,9.17415
ddc_tile,setup_slack_ns,0.018672
ddc_tile,synth_cells,11233
ddc_tile,timed_endpoints,11846
ddc_tile,wire_length_um,82004.3
zebu_ddc,bench_first_beat_latency_cycles,10
zebu_ddc,bench_pass_latency_cycles,2
zebu_ddc,bench_tile_interval_cycles,4
zebu_ddc,cell_area_um2,10566.9
zebu_ddc,core_area_um2,111569
zebu_ddc,die_area_um2,113259
zebu_ddc,excepted_endpoints,5000
zebu_ddc,exceptions,20
zebu_ddc,hold_slack_ns,0.005946
zebu_ddc,max_delays_ns,18.5556
zebu_ddc,period_ns,0.88889
zebu_ddc,power_mw,235.203
zebu_ddc,setup_slack_ns,0.016539
zebu_ddc,synth_cells,28467
zebu_ddc,timed_endpoints,80808
zebu_ddc,wire_length_um,2.26544e+06
