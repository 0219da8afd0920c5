{
  "top": "kenitra_bpc",
  "files": [
    "rtl/bpc_pkg.sv",
    "rtl/bpc_async_fifo.sv",
    "rtl/bpc_clock_gate.sv",
    "rtl/bpc_config.sv",
    "rtl/bpc_cordic_rotate.sv",
    "rtl/bpc_cordic_stage.sv",
    "rtl/bpc_cordic_vector.sv",
    "rtl/bpc_dds.sv",
    "rtl/bpc_decimator.sv",
    "rtl/bpc_detector.sv",
    "rtl/bpc_divider.sv",
    "rtl/bpc_fir.sv",
    "rtl/bpc_freq_sum.sv",
    "rtl/bpc_history.sv",
    "rtl/bpc_integrator.sv",
    "rtl/bpc_link.sv",
    "rtl/bpc_lo.sv",
    "rtl/bpc_mbist.sv",
    "rtl/bpc_mixer.sv",
    "rtl/bpc_packet_decoder.sv",
    "rtl/bpc_phase_gain.sv",
    "rtl/bpc_radial.sv",
    "rtl/bpc_ramp_engine.sv",
    "rtl/bpc_reset_sync.sv",
    "rtl/bpc_response_encoder.sv",
    "rtl/bpc_sram_history.sv",
    "rtl/bpc_sram_ramp.sv",
    "rtl/bpc_sram_sine.sv",
    "rtl/bpc_sync.sv",
    "rtl/bpc_tap.sv",
    "rtl/kenitra_bpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kenitra_bpc_tb",
    "files": [
      "tb/bpc_link_host.sv",
      "tb/bpc_tap_host.sv",
      "tb/bpc_adc_source.sv",
      "tb/bpc_dac_monitor.sv",
      "tb/kenitra_bpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=idle",
      "+test=loop_delay",
      "+test=link",
      "+test=resets",
      "+test=mbist +bist_start_writes",
      "+test=ramps",
      "+test=detector",
      "+test=filter",
      "+test=radial",
      "+test=lo_track",
      "+test=write_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "loop_delay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Floating-point-based hardware accelerator of a beam phase-magnitude detector and filter for a beam phase control system in a heavy-ion synchrotron application"
    ]
  }
}