# Static timing of one mode and corner

set out $::env(SESSION_OUT)
set path_count $::env(SESSION_PATHS)
file mkdir $out/paths
set summary [open $out/summary.tsv w]

proc figure {args} {
    puts $::summary [join $args \t]
    flush $::summary
}

proc step {text} {
    puts "SESSION $text"
    flush stdout
}

# Read the cells and macros of the corner
foreach library $::env(SESSION_LIBERTY) {
    read_liberty $library
}
step "read [llength $::env(SESSION_LIBERTY)] libraries"

# Link the netlists under the top module
foreach netlist $::env(SESSION_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SESSION_TOP)
step "linked $::env(SESSION_TOP)"

# Read each level's parasitics, a block's under the path of its instance
foreach {instance spef} $::env(SESSION_SPEF) {
    if {$instance eq ""} {
        read_spef $spef
        step "read parasitics [file tail $spef]"
    } else {
        read_spef -path $instance $spef
        step "read parasitics [file tail $spef] under $instance"
    }
}

# Read the mode's constraints as for a built tree, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
foreach sdc $::env(SESSION_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
step "read [llength $::env(SESSION_SDC)] constraint files"

# Derate the typical-only macros of the blocks, which the top's constraints do not name
foreach pattern $::env(SESSION_TYPICAL_MACROS) {
    set cells [get_lib_cells -quiet $pattern]
    if {![llength $cells]} {
        error "no library cell matches $pattern"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# Record the time unit and the constraint check
figure time_scale [sta::unit_scale time]
with_output_to_variable problems { check_setup -verbose }
set problems_file [open $out/check_setup.txt w]
puts $problems_file $problems
close $problems_file

# Sort the drivers without parasitics by kind. A driver whose net has no load has no wire to extract, as on
# an unused adder output or input port. Every other one is unexplained and fails the run.
proc driver_kind {pin blocks} {
    set name [get_full_name $pin]
    set scope [lindex [split $name /] 0]
    set own [expr {[lsearch -exact $blocks $scope] >= 0 ? $scope : ""}]
    set loads 0
    set crossing 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        set other_scope [lindex [split [get_full_name $other] /] 0]
        if {[lsearch -exact $blocks $other_scope] < 0} {
            set other_scope ""
        }
        if {$other_scope ne $own} {
            set crossing 1
        }
        if {[$other is_load]} {
            incr loads
        }
    }
    $iterator finish
    if {$crossing} {
        set kind block_edge
    } elseif {[catch {llength [get_property $pin clocks]} clocks] == 0 && $clocks > 0} {
        set kind clock
    } elseif {[string first {[} [file dirname $name]] >= 0} {
        set kind escaped_name
    } else {
        set kind other
    }
    return [list $kind [expr {$loads ? "unexplained" : "no_load"}]]
}

# List the drivers without full parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report"
}
set section ""
set drivers {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
        lappend drivers $section [string trim $name]
    }
}
if {[llength $drivers] / 2 != $unannotated + $partial} {
    error "read [expr {[llength $drivers] / 2}] of [expr {$unannotated + $partial}] unannotated drivers"
}
# Count them by part, kind and reason
set listing [open $out/unannotated.tsv w]
array set counts {}
foreach {section name} $drivers {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set sort [list unknown unexplained]
    } else {
        set sort [driver_kind $pin $::env(SESSION_BLOCKS)]
    }
    lassign $sort kind reason
    if {$section eq "partial"} {
        set reason unexplained
    }
    puts $listing [join [list $name $section $kind $reason] \t]
    incr counts($section\t$kind\t$reason)
}
close $listing
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial
foreach key [lsort [array names counts]] {
    figure unannotated {*}[split $key \t] $counts($key)
}
step "$unannotated drivers unannotated, $partial partially"

# Report the worst and total slack of every endpoint
foreach side $::env(SESSION_CHECKS) {
    with_output_to_variable worst [list report_worst_slack -$side -digits 3]
    with_output_to_variable total [list report_tns -$side -digits 3]
    set read [regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> wns]
    if {!$read || ![regexp {(-?[0-9.]+)\s*$} [string trim $total] -> tns]} {
        error "unreadable slack report: $worst $total"
    }
    figure slack $side $wns $tns [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -format json > $out/paths/all_$side.json
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap} -digits 1 > $out/paths/all_$side.rpt
    step "$side slack $wns, total $tns"
}

# Report the paths across each block's edge
set blocks $::env(SESSION_BLOCKS)
if {[llength $blocks]} {
    set edges {}
    foreach block $blocks {
        if {![llength [get_cells -quiet $block]]} {
            error "no block instance $block"
        }
        lappend edges {*}[get_pins $block/*]
    }
    foreach side $::env(SESSION_CHECKS) {
        report_checks -path_delay $side -through $edges -group_path_count $path_count -endpoint_path_count 1 \
            -sort_by_slack -format json > $out/paths/crossing_$side.json
    }
    step "reported paths across [llength $blocks] block edges"
}

# Report hold between registers inside each block, or inside the design when it stands alone
set registers [expr {$::env(SESSION_INNER) ? [all_registers -cells] : {}}]
set scopes [expr {[llength $blocks] ? $blocks : [list ""]}]
foreach scope [expr {$::env(SESSION_INNER) ? $scopes : {}}] {
    set inner {}
    foreach register $registers {
        if {$scope eq "" || [string first $scope/ [get_full_name $register]] == 0} {
            lappend inner $register
        }
    }
    if {![llength $inner]} {
        error "no register inside [expr {$scope eq {} ? {the design} : $scope}]"
    }
    set name [expr {$scope eq "" ? "design" : $scope}]
    report_checks -path_delay min -from $inner -to $inner -group_path_count 1 -sort_by_slack -format json \
        > $out/paths/inner_${name}_min.json
    figure registers $name [llength $inner]
}
if {$::env(SESSION_INNER)} {
    step "reported register paths inside [llength $scopes] scopes"
}

# Report the worst path into each watched group of cells
foreach {name pattern} $::env(SESSION_GROUPS) {
    set cells [get_cells -quiet $pattern]
    figure group $name [llength $cells]
    if {![llength $cells]} {
        continue
    }
    report_checks -path_delay max -to $cells -group_path_count 1 -sort_by_slack -format json \
        > $out/paths/group_${name}_max.json
    report_checks -path_delay max -to $cells -group_path_count 1 -sort_by_slack -fields {slew cap} -digits 1 \
        > $out/paths/group_${name}_max.rpt
}
step "reported [expr {[llength $::env(SESSION_GROUPS)] / 2}] watched groups"

close $summary
step finished
