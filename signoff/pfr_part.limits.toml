# Yaupon-PFR partition (pfr_part): the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 49,100 cells of one partition at 16 banks, the planned size as corrected
# at the first synthesis (first estimate 70,000); synthesis may give at most 1.5 times this
cells = 98200

[limits]
# 3% per rail at 1.25 times load is 2.4% at the workload's load.
# The partition's share, from its own supply pins to its cells, is 0.6%.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["core_clk", "clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = ["shift_clk", "clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: the core of 167.13 x 179.82 um that the 63% starting
# utilization gives at 16 banks, which is also the die
[[goal]]
figure = "die_area_um2"
max = 30054
