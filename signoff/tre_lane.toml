include = "signoff/tre_lane.limits.toml"
design = "designs/tre_lane.json"

[files]
synth = "build/tre_lane/synth/synth.v"
def = "build/tre_lane/final/final.def"
gds = "build/tre_lane/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/drive.sdc", "constraints/tre_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/drive.sdc", "constraints/tre_lane.sdc"]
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
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# Descriptor bits that the lane never reads
[[allow]]
what = "unread_input"
names = ["in_data[111]", "in_data[112]", "in_data[122]", "in_data[123]", "in_data[124]"]
reason = "slot[1:0] selects the lane at the top and the merger fills it again on release, and an input descriptor's reason field is ignored"

