{
  "top": "upper_bank",
  "files": ["rtl/sram_1024x32.sv", "rtl/data_bank.sv", "rtl/upper_bank.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 9.71, "target_ns": 9.71}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "upper_bank_tb",
            "files": ["tb/upper_bank_tb.sv"],
            "inc": [],
            "data": [],
            "plusargs": ["+test=workload", "+test=data", "+test=bist_port"]},
  "spec": "doc/spec.rst",
  "model": "model/check_transcript.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/upper_bank_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
