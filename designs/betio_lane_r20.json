{
  "top": "betio_lane",
  "files": [
    "build/r20/src/rtl/common/clock_gate.sv",
    "build/r20/src/rtl/common/sram_2p_128x64.sv",
    "build/r20/src/rtl/common/sram_2p_64x64.sv",
    "build/r20/src/rtl/lane/rs_gf_pkg.sv",
    "build/r20/src/rtl/lane/fc_crc.sv",
    "build/r20/src/rtl/lane/fc_framer.sv",
    "build/r20/src/rtl/lane/fc_header.sv",
    "build/r20/src/rtl/lane/lane_gearbox.sv",
    "build/r20/src/rtl/lane/pcs_descramble.sv",
    "build/r20/src/rtl/lane/pcs_transcode.sv",
    "build/r20/src/rtl/lane/rec_builder.sv",
    "build/r20/src/rtl/lane/rec_fifo.sv",
    "build/r20/src/rtl/lane/rs_buffer.sv",
    "build/r20/src/rtl/lane/rs_chien.sv",
    "build/r20/src/rtl/lane/rs_correct.sv",
    "build/r20/src/rtl/lane/rs_keyeq.sv",
    "build/r20/src/rtl/lane/rs_lock.sv",
    "build/r20/src/rtl/lane/rs_syndrome.sv",
    "build/r20/src/rtl/lane/betio_lane.sv"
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
      "build/r20/src/tb/betio_lane_tb.sv"
    ],
    "inc": [
      "build/r20/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=basic +then=lane_close_burst",
      "+test=burst +then=lane_stamp_burst",
      "+test=lock",
      "+test=lock +case=lane_lock_early",
      "+test=reset",
      "+test=blocks",
      "+test=overflow",
      "+test=short",
      "+test=close +then=lane_pause_gap",
      "+test=pause +case=lane_pause_lag +then=lane_pause",
      "+test=pause +case=lane_pause_long"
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
