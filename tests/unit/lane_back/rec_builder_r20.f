tests/unit/lane_front/icg_model.sv
sim/macros/fakeregfile_64x64.v
build/r20/src/rtl/common/clock_gate.sv
build/r20/src/rtl/common/sram_2p_64x64.sv
build/r20/src/rtl/lane/fc_header.sv
build/r20/src/rtl/lane/rec_builder.sv
build/r20/src/rtl/lane/rec_fifo.sv
tests/unit/lane_back/rec_builder_r20_tb.sv
