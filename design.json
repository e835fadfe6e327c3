{
  "top": "milos_ece",
  "files": [
    "rtl/ece_pkg.sv",
    "rtl/ece_cfg_sink.sv",
    "rtl/ece_cfg_source.sv",
    "rtl/ece_clock_gate.sv",
    "rtl/ece_control.sv",
    "rtl/ece_dec_control.sv",
    "rtl/ece_dec_group.sv",
    "rtl/ece_dec_lane.sv",
    "rtl/ece_dec_refill.sv",
    "rtl/ece_dec_tables.sv",
    "rtl/ece_enc_control.sv",
    "rtl/ece_enc_emitter.sv",
    "rtl/ece_enc_fifo.sv",
    "rtl/ece_enc_lane.sv",
    "rtl/ece_enc_output.sv",
    "rtl/ece_rd_ingest.sv",
    "rtl/ece_rd_output.sv",
    "rtl/ece_rd_path.sv",
    "rtl/ece_rd_reader.sv",
    "rtl/ece_rd_staging.sv",
    "rtl/ece_rd_wake.sv",
    "rtl/ece_reg_access.sv",
    "rtl/ece_reg_file.sv",
    "rtl/ece_regfile_64x64.sv",
    "rtl/ece_reset_ctrl.sv",
    "rtl/ece_sram_128x64.sv",
    "rtl/ece_status_sink.sv",
    "rtl/ece_status_source.sv",
    "rtl/ece_sync.sv",
    "rtl/ece_wr_bin.sv",
    "rtl/ece_wr_builder.sv",
    "rtl/ece_wr_histogram.sv",
    "rtl/ece_wr_ingest.sv",
    "rtl/ece_wr_path.sv",
    "rtl/ece_wr_slot.sv",
    "rtl/ece_wr_slots.sv",
    "rtl/ece_wr_wake.sv",
    "rtl/milos_ece.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "milos_ece_tb",
    "files": [
      "tb/ece_tb_pkg.sv",
      "tb/milos_ece_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=zero_runs",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=tables",
      "+test=framing",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_offsets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ece_format.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/milos_ece_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
