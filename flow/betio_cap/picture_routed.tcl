# Routed top picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc center {boxes} {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $y1]
}

# Mark the lanes and tracker SRAMs
set way_boxes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
    if {[regexp {^u_lane(\d+)$} $name -> lane]} {
        gui::highlight_inst $name 7
        lassign [center [list $bounds]] x y
        add_label -position [list $x $y] -color white -size 13 "lane $lane"
    } elseif {[regexp {^u_tracker\.g_way\\?\[(\d+)\\?\]} $name -> way]} {
        gui::highlight_inst $name 1
        dict lappend way_boxes $way $bounds
    }
}

# Label each way's pair of SRAMs and the row
foreach way [lsort -integer [dict keys $way_boxes]] {
    lassign [center [dict get $way_boxes $way]] x y top
    add_label -position [list $x [expr {$top - 12}]] -color white -size 10 "way $way"
}
lassign [center [concat {*}[dict values $way_boxes]]] x y
add_label -position [list $x $y] -color white -size 13 "tracker SRAMs"

# Draw the die with a small margin, without the power grid or instance names
set die [[ord::get_db_block] getDieArea]
set margin 2.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
    [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 640 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
