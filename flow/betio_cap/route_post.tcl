# Top hold repair on the routed layout

set block [ord::get_db_block]
set margin $::env(ROUTED_HOLD_MARGIN)
set buffer_cell BUFx2_ASAP7_75t_R
set_propagated_clock [all_clocks]

# Time both corners on the extracted wires. The kit has one set of RC rules, which serves the slow and the fast
# corner alike.
proc read_extracted_wires {path} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $path
    read_spef $path
}
read_extracted_wires $::env(RESULTS_DIR)/5_2_route_eco.spef

# Endpoints whose hold slack lies under the margin at either corner, with the setup slack that a buffer may take
proc hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        lappend misses [list [get_full_name $pin] [get_property $path slack] [get_property $pin slack_max]]
    }
    return $misses
}

set misses [hold_misses $margin]
puts [format "Routed hold: %d endpoints under %.1f ps, worst %.1f ps" [llength $misses] $margin [worst_slack -min]]
if {![llength $misses]} {
    return
}

# Remember where every cell stands, so that the cells that legalization moves are rerouted too
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getOrigin]
}

# Put one buffer in front of each endpoint that has the setup slack for it. A single BUFx2 adds about 15 ps at
# the fast corner, which covers every miss of this kind seen so far, and a second round takes what is left.
global_route -start_incremental
set rerouted {}
set count 0
foreach round {1 2} {
    foreach miss $misses {
        lassign $miss pin_name hold setup
        if {$setup < $::env(ROUTED_HOLD_SETUP_RESERVE)} {
            puts "Routed hold: $pin_name keeps its miss of [format %.1f $hold] ps, setup slack [format %.1f $setup] ps"
            continue
        }
        set pin [get_pins $pin_name]
        set iterm [sta::sta_to_db_pin $pin]
        lappend rerouted [[$iterm getNet] getName]
        set box [$iterm getBBox]
        set location [list [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}] \
            [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
            -buffer_name routed_hold_$count -net_name routed_hold_net_$count
        lappend rerouted [[$iterm getNet] getName]
        incr count
    }
    set misses [hold_misses $margin]
    if {![llength $misses]} break
}
detailed_placement
global_connect

# Reroute the nets whose pins were added, cut or moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getOrigin]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend rerouted [[$iterm getNet] getName]
        }
    }
}
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route {*}$::all_args
puts "Routed hold: $count buffers, [llength $rerouted] nets rerouted"

# Time the repaired layout again
read_extracted_wires $::env(RESULTS_DIR)/5_2_route_eco.spef
report_worst_slack -max
report_worst_slack -min
puts [format "Routed hold after repair: %d endpoints under %.1f ps, worst %.1f ps" \
    [llength [hold_misses $margin]] $margin [worst_slack -min]]
