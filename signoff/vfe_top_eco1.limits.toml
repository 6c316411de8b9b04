kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
# The 3% static drop is shared: 2.5% here and 0.5% in the slice, since their drops add
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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
name = "clk_ahb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "bmode_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# One lane per slice, the accepted fallback: one vector every 16 cycles, sustained
[[goal]]
figure = "bench_cycles_per_vector"
max = 16.0

# The outline at 50% own logic: the 3:2 outline of the frozen RTL has 5,844,624 um2 outside its rows
# (macros, slices, halos, channels), and its 325,971 um2 of placed own cells need 651,942 um2 of rows
[[goal]]
figure = "die_area_um2"
max = 6500000
