# Engine top, ECO revision

# The top's routed layout is the base revision's. Only the merged GDS
# differs, since it takes in the ECO manager.
name = "tre_eco"
design = "designs/tre_eco.json"

[files]
gds = "build/tre_eco/final/final.gds"

[[macro]]
name = "tre_cellmgr"
lef = "build/tre_cellmgr_eco/views/tre_cellmgr.lef"
gds = "build/tre_cellmgr_eco/final/final.gds"
lib = { slow = "build/tre_cellmgr_eco/views/tre_cellmgr_ss.lib", typical = "build/tre_cellmgr_eco/views/tre_cellmgr_tt.lib", fast = "build/tre_cellmgr_eco/views/tre_cellmgr_ff.lib" }
report = "build/signoff/tre_cellmgr_eco/report.json"
