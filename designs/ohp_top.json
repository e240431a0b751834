{
  "top": "ohp_top",
  "files": [
    "rtl/ohp_pkg.sv",
    "rtl/lib/cg_icg.sv",
    "rtl/lib/mem_rf64x64.sv",
    "rtl/lib/mem_sp256x32.sv",
    "rtl/lib/mem_sp256x64.sv",
    "rtl/fa_align.sv",
    "rtl/dsk_buffer.sv",
    "rtl/oh_check.sv",
    "rtl/rsz_track.sv",
    "rtl/gcc_extract.sv",
    "rtl/pl_tag.sv",
    "rtl/port_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/ohp_port.sv",
    "rtl/lib/sync_rst.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/clk_mux2.sv",
    "rtl/lib/lockup_latch.sv",
    "rtl/dly_step.sv",
    "rtl/scan_retime.sv",
    "rtl/cfg_stage.sv",
    "rtl/gcc_stage.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/cfg_fabric.sv",
    "rtl/cnt_bank.sv",
    "rtl/gcc_collect.sv",
    "rtl/tst_ctrl.sv",
    "rtl/ohp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 0.968,
      "target_ns": 0.968
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ohp_tb",
    "files": [
      "tb/ohp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=align",
      "+test=deskew",
      "+test=resize",
      "+test=bip_psi_host",
      "+test=gcc_bist",
      "+test=resets",
      "+test=host_stream +seed=3",
      "+test=shift",
      "+test=psi_soft_reset",
      "+test=psi_bist_end"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ohp_model.py",
  "macros": [
    "ohp_port",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "sdc/ohp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}