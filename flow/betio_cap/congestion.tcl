# Top congestion after placement

read_db $::env(RESULTS_DIR)/3_place.odb

# Route globally with the routing step's own layer settings, on the signal layers only
source $::env(TOP_FLOW_DIR)/global_route_pre.tcl
set_routing_layers -signal M2-M7
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
set text [utl::redirectStringEnd]
puts $text

set report [open $::env(REPORTS_DIR)/congestion.txt w]
puts $report $text
close $report
