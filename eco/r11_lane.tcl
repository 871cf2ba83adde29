# Late error lists on the updated lane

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

# Read both corners, the copy of the updated lane and its constraints with the clock tree built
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
lappend summary [slack_line "kit update's lane"]
step_time "read and time the start"

# ----------------------------------------------------------------------------------------------------------------
# Netlist queries

proc must_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "The lane has no instance $name"
    }
    return $inst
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

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

# Buffers and inverters, with the inversion that each adds
proc repeater_inversion {inst} {
    set master [master_name $inst]
    if {[regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[regexp {^INV} $master]} {
        return 1
    }
    return ""
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

# Unit of a register, from its flat name
proc unit_of {inst} {
    return [lindex [split [$inst getName] .] 0]
}

# Units whose registers a pin reaches, scan inputs aside
set reached_memo {}
proc units_reached {iterm} {
    global reached_memo
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        if {[pin_name $iterm] in {SI SE}} {
            return {}
        }
        return [list [unit_of $inst]]
    }
    set key [$inst getName]
    if {[dict exists $reached_memo $key]} {
        return [dict get $reached_memo $key]
    }
    dict set reached_memo $key {}
    set units {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            lappend units port
        }
        foreach load [input_loads $net] {
            lappend units {*}[units_reached $load]
        }
    }
    set units [lsort -unique $units]
    dict set reached_memo $key $units
    return $units
}

# Pins on a net and behind its buffers that reach only the named unit, each with its polarity. A shared gate
# cannot be split, so it stops the ECO.
proc unit_loads {net unit inverted} {
    set found {}
    foreach load [input_loads $net] {
        if {[pin_name $load] eq "SI"} continue
        set units [units_reached $load]
        if {$units eq [list $unit]} {
            lappend found [list $load $inverted]
            continue
        }
        if {$unit ni $units} continue
        set inst [$load getInst]
        set inversion [repeater_inversion $inst]
        if {$inversion eq ""} {
            error "[$inst getName] ([master_name $inst]) feeds $unit and [join $units {, }] at once"
        }
        set output [pin_net $inst Y]
        lappend found {*}[unit_loads $output $unit [expr {$inverted ^ $inversion}]]
    }
    return $found
}

# Whether a pin leads only to scan inputs, through buffers
proc scan_only {iterm} {
    if {[pin_name $iterm] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {[repeater_inversion $inst] ne "0"} {
        return 0
    }
    set loads [input_loads [pin_net $inst Y]]
    if {![llength $loads]} {
        return 0
    }
    foreach load $loads {
        if {![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# A net behind buffers and inverters from a source net, with the inversions counted
proc repeated_from {net source} {
    set inversions 0
    while {$net ne $source} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inversion [repeater_inversion [$driver getInst]]
        if {$inversion eq ""} {
            return ""
        }
        incr inversions $inversion
        set net [pin_net [$driver getInst] A]
    }
    return [expr {$inversions % 2}]
}

# Nets in the fan-in of a net, nearest first, down to registers
proc fanin_nets {net depth} {
    set nets [list $net]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach item $front {
            set driver [driver_of $item]
            if {$driver eq "NULL" || [is_register [$driver getInst]]} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set input [$iterm getNet]
                if {$input ni $nets} {
                    lappend nets $input
                    lappend next $input
                }
            }
        }
        set front $next
    }
    return $nets
}

# ----------------------------------------------------------------------------------------------------------------
# Registers and nets that the change joins

set active_ok [must_find_inst {u_correct.active_ok$_DFFE_PP_}]
set active_used {}
for {set entry 0} {$entry < 7} {incr entry} {
    lappend active_used [must_find_inst "u_correct.active_used\\\[$entry\\\]\$_DFFE_PP_"]
}
set active_valid [must_find_inst {u_correct.active_valid$_DFFE_PP_}]
set first_held [must_find_inst {u_correct.first_held$_DFF_P_}]
set err_valid [must_find_inst {u_chien.err_valid$_DFF_P_}]
set valid_n [pin_net $active_valid QN]
set err_valid_n [pin_net $err_valid QN]

# The read enable is the last tail register, whose QN has an inverter among its loads
set tails {}
foreach inst [$block getInsts] {
    if {[string match {u_correct.tail*} [$inst getName]]} {
        lappend tails [$inst getName]
    }
}
if {![llength $tails]} {
    error "The lane has no u_correct.tail register"
}
set tail [must_find_inst [lindex [lsort -dictionary $tails] end]]
set read_enable ""
foreach load [input_loads [pin_net $tail QN]] {
    set inst [$load getInst]
    if {[repeater_inversion $inst] eq "1" && ![string match rebuffer* [$inst getName]]} {
        set read_enable [pin_net $inst Y]
        break
    }
}
if {$read_enable eq ""} {
    error "No inverter of [$tail getName] gives the read enable"
}

# The first-word flag's D is word_index == 0: an AND tree over the QN of every word_index register
set word_zero [pin_net $first_held D]
set index_qn {}
foreach inst [$block getInsts] {
    if {[string match {u_correct.word_index*} [$inst getName]]} {
        lappend index_qn [[pin_net $inst QN] getName]
    }
}
set leaves {}
set front [list $word_zero]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [regexp {^AND[0-9]} [master_name [$driver getInst]]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend front [$iterm getNet]
            }
        }
    } else {
        lappend leaves [$net getName]
    }
}
if {[lsort $leaves] ne [lsort $index_qn] || [llength $index_qn] != 7} {
    error "The D of [$first_held getName] is not word_index == 0: leaves $leaves"
}

# The reset reaches active_valid's D as reset_n, the QN of the register behind rst_n inverted once more
set reset_register ""
set net [[$block findBTerm rst_n] getNet]
while {$reset_register eq ""} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
        error "The rst_n port does not lead to one register"
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_register $inst]} {
        set reset_register $inst
    } elseif {[repeater_inversion $inst] eq "0"} {
        set net [pin_net $inst Y]
    } else {
        error "rst_n meets [$inst getName] before a register"
    }
}
set reset_qn [pin_net $reset_register QN]
set valid_d [pin_net $active_valid D]
set reset_n ""
foreach net [fanin_nets $valid_d 3] {
    if {[repeated_from $net $reset_qn] eq "1"} {
        set reset_n $net
        break
    }
}
if {$reset_n eq ""} {
    error "No reset_n net in the fan-in of [$active_valid getName]/D"
}

# The error list's valid loads inside u_correct
set list_loads [unit_loads $err_valid_n u_correct 1]
if {![llength $list_loads]} {
    error "err_valid has no load inside u_correct"
}

puts "Read enable [$read_enable getName], word 0 [$word_zero getName], reset_n [$reset_n getName]"
puts "Reset register [$reset_register getName], active_valid QN [$valid_n getName]"
foreach entry $list_loads {
    lassign $entry iterm inverted
    puts "err_valid load [[$iterm getInst] getName]/[pin_name $iterm] ([expr {$inverted ? "inverted" : "true"}])"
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

set added {}
set touched {}

proc new_net {name} {
    global touched
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "The new net $name would share its name with a cell, which the written netlist cannot hold"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set touched $name $net
    return $net
}

proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# A new cell with its pins on the given nets
proc new_cell {name master pins} {
    global added touched
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "The kit has no cell $master"
    }
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "The new cell $name would share its name with a net, which the written netlist cannot hold"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend added $inst
    return $inst
}

# Live list flags: each QN load of an entry's flag but the scan input reads the flag gated by active_valid.
# With QN outputs, the gate is an OR of both complements.
set flags [concat [list $active_ok] $active_used]
foreach flag $flags {
    set flag_qn [pin_net $flag QN]
    set moved [lmap load [input_loads $flag_qn] {expr {[scan_only $load] ? [continue] : $load}}]
    if {![llength $moved]} {
        error "[$flag getName] has no functional load"
    }
    regsub {\$.*$} [$flag getName] {} base
    regsub {^u_correct\.active_} $base {} base
    regsub -all {[^A-Za-z0-9]+} $base _ base
    set base [string trim $base _]
    set live_n [new_net "r11_live_${base}_n"]
    new_cell "r11_live_$base" OR2x2_ASAP7_75t_R [list A $flag_qn B $valid_n Y $live_n]
    foreach load $moved {
        move_pin $load $live_n
    }
    puts "Live flag [$flag getName]: [llength $moved] loads moved"
}

# Every branch of the patched RTL now loads these flags, so its synthesis makes plain flops of them and names
# them so. Rename them alike, or the equivalence check finds no partner for them in the RTL.
set renamed {}
foreach flag $flags {
    set old_name [$flag getName]
    if {![regsub {\$_DFFE_PP_$} $old_name {$_DFF_P_} new_name]} {
        error "$old_name is not named as an enable flop"
    }
    $flag rename $new_name
    dict set renamed $old_name $new_name
    dict set before $new_name [dict get $before $old_name]
    dict unset before $old_name
}

# Late first read, in both polarities
set late_read [new_net r11_late_read]
set late_read_n [new_net r11_late_read_n]
new_cell r11_late_read_gate AND3x1_ASAP7_75t_R [list A $read_enable B $word_zero C $valid_n Y $late_read]
new_cell r11_late_read_n_gate NAND3x1_ASAP7_75t_R [list A $read_enable B $word_zero C $valid_n Y $late_read_n]

# A late read also sets active_valid, and the reset still wins
set valid_d_new [new_net r11_active_valid_next]
new_cell r11_active_valid_set AO21x1_ASAP7_75t_R [list A1 $late_read A2 $reset_n B $valid_d Y $valid_d_new]
move_pin [$active_valid findITerm D] $valid_d_new

# The owed mark: set by a late read, cleared by the next list and by reset, on the ungated clock
set owed_qn [new_net r11_list_owed_n]
set owed_d [new_net r11_list_owed_next]
set owed_set [new_net r11_owed_or_late]
new_cell r11_owed_or_late_gate NAND2x1_ASAP7_75t_R [list A $late_read_n B $owed_qn Y $owed_set]
new_cell r11_list_owed_next_gate AND3x1_ASAP7_75t_R [list A $reset_n B $owed_set C $err_valid_n Y $owed_d]
set scan_master [master_name $active_valid]
set owed [new_cell {u_correct.list_owed$_DFF_P_} $scan_master \
    [list D $owed_d CLK [pin_net $active_valid CLK] QN $owed_qn]]

# A list is taken only when it is not owed and not in the cycle of a late read
set list_taken [new_net r11_list_taken]
new_cell r11_list_taken_gate NOR2x1_ASAP7_75t_R [list A $err_valid_n B $owed_set Y $list_taken]
set list_taken_n ""
foreach entry $list_loads {
    lassign $entry iterm inverted
    if {$inverted && $list_taken_n eq ""} {
        set list_taken_n [new_net r11_list_taken_n]
        new_cell r11_list_taken_n_gate OR2x2_ASAP7_75t_R [list A $err_valid_n B $owed_set Y $list_taken_n]
    }
    move_pin $iterm [expr {$inverted ? $list_taken_n : $list_taken}]
}
step_time "netlist edits"

# ----------------------------------------------------------------------------------------------------------------
# Placement and scan

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Put each new cell at the mean of the cells on its nets, new ones at their last estimate. Clock and scan
# enable nets are left out, as their cells lie all over the lane.
set estimate {}
foreach inst $added {
    dict set estimate [$inst getName] {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [pin_name $iterm] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $estimate $name]} {
                    set point [dict get $estimate $name]
                    if {$point eq ""} continue
                } else {
                    set point [centre $neighbour]
                }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            dict set estimate [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $added {
    if {[dict get $estimate [$inst getName]] eq ""} {
        error "[$inst getName] has no placed neighbour"
    }
    lassign [dict get $estimate [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Stitch the owed mark into the chain link that passes nearest, and keep the chain list in step
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc current_name {name} {
    global renamed
    if {[dict exists $renamed $name]} {
        return [dict get $renamed $name]
    }
    return $name
}

set chains {}
set channel [open $::env(ECO_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    lappend chains $line
}
close $channel
set owed_point [centre $owed]
set best ""
foreach line $chains {
    set members [lmap name [lrange $line 4 end] {current_name $name}]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set from [$block findInst [lindex $members $position]]
        set to [$block findInst [lindex $members $position+1]]
        if {$from eq "NULL" || $to eq "NULL"} {
            error "Chain [lindex $line 1] lists a flop that the lane does not have"
        }
        set a [centre $from]
        set b [centre $to]
        set cost [expr {[distance $a $owed_point] + [distance $owed_point $b] - [distance $a $b]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost [lindex $line 1] $position $from $to]
        }
    }
}
lassign $best cost chain position from to
set link_net [pin_net $from QN]
set link_pins {}
foreach load [input_loads $link_net] {
    if {[scan_only $load]} {
        lappend link_pins $load
    }
}
if {[llength $link_pins] != 1} {
    error "The scan link after [$from getName] has [llength $link_pins] pins"
}
move_pin [lindex $link_pins 0] $owed_qn
[$owed findITerm SI] connect $link_net
[$owed findITerm SE] connect [pin_net $from SE]
dict set touched [$link_net getName] $link_net

set chain_file [open $::env(ECO_RESULTS)/scan_chains.txt w]
foreach line $chains {
    set members [lrange $line 4 end]
    if {[lindex $line 1] == $chain} {
        set members [linsert $members $position+1 [$owed getName]]
        lappend summary "Scan chain $chain: [$owed getName] after [$from getName], [lindex $line 2] to [llength $members] flops"
        puts [lindex $summary end]
    }
    set members [lmap name $members {current_name $name}]
    puts $chain_file "chain [lindex $line 1] [llength $members] [lindex $line 3] $members"
}
close $chain_file
global_connect
step_time "placement estimate and scan"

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

# Upsize the driver of each net that breaks a limit. repair_design would also buffer nets for sharper edges,
# which no limit asks for.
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

extract_wires $reports/edited.spef
lappend summary [slack_line "edited, updated rules"]
set edited [cell_states]
global_route -start_incremental
upsize_violators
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
step_time "fill and time"

# ----------------------------------------------------------------------------------------------------------------
# Counts against the kit update's lane, by cell name as sign-off counts them, so that a renamed flag is one cell
# removed and one added

set after [cell_states]
set counts {added 0 removed 0 resized 0 moved 0}
set listing [open $reports/changed_cells.txt w]
dict for {name state} $after {
    lassign $state master origin orient
    set inst [$block findInst $name]
    set place [format "(%.3f, %.3f) %s" [expr {[lindex $origin 0] / 1000.0}] [expr {[lindex $origin 1] / 1000.0}] $orient]
    if {![dict exists $start_states $name]} {
        dict incr counts added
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
lappend summary "Cells renamed [dict size $renamed], each counted above as removed and added: [join [dict values $renamed] {, }]"
set summary [concat $summary $step_times]

set channel [open $reports/eco_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

# Hand the result to the flow's final report and GDS merge
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
