{
  "top": "pic_top",
  "files": [
    "rtl/pic_clock_gate.sv",
    "rtl/pic_comparator.sv",
    "rtl/pic_counters.sv",
    "rtl/pic_defect_fifo.sv",
    "rtl/pic_deframer.sv",
    "rtl/pic_east_link.sv",
    "rtl/pic_encoder.sv",
    "rtl/pic_lane.sv",
    "rtl/pic_lane_settings.sv",
    "rtl/pic_line_buffer.sv",
    "rtl/pic_line_writer.sv",
    "rtl/pic_parser.sv",
    "rtl/pic_pass_through.sv",
    "rtl/pic_record_merger.sv",
    "rtl/pic_reset_pipe.sv",
    "rtl/pic_rule_checker.sv",
    "rtl/pic_sram_256x32.sv",
    "rtl/pic_sram_512x32.sv",
    "rtl/pic_tile_reader.sv",
    "rtl/pic_tile_store.sv",
    "rtl/pic_top.sv",
    "rtl/pic_window_former.sv"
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
      "model/pic_model_pkg.sv",
      "tb/pic_check_pkg.sv",
      "tb/pic_stim_pkg.sv",
      "tb/pic_tb.sv"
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
      "+test=hidden_start",
      "+test=suppression_end"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pic_model_pkg.sv",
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
