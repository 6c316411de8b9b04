include = "signoff/vfe_top.limits.toml"
design = "designs/vfe_top.json"

# Corners
# The slow corner is the kit's slow library of cells aged for 15 years, written by
# scripts/longlife_setup.py. The SRAMs' views of each corner are named under their [[macro]]
# entries, since a kit macro with a name alone also brings the kit's own view of the corner, and a
# second definition of the same cell would shadow the first. The typical and fast corners name the
# kit's cell libraries, which the flow and the flat timing use too, because without a lib the command takes an
# older copy whose pin capacitances have no range (hold +0.049 ns there against -0.003 ns with the
# kit's, run 32).
[[corner]]
name = "slow_1p08V_125C_aged"
lib = [
  "build/longlife/sg13g2_stdcell_slow_1p08V_125C_aged.lib",
]

[[corner]]
name = "typ_1p20V_25C"
lib = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
]

[[corner]]
name = "fast_1p32V_m40C"
lib = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
]

# Port budgets beyond the specification's
# In shift mode the block's neighbours are the same logic as in functional mode, so every port keeps
# its functional budget. In functional mode the scan ports take the budgets of their south-edge
# neighbours, and rst_ahb_n is timed with the AHB inputs.
[[timing.port]]
name = "rst_ahb_n"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "bmode_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vfe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_top/shift.sdc"]

# Macros
# The SRAMs take the aged view at the slow corner, written by scripts/longlife_setup.py like the
# cells', and the kit's typical one. The kit ships their fast Liberty only at 1.32 V and -55 C, so
# the fast corner takes that view.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/longlife/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/longlife/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "vfe_slice"
lef = "build/vfe_slice/views/vfe_slice.lef"
gds = "build/vfe_slice/6_final.gds"
lib = { slow_1p08V_125C_aged = "build/vfe_slice/views/vfe_slice_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "build/vfe_slice/views/vfe_slice_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/vfe_slice/views/vfe_slice_fast_1p32V_m40C.lib" }

# Crossings
# Names are the registers' output nets in the synthesized netlist. Every crossing between clk_core and clk_ahb
# belongs to a four-phase handshake whose request and acknowledge pass vfe_sync.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer u_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses u_rst_sync so that the port resets every core flop directly, and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.update_req", "error_ack"]
reason = "update request and error acknowledges from the AHB side into u_cfg.u_ahb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.update_ack", "core_busy", "load_request", "error_req"]
reason = "update acknowledge, busy and load request levels and error requests from the core into u_ahb.u_core_sync"

[[crossing]]
scheme = "qualified"
from = ["transfer_*"]
reason = "transfer register, written before the update request rises and held until the acknowledge returns, loaded into the shadows through a clock gate that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_tiles", "snapshot_parity"]
reason = "status snapshot, written with the shadows before the acknowledge rises and held while it is up, loaded on the AHB side through a clock gate that follows the synchronized acknowledge"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a slave without wait states treats BUSY as IDLE, so HTRANS[1] alone tells that a transfer takes place"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL only declares the chain ports"

# Flow results
# Power is fed at both ends of every TopMetal2 strap, on the west and east edges, as the floorplan plans.
# The points below are copied from reports/power_sources.txt, which flow/vfe_top/floorplan.tcl writes.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 2.50, 2085.22], ["TopMetal2", 3275.90, 2085.22], ["TopMetal2", 2.50, 2039.86], ["TopMetal2", 3275.90, 2039.86], ["TopMetal2", 2.50, 1994.50], ["TopMetal2", 3275.90, 1994.50], ["TopMetal2", 2.50, 1949.14], ["TopMetal2", 3275.90, 1949.14], ["TopMetal2", 2.50, 1903.78], ["TopMetal2", 3275.90, 1903.78], ["TopMetal2", 2.50, 1858.42], ["TopMetal2", 3275.90, 1858.42], ["TopMetal2", 2.50, 1813.06], ["TopMetal2", 3275.90, 1813.06], ["TopMetal2", 2.50, 1767.70], ["TopMetal2", 3275.90, 1767.70], ["TopMetal2", 2.50, 1722.34], ["TopMetal2", 3275.90, 1722.34], ["TopMetal2", 2.50, 1676.98], ["TopMetal2", 3275.90, 1676.98], ["TopMetal2", 2.50, 1631.62], ["TopMetal2", 3275.90, 1631.62], ["TopMetal2", 2.50, 1586.26], ["TopMetal2", 3275.90, 1586.26], ["TopMetal2", 2.50, 1540.90], ["TopMetal2", 3275.90, 1540.90], ["TopMetal2", 2.50, 1495.54], ["TopMetal2", 3275.90, 1495.54], ["TopMetal2", 2.50, 1450.18], ["TopMetal2", 3275.90, 1450.18], ["TopMetal2", 2.50, 1404.82], ["TopMetal2", 3275.90, 1404.82], ["TopMetal2", 2.50, 1359.46], ["TopMetal2", 3275.90, 1359.46], ["TopMetal2", 2.50, 1314.10], ["TopMetal2", 3275.90, 1314.10], ["TopMetal2", 2.50, 1268.74], ["TopMetal2", 3275.90, 1268.74], ["TopMetal2", 2.50, 1223.38], ["TopMetal2", 3275.90, 1223.38], ["TopMetal2", 2.50, 1178.02], ["TopMetal2", 3275.90, 1178.02], ["TopMetal2", 2.50, 1132.66], ["TopMetal2", 3275.90, 1132.66], ["TopMetal2", 2.50, 1087.30], ["TopMetal2", 3275.90, 1087.30], ["TopMetal2", 2.50, 1041.94], ["TopMetal2", 3275.90, 1041.94], ["TopMetal2", 2.50, 996.58], ["TopMetal2", 3275.90, 996.58], ["TopMetal2", 2.50, 951.22], ["TopMetal2", 3275.90, 951.22], ["TopMetal2", 2.50, 905.86], ["TopMetal2", 3275.90, 905.86], ["TopMetal2", 2.50, 860.50], ["TopMetal2", 3275.90, 860.50], ["TopMetal2", 2.50, 815.14], ["TopMetal2", 3275.90, 815.14], ["TopMetal2", 2.50, 769.78], ["TopMetal2", 3275.90, 769.78], ["TopMetal2", 2.50, 724.42], ["TopMetal2", 3275.90, 724.42], ["TopMetal2", 2.50, 679.06], ["TopMetal2", 3275.90, 679.06], ["TopMetal2", 2.50, 633.70], ["TopMetal2", 3275.90, 633.70], ["TopMetal2", 2.50, 588.34], ["TopMetal2", 3275.90, 588.34], ["TopMetal2", 2.50, 542.98], ["TopMetal2", 3275.90, 542.98], ["TopMetal2", 2.50, 497.62], ["TopMetal2", 3275.90, 497.62], ["TopMetal2", 2.50, 452.26], ["TopMetal2", 3275.90, 452.26], ["TopMetal2", 2.50, 406.90], ["TopMetal2", 3275.90, 406.90], ["TopMetal2", 2.50, 361.54], ["TopMetal2", 3275.90, 361.54], ["TopMetal2", 2.50, 316.18], ["TopMetal2", 3275.90, 316.18], ["TopMetal2", 2.50, 270.82], ["TopMetal2", 3275.90, 270.82], ["TopMetal2", 2.50, 225.46], ["TopMetal2", 3275.90, 225.46], ["TopMetal2", 2.50, 180.10], ["TopMetal2", 3275.90, 180.10], ["TopMetal2", 2.50, 134.74], ["TopMetal2", 3275.90, 134.74], ["TopMetal2", 2.50, 89.38], ["TopMetal2", 3275.90, 89.38], ["TopMetal2", 2.50, 44.02], ["TopMetal2", 3275.90, 44.02]]
sources.VSS = [["TopMetal2", 2.50, 2062.54], ["TopMetal2", 3275.90, 2062.54], ["TopMetal2", 2.50, 2017.18], ["TopMetal2", 3275.90, 2017.18], ["TopMetal2", 2.50, 1971.82], ["TopMetal2", 3275.90, 1971.82], ["TopMetal2", 2.50, 1926.46], ["TopMetal2", 3275.90, 1926.46], ["TopMetal2", 2.50, 1881.10], ["TopMetal2", 3275.90, 1881.10], ["TopMetal2", 2.50, 1835.74], ["TopMetal2", 3275.90, 1835.74], ["TopMetal2", 2.50, 1790.38], ["TopMetal2", 3275.90, 1790.38], ["TopMetal2", 2.50, 1745.02], ["TopMetal2", 3275.90, 1745.02], ["TopMetal2", 2.50, 1699.66], ["TopMetal2", 3275.90, 1699.66], ["TopMetal2", 2.50, 1654.30], ["TopMetal2", 3275.90, 1654.30], ["TopMetal2", 2.50, 1608.94], ["TopMetal2", 3275.90, 1608.94], ["TopMetal2", 2.50, 1563.58], ["TopMetal2", 3275.90, 1563.58], ["TopMetal2", 2.50, 1518.22], ["TopMetal2", 3275.90, 1518.22], ["TopMetal2", 2.50, 1472.86], ["TopMetal2", 3275.90, 1472.86], ["TopMetal2", 2.50, 1427.50], ["TopMetal2", 3275.90, 1427.50], ["TopMetal2", 2.50, 1382.14], ["TopMetal2", 3275.90, 1382.14], ["TopMetal2", 2.50, 1336.78], ["TopMetal2", 3275.90, 1336.78], ["TopMetal2", 2.50, 1291.42], ["TopMetal2", 3275.90, 1291.42], ["TopMetal2", 2.50, 1246.06], ["TopMetal2", 3275.90, 1246.06], ["TopMetal2", 2.50, 1200.70], ["TopMetal2", 3275.90, 1200.70], ["TopMetal2", 2.50, 1155.34], ["TopMetal2", 3275.90, 1155.34], ["TopMetal2", 2.50, 1109.98], ["TopMetal2", 3275.90, 1109.98], ["TopMetal2", 2.50, 1064.62], ["TopMetal2", 3275.90, 1064.62], ["TopMetal2", 2.50, 1019.26], ["TopMetal2", 3275.90, 1019.26], ["TopMetal2", 2.50, 973.90], ["TopMetal2", 3275.90, 973.90], ["TopMetal2", 2.50, 928.54], ["TopMetal2", 3275.90, 928.54], ["TopMetal2", 2.50, 883.18], ["TopMetal2", 3275.90, 883.18], ["TopMetal2", 2.50, 837.82], ["TopMetal2", 3275.90, 837.82], ["TopMetal2", 2.50, 792.46], ["TopMetal2", 3275.90, 792.46], ["TopMetal2", 2.50, 747.10], ["TopMetal2", 3275.90, 747.10], ["TopMetal2", 2.50, 701.74], ["TopMetal2", 3275.90, 701.74], ["TopMetal2", 2.50, 656.38], ["TopMetal2", 3275.90, 656.38], ["TopMetal2", 2.50, 611.02], ["TopMetal2", 3275.90, 611.02], ["TopMetal2", 2.50, 565.66], ["TopMetal2", 3275.90, 565.66], ["TopMetal2", 2.50, 520.30], ["TopMetal2", 3275.90, 520.30], ["TopMetal2", 2.50, 474.94], ["TopMetal2", 3275.90, 474.94], ["TopMetal2", 2.50, 429.58], ["TopMetal2", 3275.90, 429.58], ["TopMetal2", 2.50, 384.22], ["TopMetal2", 3275.90, 384.22], ["TopMetal2", 2.50, 338.86], ["TopMetal2", 3275.90, 338.86], ["TopMetal2", 2.50, 293.50], ["TopMetal2", 3275.90, 293.50], ["TopMetal2", 2.50, 248.14], ["TopMetal2", 3275.90, 248.14], ["TopMetal2", 2.50, 202.78], ["TopMetal2", 3275.90, 202.78], ["TopMetal2", 2.50, 157.42], ["TopMetal2", 3275.90, 157.42], ["TopMetal2", 2.50, 112.06], ["TopMetal2", 3275.90, 112.06], ["TopMetal2", 2.50, 66.70], ["TopMetal2", 3275.90, 66.70], ["TopMetal2", 2.50, 21.34], ["TopMetal2", 3275.90, 21.34]]

[files]
synth = "build/vfe_top/1_synth.v"
odb = "build/vfe_top/6_final.odb"
gds = "build/vfe_top/6_final.gds"

# Own checks
[[fault]]
name = "aged_table_value"
build = '''perl -pi -e '$n++ if /cell_rise/; if ($n && !$done && s/^(\s*")[0-9.]+/${1}0.5/) { $done = 1 }' build/longlife/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib'''
command = "python3 scripts/check_longlife.py"
says = "is not 1.08 times the kit's"
