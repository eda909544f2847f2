# Engine top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0667

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "tb_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Port budgets by interface; each covers both directions of its valid/ready pair
[[timing.port]]
name = "desc_in_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "rel_out_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Time base, scan and every port in shift mode: half of the port's clock
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the top-level testbench
[[goal]]
figure = "bench_inorder_cycles_per_segment"
max = 4.0

[[goal]]
figure = "bench_release_latency_cycles"
max = 11

# Outline at RTL freeze: 577.8 x 181.71 um: four lanes and the manager in one row with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 104993
