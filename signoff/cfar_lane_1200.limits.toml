# Lane partition, 1.2 GHz grade: the specification's limits at 833 ps. Port budgets come from the grade's own budget and are not locked here.
kind = "block"
kit = "asap7"
cells = 40000                  # twice the lane estimate of 20,000 at four cells per cycle

[limits]
ir_drop_pct = 0.5              # the lane's share of the 3% static drop; the top holds 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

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

# release 1.2's lane goal of 47 mW at 937 ps at the same energy per cycle: the 27 mW
# that the macro figures above add is fixed, and the other 20 mW scale by 937/833
[[goal]]
figure = "power_mw"
max = 49.5
