# SRAM clock gates on release 1.1's database

set_thread_count $::env(ECO_THREADS)
set reports $::env(ECO_REPORTS)
file mkdir $reports $::env(ECO_RESULTS)
set started [clock seconds]

proc step_time {label} {
    global started step_times
    set now [clock seconds]
    lappend step_times [format "Time %-32s %5d s" $label [expr {$now - $started}]]
    puts [lindex $step_times end]
    set started $now
}

# Read both corners, the copy of release 1.1's level and its constraints with the clock tree built
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)

# Bar the banned cells and the flow's don't-use cells from every repair
set banned {}
set channel [open $::env(ECO_BANNED)]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set banned $name 1
    }
}
close $channel
if {![dict size $banned]} {
    error "The banned list $::env(ECO_BANNED) is empty"
}
set_dont_use [concat [dict keys $banned] $::env(ECO_DONT_USE)]

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25
if {[info exists ::env(ECO_ROUTE_SETTINGS)] && $::env(ECO_ROUTE_SETTINGS) ne ""} {
    source $::env(ECO_ROUTE_SETTINGS)
}

proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $spef
    read_spef $spef
}

proc slack_line {label} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set tns [total_negative_slack -max -corner slow]
    set line [format "Slack %-34s setup %8.1f ps (TNS %9.1f) hold %7.1f ps" $label $setup $tns $hold]
    puts $line
    return $line
}

set summary {}
set step_times {}
extract_wires $reports/start.spef
lappend summary [slack_line "release 1.1"]
step_time "read and time the start"

# ----------------------------------------------------------------------------------------------------------------
# Netlist queries

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock pins of each SRAM master, with the enable pin that gates each and the gate's instance in the wrapper
set gated_pins {
    fakeregfile_* {wclk wen_in u_write_gate rclk ren_in u_read_gate}
    fakeram_*     {clk ce_in u_clock_gate}
}
set gate_master $::env(ECO_GATE_MASTER)
set leaf_pattern $::env(ECO_LEAF_MASTER)

# Every SRAM clock pin with its own leaf buffer, the leaf's input net and the enable net that the SRAM samples
set gates {}
foreach inst [$block getInsts] {
    set master [master_name $inst]
    set pins ""
    dict for {pattern entries} $gated_pins {
        if {[string match $pattern $master]} {
            set pins $entries
        }
    }
    if {$pins eq ""} continue
    if {![regsub {\.u_macro$} [$inst getName] {} wrapper]} {
        error "[$inst getName] is not the u_macro of an SRAM wrapper"
    }
    foreach {clock_pin enable_pin gate_name} $pins {
        set clock_net [pin_net $inst $clock_pin]
        set leaf_pin [driver_of $clock_net]
        if {$leaf_pin eq "NULL"} {
            error "[$inst getName]/$clock_pin has no driver"
        }
        set leaf [$leaf_pin getInst]
        if {![string match $leaf_pattern [master_name $leaf]]} {
            error "[$inst getName]/$clock_pin is driven by [$leaf getName] ([master_name $leaf]), not a $leaf_pattern leaf"
        }
        if {[llength [$clock_net getITerms]] != 2 || [llength [$clock_net getBTerms]]} {
            error "The leaf [$leaf getName] drives more than [$inst getName]/$clock_pin"
        }
        dict set gates "$wrapper.$gate_name.u_icg" [list macro $inst clock_pin $clock_pin leaf $leaf \
            tree_net [pin_net $leaf A] clock_net $clock_net enable_net [pin_net $inst $enable_pin]]
    }
}
if {[dict size $gates] != $::env(ECO_GATES)} {
    error "Found [dict size $gates] SRAM clock pins, where the level has $::env(ECO_GATES)"
}

# Arrival of a clock pin's rising edge at the slow corner (latest) and the fast corner (earliest)
proc clock_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Least hold and setup slack over the SRAM's data, address and enable pins
proc input_slack {inst} {
    set hold ""
    set setup ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[pin_name $iterm] in {wclk rclk clk}} continue
        set pin [sta::db_to_sta_pin $iterm]
        set pin_hold [get_property $pin slack_min]
        set pin_setup [get_property $pin slack_max]
        if {$hold eq "" || $pin_hold < $hold} {
            set hold $pin_hold
        }
        if {$setup eq "" || $pin_setup < $setup} {
            set setup $pin_setup
        }
    }
    list $hold $setup
}

# Arrivals at every pin of the tree nets that the gates join, and at the SRAM clock pins
proc tree_arrivals {} {
    global gates
    set arrivals {}
    dict for {name gate} $gates {
        dict with gate {}
        foreach iterm [$tree_net getITerms] {
            if {![$iterm isInputSignal]} continue
            dict set arrivals tree [[$iterm getInst] getName]/[pin_name $iterm] [clock_arrival $iterm]
        }
        dict set arrivals sram $name [clock_arrival [$macro findITerm $clock_pin]]
        dict set arrivals slack $name [input_slack $macro]
    }
    return $arrivals
}

set arrivals_before [tree_arrivals]
dict for {name gate} $gates {
    dict with gate {}
    puts [format "%s: leaf %s on %s, enable %s, SS %.1f ps, FF %.1f ps" $name [$leaf getName] [$tree_net getName] \
        [$enable_net getName] {*}[dict get $arrivals_before sram $name]]
}

# ----------------------------------------------------------------------------------------------------------------
# Netlist edits

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        dict set states [$inst getName] [list [master_name $inst] [$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

set before [cell_states]
set start_states $before
remove_fillers
global_route -start_incremental

# The gates' test inputs: each takes the test net of the nearest existing clock gate
set test_inputs {}
foreach inst [$block getInsts] {
    if {[string match ICG* [master_name $inst]]} {
        lappend test_inputs [list [centre $inst] [pin_net $inst SE]]
    }
}
if {![llength $test_inputs]} {
    error "The level has no clock gate whose test input the new gates can share"
}

set touched {}
set db_gate [[ord::get_db] findMaster $gate_master]
if {$db_gate eq "NULL"} {
    error "The kit has no cell $gate_master"
}

# Each gate takes its leaf's place and nets, and the leaf is removed
dict for {name gate} $gates {
    dict with gate {}
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "The gate's name $name is taken"
    }
    set point [centre $leaf]
    set test_net ""
    set nearest ""
    foreach entry $test_inputs {
        lassign $entry where net
        set gap [distance $where $point]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
            set test_net $net
        }
    }
    set origin [$leaf getOrigin]
    set orient [$leaf getOrient]
    foreach iterm [$leaf getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $leaf
    set inst [odb::dbInst_create $block $db_gate $name]
    [$inst findITerm CLK] connect $tree_net
    [$inst findITerm ENA] connect $enable_net
    [$inst findITerm SE] connect $test_net
    [$inst findITerm GCLK] connect $clock_net
    $inst setOrient $orient
    $inst setLocation {*}$origin
    $inst setPlacementStatus PLACED
    foreach net [list $tree_net $enable_net $test_net $clock_net] {
        dict set touched [$net getName] $net
    }
    puts "Gate $name ($gate_master) for [[dict get $gate macro] getName]/$clock_pin, test input [$test_net getName]"
}
global_connect
step_time "netlist edits"

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [master_name $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Route again every net whose pins changed, and every net of a cell that was added, resized or moved
proc reroute {before nets} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master origin orient
            if {$master eq [master_name $inst] && $origin eq [$inst getOrigin] && $orient eq [$inst getOrient]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer $::env(ECO_MIN_LAYER) \
        -top_routing_layer $::env(ECO_MAX_LAYER) -verbose 1
    return [dict size $nets]
}

legalize $before
foreach name [dict keys $gates] {
    set inst [$block findInst $name]
    puts [format "Gate %s placed at (%.3f, %.3f)" $name {*}[lmap value [$inst getOrigin] {expr {$value / 1000.0}}]]
}
set rerouted [reroute $before $touched]
puts "Edits: $rerouted nets rerouted"
step_time "legalize and route the edits"

# ----------------------------------------------------------------------------------------------------------------
# Repair on the updated rules

proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

extract_wires $reports/edited.spef
lappend summary [slack_line "gated, before repair"]

# Match each gate's threshold flavor to its leaf's delay: the flavor whose slow-corner arrival at the SRAM lies
# nearest release 1.1's, among those that keep the fast-corner arrival inside the inputs' hold window. The
# flavors share one footprint and pin layout, so the wires stay as routed.
set flavors {}
foreach master $::env(ECO_GATE_FLAVORS) {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "The kit has no cell $master"
    }
    lappend flavors $db_master
}
dict for {name gate} $gates {
    dict with gate {}
    set inst [$block findInst $name]
    lassign [dict get $arrivals_before sram $name] slow_before fast_before
    set hold_before [lindex [dict get $arrivals_before slack $name] 0]
    set best ""
    foreach db_master $flavors {
        $inst swapMaster $db_master
        lassign [clock_arrival [$macro findITerm $clock_pin]] slow fast
        set miss [expr {abs($slow - $slow_before)}]
        if {$fast - $fast_before >= $hold_before - 2.0} {
            set miss [expr {$miss + 1000.0}]
        }
        puts [format "Gate %s as %s: SS %+.1f ps, FF %+.1f ps" $name [$db_master getName] [expr {$slow - $slow_before}] \
            [expr {$fast - $fast_before}]]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $db_master]
        }
    }
    $inst swapMaster [lindex $best 1]
    puts "Gate $name takes [[lindex $best 1] getName]"
}
set arrivals_edited [tree_arrivals]
set edited [cell_states]
set violators [limit_violators]
if {[llength $violators]} {
    error "The gates break a slew, capacitance or fanout limit at: [join $violators {, }]"
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
    -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
    -skip_placing_again
legalize $edited
set rerouted [reroute $edited {}]
puts "Repair: $rerouted nets rerouted"
step_time "repair and route"

# Fill, connect the supplies and time the result
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
extract_wires $reports/final.spef
lappend summary [slack_line "after the ECO, updated rules"]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set arrivals_after [tree_arrivals]
step_time "fill and time"

# ----------------------------------------------------------------------------------------------------------------
# Clock arrivals at each SRAM and the hold window of its inputs. At the fast corner the clock may arrive later
# only by less than the inputs' least hold slack, less 2 ps; at the slow corner it stays within 10 ps.

set table [open $reports/clock_arrivals.txt w]
puts $table [format "%-52s %-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %s" gate pin "SS 1.1" "SS 1.2" "FF 1.1" \
    "FF 1.2" "FFlater" "hold1.1" "hold1.2" "setup1.1" "setup1.2" verdict]
set misses 0
dict for {name gate} $gates {
    dict with gate {}
    lassign [dict get $arrivals_before sram $name] slow_before fast_before
    lassign [dict get $arrivals_after sram $name] slow_after fast_after
    lassign [dict get $arrivals_before slack $name] hold_before setup_before
    lassign [dict get $arrivals_after slack $name] hold_after setup_after
    set later [expr {$fast_after - $fast_before}]
    set verdict "within the hold window"
    if {$later >= $hold_before - 2.0} {
        set verdict "beyond the hold window: inputs repaired"
    }
    if {abs($slow_after - $slow_before) > 10.0} {
        set verdict "SS arrival moved more than 10 ps"
        incr misses
    }
    if {$hold_after < 0.0} {
        set verdict "hold missed at the inputs"
        incr misses
    }
    puts $table [format "%-52s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s" $name $clock_pin \
        $slow_before $slow_after $fast_before $fast_after $later $hold_before $hold_after $setup_before \
        $setup_after $verdict]
}

# Registers and leaves on the tree nets that the gates joined
puts $table ""
puts $table [format "%-60s %8s %8s %8s %8s" "tree net load" "SS 1.1" "SS 1.2" "FF 1.1" "FF 1.2"]
set tree_shift 0.0
dict for {pin before_pair} [dict get $arrivals_before tree] {
    if {![dict exists $arrivals_after tree $pin]} continue
    lassign $before_pair slow_before fast_before
    lassign [dict get $arrivals_after tree $pin] slow_after fast_after
    set shift [expr {max(abs($slow_after - $slow_before), abs($fast_after - $fast_before))}]
    set tree_shift [expr {max($tree_shift, $shift)}]
    puts $table [format "%-60s %8.1f %8.1f %8.1f %8.1f" $pin $slow_before $slow_after $fast_before $fast_after]
}
close $table
lappend summary [format "Tree loads beside the gates: largest arrival shift %.1f ps" $tree_shift]
lappend summary "Clock arrival misses $misses (reports/clock_arrivals.txt)"

# ----------------------------------------------------------------------------------------------------------------
# Counts against release 1.1, by cell name as sign-off counts them

set after [cell_states]
set counts {added 0 removed 0 resized 0 moved 0}
set hold_buffers 0
set listing [open $reports/changed_cells.txt w]
dict for {name state} $after {
    lassign $state master origin orient
    set place [format "(%.3f, %.3f) %s" [expr {[lindex $origin 0] / 1000.0}] [expr {[lindex $origin 1] / 1000.0}] $orient]
    if {![dict exists $start_states $name]} {
        dict incr counts added
        if {![dict exists $gates $name]} {
            incr hold_buffers
        }
        puts $listing "added $name $master $place"
        continue
    }
    lassign [dict get $start_states $name] old_master old_origin old_orient
    if {$old_master ne $master} {
        dict incr counts resized
        puts $listing "resized $name $old_master -> $master"
    }
    if {$old_origin ne $origin || $old_orient ne $orient} {
        dict incr counts moved
        puts $listing "moved $name $place"
    }
}
dict for {name state} $start_states {
    if {![dict exists $after $name]} {
        dict incr counts removed
        puts $listing "removed $name [lindex $state 0]"
    }
}
close $listing
lappend summary [format "Cells added %d, removed %d, resized %d, moved %d" [dict get $counts added] \
    [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
set gate_masters [lmap name [dict keys $gates] {master_name [$block findInst $name]}]
set gate_counts {}
foreach master $gate_masters {
    dict incr gate_counts $master
}
lappend summary "Gates [dict size $gates] ([join [lmap {master count} $gate_counts {format "%d %s" $count $master}] {, }]), repair cells added $hold_buffers"
set summary [concat $summary $step_times]

set channel [open $reports/eco_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

# Hand the result to the flow's final report and GDS merge
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
if {$misses} {
    error "$misses SRAM clock pins miss their arrival bounds (reports/clock_arrivals.txt)"
}
