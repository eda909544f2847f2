include = ["signoff/tre_cellmgr.limits.toml", "signoff/tre_cellmgr.$rev.toml"]

# Revision: base, or eco for the next stepping
[vars]
rev = "base"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/drive.sdc", "constraints/tre_cellmgr.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/drive.sdc", "constraints/tre_cellmgr.sdc"]
vars = { SDC_MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# Port budgets: 0.6 of the period outside the partition, as the plan derives
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "fakeram_256x128"

