# Clock gates by their registers

# Each clock gate is moved to the centroid of the clock pins that it drives and legalized there, so that the
# tree builder starts each gate's subtree among its registers. The tree builder sizes the gates itself, by the
# subtree that it builds below each one, and balances the gated branches against the free ones.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc is_clock_buffer {inst} {
    string match {*BUF*} [[$inst getMaster] getName]
}

# The clock pins behind a net, through buffers that placement may have put on it
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$output getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set moved 0
set report [open $::env(REPORTS_DIR)/clock_gates.txt w]
puts $report [format "%-56s %5s %8s %8s %8s %8s" gate sinks x_um y_um span_um moved_um]
foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue

    # Find the centroid and the extent of the clock pins
    set xs {}
    set ys {}
    foreach iterm $sinks {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / $units}]

    # Move the gate's centre there
    set box [$gate getBBox]
    set shift [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / $units}]
    $gate setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    $gate setPlacementStatus PLACED
    incr moved

    puts $report [format "%-56s %5d %8.2f %8.2f %8.1f %8.1f" [$gate getName] $count [expr {$x / $units}] \
        [expr {$y / $units}] $span $shift]
}
close $report

# Legalize the moved gates with the padding that the flow's detailed placement uses
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "Clock gates placed by their registers: $moved of [llength $gates]"
