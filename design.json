{
  "top": "aquifer_dgr",
  "files": [
    "rtl/aq_pkg.sv",
    "rtl/aq_accumulator.sv",
    "rtl/aq_batch_buffer.sv",
    "rtl/aq_booth_rows.sv",
    "rtl/aq_carry_save.sv",
    "rtl/aq_cfg_port.sv",
    "rtl/aq_clock_gate.sv",
    "rtl/aq_cordic_stage.sv",
    "rtl/aq_datapath.sv",
    "rtl/aq_decode.sv",
    "rtl/aq_delay_line.sv",
    "rtl/aq_gain.sv",
    "rtl/aq_gated_delay_line.sv",
    "rtl/aq_grid_bank.sv",
    "rtl/aq_grid_cache.sv",
    "rtl/aq_grid_fill.sv",
    "rtl/aq_kernel_tables.sv",
    "rtl/aq_lane.sv",
    "rtl/aq_phase.sv",
    "rtl/aq_regs.sv",
    "rtl/aq_reset_sync.sv",
    "rtl/aq_rotator.sv",
    "rtl/aq_scheduler.sv",
    "rtl/aq_sram_256x128.sv",
    "rtl/aq_sram_256x64.sv",
    "rtl/aq_sram_64x256.sv",
    "rtl/aq_sync2.sv",
    "rtl/aq_weights.sv",
    "rtl/aquifer_dgr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aquifer_dgr_tb",
    "files": [
      "tb/aq_tb_model.sv",
      "tb/aquifer_dgr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fullscale",
      "+test=edges",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=cfg_reset +verilator+rand+reset+2 +verilator+seed+12",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+13",
      "+test=markers",
      "+test=tables",
      "+test=order",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aquifer_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/aquifer_dgr_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_visibility_facet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
