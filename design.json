{
  "top": "mannheim_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_data_field_pkg.sv",
    "rtl/fec_gf_pkg.sv",
    "rtl/fec_bank_arbiter.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_correction.sv",
    "rtl/fec_correction_power.sv",
    "rtl/fec_correction_queue.sv",
    "rtl/fec_data_bank.sv",
    "rtl/fec_data_side.sv",
    "rtl/fec_decoder.sv",
    "rtl/fec_ingest.sv",
    "rtl/fec_registers.sv",
    "rtl/fec_release.sv",
    "rtl/fec_row_syndrome.sv",
    "rtl/fec_scheduler.sv",
    "rtl/fec_strip_reader.sv",
    "rtl/fec_syndrome_bank.sv",
    "rtl/fec_syndrome_lane.sv",
    "rtl/fec_syndrome_memory.sv",
    "rtl/fec_syndrome_port.sv",
    "rtl/mannheim_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mannheim_fec_tb",
    "files": [
      "tb/mannheim_fec_tb_pkg.sv",
      "tb/mannheim_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=m192",
      "+test=m128",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=mode_change",
      "+test=stalls",
      "+test=alignment",
      "+test=beyond_reach",
      "+test=axi",
      "+test=review",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mannheim_fec/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
