{
  "top": "tess_tile",
  "files": [
    "rtl/tess_pkg.sv",
    "rtl/clock_gate.sv",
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
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tess_tb",
    "files": [
      "rtl/apb_regs.sv",
      "rtl/apb_slave.sv",
      "rtl/fakeregfile_128x64.sv",
      "rtl/queue_ram.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_bit.sv",
      "rtl/tess.sv",
      "rtl/tess_arbiter.sv",
      "rtl/tess_distributor.sv",
      "rtl/tess_drain.sv",
      "rtl/tess_lane.sv",
      "rtl/tess_slice.sv",
      "tb/tess_tb_pkg.sv",
      "tb/tess_tb_monitor.sv",
      "tb/tess_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
      "+test=single"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tess_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tess_tile/config.mk", "sdc": ["constraints/tess_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
