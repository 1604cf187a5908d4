{
  "top": "eaves_dhr",
  "files": ["rtl/common/*.sv", "rtl/recon/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10, "target_ns": 10},
    {"port": "ahb_hclk", "period_ns": 20, "target_ns": 20},
    {"port": "jtag_tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": false},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eaves_dhr_tb",
    "files": [
      "tb/eaves_dhr_tb_pkg.sv",
      "tb/eaves_ahb_master.sv",
      "tb/eaves_height_sink.sv",
      "tb/eaves_jtag_driver.sv",
      "tb/eaves_pixel_source.sv",
      "tb/eaves_dhr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sensor +seed=2",
      "+test=source_hold +seed=3",
      "+test=backpressure +seed=4",
      "+test=setup +seed=5",
      "+test=mbist +seed=6 +sram_fault=u_recon1.u_bank2 +sram_fault_address=341 +sram_fault_bit=13 +sram_fault_value=1 +sram_fault_run=2",
      "+test=tap +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fabric +seed=9",
      "+test=reset_all +seed=10",
      "+test=corners +seed=11",
      "+test=stall_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eaves_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "eaves_recon"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/eaves_dhr/settings.tcl", "sdc": ["constraints/eaves_dhr/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
