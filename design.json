{
  "top": "corvus_rce",
  "files": [
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_sram_512x32.sv",
    "rtl/rce_async_fifo.sv",
    "rtl/rce_mark_intake.sv",
    "rtl/rce_image_intake.sv",
    "rtl/rce_encoder.sv",
    "rtl/rce_ring_port.sv",
    "rtl/rce_regfile.sv",
    "rtl/rce_clock_control.sv",
    "rtl/rce_est_lane.sv",
    "rtl/rce_est_reciprocal.sv",
    "rtl/rce_estimator.sv",
    "rtl/rce_strobe_timer.sv",
    "rtl/rce_line_buffer.sv",
    "rtl/rce_head_port.sv",
    "rtl/rce_bar.sv",
    "rtl/rce_line_writer.sv",
    "rtl/corvus_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "clk_cam", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "clk_img", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_line_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cam_n", "active": "low", "sync": false},
    {"port": "rst_img_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "corvus_rce_tb",
    "files": ["tb/corvus_rce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=ring",
                 "+test=estimator",
                 "+test=encoder",
                 "+test=clamp",
                 "+test=bars",
                 "+test=buffers",
                 "+test=image_reset",
                 "+test=camera_reset",
                 "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
                 "+test=sweep",
                 "+test=meetings"]
  },
  "spec": "doc/interface.rst",
  "model": "model/corvus_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
