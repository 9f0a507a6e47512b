# Angle partition after the overflow ECO of release 1.4: the specification's limits, equal to the partition's. Port budgets come from the block's own budget and are not locked here.
kind = "block"
kit = "asap7"
cells = 44000                  # twice the angle partition estimate of 22,000

[limits]
ir_drop_pct = 0.5              # the angle partition's share of the 3% static drop; the top holds 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
