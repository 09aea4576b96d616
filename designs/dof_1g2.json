{
  "top": "dof",
  "files": [
    "rtl/dof_pkg.sv",
    "rtl/dof_sram_256x64.sv",
    "rtl/dof_sram_256x128.sv",
    "rtl/dof_sram_256x256.sv",
    "rtl/dof_clock_gate.sv",
    "rtl/dof_sync_bit.sv",
    "rtl/dof_reset_sync.sv",
    "rtl/dof_regs.sv",
    "rtl/dof_cfg_sync.sv",
    "rtl/dof_frame_ctrl.sv",
    "rtl/dof_fetch.sv",
    "rtl/dof_tile_buf.sv",
    "rtl/dof_raster.sv",
    "rtl/dof_line_buf.sv",
    "rtl/dof_upsample.sv",
    "rtl/dof_skew.sv",
    "rtl/dof_dither_lane.sv",
    "rtl/dof_err_line.sv",
    "rtl/dof_dither.sv",
    "rtl/dof_pack.sv",
    "rtl/dof_axi_wr.sv",
    "rtl/dof.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dof_tb",
    "files": ["tb/dof_tb_pkg.sv", "tb/dof_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=pace4k",
      "+test=crop",
      "+test=coef",
      "+test=axi_stress",
      "+test=axi_stress +seed=7",
      "+test=axi_error",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_mix +verilator+rand+reset+2",
      "+test=idle",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dof_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dof_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
