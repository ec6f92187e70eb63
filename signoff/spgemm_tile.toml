# ----------------------------------------------------------------------------
# spgemm_tile.toml  Sign-off configuration of the tile top
# ----------------------------------------------------------------------------
include = "signoff/spgemm_tile.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/spgemm_tile/1_synth.v"
def   = "build/spgemm_tile/final.def"
gds   = "build/spgemm_tile/final.gds"

# ---- Macros ----
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "spgemm_pe"
lef  = "build/spgemm_pe/spgemm_pe.lef"
gds  = "build/spgemm_pe/final.gds"
lib  = { slow = "build/spgemm_pe/spgemm_pe_SS.lib", typical = "build/spgemm_pe/spgemm_pe_TT.lib", fast = "build/spgemm_pe/spgemm_pe_FF.lib" }

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/spgemm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spgemm_tile_shift.sdc"]

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
