# Top macros

source $::env(TOP_FLOW_DIR)/plan.tcl

# Place the lanes
foreach inst $lanes x $lane_x {
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
}

# Keep cells out of the channels between the lanes. Nothing in the lanes' own traffic needs them, since every
# lane pin lies on a north or south edge, and logic placed there reaches the band only through the channel's
# mouth, whose vertical tracks then overflow. The blockages are soft, since the rows' end caps and taps stay.
for {set k 0} {$k < 3} {incr k} {
    set channel_left [expr {[lindex $lane_x $k] + $lane_width}]
    set channel_right [lindex $lane_x [expr {$k + 1}]]
    create_blockage -region [list $channel_left $lane_y $channel_right $lanes_top] -soft
}

# Let cells take at most a quarter of the band's rows during global placement, so that most of its M4 and M6
# tracks stay for the traffic that the band was sized for. The merge and the tracker otherwise settle in its east
# end, where all four lanes' record words converge. global_place.tcl removes the blockage before legalization.
create_blockage -region [list $core_left $lanes_top $core_right $sram_y] -max_density 25

# Place the tracker macros
foreach place $sram_places {
    lassign $place inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Fix them for the rest of the flow and list them
foreach inst [concat $lanes $srams] {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "Macro %-52s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# Keep each unit where the plan puts it, so that the band carries the lanes' record words and the time bus and
# little else. Left to wire length alone, the merge spread into the band and the tracker macros' channels, and the
# compare logic of ways 0 and 1 stood in the middle gap, 80 um from its macros, so that the tracker's words and
# the merge's slots crossed the band's east end beside the record words. Each bank now stays in its pair's
# channel and the merge in the east column. Placement keeps every cell that belongs to no region out of the
# regions, so the band, the middle gap and the foot of the east column stay free for the band stages, the
# tracker's update logic, the output queue and the port buffers. The regions bind global placement alone
# (global_place.tcl removes them), because the cells that repair adds later belong to none.
set halo_x $::env(MACRO_ROWS_HALO_X)
set way_pattern {^u_tracker\.g_way\\?\[%d\\?\]}
set areas {}

# Put each bank in its pair's channel
for {set way 0} {$way < 4} {incr way} {
    set left [lindex $pair_x $way]
    set channel_left [expr {$left + $sram_width + $halo_x}]
    set channel_right [expr {$left + $sram_width + $sram_channel - $halo_x}]
    lappend areas [list tracker_way$way [format $way_pattern $way] [list [list $channel_left $sram_y $channel_right $core_top]]]
}

# Stand the time bus's first registers at the foot of the corner column, under the band, and the merge around them
set east_left [expr {$lanes_right + $halo_x}]
set time_left [expr {$east_left + $::env(TOP_CORNER_WIDTH)}]
set time_top [expr {$lanes_top - $::env(TOP_TIME_REGISTERS_DEPTH)}]
set time_bottom [expr {$time_top - $::env(TOP_TIME_REGISTERS_HEIGHT)}]
set merge_bottom [expr {$core_bottom + $::env(TOP_OUTPUT_HEIGHT)}]
lappend areas [list time_bus {^time_bus_q} [list [list $east_left $time_bottom $time_left $time_top]]]
lappend areas [list merge {^u_merge\.} [list [list $time_left $merge_bottom $core_right $lanes_top] \
    [list $east_left $merge_bottom $time_left $time_bottom]]]

# Keep cells out of the corner east of the last lane, over the time-bus registers. Every band wire into or out of
# the east column turns there, and the first columns past the lane's edge lose most of their vertical tracks to
# the supply straps' via stacks.
create_blockage -region [list $lanes_right $time_top $time_left [expr {$lanes_top + $::env(TOP_CORNER_BAND_DEPTH)}]] -soft

# The area of a register or macro by its name
proc area_of {areas inst} {
    foreach area $areas {
        if {[regexp [lindex $area 1] [$inst getName]]} {
            return [lindex $area 0]
        }
    }
    return ""
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

# The areas of the registers, macros and ports at the ends of a cell's fan-out or fan-in cone, "" for any end
# outside the areas
proc cone_areas {areas inst direction} {
    upvar #0 cone_memo_$direction memo
    set name [$inst getName]
    if {[info exists memo($name)]} {
        return $memo($name)
    }
    set memo($name) {}
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        if {[llength [$net getBTerms]]} {
            lappend found ""
        }
        foreach other [$net getITerms] {
            if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            set next [$other getInst]
            if {[is_register $next]} {
                lappend found [area_of $areas $next]
            } else {
                lappend found {*}[cone_areas $areas $next $direction]
            }
        }
    }
    set memo($name) [lsort -unique $found]
}

# Put the registers of each area in its region, with the logic that feeds that area alone, or else the logic
# that that area alone feeds
set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[is_register $inst]} {
        set area [area_of $areas $inst]
    } else {
        set area [cone_areas $areas $inst out]
        if {[llength $area] != 1 || $area eq ""} {
            set area [cone_areas $areas $inst in]
        }
        if {[llength $area] != 1} continue
    }
    if {$area ne ""} {
        dict lappend members $area $inst
    }
}
foreach area $areas {
    lassign $area name pattern boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set cells [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
    foreach inst $cells {
        $region addInst $inst
    }
    puts "Region [format %-15s $name] [format %5d [llength $cells]] cells in [join [lmap box $boxes {format {%.1f %.1f %.1f %.1f} {*}$box}] {, }]"
}

# Check that the half-0 macro of each pair has its pins on its east edge, facing its partner
foreach place $sram_places {
    lassign $place inst x y orientation
    set pin [$inst findITerm {addr_in[0]}]
    set box [$inst getBBox]
    set pin_x [[$pin getBBox] xCenter]
    set east [expr {[$box xMax] - $pin_x < $pin_x - [$box xMin]}]
    if {$east != ($orientation eq "MY")} {
        error "Tracker macro [$inst getName] has its pins on the wrong edge"
    }
}

