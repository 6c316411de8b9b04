kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
# The 3% static drop is shared: 0.5% here and 2.5% in the top, since their drops add
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C_aged"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_slew_ns = 1.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# The outline at 58% utilization: 356,277 um2 of placed cells of the frozen RTL give a core of
# 614,271 um2 and a die of 804.00 x 805.14 um (647,333 um2) with its ring
[[goal]]
figure = "die_area_um2"
max = 648000
