{
  "top": "pic_top",
  "files": [
    "build/step/src/rtl/pic_clock_gate.sv",
    "build/step/src/rtl/pic_comparator.sv",
    "build/step/src/rtl/pic_counters.sv",
    "build/step/src/rtl/pic_defect_fifo.sv",
    "build/step/src/rtl/pic_deframer.sv",
    "build/step/src/rtl/pic_east_link.sv",
    "build/step/src/rtl/pic_encoder.sv",
    "build/step/src/rtl/pic_isolation_checker.sv",
    "build/step/src/rtl/pic_lane.sv",
    "build/step/src/rtl/pic_lane_settings.sv",
    "build/step/src/rtl/pic_line_buffer.sv",
    "build/step/src/rtl/pic_line_writer.sv",
    "build/step/src/rtl/pic_parser.sv",
    "build/step/src/rtl/pic_pass_through.sv",
    "build/step/src/rtl/pic_record_merger.sv",
    "build/step/src/rtl/pic_reset_pipe.sv",
    "build/step/src/rtl/pic_rule_checker.sv",
    "build/step/src/rtl/pic_sram_256x32.sv",
    "build/step/src/rtl/pic_sram_512x32.sv",
    "build/step/src/rtl/pic_tile_reader.sv",
    "build/step/src/rtl/pic_tile_store.sv",
    "build/step/src/rtl/pic_top.sv",
    "build/step/src/rtl/pic_window_former.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.0909,
      "target_ns": 9.0909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pic_tb",
    "files": [
      "build/step/src/model/pic_model_pkg.sv",
      "build/step/src/tb/pic_check_pkg.sv",
      "build/step/src/tb/pic_stim_pkg.sv",
      "build/step/src/tb/pic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=stripes",
      "+test=flood",
      "+test=long",
      "+test=tile",
      "+test=framing",
      "+test=reset",
      "+test=releases",
      "+test=isolated",
      "+test=hidden_start",
      "+test=dump_flight"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/step/src/model/pic_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "pic_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pic_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
