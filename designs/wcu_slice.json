{
  "top": "wcu_slice",
  "files": [
    "rtl/common/wcu_clock_gate.sv",
    "rtl/common/wcu_reset_sync.sv",
    "rtl/common/wcu_sram_256x32.sv",
    "rtl/common/wcu_sram_256x64.sv",
    "rtl/common/wcu_sync_bit.sv",
    "rtl/slice/wcu_bank_port.sv",
    "rtl/slice/wcu_beat_compact.sv",
    "rtl/slice/wcu_beat_register.sv",
    "rtl/slice/wcu_group_select.sv",
    "rtl/slice/wcu_line_assembler.sv",
    "rtl/slice/wcu_scatter.sv",
    "rtl/slice/wcu_slice.sv",
    "rtl/slice/wcu_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bowfin_wcu_tb",
    "files": [
      "rtl/common/wcu_sram_256x128.sv",
      "rtl/common/wcu_sram_64x28.sv",
      "rtl/top/bowfin_wcu.sv",
      "rtl/top/wcu_bank_sched.sv",
      "rtl/top/wcu_desc_table.sv",
      "rtl/top/wcu_error_status.sv",
      "rtl/top/wcu_fetch.sv",
      "rtl/top/wcu_ingress.sv",
      "rtl/top/wcu_mask_stage.sv",
      "rtl/top/wcu_ring_core.sv",
      "rtl/top/wcu_ring_station.sv",
      "rtl/top/wcu_row_seq.sv",
      "rtl/top/wcu_scoreboard.sv",
      "rtl/top/wcu_slice_port.sv",
      "rtl/top/wcu_write_shadow.sv",
      "tb/wcu_tb_checker.sv",
      "tb/wcu_tb_ring_checker.sv",
      "tb/bowfin_wcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard",
      "+test=credit",
      "+test=merge",
      "+test=ring",
      "+test=reset_ring",
      "+test=reset_core",
      "+test=reset_min +seed=3",
      "+test=cases",
      "+test=stress +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/wcu_slice.sdc"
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
