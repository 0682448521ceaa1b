# ============================================================================
# fitter_tile.toml
# Sign-off configuration of the hardened fitter tile
# ============================================================================

include = "signoff/fitter_tile.limits.toml"
design  = "designs/fitter_tile.json"

[files]
synth = "build/fitter_tile/1_synth.v"
odb   = "build/fitter_tile/6_final.odb"
gds   = "build/fitter_tile/6_final.gds"

# ---- Macros ----------------------------------------------------------------
# The top's bench simulates the tile where it stands, so the SRAMs of the top
# are named here too.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---- Modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fitter_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fitter_tile.shift.sdc"]

# ---- Port budgets ----------------------------------------------------------
# The top's registers at the result, configuration and reset pins and at
# load_ready take 40% of the core period outside the tile. The load inputs
# fan out to every register-file entry and take 30%, since the top's load
# registers stand in the column beside the tile's pin edge. Scan pins take
# 30% in both modes.
[[timing.port]]
name   = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name       = ["load_valid", "load_header", "load_last", "load_enable*", "load_address_*", "load_data_*"]
modes      = ["func"]
input_pct  = [0, 30]

[[timing.port]]
name       = ["load_ready", "result_*", "cfg_*", "rst_n"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15

# ---- Scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and four chains are stitched after global placement, so the RTL's scan outputs are tied low"

[[allow]]
what   = "latch"
names  = ["lockup_scan_out*"]
reason = "lockup latch at each chain end, open while clk is low, so that the next chain segment behind another tree gets half a period of hold margin"

# ---- Unread inputs ---------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["load_data_a[13]", "load_data_a[14]", "load_data_b[13]", "load_data_b[14]"]
reason = "bits 14 and 13 of a loaded record hold its layer, which the register file does not store, since the write address already carries it (layer times 8 plus slot) and each read port serves one layer"

# ---- Tile testbench --------------------------------------------------------
# Directed loads at the tile's own ports: port b writes, port a idle while a
# bank loads, a segment held in the result buffer, and four-hit fits of
# lateralities 0011 in the second fit unit, and headers whose new_from splits
# a window's hits, each against the reference model.
[[extra_bench]]
top      = "fitter_tile_tb"
files    = ["tests/fitter_tile/fitter_tile_tb.sv"]
plusargs = ["+vectors=tests/fitter_tile/vectors/ports", "+vectors=tests/fitter_tile/vectors/lateral",
            "+vectors=tests/fitter_tile/vectors/buffer", "+vectors=tests/fitter_tile/vectors/threshold"]
