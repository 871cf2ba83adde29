# Top supply feed points

# The chip's bumps stand on a 50 um grid for each rail, the ground bumps offset by half a pitch in both
# directions from the supply bumps, and the tile owns those more than a quarter pitch inside its die. Each bump's
# pad feeds every M9 strap of its rail that runs under it, along the whole width of the pad, so a strap gets a
# point every 4 um of the pad. The points are written as the sign-off configuration's power sources.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set bump_pitch 50.0
set pad_width 16.0
set point_step 4.0
set first_bump {VDD 25.0 VSS 50.0}

# Collect the M9 straps of each rail as {x bottom top}
proc straps_of {block net_name units} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "No supply net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
                [expr {[$wire yMin] / $units}] [expr {[$wire yMax] / $units}]]
        }
    }
    if {![llength $straps]} {
        error "Supply net $net_name has no M9 straps"
    }
    return $straps
}

# Place the points of each bump on the straps under its pad
set lines {}
dict for {net_name start} $first_bump {
    set straps [straps_of $block $net_name $units]
    set points {}
    set bumps 0
    for {set y $start} {$y < $die_height - $bump_pitch / 4} {set y [expr {$y + $bump_pitch}]} {
        for {set x $start} {$x < $die_width - $bump_pitch / 4} {set x [expr {$x + $bump_pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap strap_x bottom top
                if {abs($strap_x - $x) > $pad_width / 2} continue
                for {set offset [expr {-$pad_width / 2}]} {$offset <= $pad_width / 2} {set offset [expr {$offset + $point_step}]} {
                    set point_y [expr {$y + $offset}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    incr fed
                }
            }
            if {!$fed} {
                error [format "No %s strap runs under the bump at %.1f %.1f um" $net_name $x $y]
            }
            incr bumps
        }
    }
    puts "Supply points: $net_name $bumps bumps, [llength $points] points on [llength $straps] straps"
    lappend lines "sources.$net_name = \["
    for {set first 0} {$first < [llength $points]} {incr first 4} {
        lappend lines "    [join [lrange $points $first [expr {$first + 3}]] {, }],"
    }
    lappend lines "\]"
}

set output [open $::env(SUPPLY_POINTS) w]
puts $output [join $lines "\n"]
close $output
