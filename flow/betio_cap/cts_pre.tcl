# Top clock tree settings

# Estimate clock wires on M5, where the tree's trunks will be routed
set_wire_rc -clock -layer M5

# The tracker macros stay on the clock net, so the tree builder balances their clock pins with the registers
# as ordinary sinks. Each lane's clock pin is balanced by the clock tree path of the lane's timing view, which
# drives it early by the lane's own insertion delay. A macro's clock pin may also hang on a clock gate of its
# own whose clock comes straight from the clk port.
set block [ord::get_db_block]

proc from_clk_port {net} {
    expr {$net ne "NULL" && [llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk"}
}

set sram_pins 0
set gated_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set net [[$inst findITerm clk] getNet]
    if {[from_clk_port $net]} {
        incr sram_pins
        continue
    }
    set gate NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq "NULL" || ![from_clk_port [[$gate findITerm CLK] getNet]]} {
        error "Tracker macro [$inst getName] is clocked neither from the clk port nor by a clock gate on it"
    }
    incr sram_pins
    incr gated_pins
}
puts "Tracker macro clock pins on the core clock tree: $sram_pins, $gated_pins of them behind clock gates"

# Place and size the clock gates by their registers
if {[info exists ::env(CLOCK_GATE_SIZING)] && $::env(CLOCK_GATE_SIZING)} {
    source $::env(COMMON_DIR)/clock_gates.tcl
}
