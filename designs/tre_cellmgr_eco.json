{
  "top": "tre_cellmgr",
  "files": [
    "build/eco/src/rtl/tre_cellmgr.sv",
    "build/eco/src/rtl/tre_cellmgr_assembly.sv",
    "build/eco/src/rtl/tre_cellmgr_ecc_decode.sv",
    "build/eco/src/rtl/tre_cellmgr_ecc_encode.sv",
    "build/eco/src/rtl/tre_cellmgr_grantbuf.sv",
    "build/eco/src/rtl/tre_cellmgr_grantport.sv",
    "build/eco/src/rtl/tre_cellmgr_init_word.sv",
    "build/eco/src/rtl/tre_cellmgr_nbrq.sv",
    "build/eco/src/rtl/tre_cellmgr_retarb.sv",
    "build/eco/src/rtl/tre_cellmgr_retq.sv",
    "build/eco/src/rtl/tre_sram_256x128.sv",
    "build/eco/src/rtl/tre_clkgate.sv"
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
      "build/eco/src/rtl/tre.sv",
      "build/eco/src/rtl/tre_counter.sv",
      "build/eco/src/rtl/tre_distributor.sv",
      "build/eco/src/rtl/tre_lane.sv",
      "build/eco/src/rtl/tre_lane_context.sv",
      "build/eco/src/rtl/tre_lane_ctxarb.sv",
      "build/eco/src/rtl/tre_lane_freelist.sv",
      "build/eco/src/rtl/tre_lane_handlearb.sv",
      "build/eco/src/rtl/tre_lane_intake.sv",
      "build/eco/src/rtl/tre_lane_linkarb.sv",
      "build/eco/src/rtl/tre_lane_lock.sv",
      "build/eco/src/rtl/tre_lane_outarb.sv",
      "build/eco/src/rtl/tre_lane_release.sv",
      "build/eco/src/rtl/tre_lane_scan.sv",
      "build/eco/src/rtl/tre_lane_skid.sv",
      "build/eco/src/rtl/tre_lane_walker.sv",
      "build/eco/src/rtl/tre_merger.sv",
      "build/eco/src/rtl/tre_regfile.sv",
      "build/eco/src/rtl/tre_reset_sync.sv",
      "build/eco/src/rtl/tre_skid.sv",
      "build/eco/src/rtl/tre_sram_256x32.sv",
      "build/eco/src/rtl/tre_sram_256x64.sv",
      "build/eco/src/rtl/tre_sync2.sv",
      "build/eco/src/rtl/tre_timebase.sv",
      "build/eco/src/tb/tre_lane_macros.sv",
      "build/eco/src/tb/tre_tb_pkg.sv",
      "build/eco/src/tb/tre_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_cellmgr",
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
  "model": "build/eco/src/tb/tre_tb_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/drive.sdc",
      "constraints/tre_cellmgr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
