# North pins in a reference layout's order

# North pins of a DEF, west to east
proc north_pins_of {path} {
    set channel [open $path]
    set pins {}
    set inside 0
    set name ""
    set top 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)} $line -> top]} {
            continue
        }
        if {[string match "PINS *" $line]} {
            set inside 1
            continue
        }
        if {[string match "END PINS*" $line]} {
            break
        }
        if {!$inside} {
            continue
        }
        regexp {^\s*- (\S+) } $line -> name
        if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y] && $y > $top / 2} {
            lappend pins [list $name $x]
        }
    }
    close $channel
    lmap entry [lsort -integer -index 1 $pins] {lindex $entry 0}
}

proc pin_x {name} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}
}

set reference [north_pins_of $::env(PIN_ORDER_REFERENCE)]
if {[lsort $reference] ne [lsort $north]} {
    error "The north pins of $::env(PIN_ORDER_REFERENCE) are not this layout's"
}

# Every pin goes back into the reference's order, as near its own place as the order and a spacing of four
# tracks allow. Positions less the spacing times the rank must rise from west to east, and pooling adjacent
# violators (isotonic regression) gives the least squared move.
set wanted [lmap name $reference {pin_x $name}]
set spacing [expr {4 * $m5_pitch}]
set pools {}
set rank 0
foreach x $wanted {
    lappend pools [list [expr {$x - $rank * $spacing}] 1]
    incr rank
    while {[llength $pools] > 1} {
        lassign [lindex $pools end-1] west_sum west_count
        lassign [lindex $pools end] east_sum east_count
        if {$west_sum / $west_count <= $east_sum / $east_count} {
            break
        }
        set pools [lreplace $pools end-1 end [list [expr {$west_sum + $east_sum}] [expr {$west_count + $east_count}]]]
    }
}
set rank 0
set moved 0
set largest_move 0.0
set die_right [expr {[$die xMax] / $units}]
foreach pool $pools {
    lassign $pool sum count
    for {set member 0} {$member < $count} {incr member} {
        set name [lindex $reference $rank]
        set x [expr {$sum / $count + $rank * $spacing}]
        set move [expr {abs($x - [lindex $wanted $rank])}]
        if {$move > 1e-6} {
            if {$x < 0 || $x > $die_right} {
                error [format "Pin %s would leave the north edge at %.3f um" $name $x]
            }
            place_on_edge $name $x $die_top
            incr moved
            set largest_move [expr {max($largest_move, $move)}]
        }
        incr rank
    }
}

# Check the order that the placer kept after snapping each pin to its track
set placed_order [lmap entry [lsort -real -index 1 [lmap name $north {list $name [pin_x $name]}]] {lindex $entry 0}]
foreach placed_name $placed_order reference_name $reference {
    if {$placed_name ne $reference_name} {
        error [format "North pins are not in the order of %s: %s at %.3f um where %s at %.3f um stands in it" \
            $::env(PIN_ORDER_REFERENCE) $placed_name [pin_x $placed_name] $reference_name [pin_x $reference_name]]
    }
}
puts [format "North pins in the order of %s: %d pins, %d moved, at most %.3f um" $::env(PIN_ORDER_REFERENCE) \
    [llength $reference] $moved $largest_move]
