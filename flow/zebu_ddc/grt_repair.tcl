# Timing repair on the global routes, as the stock step does it, but without its
# design repair. That repair buffers every wire over its length limit wherever
# the rows have room: on this floorplan tens of thousands of wires, which wrecks
# the routes, and where the rows are full it is taken back whole (record R14).
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
