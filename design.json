{
  "top": "refiner",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/register_port.v",
    "rtl/register_file.v",
    "rtl/frame_control.v",
    "rtl/locator.v",
    "rtl/coarse_buffer.v",
    "rtl/splat.v",
    "rtl/grid_pass.v",
    "rtl/slicer.v",
    "rtl/gain_blend.v",
    "rtl/output_buffer.v",
    "rtl/refiner.v"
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
      "tb/refiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/refiner_model.py",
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
