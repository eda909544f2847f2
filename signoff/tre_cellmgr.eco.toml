# Cell manager, ECO revision

# The ECO stage writes the base cells that it removed as the frozen exceptions
include = ["build/tre_cellmgr_eco/eco/frozen_except.toml"]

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
reason = "The ECO rebuilds the return arbiter's logic to grant by fill count, and removes the base gates that the new logic replaces: the old arbiter's u_retarb.* gates and any cell that the base's repair inserted among them. The exceptions are exactly the cells that the ECO stage removed, by name, as it lists them in build/tre_cellmgr_eco/eco/frozen_except.toml. The pointer flops keep their names and places. The spares that it connects stay where they were, and its new eco_* cells are neither clock-tree cells nor placed in the base, so neither needs an exception."
