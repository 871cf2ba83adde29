{
  "top": "betio_lane",
  "files": [
    "build/r11/src/rtl/common/clock_gate.sv",
    "build/r11/src/rtl/common/sram_2p_128x64.sv",
    "build/r11/src/rtl/common/sram_2p_64x64.sv",
    "build/r11/src/rtl/lane/rs_gf_pkg.sv",
    "build/r11/src/rtl/lane/fc_crc.sv",
    "build/r11/src/rtl/lane/fc_framer.sv",
    "build/r11/src/rtl/lane/fc_header.sv",
    "build/r11/src/rtl/lane/lane_gearbox.sv",
    "build/r11/src/rtl/lane/pcs_descramble.sv",
    "build/r11/src/rtl/lane/pcs_transcode.sv",
    "build/r11/src/rtl/lane/rec_builder.sv",
    "build/r11/src/rtl/lane/rec_fifo.sv",
    "build/r11/src/rtl/lane/rs_buffer.sv",
    "build/r11/src/rtl/lane/rs_chien.sv",
    "build/r11/src/rtl/lane/rs_correct.sv",
    "build/r11/src/rtl/lane/rs_keyeq.sv",
    "build/r11/src/rtl/lane/rs_lock.sv",
    "build/r11/src/rtl/lane/rs_syndrome.sv",
    "build/r11/src/rtl/lane/betio_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "betio_lane_tb",
    "files": [
      "build/r11/src/tb/betio_lane_tb.sv"
    ],
    "inc": [
      "build/r11/src/tb"
    ],
    "data": [
      "build/cases_released"
    ],
    "plusargs": [
      "+test=workload +cases=build/cases_released",
      "+test=basic +cases=build/cases_released",
      "+test=burst +cases=build/cases_released",
      "+test=lock +cases=build/cases_released",
      "+test=lock +case=lane_lock_early +cases=build/cases_released",
      "+test=reset +cases=build/cases_released",
      "+test=blocks +cases=build/cases_released",
      "+test=overflow +cases=build/cases_released",
      "+test=short +cases=build/cases_released",
      "+test=close +cases=build/cases_released",
      "+test=pause +case=lane_pause +cases=build/cases_released",
      "+test=pause +case=lane_pause_long +cases=build/cases_released"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/betio_lane/config.mk",
    "sdc": [
      "constraints/betio_lane_func.sdc",
      "constraints/betio_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
