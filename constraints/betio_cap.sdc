# Capture tile timing at the core clock

set_units -time ps -capacitance fF

# Core clock
set period 941.2
create_clock -name clk -period $period [get_ports clk]

# The register clock runs at half rate, its rising edge on every other core edge.
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The chip may deliver axi_clk up to 40 ps before or after the clk edge it is aligned with, so every path
# between the two clocks carries that skew on top of the uncertainty of each clock.
set port_skew 40
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tracker SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# PHY words, south edge
set phy_inputs [get_ports {phy*_data[*] phy*_valid}]
set_input_delay {*}$core_outside -max 330 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs

# Time bus, south edge
set_input_delay {*}$core_outside -max 520 [get_ports {time_bus[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {time_bus[*]}]

# Record port, south edge
set_input_delay {*}$core_outside -max 425 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 425 [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_data[*] rec_valid}]

# Register port, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports, north edge. Chains 4 to 19 pass straight into the lanes, whose own budget takes 60% of the
# period, so in functional operation the top keeps 30% outside.
set test_budget [expr {0.3 * $period}]
set_input_delay {*}$core_outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Test controls, north edge. They hold still in functional operation and have a budget of their own in shift, so
# here they are timed from the clock edge, which gives their buffer trees a target without binding the core paths.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# Both resets are asynchronous at the pins and enter through two-stage synchronizers, so only their wire to the
# first stage is bounded, to one core period, and it has no hold requirement.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
