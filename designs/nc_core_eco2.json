{
  "top": "nc_core",
  "files": [
    "build/nc_core_eco2/src/rtl/nc_pkg.sv",
    "build/nc_core_eco2/src/rtl/nc_sync2.sv",
    "build/nc_core_eco2/src/rtl/nc_reset_sync.sv",
    "build/nc_core_eco2/src/rtl/nc_clock_gate.sv",
    "build/nc_core_eco2/src/rtl/nc_sram_256x128.sv",
    "build/nc_core_eco2/src/rtl/nc_sram_256x32.sv",
    "build/nc_core_eco2/src/rtl/nc_sram_64x256.sv",
    "build/nc_core_eco2/src/rtl/nc_multiplier.sv",
    "build/nc_core_eco2/src/rtl/nc_lane.sv",
    "build/nc_core_eco2/src/rtl/nc_tile.sv",
    "build/nc_core_eco2/src/rtl/nc_feeder.sv",
    "build/nc_core_eco2/src/rtl/nc_scheduler.sv",
    "build/nc_core_eco2/src/rtl/nc_timestep.sv",
    "build/nc_core_eco2/src/rtl/nc_neuron_update.sv",
    "build/nc_core_eco2/src/rtl/nc_somatic.sv",
    "build/nc_core_eco2/src/rtl/nc_converter.sv",
    "build/nc_core_eco2/src/rtl/nc_router_input.sv",
    "build/nc_core_eco2/src/rtl/nc_router_output.sv",
    "build/nc_core_eco2/src/rtl/nc_router.sv",
    "build/nc_core_eco2/src/rtl/nc_regport_cfg.sv",
    "build/nc_core_eco2/src/rtl/nc_regport_core.sv",
    "build/nc_core_eco2/src/rtl/nc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "nc_core_tb",
    "files": [
      "build/nc_core_eco2/src/tb/nc_link_sender.sv",
      "build/nc_core_eco2/src/tb/nc_link_receiver.sv",
      "build/nc_core_eco2/src/tb/nc_reg_master.sv",
      "build/nc_core_eco2/src/tb/nc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/nc_core_eco2/src/tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=int8 +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=spike +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=hybrid +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=regs +cfg_period_ns=5.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=mesh +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=reset_core +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=reset_cfg +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=late +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=mode +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=workload +cfg_period_ns=5.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=tiles +cfg_period_ns=1.0 +cases=build/nc_core_eco2/src/tests/cases",
      "+test=reset_window +cfg_period_ns=5.0 +cases=build/nc_core_eco2/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/nc_core_eco2/src/model/acrylic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "nc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nc_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_timestep_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
