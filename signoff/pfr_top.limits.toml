# Yaupon-PFR top (pfr_top): the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 12,500 cells of the top's own logic, the planned size as corrected
# at the first synthesis (first estimate 32,000); synthesis may give at most 1.5 times this
cells = 25000

[limits]
# 3% per rail at 1.25 times load is 2.4% at the workload's load.
# The top's share, from the bumps to the partition pins and the top's cells, is 1.8%.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

# clocks in func: the divided AXI clock and its forwarded copy, then the core clock
[[timing.clock]]
name = ["axi_*"]
modes = ["func"]
period_ns = 1.482
uncertainty_ns = [0.008, 0.04446]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.0222]

# clocks in shift: the test clock, then the staggered group clocks
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets by interface
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["rl_*", "fb_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["steer_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput of the workload run: 8 records a cycle, and one list every
# 16 cycles from each partition at 16 banks (32 cycles at 8 banks)
[[goal]]
figure = "bench_records_per_cycle"
min = 8.0

[[goal]]
figure = "list_interval_by_banks"
value = "bench_list_interval_cycles * bench_counter_banks"
max = 256

# the die that the partition array, the 12 um channels, the east macro band and the
# 64% starting utilization give with the partition outline above: 155,127 um2 at a
# partition width of 167.13 um, two partition widths more of 17.28 um each over the
# 376.11 um height (about 168,150 um2), and a site and a row of rounding
[[goal]]
figure = "die_area_um2"
max = 168300
