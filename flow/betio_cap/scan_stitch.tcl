# Top scan chains by location

# The core clock's registers are split into three columns of equal count from the west, for chains 0 to 2 in the
# order of their scan_in pins; chain 3 takes every register of the register clock, so that no chain mixes clocks.
# A chain enters at its scan_in pin, runs down the west half of its share and back up the east half, row band by
# row band, to its scan_out pin. ASAP7's scan flops have QN only, so every link inverts.
#
# Within that order the flops of one clock gate are kept together. A link between two gates' branches meets hold
# only by the skew that the tree leaves between them (30 ps after the tree, up to 80 ps on global routes), and
# interleaved gates gave about 4,300 such links and 1,700 hold buffers.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set band [expr {$::env(SCAN_BAND_HEIGHT) * $units}]
set chain_clocks {clk clk clk axi_clk}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The output pin that drives a net
proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# The port that feeds a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The clock gate that a clock pin hangs on, through buffers and inverters, or the port where no gate comes first
proc clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Gather the flops of each clock gate, the gates in the order in which their first flop comes
proc group_by_gate {order} {
    set groups [dict create]
    foreach inst $order {
        dict lappend groups [clock_gate [$inst findITerm CLK]] $inst
    }
    concat {*}[dict values $groups]
}

# Order flops in row bands, alternating direction, so that consecutive flops stay close
proc serpentine {flops downward band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set level [expr {int($y / $band)}]
        if {$downward} {
            set level [expr {-$level}]
        }
        lappend keyed [list $level $x $inst]
    }
    set ordered {}
    set flip 0
    foreach level [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]] {
        set row [lsearch -all -inline -index 0 -integer $keyed $level]
        set row [lsort -real -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $row]
        foreach entry $row {
            lappend ordered [lindex $entry 2]
        }
        set flip [expr {!$flip}]
    }
    return $ordered
}

# Index of the flop nearest a port's pin, passing over names that match a pattern
proc nearest {flops bterm skip} {
    set pin [$bterm getBBox]
    set best -1
    set best_distance 0
    set index 0
    foreach inst $flops {
        if {$skip eq "" || ![string match $skip [$inst getName]]} {
            lassign [centre $inst] x y
            set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        error "No flop may end the chain at [$bterm getName]"
    }
    return $best
}

# Links between flops of different clock gates, or between a gate's flop and a free one
proc gate_changes {order} {
    set changes 0
    set previous [clock_gate [[lindex $order 0] findITerm CLK]]
    foreach inst [lrange $order 1 end] {
        set gate [clock_gate [$inst findITerm CLK]]
        if {$gate ne $previous} {
            incr changes
        }
        set previous $gate
    }
    return $changes
}

set by_gate [expr {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)}]
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Sort the scan flops by clock
set by_clock [dict create clk {} axi_clk {}]
set strays {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $by_clock $root]} {
        lappend strays "[$inst getName] ($root)"
        continue
    }
    dict lappend by_clock $root [list [lindex [centre $inst] 0] $inst]
}
if {[llength $strays]} {
    error "Scan flops on no chain clock: [lrange $strays 0 9]"
}

# Share each clock's flops among its chains, in columns from the west, paired with the scan_in pins from the west
set shares {}
foreach clock [dict keys $by_clock] {
    set chains {}
    for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
        if {[lindex $chain_clocks $chain] ne $clock} continue
        set pin [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getBBox]
        lappend chains [list [$pin xCenter] $chain]
    }
    set flops [lsort -real -index 0 [dict get $by_clock $clock]]
    set total [llength $flops]
    set first 0
    set column 0
    foreach entry [lsort -real -index 0 $chains] {
        incr column
        set last [expr {$column * $total / [llength $chains]}]
        dict set shares [lindex $entry 1] [lmap item [lrange $flops $first [expr {$last - 1}]] {lindex $item 1}]
        set first $last
    }

    # Keep each clock gate's flops in one share instead. A gate goes to the share where the mean x of its flops
    # falls, and the free flops then fill each share up to its equal count from the west.
    if {$by_gate} {
        set groups [dict create]
        set free {}
        foreach item $flops {
            set gate [clock_gate [[lindex $item 1] findITerm CLK]]
            if {[$block findInst $gate] eq "NULL"} {
                lappend free $item
            } else {
                dict lappend groups $gate $item
            }
        }
        set ordered_chains [lmap entry [lsort -real -index 0 $chains] {lindex $entry 1}]
        set count [llength $ordered_chains]
        set members [lrepeat $count {}]
        set columns_x [lmap item $flops {lindex $item 0}]
        dict for {gate items} $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
            set rank [expr {max(0, [lsearch -real -sorted -bisect $columns_x $x])}]
            set column [expr {min($count - 1, $rank * $count / $total)}]
            lset members $column [concat [lindex $members $column] $items]
        }
        set column 0
        foreach item $free {
            while {$column < $count - 1 && [llength [lindex $members $column]] >= ($column + 1) * $total / $count - $column * $total / $count} {
                incr column
            }
            lset members $column end+1 $item
        }
        foreach chain $ordered_chains share $members {
            dict set shares $chain [lmap item [lsort -real -index 0 $share] {lindex $item 1}]
        }
    }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $shares]] {
    set members [dict get $shares $chain]

    # Split the share at its median x
    set half [expr {[llength $members] / 2}]
    set order [group_by_gate [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1 $band] \
        [serpentine [lrange $members $half end] 0 $band]]]

    # Start at the flop nearest the scan_in pin and end at the one nearest the scan_out pin, never a synchronizer's
    # first stage, so that the port paths stay short in functional timing too. The first flop's gate goes first
    # with it, so that the move adds no link between gates.
    set first [nearest $order [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] {}]
    set first_gate [clock_gate [[lindex $order $first] findITerm CLK]]
    set leading [list [lindex $order $first]]
    set rest {}
    foreach inst [lreplace $order $first $first] {
        if {[clock_gate [$inst findITerm CLK]] eq $first_gate} {
            lappend leading $inst
        } else {
            lappend rest $inst
        }
    }
    set order [concat $leading $rest]
    set last [nearest [lrange $order 1 end] [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] $::env(SCAN_NOT_LAST)]
    incr last
    set moved [lindex $order $last]
    set order [lreplace $order $last $last]
    set gate [clock_gate [$moved findITerm CLK]]
    if {$by_gate && [$block findInst $gate] ne "NULL" && $gate ne $first_gate} {
        # Bring the rest of its gate's flops along, so that the gate's run stays whole
        set kept {}
        set along {}
        foreach inst $order {
            if {[clock_gate [$inst findITerm CLK]] eq $gate} {
                lappend along $inst
            } else {
                lappend kept $inst
            }
        }
        set order [concat $kept $along]
    }
    lappend order $moved

    # Link scan_in, each QN to the next SI, and the last QN to scan_out, inside the port buffers where placement
    # has put them
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach load [$previous getITerms] {
        if {[is_buffer [$load getInst]]} {
            set previous [[[$load getInst] findITerm Y] getNet]
        }
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Drive the port through a buffer of its own beside the last flop, as every other output port is driven. The
    # buffer that placement put on the tied output is removed with the tie, or kept if logic shares its net.
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set port_driver [driver_of $tied]
    if {$port_driver ne "NULL" && [is_buffer [$port_driver getInst]] && [llength [$tied getITerms]] == 1} {
        set buffer [$port_driver getInst]
        set tied [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
    }
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED

    # Remove the tie cell that held the output low in the netlist, and rename a tie net that still feeds other
    # constants and carries the port's name, which a DEF reader would join to the port
    if {$tied ne "NULL"} {
        set tie [driver_of $tied]
        if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tied
        } elseif {[$tied getName] eq [$scan_out getName]} {
            $tied rename "scan_out_tie_$chain"
        }
    }

    puts $report "chain $chain [lindex $chain_clocks $chain] [llength $order] [$scan_out getName] [lmap inst $order {$inst getName}]"
    if {$by_gate} {
        puts "Scan chain $chain on [lindex $chain_clocks $chain]: [llength $order] flops,\
            [gate_changes $order] links between clock gates"
    } else {
        puts "Scan chain $chain on [lindex $chain_clocks $chain]: [llength $order] flops"
    }
}
close $report

# Tie the new buffers to the supplies
global_connect
