# Cell manager, base revision

design = "designs/tre_cellmgr.json"

[files]
synth = "build/tre_cellmgr/synth/synth.v"
def = "build/tre_cellmgr/final/final.def"
gds = "build/tre_cellmgr/final/final.gds"
