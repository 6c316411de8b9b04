include = "signoff/vfe_slice.limits.toml"
design = "designs/vfe_slice.json"

# Corners
# The slow corner is the kit's slow library aged for 15 years, written by scripts/longlife_setup.py.
[[corner]]
name = "slow_1p08V_125C_aged"
lib = ["build/longlife/sg13g2_stdcell_slow_1p08V_125C_aged.lib"]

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
sources.VDD = [["TopMetal1", 47.28, 939.88], ["TopMetal1", 47.28, 894.52], ["TopMetal1", 47.28, 849.16], ["TopMetal1", 47.28, 803.80], ["TopMetal1", 47.28, 758.44], ["TopMetal1", 47.28, 713.08], ["TopMetal1", 47.28, 667.72], ["TopMetal1", 47.28, 622.36], ["TopMetal1", 47.28, 577.00], ["TopMetal1", 47.28, 531.64], ["TopMetal1", 47.28, 486.28], ["TopMetal1", 47.28, 440.92], ["TopMetal1", 47.28, 395.56], ["TopMetal1", 47.28, 350.20], ["TopMetal1", 47.28, 304.84], ["TopMetal1", 47.28, 259.48], ["TopMetal1", 47.28, 214.12], ["TopMetal1", 47.28, 168.76], ["TopMetal1", 47.28, 123.40], ["TopMetal1", 47.28, 78.04], ["TopMetal1", 47.28, 32.68], ["TopMetal1", 97.68, 939.88], ["TopMetal1", 97.68, 894.52], ["TopMetal1", 97.68, 849.16], ["TopMetal1", 97.68, 803.80], ["TopMetal1", 97.68, 758.44], ["TopMetal1", 97.68, 713.08], ["TopMetal1", 97.68, 667.72], ["TopMetal1", 97.68, 622.36], ["TopMetal1", 97.68, 577.00], ["TopMetal1", 97.68, 531.64], ["TopMetal1", 97.68, 486.28], ["TopMetal1", 97.68, 440.92], ["TopMetal1", 97.68, 395.56], ["TopMetal1", 97.68, 350.20], ["TopMetal1", 97.68, 304.84], ["TopMetal1", 97.68, 259.48], ["TopMetal1", 97.68, 214.12], ["TopMetal1", 97.68, 168.76], ["TopMetal1", 97.68, 123.40], ["TopMetal1", 97.68, 78.04], ["TopMetal1", 97.68, 32.68], ["TopMetal1", 148.08, 939.88], ["TopMetal1", 148.08, 894.52], ["TopMetal1", 148.08, 849.16], ["TopMetal1", 148.08, 803.80], ["TopMetal1", 148.08, 758.44], ["TopMetal1", 148.08, 713.08], ["TopMetal1", 148.08, 667.72], ["TopMetal1", 148.08, 622.36], ["TopMetal1", 148.08, 577.00], ["TopMetal1", 148.08, 531.64], ["TopMetal1", 148.08, 486.28], ["TopMetal1", 148.08, 440.92], ["TopMetal1", 148.08, 395.56], ["TopMetal1", 148.08, 350.20], ["TopMetal1", 148.08, 304.84], ["TopMetal1", 148.08, 259.48], ["TopMetal1", 148.08, 214.12], ["TopMetal1", 148.08, 168.76], ["TopMetal1", 148.08, 123.40], ["TopMetal1", 148.08, 78.04], ["TopMetal1", 148.08, 32.68], ["TopMetal1", 198.48, 939.88], ["TopMetal1", 198.48, 894.52], ["TopMetal1", 198.48, 849.16], ["TopMetal1", 198.48, 803.80], ["TopMetal1", 198.48, 758.44], ["TopMetal1", 198.48, 713.08], ["TopMetal1", 198.48, 667.72], ["TopMetal1", 198.48, 622.36], ["TopMetal1", 198.48, 577.00], ["TopMetal1", 198.48, 531.64], ["TopMetal1", 198.48, 486.28], ["TopMetal1", 198.48, 440.92], ["TopMetal1", 198.48, 395.56], ["TopMetal1", 198.48, 350.20], ["TopMetal1", 198.48, 304.84], ["TopMetal1", 198.48, 259.48], ["TopMetal1", 198.48, 214.12], ["TopMetal1", 198.48, 168.76], ["TopMetal1", 198.48, 123.40], ["TopMetal1", 198.48, 78.04], ["TopMetal1", 198.48, 32.68], ["TopMetal1", 248.88, 939.88], ["TopMetal1", 248.88, 894.52], ["TopMetal1", 248.88, 849.16], ["TopMetal1", 248.88, 803.80], ["TopMetal1", 248.88, 758.44], ["TopMetal1", 248.88, 713.08], ["TopMetal1", 248.88, 667.72], ["TopMetal1", 248.88, 622.36], ["TopMetal1", 248.88, 577.00], ["TopMetal1", 248.88, 531.64], ["TopMetal1", 248.88, 486.28], ["TopMetal1", 248.88, 440.92], ["TopMetal1", 248.88, 395.56], ["TopMetal1", 248.88, 350.20], ["TopMetal1", 248.88, 304.84], ["TopMetal1", 248.88, 259.48], ["TopMetal1", 248.88, 214.12], ["TopMetal1", 248.88, 168.76], ["TopMetal1", 248.88, 123.40], ["TopMetal1", 248.88, 78.04], ["TopMetal1", 248.88, 32.68], ["TopMetal1", 299.28, 939.88], ["TopMetal1", 299.28, 894.52], ["TopMetal1", 299.28, 849.16], ["TopMetal1", 299.28, 803.80], ["TopMetal1", 299.28, 758.44], ["TopMetal1", 299.28, 713.08], ["TopMetal1", 299.28, 667.72], ["TopMetal1", 299.28, 622.36], ["TopMetal1", 299.28, 577.00], ["TopMetal1", 299.28, 531.64], ["TopMetal1", 299.28, 486.28], ["TopMetal1", 299.28, 440.92], ["TopMetal1", 299.28, 395.56], ["TopMetal1", 299.28, 350.20], ["TopMetal1", 299.28, 304.84], ["TopMetal1", 299.28, 259.48], ["TopMetal1", 299.28, 214.12], ["TopMetal1", 299.28, 168.76], ["TopMetal1", 299.28, 123.40], ["TopMetal1", 299.28, 78.04], ["TopMetal1", 299.28, 32.68], ["TopMetal1", 349.68, 939.88], ["TopMetal1", 349.68, 894.52], ["TopMetal1", 349.68, 849.16], ["TopMetal1", 349.68, 803.80], ["TopMetal1", 349.68, 758.44], ["TopMetal1", 349.68, 713.08], ["TopMetal1", 349.68, 667.72], ["TopMetal1", 349.68, 622.36], ["TopMetal1", 349.68, 577.00], ["TopMetal1", 349.68, 531.64], ["TopMetal1", 349.68, 486.28], ["TopMetal1", 349.68, 440.92], ["TopMetal1", 349.68, 395.56], ["TopMetal1", 349.68, 350.20], ["TopMetal1", 349.68, 304.84], ["TopMetal1", 349.68, 259.48], ["TopMetal1", 349.68, 214.12], ["TopMetal1", 349.68, 168.76], ["TopMetal1", 349.68, 123.40], ["TopMetal1", 349.68, 78.04], ["TopMetal1", 349.68, 32.68], ["TopMetal1", 400.08, 939.88], ["TopMetal1", 400.08, 894.52], ["TopMetal1", 400.08, 849.16], ["TopMetal1", 400.08, 803.80], ["TopMetal1", 400.08, 758.44], ["TopMetal1", 400.08, 713.08], ["TopMetal1", 400.08, 667.72], ["TopMetal1", 400.08, 622.36], ["TopMetal1", 400.08, 577.00], ["TopMetal1", 400.08, 531.64], ["TopMetal1", 400.08, 486.28], ["TopMetal1", 400.08, 440.92], ["TopMetal1", 400.08, 395.56], ["TopMetal1", 400.08, 350.20], ["TopMetal1", 400.08, 304.84], ["TopMetal1", 400.08, 259.48], ["TopMetal1", 400.08, 214.12], ["TopMetal1", 400.08, 168.76], ["TopMetal1", 400.08, 123.40], ["TopMetal1", 400.08, 78.04], ["TopMetal1", 400.08, 32.68], ["TopMetal1", 450.48, 939.88], ["TopMetal1", 450.48, 894.52], ["TopMetal1", 450.48, 849.16], ["TopMetal1", 450.48, 803.80], ["TopMetal1", 450.48, 758.44], ["TopMetal1", 450.48, 713.08], ["TopMetal1", 450.48, 667.72], ["TopMetal1", 450.48, 622.36], ["TopMetal1", 450.48, 577.00], ["TopMetal1", 450.48, 531.64], ["TopMetal1", 450.48, 486.28], ["TopMetal1", 450.48, 440.92], ["TopMetal1", 450.48, 395.56], ["TopMetal1", 450.48, 350.20], ["TopMetal1", 450.48, 304.84], ["TopMetal1", 450.48, 259.48], ["TopMetal1", 450.48, 214.12], ["TopMetal1", 450.48, 168.76], ["TopMetal1", 450.48, 123.40], ["TopMetal1", 450.48, 78.04], ["TopMetal1", 450.48, 32.68], ["TopMetal1", 500.88, 939.88], ["TopMetal1", 500.88, 894.52], ["TopMetal1", 500.88, 849.16], ["TopMetal1", 500.88, 803.80], ["TopMetal1", 500.88, 758.44], ["TopMetal1", 500.88, 713.08], ["TopMetal1", 500.88, 667.72], ["TopMetal1", 500.88, 622.36], ["TopMetal1", 500.88, 577.00], ["TopMetal1", 500.88, 531.64], ["TopMetal1", 500.88, 486.28], ["TopMetal1", 500.88, 440.92], ["TopMetal1", 500.88, 395.56], ["TopMetal1", 500.88, 350.20], ["TopMetal1", 500.88, 304.84], ["TopMetal1", 500.88, 259.48], ["TopMetal1", 500.88, 214.12], ["TopMetal1", 500.88, 168.76], ["TopMetal1", 500.88, 123.40], ["TopMetal1", 500.88, 78.04], ["TopMetal1", 500.88, 32.68], ["TopMetal1", 551.28, 939.88], ["TopMetal1", 551.28, 894.52], ["TopMetal1", 551.28, 849.16], ["TopMetal1", 551.28, 803.80], ["TopMetal1", 551.28, 758.44], ["TopMetal1", 551.28, 713.08], ["TopMetal1", 551.28, 667.72], ["TopMetal1", 551.28, 622.36], ["TopMetal1", 551.28, 577.00], ["TopMetal1", 551.28, 531.64], ["TopMetal1", 551.28, 486.28], ["TopMetal1", 551.28, 440.92], ["TopMetal1", 551.28, 395.56], ["TopMetal1", 551.28, 350.20], ["TopMetal1", 551.28, 304.84], ["TopMetal1", 551.28, 259.48], ["TopMetal1", 551.28, 214.12], ["TopMetal1", 551.28, 168.76], ["TopMetal1", 551.28, 123.40], ["TopMetal1", 551.28, 78.04], ["TopMetal1", 551.28, 32.68], ["TopMetal1", 601.68, 939.88], ["TopMetal1", 601.68, 894.52], ["TopMetal1", 601.68, 849.16], ["TopMetal1", 601.68, 803.80], ["TopMetal1", 601.68, 758.44], ["TopMetal1", 601.68, 713.08], ["TopMetal1", 601.68, 667.72], ["TopMetal1", 601.68, 622.36], ["TopMetal1", 601.68, 577.00], ["TopMetal1", 601.68, 531.64], ["TopMetal1", 601.68, 486.28], ["TopMetal1", 601.68, 440.92], ["TopMetal1", 601.68, 395.56], ["TopMetal1", 601.68, 350.20], ["TopMetal1", 601.68, 304.84], ["TopMetal1", 601.68, 259.48], ["TopMetal1", 601.68, 214.12], ["TopMetal1", 601.68, 168.76], ["TopMetal1", 601.68, 123.40], ["TopMetal1", 601.68, 78.04], ["TopMetal1", 601.68, 32.68], ["TopMetal1", 652.08, 939.88], ["TopMetal1", 652.08, 894.52], ["TopMetal1", 652.08, 849.16], ["TopMetal1", 652.08, 803.80], ["TopMetal1", 652.08, 758.44], ["TopMetal1", 652.08, 713.08], ["TopMetal1", 652.08, 667.72], ["TopMetal1", 652.08, 622.36], ["TopMetal1", 652.08, 577.00], ["TopMetal1", 652.08, 531.64], ["TopMetal1", 652.08, 486.28], ["TopMetal1", 652.08, 440.92], ["TopMetal1", 652.08, 395.56], ["TopMetal1", 652.08, 350.20], ["TopMetal1", 652.08, 304.84], ["TopMetal1", 652.08, 259.48], ["TopMetal1", 652.08, 214.12], ["TopMetal1", 652.08, 168.76], ["TopMetal1", 652.08, 123.40], ["TopMetal1", 652.08, 78.04], ["TopMetal1", 652.08, 32.68], ["TopMetal1", 702.48, 939.88], ["TopMetal1", 702.48, 894.52], ["TopMetal1", 702.48, 849.16], ["TopMetal1", 702.48, 803.80], ["TopMetal1", 702.48, 758.44], ["TopMetal1", 702.48, 713.08], ["TopMetal1", 702.48, 667.72], ["TopMetal1", 702.48, 622.36], ["TopMetal1", 702.48, 577.00], ["TopMetal1", 702.48, 531.64], ["TopMetal1", 702.48, 486.28], ["TopMetal1", 702.48, 440.92], ["TopMetal1", 702.48, 395.56], ["TopMetal1", 702.48, 350.20], ["TopMetal1", 702.48, 304.84], ["TopMetal1", 702.48, 259.48], ["TopMetal1", 702.48, 214.12], ["TopMetal1", 702.48, 168.76], ["TopMetal1", 702.48, 123.40], ["TopMetal1", 702.48, 78.04], ["TopMetal1", 702.48, 32.68], ["TopMetal1", 752.88, 939.88], ["TopMetal1", 752.88, 894.52], ["TopMetal1", 752.88, 849.16], ["TopMetal1", 752.88, 803.80], ["TopMetal1", 752.88, 758.44], ["TopMetal1", 752.88, 713.08], ["TopMetal1", 752.88, 667.72], ["TopMetal1", 752.88, 622.36], ["TopMetal1", 752.88, 577.00], ["TopMetal1", 752.88, 531.64], ["TopMetal1", 752.88, 486.28], ["TopMetal1", 752.88, 440.92], ["TopMetal1", 752.88, 395.56], ["TopMetal1", 752.88, 350.20], ["TopMetal1", 752.88, 304.84], ["TopMetal1", 752.88, 259.48], ["TopMetal1", 752.88, 214.12], ["TopMetal1", 752.88, 168.76], ["TopMetal1", 752.88, 123.40], ["TopMetal1", 752.88, 78.04], ["TopMetal1", 752.88, 32.68], ["TopMetal1", 803.28, 939.88], ["TopMetal1", 803.28, 894.52], ["TopMetal1", 803.28, 849.16], ["TopMetal1", 803.28, 803.80], ["TopMetal1", 803.28, 758.44], ["TopMetal1", 803.28, 713.08], ["TopMetal1", 803.28, 667.72], ["TopMetal1", 803.28, 622.36], ["TopMetal1", 803.28, 577.00], ["TopMetal1", 803.28, 531.64], ["TopMetal1", 803.28, 486.28], ["TopMetal1", 803.28, 440.92], ["TopMetal1", 803.28, 395.56], ["TopMetal1", 803.28, 350.20], ["TopMetal1", 803.28, 304.84], ["TopMetal1", 803.28, 259.48], ["TopMetal1", 803.28, 214.12], ["TopMetal1", 803.28, 168.76], ["TopMetal1", 803.28, 123.40], ["TopMetal1", 803.28, 78.04], ["TopMetal1", 803.28, 32.68], ["TopMetal1", 853.68, 939.88], ["TopMetal1", 853.68, 894.52], ["TopMetal1", 853.68, 849.16], ["TopMetal1", 853.68, 803.80], ["TopMetal1", 853.68, 758.44], ["TopMetal1", 853.68, 713.08], ["TopMetal1", 853.68, 667.72], ["TopMetal1", 853.68, 622.36], ["TopMetal1", 853.68, 577.00], ["TopMetal1", 853.68, 531.64], ["TopMetal1", 853.68, 486.28], ["TopMetal1", 853.68, 440.92], ["TopMetal1", 853.68, 395.56], ["TopMetal1", 853.68, 350.20], ["TopMetal1", 853.68, 304.84], ["TopMetal1", 853.68, 259.48], ["TopMetal1", 853.68, 214.12], ["TopMetal1", 853.68, 168.76], ["TopMetal1", 853.68, 123.40], ["TopMetal1", 853.68, 78.04], ["TopMetal1", 853.68, 32.68], ["TopMetal1", 904.08, 939.88], ["TopMetal1", 904.08, 894.52], ["TopMetal1", 904.08, 849.16], ["TopMetal1", 904.08, 803.80], ["TopMetal1", 904.08, 758.44], ["TopMetal1", 904.08, 713.08], ["TopMetal1", 904.08, 667.72], ["TopMetal1", 904.08, 622.36], ["TopMetal1", 904.08, 577.00], ["TopMetal1", 904.08, 531.64], ["TopMetal1", 904.08, 486.28], ["TopMetal1", 904.08, 440.92], ["TopMetal1", 904.08, 395.56], ["TopMetal1", 904.08, 350.20], ["TopMetal1", 904.08, 304.84], ["TopMetal1", 904.08, 259.48], ["TopMetal1", 904.08, 214.12], ["TopMetal1", 904.08, 168.76], ["TopMetal1", 904.08, 123.40], ["TopMetal1", 904.08, 78.04], ["TopMetal1", 904.08, 32.68], ["TopMetal1", 954.48, 939.88], ["TopMetal1", 954.48, 894.52], ["TopMetal1", 954.48, 849.16], ["TopMetal1", 954.48, 803.80], ["TopMetal1", 954.48, 758.44], ["TopMetal1", 954.48, 713.08], ["TopMetal1", 954.48, 667.72], ["TopMetal1", 954.48, 622.36], ["TopMetal1", 954.48, 577.00], ["TopMetal1", 954.48, 531.64], ["TopMetal1", 954.48, 486.28], ["TopMetal1", 954.48, 440.92], ["TopMetal1", 954.48, 395.56], ["TopMetal1", 954.48, 350.20], ["TopMetal1", 954.48, 304.84], ["TopMetal1", 954.48, 259.48], ["TopMetal1", 954.48, 214.12], ["TopMetal1", 954.48, 168.76], ["TopMetal1", 954.48, 123.40], ["TopMetal1", 954.48, 78.04], ["TopMetal1", 954.48, 32.68]]
sources.VSS = [["TopMetal1", 22.08, 962.56], ["TopMetal1", 22.08, 917.20], ["TopMetal1", 22.08, 871.84], ["TopMetal1", 22.08, 826.48], ["TopMetal1", 22.08, 781.12], ["TopMetal1", 22.08, 735.76], ["TopMetal1", 22.08, 690.40], ["TopMetal1", 22.08, 645.04], ["TopMetal1", 22.08, 599.68], ["TopMetal1", 22.08, 554.32], ["TopMetal1", 22.08, 508.96], ["TopMetal1", 22.08, 463.60], ["TopMetal1", 22.08, 418.24], ["TopMetal1", 22.08, 372.88], ["TopMetal1", 22.08, 327.52], ["TopMetal1", 22.08, 282.16], ["TopMetal1", 22.08, 236.80], ["TopMetal1", 22.08, 191.44], ["TopMetal1", 22.08, 146.08], ["TopMetal1", 22.08, 100.72], ["TopMetal1", 22.08, 55.36], ["TopMetal1", 22.08, 10.00], ["TopMetal1", 72.48, 962.56], ["TopMetal1", 72.48, 917.20], ["TopMetal1", 72.48, 871.84], ["TopMetal1", 72.48, 826.48], ["TopMetal1", 72.48, 781.12], ["TopMetal1", 72.48, 735.76], ["TopMetal1", 72.48, 690.40], ["TopMetal1", 72.48, 645.04], ["TopMetal1", 72.48, 599.68], ["TopMetal1", 72.48, 554.32], ["TopMetal1", 72.48, 508.96], ["TopMetal1", 72.48, 463.60], ["TopMetal1", 72.48, 418.24], ["TopMetal1", 72.48, 372.88], ["TopMetal1", 72.48, 327.52], ["TopMetal1", 72.48, 282.16], ["TopMetal1", 72.48, 236.80], ["TopMetal1", 72.48, 191.44], ["TopMetal1", 72.48, 146.08], ["TopMetal1", 72.48, 100.72], ["TopMetal1", 72.48, 55.36], ["TopMetal1", 72.48, 10.00], ["TopMetal1", 122.88, 962.56], ["TopMetal1", 122.88, 917.20], ["TopMetal1", 122.88, 871.84], ["TopMetal1", 122.88, 826.48], ["TopMetal1", 122.88, 781.12], ["TopMetal1", 122.88, 735.76], ["TopMetal1", 122.88, 690.40], ["TopMetal1", 122.88, 645.04], ["TopMetal1", 122.88, 599.68], ["TopMetal1", 122.88, 554.32], ["TopMetal1", 122.88, 508.96], ["TopMetal1", 122.88, 463.60], ["TopMetal1", 122.88, 418.24], ["TopMetal1", 122.88, 372.88], ["TopMetal1", 122.88, 327.52], ["TopMetal1", 122.88, 282.16], ["TopMetal1", 122.88, 236.80], ["TopMetal1", 122.88, 191.44], ["TopMetal1", 122.88, 146.08], ["TopMetal1", 122.88, 100.72], ["TopMetal1", 122.88, 55.36], ["TopMetal1", 122.88, 10.00], ["TopMetal1", 173.28, 962.56], ["TopMetal1", 173.28, 917.20], ["TopMetal1", 173.28, 871.84], ["TopMetal1", 173.28, 826.48], ["TopMetal1", 173.28, 781.12], ["TopMetal1", 173.28, 735.76], ["TopMetal1", 173.28, 690.40], ["TopMetal1", 173.28, 645.04], ["TopMetal1", 173.28, 599.68], ["TopMetal1", 173.28, 554.32], ["TopMetal1", 173.28, 508.96], ["TopMetal1", 173.28, 463.60], ["TopMetal1", 173.28, 418.24], ["TopMetal1", 173.28, 372.88], ["TopMetal1", 173.28, 327.52], ["TopMetal1", 173.28, 282.16], ["TopMetal1", 173.28, 236.80], ["TopMetal1", 173.28, 191.44], ["TopMetal1", 173.28, 146.08], ["TopMetal1", 173.28, 100.72], ["TopMetal1", 173.28, 55.36], ["TopMetal1", 173.28, 10.00], ["TopMetal1", 223.68, 962.56], ["TopMetal1", 223.68, 917.20], ["TopMetal1", 223.68, 871.84], ["TopMetal1", 223.68, 826.48], ["TopMetal1", 223.68, 781.12], ["TopMetal1", 223.68, 735.76], ["TopMetal1", 223.68, 690.40], ["TopMetal1", 223.68, 645.04], ["TopMetal1", 223.68, 599.68], ["TopMetal1", 223.68, 554.32], ["TopMetal1", 223.68, 508.96], ["TopMetal1", 223.68, 463.60], ["TopMetal1", 223.68, 418.24], ["TopMetal1", 223.68, 372.88], ["TopMetal1", 223.68, 327.52], ["TopMetal1", 223.68, 282.16], ["TopMetal1", 223.68, 236.80], ["TopMetal1", 223.68, 191.44], ["TopMetal1", 223.68, 146.08], ["TopMetal1", 223.68, 100.72], ["TopMetal1", 223.68, 55.36], ["TopMetal1", 223.68, 10.00], ["TopMetal1", 274.08, 962.56], ["TopMetal1", 274.08, 917.20], ["TopMetal1", 274.08, 871.84], ["TopMetal1", 274.08, 826.48], ["TopMetal1", 274.08, 781.12], ["TopMetal1", 274.08, 735.76], ["TopMetal1", 274.08, 690.40], ["TopMetal1", 274.08, 645.04], ["TopMetal1", 274.08, 599.68], ["TopMetal1", 274.08, 554.32], ["TopMetal1", 274.08, 508.96], ["TopMetal1", 274.08, 463.60], ["TopMetal1", 274.08, 418.24], ["TopMetal1", 274.08, 372.88], ["TopMetal1", 274.08, 327.52], ["TopMetal1", 274.08, 282.16], ["TopMetal1", 274.08, 236.80], ["TopMetal1", 274.08, 191.44], ["TopMetal1", 274.08, 146.08], ["TopMetal1", 274.08, 100.72], ["TopMetal1", 274.08, 55.36], ["TopMetal1", 274.08, 10.00], ["TopMetal1", 324.48, 962.56], ["TopMetal1", 324.48, 917.20], ["TopMetal1", 324.48, 871.84], ["TopMetal1", 324.48, 826.48], ["TopMetal1", 324.48, 781.12], ["TopMetal1", 324.48, 735.76], ["TopMetal1", 324.48, 690.40], ["TopMetal1", 324.48, 645.04], ["TopMetal1", 324.48, 599.68], ["TopMetal1", 324.48, 554.32], ["TopMetal1", 324.48, 508.96], ["TopMetal1", 324.48, 463.60], ["TopMetal1", 324.48, 418.24], ["TopMetal1", 324.48, 372.88], ["TopMetal1", 324.48, 327.52], ["TopMetal1", 324.48, 282.16], ["TopMetal1", 324.48, 236.80], ["TopMetal1", 324.48, 191.44], ["TopMetal1", 324.48, 146.08], ["TopMetal1", 324.48, 100.72], ["TopMetal1", 324.48, 55.36], ["TopMetal1", 324.48, 10.00], ["TopMetal1", 374.88, 962.56], ["TopMetal1", 374.88, 917.20], ["TopMetal1", 374.88, 871.84], ["TopMetal1", 374.88, 826.48], ["TopMetal1", 374.88, 781.12], ["TopMetal1", 374.88, 735.76], ["TopMetal1", 374.88, 690.40], ["TopMetal1", 374.88, 645.04], ["TopMetal1", 374.88, 599.68], ["TopMetal1", 374.88, 554.32], ["TopMetal1", 374.88, 508.96], ["TopMetal1", 374.88, 463.60], ["TopMetal1", 374.88, 418.24], ["TopMetal1", 374.88, 372.88], ["TopMetal1", 374.88, 327.52], ["TopMetal1", 374.88, 282.16], ["TopMetal1", 374.88, 236.80], ["TopMetal1", 374.88, 191.44], ["TopMetal1", 374.88, 146.08], ["TopMetal1", 374.88, 100.72], ["TopMetal1", 374.88, 55.36], ["TopMetal1", 374.88, 10.00], ["TopMetal1", 425.28, 962.56], ["TopMetal1", 425.28, 917.20], ["TopMetal1", 425.28, 871.84], ["TopMetal1", 425.28, 826.48], ["TopMetal1", 425.28, 781.12], ["TopMetal1", 425.28, 735.76], ["TopMetal1", 425.28, 690.40], ["TopMetal1", 425.28, 645.04], ["TopMetal1", 425.28, 599.68], ["TopMetal1", 425.28, 554.32], ["TopMetal1", 425.28, 508.96], ["TopMetal1", 425.28, 463.60], ["TopMetal1", 425.28, 418.24], ["TopMetal1", 425.28, 372.88], ["TopMetal1", 425.28, 327.52], ["TopMetal1", 425.28, 282.16], ["TopMetal1", 425.28, 236.80], ["TopMetal1", 425.28, 191.44], ["TopMetal1", 425.28, 146.08], ["TopMetal1", 425.28, 100.72], ["TopMetal1", 425.28, 55.36], ["TopMetal1", 425.28, 10.00], ["TopMetal1", 475.68, 962.56], ["TopMetal1", 475.68, 917.20], ["TopMetal1", 475.68, 871.84], ["TopMetal1", 475.68, 826.48], ["TopMetal1", 475.68, 781.12], ["TopMetal1", 475.68, 735.76], ["TopMetal1", 475.68, 690.40], ["TopMetal1", 475.68, 645.04], ["TopMetal1", 475.68, 599.68], ["TopMetal1", 475.68, 554.32], ["TopMetal1", 475.68, 508.96], ["TopMetal1", 475.68, 463.60], ["TopMetal1", 475.68, 418.24], ["TopMetal1", 475.68, 372.88], ["TopMetal1", 475.68, 327.52], ["TopMetal1", 475.68, 282.16], ["TopMetal1", 475.68, 236.80], ["TopMetal1", 475.68, 191.44], ["TopMetal1", 475.68, 146.08], ["TopMetal1", 475.68, 100.72], ["TopMetal1", 475.68, 55.36], ["TopMetal1", 475.68, 10.00], ["TopMetal1", 526.08, 962.56], ["TopMetal1", 526.08, 917.20], ["TopMetal1", 526.08, 871.84], ["TopMetal1", 526.08, 826.48], ["TopMetal1", 526.08, 781.12], ["TopMetal1", 526.08, 735.76], ["TopMetal1", 526.08, 690.40], ["TopMetal1", 526.08, 645.04], ["TopMetal1", 526.08, 599.68], ["TopMetal1", 526.08, 554.32], ["TopMetal1", 526.08, 508.96], ["TopMetal1", 526.08, 463.60], ["TopMetal1", 526.08, 418.24], ["TopMetal1", 526.08, 372.88], ["TopMetal1", 526.08, 327.52], ["TopMetal1", 526.08, 282.16], ["TopMetal1", 526.08, 236.80], ["TopMetal1", 526.08, 191.44], ["TopMetal1", 526.08, 146.08], ["TopMetal1", 526.08, 100.72], ["TopMetal1", 526.08, 55.36], ["TopMetal1", 526.08, 10.00], ["TopMetal1", 576.48, 962.56], ["TopMetal1", 576.48, 917.20], ["TopMetal1", 576.48, 871.84], ["TopMetal1", 576.48, 826.48], ["TopMetal1", 576.48, 781.12], ["TopMetal1", 576.48, 735.76], ["TopMetal1", 576.48, 690.40], ["TopMetal1", 576.48, 645.04], ["TopMetal1", 576.48, 599.68], ["TopMetal1", 576.48, 554.32], ["TopMetal1", 576.48, 508.96], ["TopMetal1", 576.48, 463.60], ["TopMetal1", 576.48, 418.24], ["TopMetal1", 576.48, 372.88], ["TopMetal1", 576.48, 327.52], ["TopMetal1", 576.48, 282.16], ["TopMetal1", 576.48, 236.80], ["TopMetal1", 576.48, 191.44], ["TopMetal1", 576.48, 146.08], ["TopMetal1", 576.48, 100.72], ["TopMetal1", 576.48, 55.36], ["TopMetal1", 576.48, 10.00], ["TopMetal1", 626.88, 962.56], ["TopMetal1", 626.88, 917.20], ["TopMetal1", 626.88, 871.84], ["TopMetal1", 626.88, 826.48], ["TopMetal1", 626.88, 781.12], ["TopMetal1", 626.88, 735.76], ["TopMetal1", 626.88, 690.40], ["TopMetal1", 626.88, 645.04], ["TopMetal1", 626.88, 599.68], ["TopMetal1", 626.88, 554.32], ["TopMetal1", 626.88, 508.96], ["TopMetal1", 626.88, 463.60], ["TopMetal1", 626.88, 418.24], ["TopMetal1", 626.88, 372.88], ["TopMetal1", 626.88, 327.52], ["TopMetal1", 626.88, 282.16], ["TopMetal1", 626.88, 236.80], ["TopMetal1", 626.88, 191.44], ["TopMetal1", 626.88, 146.08], ["TopMetal1", 626.88, 100.72], ["TopMetal1", 626.88, 55.36], ["TopMetal1", 626.88, 10.00], ["TopMetal1", 677.28, 962.56], ["TopMetal1", 677.28, 917.20], ["TopMetal1", 677.28, 871.84], ["TopMetal1", 677.28, 826.48], ["TopMetal1", 677.28, 781.12], ["TopMetal1", 677.28, 735.76], ["TopMetal1", 677.28, 690.40], ["TopMetal1", 677.28, 645.04], ["TopMetal1", 677.28, 599.68], ["TopMetal1", 677.28, 554.32], ["TopMetal1", 677.28, 508.96], ["TopMetal1", 677.28, 463.60], ["TopMetal1", 677.28, 418.24], ["TopMetal1", 677.28, 372.88], ["TopMetal1", 677.28, 327.52], ["TopMetal1", 677.28, 282.16], ["TopMetal1", 677.28, 236.80], ["TopMetal1", 677.28, 191.44], ["TopMetal1", 677.28, 146.08], ["TopMetal1", 677.28, 100.72], ["TopMetal1", 677.28, 55.36], ["TopMetal1", 677.28, 10.00], ["TopMetal1", 727.68, 962.56], ["TopMetal1", 727.68, 917.20], ["TopMetal1", 727.68, 871.84], ["TopMetal1", 727.68, 826.48], ["TopMetal1", 727.68, 781.12], ["TopMetal1", 727.68, 735.76], ["TopMetal1", 727.68, 690.40], ["TopMetal1", 727.68, 645.04], ["TopMetal1", 727.68, 599.68], ["TopMetal1", 727.68, 554.32], ["TopMetal1", 727.68, 508.96], ["TopMetal1", 727.68, 463.60], ["TopMetal1", 727.68, 418.24], ["TopMetal1", 727.68, 372.88], ["TopMetal1", 727.68, 327.52], ["TopMetal1", 727.68, 282.16], ["TopMetal1", 727.68, 236.80], ["TopMetal1", 727.68, 191.44], ["TopMetal1", 727.68, 146.08], ["TopMetal1", 727.68, 100.72], ["TopMetal1", 727.68, 55.36], ["TopMetal1", 727.68, 10.00], ["TopMetal1", 778.08, 962.56], ["TopMetal1", 778.08, 917.20], ["TopMetal1", 778.08, 871.84], ["TopMetal1", 778.08, 826.48], ["TopMetal1", 778.08, 781.12], ["TopMetal1", 778.08, 735.76], ["TopMetal1", 778.08, 690.40], ["TopMetal1", 778.08, 645.04], ["TopMetal1", 778.08, 599.68], ["TopMetal1", 778.08, 554.32], ["TopMetal1", 778.08, 508.96], ["TopMetal1", 778.08, 463.60], ["TopMetal1", 778.08, 418.24], ["TopMetal1", 778.08, 372.88], ["TopMetal1", 778.08, 327.52], ["TopMetal1", 778.08, 282.16], ["TopMetal1", 778.08, 236.80], ["TopMetal1", 778.08, 191.44], ["TopMetal1", 778.08, 146.08], ["TopMetal1", 778.08, 100.72], ["TopMetal1", 778.08, 55.36], ["TopMetal1", 778.08, 10.00], ["TopMetal1", 828.48, 962.56], ["TopMetal1", 828.48, 917.20], ["TopMetal1", 828.48, 871.84], ["TopMetal1", 828.48, 826.48], ["TopMetal1", 828.48, 781.12], ["TopMetal1", 828.48, 735.76], ["TopMetal1", 828.48, 690.40], ["TopMetal1", 828.48, 645.04], ["TopMetal1", 828.48, 599.68], ["TopMetal1", 828.48, 554.32], ["TopMetal1", 828.48, 508.96], ["TopMetal1", 828.48, 463.60], ["TopMetal1", 828.48, 418.24], ["TopMetal1", 828.48, 372.88], ["TopMetal1", 828.48, 327.52], ["TopMetal1", 828.48, 282.16], ["TopMetal1", 828.48, 236.80], ["TopMetal1", 828.48, 191.44], ["TopMetal1", 828.48, 146.08], ["TopMetal1", 828.48, 100.72], ["TopMetal1", 828.48, 55.36], ["TopMetal1", 828.48, 10.00], ["TopMetal1", 878.88, 962.56], ["TopMetal1", 878.88, 917.20], ["TopMetal1", 878.88, 871.84], ["TopMetal1", 878.88, 826.48], ["TopMetal1", 878.88, 781.12], ["TopMetal1", 878.88, 735.76], ["TopMetal1", 878.88, 690.40], ["TopMetal1", 878.88, 645.04], ["TopMetal1", 878.88, 599.68], ["TopMetal1", 878.88, 554.32], ["TopMetal1", 878.88, 508.96], ["TopMetal1", 878.88, 463.60], ["TopMetal1", 878.88, 418.24], ["TopMetal1", 878.88, 372.88], ["TopMetal1", 878.88, 327.52], ["TopMetal1", 878.88, 282.16], ["TopMetal1", 878.88, 236.80], ["TopMetal1", 878.88, 191.44], ["TopMetal1", 878.88, 146.08], ["TopMetal1", 878.88, 100.72], ["TopMetal1", 878.88, 55.36], ["TopMetal1", 878.88, 10.00], ["TopMetal1", 929.28, 962.56], ["TopMetal1", 929.28, 917.20], ["TopMetal1", 929.28, 871.84], ["TopMetal1", 929.28, 826.48], ["TopMetal1", 929.28, 781.12], ["TopMetal1", 929.28, 735.76], ["TopMetal1", 929.28, 690.40], ["TopMetal1", 929.28, 645.04], ["TopMetal1", 929.28, 599.68], ["TopMetal1", 929.28, 554.32], ["TopMetal1", 929.28, 508.96], ["TopMetal1", 929.28, 463.60], ["TopMetal1", 929.28, 418.24], ["TopMetal1", 929.28, 372.88], ["TopMetal1", 929.28, 327.52], ["TopMetal1", 929.28, 282.16], ["TopMetal1", 929.28, 236.80], ["TopMetal1", 929.28, 191.44], ["TopMetal1", 929.28, 146.08], ["TopMetal1", 929.28, 100.72], ["TopMetal1", 929.28, 55.36], ["TopMetal1", 929.28, 10.00]]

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
