# Capture tile abstract and timing view

# Read the tile with the cells of one corner, and each lane through its own view of that corner. Each corner
# has a session of its own, because with several corners loaded every view takes the slow corner's
# clock-to-output. One thread serves, so that two sessions side by side keep to two.
set_thread_count 1
read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}

# Take the tile's extracted wires and its clock tree for a timing view. The abstract needs neither.
if {[info exists ::env(VIEW_LIB)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
}

# Time the tile from constraints without input drivers. A driver would be counted into every arc of the view,
# and the chip adds its own.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# First table entry of every arc in a written view, by arc kind
proc arc_figures {path} {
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

# Count the port paths that start or end at an SRAM, whose views are typical only
proc sram_port_paths {} {
    set srams [get_cells -filter "ref_name =~ fake*"]
    if {![llength $srams]} {
        return 0
    }
    set pins [get_pins -of_objects $srams]
    set count 0
    foreach {from to} [list [all_inputs] $pins $pins [all_outputs]] {
        foreach delay {max min} {
            incr count [llength [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1000000]]
        }
    }
    return $count
}

# Write the timing view with the clock trees' insertion delays, and report its boundary arcs
if {[info exists ::env(VIEW_LIB)]} {
    set corner [file rootname [file tail $::env(VIEW_LIB)]]
    write_timing_model -library_name $corner -cell_name betio_cap $::env(VIEW_LIB)
    foreach clock {clk axi_clk} {
        puts [format "mean clock arrival %s %.1f" $clock [mean_clock_arrival $clock]]
    }
    puts "port paths at SRAM pins [sram_port_paths]"
    set figures [arc_figures $::env(VIEW_LIB)]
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

# Write the abstract, with every layer that the tile uses blocked over its whole area
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
