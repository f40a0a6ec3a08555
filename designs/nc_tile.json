{
  "top": "nc_tile",
  "files": [
    "rtl/nc_pkg.sv",
    "rtl/nc_clock_gate.sv",
    "rtl/nc_multiplier.sv",
    "rtl/nc_lane.sv",
    "rtl/nc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nc_tile_tb",
    "files": [
      "tb/nc_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=random",
      "+test=back_to_back",
      "+test=extreme",
      "+test=readout_edge",
      "+test=reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acrylic_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
