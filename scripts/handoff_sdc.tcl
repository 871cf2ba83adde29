# Constraints of one mode for hand-off

# Read the level with the cells of every corner, so that each port delay takes one reference pin that sits
# near the mean clock arrival at all of them
set_thread_count 1
read_db $::env(SDC_DB)
define_corners {*}$::env(SDC_CORNERS)
foreach corner $::env(SDC_CORNERS) {
    foreach library $::env(SDC_LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

# Read the mode's constraints with the tree built, so that the port delays count from the mean arrival
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

foreach corner $::env(SDC_CORNERS) {
    puts [format "worst slack %s max %.2f min %.2f" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# Write the constraints as the timer holds them, with the driver named by cell alone. The writer adds the
# slow corner's library to each driver, which a timer loaded with another corner cannot find.
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 6 $::env(SDC_OUT)
    set channel [open $::env(SDC_OUT)]
    set text [read $channel]
    close $channel
    set drivers [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
    set channel [open $::env(SDC_OUT) w]
    puts $channel "# Mode $::env(SDC_MODE) of [[ord::get_db_block] getName], written from $::env(SDC_FILES)"
    puts -nonewline $channel $text
    close $channel
    puts "Constraints: $::env(SDC_OUT), $drivers drivers"
}
