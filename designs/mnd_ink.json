{
  "top": "mnd_ink",
  "files": [
    "rtl/mnd_ink.sv",
    "rtl/mnd_lane.sv",
    "rtl/mnd_scatter.sv",
    "rtl/mnd_band.sv",
    "rtl/mnd_band_accumulate.sv",
    "rtl/mnd_band_add.sv",
    "rtl/mnd_band_bank.sv",
    "rtl/mnd_band_port.sv",
    "rtl/mnd_cusum.sv",
    "rtl/mnd_clock_gate.sv",
    "rtl/mnd_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mnd_ink_tb",
    "files": [
      "tb/mnd_ink_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=window",
      "+test=edges",
      "+test=random",
      "+test=short_lines",
      "+test=stalls",
      "+test=regs",
      "+test=black_only",
      "+test=reset_core",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mnd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
