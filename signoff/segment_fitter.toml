# ============================================================================
# segment_fitter.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/segment_fitter.limits.toml"
design = "design.json"
# DRC of the 7.6 mm2 die took 15 to 29 minutes beside other runs
# (top-signoff-13 and 14), and every tool's time-out is tripled to leave
# room for slower machines.
patience = 3

[vars]
tile_views = "build/fitter_tile"
top_build  = "build/segment_fitter"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# ---- Modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/segment_fitter.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/segment_fitter.shift.sdc"]

# ---- Macros ----------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "fitter_tile"
lef  = "$tile_views/fitter_tile.lef"
gds  = "$tile_views/fitter_tile.gds"
lib  = { slow = "$tile_views/fitter_tile_slow.lib", typical = "$tile_views/fitter_tile_typ.lib", fast = "$tile_views/fitter_tile_fast.lib" }

# ---- Crossings -------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted without a clock and released through a two-stage synchroniser of its own domain; in clk the ring reset reaches only a flag, set without a clock and released through its own two stages, and the flag clears the status snapshot synchronously while it is set"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode each reset pin bypasses its synchroniser and reaches only the registers of its own clock, against which the tester times it like any input; during shift scan_en holds the ring reset off its flag in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_ring.transfer_request"]
reason = "transfer request of the four-phase handshake, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.transfer_acknowledge", "u_config_sync.reload_request"]
reason = "acknowledge and reload request back to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_config_ring.transfer_data"]
reason = "configuration bytes held by the ring from the request until the acknowledge falls; captured in clk under the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.status"]
reason = "status snapshot that clk loads only at a commit, while the ring holds its request or sees the acknowledge through its synchroniser, and clears only while the ring reset flag is set, from the first clk edge of a ring reset, when the ring registers are already held in reset, to the second clk edge after its release; ring_clk copies it only when neither the request nor the synchronised acknowledge was high in that cycle or the one before and the synchronised reload request is low, so a core reset that meets a commit is held over until the reload commits"

# ---- Scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and five chains are stitched after global placement, four of them through the tiles' own chains, so the RTL's scan outputs are tied low"

# ---- Unread inputs ---------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hit_l0_data[17]", "hit_l0_data[18]", "hit_l0_data[19]", "hit_l0_data[20]", "hit_l0_data[21]", "hit_l0_data[22]", "hit_l0_data[29]", "hit_l0_data[30]", "hit_l1_data[17]", "hit_l1_data[18]", "hit_l1_data[19]", "hit_l1_data[20]", "hit_l1_data[21]", "hit_l1_data[22]", "hit_l1_data[29]", "hit_l1_data[30]", "hit_l2_data[17]", "hit_l2_data[18]", "hit_l2_data[19]", "hit_l2_data[20]", "hit_l2_data[21]", "hit_l2_data[22]", "hit_l2_data[29]", "hit_l2_data[30]", "hit_l3_data[17]", "hit_l3_data[18]", "hit_l3_data[19]", "hit_l3_data[20]", "hit_l3_data[21]", "hit_l3_data[22]", "hit_l3_data[29]", "hit_l3_data[30]"]
reason = "bits 22 to 17 of a link word are zero and bits 30 and 29 hold the layer, which the link number already gives (interface specification, section 3.1)"

# ---- Layout decks ----------------------------------------------------------
# The deck's extra rules are left out, as a release of over 10,000 cells
# leaves them out. They are run on each closing layout in a DRC run of
# its own from a copy of this file without the line below, and passed on
# top-route-74 with no marker in 60 minutes (runs/top_route.rst, section
# 26.7). The tile's sign-off runs them on every run.
[decks]
extra_rules = false
