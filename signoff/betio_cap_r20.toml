# Capture tile sign-off of release 2.0, register clock gating, a new layout under the updated kit
include = ["signoff/betio_cap.limits.toml", "signoff/betio_cap_r20.limits.toml"]
design = "designs/betio_cap_r20.json"

# axi_clk is clk divided by two outside the tile, rising with every other clk edge, and the constraints time
# the two together, so no path between them is a crossing.
related_clocks = [["axi_clk", "clk"]]

# The top built again from the patched RTL, from synthesis to GDS, on the views, GDS and sign-off run of the
# release 2.0 lane
[vars]
top_dir = "build/r20/flow/betio_cap/results/asap7/betio_cap/base"
r12_dir = "build/r12/betio_cap"
lane_dir = "build/r20/flow/betio_lane"
lane_views = "build/r20/flow/betio_lane/views"

[files]
synth = "build/r20/flow/betio_cap/synth/betio_cap.v"
def = "$top_dir/6_final.def"
gds = "$top_dir/6_final.gds"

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

# The top is fed at points on its M9 straps under the chip's bumps, one bump for each rail every 50 um, each a
# 16 um pad over the straps of its rail. The list is written by flow/betio_cap/supply_points.tcl
# (make r20-supply-points-top) from the release 2.0 top's power grid.
[power]
# Each lane draws its current through the top's grid: 16.04 mW on the workload in the release 2.0 lane's own
# sign-off run, far above what its timing view states
macro_mw.betio_lane = 16.04
sources.VDD = [
    ["M9", 32.546, 17.000], ["M9", 32.546, 21.000], ["M9", 32.546, 25.000], ["M9", 32.546, 29.000],
    ["M9", 32.546, 33.000], ["M9", 26.296, 17.000], ["M9", 26.296, 21.000], ["M9", 26.296, 25.000],
    ["M9", 26.296, 29.000], ["M9", 26.296, 33.000], ["M9", 20.046, 17.000], ["M9", 20.046, 21.000],
    ["M9", 20.046, 25.000], ["M9", 20.046, 29.000], ["M9", 20.046, 33.000], ["M9", 82.546, 17.000],
    ["M9", 82.546, 21.000], ["M9", 82.546, 25.000], ["M9", 82.546, 29.000], ["M9", 82.546, 33.000],
    ["M9", 76.296, 17.000], ["M9", 76.296, 21.000], ["M9", 76.296, 25.000], ["M9", 76.296, 29.000],
    ["M9", 76.296, 33.000], ["M9", 70.046, 17.000], ["M9", 70.046, 21.000], ["M9", 70.046, 25.000],
    ["M9", 70.046, 29.000], ["M9", 70.046, 33.000], ["M9", 132.546, 17.000], ["M9", 132.546, 21.000],
    ["M9", 132.546, 25.000], ["M9", 132.546, 29.000], ["M9", 132.546, 33.000], ["M9", 126.296, 17.000],
    ["M9", 126.296, 21.000], ["M9", 126.296, 25.000], ["M9", 126.296, 29.000], ["M9", 126.296, 33.000],
    ["M9", 120.046, 17.000], ["M9", 120.046, 21.000], ["M9", 120.046, 25.000], ["M9", 120.046, 29.000],
    ["M9", 120.046, 33.000], ["M9", 182.546, 17.000], ["M9", 182.546, 21.000], ["M9", 182.546, 25.000],
    ["M9", 182.546, 29.000], ["M9", 182.546, 33.000], ["M9", 176.296, 17.000], ["M9", 176.296, 21.000],
    ["M9", 176.296, 25.000], ["M9", 176.296, 29.000], ["M9", 176.296, 33.000], ["M9", 170.046, 17.000],
    ["M9", 170.046, 21.000], ["M9", 170.046, 25.000], ["M9", 170.046, 29.000], ["M9", 170.046, 33.000],
    ["M9", 232.546, 17.000], ["M9", 232.546, 21.000], ["M9", 232.546, 25.000], ["M9", 232.546, 29.000],
    ["M9", 232.546, 33.000], ["M9", 226.296, 17.000], ["M9", 226.296, 21.000], ["M9", 226.296, 25.000],
    ["M9", 226.296, 29.000], ["M9", 226.296, 33.000], ["M9", 220.046, 17.000], ["M9", 220.046, 21.000],
    ["M9", 220.046, 25.000], ["M9", 220.046, 29.000], ["M9", 220.046, 33.000], ["M9", 282.546, 17.000],
    ["M9", 282.546, 21.000], ["M9", 282.546, 25.000], ["M9", 282.546, 29.000], ["M9", 282.546, 33.000],
    ["M9", 276.296, 17.000], ["M9", 276.296, 21.000], ["M9", 276.296, 25.000], ["M9", 276.296, 29.000],
    ["M9", 276.296, 33.000], ["M9", 270.046, 17.000], ["M9", 270.046, 21.000], ["M9", 270.046, 25.000],
    ["M9", 270.046, 29.000], ["M9", 270.046, 33.000], ["M9", 332.546, 17.000], ["M9", 332.546, 21.000],
    ["M9", 332.546, 25.000], ["M9", 332.546, 29.000], ["M9", 332.546, 33.000], ["M9", 326.296, 17.000],
    ["M9", 326.296, 21.000], ["M9", 326.296, 25.000], ["M9", 326.296, 29.000], ["M9", 326.296, 33.000],
    ["M9", 320.046, 17.000], ["M9", 320.046, 21.000], ["M9", 320.046, 25.000], ["M9", 320.046, 29.000],
    ["M9", 320.046, 33.000], ["M9", 382.546, 17.000], ["M9", 382.546, 21.000], ["M9", 382.546, 25.000],
    ["M9", 382.546, 29.000], ["M9", 382.546, 33.000], ["M9", 376.296, 17.000], ["M9", 376.296, 21.000],
    ["M9", 376.296, 25.000], ["M9", 376.296, 29.000], ["M9", 376.296, 33.000], ["M9", 370.046, 17.000],
    ["M9", 370.046, 21.000], ["M9", 370.046, 25.000], ["M9", 370.046, 29.000], ["M9", 370.046, 33.000],
    ["M9", 432.546, 17.000], ["M9", 432.546, 21.000], ["M9", 432.546, 25.000], ["M9", 432.546, 29.000],
    ["M9", 432.546, 33.000], ["M9", 426.296, 17.000], ["M9", 426.296, 21.000], ["M9", 426.296, 25.000],
    ["M9", 426.296, 29.000], ["M9", 426.296, 33.000], ["M9", 420.046, 17.000], ["M9", 420.046, 21.000],
    ["M9", 420.046, 25.000], ["M9", 420.046, 29.000], ["M9", 420.046, 33.000], ["M9", 32.546, 67.000],
    ["M9", 32.546, 71.000], ["M9", 32.546, 75.000], ["M9", 32.546, 79.000], ["M9", 32.546, 83.000],
    ["M9", 26.296, 67.000], ["M9", 26.296, 71.000], ["M9", 26.296, 75.000], ["M9", 26.296, 79.000],
    ["M9", 26.296, 83.000], ["M9", 20.046, 67.000], ["M9", 20.046, 71.000], ["M9", 20.046, 75.000],
    ["M9", 20.046, 79.000], ["M9", 20.046, 83.000], ["M9", 82.546, 67.000], ["M9", 82.546, 71.000],
    ["M9", 82.546, 75.000], ["M9", 82.546, 79.000], ["M9", 82.546, 83.000], ["M9", 76.296, 67.000],
    ["M9", 76.296, 71.000], ["M9", 76.296, 75.000], ["M9", 76.296, 79.000], ["M9", 76.296, 83.000],
    ["M9", 70.046, 67.000], ["M9", 70.046, 71.000], ["M9", 70.046, 75.000], ["M9", 70.046, 79.000],
    ["M9", 70.046, 83.000], ["M9", 132.546, 67.000], ["M9", 132.546, 71.000], ["M9", 132.546, 75.000],
    ["M9", 132.546, 79.000], ["M9", 132.546, 83.000], ["M9", 126.296, 67.000], ["M9", 126.296, 71.000],
    ["M9", 126.296, 75.000], ["M9", 126.296, 79.000], ["M9", 126.296, 83.000], ["M9", 120.046, 67.000],
    ["M9", 120.046, 71.000], ["M9", 120.046, 75.000], ["M9", 120.046, 79.000], ["M9", 120.046, 83.000],
    ["M9", 182.546, 67.000], ["M9", 182.546, 71.000], ["M9", 182.546, 75.000], ["M9", 182.546, 79.000],
    ["M9", 182.546, 83.000], ["M9", 176.296, 67.000], ["M9", 176.296, 71.000], ["M9", 176.296, 75.000],
    ["M9", 176.296, 79.000], ["M9", 176.296, 83.000], ["M9", 170.046, 67.000], ["M9", 170.046, 71.000],
    ["M9", 170.046, 75.000], ["M9", 170.046, 79.000], ["M9", 170.046, 83.000], ["M9", 232.546, 67.000],
    ["M9", 232.546, 71.000], ["M9", 232.546, 75.000], ["M9", 232.546, 79.000], ["M9", 232.546, 83.000],
    ["M9", 226.296, 67.000], ["M9", 226.296, 71.000], ["M9", 226.296, 75.000], ["M9", 226.296, 79.000],
    ["M9", 226.296, 83.000], ["M9", 220.046, 67.000], ["M9", 220.046, 71.000], ["M9", 220.046, 75.000],
    ["M9", 220.046, 79.000], ["M9", 220.046, 83.000], ["M9", 282.546, 67.000], ["M9", 282.546, 71.000],
    ["M9", 282.546, 75.000], ["M9", 282.546, 79.000], ["M9", 282.546, 83.000], ["M9", 276.296, 67.000],
    ["M9", 276.296, 71.000], ["M9", 276.296, 75.000], ["M9", 276.296, 79.000], ["M9", 276.296, 83.000],
    ["M9", 270.046, 67.000], ["M9", 270.046, 71.000], ["M9", 270.046, 75.000], ["M9", 270.046, 79.000],
    ["M9", 270.046, 83.000], ["M9", 332.546, 67.000], ["M9", 332.546, 71.000], ["M9", 332.546, 75.000],
    ["M9", 332.546, 79.000], ["M9", 332.546, 83.000], ["M9", 326.296, 67.000], ["M9", 326.296, 71.000],
    ["M9", 326.296, 75.000], ["M9", 326.296, 79.000], ["M9", 326.296, 83.000], ["M9", 320.046, 67.000],
    ["M9", 320.046, 71.000], ["M9", 320.046, 75.000], ["M9", 320.046, 79.000], ["M9", 320.046, 83.000],
    ["M9", 382.546, 67.000], ["M9", 382.546, 71.000], ["M9", 382.546, 75.000], ["M9", 382.546, 79.000],
    ["M9", 382.546, 83.000], ["M9", 376.296, 67.000], ["M9", 376.296, 71.000], ["M9", 376.296, 75.000],
    ["M9", 376.296, 79.000], ["M9", 376.296, 83.000], ["M9", 370.046, 67.000], ["M9", 370.046, 71.000],
    ["M9", 370.046, 75.000], ["M9", 370.046, 79.000], ["M9", 370.046, 83.000], ["M9", 432.546, 67.000],
    ["M9", 432.546, 71.000], ["M9", 432.546, 75.000], ["M9", 432.546, 79.000], ["M9", 432.546, 83.000],
    ["M9", 426.296, 67.000], ["M9", 426.296, 71.000], ["M9", 426.296, 75.000], ["M9", 426.296, 79.000],
    ["M9", 426.296, 83.000], ["M9", 420.046, 67.000], ["M9", 420.046, 71.000], ["M9", 420.046, 75.000],
    ["M9", 420.046, 79.000], ["M9", 420.046, 83.000], ["M9", 32.546, 117.000], ["M9", 32.546, 121.000],
    ["M9", 32.546, 125.000], ["M9", 32.546, 129.000], ["M9", 32.546, 133.000], ["M9", 26.296, 117.000],
    ["M9", 26.296, 121.000], ["M9", 26.296, 125.000], ["M9", 26.296, 129.000], ["M9", 26.296, 133.000],
    ["M9", 20.046, 117.000], ["M9", 20.046, 121.000], ["M9", 20.046, 125.000], ["M9", 20.046, 129.000],
    ["M9", 20.046, 133.000], ["M9", 82.546, 117.000], ["M9", 82.546, 121.000], ["M9", 82.546, 125.000],
    ["M9", 82.546, 129.000], ["M9", 82.546, 133.000], ["M9", 76.296, 117.000], ["M9", 76.296, 121.000],
    ["M9", 76.296, 125.000], ["M9", 76.296, 129.000], ["M9", 76.296, 133.000], ["M9", 70.046, 117.000],
    ["M9", 70.046, 121.000], ["M9", 70.046, 125.000], ["M9", 70.046, 129.000], ["M9", 70.046, 133.000],
    ["M9", 132.546, 117.000], ["M9", 132.546, 121.000], ["M9", 132.546, 125.000], ["M9", 132.546, 129.000],
    ["M9", 132.546, 133.000], ["M9", 126.296, 117.000], ["M9", 126.296, 121.000], ["M9", 126.296, 125.000],
    ["M9", 126.296, 129.000], ["M9", 126.296, 133.000], ["M9", 120.046, 117.000], ["M9", 120.046, 121.000],
    ["M9", 120.046, 125.000], ["M9", 120.046, 129.000], ["M9", 120.046, 133.000], ["M9", 182.546, 117.000],
    ["M9", 182.546, 121.000], ["M9", 182.546, 125.000], ["M9", 182.546, 129.000], ["M9", 182.546, 133.000],
    ["M9", 176.296, 117.000], ["M9", 176.296, 121.000], ["M9", 176.296, 125.000], ["M9", 176.296, 129.000],
    ["M9", 176.296, 133.000], ["M9", 170.046, 117.000], ["M9", 170.046, 121.000], ["M9", 170.046, 125.000],
    ["M9", 170.046, 129.000], ["M9", 170.046, 133.000], ["M9", 232.546, 117.000], ["M9", 232.546, 121.000],
    ["M9", 232.546, 125.000], ["M9", 232.546, 129.000], ["M9", 232.546, 133.000], ["M9", 226.296, 117.000],
    ["M9", 226.296, 121.000], ["M9", 226.296, 125.000], ["M9", 226.296, 129.000], ["M9", 226.296, 133.000],
    ["M9", 220.046, 117.000], ["M9", 220.046, 121.000], ["M9", 220.046, 125.000], ["M9", 220.046, 129.000],
    ["M9", 220.046, 133.000], ["M9", 282.546, 117.000], ["M9", 282.546, 121.000], ["M9", 282.546, 125.000],
    ["M9", 282.546, 129.000], ["M9", 282.546, 133.000], ["M9", 276.296, 117.000], ["M9", 276.296, 121.000],
    ["M9", 276.296, 125.000], ["M9", 276.296, 129.000], ["M9", 276.296, 133.000], ["M9", 270.046, 117.000],
    ["M9", 270.046, 121.000], ["M9", 270.046, 125.000], ["M9", 270.046, 129.000], ["M9", 270.046, 133.000],
    ["M9", 332.546, 117.000], ["M9", 332.546, 121.000], ["M9", 332.546, 125.000], ["M9", 332.546, 129.000],
    ["M9", 332.546, 133.000], ["M9", 326.296, 117.000], ["M9", 326.296, 121.000], ["M9", 326.296, 125.000],
    ["M9", 326.296, 129.000], ["M9", 326.296, 133.000], ["M9", 320.046, 117.000], ["M9", 320.046, 121.000],
    ["M9", 320.046, 125.000], ["M9", 320.046, 129.000], ["M9", 320.046, 133.000], ["M9", 382.546, 117.000],
    ["M9", 382.546, 121.000], ["M9", 382.546, 125.000], ["M9", 382.546, 129.000], ["M9", 382.546, 133.000],
    ["M9", 376.296, 117.000], ["M9", 376.296, 121.000], ["M9", 376.296, 125.000], ["M9", 376.296, 129.000],
    ["M9", 376.296, 133.000], ["M9", 370.046, 117.000], ["M9", 370.046, 121.000], ["M9", 370.046, 125.000],
    ["M9", 370.046, 129.000], ["M9", 370.046, 133.000], ["M9", 432.546, 117.000], ["M9", 432.546, 121.000],
    ["M9", 432.546, 125.000], ["M9", 432.546, 129.000], ["M9", 432.546, 133.000], ["M9", 426.296, 117.000],
    ["M9", 426.296, 121.000], ["M9", 426.296, 125.000], ["M9", 426.296, 129.000], ["M9", 426.296, 133.000],
    ["M9", 420.046, 117.000], ["M9", 420.046, 121.000], ["M9", 420.046, 125.000], ["M9", 420.046, 129.000],
    ["M9", 420.046, 133.000], ["M9", 32.546, 167.000], ["M9", 32.546, 171.000], ["M9", 32.546, 175.000],
    ["M9", 32.546, 179.000], ["M9", 32.546, 183.000], ["M9", 26.296, 167.000], ["M9", 26.296, 171.000],
    ["M9", 26.296, 175.000], ["M9", 26.296, 179.000], ["M9", 26.296, 183.000], ["M9", 20.046, 167.000],
    ["M9", 20.046, 171.000], ["M9", 20.046, 175.000], ["M9", 20.046, 179.000], ["M9", 20.046, 183.000],
    ["M9", 82.546, 167.000], ["M9", 82.546, 171.000], ["M9", 82.546, 175.000], ["M9", 82.546, 179.000],
    ["M9", 82.546, 183.000], ["M9", 76.296, 167.000], ["M9", 76.296, 171.000], ["M9", 76.296, 175.000],
    ["M9", 76.296, 179.000], ["M9", 76.296, 183.000], ["M9", 70.046, 167.000], ["M9", 70.046, 171.000],
    ["M9", 70.046, 175.000], ["M9", 70.046, 179.000], ["M9", 70.046, 183.000], ["M9", 132.546, 167.000],
    ["M9", 132.546, 171.000], ["M9", 132.546, 175.000], ["M9", 132.546, 179.000], ["M9", 132.546, 183.000],
    ["M9", 126.296, 167.000], ["M9", 126.296, 171.000], ["M9", 126.296, 175.000], ["M9", 126.296, 179.000],
    ["M9", 126.296, 183.000], ["M9", 120.046, 167.000], ["M9", 120.046, 171.000], ["M9", 120.046, 175.000],
    ["M9", 120.046, 179.000], ["M9", 120.046, 183.000], ["M9", 182.546, 167.000], ["M9", 182.546, 171.000],
    ["M9", 182.546, 175.000], ["M9", 182.546, 179.000], ["M9", 182.546, 183.000], ["M9", 176.296, 167.000],
    ["M9", 176.296, 171.000], ["M9", 176.296, 175.000], ["M9", 176.296, 179.000], ["M9", 176.296, 183.000],
    ["M9", 170.046, 167.000], ["M9", 170.046, 171.000], ["M9", 170.046, 175.000], ["M9", 170.046, 179.000],
    ["M9", 170.046, 183.000], ["M9", 232.546, 167.000], ["M9", 232.546, 171.000], ["M9", 232.546, 175.000],
    ["M9", 232.546, 179.000], ["M9", 232.546, 183.000], ["M9", 226.296, 167.000], ["M9", 226.296, 171.000],
    ["M9", 226.296, 175.000], ["M9", 226.296, 179.000], ["M9", 226.296, 183.000], ["M9", 220.046, 167.000],
    ["M9", 220.046, 171.000], ["M9", 220.046, 175.000], ["M9", 220.046, 179.000], ["M9", 220.046, 183.000],
    ["M9", 282.546, 167.000], ["M9", 282.546, 171.000], ["M9", 282.546, 175.000], ["M9", 282.546, 179.000],
    ["M9", 282.546, 183.000], ["M9", 276.296, 167.000], ["M9", 276.296, 171.000], ["M9", 276.296, 175.000],
    ["M9", 276.296, 179.000], ["M9", 276.296, 183.000], ["M9", 270.046, 167.000], ["M9", 270.046, 171.000],
    ["M9", 270.046, 175.000], ["M9", 270.046, 179.000], ["M9", 270.046, 183.000], ["M9", 332.546, 167.000],
    ["M9", 332.546, 171.000], ["M9", 332.546, 175.000], ["M9", 332.546, 179.000], ["M9", 332.546, 183.000],
    ["M9", 326.296, 167.000], ["M9", 326.296, 171.000], ["M9", 326.296, 175.000], ["M9", 326.296, 179.000],
    ["M9", 326.296, 183.000], ["M9", 320.046, 167.000], ["M9", 320.046, 171.000], ["M9", 320.046, 175.000],
    ["M9", 320.046, 179.000], ["M9", 320.046, 183.000], ["M9", 382.546, 167.000], ["M9", 382.546, 171.000],
    ["M9", 382.546, 175.000], ["M9", 382.546, 179.000], ["M9", 382.546, 183.000], ["M9", 376.296, 167.000],
    ["M9", 376.296, 171.000], ["M9", 376.296, 175.000], ["M9", 376.296, 179.000], ["M9", 376.296, 183.000],
    ["M9", 370.046, 167.000], ["M9", 370.046, 171.000], ["M9", 370.046, 175.000], ["M9", 370.046, 179.000],
    ["M9", 370.046, 183.000], ["M9", 432.546, 167.000], ["M9", 432.546, 171.000], ["M9", 432.546, 175.000],
    ["M9", 432.546, 179.000], ["M9", 432.546, 183.000], ["M9", 426.296, 167.000], ["M9", 426.296, 171.000],
    ["M9", 426.296, 175.000], ["M9", 426.296, 179.000], ["M9", 426.296, 183.000], ["M9", 420.046, 167.000],
    ["M9", 420.046, 171.000], ["M9", 420.046, 175.000], ["M9", 420.046, 179.000], ["M9", 420.046, 183.000],
]
sources.VSS = [
    ["M9", 54.421, 42.000], ["M9", 54.421, 46.000], ["M9", 54.421, 50.000], ["M9", 54.421, 54.000],
    ["M9", 54.421, 58.000], ["M9", 48.171, 42.000], ["M9", 48.171, 46.000], ["M9", 48.171, 50.000],
    ["M9", 48.171, 54.000], ["M9", 48.171, 58.000], ["M9", 104.421, 42.000], ["M9", 104.421, 46.000],
    ["M9", 104.421, 50.000], ["M9", 104.421, 54.000], ["M9", 104.421, 58.000], ["M9", 98.171, 42.000],
    ["M9", 98.171, 46.000], ["M9", 98.171, 50.000], ["M9", 98.171, 54.000], ["M9", 98.171, 58.000],
    ["M9", 154.421, 42.000], ["M9", 154.421, 46.000], ["M9", 154.421, 50.000], ["M9", 154.421, 54.000],
    ["M9", 154.421, 58.000], ["M9", 148.171, 42.000], ["M9", 148.171, 46.000], ["M9", 148.171, 50.000],
    ["M9", 148.171, 54.000], ["M9", 148.171, 58.000], ["M9", 204.421, 42.000], ["M9", 204.421, 46.000],
    ["M9", 204.421, 50.000], ["M9", 204.421, 54.000], ["M9", 204.421, 58.000], ["M9", 198.171, 42.000],
    ["M9", 198.171, 46.000], ["M9", 198.171, 50.000], ["M9", 198.171, 54.000], ["M9", 198.171, 58.000],
    ["M9", 254.421, 42.000], ["M9", 254.421, 46.000], ["M9", 254.421, 50.000], ["M9", 254.421, 54.000],
    ["M9", 254.421, 58.000], ["M9", 248.171, 42.000], ["M9", 248.171, 46.000], ["M9", 248.171, 50.000],
    ["M9", 248.171, 54.000], ["M9", 248.171, 58.000], ["M9", 304.421, 42.000], ["M9", 304.421, 46.000],
    ["M9", 304.421, 50.000], ["M9", 304.421, 54.000], ["M9", 304.421, 58.000], ["M9", 298.171, 42.000],
    ["M9", 298.171, 46.000], ["M9", 298.171, 50.000], ["M9", 298.171, 54.000], ["M9", 298.171, 58.000],
    ["M9", 354.421, 42.000], ["M9", 354.421, 46.000], ["M9", 354.421, 50.000], ["M9", 354.421, 54.000],
    ["M9", 354.421, 58.000], ["M9", 348.171, 42.000], ["M9", 348.171, 46.000], ["M9", 348.171, 50.000],
    ["M9", 348.171, 54.000], ["M9", 348.171, 58.000], ["M9", 404.421, 42.000], ["M9", 404.421, 46.000],
    ["M9", 404.421, 50.000], ["M9", 404.421, 54.000], ["M9", 404.421, 58.000], ["M9", 398.171, 42.000],
    ["M9", 398.171, 46.000], ["M9", 398.171, 50.000], ["M9", 398.171, 54.000], ["M9", 398.171, 58.000],
    ["M9", 54.421, 92.000], ["M9", 54.421, 96.000], ["M9", 54.421, 100.000], ["M9", 54.421, 104.000],
    ["M9", 54.421, 108.000], ["M9", 48.171, 92.000], ["M9", 48.171, 96.000], ["M9", 48.171, 100.000],
    ["M9", 48.171, 104.000], ["M9", 48.171, 108.000], ["M9", 104.421, 92.000], ["M9", 104.421, 96.000],
    ["M9", 104.421, 100.000], ["M9", 104.421, 104.000], ["M9", 104.421, 108.000], ["M9", 98.171, 92.000],
    ["M9", 98.171, 96.000], ["M9", 98.171, 100.000], ["M9", 98.171, 104.000], ["M9", 98.171, 108.000],
    ["M9", 154.421, 92.000], ["M9", 154.421, 96.000], ["M9", 154.421, 100.000], ["M9", 154.421, 104.000],
    ["M9", 154.421, 108.000], ["M9", 148.171, 92.000], ["M9", 148.171, 96.000], ["M9", 148.171, 100.000],
    ["M9", 148.171, 104.000], ["M9", 148.171, 108.000], ["M9", 204.421, 92.000], ["M9", 204.421, 96.000],
    ["M9", 204.421, 100.000], ["M9", 204.421, 104.000], ["M9", 204.421, 108.000], ["M9", 198.171, 92.000],
    ["M9", 198.171, 96.000], ["M9", 198.171, 100.000], ["M9", 198.171, 104.000], ["M9", 198.171, 108.000],
    ["M9", 254.421, 92.000], ["M9", 254.421, 96.000], ["M9", 254.421, 100.000], ["M9", 254.421, 104.000],
    ["M9", 254.421, 108.000], ["M9", 248.171, 92.000], ["M9", 248.171, 96.000], ["M9", 248.171, 100.000],
    ["M9", 248.171, 104.000], ["M9", 248.171, 108.000], ["M9", 304.421, 92.000], ["M9", 304.421, 96.000],
    ["M9", 304.421, 100.000], ["M9", 304.421, 104.000], ["M9", 304.421, 108.000], ["M9", 298.171, 92.000],
    ["M9", 298.171, 96.000], ["M9", 298.171, 100.000], ["M9", 298.171, 104.000], ["M9", 298.171, 108.000],
    ["M9", 354.421, 92.000], ["M9", 354.421, 96.000], ["M9", 354.421, 100.000], ["M9", 354.421, 104.000],
    ["M9", 354.421, 108.000], ["M9", 348.171, 92.000], ["M9", 348.171, 96.000], ["M9", 348.171, 100.000],
    ["M9", 348.171, 104.000], ["M9", 348.171, 108.000], ["M9", 404.421, 92.000], ["M9", 404.421, 96.000],
    ["M9", 404.421, 100.000], ["M9", 404.421, 104.000], ["M9", 404.421, 108.000], ["M9", 398.171, 92.000],
    ["M9", 398.171, 96.000], ["M9", 398.171, 100.000], ["M9", 398.171, 104.000], ["M9", 398.171, 108.000],
    ["M9", 54.421, 142.000], ["M9", 54.421, 146.000], ["M9", 54.421, 150.000], ["M9", 54.421, 154.000],
    ["M9", 54.421, 158.000], ["M9", 48.171, 142.000], ["M9", 48.171, 146.000], ["M9", 48.171, 150.000],
    ["M9", 48.171, 154.000], ["M9", 48.171, 158.000], ["M9", 104.421, 142.000], ["M9", 104.421, 146.000],
    ["M9", 104.421, 150.000], ["M9", 104.421, 154.000], ["M9", 104.421, 158.000], ["M9", 98.171, 142.000],
    ["M9", 98.171, 146.000], ["M9", 98.171, 150.000], ["M9", 98.171, 154.000], ["M9", 98.171, 158.000],
    ["M9", 154.421, 142.000], ["M9", 154.421, 146.000], ["M9", 154.421, 150.000], ["M9", 154.421, 154.000],
    ["M9", 154.421, 158.000], ["M9", 148.171, 142.000], ["M9", 148.171, 146.000], ["M9", 148.171, 150.000],
    ["M9", 148.171, 154.000], ["M9", 148.171, 158.000], ["M9", 204.421, 142.000], ["M9", 204.421, 146.000],
    ["M9", 204.421, 150.000], ["M9", 204.421, 154.000], ["M9", 204.421, 158.000], ["M9", 198.171, 142.000],
    ["M9", 198.171, 146.000], ["M9", 198.171, 150.000], ["M9", 198.171, 154.000], ["M9", 198.171, 158.000],
    ["M9", 254.421, 142.000], ["M9", 254.421, 146.000], ["M9", 254.421, 150.000], ["M9", 254.421, 154.000],
    ["M9", 254.421, 158.000], ["M9", 248.171, 142.000], ["M9", 248.171, 146.000], ["M9", 248.171, 150.000],
    ["M9", 248.171, 154.000], ["M9", 248.171, 158.000], ["M9", 304.421, 142.000], ["M9", 304.421, 146.000],
    ["M9", 304.421, 150.000], ["M9", 304.421, 154.000], ["M9", 304.421, 158.000], ["M9", 298.171, 142.000],
    ["M9", 298.171, 146.000], ["M9", 298.171, 150.000], ["M9", 298.171, 154.000], ["M9", 298.171, 158.000],
    ["M9", 354.421, 142.000], ["M9", 354.421, 146.000], ["M9", 354.421, 150.000], ["M9", 354.421, 154.000],
    ["M9", 354.421, 158.000], ["M9", 348.171, 142.000], ["M9", 348.171, 146.000], ["M9", 348.171, 150.000],
    ["M9", 348.171, 154.000], ["M9", 348.171, 158.000], ["M9", 404.421, 142.000], ["M9", 404.421, 146.000],
    ["M9", 404.421, 150.000], ["M9", 404.421, 154.000], ["M9", 404.421, 158.000], ["M9", 398.171, 142.000],
    ["M9", 398.171, 146.000], ["M9", 398.171, 150.000], ["M9", 398.171, 154.000], ["M9", 398.171, 158.000],
    ["M9", 54.421, 192.000], ["M9", 54.421, 196.000], ["M9", 54.421, 200.000], ["M9", 54.421, 204.000],
    ["M9", 54.421, 208.000], ["M9", 48.171, 192.000], ["M9", 48.171, 196.000], ["M9", 48.171, 200.000],
    ["M9", 48.171, 204.000], ["M9", 48.171, 208.000], ["M9", 104.421, 192.000], ["M9", 104.421, 196.000],
    ["M9", 104.421, 200.000], ["M9", 104.421, 204.000], ["M9", 104.421, 208.000], ["M9", 98.171, 192.000],
    ["M9", 98.171, 196.000], ["M9", 98.171, 200.000], ["M9", 98.171, 204.000], ["M9", 98.171, 208.000],
    ["M9", 154.421, 192.000], ["M9", 154.421, 196.000], ["M9", 154.421, 200.000], ["M9", 154.421, 204.000],
    ["M9", 154.421, 208.000], ["M9", 148.171, 192.000], ["M9", 148.171, 196.000], ["M9", 148.171, 200.000],
    ["M9", 148.171, 204.000], ["M9", 148.171, 208.000], ["M9", 204.421, 192.000], ["M9", 204.421, 196.000],
    ["M9", 204.421, 200.000], ["M9", 204.421, 204.000], ["M9", 204.421, 208.000], ["M9", 198.171, 192.000],
    ["M9", 198.171, 196.000], ["M9", 198.171, 200.000], ["M9", 198.171, 204.000], ["M9", 198.171, 208.000],
    ["M9", 254.421, 192.000], ["M9", 254.421, 196.000], ["M9", 254.421, 200.000], ["M9", 254.421, 204.000],
    ["M9", 254.421, 208.000], ["M9", 248.171, 192.000], ["M9", 248.171, 196.000], ["M9", 248.171, 200.000],
    ["M9", 248.171, 204.000], ["M9", 248.171, 208.000], ["M9", 304.421, 192.000], ["M9", 304.421, 196.000],
    ["M9", 304.421, 200.000], ["M9", 304.421, 204.000], ["M9", 304.421, 208.000], ["M9", 298.171, 192.000],
    ["M9", 298.171, 196.000], ["M9", 298.171, 200.000], ["M9", 298.171, 204.000], ["M9", 298.171, 208.000],
    ["M9", 354.421, 192.000], ["M9", 354.421, 196.000], ["M9", 354.421, 200.000], ["M9", 354.421, 204.000],
    ["M9", 354.421, 208.000], ["M9", 348.171, 192.000], ["M9", 348.171, 196.000], ["M9", 348.171, 200.000],
    ["M9", 348.171, 204.000], ["M9", 348.171, 208.000], ["M9", 404.421, 192.000], ["M9", 404.421, 196.000],
    ["M9", 404.421, 200.000], ["M9", 404.421, 204.000], ["M9", 404.421, 208.000], ["M9", 398.171, 192.000],
    ["M9", 398.171, 196.000], ["M9", 398.171, 200.000], ["M9", 398.171, 204.000], ["M9", 398.171, 208.000],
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
gds = "$lane_dir/results/asap7/betio_lane/base/6_final.gds"
lib = { slow = "$lane_views/betio_lane_slow.lib", typical = "$lane_views/betio_lane_typ.lib", fast = "$lane_views/betio_lane_fast.lib" }
report = "build/r20/so_lane/report.json"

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

# The shift mode times the reset pins too, since scan_en is free there, and each still enters only its own
# two-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins of the core and register clock domains, in scan shift"
