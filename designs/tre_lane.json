{
  "top": "tre_lane",
  "files": [
    "rtl/tre_lane.sv",
    "rtl/tre_lane_context.sv",
    "rtl/tre_lane_ctxarb.sv",
    "rtl/tre_lane_freelist.sv",
    "rtl/tre_lane_handlearb.sv",
    "rtl/tre_lane_intake.sv",
    "rtl/tre_lane_linkarb.sv",
    "rtl/tre_lane_lock.sv",
    "rtl/tre_lane_outarb.sv",
    "rtl/tre_lane_release.sv",
    "rtl/tre_lane_scan.sv",
    "rtl/tre_lane_skid.sv",
    "rtl/tre_lane_walker.sv",
    "rtl/tre_sram_256x64.sv",
    "rtl/tre_sram_256x32.sv",
    "rtl/tre_sram_256x128.sv",
    "rtl/tre_clkgate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tre_tb",
    "files": [
      "rtl/tre.sv",
      "rtl/tre_cellmgr.sv",
      "rtl/tre_cellmgr_assembly.sv",
      "rtl/tre_cellmgr_ecc_decode.sv",
      "rtl/tre_cellmgr_ecc_encode.sv",
      "rtl/tre_cellmgr_grantbuf.sv",
      "rtl/tre_cellmgr_grantport.sv",
      "rtl/tre_cellmgr_init_word.sv",
      "rtl/tre_cellmgr_nbrq.sv",
      "rtl/tre_cellmgr_retarb.sv",
      "rtl/tre_cellmgr_retq.sv",
      "rtl/tre_counter.sv",
      "rtl/tre_distributor.sv",
      "rtl/tre_merger.sv",
      "rtl/tre_regfile.sv",
      "rtl/tre_reset_sync.sv",
      "rtl/tre_skid.sv",
      "rtl/tre_sync2.sv",
      "rtl/tre_timebase.sv",
      "tb/tre_tb_pkg.sv",
      "tb/tre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=overlap",
      "+test=config",
      "+test=ecc",
      "+test=core_reset",
      "+test=tb_reset",
      "+test=timeout_race",
      "+test=timeout_all_lanes",
      "+test=entry_exhaustion",
      "+test=long_walk",
      "+test=models"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tre_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/drive.sdc",
      "constraints/tre_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
