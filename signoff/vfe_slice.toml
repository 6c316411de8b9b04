include = "signoff/vfe_slice.limits.toml"
design = "designs/vfe_slice.json"

# Corners
# The slow corner is the kit's slow library aged for 15 years, written by scripts/longlife_setup.py.
# The typical and fast corners name the kit's libraries, which the flow uses too, because without a
# lib the command takes an older copy whose pin capacitances have no range (hold +0.055 ns there
# against +0.018 ns with the kit's, run 32).
[[corner]]
name = "slow_1p08V_125C_aged"
lib = ["build/longlife/sg13g2_stdcell_slow_1p08V_125C_aged.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Port budgets
# The slice's budgets follow from the top's paths to and from its pins (specification, section
# Timing constraints). They hold in both modes, except for the scan ports.
[[timing.port]]
name = "lane_*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vfe_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_slice/shift.sdc"]

# Memories of the top
# The slice is tested where it stands, inside the top's testbench, so the top's SRAMs are simulated too.
# Their views are named at every corner as at the top, though the slice holds none, so that no corner
# takes the kit's unaged slow view by default.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/longlife/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/longlife/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL only declares the chain ports"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass, and the port stays so that all four slices see the top's test control"

# Flow results
# In the top, each slice is fed where the top's TopMetal2 straps cross its TopMetal1 straps. The points, in
# the slice's own coordinates, are copied from reports/slice_power_sources.txt, which
# flow/vfe_top/floorplan.tcl writes from the top's grid and the slice's abstract.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 47.28, 724.42], ["TopMetal1", 47.28, 679.06], ["TopMetal1", 47.28, 633.70], ["TopMetal1", 47.28, 588.34], ["TopMetal1", 47.28, 542.98], ["TopMetal1", 47.28, 497.62], ["TopMetal1", 47.28, 452.26], ["TopMetal1", 47.28, 406.90], ["TopMetal1", 47.28, 361.54], ["TopMetal1", 47.28, 316.18], ["TopMetal1", 47.28, 270.82], ["TopMetal1", 47.28, 225.46], ["TopMetal1", 47.28, 180.10], ["TopMetal1", 47.28, 134.74], ["TopMetal1", 47.28, 89.38], ["TopMetal1", 47.28, 44.02], ["TopMetal1", 97.68, 724.42], ["TopMetal1", 97.68, 679.06], ["TopMetal1", 97.68, 633.70], ["TopMetal1", 97.68, 588.34], ["TopMetal1", 97.68, 542.98], ["TopMetal1", 97.68, 497.62], ["TopMetal1", 97.68, 452.26], ["TopMetal1", 97.68, 406.90], ["TopMetal1", 97.68, 361.54], ["TopMetal1", 97.68, 316.18], ["TopMetal1", 97.68, 270.82], ["TopMetal1", 97.68, 225.46], ["TopMetal1", 97.68, 180.10], ["TopMetal1", 97.68, 134.74], ["TopMetal1", 97.68, 89.38], ["TopMetal1", 97.68, 44.02], ["TopMetal1", 148.08, 724.42], ["TopMetal1", 148.08, 679.06], ["TopMetal1", 148.08, 633.70], ["TopMetal1", 148.08, 588.34], ["TopMetal1", 148.08, 542.98], ["TopMetal1", 148.08, 497.62], ["TopMetal1", 148.08, 452.26], ["TopMetal1", 148.08, 406.90], ["TopMetal1", 148.08, 361.54], ["TopMetal1", 148.08, 316.18], ["TopMetal1", 148.08, 270.82], ["TopMetal1", 148.08, 225.46], ["TopMetal1", 148.08, 180.10], ["TopMetal1", 148.08, 134.74], ["TopMetal1", 148.08, 89.38], ["TopMetal1", 148.08, 44.02], ["TopMetal1", 198.48, 724.42], ["TopMetal1", 198.48, 679.06], ["TopMetal1", 198.48, 633.70], ["TopMetal1", 198.48, 588.34], ["TopMetal1", 198.48, 542.98], ["TopMetal1", 198.48, 497.62], ["TopMetal1", 198.48, 452.26], ["TopMetal1", 198.48, 406.90], ["TopMetal1", 198.48, 361.54], ["TopMetal1", 198.48, 316.18], ["TopMetal1", 198.48, 270.82], ["TopMetal1", 198.48, 225.46], ["TopMetal1", 198.48, 180.10], ["TopMetal1", 198.48, 134.74], ["TopMetal1", 198.48, 89.38], ["TopMetal1", 198.48, 44.02], ["TopMetal1", 248.88, 724.42], ["TopMetal1", 248.88, 679.06], ["TopMetal1", 248.88, 633.70], ["TopMetal1", 248.88, 588.34], ["TopMetal1", 248.88, 542.98], ["TopMetal1", 248.88, 497.62], ["TopMetal1", 248.88, 452.26], ["TopMetal1", 248.88, 406.90], ["TopMetal1", 248.88, 361.54], ["TopMetal1", 248.88, 316.18], ["TopMetal1", 248.88, 270.82], ["TopMetal1", 248.88, 225.46], ["TopMetal1", 248.88, 180.10], ["TopMetal1", 248.88, 134.74], ["TopMetal1", 248.88, 89.38], ["TopMetal1", 248.88, 44.02], ["TopMetal1", 299.28, 724.42], ["TopMetal1", 299.28, 679.06], ["TopMetal1", 299.28, 633.70], ["TopMetal1", 299.28, 588.34], ["TopMetal1", 299.28, 542.98], ["TopMetal1", 299.28, 497.62], ["TopMetal1", 299.28, 452.26], ["TopMetal1", 299.28, 406.90], ["TopMetal1", 299.28, 361.54], ["TopMetal1", 299.28, 316.18], ["TopMetal1", 299.28, 270.82], ["TopMetal1", 299.28, 225.46], ["TopMetal1", 299.28, 180.10], ["TopMetal1", 299.28, 134.74], ["TopMetal1", 299.28, 89.38], ["TopMetal1", 299.28, 44.02], ["TopMetal1", 349.68, 724.42], ["TopMetal1", 349.68, 679.06], ["TopMetal1", 349.68, 633.70], ["TopMetal1", 349.68, 588.34], ["TopMetal1", 349.68, 542.98], ["TopMetal1", 349.68, 497.62], ["TopMetal1", 349.68, 452.26], ["TopMetal1", 349.68, 406.90], ["TopMetal1", 349.68, 361.54], ["TopMetal1", 349.68, 316.18], ["TopMetal1", 349.68, 270.82], ["TopMetal1", 349.68, 225.46], ["TopMetal1", 349.68, 180.10], ["TopMetal1", 349.68, 134.74], ["TopMetal1", 349.68, 89.38], ["TopMetal1", 349.68, 44.02], ["TopMetal1", 400.08, 724.42], ["TopMetal1", 400.08, 679.06], ["TopMetal1", 400.08, 633.70], ["TopMetal1", 400.08, 588.34], ["TopMetal1", 400.08, 542.98], ["TopMetal1", 400.08, 497.62], ["TopMetal1", 400.08, 452.26], ["TopMetal1", 400.08, 406.90], ["TopMetal1", 400.08, 361.54], ["TopMetal1", 400.08, 316.18], ["TopMetal1", 400.08, 270.82], ["TopMetal1", 400.08, 225.46], ["TopMetal1", 400.08, 180.10], ["TopMetal1", 400.08, 134.74], ["TopMetal1", 400.08, 89.38], ["TopMetal1", 400.08, 44.02], ["TopMetal1", 450.48, 724.42], ["TopMetal1", 450.48, 679.06], ["TopMetal1", 450.48, 633.70], ["TopMetal1", 450.48, 588.34], ["TopMetal1", 450.48, 542.98], ["TopMetal1", 450.48, 497.62], ["TopMetal1", 450.48, 452.26], ["TopMetal1", 450.48, 406.90], ["TopMetal1", 450.48, 361.54], ["TopMetal1", 450.48, 316.18], ["TopMetal1", 450.48, 270.82], ["TopMetal1", 450.48, 225.46], ["TopMetal1", 450.48, 180.10], ["TopMetal1", 450.48, 134.74], ["TopMetal1", 450.48, 89.38], ["TopMetal1", 450.48, 44.02], ["TopMetal1", 500.88, 724.42], ["TopMetal1", 500.88, 679.06], ["TopMetal1", 500.88, 633.70], ["TopMetal1", 500.88, 588.34], ["TopMetal1", 500.88, 542.98], ["TopMetal1", 500.88, 497.62], ["TopMetal1", 500.88, 452.26], ["TopMetal1", 500.88, 406.90], ["TopMetal1", 500.88, 361.54], ["TopMetal1", 500.88, 316.18], ["TopMetal1", 500.88, 270.82], ["TopMetal1", 500.88, 225.46], ["TopMetal1", 500.88, 180.10], ["TopMetal1", 500.88, 134.74], ["TopMetal1", 500.88, 89.38], ["TopMetal1", 500.88, 44.02], ["TopMetal1", 551.28, 724.42], ["TopMetal1", 551.28, 679.06], ["TopMetal1", 551.28, 633.70], ["TopMetal1", 551.28, 588.34], ["TopMetal1", 551.28, 542.98], ["TopMetal1", 551.28, 497.62], ["TopMetal1", 551.28, 452.26], ["TopMetal1", 551.28, 406.90], ["TopMetal1", 551.28, 361.54], ["TopMetal1", 551.28, 316.18], ["TopMetal1", 551.28, 270.82], ["TopMetal1", 551.28, 225.46], ["TopMetal1", 551.28, 180.10], ["TopMetal1", 551.28, 134.74], ["TopMetal1", 551.28, 89.38], ["TopMetal1", 551.28, 44.02], ["TopMetal1", 601.68, 724.42], ["TopMetal1", 601.68, 679.06], ["TopMetal1", 601.68, 633.70], ["TopMetal1", 601.68, 588.34], ["TopMetal1", 601.68, 542.98], ["TopMetal1", 601.68, 497.62], ["TopMetal1", 601.68, 452.26], ["TopMetal1", 601.68, 406.90], ["TopMetal1", 601.68, 361.54], ["TopMetal1", 601.68, 316.18], ["TopMetal1", 601.68, 270.82], ["TopMetal1", 601.68, 225.46], ["TopMetal1", 601.68, 180.10], ["TopMetal1", 601.68, 134.74], ["TopMetal1", 601.68, 89.38], ["TopMetal1", 601.68, 44.02], ["TopMetal1", 652.08, 724.42], ["TopMetal1", 652.08, 679.06], ["TopMetal1", 652.08, 633.70], ["TopMetal1", 652.08, 588.34], ["TopMetal1", 652.08, 542.98], ["TopMetal1", 652.08, 497.62], ["TopMetal1", 652.08, 452.26], ["TopMetal1", 652.08, 406.90], ["TopMetal1", 652.08, 361.54], ["TopMetal1", 652.08, 316.18], ["TopMetal1", 652.08, 270.82], ["TopMetal1", 652.08, 225.46], ["TopMetal1", 652.08, 180.10], ["TopMetal1", 652.08, 134.74], ["TopMetal1", 652.08, 89.38], ["TopMetal1", 652.08, 44.02], ["TopMetal1", 702.48, 724.42], ["TopMetal1", 702.48, 679.06], ["TopMetal1", 702.48, 633.70], ["TopMetal1", 702.48, 588.34], ["TopMetal1", 702.48, 542.98], ["TopMetal1", 702.48, 497.62], ["TopMetal1", 702.48, 452.26], ["TopMetal1", 702.48, 406.90], ["TopMetal1", 702.48, 361.54], ["TopMetal1", 702.48, 316.18], ["TopMetal1", 702.48, 270.82], ["TopMetal1", 702.48, 225.46], ["TopMetal1", 702.48, 180.10], ["TopMetal1", 702.48, 134.74], ["TopMetal1", 702.48, 89.38], ["TopMetal1", 702.48, 44.02], ["TopMetal1", 752.88, 724.42], ["TopMetal1", 752.88, 679.06], ["TopMetal1", 752.88, 633.70], ["TopMetal1", 752.88, 588.34], ["TopMetal1", 752.88, 542.98], ["TopMetal1", 752.88, 497.62], ["TopMetal1", 752.88, 452.26], ["TopMetal1", 752.88, 406.90], ["TopMetal1", 752.88, 361.54], ["TopMetal1", 752.88, 316.18], ["TopMetal1", 752.88, 270.82], ["TopMetal1", 752.88, 225.46], ["TopMetal1", 752.88, 180.10], ["TopMetal1", 752.88, 134.74], ["TopMetal1", 752.88, 89.38], ["TopMetal1", 752.88, 44.02]]
sources.VSS = [["TopMetal1", 22.08, 747.10], ["TopMetal1", 22.08, 701.74], ["TopMetal1", 22.08, 656.38], ["TopMetal1", 22.08, 611.02], ["TopMetal1", 22.08, 565.66], ["TopMetal1", 22.08, 520.30], ["TopMetal1", 22.08, 474.94], ["TopMetal1", 22.08, 429.58], ["TopMetal1", 22.08, 384.22], ["TopMetal1", 22.08, 338.86], ["TopMetal1", 22.08, 293.50], ["TopMetal1", 22.08, 248.14], ["TopMetal1", 22.08, 202.78], ["TopMetal1", 22.08, 157.42], ["TopMetal1", 22.08, 112.06], ["TopMetal1", 22.08, 66.70], ["TopMetal1", 22.08, 21.34], ["TopMetal1", 72.48, 747.10], ["TopMetal1", 72.48, 701.74], ["TopMetal1", 72.48, 656.38], ["TopMetal1", 72.48, 611.02], ["TopMetal1", 72.48, 565.66], ["TopMetal1", 72.48, 520.30], ["TopMetal1", 72.48, 474.94], ["TopMetal1", 72.48, 429.58], ["TopMetal1", 72.48, 384.22], ["TopMetal1", 72.48, 338.86], ["TopMetal1", 72.48, 293.50], ["TopMetal1", 72.48, 248.14], ["TopMetal1", 72.48, 202.78], ["TopMetal1", 72.48, 157.42], ["TopMetal1", 72.48, 112.06], ["TopMetal1", 72.48, 66.70], ["TopMetal1", 72.48, 21.34], ["TopMetal1", 122.88, 747.10], ["TopMetal1", 122.88, 701.74], ["TopMetal1", 122.88, 656.38], ["TopMetal1", 122.88, 611.02], ["TopMetal1", 122.88, 565.66], ["TopMetal1", 122.88, 520.30], ["TopMetal1", 122.88, 474.94], ["TopMetal1", 122.88, 429.58], ["TopMetal1", 122.88, 384.22], ["TopMetal1", 122.88, 338.86], ["TopMetal1", 122.88, 293.50], ["TopMetal1", 122.88, 248.14], ["TopMetal1", 122.88, 202.78], ["TopMetal1", 122.88, 157.42], ["TopMetal1", 122.88, 112.06], ["TopMetal1", 122.88, 66.70], ["TopMetal1", 122.88, 21.34], ["TopMetal1", 173.28, 747.10], ["TopMetal1", 173.28, 701.74], ["TopMetal1", 173.28, 656.38], ["TopMetal1", 173.28, 611.02], ["TopMetal1", 173.28, 565.66], ["TopMetal1", 173.28, 520.30], ["TopMetal1", 173.28, 474.94], ["TopMetal1", 173.28, 429.58], ["TopMetal1", 173.28, 384.22], ["TopMetal1", 173.28, 338.86], ["TopMetal1", 173.28, 293.50], ["TopMetal1", 173.28, 248.14], ["TopMetal1", 173.28, 202.78], ["TopMetal1", 173.28, 157.42], ["TopMetal1", 173.28, 112.06], ["TopMetal1", 173.28, 66.70], ["TopMetal1", 173.28, 21.34], ["TopMetal1", 223.68, 747.10], ["TopMetal1", 223.68, 701.74], ["TopMetal1", 223.68, 656.38], ["TopMetal1", 223.68, 611.02], ["TopMetal1", 223.68, 565.66], ["TopMetal1", 223.68, 520.30], ["TopMetal1", 223.68, 474.94], ["TopMetal1", 223.68, 429.58], ["TopMetal1", 223.68, 384.22], ["TopMetal1", 223.68, 338.86], ["TopMetal1", 223.68, 293.50], ["TopMetal1", 223.68, 248.14], ["TopMetal1", 223.68, 202.78], ["TopMetal1", 223.68, 157.42], ["TopMetal1", 223.68, 112.06], ["TopMetal1", 223.68, 66.70], ["TopMetal1", 223.68, 21.34], ["TopMetal1", 274.08, 747.10], ["TopMetal1", 274.08, 701.74], ["TopMetal1", 274.08, 656.38], ["TopMetal1", 274.08, 611.02], ["TopMetal1", 274.08, 565.66], ["TopMetal1", 274.08, 520.30], ["TopMetal1", 274.08, 474.94], ["TopMetal1", 274.08, 429.58], ["TopMetal1", 274.08, 384.22], ["TopMetal1", 274.08, 338.86], ["TopMetal1", 274.08, 293.50], ["TopMetal1", 274.08, 248.14], ["TopMetal1", 274.08, 202.78], ["TopMetal1", 274.08, 157.42], ["TopMetal1", 274.08, 112.06], ["TopMetal1", 274.08, 66.70], ["TopMetal1", 274.08, 21.34], ["TopMetal1", 324.48, 747.10], ["TopMetal1", 324.48, 701.74], ["TopMetal1", 324.48, 656.38], ["TopMetal1", 324.48, 611.02], ["TopMetal1", 324.48, 565.66], ["TopMetal1", 324.48, 520.30], ["TopMetal1", 324.48, 474.94], ["TopMetal1", 324.48, 429.58], ["TopMetal1", 324.48, 384.22], ["TopMetal1", 324.48, 338.86], ["TopMetal1", 324.48, 293.50], ["TopMetal1", 324.48, 248.14], ["TopMetal1", 324.48, 202.78], ["TopMetal1", 324.48, 157.42], ["TopMetal1", 324.48, 112.06], ["TopMetal1", 324.48, 66.70], ["TopMetal1", 324.48, 21.34], ["TopMetal1", 374.88, 747.10], ["TopMetal1", 374.88, 701.74], ["TopMetal1", 374.88, 656.38], ["TopMetal1", 374.88, 611.02], ["TopMetal1", 374.88, 565.66], ["TopMetal1", 374.88, 520.30], ["TopMetal1", 374.88, 474.94], ["TopMetal1", 374.88, 429.58], ["TopMetal1", 374.88, 384.22], ["TopMetal1", 374.88, 338.86], ["TopMetal1", 374.88, 293.50], ["TopMetal1", 374.88, 248.14], ["TopMetal1", 374.88, 202.78], ["TopMetal1", 374.88, 157.42], ["TopMetal1", 374.88, 112.06], ["TopMetal1", 374.88, 66.70], ["TopMetal1", 374.88, 21.34], ["TopMetal1", 425.28, 747.10], ["TopMetal1", 425.28, 701.74], ["TopMetal1", 425.28, 656.38], ["TopMetal1", 425.28, 611.02], ["TopMetal1", 425.28, 565.66], ["TopMetal1", 425.28, 520.30], ["TopMetal1", 425.28, 474.94], ["TopMetal1", 425.28, 429.58], ["TopMetal1", 425.28, 384.22], ["TopMetal1", 425.28, 338.86], ["TopMetal1", 425.28, 293.50], ["TopMetal1", 425.28, 248.14], ["TopMetal1", 425.28, 202.78], ["TopMetal1", 425.28, 157.42], ["TopMetal1", 425.28, 112.06], ["TopMetal1", 425.28, 66.70], ["TopMetal1", 425.28, 21.34], ["TopMetal1", 475.68, 747.10], ["TopMetal1", 475.68, 701.74], ["TopMetal1", 475.68, 656.38], ["TopMetal1", 475.68, 611.02], ["TopMetal1", 475.68, 565.66], ["TopMetal1", 475.68, 520.30], ["TopMetal1", 475.68, 474.94], ["TopMetal1", 475.68, 429.58], ["TopMetal1", 475.68, 384.22], ["TopMetal1", 475.68, 338.86], ["TopMetal1", 475.68, 293.50], ["TopMetal1", 475.68, 248.14], ["TopMetal1", 475.68, 202.78], ["TopMetal1", 475.68, 157.42], ["TopMetal1", 475.68, 112.06], ["TopMetal1", 475.68, 66.70], ["TopMetal1", 475.68, 21.34], ["TopMetal1", 526.08, 747.10], ["TopMetal1", 526.08, 701.74], ["TopMetal1", 526.08, 656.38], ["TopMetal1", 526.08, 611.02], ["TopMetal1", 526.08, 565.66], ["TopMetal1", 526.08, 520.30], ["TopMetal1", 526.08, 474.94], ["TopMetal1", 526.08, 429.58], ["TopMetal1", 526.08, 384.22], ["TopMetal1", 526.08, 338.86], ["TopMetal1", 526.08, 293.50], ["TopMetal1", 526.08, 248.14], ["TopMetal1", 526.08, 202.78], ["TopMetal1", 526.08, 157.42], ["TopMetal1", 526.08, 112.06], ["TopMetal1", 526.08, 66.70], ["TopMetal1", 526.08, 21.34], ["TopMetal1", 576.48, 747.10], ["TopMetal1", 576.48, 701.74], ["TopMetal1", 576.48, 656.38], ["TopMetal1", 576.48, 611.02], ["TopMetal1", 576.48, 565.66], ["TopMetal1", 576.48, 520.30], ["TopMetal1", 576.48, 474.94], ["TopMetal1", 576.48, 429.58], ["TopMetal1", 576.48, 384.22], ["TopMetal1", 576.48, 338.86], ["TopMetal1", 576.48, 293.50], ["TopMetal1", 576.48, 248.14], ["TopMetal1", 576.48, 202.78], ["TopMetal1", 576.48, 157.42], ["TopMetal1", 576.48, 112.06], ["TopMetal1", 576.48, 66.70], ["TopMetal1", 576.48, 21.34], ["TopMetal1", 626.88, 747.10], ["TopMetal1", 626.88, 701.74], ["TopMetal1", 626.88, 656.38], ["TopMetal1", 626.88, 611.02], ["TopMetal1", 626.88, 565.66], ["TopMetal1", 626.88, 520.30], ["TopMetal1", 626.88, 474.94], ["TopMetal1", 626.88, 429.58], ["TopMetal1", 626.88, 384.22], ["TopMetal1", 626.88, 338.86], ["TopMetal1", 626.88, 293.50], ["TopMetal1", 626.88, 248.14], ["TopMetal1", 626.88, 202.78], ["TopMetal1", 626.88, 157.42], ["TopMetal1", 626.88, 112.06], ["TopMetal1", 626.88, 66.70], ["TopMetal1", 626.88, 21.34], ["TopMetal1", 677.28, 747.10], ["TopMetal1", 677.28, 701.74], ["TopMetal1", 677.28, 656.38], ["TopMetal1", 677.28, 611.02], ["TopMetal1", 677.28, 565.66], ["TopMetal1", 677.28, 520.30], ["TopMetal1", 677.28, 474.94], ["TopMetal1", 677.28, 429.58], ["TopMetal1", 677.28, 384.22], ["TopMetal1", 677.28, 338.86], ["TopMetal1", 677.28, 293.50], ["TopMetal1", 677.28, 248.14], ["TopMetal1", 677.28, 202.78], ["TopMetal1", 677.28, 157.42], ["TopMetal1", 677.28, 112.06], ["TopMetal1", 677.28, 66.70], ["TopMetal1", 677.28, 21.34], ["TopMetal1", 727.68, 747.10], ["TopMetal1", 727.68, 701.74], ["TopMetal1", 727.68, 656.38], ["TopMetal1", 727.68, 611.02], ["TopMetal1", 727.68, 565.66], ["TopMetal1", 727.68, 520.30], ["TopMetal1", 727.68, 474.94], ["TopMetal1", 727.68, 429.58], ["TopMetal1", 727.68, 384.22], ["TopMetal1", 727.68, 338.86], ["TopMetal1", 727.68, 293.50], ["TopMetal1", 727.68, 248.14], ["TopMetal1", 727.68, 202.78], ["TopMetal1", 727.68, 157.42], ["TopMetal1", 727.68, 112.06], ["TopMetal1", 727.68, 66.70], ["TopMetal1", 727.68, 21.34]]

[files]
synth = "build/vfe_slice/1_synth.v"
odb = "build/vfe_slice/6_final.odb"
gds = "build/vfe_slice/6_final.gds"

# Own checks
[[fault]]
name = "aged_table_value"
build = '''perl -pi -e '$n++ if /cell_rise/; if ($n && !$done && s/^(\s*")[0-9.]+/${1}0.5/) { $done = 1 }' build/longlife/sg13g2_stdcell_slow_1p08V_125C_aged.lib'''
command = "python3 scripts/check_longlife.py"
says = "is not 1.08 times the kit's"
