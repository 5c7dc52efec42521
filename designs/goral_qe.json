{
  "top": "goral_qe",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1024x16.sv",
    "rtl/lib/sram_1024x64.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/qe/qe_pkg.sv",
    "rtl/qe/goral_qe.sv",
    "rtl/qe/qe_accounting.sv",
    "rtl/qe/qe_class_table.sv",
    "rtl/qe/qe_command.sv",
    "rtl/qe/qe_free_list.sv",
    "rtl/qe/qe_pipeline.sv",
    "rtl/qe/qe_registers.sv",
    "rtl/qe/qe_scheduler.sv",
    "rtl/qe/qe_sweep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.645,
      "target_ns": 9.645
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "goral_chip_tb",
    "files": [
      "rtl/lib/clock_gate.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sram_1024x16.sv",
      "rtl/lib/sram_1024x64.sv",
      "rtl/lib/sram_256x64.sv",
      "rtl/lib/sync_bit.sv",
      "rtl/chip/buffer_control.sv",
      "rtl/chip/chip_registers.sv",
      "rtl/chip/clock_reset.sv",
      "rtl/chip/control_ring.sv",
      "rtl/chip/egress.sv",
      "rtl/chip/ingress_assembly.sv",
      "rtl/chip/ingress_capture.sv",
      "rtl/chip/ingress_fifo.sv",
      "rtl/chip/line_slice.sv",
      "rtl/chip/ring_frame.sv",
      "rtl/chip/goral_chip.sv",
      "tb/goral_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_chip",
      "+test=reset_soft",
      "+test=commands",
      "+test=pools",
      "+test=purge",
      "+test=errors",
      "+test=priority",
      "+test=order",
      "+test=ring",
      "+test=random +seed=1 +rounds=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_qe"
  },
  "spec": "doc/plan_engine.rst",
  "model": "model/goral_qm.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/goral_qe/config.mk",
    "sdc": [
      "constraints/goral_qe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
