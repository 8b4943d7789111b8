{
  "top": "tess",
  "files": [
    "rtl/tess_pkg.sv",
    "rtl/tess_crossbar_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/fakeregfile_128x64.sv",
    "rtl/queue_ram.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/tess.sv",
    "rtl/tess_arbiter.sv",
    "rtl/tess_distributor.sv",
    "rtl/tess_drain.sv",
    "rtl/tess_lane.sv",
    "rtl/tess_pocket.sv",
    "rtl/tess_slice.sv",
    "rtl/tess_tile.sv",
    "rtl/tile_point.sv",
    "rtl/tile_position.sv",
    "rtl/tile_setup.sv",
    "rtl/tile_step_buffer.sv",
    "rtl/tile_stitcher.sv",
    "rtl/tile_vertex.sv",
    "rtl/tile_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 5.0,   "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tess_tb",
    "files": ["tb/tess_tb_pkg.sv", "tb/tess_tb_monitor.sv", "tb/tess_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=quad4_stream",
      "+test=power_virus",
      "+test=random_mix +seed=1",
      "+test=random_mix +seed=2",
      "+test=large_behind",
      "+test=large_behind_stall",
      "+test=triangles_unused",
      "+test=reset_traffic",
      "+test=apb_resets",
      "+test=registers",
      "+test=single",
      "+test=deep_rings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tess_model.py",
  "macros": ["fakeregfile_128x64", "tess_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/tess/config.mk", "sdc": ["constraints/tess_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_patch", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
