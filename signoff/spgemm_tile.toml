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

# The partition's own whole run gives each instance its power, so that the
# top's power and static drop count the PEs: without it the drop of run 41
# counted no power inside them.
[[macro]]
name   = "spgemm_pe"
lef    = "build/spgemm_pe/spgemm_pe.lef"
gds    = "build/spgemm_pe/final.gds"
lib    = { slow = "build/spgemm_pe/final/spgemm_pe_SS.lib", typical = "build/spgemm_pe/final/spgemm_pe_TT.lib", fast = "build/spgemm_pe/final/spgemm_pe_FF.lib" }
report = "build/signoff/spgemm_pe/report.json"

# ---- Structure ----
# Interface specification, section 1.2: beats are 16-byte aligned, read
# bursts take at most 16 beats and write bursts at most 4, and the write ID
# tells C data (0) from C row table entries (1).
[[allow]]
what   = "constant_output"
names  = ["mem*_araddr[0]", "mem*_araddr[1]", "mem*_araddr[2]", "mem*_araddr[3]",
          "mem*_arlen[4]", "mem*_arlen[5]", "mem*_arlen[6]", "mem*_arlen[7]", "mem*_awid[1]",
          "mem*_awid[2]", "mem*_awid[3]", "mem*_awid[4]", "mem*_awid[5]", "mem*_awaddr[0]",
          "mem*_awaddr[1]", "mem*_awaddr[2]", "mem*_awaddr[3]", "mem*_awlen[2]", "mem*_awlen[3]",
          "mem*_awlen[4]", "mem*_awlen[5]", "mem*_awlen[6]", "mem*_awlen[7]"]
reason = "AXI address bits 3 to 0, ARLEN bits 7 to 4, AWLEN bits 7 to 2 and AWID bits 5 to 1 are 0 by the interface's alignment, burst lengths and write IDs"

# Interface specification, sections 1.2 and 1.4: write responses are counted,
# not matched by ID; only SLVERR and DECERR, both with bit 1 set, raise the bus
# error; and HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY.
[[allow]]
what   = "unread_input"
names  = ["mem*_bid", "mem*_bresp[0]", "mem*_rresp[0]", "ahb_htrans[0]"]
reason = "BID is not used, RRESP and BRESP bit 0 tells no error apart, and HTRANS bit 0 tells no transfer apart"

# Scan chains that pass from one clock branch to another join through a
# lockup latch (specification, section 5.4), placed in layout.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the top's scan segments and the PE chains, on different clock branches"

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/spgemm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spgemm_tile_shift.sdc"]

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_pe*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; each PE chain's input is rewired to the end of a top segment, and with scan_en at 0 the PE reads none of them"

# ---- Port budgets the specification leaves to the team ----
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.530]            # reset controller beside the tile, timed like a memory port
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.000]            # against ahb_clk, as the AHB-Lite ports
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 6.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.000]           # tester pins at 100 MHz
output_ns = [0.0, 3.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6.0

[[timing.port]]
name      = "scan_*[16]"
modes     = ["func"]
input_ns  = [0.0, 1.000]           # the ahb_clk chain, as the AHB-Lite ports
output_ns = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]           # core chains, idle in functional operation: a port buffer outside
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6.0

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "hclk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.000]           # half the shift period for every other port
output_ns = [0.0, 5.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---- Clock-domain crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.ahb_reset_flag", "u_cfg_sync.start_req", "u_cfg_sync.done_ack", "u_cfg_sync.core_reset_ack",
          "u_cfg_sync.core_reset_flag", "u_cfg_sync.start_ack", "u_cfg_sync.done_req", "u_cfg_sync.ahb_reset_ack"]
reason = "four-phase request, acknowledge and reset indication bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.rows", "u_ahb_regs.base"]
reason = "configuration held by ERROR responses from the start request until the core acknowledges its capture"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.done_cycles", "u_cfg_sync.done_products", "u_cfg_sync.done_overflows", "u_cfg_sync.done_bus_error"]
reason = "counters held by the core while its done request is high"
