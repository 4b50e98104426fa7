# ----------------------------------------------------------------------------
# hsr_tile.toml  Sign-off configuration of the hardened tile
# ----------------------------------------------------------------------------
include = "signoff/hsr_tile.limits.toml"
design  = "designs/hsr_tile.json"

# ============================================================================
# Implementation views
# ============================================================================
[files]
synth = "build/hsr_tile/results/asap7/hsr_tile/base/1_2_yosys.v"
odb   = "build/hsr_tile/results/asap7/hsr_tile/base/6_final.odb"
gds   = "build/hsr_tile/results/asap7/hsr_tile/base/6_final.gds"

# ============================================================================
# Port budgets
# ============================================================================
# Derived in the specification's tile boundary section; the first entry that
# matches a port binds.
[[timing.port]]
name      = "bc_credit"
output_ns = [0.0, 0.475]

[[timing.port]]
name      = "ev_*"
output_ns = [0.0, 0.475]

[[timing.port]]
name     = "bc_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "bk_rd_depth*"
input_ns = [0.100, 0.210]

[[timing.port]]
name     = "bk_rd_valid"
input_ns = [0.0, 0.130]

[[timing.port]]
name      = "bk_*"
output_ns = [0.0, 0.300]

[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 0.300]

[[timing.port]]
name     = "scan_mode"
input_ns = [0.0, 0.300]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/hsr_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hsr_tile.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# ============================================================================
# Macros of the bench
# ============================================================================
# The tile is tested where it stands, so the top's macros are simulated too.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ============================================================================
# Tile bench
# ============================================================================
# ev_busy reaches only the BIST's idle wait at the top, so the tile's own
# bench checks it, with the queue, credits and drain events, cycle by cycle.
[[extra_bench]]
top      = "hsr_tile_tb"
files    = ["tb/hsr_tb_pkg.sv", "tb/hsr_tile_tb.sv"]
plusargs = ["+tile=5", "+tile=2"]
