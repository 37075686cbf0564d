{
  "top": "txb",
  "files": ["rtl/sram_1024x32.sv", "rtl/sram_256x32.sv", "rtl/sram_512x16.sv", "rtl/clock_gate.sv",
            "rtl/sync_cell.sv", "rtl/reset_sync.sv", "rtl/iso_and.sv", "rtl/data_bank.sv",
            "rtl/bank_isolation.sv", "rtl/passthrough.sv", "rtl/power_control.sv", "rtl/register_port.sv",
            "rtl/register_file.sv", "rtl/mbist_engine.sv", "rtl/mbist.sv", "rtl/ingress.sv",
            "rtl/free_list.sv", "rtl/queue_manager.sv", "rtl/egress.sv", "rtl/upper_bank.sv",
            "rtl/txb.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 9.71, "target_ns": 9.71}, {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "txb_tb",
            "files": ["tb/txb_tb.sv"],
            "inc": [],
            "data": [],
            "plusargs": ["+test=workload", "+test=latency", "+test=commands", "+test=ingress",
                         "+test=resets", "+test=access_reset", "+test=power", "+test=bist",
                         "+test=test_mode", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]},
  "spec": "doc/spec.rst",
  "model": "model/check_transcript.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "upper_bank"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/txb_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
