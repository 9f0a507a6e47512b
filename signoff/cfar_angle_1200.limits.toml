# Angle partition, 1.2 GHz grade: the specification's limits at 833 ps. Port budgets come from the grade's own budget and are not locked here.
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
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
