# Engine top, base revision

design = "designs/tre.json"

[files]
gds = "build/tre/final/final.gds"

[[macro]]
name = "tre_cellmgr"
lef = "build/tre_cellmgr/views/tre_cellmgr.lef"
gds = "build/tre_cellmgr/final/final.gds"
lib = { slow = "build/tre_cellmgr/views/tre_cellmgr_ss.lib", typical = "build/tre_cellmgr/views/tre_cellmgr_tt.lib", fast = "build/tre_cellmgr/views/tre_cellmgr_ff.lib" }
