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
    "top": "mnd_tb",
    "files": [
      "rtl/mnd_reset_sync.sv",
      "rtl/mnd_sync_bit.sv",
      "rtl/mnd_reg_port.sv",
      "rtl/mnd_reg_core.sv",
      "rtl/mnd_sram_256x64.sv",
      "rtl/mnd_sram_256x32.sv",
      "rtl/mnd_table_banks.sv",
      "rtl/mnd_table_ahead.sv",
      "rtl/mnd_table_order.sv",
      "rtl/mnd_table_clamp.sv",
      "rtl/mnd_ingress.sv",
      "rtl/mnd_top_sweep.sv",
      "rtl/mnd_top_broadcast.sv",
      "rtl/mnd_merge.sv",
      "rtl/mnd_map_queue.sv",
      "rtl/mnd_map_update.sv",
      "rtl/mnd_top.sv",
      "tb/mnd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_ink0",
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=black_only",
      "+test=idle",
      "+test=random",
      "+test=edges",
      "+test=stalls",
      "+test=short_lines",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=window"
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
