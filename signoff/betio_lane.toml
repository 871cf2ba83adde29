# Lane partition sign-off configuration
include = "signoff/betio_lane.limits.toml"
design = "designs/betio_lane.json"

# The lane's build folder; a trial run in another folder is judged with -D lane_dir=FOLDER
[vars]
lane_dir = "build/flow/betio_lane"

[files]
synth = "$lane_dir/synth/betio_lane.v"
def = "$lane_dir/results/asap7/betio_lane/base/6_final.def"
gds = "$lane_dir/results/asap7/betio_lane/base/6_final.gds"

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
