# Top after the clock tree

set block [ord::get_db_block]
estimate_parasitics -placement

# Late arrival of a pin at the slow corner
proc late_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# Mean late latency of the plain registers of a clock, without macros and partitions
proc register_latency {clock_name} {
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && ![$master isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

set core_latency [register_latency clk]
puts [format "Core clock registers: mean late latency %.1f ps" $core_latency]

# Delay the register clock's tree at its root until its registers are clocked with the core clock's. The two
# clocks are timed together, and the tree builder builds each on its own, so their crossings would otherwise
# carry the difference of the two trees as skew (about 270 ps).
set root_net [[$block findBTerm axi_clk] getNet]
set root_box [[lindex [$root_net getBTerms] 0] getBBox]
set units [expr {double([$block getDbUnitsPerMicron])}]
set root_location [list [expr {[$root_box xCenter] / $units}] [expr {[$root_box yCenter] / $units - 2.0}]]
for {set stage 0} {$stage < 40} {incr stage} {
    if {$core_latency - [register_latency axi_clk] < $::env(CLOCK_ALIGN_STEP)} break
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets [$root_net getName]] \
        -buffer_name axi_clk_delay_$stage -net_name axi_clk_delay_net_$stage -location $root_location
    estimate_parasitics -placement
}
foreach net [$block getNets] {
    if {[string match axi_clk_delay_net_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
puts [format "Register clock: %d delay buffers at its root, mean late latency %.1f ps" $stage [register_latency axi_clk]]

# Report the macros' and lanes' clock pins against the registers. Each lane's registers follow its pin by the
# insertion delay of its timing view.
foreach inst [get_cells -filter "ref_name == fakeram_256x128 || ref_name == betio_lane" *] {
    set arrival [late_arrival "[get_full_name $inst]/clk"]
    puts [format "Clock pin of %s: %.1f ps, %.1f ps ahead of the core registers" [get_full_name $inst] \
        $arrival [expr {$core_latency - $arrival}]]
}

source $::env(COMMON_DIR)/cts_post.tcl
