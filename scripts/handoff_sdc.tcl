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

# Report the worst slack of each corner and the slack at every port, over all corners, so that a written file
# that lost a port's delay, load, driver or case analysis shows
foreach corner $::env(SDC_CORNERS) {
    puts [format "worst slack %s max %.2f min %.2f" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
proc slack_text {value} {
    if {[string is double -strict $value]} {
        return [format %.2f $value]
    }
    return $value
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
        [concat [all_inputs] [all_outputs]]] {
    puts "port slack [get_full_name $port] max [slack_text [get_property $port slack_max]]\
        min [slack_text [get_property $port slack_min]]"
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
