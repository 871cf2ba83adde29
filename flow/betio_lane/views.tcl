# Lane abstract and timing view

# Read the lane and the cells of one corner. Each corner has a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output.
read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}

# Take the routed lane's extracted wires and its clock tree, or estimate the placed lane's wires with ideal
# clocks. The single ASAP7 RC set serves every corner, so one parasitics file does too.
set routed [info exists ::env(VIEW_SPEF)]
if {$routed} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Time the lane from constraints without input drivers. A driver would be counted into every arc of the view,
# and the top adds its own.
read_sdc $::env(VIEW_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# Delays and checks of each arc kind in a written view, at the smallest slew and load of every table
proc view_figures {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set figures {}
    foreach {match kind body} [regexp -all -inline {timing_type : ([a-z_]+?);(.*?)\n\s*\}\s*\n\s*\}} $text] {
        foreach {values first} [regexp -all -inline {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\(\s*"\s*(-?[0-9.]+)} $body] {
            dict lappend figures $kind $first
        }
    }
    return $figures
}

# Write the timing view, with the clock tree's insertion delay on the clock pin once the tree is built, and
# report its clock insertion and boundary arcs
if {[info exists ::env(VIEW_LIB)]} {
    set corner [file rootname [file tail $::env(VIEW_LIB)]]
    write_timing_model -library_name $corner -cell_name betio_lane $::env(VIEW_LIB)
    puts [format "worst slack max %.1f min %.1f" [worst_slack -max] [worst_slack -min]]
    puts [format "mean clock arrival %.1f" [mean_clock_arrival clk]]
    set figures [view_figures $::env(VIEW_LIB)]
    foreach {kind label pick} {
        max_clock_tree_path {clock insertion max} max
        min_clock_tree_path {clock insertion min} min
        setup_rising {input setup, largest} max
        hold_rising {input hold, largest} max
        rising_edge {clock to output, largest} max
        rising_edge {clock to output, smallest} min
    } {
        if {![dict exists $figures $kind]} {
            error "The view has no $kind arc"
        }
        puts [format "view %-26s %8.1f ps" $label [tcl::mathfunc::$pick {*}[dict get $figures $kind]]]
    }
}

# Write the abstract, with every layer that the lane uses blocked over its whole area
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
