{
  "top": "btu_tile",
  "files": ["rtl/common/btu_clock_gate.sv",
            "rtl/tile/btu_tile_log_sum.sv", "rtl/tile/btu_tile_rebase.sv", "rtl/tile/btu_tile_scale.sv", "rtl/tile/btu_tile_axis.sv",
            "rtl/tile/btu_tile_setup.sv", "rtl/tile/btu_tile_plane.sv", "rtl/tile/btu_tile_slab.sv",
            "rtl/tile/btu_tile_distance.sv", "rtl/tile/btu_tile_store.sv", "rtl/tile/btu_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9434, "target_ns": 0.9434}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "btu_tb",
    "files": ["sim/btu_sram_fault_pkg.sv", "sim/fakeram7_64x256.sv", "rtl/common/btu_sync.sv",
              "rtl/common/btu_sram_64x256.sv", "rtl/test/btu_mbist.sv", "rtl/test/btu_tap.sv",
              "rtl/top/btu_fill_stage.sv", "rtl/top/btu_fp32_add.sv", "rtl/top/btu_fp32_mul.sv",
              "rtl/top/btu_inflight_counts.sv", "rtl/top/btu_node_input.sv", "rtl/top/btu_ray_input.sv",
              "rtl/top/btu_ray_mirror.sv", "rtl/top/btu_replay.sv", "rtl/top/btu_replay_path.sv",
              "rtl/top/btu_reset_sync.sv", "rtl/top/btu_result_merge.sv", "rtl/top/btu_skid_buffer.sv",
              "rtl/top/btu_straddle_chain.sv", "rtl/top/btu_straddle_merge.sv", "rtl/top/btu_straddle_queue.sv",
              "rtl/top/btu_top.sv", "tb/btu_ref_pkg.sv", "tb/btu_stimulus_pkg.sv",
              "tb/btu_tb.sv"],
    "inc": [],
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=sustained", "+test=latency", "+test=virus", "+test=order", "+test=straddle",
                 "+test=special", "+test=reuse", "+test=mbist", "+test=resets", "+test=backpressure",
                 "+test=config", "+test=precision"],
    "data": ["tests/cases/precision.hex", "tests/cases/virus_nodes.hex", "tests/cases/virus_rays.hex"]
  },
  "spec": "doc/plan.rst",
  "model": "model/btu_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/btu_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
