# Lane partition sign-off of release 2.0, register clock gating, a new layout under the updated kit
include = ["signoff/betio_lane.limits.toml", "signoff/betio_lane_r20.limits.toml"]
design = "designs/betio_lane_r20.json"

# The lane built again from the patched RTL, from synthesis to GDS
[vars]
lane_dir = "build/r20/flow/betio_lane"
r12_dir = "build/r12/betio_lane"

[files]
synth = "$lane_dir/synth/betio_lane.v"
def = "$lane_dir/results/asap7/betio_lane/base/6_final.def"
gds = "$lane_dir/results/asap7/betio_lane/base/6_final.gds"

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

# The outline follows the new netlist, and the port list and pin order stay release 1.2's
[frozen]
start = "$r12_dir/6_final.def"
keep = ["ports", "pin_order"]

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
