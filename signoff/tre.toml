include = ["signoff/tre.limits.toml", "signoff/tre_bumps.toml", "signoff/tre.$rev.toml"]

# Revision: base, or eco for the next stepping
[vars]
rev = "base"

# The top's own netlist and routed layout serve both revisions
[files]
synth = "build/tre/synth/synth.v"
def = "build/tre/final/final.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/drive.sdc", "constraints/tre.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/drive.sdc", "constraints/tre.sdc"]
vars = { SDC_MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.gray_capture*", "u_timebase.tb_reset_state*"]
reason = "tb_clk capture of the Gray time base, one bit changing at a time, and the time-base reset state; each bit has its own two-stage synchronizer into core_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
modes = ["func"]
reason = "outside resets, each through a two-stage reset synchronizer in its own clock domain"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# Partitions, from their routed hand-off views and GDS. The manager's
# stand in the revision's own file.
[[macro]]
name = "tre_lane"
lef = "build/tre_lane/views/tre_lane.lef"
gds = "build/tre_lane/final/final.gds"
lib = { slow = "build/tre_lane/views/tre_lane_ss.lib", typical = "build/tre_lane/views/tre_lane_tt.lib", fast = "build/tre_lane/views/tre_lane_ff.lib" }
