{
  "top": "bushtit_vmc",
  "files": [
    "rtl/vmc_pkg.sv",
    "rtl/vmc_fp_pkg.sv",
    "rtl/vmc_icg.sv",
    "rtl/vmc_sync.sv",
    "rtl/vmc_rst_sync.sv",
    "rtl/vmc_sram_256x128.sv",
    "rtl/vmc_sram_256x32.sv",
    "rtl/vmc_sram_64x256.sv",
    "rtl/vmc_mul.sv",
    "rtl/vmc_lzc.sv",
    "rtl/vmc_compound_add.sv",
    "rtl/vmc_shifter.sv",
    "rtl/vmc_fdp.sv",
    "rtl/vmc_clipcode.sv",
    "rtl/vmc_recip.sv",
    "rtl/vmc_viewport.sv",
    "rtl/vmc_snap.sv",
    "rtl/vmc_lane.sv",
    "rtl/vmc_setup.sv",
    "rtl/vmc_clip_out.sv",
    "rtl/vmc_rast_out.sv",
    "rtl/vmc_intake.sv",
    "rtl/vmc_store.sv",
    "rtl/vmc_viewfifo.sv",
    "rtl/vmc_sched.sv",
    "rtl/vmc_vstate.sv",
    "rtl/vmc_regs.sv",
    "rtl/vmc_ahb.sv",
    "rtl/bushtit_vmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bushtit_vmc_tb",
    "files": ["tb/vmc_model_pkg.sv", "tb/vmc_tb_stim_pkg.sv", "tb/bushtit_vmc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=credits",
      "+test=clip",
      "+test=culls",
      "+test=fpspecial",
      "+test=ahb",
      "+test=reset",
      "+test=version",
      "+test=rates",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vmc_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/bushtit_vmc_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_copy", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
