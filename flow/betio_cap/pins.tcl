# Top pins

source $::env(TOP_FLOW_DIR)/plan.tcl
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / $units}]
set die_top [expr {[$die yMax] / $units}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
lassign [track_pattern $block $tech M5 x] m5_offset m5_pitch
set m5_pitch [expr {$m5_pitch / $units}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# The top port on the net of a lane pin
proc port_of {lane pin_name} {
    set net [[$lane findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "Lane pin [$lane getName]/$pin_name is not joined to exactly one port"
    }
    [lindex [$net getBTerms] 0] getName
}

proc place_on_edge {name x y} {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
}

# Spread names evenly from x left at a whole number of tracks apart
proc spread {names left pitch y} {
    set index 0
    foreach name $names {
        place_on_edge $name [expr {$left + ($index + 0.5) * $pitch}] $y
        incr index
    }
}

# South edge: each PHY pin straight under the lane pin that it feeds, so lane 0 to lane 3 run west to east, each
# data[0] to data[39] then valid, as the lane's own pins do
set south {}
foreach lane $lanes x $lane_x {
    foreach pin_name [concat [bus phy_data 40] phy_valid] {
        set port [port_of $lane $pin_name]
        set box [[$lane_master findMTerm $pin_name] getBBox]
        place_on_edge $port [expr {$x + [$box xCenter] / $units}] $die_bottom
        lappend south $port
    }
}

# South edge, east of the lanes: time bus, then the record port
set east_ports [concat [bus time_bus 64] [bus rec_data 256] rec_valid rec_ready]
set east_left [expr {$lanes_right + $lane_channel / 2.0}]
set east_pitch [snap_down [expr {($core_right - $east_left) / [llength $east_ports]}] $m5_pitch]
if {$east_pitch < 2 * $m5_pitch} {
    error [format "No room for %d pins east of the lanes" [llength $east_ports]]
}
spread $east_ports $east_left $east_pitch $die_bottom
set south [concat $south $east_ports]

# North edge: each lane chain straight above the lane's own scan pins
set north {}
foreach lane $lanes x $lane_x {
    foreach pin_name [concat [bus scan_in 4] [bus scan_out 4]] {
        set port [port_of $lane $pin_name]
        set box [[$lane_master findMTerm $pin_name] getBBox]
        place_on_edge $port [expr {$x + [$box xCenter] / $units}] $die_top
        lappend north $port
    }
}

# North edge, north-west: the register port with its clock, reset and scan chain
set axi_ports [concat axi_clk axi_rst_n {scan_in[3] scan_out[3]} \
    [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
    [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
    [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
    [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready \
    [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set axi_left [expr {$core_left + 20.0}]
set north_pitch [expr {7 * $m5_pitch}]
spread $axi_ports $axi_left $north_pitch $die_top
set north [concat $north $axi_ports]

# North edge, middle: core clock, reset, test controls and chain 0, the clock in the centre
set middle_ports {scan_in[0] scan_out[0] rst_n scan_en clk test_mode}
set middle_left [expr {$die_middle - ([lsearch $middle_ports clk] + 0.5) * $north_pitch}]
spread $middle_ports $middle_left $north_pitch $die_top
set north [concat $north $middle_ports]

# North edge: chains 1 and 2 over the gaps between tracker macro pairs, where the tracker's registers sit
foreach chain {1 2} {
    set gap_middle [expr {[lindex $pair_x $chain] + $pair_width + [lindex $pair_gaps $chain] / 2.0}]
    set chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    spread $chain_ports [expr {$gap_middle - $north_pitch}] $north_pitch $die_top
    set north [concat $north $chain_ports]
}

# A new outline keeps a released layout's north pin order
if {[info exists ::env(PIN_ORDER_REFERENCE)]} {
    source $::env(TOP_FLOW_DIR)/pin_order_reference.tcl
}

# Check that every port has a pin, on its edge and in order
set faults {}
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend faults "$name has no pin"
        continue
    }
    set box [$bterm getBBox]
    set edge [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "other")}]
    dict set placed $name [list $edge [$box xCenter]]
}
foreach name $south {
    if {[lindex [dict get $placed $name] 0] ne "south"} {
        lappend faults "$name is not on the south edge"
    }
}
set in_order [lsort -real -index 1 [lmap name $south {list $name [lindex [dict get $placed $name] 1]}]]
if {[lmap entry $in_order {lindex $entry 0}] ne $south} {
    lappend faults "south pins are out of order"
}
foreach name $north {
    if {[lindex [dict get $placed $name] 0] ne "north"} {
        lappend faults "$name is not on the north edge"
    }
}
if {[dict size $placed] != [llength $south] + [llength $north]} {
    lappend faults "[dict size $placed] pins placed, [expr {[llength $south] + [llength $north]}] planned"
}
if {[llength $faults]} {
    error "Pin placement: [join $faults {; }]"
}
puts "Pins: [llength $south] south, [llength $north] north"
