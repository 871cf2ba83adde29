# Kit update ECO on a routed level

set_thread_count $::env(ECO_THREADS)
set reports $::env(ECO_REPORTS)
file mkdir $reports $::env(ECO_RESULTS)

# Read both corners and the copy of the released database
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Read the level's constraints with the clock tree built, so that port delays count from the mean arrival
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Take the updated layer RC, so that every net that the ECO changes is estimated with the new capacitance
source $::env(ECO_LAYER_RC)

# Bar the banned cells and the flow's own don't-use cells from every repair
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

# Route on the level's own layers, with its own global routing settings where it has them
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25
if {[info exists ::env(ECO_ROUTE_SETTINGS)] && $::env(ECO_ROUTE_SETTINGS) ne ""} {
    source $::env(ECO_ROUTE_SETTINGS)
}

# Extract the routed layout with the given rules and hand the result to the timer
proc extract_wires {rules spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# Worst setup slack at the slow corner and worst hold slack at the fast corner, in ps
proc slack_line {label} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set tns [total_negative_slack -max -corner slow]
    set line [format "Slack %-34s setup %8.1f ps (TNS %9.1f) hold %7.1f ps" $label $setup $tns $hold]
    puts $line
    return $line
}

# Total capacitance of each net in a SPEF file, by net name
proc spef_net_caps {path} {
    set names {}
    set caps {}
    set channel [open $path]
    set section ""
    while {[gets $channel line] >= 0} {
        if {[string match "\*NAME_MAP*" $line]} {
            set section names
            continue
        }
        if {$section eq "names" && [regexp {^\*([0-9]+)\s+(\S+)} $line -> index name]} {
            dict set names "*$index" $name
            continue
        }
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net cap]} {
            set section nets
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            dict set caps $net $cap
        }
    }
    close $channel
    return $caps
}

set summary {}

# Time the released layout on the released rules, then on the updated ones
extract_wires $::env(ECO_KIT_RULES) $reports/released_rules.spef
lappend summary [slack_line "released layout, released rules"]
extract_wires $::env(ECO_RULES) $reports/updated_rules.spef
lappend summary [slack_line "released layout, updated rules"]

# Compare the extracted capacitance of the released layout under both rule sets: the largest signal net, and all
# nets together
set released_caps [spef_net_caps $reports/released_rules.spef]
set updated_caps [spef_net_caps $reports/updated_rules.spef]
set largest ""
set largest_cap 0.0
set released_total 0.0
set updated_total 0.0
dict for {net cap} $released_caps {
    if {![dict exists $updated_caps $net]} continue
    set released_total [expr {$released_total + $cap}]
    set updated_total [expr {$updated_total + [dict get $updated_caps $net]}]
    set db_net [$block findNet $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL" && $cap > $largest_cap} {
        set largest $net
        set largest_cap $cap
    }
}
lappend summary [format "Capacitance of net %s: %.4f pF released, %.4f pF updated (x%.4f)" $largest $largest_cap \
    [dict get $updated_caps $largest] [expr {[dict get $updated_caps $largest] / $largest_cap}]]
lappend summary [format "Capacitance of all %d nets: %.3f pF released, %.3f pF updated (x%.4f)" [dict size $released_caps] \
    $released_total $updated_total [expr {$updated_total / $released_total}]]
puts [lindex $summary end-1]
puts [lindex $summary end]

# Place, name and connection of every cell, to tell later which cells were added, resized or moved
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Route again every signal net of a cell that was added, resized or moved
proc reroute {before} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master origin orient
            if {$master eq [[$inst getMaster] getName] && $origin eq [$inst getOrigin] && $orient eq [$inst getOrient]} {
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

# Replacements of the banned cells by allowed ones of the same function. Each gate gives its cell, its inputs
# (a pin of the banned cell, or a net made here) and its output; Y is the banned cell's output. A cell that is
# only a fractional drive of an allowed one is swapped in place.
set replacements {
    AOI211 {{AND2x2 {A A1 B A2} n1} {NOR3x1 {A n1 B B C C} Y}}
    AOI221 {{AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2} n1} {NOR2x1 {A n1 B C} Y}}
    AOI222 {{AO222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} n1} {INVx1 {A n1} Y}}
    AOI311 {{AND3x1 {A A1 B A2 C A3} n1} {NOR3x1 {A n1 B B C C} Y}}
    AOI321 {{AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2} n1} {NOR2x1 {A n1 B C} Y}}
    AOI322 {{AO322x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2} n1} {INVx1 {A n1} Y}}
    AOI331 {{AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1} n1} {INVx1 {A n1} Y}}
    AOI332 {{AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} n1} {INVx1 {A n1} Y}}
    AOI333 {{AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} n1} {INVx1 {A n1} Y}}
    OAI211 {{OR2x2 {A A1 B A2} n1} {NAND3x1 {A n1 B B C C} Y}}
    OAI221 {{OA22x2 {A1 A1 A2 A2 B1 B1 B2 B2} n1} {NAND2x1 {A n1 B C} Y}}
    OAI222 {{OA222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} n1} {INVx1 {A n1} Y}}
    OAI311 {{OR3x1 {A A1 B A2 C A3} n1} {NAND3x1 {A n1 B B1 C C1} Y}}
    OAI321 {{OR3x1 {A A1 B A2 C A3} n1} {OR2x2 {A B1 B B2} n2} {NAND3x1 {A n1 B n2 C C} Y}}
    OAI322 {{OR3x1 {A A1 B A2 C A3} n1} {OR2x2 {A B1 B B2} n2} {OR2x2 {A C1 B C2} n3} {NAND3x1 {A n1 B n2 C n3} Y}}
    OAI331 {{OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1} n1} {INVx1 {A n1} Y}}
    OAI332 {{OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} n1} {INVx1 {A n1} Y}}
    OAI333 {{OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} n1} {INVx1 {A n1} Y}}
    A2O1A1I {{AO21x1 {A1 A1 A2 A2 B B} n1} {NAND2x1 {A n1 B C} Y}}
    A2O1A1O1I {{AO21x1 {A1 A1 A2 A2 B B} n1} {AOI21x1 {A1 n1 A2 C B D} Y}}
    O2A1O1I {{OA21x2 {A1 A1 A2 A2 B B} n1} {NOR2x1 {A n1 B C} Y}}
}
set swaps {INVxp33 INVx1 INVxp67 INVx1 CKINVDCx5p33 CKINVDCx8 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10}

# A cell of the kit in the threshold voltage of the banned one
proc kit_cell {base threshold} {
    set name ${base}_ASAP7_75t_$threshold
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells] || [[ord::get_db] findMaster $name] eq "NULL"} {
        error "The kit has no cell $name"
    }
    return [lindex $cells 0]
}

# Pins that break a slew, capacitance or fanout limit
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

# The next larger allowed cell of the same family and threshold voltage, or nothing
proc larger_cell {cell_name} {
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $cell_name -> family threshold]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$cell_name] 0] area]
    set best ""
    set best_area 0
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$threshold] {
        set name [get_name $cell]
        if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$threshold\$" $name] || [dont_use $name]} continue
        set candidate [get_property $cell area]
        if {$candidate > $area && ($best eq "" || $candidate < $best_area)} {
            set best $cell
            set best_area $candidate
        }
    }
    return $best
}

proc dont_use {name} {
    global banned
    if {[dict exists $banned $name]} {
        return 1
    }
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Upsize the driver of each net that breaks a limit, a size at a time. repair_design is not used here, because it
# also buffers every net that runs into or over a lane for sharper edges (RSZ-9972), which no limit asks for:
# 745 buffers at the top, whose rerouting then cost over 100 ps of setup slack.
proc upsize_violators {} {
    set resized 0
    for {set round 1} {$round <= 4} {incr round} {
        set pins [limit_violators]
        puts "Limit violations, round $round: [llength $pins] pins"
        if {![llength $pins]} break
        set drivers {}
        foreach pin_name $pins {
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL" || $pin eq ""} {
                puts "Limit violations: cannot find the pin $pin_name"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set changed 0
        foreach name [dict keys $drivers] {
            set inst [get_cells $name]
            set cell [larger_cell [get_property $inst ref_name]]
            if {$cell eq ""} {
                puts "Limit violations: no larger cell for $name ([get_property $inst ref_name])"
                continue
            }
            replace_cell $inst $cell
            incr changed
        }
        incr resized $changed
        if {!$changed} break
    }
    puts "Limit violations: $resized drivers upsized, [llength [limit_violators]] pins left"
}

# Find the banned instances
set found {}
foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
        lappend found $inst
    }
}
puts "Banned instances found: [llength $found]"

set before [cell_states]
remove_fillers
global_route -start_incremental

# Replace each banned instance at its own place
set changes [open $reports/replaced.txt w]
set count 0
foreach inst $found {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+)_ASAP7_75t_(R|L|SL)$} $master -> family drive threshold]} {
        error "Cannot read the banned cell name $master"
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set sta_inst [sta::db_inst_to_sta $inst]

    # Swap a fractional drive for a whole one in place
    if {[dict exists $swaps "${family}${drive}"]} {
        set cell [kit_cell [dict get $swaps "${family}${drive}"] $threshold]
        replace_cell $sta_inst $cell
        puts $changes "$name $master -> [get_name $cell]"
        incr count
        continue
    }
    if {![dict exists $replacements $family]} {
        error "No replacement for the banned cell $master ($name)"
    }

    # Nets on the banned cell's pins
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [sta::db_net_to_sta $net]
        }
    }
    delete_instance $sta_inst

    # New gates at the banned cell's place, their inner nets made here
    set made {}
    set index 0
    foreach gate [dict get $replacements $family] {
        lassign $gate base inputs output
        set cell [kit_cell $base $threshold]
        set gate_name "eco_${count}_$index"
        make_instance $gate_name $cell
        set db_inst [$block findInst $gate_name]
        $db_inst setOrigin {*}$origin
        $db_inst setOrient $orient
        $db_inst setPlacementStatus PLACED
        foreach {pin source} [concat $inputs [list Y $output]] {
            if {[string match {n[0-9]} $source]} {
                if {![dict exists $nets $source]} {
                    dict set nets $source [make_net "eco_${count}_$source"]
                }
            }
            if {[dict exists $nets $source]} {
                connect_pin [dict get $nets $source] $gate_name/$pin
            }
        }
        lappend made "$gate_name [get_name $cell]"
        incr index
    }
    puts $changes "$name $master -> [join $made {, }]"
    incr count
}
close $changes
global_connect
puts "Banned instances replaced: $count"

# Place the new cells and route their nets
legalize $before
set rerouted [reroute $before]
puts "Replacement: $rerouted nets rerouted"

# Extract the changed layout with the updated rules and repair slew, capacitance, setup and hold on those wires.
# Cells that repair changes are estimated with the updated layer RC.
extract_wires $::env(ECO_RULES) $reports/replaced.spef
lappend summary [slack_line "replaced, updated rules"]
set repaired [cell_states]
global_route -start_incremental
upsize_violators
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
    -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
    -skip_placing_again
legalize $repaired
set rerouted [reroute $repaired]
puts "Repair: $rerouted nets rerouted"

# Fill, connect the supplies and time the result on the updated rules
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
extract_wires $::env(ECO_RULES) $reports/final.spef
lappend summary [slack_line "after the ECO, updated rules"]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count what changed against the released database
set after [cell_states]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $after {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master origin orient
    if {$master ne [lindex $state 0]} {
        incr resized
    }
    if {$origin ne [lindex $state 1] || $orient ne [lindex $state 2]} {
        incr moved
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
lappend summary "Banned instances replaced: $count"
lappend summary "Cells added $added, removed $removed, resized $resized, moved $moved"

set channel [open $reports/eco_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

# Hand the result to the flow's final report and GDS merge
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
