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

# outline that the 63% starting utilization gives at 16 banks for the RTL with the
# two-stage bank queues: 9,651 um2 of cells with their scan flip-flops and 11,236 um2
# of banks at the floorplan, (9,651 + 11,236) / 0.63 = 33,154 um2 of core, which is
# also the die, 184.41 x 179.82 um in whole sites
[[goal]]
figure = "die_area_um2"
max = 33200
