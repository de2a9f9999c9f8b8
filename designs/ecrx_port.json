{
  "top": "ecrx_port",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/port/dec_8b10b.sv",
    "rtl/port/lane_align.sv",
    "rtl/port/lane_header.sv",
    "rtl/port/lane_deskew.sv",
    "rtl/port/cw_assemble.sv",
    "rtl/port/slot_ctrl.sv",
    "rtl/port/bank_ctrl.sv",
    "rtl/port/isp_stream.sv",
    "rtl/port/port_io.sv",
    "rtl/port/ecrx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ecrx_tb",
    "files": [
      "rtl/top/rs_gf_pkg.sv",
      "rtl/top/gf_mul.sv",
      "rtl/top/rs_gf_inverse.sv",
      "rtl/top/rs_syndrome.sv",
      "rtl/top/rs_keyeq_cell.sv",
      "rtl/top/rs_keyeq.sv",
      "rtl/top/rs_chien_forney.sv",
      "rtl/top/rs_release.sv",
      "rtl/top/rs_decoder.sv",
      "rtl/top/cw_scheduler.sv",
      "rtl/top/apb_regs.sv",
      "rtl/top/err_counters.sv",
      "rtl/top/reset_ctrl.sv",
      "rtl/top/ecrx_top.sv",
      "tb/ecrx_tb_pkg.sv",
      "tb/ecrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_port0",
    "seconds": 28,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=port_reset",
      "+test=errors +case=0",
      "+test=errors +case=1",
      "+test=overflow",
      "+test=apb",
      "+test=lanes",
      "+test=losses",
      "+test=partition"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rs.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecrx_port/config.mk",
    "sdc": [
      "constraints/ecrx_port_func.sdc"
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
