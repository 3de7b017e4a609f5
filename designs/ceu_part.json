{
  "top": "ceu_part",
  "files": [
    "rtl/common/ceu_pkg.sv",
    "rtl/common/ceu_clkgate.sv",
    "rtl/common/ceu_rst_sync.sv",
    "rtl/common/ceu_sram_512x32.sv",
    "rtl/common/ceu_sram_64x64.sv",
    "rtl/common/ceu_sync.sv",
    "rtl/part/ceu_assembler.sv",
    "rtl/part/ceu_clear.sv",
    "rtl/part/ceu_dpll.sv",
    "rtl/part/ceu_estore.sv",
    "rtl/part/ceu_just.sv",
    "rtl/part/ceu_leak.sv",
    "rtl/part/ceu_nco.sv",
    "rtl/part/ceu_out_buf.sv",
    "rtl/part/ceu_part.sv",
    "rtl/part/ceu_part_regs.sv",
    "rtl/part/ceu_wheel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "ceu_tb",
    "files": [
      "rtl/common/ceu_sram_256x32.sv",
      "rtl/top/ceu_au_ptr.sv",
      "rtl/top/ceu_dealer.sv",
      "rtl/top/ceu_frame_align.sv",
      "rtl/top/ceu_payload_map.sv",
      "rtl/top/ceu_ptr_interp.sv",
      "rtl/top/ceu_reg_if.sv",
      "rtl/top/ceu_rst_ctrl.sv",
      "rtl/top/ceu_tbus_fifo.sv",
      "rtl/top/ceu_top.sv",
      "rtl/top/ceu_tu_ptr.sv",
      "rtl/top/ceu_vc_seek.sv",
      "model/ceu_model_pkg.sv",
      "tb/ceu_tb_pkg.sv",
      "tb/ceu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tb/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sdh",
      "+test=ports",
      "+test=recentre_e1",
      "+test=recentre_ds1",
      "+test=recentre_mode",
      "+test=recentre_lof",
      "+test=reset_read",
      "+test=ndf_flag",
      "+test=lof_adjust",
      "+test=jump_phase",
      "+test=first_v2"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ceu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ceu_part.sdc"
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
