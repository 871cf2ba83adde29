# Top after global routing

# Repair timing on the global routes, in place of the routing step's own repair. Its design repair buffers every
# net routed over a lane for sharper edges, which no limit asks for: 11,800 buffers in one run, which then took
# setup and hold repair 16,000 resized cells and 4,400 hold buffers to undo.
estimate_parasitics -global_routing
puts [format "Global routes before repair: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Check the slew, capacitance and fanout limits that the skipped design repair would have kept
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
