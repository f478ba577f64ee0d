{
  "top": "spadebill",
  "files": [
    "rtl/spadebill_tables_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/delay_line_flops.sv",
    "rtl/sdf_butterfly.sv",
    "rtl/twiddle_multiplier.sv",
    "rtl/pfb.sv",
    "rtl/fft16.sv",
    "rtl/fft64.sv",
    "rtl/power_detect.sv",
    "rtl/doppler.sv",
    "rtl/accum_bank.sv",
    "rtl/integration_control.sv",
    "rtl/accum.sv",
    "rtl/dump.sv",
    "rtl/rd_fifo.sv",
    "rtl/cfg_regs.sv",
    "rtl/spadebill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_cfg",
      "period_ns": 22.222,
      "target_ns": 22.222
    },
    {
      "port": "clk_rd",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spadebill_tb",
    "files": [
      "model/spadebill_model.sv",
      "tb/spadebill_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/readout_monitor.sv",
      "tb/spadebill_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=doppler",
      "+test=saturation",
      "+test=scaling",
      "+test=strobe",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_rd",
      "+test=axi",
      "+test=lost_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spadebill_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spadebill_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
