{
  "top": "logrunner_rwc",
  "files": [
    "build/eco_1_3/src/rtl/logrunner_rwc.v",
    "build/eco_1_3/src/rtl/rwc_apb_regs.v",
    "build/eco_1_3/src/rtl/rwc_clock_gate.v",
    "build/eco_1_3/src/rtl/rwc_compactor.v",
    "build/eco_1_3/src/rtl/rwc_counter.v",
    "build/eco_1_3/src/rtl/rwc_input_stage.v",
    "build/eco_1_3/src/rtl/rwc_latency_buffer.v",
    "build/eco_1_3/src/rtl/rwc_merger.v",
    "build/eco_1_3/src/rtl/rwc_output_fifo.v",
    "build/eco_1_3/src/rtl/rwc_packer.v",
    "build/eco_1_3/src/rtl/rwc_queue.v",
    "build/eco_1_3/src/rtl/rwc_readout.v",
    "build/eco_1_3/src/rtl/rwc_record_banks.v",
    "build/eco_1_3/src/rtl/rwc_record_table.v",
    "build/eco_1_3/src/rtl/rwc_reset_sync.v",
    "build/eco_1_3/src/rtl/rwc_sram_sp512x64.v",
    "build/eco_1_3/src/rtl/rwc_sram_tp512x32.v",
    "build/eco_1_3/src/rtl/rwc_sync.v",
    "build/eco_1_3/src/rtl/rwc_trigger_pipe.v",
    "build/eco_1_3/src/rtl/rwc_window_reader.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "clk_ro",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_apb",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "logrunner_rwc_tb",
    "files": [
      "build/eco_1_3/src/model/rwc_model.sv",
      "build/eco_1_3/src/tb/logrunner_rwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=overlap +seed=2",
      "+test=phase +seed=3",
      "+test=registers +seed=4",
      "+test=pool +seed=5",
      "+test=overwrite +seed=6",
      "+test=resets +seed=7",
      "+test=reset_words +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11 +resets=1",
      "+test=random +seed=12 +resets=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_1_3/src/model/rwc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_event_interval_crossings",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
