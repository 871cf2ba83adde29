# Capture tile sign-off configuration
include = "signoff/betio_cap.limits.toml"
design = "designs/betio_cap.json"

# axi_clk is clk divided by two outside the tile, rising with every other clk edge, and the constraints time
# the two together, so no path between them is a crossing.
related_clocks = [["axi_clk", "clk"]]

# The top's results and the lane's views, so that a run in another build folder can be judged with -D
[vars]
top_dir = "build/flow/betio_cap/results/asap7/betio_cap/base"
lane_views = "build/flow/betio_lane/views"

[files]
synth = "build/flow/betio_cap/synth/betio_cap.v"
def = "$top_dir/6_final.def"
gds = "$top_dir/6_final.gds"

# The top is fed at points on its M9 straps under the chip's bumps, one bump for each rail every 50 um, each a
# 16 um pad over the straps of its rail. The list is written by flow/betio_cap/supply_points.tcl
# (make supply-points-top) from the top's power grid.
[power]
# Each lane draws its current through the top's grid: 31.2 mW on the workload in its own sign-off run
# (runs/lane_route_03.rst), far above what its timing view states.
macro_mw.betio_lane = 31.2
sources.VDD = [
    ["M9", 23.171, 17.000], ["M9", 23.171, 21.000], ["M9", 23.171, 25.000], ["M9", 23.171, 29.000],
    ["M9", 23.171, 33.000], ["M9", 73.171, 17.000], ["M9", 73.171, 21.000], ["M9", 73.171, 25.000],
    ["M9", 73.171, 29.000], ["M9", 73.171, 33.000], ["M9", 123.171, 17.000], ["M9", 123.171, 21.000],
    ["M9", 123.171, 25.000], ["M9", 123.171, 29.000], ["M9", 123.171, 33.000], ["M9", 173.171, 17.000],
    ["M9", 173.171, 21.000], ["M9", 173.171, 25.000], ["M9", 173.171, 29.000], ["M9", 173.171, 33.000],
    ["M9", 223.171, 17.000], ["M9", 223.171, 21.000], ["M9", 223.171, 25.000], ["M9", 223.171, 29.000],
    ["M9", 223.171, 33.000], ["M9", 273.171, 17.000], ["M9", 273.171, 21.000], ["M9", 273.171, 25.000],
    ["M9", 273.171, 29.000], ["M9", 273.171, 33.000], ["M9", 323.171, 17.000], ["M9", 323.171, 21.000],
    ["M9", 323.171, 25.000], ["M9", 323.171, 29.000], ["M9", 323.171, 33.000], ["M9", 373.171, 17.000],
    ["M9", 373.171, 21.000], ["M9", 373.171, 25.000], ["M9", 373.171, 29.000], ["M9", 373.171, 33.000],
    ["M9", 423.171, 17.000], ["M9", 423.171, 21.000], ["M9", 423.171, 25.000], ["M9", 423.171, 29.000],
    ["M9", 423.171, 33.000], ["M9", 23.171, 67.000], ["M9", 23.171, 71.000], ["M9", 23.171, 75.000],
    ["M9", 23.171, 79.000], ["M9", 23.171, 83.000], ["M9", 73.171, 67.000], ["M9", 73.171, 71.000],
    ["M9", 73.171, 75.000], ["M9", 73.171, 79.000], ["M9", 73.171, 83.000], ["M9", 123.171, 67.000],
    ["M9", 123.171, 71.000], ["M9", 123.171, 75.000], ["M9", 123.171, 79.000], ["M9", 123.171, 83.000],
    ["M9", 173.171, 67.000], ["M9", 173.171, 71.000], ["M9", 173.171, 75.000], ["M9", 173.171, 79.000],
    ["M9", 173.171, 83.000], ["M9", 223.171, 67.000], ["M9", 223.171, 71.000], ["M9", 223.171, 75.000],
    ["M9", 223.171, 79.000], ["M9", 223.171, 83.000], ["M9", 273.171, 67.000], ["M9", 273.171, 71.000],
    ["M9", 273.171, 75.000], ["M9", 273.171, 79.000], ["M9", 273.171, 83.000], ["M9", 323.171, 67.000],
    ["M9", 323.171, 71.000], ["M9", 323.171, 75.000], ["M9", 323.171, 79.000], ["M9", 323.171, 83.000],
    ["M9", 373.171, 67.000], ["M9", 373.171, 71.000], ["M9", 373.171, 75.000], ["M9", 373.171, 79.000],
    ["M9", 373.171, 83.000], ["M9", 423.171, 67.000], ["M9", 423.171, 71.000], ["M9", 423.171, 75.000],
    ["M9", 423.171, 79.000], ["M9", 423.171, 83.000], ["M9", 23.171, 117.000], ["M9", 23.171, 121.000],
    ["M9", 23.171, 125.000], ["M9", 23.171, 129.000], ["M9", 23.171, 133.000], ["M9", 73.171, 117.000],
    ["M9", 73.171, 121.000], ["M9", 73.171, 125.000], ["M9", 73.171, 129.000], ["M9", 73.171, 133.000],
    ["M9", 123.171, 117.000], ["M9", 123.171, 121.000], ["M9", 123.171, 125.000], ["M9", 123.171, 129.000],
    ["M9", 123.171, 133.000], ["M9", 173.171, 117.000], ["M9", 173.171, 121.000], ["M9", 173.171, 125.000],
    ["M9", 173.171, 129.000], ["M9", 173.171, 133.000], ["M9", 223.171, 117.000], ["M9", 223.171, 121.000],
    ["M9", 223.171, 125.000], ["M9", 223.171, 129.000], ["M9", 223.171, 133.000], ["M9", 273.171, 117.000],
    ["M9", 273.171, 121.000], ["M9", 273.171, 125.000], ["M9", 273.171, 129.000], ["M9", 273.171, 133.000],
    ["M9", 323.171, 117.000], ["M9", 323.171, 121.000], ["M9", 323.171, 125.000], ["M9", 323.171, 129.000],
    ["M9", 323.171, 133.000], ["M9", 373.171, 117.000], ["M9", 373.171, 121.000], ["M9", 373.171, 125.000],
    ["M9", 373.171, 129.000], ["M9", 373.171, 133.000], ["M9", 423.171, 117.000], ["M9", 423.171, 121.000],
    ["M9", 423.171, 125.000], ["M9", 423.171, 129.000], ["M9", 423.171, 133.000], ["M9", 23.171, 167.000],
    ["M9", 23.171, 171.000], ["M9", 23.171, 175.000], ["M9", 23.171, 179.000], ["M9", 23.171, 183.000],
    ["M9", 73.171, 167.000], ["M9", 73.171, 171.000], ["M9", 73.171, 175.000], ["M9", 73.171, 179.000],
    ["M9", 73.171, 183.000], ["M9", 123.171, 167.000], ["M9", 123.171, 171.000], ["M9", 123.171, 175.000],
    ["M9", 123.171, 179.000], ["M9", 123.171, 183.000], ["M9", 173.171, 167.000], ["M9", 173.171, 171.000],
    ["M9", 173.171, 175.000], ["M9", 173.171, 179.000], ["M9", 173.171, 183.000], ["M9", 223.171, 167.000],
    ["M9", 223.171, 171.000], ["M9", 223.171, 175.000], ["M9", 223.171, 179.000], ["M9", 223.171, 183.000],
    ["M9", 273.171, 167.000], ["M9", 273.171, 171.000], ["M9", 273.171, 175.000], ["M9", 273.171, 179.000],
    ["M9", 273.171, 183.000], ["M9", 323.171, 167.000], ["M9", 323.171, 171.000], ["M9", 323.171, 175.000],
    ["M9", 323.171, 179.000], ["M9", 323.171, 183.000], ["M9", 373.171, 167.000], ["M9", 373.171, 171.000],
    ["M9", 373.171, 175.000], ["M9", 373.171, 179.000], ["M9", 373.171, 183.000], ["M9", 423.171, 167.000],
    ["M9", 423.171, 171.000], ["M9", 423.171, 175.000], ["M9", 423.171, 179.000], ["M9", 423.171, 183.000],
]
sources.VSS = [
    ["M9", 54.421, 42.000], ["M9", 54.421, 46.000], ["M9", 54.421, 50.000], ["M9", 54.421, 54.000],
    ["M9", 54.421, 58.000], ["M9", 104.421, 42.000], ["M9", 104.421, 46.000], ["M9", 104.421, 50.000],
    ["M9", 104.421, 54.000], ["M9", 104.421, 58.000], ["M9", 154.421, 42.000], ["M9", 154.421, 46.000],
    ["M9", 154.421, 50.000], ["M9", 154.421, 54.000], ["M9", 154.421, 58.000], ["M9", 204.421, 42.000],
    ["M9", 204.421, 46.000], ["M9", 204.421, 50.000], ["M9", 204.421, 54.000], ["M9", 204.421, 58.000],
    ["M9", 254.421, 42.000], ["M9", 254.421, 46.000], ["M9", 254.421, 50.000], ["M9", 254.421, 54.000],
    ["M9", 254.421, 58.000], ["M9", 304.421, 42.000], ["M9", 304.421, 46.000], ["M9", 304.421, 50.000],
    ["M9", 304.421, 54.000], ["M9", 304.421, 58.000], ["M9", 354.421, 42.000], ["M9", 354.421, 46.000],
    ["M9", 354.421, 50.000], ["M9", 354.421, 54.000], ["M9", 354.421, 58.000], ["M9", 404.421, 42.000],
    ["M9", 404.421, 46.000], ["M9", 404.421, 50.000], ["M9", 404.421, 54.000], ["M9", 404.421, 58.000],
    ["M9", 54.421, 92.000], ["M9", 54.421, 96.000], ["M9", 54.421, 100.000], ["M9", 54.421, 104.000],
    ["M9", 54.421, 108.000], ["M9", 104.421, 92.000], ["M9", 104.421, 96.000], ["M9", 104.421, 100.000],
    ["M9", 104.421, 104.000], ["M9", 104.421, 108.000], ["M9", 154.421, 92.000], ["M9", 154.421, 96.000],
    ["M9", 154.421, 100.000], ["M9", 154.421, 104.000], ["M9", 154.421, 108.000], ["M9", 204.421, 92.000],
    ["M9", 204.421, 96.000], ["M9", 204.421, 100.000], ["M9", 204.421, 104.000], ["M9", 204.421, 108.000],
    ["M9", 254.421, 92.000], ["M9", 254.421, 96.000], ["M9", 254.421, 100.000], ["M9", 254.421, 104.000],
    ["M9", 254.421, 108.000], ["M9", 304.421, 92.000], ["M9", 304.421, 96.000], ["M9", 304.421, 100.000],
    ["M9", 304.421, 104.000], ["M9", 304.421, 108.000], ["M9", 354.421, 92.000], ["M9", 354.421, 96.000],
    ["M9", 354.421, 100.000], ["M9", 354.421, 104.000], ["M9", 354.421, 108.000], ["M9", 404.421, 92.000],
    ["M9", 404.421, 96.000], ["M9", 404.421, 100.000], ["M9", 404.421, 104.000], ["M9", 404.421, 108.000],
    ["M9", 54.421, 142.000], ["M9", 54.421, 146.000], ["M9", 54.421, 150.000], ["M9", 54.421, 154.000],
    ["M9", 54.421, 158.000], ["M9", 104.421, 142.000], ["M9", 104.421, 146.000], ["M9", 104.421, 150.000],
    ["M9", 104.421, 154.000], ["M9", 104.421, 158.000], ["M9", 154.421, 142.000], ["M9", 154.421, 146.000],
    ["M9", 154.421, 150.000], ["M9", 154.421, 154.000], ["M9", 154.421, 158.000], ["M9", 204.421, 142.000],
    ["M9", 204.421, 146.000], ["M9", 204.421, 150.000], ["M9", 204.421, 154.000], ["M9", 204.421, 158.000],
    ["M9", 254.421, 142.000], ["M9", 254.421, 146.000], ["M9", 254.421, 150.000], ["M9", 254.421, 154.000],
    ["M9", 254.421, 158.000], ["M9", 304.421, 142.000], ["M9", 304.421, 146.000], ["M9", 304.421, 150.000],
    ["M9", 304.421, 154.000], ["M9", 304.421, 158.000], ["M9", 354.421, 142.000], ["M9", 354.421, 146.000],
    ["M9", 354.421, 150.000], ["M9", 354.421, 154.000], ["M9", 354.421, 158.000], ["M9", 404.421, 142.000],
    ["M9", 404.421, 146.000], ["M9", 404.421, 150.000], ["M9", 404.421, 154.000], ["M9", 404.421, 158.000],
    ["M9", 54.421, 192.000], ["M9", 54.421, 196.000], ["M9", 54.421, 200.000], ["M9", 54.421, 204.000],
    ["M9", 54.421, 208.000], ["M9", 104.421, 192.000], ["M9", 104.421, 196.000], ["M9", 104.421, 200.000],
    ["M9", 104.421, 204.000], ["M9", 104.421, 208.000], ["M9", 154.421, 192.000], ["M9", 154.421, 196.000],
    ["M9", 154.421, 200.000], ["M9", 154.421, 204.000], ["M9", 154.421, 208.000], ["M9", 204.421, 192.000],
    ["M9", 204.421, 196.000], ["M9", 204.421, 200.000], ["M9", 204.421, 204.000], ["M9", 204.421, 208.000],
    ["M9", 254.421, 192.000], ["M9", 254.421, 196.000], ["M9", 254.421, 200.000], ["M9", 254.421, 204.000],
    ["M9", 254.421, 208.000], ["M9", 304.421, 192.000], ["M9", 304.421, 196.000], ["M9", 304.421, 200.000],
    ["M9", 304.421, 204.000], ["M9", 304.421, 208.000], ["M9", 354.421, 192.000], ["M9", 354.421, 196.000],
    ["M9", 354.421, 200.000], ["M9", 354.421, 204.000], ["M9", 354.421, 208.000], ["M9", 404.421, 192.000],
    ["M9", 404.421, 196.000], ["M9", 404.421, 200.000], ["M9", 404.421, 204.000], ["M9", 404.421, 208.000],
]

[[mode]]
name = "func"
sdc = ["constraints/betio_cap_func.sdc", "constraints/betio_cap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/betio_cap_shift.sdc"]

# Scan ports in functional operation. Chains 4 to 19 pass into the lanes, which keep 60% of the period, so the
# top keeps 30% outside.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.28236]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.28236]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite port bits that the register map does not use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY: unmapped addresses read 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]",
         "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit words, and every writable field lies in the low two bytes"

# The lane partition, hardened on its own and placed four times
[[macro]]
name = "betio_lane"
lef = "$lane_views/betio_lane.lef"
gds = "build/flow/betio_lane/results/asap7/betio_lane/base/6_final.gds"
lib = { slow = "$lane_views/betio_lane_slow.lib", typical = "$lane_views/betio_lane_typ.lib", fast = "$lane_views/betio_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/macros/fakeram_256x128.v"]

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

# Each reset pin is asynchronous and enters its own two-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins of the core and register clock domains"
