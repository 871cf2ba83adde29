# Lane clock tree settings

# Estimate clock wires on M5, where the tree's trunks will be routed, not at the platform's average layer
set_wire_rc -clock -layer M5

# Place and size the clock gates by their registers
if {[info exists ::env(CLOCK_GATE_SIZING)] && $::env(CLOCK_GATE_SIZING)} {
    source $::env(COMMON_DIR)/clock_gates.tcl
}
