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
