# Cell manager, ECO revision

name = "tre_cellmgr_eco"
design = "designs/tre_cellmgr_eco.json"

[files]
synth = "build/tre_cellmgr_eco/synth/synth.v"
def = "build/tre_cellmgr_eco/final/final.def"
gds = "build/tre_cellmgr_eco/final/final.gds"

# Changes against the base revision's routed layout
[frozen]
start = "build/tre_cellmgr/final/final.def"
keep = ["clock_tree", "placement", "pins", "outline"]
except = ["u_retarb.*", "rebuffer344", "rebuffer345"]
reason = "The ECO rebuilds the return arbiter's logic to grant by fill count, and removes the base arbiter's gates that the new logic replaces: those named u_retarb.* and two buffers that the base's repair put on the arbiter's grant nets (rebuffer344, rebuffer345). The pointer flops keep their names and places. The spares that it connects stay where they were, and its new eco_* cells are neither clock-tree cells nor placed in the base, so neither needs an exception."
