# Top after detailed placement

set grid_check_args {}
source $::env(COMMON_DIR)/checks.tcl

# Repair setup once before the placed figures are taken. The placement's own repair buffers long wires for slew
# with the smallest buffers, about 1.5 ps a micron, and the top's register-to-register wires along the band and
# across the east column run up to 400 um; the clock-tree step would repair them anyway. Note the figures before.
estimate_parasitics -placement
puts [format "Before setup repair: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
# Bar the don't-use cells first: the flow's detailed placement step does not, and this repair would otherwise
# bring in the fractional-drive cells.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -skip_last_gasp
detailed_placement

# Group the paths that cross a lane's edge, ahead of the common groups
set lane_cells [get_cells -filter "ref_name == betio_lane" *]
group_path -name lane_out -from $lane_cells
group_path -name lane_in -to $lane_cells
source $::env(COMMON_DIR)/placed_report.tcl

# Fill of the top's own rows: cells and taps over the rows that the macros leave
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $units / $units}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
}
set report [open $::env(REPORTS_DIR)/placed_figures.txt a]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
close $report
puts [format "Top rows: %.1f um2, %.1f%% filled" $row_area [expr {100.0 * $cell_area / $row_area}]]
