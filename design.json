{
  "top": "irb_chip",
  "files": [
    "rtl/irb_afifo.sv",
    "rtl/irb_assoc.sv",
    "rtl/irb_blank.sv",
    "rtl/irb_chip.sv",
    "rtl/irb_core.sv",
    "rtl/irb_det.sv",
    "rtl/irb_hist.sv",
    "rtl/irb_mbist.sv",
    "rtl/irb_pred.sv",
    "rtl/irb_regs.sv",
    "rtl/irb_rst.sv",
    "rtl/irb_slot.sv",
    "rtl/irb_spi.sv",
    "rtl/irb_sram_256x16.sv",
    "rtl/irb_sram_256x48.sv",
    "rtl/irb_sram_2p_256x16.sv",
    "rtl/irb_sram_512x32.sv",
    "rtl/irb_sram_64x64.sv",
    "rtl/irb_sram_port.sv",
    "rtl/irb_sync2.sv",
    "rtl/irb_tap.sv",
    "rtl/irb_testctl.sv",
    "rtl/irb_trk.sv",
    "rtl/irb_vin.sv",
    "rtl/irb_vout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "smp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irb_chip_tb",
    "files": [
      "tb/irb_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=tracks +case=tracks:slots:slot_gap",
      "+test=review +case=review_wide:sweep_start",
      "+test=review +case=review_sparse:long_pri",
      "+test=review +case=review_switch:long_slot",
      "+test=spi +verilator+rand+reset+2",
      "+test=jtag +verilator+rand+reset+2",
      "+test=mbist +case=bitmap_fill:throughput",
      "+test=mbist_fault +mem_fault=all +mem_fault_addr=511 +mem_fault_bit=31 +mem_fault_value=0",
      "+test=mbist_fault +mem_fault=u_pred.u_bitmap_mem +mem_fault_port=0 +mem_fault_addr=200",
      "+test=resets +case=throughput +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/irb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/irb_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
