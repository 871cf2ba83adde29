{
  "top": "betio_cap",
  "files": [
    "build/r11/src/rtl/common/*.sv",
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
    "build/r11/src/rtl/lane/betio_lane.sv",
    "build/r11/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8824,
      "target_ns": 1.8824
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "betio_cap_tb",
    "files": [
      "build/r11/src/tb/betio_cap_tb.sv"
    ],
    "inc": [
      "build/r11/src/tb"
    ],
    "data": [
      "build/cases_released"
    ],
    "plusargs": [
      "+test=workload +case=top_workload_pause +cases=build/cases_released",
      "+test=order +cases=build/cases_released",
      "+test=tracker +cases=build/cases_released",
      "+test=backpressure +cases=build/cases_released",
      "+test=core_reset +cases=build/cases_released",
      "+test=axi_reset +cases=build/cases_released",
      "+test=axi +cases=build/cases_released",
      "+test=filter +cases=build/cases_released",
      "+test=lanes +crossing=46 +cases=build/cases_released",
      "+test=lanes +crossing=47 +cases=build/cases_released",
      "+test=overflow +cases=build/cases_released",
      "+test=core_reset_axi +cases=build/cases_released"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "betio_lane",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/betio_cap/config.mk",
    "sdc": [
      "constraints/betio_cap_func.sdc",
      "constraints/betio_cap.sdc"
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
