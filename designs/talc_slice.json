{
  "top": "talc_slice",
  "files": [
    "rtl/common/talc_clock_gate.sv",
    "rtl/common/talc_reset_sync.sv",
    "rtl/common/talc_sram.sv",
    "rtl/common/talc_sync.sv",
    "rtl/slice/talc_slice_pkg.sv",
    "rtl/slice/talc_slice_collar.sv",
    "rtl/slice/talc_slice_counter.sv",
    "rtl/slice/talc_slice_egress.sv",
    "rtl/slice/talc_slice_output.sv",
    "rtl/slice/talc_slice_slot.sv",
    "rtl/slice/talc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "talc_fas_tb",
    "files": [
      "rtl/spine/talc_spine.sv",
      "rtl/spine/talc_spine_bist.sv",
      "rtl/spine/talc_spine_egress.sv",
      "rtl/spine/talc_spine_ingress.sv",
      "rtl/spine/talc_spine_port_fifo.sv",
      "rtl/spine/talc_spine_register_access.sv",
      "rtl/spine/talc_spine_register_port.sv",
      "rtl/spine/talc_spine_registers.sv",
      "rtl/spine/talc_spine_row.sv",
      "rtl/spine/talc_spine_scheduler.sv",
      "rtl/talc_fas.sv",
      "model/talc_model_pkg.sv",
      "tb/talc_tb_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/talc_fas_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=cutover,marker_full_queue",
      "+test=gap,forced_cut_point,forced_arm_queued",
      "+test=nomatch,stored_match_room,pending_write_kept",
      "+test=forced,swap_twice,pending_room,restart_room,committed_room",
      "+test=race,burst_cutover,return_behind_committed",
      "+test=drops,malformed_room,drop_counts",
      "+test=backpressure,slice_full_rate,grant_stall",
      "+test=bist,bist_wait,bist_status,bist_committed",
      "+test=reset_main,reset_transfer",
      "+test=reset_register",
      "+test=registers,register_patterns,malformed_carry,cutover_timestamp,timestamp_before_egress,timestamp_memory_test"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/talc_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/talc_slice/config.mk",
    "sdc": [
      "flow/talc_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
