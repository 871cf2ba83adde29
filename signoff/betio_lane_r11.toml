# Lane partition sign-off of release 1.1, late error lists, under the kit update
include = "signoff/betio_lane.limits.toml"
design = "designs/betio_lane_r11.json"

# The kit update's lane, which is the database of record, and its functional ECO. The patched RTL is synthesized
# only as the reference for the equivalence of the ECO's netlist.
[vars]
eco_dir = "build/eco/betio_lane"
r11_dir = "build/r11/betio_lane"

[files]
synth = "build/r11/synth/betio_lane.v"
def = "$r11_dir/6_final.def"
gds = "$r11_dir/6_final.gds"

# Every corner is extracted with the kit update's rules, which raise the capacitance of M1 to M7 by 8%
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO keeps the kit update's ports, pin shapes and order, and outline. Placement is not frozen as a whole,
# because new and resized cells need room; scripts/macro_placement holds the macros to the released DEF.
[frozen]
start = "$eco_dir/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/betio_lane_func.sdc", "constraints/betio_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/betio_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after placement"

# Bounds on what the ECO changes, from its own count by cell name (build/r11/betio_lane/reports/eco_summary.txt):
# the 15 gates and the scan flop of the late-list logic, and the eight list flags, which keep their cells and
# places but take the names of the patched RTL's synthesis, each as one cell removed and one added
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
