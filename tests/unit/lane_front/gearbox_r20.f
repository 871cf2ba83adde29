tests/unit/lane_front/icg_model.sv
build/r20/src/rtl/common/clock_gate.sv
build/r20/src/rtl/lane/lane_gearbox.sv
tests/unit/lane_front/lane_gearbox_r20_tb.sv
