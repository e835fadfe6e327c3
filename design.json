{
  "top": "milos_ece",
  "files": [
    "rtl/ece_pkg.sv",
    "rtl/ece_sync.sv",
    "rtl/ece_clock_gate.sv",
    "rtl/ece_sram_128x64.sv",
    "rtl/ece_regfile_64x64.sv",
    "rtl/ece_reset_ctrl.sv",
    "rtl/ece_control.sv",
    "rtl/ece_wr_path.sv",
    "rtl/ece_rd_path.sv",
    "rtl/milos_ece.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "milos_ece_tb",
    "files": ["tb/milos_ece_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ece_format.py",
  "macros": ["fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/milos_ece_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
