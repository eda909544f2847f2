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
except = ["eco_*", "spare_*", "u_retarb.*"]
reason = "The ECO rebuilds the return arbiter's logic to grant by fill count. eco_* are the cells that it adds, spare_* the spare gates that it takes off their tie-offs and connects, and u_retarb.* the base arbiter's gates that it removes. The pointer flops keep their names and places."
