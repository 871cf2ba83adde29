// Sources of the top unit testbenches, from the repository root
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_1p_256x128.sv
sim/macros/fakeram_256x128.v
tests/unit/top/ICGx1_ASAP7_75t_R.sv
tests/unit/top/top_unit_pkg.sv
tests/unit/top/betio_lane.sv
rtl/top/event_counter.sv
rtl/top/lane_band.sv
rtl/top/rec_merge.sv
rtl/top/xt_bank.sv
rtl/top/xt_tracker.sv
rtl/top/rec_output.sv
rtl/top/axi_regs.sv
rtl/top/betio_cap.sv
+incdir+tests/unit/top
