{
  "top": "tcon_od",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/line_ram.sv",
    "rtl/even_ram.sv",
    "rtl/async_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/config_registers.sv",
    "rtl/status_flags.sv",
    "rtl/input_config.sv",
    "rtl/frame_control.sv",
    "rtl/od_table.sv",
    "rtl/od_interp.sv",
    "rtl/current_path.sv",
    "rtl/line_buffer.sv",
    "rtl/codec_decoder.sv",
    "rtl/vertical_filter.sv",
    "rtl/ycbcr_to_rgb.sv",
    "rtl/prefetch_fifo.sv",
    "rtl/previous_path.sv",
    "rtl/rgb_to_ycbcr.sv",
    "rtl/even_line_store.sv",
    "rtl/aqc_encoder.sv",
    "rtl/btc_encoder.sv",
    "rtl/encoder.sv",
    "rtl/write_packer.sv",
    "rtl/axi_write_master.sv",
    "rtl/write_path.sv",
    "rtl/read_requests.sv",
    "rtl/read_unpacker.sv",
    "rtl/axi_read_master.sv",
    "rtl/read_path.sv",
    "rtl/tcon_od.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "mem_clk",
      "period_ns": 6.024,
      "target_ns": 6.024
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcon_od_tb",
    "files": [
      "tb/axi_frame_store.sv",
      "tb/axi_checker.sv",
      "tb/tcon_od_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=config",
      "+test=late_fetch",
      "+test=write_stall",
      "+test=pix_reset",
      "+test=mem_reset",
      "+test=source_switch",
      "+test=line_events",
      "+test=prime_order",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcon_od.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tcon_od_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A hybrid image coding in overdriving for motion blur reduction in LCD"
    ]
  }
}