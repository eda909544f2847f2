name,figure,value
tre,bench_cycles,5438
tre,bench_inorder_cycles_per_segment,4
tre,bench_release_latency_cycles,8
tre,bench_timeout_flush_margin_cycles,6602
tre,bench_walk_inorder_cycles_per_segment,4
tre,cell_area_um2,3218.29
tre,core_area_um2,103628
tre,die_area_um2,104992
tre,excepted_endpoints,200
tre,exceptions,8
tre,hold_slack_ns,0.006697
tre,max_delays_ns,1.0667
tre,period_ns,1.0667
tre,power_mw,211.569
tre,setup_slack_ns,0.130017
tre,synth_cells,12946
tre,timed_endpoints,20218
tre,wire_length_um,335972
tre_cellmgr,bench_cycles,5438
tre_cellmgr,bench_inorder_cycles_per_segment,4
tre_cellmgr,bench_release_latency_cycles,8
tre_cellmgr,bench_timeout_flush_margin_cycles,6602
tre_cellmgr,bench_walk_inorder_cycles_per_segment,4
tre_cellmgr,cell_area_um2,1050.59
tre_cellmgr,core_area_um2,12615.8
tre_cellmgr,die_area_um2,12932.6
tre_cellmgr,excepted_endpoints,0
tre_cellmgr,exceptions,2
tre_cellmgr,hold_slack_ns,0.017032
tre_cellmgr,period_ns,1.0667
tre_cellmgr,power_mw,27.3555
tre_cellmgr,setup_slack_ns,0.139751
tre_cellmgr,synth_cells,5470
tre_cellmgr,timed_endpoints,6362
tre_cellmgr,wire_length_um,79143
tre_cellmgr_eco,bench_cycles,5438
tre_cellmgr_eco,bench_inorder_cycles_per_segment,4
tre_cellmgr_eco,bench_release_latency_cycles,8
tre_cellmgr_eco,bench_timeout_flush_margin_cycles,6602
tre_cellmgr_eco,bench_walk_inorder_cycles_per_segment,4
tre_cellmgr_eco,cell_area_um2,1050.87
tre_cellmgr_eco,core_area_um2,12615.8
tre_cellmgr_eco,die_area_um2,12932.6
tre_cellmgr_eco,excepted_endpoints,0
tre_cellmgr_eco,exceptions,2
tre_cellmgr_eco,hold_slack_ns,0.017032
tre_cellmgr_eco,period_ns,1.0667
tre_cellmgr_eco,power_mw,27.356
tre_cellmgr_eco,setup_slack_ns,0.060483
tre_cellmgr_eco,synth_cells,5545
tre_cellmgr_eco,timed_endpoints,6362
tre_cellmgr_eco,wire_length_um,79554.7
tre_eco,bench_cycles,5438
tre_eco,bench_inorder_cycles_per_segment,4
tre_eco,bench_release_latency_cycles,8
tre_eco,bench_timeout_flush_margin_cycles,6602
tre_eco,bench_walk_inorder_cycles_per_segment,4
tre_eco,cell_area_um2,3218.29
tre_eco,core_area_um2,103628
tre_eco,die_area_um2,104992
tre_eco,excepted_endpoints,200
tre_eco,exceptions,8
tre_eco,hold_slack_ns,0.006697
tre_eco,max_delays_ns,1.0667
tre_eco,period_ns,1.0667
tre_eco,power_mw,211.569
tre_eco,setup_slack_ns,0.130017
tre_eco,synth_cells,12946
tre_eco,timed_endpoints,20218
tre_eco,wire_length_um,335972
tre_lane,bench_cycles,5438
tre_lane,bench_inorder_cycles_per_segment,4
tre_lane,bench_release_latency_cycles,8
tre_lane,bench_timeout_flush_margin_cycles,6602
tre_lane,bench_walk_inorder_cycles_per_segment,4
tre_lane,cell_area_um2,3209.15
tre_lane,core_area_um2,15459.5
tre_lane,die_area_um2,15778.8
tre_lane,excepted_endpoints,0
tre_lane,exceptions,2
tre_lane,hold_slack_ns,0.01313
tre_lane,period_ns,1.0667
tre_lane,power_mw,44.2475
tre_lane,setup_slack_ns,0.077631
tre_lane,synth_cells,16739
tre_lane,timed_endpoints,19355
tre_lane,wire_length_um,232684
