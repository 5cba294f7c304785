{
  "top": "matadi",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_flag.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/register_file.sv",
    "rtl/burst_queue.sv",
    "rtl/exponent_store.sv",
    "rtl/corner_turn.sv",
    "rtl/look_buffer.sv",
    "rtl/mbist_controller.sv",
    "rtl/twiddle_rom.sv",
    "rtl/butterfly.sv",
    "rtl/block_scaler.sv",
    "rtl/window_unit.sv",
    "rtl/transform_engine.sv",
    "rtl/matadi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "s_axi_aclk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "matadi_tb",
    "files": ["tb/matadi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 21,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=ready_toggle",
      "+test=backpressure",
      "+test=centroid_sweep",
      "+test=long_burst +then=last_sample",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=framing",
      "+test=bist +then=bist_port",
      "+test=exponent_queue",
      "+test=directed +macro_fault1=u_bank_s1,sa,45,5,0 +macro_fault2=u_bank_l2,cfid,40,9,fall,12,50,0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/matadi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_bin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
