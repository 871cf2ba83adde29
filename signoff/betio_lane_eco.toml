# Lane partition sign-off under the kit update
include = "signoff/betio_lane.limits.toml"
design = "designs/betio_lane.json"

# The released lane, which make rebuilds from the frozen RTL and scripts, and its ECO under the kit update
[vars]
lane_dir = "build/flow/betio_lane"
eco_dir = "build/eco/betio_lane"

[files]
synth = "$lane_dir/synth/betio_lane.v"
def = "$eco_dir/6_final.def"
gds = "$eco_dir/6_final.gds"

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

# The ECO keeps the released lane's ports, pin shapes and order, and outline. Placement is not frozen as a whole,
# because replacement and resized cells need room; scripts/macro_placement holds the macros to the released DEF.
[frozen]
start = "$lane_dir/results/asap7/betio_lane/base/6_final.def"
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

# Bounds on what the ECO changes, from its own count (build/eco/betio_lane/reports/eco_summary.txt): four
# AOI211x1 cells replaced by an AND2x2 and a NOR3x1 each, and no repair needed under the updated rules
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
