# Scan chains by location

# The flops of the block are split into as many columns as there are chains, each holding an equal share. A
# chain enters at its scan_in pin, runs down the west half of its column and back up the east half to its
# scan_out pin, row band by row band, so that each link is short. ASAP7's scan flops have QN only, so every
# link inverts. A chain never ends on a synchronizer's first stage, which would feed the scan output.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAIN_COUNT)
set band [expr {$::env(SCAN_BAND_HEIGHT) * $units}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {bterm} {
    set box [$bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Order flops in bands, alternating direction so that consecutive flops stay close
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
    set levels [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    set flip 0
    foreach level $levels {
        set row [lsearch -all -inline -index 0 -integer $keyed $level]
        set row [lsort -real -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $row]
        foreach entry $row {
            lappend ordered [lindex $entry 2]
        }
        set flip [expr {!$flip}]
    }
    return $ordered
}

# The clock gate whose output clocks a flop, through buffers and inverters, or "" for the free clock
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match *BUF* $master] && ![string match *INV* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Take each clock gate's flops where its first flop comes in the order, all together and in that order
proc gather_gates {order} {
    set groups [dict create]
    foreach inst $order {
        set gate [clock_gate $inst]
        if {$gate ne ""} {
            dict lappend groups $gate $inst
        }
    }
    set gathered {}
    foreach inst $order {
        set gate [clock_gate $inst]
        if {$gate eq ""} {
            lappend gathered $inst
        } elseif {[dict exists $groups $gate]} {
            lappend gathered {*}[dict get $groups $gate]
            dict unset groups $gate
        }
    }
    return $gathered
}

# Links between flops of different clock gates, or between a gate's flop and a free one
proc gate_changes {order} {
    set changes 0
    set previous [clock_gate [lindex $order 0]]
    foreach inst [lrange $order 1 end] {
        set gate [clock_gate $inst]
        if {$gate ne $previous} {
            incr changes
        }
        set previous $gate
    }
    return $changes
}

set by_gate [expr {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)}]
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Collect the scan flops of this block
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]

# Share the flops among the columns with each clock gate's flops in one column. A gate goes to the column where
# the mean x of its flops falls, and the free flops then fill each column up to its equal share from the west.
if {$by_gate} {
    set groups [dict create]
    set free {}
    foreach item $flops {
        set gate [clock_gate [lindex $item 1]]
        if {$gate eq ""} {
            lappend free $item
        } else {
            dict lappend groups $gate $item
        }
    }
    set shares [dict create]
    set counts [dict create]
    for {set share 0} {$share < $chain_count} {incr share} {
        dict set shares $share {}
        dict set counts $share 0
    }
    set columns_x [lmap item $flops {lindex $item 0}]
    dict for {gate items} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
        set rank [expr {max(0, [lsearch -real -sorted -bisect $columns_x $x])}]
        set share [expr {min($chain_count - 1, $rank * $chain_count / $total)}]
        dict lappend shares $share {*}$items
        dict incr counts $share [llength $items]
    }
    set share 0
    foreach item $free {
        while {$share < $chain_count - 1 && [dict get $counts $share] >= ($share + 1) * $total / $chain_count - $share * $total / $chain_count} {
            incr share
        }
        dict lappend shares $share $item
        dict incr counts $share
    }
    set shares [lmap share [dict values $shares] {lmap item [lsort -real -index 0 $share] {lindex $item 1}}]
}

# Pair the columns with the chains in the order of their scan_in pins from the west
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    lappend chains [list [pin_x $scan_in] $chain]
}
set chains [lsort -real -index 0 $chains]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set first 0
set column 0
foreach entry $chains {
    set chain [lindex $entry 1]
    set last [expr {($column + 1) * $total / $chain_count}]
    set members [lmap item [lrange $flops $first [expr {$last - 1}]] {lindex $item 1}]
    if {$by_gate} {
        set members [lindex $shares $column]
    }
    set first $last
    incr column

    # Split the column at its median x
    set half [expr {[llength $members] / 2}]
    set down [serpentine [lrange $members 0 [expr {$half - 1}]] 1 $band]
    set up [serpentine [lrange $members $half end] 0 $band]
    set order [concat $down $up]
    if {$by_gate} {
        set order [gather_gates $order]
    }

    # Keep a synchronizer's first stage off the end
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $tail] getName]]} {
        incr tail -1
    }
    set moved [lindex $order $tail]
    set order [lreplace $order $tail $tail]
    if {$by_gate && [clock_gate $moved] ne ""} {
        # Bring the rest of its gate's flops along, so that the gate's run stays whole
        set gate [clock_gate $moved]
        set kept {}
        set along {}
        foreach inst $order {
            if {[clock_gate $inst] eq $gate} {
                lappend along $inst
            } else {
                lappend kept $inst
            }
        }
        set order [concat $kept $along]
    }
    lappend order $moved

    # Link scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect

    # Drive the port through a buffer beside the last flop, as every other output port is driven
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED

    # Remove the tie cell that held the output low in the netlist
    set loads [$tied getITerms]
    if {[llength $loads] == 1 && [llength [$tied getBTerms]] == 0} {
        set inst [[lindex $loads 0] getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $tied
            set tied NULL
        }
    }

    # Rename a tie net that still feeds other constants and carries the port's name. A DEF reader joins a
    # net to the port of the same name, which would short the tie cell to the chain's last flop.
    if {$tied ne "NULL" && [$tied getName] eq [$scan_out getName]} {
        $tied rename "scan_out_tie_$chain"
    }

    puts $report "chain $chain [llength $order] [$scan_out getName] [lmap inst $order {$inst getName}]"
    if {$by_gate} {
        puts "Scan chain $chain: [llength $order] flops, [gate_changes $order] links between clock gates"
    } else {
        puts "Scan chain $chain: [llength $order] flops"
    }
}
close $report

# Tie the new buffers to the supplies
global_connect
