{
  "top": "rpe",
  "files": [
    "build/lp/src/rtl/rpe_pkg.sv",
    "build/lp/src/rtl/rpe_agg_lane.sv",
    "build/lp/src/rtl/rpe_aggregator.sv",
    "build/lp/src/rtl/rpe_axi_reader.sv",
    "build/lp/src/rtl/rpe_cfg_sync.sv",
    "build/lp/src/rtl/rpe_clock_gate.sv",
    "build/lp/src/rtl/rpe_cordic.sv",
    "build/lp/src/rtl/rpe_feature_store.sv",
    "build/lp/src/rtl/rpe_grid_gen.sv",
    "build/lp/src/rtl/rpe_hash_bank.sv",
    "build/lp/src/rtl/rpe_hit_queue.sv",
    "build/lp/src/rtl/rpe_multiplier.sv",
    "build/lp/src/rtl/rpe_packer.sv",
    "build/lp/src/rtl/rpe_probe.sv",
    "build/lp/src/rtl/rpe_probe_lane.sv",
    "build/lp/src/rtl/rpe_probe_window.sv",
    "build/lp/src/rtl/rpe_quantizer.sv",
    "build/lp/src/rtl/rpe_refill.sv",
    "build/lp/src/rtl/rpe_rf_64x64.sv",
    "build/lp/src/rtl/rpe_ring.sv",
    "build/lp/src/rtl/rpe_round_robin.sv",
    "build/lp/src/rtl/rpe_sram_256x128.sv",
    "build/lp/src/rtl/rpe_sync.sv",
    "build/lp/src/rtl/rpe_voxel_index.sv",
    "build/lp/src/rtl/rpe_window.sv",
    "build/lp/src/rtl/rpe.sv"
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
      "build/lp/src/tb/rpe_tb_pkg.sv",
      "build/lp/src/tb/rpe_tb_memory.sv",
      "build/lp/src/tb/rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": {
      "test=workload,seed=1": "+test=workload +seed=1 +cases=build/lp/src/tests/cases",
      "test=random,seed=1,pool_stall=30,arready_stall=30,rvalid_stall=30,ring_gap=25": "+test=random +seed=1 +pool_stall=30 +arready_stall=30 +rvalid_stall=30 +ring_gap=25 +cases=build/lp/src/tests/cases",
      "test=reset_core,seed=2,pool_stall=20,arready_stall=20,rvalid_stall=20,ring_gap=20": "+test=reset_core +seed=2 +pool_stall=20 +arready_stall=20 +rvalid_stall=20 +ring_gap=20 +cases=build/lp/src/tests/cases",
      "test=reset_ring,seed=3,pool_stall=10,ring_gap=40": "+test=reset_ring +seed=3 +pool_stall=10 +ring_gap=40 +cases=build/lp/src/tests/cases",
      "test=displaced,seed=4,arready_stall=10,rvalid_stall=10": "+test=displaced +seed=4 +arready_stall=10 +rvalid_stall=10 +cases=build/lp/src/tests/cases",
      "test=overlap,seed=5,pool_stall=60": "+test=overlap +seed=5 +pool_stall=60 +cases=build/lp/src/tests/cases",
      "test=drop,seed=6,pool_stall=50": "+test=drop +seed=6 +pool_stall=50 +cases=build/lp/src/tests/cases",
      "test=reprogram,seed=7,latency=200,rvalid_stall=20": "+test=reprogram +seed=7 +latency=200 +rvalid_stall=20 +cases=build/lp/src/tests/cases",
      "test=faces,seed=8,ring_gap=20": "+test=faces +seed=8 +ring_gap=20 +cases=build/lp/src/tests/cases",
      "test=retire,seed=9": "+test=retire +seed=9 +cases=build/lp/src/tests/cases",
      "test=errors,seed=10,arready_stall=25,rvalid_stall=25,latency=5": "+test=errors +seed=10 +arready_stall=25 +rvalid_stall=25 +latency=5 +cases=build/lp/src/tests/cases",
      "test=idle,seed=11": "+test=idle +seed=11 +cases=build/lp/src/tests/cases"
    }
  },
  "spec": "build/lp/src/doc/interface.rst",
  "model": "build/lp/src/model/rpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade/config.mk",
    "sdc": [
      "constraints/rpe_1g2_func.sdc"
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
