# spgemm_tile: the tile top, four spgemm_pe instances and the top logic
kind = "block"
kit = "asap7"
cells = 106000                     # ceiling: twice the planned 53,000 of top logic, corrected at trial synthesis

[limits]
ir_drop_pct = 2.5                  # top share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0  # full activity, estimate

[timing]
max_delay_ns = 1.176               # crossings between core_clk and ahb_clk, reset inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.0                    # AHB-Lite fabric, 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "mem*"
modes = ["func"]
input_ns = [0.0, 0.530]            # channel controllers abut the tile
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.470]            # pass-through to the neighbouring tiles
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.000]            # against ahb_clk
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.000]           # against ahb_clk
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[goal]]
figure = "bench_products_per_cycle"
min = 5.6                          # 70% of 8 products per cycle, sustained run

[[goal]]
figure = "die_area_um2"
max = 183501                       # 20 x 14 bump pitches of 25.6 um (1.43:1), partitions at 54%
