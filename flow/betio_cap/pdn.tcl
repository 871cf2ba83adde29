# Top power grid

# Join every supply pin to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M7 straps, and an M8 and M9 mesh whose M9 straps are the top's supply pins. The M7 straps
# run over the lanes too, where they are the lanes' only supply. The mesh is twice as dense as the bumps alone
# would need, because each lane draws about 45 mA through it.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 6.25 -offset 3.125
add_pdn_connect -grid top -layers {M1 M2}

# Space the V6 to V8 cuts wider than the generated arrays, which break the via spacing rules
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M7 straps cross each lane's M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {betio_lane}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.08

# Tracker macros: stacked vias from the M7 straps down to their M4 supply pins
define_pdn_grid -name trackers -voltage_domains CORE -macro -cells {fakeram_256x128}
add_pdn_connect -grid trackers -layers {M4 M7} -cut_pitch 0.08
