{
  "top": "rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_agg_lane.sv",
    "rtl/rpe_aggregator.sv",
    "rtl/rpe_axi_reader.sv",
    "rtl/rpe_cfg_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_cordic.sv",
    "rtl/rpe_feature_store.sv",
    "rtl/rpe_grid_gen.sv",
    "rtl/rpe_hash_bank.sv",
    "rtl/rpe_hit_queue.sv",
    "rtl/rpe_multiplier.sv",
    "rtl/rpe_packer.sv",
    "rtl/rpe_probe.sv",
    "rtl/rpe_probe_lane.sv",
    "rtl/rpe_probe_window.sv",
    "rtl/rpe_quantizer.sv",
    "rtl/rpe_refill.sv",
    "rtl/rpe_rf_64x64.sv",
    "rtl/rpe_ring.sv",
    "rtl/rpe_round_robin.sv",
    "rtl/rpe_sram_256x128.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_voxel_index.sv",
    "rtl/rpe_window.sv",
    "rtl/rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "tb/rpe_tb_pkg.sv",
      "tb/rpe_tb_memory.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1 +pool_stall=30 +arready_stall=30 +rvalid_stall=30 +ring_gap=25",
      "+test=reset_core +seed=2 +pool_stall=20 +arready_stall=20 +rvalid_stall=20",
      "+test=reset_ring +seed=3 +pool_stall=10 +ring_gap=40",
      "+test=displaced +seed=4 +arready_stall=10 +rvalid_stall=10",
      "+test=overlap +seed=5 +pool_stall=60",
      "+test=drop +seed=6 +pool_stall=50",
      "+test=reprogram +seed=7 +latency=200 +rvalid_stall=20",
      "+test=faces +seed=8 +ring_gap=20",
      "+test=retire +seed=9",
      "+test=errors +seed=10 +arready_stall=25 +rvalid_stall=25 +latency=5",
      "+test=idle +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "proposal_cycles_at_32_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sun et al., Energy-Efficient FPGA Implementation of 3D K-Nearest Neighbor Search for LIDAR Localization and Mapping in Intelligent Vehicles"
    ]
  }
}
