# Reassembly lane partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.2, fakeram7_256x32 = 1.4, fakeram_256x128 = 3.8 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Outline at RTL freeze: 102.168 x 154.44 um, 1.5:1, at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15779
