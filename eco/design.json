{
  "top": "refiner",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/sram_64x256.v",
    "build/eco/src/rtl/register_port.v",
    "build/eco/src/rtl/register_file.v",
    "build/eco/src/rtl/frame_control.v",
    "build/eco/src/rtl/locator.v",
    "build/eco/src/rtl/coarse_buffer.v",
    "build/eco/src/rtl/splat.v",
    "build/eco/src/rtl/grid_pass.v",
    "build/eco/src/rtl/slicer.v",
    "build/eco/src/rtl/gain_blend.v",
    "build/eco/src/rtl/output_buffer.v",
    "build/eco/src/rtl/refiner.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "refiner_tb",
    "files": [
      "build/eco/src/tb/refiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=review +seed=1",
      "+test=stalls +case=widths +seed=2",
      "+test=registers +case=registers",
      "+test=framing +case=framing",
      "+test=core_reset +case=core_reset",
      "+test=cfg_reset +case=registers",
      "+test=reset_min +case=framing +seed=3",
      "+test=largest +case=largest",
      "+test=gains +case=gains",
      "+test=stalls +case=framing +seed=4",
      "+test=stalls +case=core_reset +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/refiner_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/refiner_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
