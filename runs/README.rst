=====================================
SpGEMM Tile Runs
=====================================

1 Table of runs
===============

Each row is one run of the flow or of the sign-off command that decided
something. WNS and TNS are setup slack at the SS corner with 5% OCV and the
specification's uncertainty, in ns; Hold is the worst hold slack at SS and
FF. Area is the area of placed standard cells, or of synthesized cells and
macros at synthesis. Overflow is the placer's final overflow at placement
and the global router's at routing. DRC is the detailed router's violation
count; the kit's DRC deck runs in the sign-off runs. A dash marks a figure
that the stage does not produce or that was not kept.

===  ===========  =========  ======  ======  ======  ========  ======  ==========  ================================
Run  Level        Stage      WNS     TNS     Hold    Overflow  DRC     Area (um2)  Record
===  ===========  =========  ======  ======  ======  ========  ======  ==========  ================================
01   spgemm_pe    synthesis  --      --      --      --        --      17,114      01_pe_trial_synthesis.rst
02   spgemm_pe    placement  +0.066  0       +0.020  0.099     --      10,243      02_pe_place.rst
03   spgemm_tile  placement  -0.860  -946.6  +0.019  0.099     --      11,995      03_tile_place_first_die.rst
04   spgemm_tile  bench      --      --      --      --        --      --          04_workload_throughput.rst
05   spgemm_pe    placement  +0.040  0       +0.020  --        --      10,257      05_pe_place_head.rst
06   spgemm_tile  placement  -0.215  -36.7   +0.018  --        --      12,927      06_tile_place_new_die.rst
07   spgemm_tile  placement  -0.062  -1.5    +0.016  --        --      12,591      07_tile_place_fences.rst
08   spgemm_tile  placement  +0.001  0       +0.020  --        --      12,505      08_tile_place_met.rst
09   spgemm_pe    route      +0.042  0       +0.030  0         0       10,671      09_pe_cts_route.rst
10   spgemm_pe    sign-off   +0.054  0       +0.005  --        0       10,671      10_pe_first_signoff.rst
11   spgemm_tile  cts        -0.017  -0.017  -0.015  0         --      --          11_tile_cts_attempt.rst
12   spgemm_pe    route      +0.042  0       +0.008  0         0       10,671      12_pe_plain_names_views.rst
13   spgemm_tile  cts        -0.038  -0.083  -0.037  --        --      --          13_tile_clock_trials.rst
14   spgemm_pe    sign-off   +0.053  0       +0.008  --        0       10,671      14_pe_signoff_pass.rst
15   spgemm_tile  placement  +0.013  0       +0.020  --        --      --          15_tile_place_totals.rst
16   spgemm_tile  cts        -0.041  -0.049  -0.008  --        --      14,992      16_tile_cts_layers.rst
17   spgemm_tile  grt        +0.002  0       +0.005  0         --      --          17_tile_grt_no_design_repair.rst
18   spgemm_tile  grt        -0.081  -1.320  +0.008  0         --      --          18_tile_adjusted_routes.rst
19   spgemm_tile  grt        -0.005  -0.012  +0.010  0         --      16,335      21_tile_route.rst
20   spgemm_pe    sign-off   +0.053  0       +0.008  --        0       10,671      20_pe_signoff_frozen.rst
21   spgemm_tile  route      -0.011  -0.018  +0.003  --        112     16,335      21_tile_route.rst
22   spgemm_tile  sign-off   --      --      --      --        --      --          24_tile_signoff.rst
23   spgemm_tile  eco        --      --      --      32,614    25,534  --          23_tile_eco_trial.rst
24   spgemm_tile  sign-off   -0.018  -0.034  +0.003  --        112     16,335      24_tile_signoff.rst
25   spgemm_tile  bench      --      --      --      --        --      --          25_b_row_lifetime.rst
26   spgemm_tile  census     --      --      --      --        --      --          26_tile_census.rst
27   spgemm_pe    sign-off   +0.044  0       +0.009  --        0       10,681      27_pe_outline_54.rst
27   spgemm_tile  route      -0.009  -0.024  -0.001  --        107     16,966      27_pe_outline_54.rst
28   spgemm_tile  bench      --      --      --      --        --      --          28_throughput_attempt_1.rst
29   spgemm_tile  bench      --      --      --      --        --      --          29_throughput_attempt_2.rst
30   spgemm_tile  bench      --      --      --      --        --      --          30_throughput_attempt_3.rst
31   spgemm_tile  route      -0.096  --      --      2,777     0       --          31_tile_grid_landings.rst
32   spgemm_tile  route      +0.020  0       -0.004  --        210     --          32_tile_clock_fences.rst
33   spgemm_pe    sign-off   +0.127  0       +0.009  --        0       13,549      33_frozen_rtl_layout.rst
33   spgemm_tile  global     -0.109  -12.74  +0.004  17,856    --      --          33_frozen_rtl_layout.rst
34   spgemm_tile  sign-off   -0.019  -0.064  -0.027  746       0       --          34_tile_fixes_together.rst
35   spgemm_tile  flat       -0.033  -0.219  -0.028  --        --      --          35_flat_reference.rst
36   spgemm_pe    eco        +0.128  0       +0.009  --        0       13,549      36_pe_eco.rst
37   spgemm_pe    route      +0.059  0       +0.008  --        0       13,007      37_tile_band_and_scan_links.rst
37   spgemm_tile  global     -0.006  -0.006  +0.010  3,493     --      18,285      37_tile_band_and_scan_links.rst
37   spgemm_tile  route      -0.039  -0.081  -0.013  3,844     0       17,777      37_tile_band_and_scan_links.rst
37   spgemm_tile  flat       -0.028  -0.179  +0.001  --        --      --          37_tile_band_and_scan_links.rst
38   spgemm_tile  route      +0.031  0       +0.010  4,057     0       18,986      38_tile_frozen_signoff.rst
38   spgemm_tile  flat       +0.031  0       +0.009  --        --      --          38_tile_frozen_signoff.rst
39   spgemm_tile  route      +0.043  0       +0.009  2,299     0       18,119      39_tile_even_die.rst
39   spgemm_tile  flat       +0.043  0       +0.009  --        --      --          39_tile_even_die.rst
40   spgemm_pe    route      +0.115  0       +0.009  --        0       13,549      40_tile_slew_and_eco_tile.rst
40   spgemm_tile  route      +0.043  0       +0.009  2,299     0       --          40_tile_slew_and_eco_tile.rst
40   spgemm_tile  flat       +0.039  0       +0.009  --        --      --          40_tile_slew_and_eco_tile.rst
41   spgemm_pe    sign-off   +0.127  0       +0.009  --        0       13,549      41_release_1_0.rst
41   spgemm_tile  sign-off   +0.056  0       +0.009  --        --      18,231      41_release_1_0.rst
42   spgemm_tile  sign-off   +0.056  0       +0.009  --        --      18,231      42_partition_drop_and_records.rst
42   tile_eco     sign-off   +0.056  0       +0.009  --        --      18,232      42_partition_drop_and_records.rst
43   spgemm_tile  route      +0.018  0       +0.008  2,449     0       --          43_clock_pins_and_south_strap.rst
43   spgemm_tile  flat       +0.018  0       +0.008  --        --      --          43_clock_pins_and_south_strap.rst
43   spgemm_tile  sign-off   +0.031  0       +0.007  --        0       18,206      43_clock_pins_and_south_strap.rst
44   spgemm_tile  flat       +0.018  0       +0.008  --        --      --          44_make_signoff_first.rst
45   spgemm_pe    sign-off   +0.127  0       +0.009  --        0       13,549      45_order_queue_and_slots.rst
45   pe_eco       sign-off   +0.128  0       +0.009  --        0       13,549      45_order_queue_and_slots.rst
45   spgemm_tile  flat       +0.018  0       +0.008  --        --      --          45_order_queue_and_slots.rst
46   spgemm_tile  bench      --      --      --      --        --      --          46_throughput_spread.rst
47   spgemm_tile  sign-off   +0.031  0       +0.007  --        0       18,206      47_top_signoff_runs.rst
48   spgemm_pe    sign-off   +0.127  0       +0.009  --        0       13,549      48_make_signoff_new_machine.rst
48   pe_eco       sign-off   +0.128  0       +0.009  --        0       13,549      48_make_signoff_new_machine.rst
48   spgemm_tile  flat       +0.018  0       +0.008  --        --      --          48_make_signoff_new_machine.rst
48   tile_eco     sign-off   +0.031  0       +0.007  --        0       18,206      48_make_signoff_new_machine.rst
===  ===========  =========  ======  ======  ======  ========  ======  ==========  ================================
