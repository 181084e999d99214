{
  "top": "eia_top",
  "files": [
    "rtl/eia_tables_pkg.sv",
    "rtl/eia_sync.sv",
    "rtl/eia_reset_sync.sv",
    "rtl/eia_clock_gate.sv",
    "rtl/eia_sram_512x32.sv",
    "rtl/eia_sram_256x32.sv",
    "rtl/eia_tie.sv",
    "rtl/eia_apb_regs.sv",
    "rtl/eia_input.sv",
    "rtl/eia_pilot.sv",
    "rtl/eia_pilot_hist.sv",
    "rtl/eia_corr_seq.sv",
    "rtl/eia_corr_lane.sv",
    "rtl/eia_recon.sv",
    "rtl/eia_avg.sv",
    "rtl/eia_report.sv",
    "rtl/eia_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.943,
      "target_ns": 9.943
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eia_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "model/eia_model.sv",
      "tb/eia_tb_pkg.sv",
      "tb/eia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=extended",
      "+test=patterns",
      "+test=qam,latency",
      "+test=backpressure,slow_stream",
      "+test=apb,resync,resync_apb_reset",
      "+test=frames,early_end_error",
      "+test=restart,single_path,restart_held_bins",
      "+test=echo,standard_pilots",
      "+test=resets,status_reset",
      "+test=cut_symbol,cut_few,skips,short_symbols,cut_wrong_start",
      "+test=bank_hold,in_place_cut,cutoff,restart_end,reset_set,held_bank_timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eia_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eia_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
