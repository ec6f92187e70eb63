# ----------------------------------------------------------------------------
# spgemm_pe_eco.toml  Sign-off of the PE with the zero-drop ECO
# ----------------------------------------------------------------------------
include = "signoff/spgemm_pe.limits.toml"
design  = "designs/spgemm_pe_eco.json"

# The design file names the patched copy that make eco-tree writes under
# build/eco/tree, so the function group and the rtl check read the ECO's
# RTL, bench and cases. It leaves out runs regs and ahb_reset of the PE's
# list, as the ECO's two runs would take the bench past the 12 runs that
# sign-off allows: regs tests the top's register file and ahb_reset the
# AHB reset of that file and of its crossing to the core, and the ECO
# changes neither (it changes rtl/lane.sv alone). Run slots, which fills
# every lane's run slots, stays. The netlist is judged against the patched
# RTL's own synthesis.
[files]
synth = "build/eco/spgemm_pe/1_synth.v"
def   = "build/spgemm_pe_eco/final.def"
gds   = "build/spgemm_pe_eco/final.gds"

# ---- Frozen layout ----
# The change is built from placed spare cells, so every start cell keeps
# its master and place, fill included, and only wires change.
[frozen]
start  = "build/spgemm_pe/final.def"
keep   = ["outline", "pins", "pin_order", "placement", "base_layers", "clock_tree"]
reason = "metal-only ECO on the frozen routed PE"

# At most 3% of the start's 73,616 cells without fill may be added,
# removed, resized or moved.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2208

# ---- Macros ----
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/tree/rtl/models/fakeram_256x64.v"]

# Only the tile testbench, in which the PE is tested, reads this one.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/tree/rtl/models/fakeregfile_128x64.v"]

# ---- Unread inputs ----
# A beat carries its elements in bits 119 to 0 (specification 2.1),
# so the return decode never reads the top byte of the beat.
[[allow]]
what   = "unread_input"
names  = ["ret_data[120]", "ret_data[121]", "ret_data[122]", "ret_data[123]",
          "ret_data[124]", "ret_data[125]", "ret_data[126]", "ret_data[127]"]
reason = "bits 127 to 120 of a return beat are unused in every beat kind"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the PE's clock gates take scan_en as their test enable, so scan_mode is a pin of the uniform partition scan interface only"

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
