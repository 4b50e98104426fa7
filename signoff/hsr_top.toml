# ----------------------------------------------------------------------------
# hsr_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
# The bump feed points follow the floorplan and are written by top-ir-early.
include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top.bumps.toml"]
design  = "designs/hsr_top.json"
patience = 4

# ============================================================================
# Tile views and the top's results
# ============================================================================
[vars]
tile_views  = "build/hsr_tile/views"
tile_gds    = "build/hsr_tile/results/asap7/hsr_tile/base/6_final.gds"
top_results = "build/hsr_top/results/asap7/hsr_top/base"

# ============================================================================
# Implementation views
# ============================================================================
[files]
synth = "$top_results/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

# ============================================================================
# Port budgets beyond the specification's links
# ============================================================================
# The links keep their budgets in scan shift, where the locked entries do not
# apply. Scan ports leave a fifth of the gclk period outside, and the TAP
# pins a quarter of the tck period.
[[timing.port]]
name      = "prim_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "tag_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name     = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name     = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 10.0]

# ============================================================================
# Modes
# ============================================================================
# After the top's SDC, each mode reads the early derate that comes with the
# tile views (flow/scripts/tile_views.tcl); each file acts at its own corner.
[[mode]]
name = "func"
sdc  = ["constraints/hsr_top.sdc", "$tile_views/hsr_tile_early_slow.sdc", "$tile_views/hsr_tile_early_typ.sdc", "$tile_views/hsr_tile_early_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hsr_top.sdc", "$tile_views/hsr_tile_early_slow.sdc", "$tile_views/hsr_tile_early_typ.sdc", "$tile_views/hsr_tile_early_fast.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/hsr_top.sdc", "$tile_views/hsr_tile_early_slow.sdc", "$tile_views/hsr_tile_early_typ.sdc", "$tile_views/hsr_tile_early_fast.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "hsr_tile"
lef  = "$tile_views/hsr_tile.lef"
gds  = "$tile_gds"
lib  = { slow = "$tile_views/hsr_tile_slow.lib", typical = "$tile_views/hsr_tile_typ.lib", fast = "$tile_views/hsr_tile_fast.lib" }

# The SRAM's view has its power tables set to zero (scripts/zero_power_lib.py);
# [power] adds the specification's 1.5 mW to each instance.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib   = { slow = "build/views/fakeregfile_64x64_zero_power.lib", typical = "build/views/fakeregfile_64x64_zero_power.lib", fast = "build/views/fakeregfile_64x64_zero_power.lib" }

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "released through the reset synchroniser of u_reset_ctrl"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
reason = "released through u_tap_reset_sync on tck"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_tap.start_level*"]
gated_by = ["u_reset_ctrl.core_rst_n*"]
reason   = "BIST start level from the TAP into the BIST sequencer; both stages clear on the gclk domain's own synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done*"]
reason = "BIST done flag and its toggle into the TAP"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tracker.error_flags*"]
reason = "sticky error flags into the TAP"

[[crossing]]
scheme   = "qualified"
from     = ["g_bank*.u_bank.fail*"]
gated_by = ["u_tap.u_done_sync.q*"]
reason   = "fail map held while done is 1 and copied only while the synchronised done is 1"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# ============================================================================
# Link bits without a function
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["tag_data[146]", "tag_data[147]", "tag_data[148]", "tag_data[149]", "tag_data[150]", "tag_data[151]", "tag_data[152]", "tag_data[153]", "tag_data[154]", "tag_data[155]", "tag_data[156]", "tag_data[157]", "tag_data[158]", "tag_data[159]"]
reason = "tag link bits [159:146] are always 0 (specification, section 9.2)"

[[allow]]
what   = "unread_input"
names  = ["prim_data[324]", "prim_data[325]", "prim_data[326]", "prim_data[327]", "prim_data[328]", "prim_data[329]", "prim_data[330]", "prim_data[331]", "prim_data[332]", "prim_data[333]", "prim_data[334]", "prim_data[335]", "prim_data[336]", "prim_data[337]", "prim_data[338]", "prim_data[339]"]
reason = "primitive link bits [339:324] are reserved, ignored and not forwarded to the tiles (specification, section 3.2)"
