{
  "top": "fce_link",
  "files": [
    "rtl/fce_link.v",
    "rtl/link_config.v",
    "rtl/link_interp.v",
    "rtl/link_lane.v",
    "rtl/link_multiplier.v",
    "rtl/link_carry_save.v",
    "rtl/link_shaper.v",
    "rtl/link_noise.v",
    "rtl/shaper_butterfly.v",
    "rtl/shaper_booth_encode.v",
    "rtl/shaper_booth_rows.v",
    "rtl/shaper_compress.v",
    "rtl/tables/noise_radius_rom.v",
    "rtl/tables/noise_sine_rom.v",
    "rtl/tables/shaper_twiddle_rom.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "despina_fce_tb",
    "files": [
      "rtl/despina_fce.v",
      "rtl/top_resets.v",
      "rtl/top_ingress.v",
      "rtl/top_column_stage.v",
      "rtl/top_return.v",
      "rtl/top_summer.v",
      "rtl/top_cfg_decoder.v",
      "rtl/top_cfg_fifo.v",
      "rtl/top_write_issue.v",
      "rtl/top_status.v",
      "rtl/sync_gray.v",
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "tb/despina_fce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=coeff_rewrite",
      "+test=update_change",
      "+test=sweep_start",
      "+test=slot_phase",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=corners",
      "+test=slot_port",
      "+test=packet_reset",
      "+test=update_round"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fce_link.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shaper_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Implementation of Overlap Save Method based Fading Channel Emulator, chapter 3"
    ]
  }
}
