# Top clock tree settings

# Estimate clock wires on M5, where the tree's trunks will be routed
set_wire_rc -clock -layer M5

# The tracker macros stay on the clock net, so the tree builder balances their clock pins with the registers
# as ordinary sinks. Each lane's clock pin is balanced by the clock tree path of the lane's timing view, which
# drives it early by the lane's own insertion delay.
set block [ord::get_db_block]
set sram_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
        error "Tracker macro [$inst getName] is not clocked straight from the clk port"
    }
    incr sram_pins
}
puts "Tracker macro clock pins on the core clock tree: $sram_pins"
