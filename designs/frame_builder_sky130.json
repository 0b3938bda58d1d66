{
  "top": "frame_builder",
  "files": [
    "rtl/fb_pkg.sv",
    "rtl/sky130/fb_clock_gate.sv",
    "rtl/sky130/fb_sram_1024x32.sv",
    "rtl/sky130/fb_sram_256x32.sv",
    "rtl/fb_sync.sv",
    "rtl/fb_reset_sync.sv",
    "rtl/fb_crc32.sv",
    "rtl/fb_axi_regs.sv",
    "rtl/fb_config.sv",
    "rtl/fb_frame_calc.sv",
    "rtl/fb_layout.sv",
    "rtl/fb_l1_builder.sv",
    "rtl/fb_l1_tx.sv",
    "rtl/fb_l1_rx.sv",
    "rtl/fb_lane.sv",
    "rtl/fb_dummy_gen.sv",
    "rtl/fb_aux_gen.sv",
    "rtl/fb_mapper.sv",
    "rtl/fb_cell_out.sv",
    "rtl/frame_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.943,
      "target_ns": 9.943
    },
    {
      "port": "axi_aclk",
      "period_ns": 19.886,
      "target_ns": 19.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fb_tb",
    "files": [
      "tb/fb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=sweep_core",
      "+test=sweep_axi",
      "+test=reviews_a",
      "+test=reviews_b",
      "+test=registers",
      "+test=underflow_lanes",
      "+test=stall",
      "+test=axi_reset_result",
      "+test=shift_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fb_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sky130/config.mk",
    "sdc": [
      "constraints/sky130/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 755, Digital Video Broadcasting (DVB); Frame structure channel coding and modulation for a second generation digital terrestrial television broadcasting system (DVB-T2)"
    ]
  }
}