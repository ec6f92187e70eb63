# ----------------------------------------------------------------------------
# spgemm_pe.toml  Sign-off configuration of the PE partition
# ----------------------------------------------------------------------------
include = "signoff/spgemm_pe.limits.toml"
design  = "designs/spgemm_pe.json"

[files]
synth = "build/spgemm_pe/1_synth.v"
def   = "build/spgemm_pe/final.def"
gds   = "build/spgemm_pe/final.gds"

# ---- Macros ----
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Only the tile testbench, in which the PE is tested, reads this one.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/spgemm_pe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spgemm_pe_shift.sdc"]

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# ---- Partition port budgets ----
# Half the period on each side of the boundary, from the mean clock arrival.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.000]
output_ns = [0.0, 5.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
