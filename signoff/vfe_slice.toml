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
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
sources.VDD = [["TopMetal1", 47.28, 773.56], ["TopMetal1", 47.28, 728.20], ["TopMetal1", 47.28, 682.84], ["TopMetal1", 47.28, 637.48], ["TopMetal1", 47.28, 592.12], ["TopMetal1", 47.28, 546.76], ["TopMetal1", 47.28, 501.40], ["TopMetal1", 47.28, 456.04], ["TopMetal1", 47.28, 410.68], ["TopMetal1", 47.28, 365.32], ["TopMetal1", 47.28, 319.96], ["TopMetal1", 47.28, 274.60], ["TopMetal1", 47.28, 229.24], ["TopMetal1", 47.28, 183.88], ["TopMetal1", 47.28, 138.52], ["TopMetal1", 47.28, 93.16], ["TopMetal1", 47.28, 47.80], ["TopMetal1", 47.28, 2.44], ["TopMetal1", 97.68, 773.56], ["TopMetal1", 97.68, 728.20], ["TopMetal1", 97.68, 682.84], ["TopMetal1", 97.68, 637.48], ["TopMetal1", 97.68, 592.12], ["TopMetal1", 97.68, 546.76], ["TopMetal1", 97.68, 501.40], ["TopMetal1", 97.68, 456.04], ["TopMetal1", 97.68, 410.68], ["TopMetal1", 97.68, 365.32], ["TopMetal1", 97.68, 319.96], ["TopMetal1", 97.68, 274.60], ["TopMetal1", 97.68, 229.24], ["TopMetal1", 97.68, 183.88], ["TopMetal1", 97.68, 138.52], ["TopMetal1", 97.68, 93.16], ["TopMetal1", 97.68, 47.80], ["TopMetal1", 97.68, 2.44], ["TopMetal1", 148.08, 773.56], ["TopMetal1", 148.08, 728.20], ["TopMetal1", 148.08, 682.84], ["TopMetal1", 148.08, 637.48], ["TopMetal1", 148.08, 592.12], ["TopMetal1", 148.08, 546.76], ["TopMetal1", 148.08, 501.40], ["TopMetal1", 148.08, 456.04], ["TopMetal1", 148.08, 410.68], ["TopMetal1", 148.08, 365.32], ["TopMetal1", 148.08, 319.96], ["TopMetal1", 148.08, 274.60], ["TopMetal1", 148.08, 229.24], ["TopMetal1", 148.08, 183.88], ["TopMetal1", 148.08, 138.52], ["TopMetal1", 148.08, 93.16], ["TopMetal1", 148.08, 47.80], ["TopMetal1", 148.08, 2.44], ["TopMetal1", 198.48, 773.56], ["TopMetal1", 198.48, 728.20], ["TopMetal1", 198.48, 682.84], ["TopMetal1", 198.48, 637.48], ["TopMetal1", 198.48, 592.12], ["TopMetal1", 198.48, 546.76], ["TopMetal1", 198.48, 501.40], ["TopMetal1", 198.48, 456.04], ["TopMetal1", 198.48, 410.68], ["TopMetal1", 198.48, 365.32], ["TopMetal1", 198.48, 319.96], ["TopMetal1", 198.48, 274.60], ["TopMetal1", 198.48, 229.24], ["TopMetal1", 198.48, 183.88], ["TopMetal1", 198.48, 138.52], ["TopMetal1", 198.48, 93.16], ["TopMetal1", 198.48, 47.80], ["TopMetal1", 198.48, 2.44], ["TopMetal1", 248.88, 773.56], ["TopMetal1", 248.88, 728.20], ["TopMetal1", 248.88, 682.84], ["TopMetal1", 248.88, 637.48], ["TopMetal1", 248.88, 592.12], ["TopMetal1", 248.88, 546.76], ["TopMetal1", 248.88, 501.40], ["TopMetal1", 248.88, 456.04], ["TopMetal1", 248.88, 410.68], ["TopMetal1", 248.88, 365.32], ["TopMetal1", 248.88, 319.96], ["TopMetal1", 248.88, 274.60], ["TopMetal1", 248.88, 229.24], ["TopMetal1", 248.88, 183.88], ["TopMetal1", 248.88, 138.52], ["TopMetal1", 248.88, 93.16], ["TopMetal1", 248.88, 47.80], ["TopMetal1", 248.88, 2.44], ["TopMetal1", 299.28, 773.56], ["TopMetal1", 299.28, 728.20], ["TopMetal1", 299.28, 682.84], ["TopMetal1", 299.28, 637.48], ["TopMetal1", 299.28, 592.12], ["TopMetal1", 299.28, 546.76], ["TopMetal1", 299.28, 501.40], ["TopMetal1", 299.28, 456.04], ["TopMetal1", 299.28, 410.68], ["TopMetal1", 299.28, 365.32], ["TopMetal1", 299.28, 319.96], ["TopMetal1", 299.28, 274.60], ["TopMetal1", 299.28, 229.24], ["TopMetal1", 299.28, 183.88], ["TopMetal1", 299.28, 138.52], ["TopMetal1", 299.28, 93.16], ["TopMetal1", 299.28, 47.80], ["TopMetal1", 299.28, 2.44], ["TopMetal1", 349.68, 773.56], ["TopMetal1", 349.68, 728.20], ["TopMetal1", 349.68, 682.84], ["TopMetal1", 349.68, 637.48], ["TopMetal1", 349.68, 592.12], ["TopMetal1", 349.68, 546.76], ["TopMetal1", 349.68, 501.40], ["TopMetal1", 349.68, 456.04], ["TopMetal1", 349.68, 410.68], ["TopMetal1", 349.68, 365.32], ["TopMetal1", 349.68, 319.96], ["TopMetal1", 349.68, 274.60], ["TopMetal1", 349.68, 229.24], ["TopMetal1", 349.68, 183.88], ["TopMetal1", 349.68, 138.52], ["TopMetal1", 349.68, 93.16], ["TopMetal1", 349.68, 47.80], ["TopMetal1", 349.68, 2.44], ["TopMetal1", 400.08, 773.56], ["TopMetal1", 400.08, 728.20], ["TopMetal1", 400.08, 682.84], ["TopMetal1", 400.08, 637.48], ["TopMetal1", 400.08, 592.12], ["TopMetal1", 400.08, 546.76], ["TopMetal1", 400.08, 501.40], ["TopMetal1", 400.08, 456.04], ["TopMetal1", 400.08, 410.68], ["TopMetal1", 400.08, 365.32], ["TopMetal1", 400.08, 319.96], ["TopMetal1", 400.08, 274.60], ["TopMetal1", 400.08, 229.24], ["TopMetal1", 400.08, 183.88], ["TopMetal1", 400.08, 138.52], ["TopMetal1", 400.08, 93.16], ["TopMetal1", 400.08, 47.80], ["TopMetal1", 400.08, 2.44], ["TopMetal1", 450.48, 773.56], ["TopMetal1", 450.48, 728.20], ["TopMetal1", 450.48, 682.84], ["TopMetal1", 450.48, 637.48], ["TopMetal1", 450.48, 592.12], ["TopMetal1", 450.48, 546.76], ["TopMetal1", 450.48, 501.40], ["TopMetal1", 450.48, 456.04], ["TopMetal1", 450.48, 410.68], ["TopMetal1", 450.48, 365.32], ["TopMetal1", 450.48, 319.96], ["TopMetal1", 450.48, 274.60], ["TopMetal1", 450.48, 229.24], ["TopMetal1", 450.48, 183.88], ["TopMetal1", 450.48, 138.52], ["TopMetal1", 450.48, 93.16], ["TopMetal1", 450.48, 47.80], ["TopMetal1", 450.48, 2.44], ["TopMetal1", 500.88, 773.56], ["TopMetal1", 500.88, 728.20], ["TopMetal1", 500.88, 682.84], ["TopMetal1", 500.88, 637.48], ["TopMetal1", 500.88, 592.12], ["TopMetal1", 500.88, 546.76], ["TopMetal1", 500.88, 501.40], ["TopMetal1", 500.88, 456.04], ["TopMetal1", 500.88, 410.68], ["TopMetal1", 500.88, 365.32], ["TopMetal1", 500.88, 319.96], ["TopMetal1", 500.88, 274.60], ["TopMetal1", 500.88, 229.24], ["TopMetal1", 500.88, 183.88], ["TopMetal1", 500.88, 138.52], ["TopMetal1", 500.88, 93.16], ["TopMetal1", 500.88, 47.80], ["TopMetal1", 500.88, 2.44], ["TopMetal1", 551.28, 773.56], ["TopMetal1", 551.28, 728.20], ["TopMetal1", 551.28, 682.84], ["TopMetal1", 551.28, 637.48], ["TopMetal1", 551.28, 592.12], ["TopMetal1", 551.28, 546.76], ["TopMetal1", 551.28, 501.40], ["TopMetal1", 551.28, 456.04], ["TopMetal1", 551.28, 410.68], ["TopMetal1", 551.28, 365.32], ["TopMetal1", 551.28, 319.96], ["TopMetal1", 551.28, 274.60], ["TopMetal1", 551.28, 229.24], ["TopMetal1", 551.28, 183.88], ["TopMetal1", 551.28, 138.52], ["TopMetal1", 551.28, 93.16], ["TopMetal1", 551.28, 47.80], ["TopMetal1", 551.28, 2.44], ["TopMetal1", 601.68, 773.56], ["TopMetal1", 601.68, 728.20], ["TopMetal1", 601.68, 682.84], ["TopMetal1", 601.68, 637.48], ["TopMetal1", 601.68, 592.12], ["TopMetal1", 601.68, 546.76], ["TopMetal1", 601.68, 501.40], ["TopMetal1", 601.68, 456.04], ["TopMetal1", 601.68, 410.68], ["TopMetal1", 601.68, 365.32], ["TopMetal1", 601.68, 319.96], ["TopMetal1", 601.68, 274.60], ["TopMetal1", 601.68, 229.24], ["TopMetal1", 601.68, 183.88], ["TopMetal1", 601.68, 138.52], ["TopMetal1", 601.68, 93.16], ["TopMetal1", 601.68, 47.80], ["TopMetal1", 601.68, 2.44], ["TopMetal1", 652.08, 773.56], ["TopMetal1", 652.08, 728.20], ["TopMetal1", 652.08, 682.84], ["TopMetal1", 652.08, 637.48], ["TopMetal1", 652.08, 592.12], ["TopMetal1", 652.08, 546.76], ["TopMetal1", 652.08, 501.40], ["TopMetal1", 652.08, 456.04], ["TopMetal1", 652.08, 410.68], ["TopMetal1", 652.08, 365.32], ["TopMetal1", 652.08, 319.96], ["TopMetal1", 652.08, 274.60], ["TopMetal1", 652.08, 229.24], ["TopMetal1", 652.08, 183.88], ["TopMetal1", 652.08, 138.52], ["TopMetal1", 652.08, 93.16], ["TopMetal1", 652.08, 47.80], ["TopMetal1", 652.08, 2.44], ["TopMetal1", 702.48, 773.56], ["TopMetal1", 702.48, 728.20], ["TopMetal1", 702.48, 682.84], ["TopMetal1", 702.48, 637.48], ["TopMetal1", 702.48, 592.12], ["TopMetal1", 702.48, 546.76], ["TopMetal1", 702.48, 501.40], ["TopMetal1", 702.48, 456.04], ["TopMetal1", 702.48, 410.68], ["TopMetal1", 702.48, 365.32], ["TopMetal1", 702.48, 319.96], ["TopMetal1", 702.48, 274.60], ["TopMetal1", 702.48, 229.24], ["TopMetal1", 702.48, 183.88], ["TopMetal1", 702.48, 138.52], ["TopMetal1", 702.48, 93.16], ["TopMetal1", 702.48, 47.80], ["TopMetal1", 702.48, 2.44], ["TopMetal1", 752.88, 773.56], ["TopMetal1", 752.88, 728.20], ["TopMetal1", 752.88, 682.84], ["TopMetal1", 752.88, 637.48], ["TopMetal1", 752.88, 592.12], ["TopMetal1", 752.88, 546.76], ["TopMetal1", 752.88, 501.40], ["TopMetal1", 752.88, 456.04], ["TopMetal1", 752.88, 410.68], ["TopMetal1", 752.88, 365.32], ["TopMetal1", 752.88, 319.96], ["TopMetal1", 752.88, 274.60], ["TopMetal1", 752.88, 229.24], ["TopMetal1", 752.88, 183.88], ["TopMetal1", 752.88, 138.52], ["TopMetal1", 752.88, 93.16], ["TopMetal1", 752.88, 47.80], ["TopMetal1", 752.88, 2.44]]
sources.VSS = [["TopMetal1", 22.08, 796.24], ["TopMetal1", 22.08, 750.88], ["TopMetal1", 22.08, 705.52], ["TopMetal1", 22.08, 660.16], ["TopMetal1", 22.08, 614.80], ["TopMetal1", 22.08, 569.44], ["TopMetal1", 22.08, 524.08], ["TopMetal1", 22.08, 478.72], ["TopMetal1", 22.08, 433.36], ["TopMetal1", 22.08, 388.00], ["TopMetal1", 22.08, 342.64], ["TopMetal1", 22.08, 297.28], ["TopMetal1", 22.08, 251.92], ["TopMetal1", 22.08, 206.56], ["TopMetal1", 22.08, 161.20], ["TopMetal1", 22.08, 115.84], ["TopMetal1", 22.08, 70.48], ["TopMetal1", 22.08, 25.12], ["TopMetal1", 72.48, 796.24], ["TopMetal1", 72.48, 750.88], ["TopMetal1", 72.48, 705.52], ["TopMetal1", 72.48, 660.16], ["TopMetal1", 72.48, 614.80], ["TopMetal1", 72.48, 569.44], ["TopMetal1", 72.48, 524.08], ["TopMetal1", 72.48, 478.72], ["TopMetal1", 72.48, 433.36], ["TopMetal1", 72.48, 388.00], ["TopMetal1", 72.48, 342.64], ["TopMetal1", 72.48, 297.28], ["TopMetal1", 72.48, 251.92], ["TopMetal1", 72.48, 206.56], ["TopMetal1", 72.48, 161.20], ["TopMetal1", 72.48, 115.84], ["TopMetal1", 72.48, 70.48], ["TopMetal1", 72.48, 25.12], ["TopMetal1", 122.88, 796.24], ["TopMetal1", 122.88, 750.88], ["TopMetal1", 122.88, 705.52], ["TopMetal1", 122.88, 660.16], ["TopMetal1", 122.88, 614.80], ["TopMetal1", 122.88, 569.44], ["TopMetal1", 122.88, 524.08], ["TopMetal1", 122.88, 478.72], ["TopMetal1", 122.88, 433.36], ["TopMetal1", 122.88, 388.00], ["TopMetal1", 122.88, 342.64], ["TopMetal1", 122.88, 297.28], ["TopMetal1", 122.88, 251.92], ["TopMetal1", 122.88, 206.56], ["TopMetal1", 122.88, 161.20], ["TopMetal1", 122.88, 115.84], ["TopMetal1", 122.88, 70.48], ["TopMetal1", 122.88, 25.12], ["TopMetal1", 173.28, 796.24], ["TopMetal1", 173.28, 750.88], ["TopMetal1", 173.28, 705.52], ["TopMetal1", 173.28, 660.16], ["TopMetal1", 173.28, 614.80], ["TopMetal1", 173.28, 569.44], ["TopMetal1", 173.28, 524.08], ["TopMetal1", 173.28, 478.72], ["TopMetal1", 173.28, 433.36], ["TopMetal1", 173.28, 388.00], ["TopMetal1", 173.28, 342.64], ["TopMetal1", 173.28, 297.28], ["TopMetal1", 173.28, 251.92], ["TopMetal1", 173.28, 206.56], ["TopMetal1", 173.28, 161.20], ["TopMetal1", 173.28, 115.84], ["TopMetal1", 173.28, 70.48], ["TopMetal1", 173.28, 25.12], ["TopMetal1", 223.68, 796.24], ["TopMetal1", 223.68, 750.88], ["TopMetal1", 223.68, 705.52], ["TopMetal1", 223.68, 660.16], ["TopMetal1", 223.68, 614.80], ["TopMetal1", 223.68, 569.44], ["TopMetal1", 223.68, 524.08], ["TopMetal1", 223.68, 478.72], ["TopMetal1", 223.68, 433.36], ["TopMetal1", 223.68, 388.00], ["TopMetal1", 223.68, 342.64], ["TopMetal1", 223.68, 297.28], ["TopMetal1", 223.68, 251.92], ["TopMetal1", 223.68, 206.56], ["TopMetal1", 223.68, 161.20], ["TopMetal1", 223.68, 115.84], ["TopMetal1", 223.68, 70.48], ["TopMetal1", 223.68, 25.12], ["TopMetal1", 274.08, 796.24], ["TopMetal1", 274.08, 750.88], ["TopMetal1", 274.08, 705.52], ["TopMetal1", 274.08, 660.16], ["TopMetal1", 274.08, 614.80], ["TopMetal1", 274.08, 569.44], ["TopMetal1", 274.08, 524.08], ["TopMetal1", 274.08, 478.72], ["TopMetal1", 274.08, 433.36], ["TopMetal1", 274.08, 388.00], ["TopMetal1", 274.08, 342.64], ["TopMetal1", 274.08, 297.28], ["TopMetal1", 274.08, 251.92], ["TopMetal1", 274.08, 206.56], ["TopMetal1", 274.08, 161.20], ["TopMetal1", 274.08, 115.84], ["TopMetal1", 274.08, 70.48], ["TopMetal1", 274.08, 25.12], ["TopMetal1", 324.48, 796.24], ["TopMetal1", 324.48, 750.88], ["TopMetal1", 324.48, 705.52], ["TopMetal1", 324.48, 660.16], ["TopMetal1", 324.48, 614.80], ["TopMetal1", 324.48, 569.44], ["TopMetal1", 324.48, 524.08], ["TopMetal1", 324.48, 478.72], ["TopMetal1", 324.48, 433.36], ["TopMetal1", 324.48, 388.00], ["TopMetal1", 324.48, 342.64], ["TopMetal1", 324.48, 297.28], ["TopMetal1", 324.48, 251.92], ["TopMetal1", 324.48, 206.56], ["TopMetal1", 324.48, 161.20], ["TopMetal1", 324.48, 115.84], ["TopMetal1", 324.48, 70.48], ["TopMetal1", 324.48, 25.12], ["TopMetal1", 374.88, 796.24], ["TopMetal1", 374.88, 750.88], ["TopMetal1", 374.88, 705.52], ["TopMetal1", 374.88, 660.16], ["TopMetal1", 374.88, 614.80], ["TopMetal1", 374.88, 569.44], ["TopMetal1", 374.88, 524.08], ["TopMetal1", 374.88, 478.72], ["TopMetal1", 374.88, 433.36], ["TopMetal1", 374.88, 388.00], ["TopMetal1", 374.88, 342.64], ["TopMetal1", 374.88, 297.28], ["TopMetal1", 374.88, 251.92], ["TopMetal1", 374.88, 206.56], ["TopMetal1", 374.88, 161.20], ["TopMetal1", 374.88, 115.84], ["TopMetal1", 374.88, 70.48], ["TopMetal1", 374.88, 25.12], ["TopMetal1", 425.28, 796.24], ["TopMetal1", 425.28, 750.88], ["TopMetal1", 425.28, 705.52], ["TopMetal1", 425.28, 660.16], ["TopMetal1", 425.28, 614.80], ["TopMetal1", 425.28, 569.44], ["TopMetal1", 425.28, 524.08], ["TopMetal1", 425.28, 478.72], ["TopMetal1", 425.28, 433.36], ["TopMetal1", 425.28, 388.00], ["TopMetal1", 425.28, 342.64], ["TopMetal1", 425.28, 297.28], ["TopMetal1", 425.28, 251.92], ["TopMetal1", 425.28, 206.56], ["TopMetal1", 425.28, 161.20], ["TopMetal1", 425.28, 115.84], ["TopMetal1", 425.28, 70.48], ["TopMetal1", 425.28, 25.12], ["TopMetal1", 475.68, 796.24], ["TopMetal1", 475.68, 750.88], ["TopMetal1", 475.68, 705.52], ["TopMetal1", 475.68, 660.16], ["TopMetal1", 475.68, 614.80], ["TopMetal1", 475.68, 569.44], ["TopMetal1", 475.68, 524.08], ["TopMetal1", 475.68, 478.72], ["TopMetal1", 475.68, 433.36], ["TopMetal1", 475.68, 388.00], ["TopMetal1", 475.68, 342.64], ["TopMetal1", 475.68, 297.28], ["TopMetal1", 475.68, 251.92], ["TopMetal1", 475.68, 206.56], ["TopMetal1", 475.68, 161.20], ["TopMetal1", 475.68, 115.84], ["TopMetal1", 475.68, 70.48], ["TopMetal1", 475.68, 25.12], ["TopMetal1", 526.08, 796.24], ["TopMetal1", 526.08, 750.88], ["TopMetal1", 526.08, 705.52], ["TopMetal1", 526.08, 660.16], ["TopMetal1", 526.08, 614.80], ["TopMetal1", 526.08, 569.44], ["TopMetal1", 526.08, 524.08], ["TopMetal1", 526.08, 478.72], ["TopMetal1", 526.08, 433.36], ["TopMetal1", 526.08, 388.00], ["TopMetal1", 526.08, 342.64], ["TopMetal1", 526.08, 297.28], ["TopMetal1", 526.08, 251.92], ["TopMetal1", 526.08, 206.56], ["TopMetal1", 526.08, 161.20], ["TopMetal1", 526.08, 115.84], ["TopMetal1", 526.08, 70.48], ["TopMetal1", 526.08, 25.12], ["TopMetal1", 576.48, 796.24], ["TopMetal1", 576.48, 750.88], ["TopMetal1", 576.48, 705.52], ["TopMetal1", 576.48, 660.16], ["TopMetal1", 576.48, 614.80], ["TopMetal1", 576.48, 569.44], ["TopMetal1", 576.48, 524.08], ["TopMetal1", 576.48, 478.72], ["TopMetal1", 576.48, 433.36], ["TopMetal1", 576.48, 388.00], ["TopMetal1", 576.48, 342.64], ["TopMetal1", 576.48, 297.28], ["TopMetal1", 576.48, 251.92], ["TopMetal1", 576.48, 206.56], ["TopMetal1", 576.48, 161.20], ["TopMetal1", 576.48, 115.84], ["TopMetal1", 576.48, 70.48], ["TopMetal1", 576.48, 25.12], ["TopMetal1", 626.88, 796.24], ["TopMetal1", 626.88, 750.88], ["TopMetal1", 626.88, 705.52], ["TopMetal1", 626.88, 660.16], ["TopMetal1", 626.88, 614.80], ["TopMetal1", 626.88, 569.44], ["TopMetal1", 626.88, 524.08], ["TopMetal1", 626.88, 478.72], ["TopMetal1", 626.88, 433.36], ["TopMetal1", 626.88, 388.00], ["TopMetal1", 626.88, 342.64], ["TopMetal1", 626.88, 297.28], ["TopMetal1", 626.88, 251.92], ["TopMetal1", 626.88, 206.56], ["TopMetal1", 626.88, 161.20], ["TopMetal1", 626.88, 115.84], ["TopMetal1", 626.88, 70.48], ["TopMetal1", 626.88, 25.12], ["TopMetal1", 677.28, 796.24], ["TopMetal1", 677.28, 750.88], ["TopMetal1", 677.28, 705.52], ["TopMetal1", 677.28, 660.16], ["TopMetal1", 677.28, 614.80], ["TopMetal1", 677.28, 569.44], ["TopMetal1", 677.28, 524.08], ["TopMetal1", 677.28, 478.72], ["TopMetal1", 677.28, 433.36], ["TopMetal1", 677.28, 388.00], ["TopMetal1", 677.28, 342.64], ["TopMetal1", 677.28, 297.28], ["TopMetal1", 677.28, 251.92], ["TopMetal1", 677.28, 206.56], ["TopMetal1", 677.28, 161.20], ["TopMetal1", 677.28, 115.84], ["TopMetal1", 677.28, 70.48], ["TopMetal1", 677.28, 25.12], ["TopMetal1", 727.68, 796.24], ["TopMetal1", 727.68, 750.88], ["TopMetal1", 727.68, 705.52], ["TopMetal1", 727.68, 660.16], ["TopMetal1", 727.68, 614.80], ["TopMetal1", 727.68, 569.44], ["TopMetal1", 727.68, 524.08], ["TopMetal1", 727.68, 478.72], ["TopMetal1", 727.68, 433.36], ["TopMetal1", 727.68, 388.00], ["TopMetal1", 727.68, 342.64], ["TopMetal1", 727.68, 297.28], ["TopMetal1", 727.68, 251.92], ["TopMetal1", 727.68, 206.56], ["TopMetal1", 727.68, 161.20], ["TopMetal1", 727.68, 115.84], ["TopMetal1", 727.68, 70.48], ["TopMetal1", 727.68, 25.12], ["TopMetal1", 778.08, 796.24], ["TopMetal1", 778.08, 750.88], ["TopMetal1", 778.08, 705.52], ["TopMetal1", 778.08, 660.16], ["TopMetal1", 778.08, 614.80], ["TopMetal1", 778.08, 569.44], ["TopMetal1", 778.08, 524.08], ["TopMetal1", 778.08, 478.72], ["TopMetal1", 778.08, 433.36], ["TopMetal1", 778.08, 388.00], ["TopMetal1", 778.08, 342.64], ["TopMetal1", 778.08, 297.28], ["TopMetal1", 778.08, 251.92], ["TopMetal1", 778.08, 206.56], ["TopMetal1", 778.08, 161.20], ["TopMetal1", 778.08, 115.84], ["TopMetal1", 778.08, 70.48], ["TopMetal1", 778.08, 25.12]]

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
