# spgemm_pe: the PE partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 98000                      # ceiling: twice the planned 49,000 (LANES = 2), corrected at trial synthesis

[limits]
ir_drop_pct = 0.5                  # partition share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0      # full activity, estimate

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
max = 29400                        # outline at 54%: (10,257 placed + 5,618 macro) um2 / 0.54, frozen netlist
