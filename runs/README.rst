=====================================
SpGEMM Tile Runs
=====================================

1 Table of runs
===============

Each row is one run of the flow or of the sign-off command that decided
something. Slack figures are at the SS corner with 5% OCV and the
specification's uncertainty, in ns. Area is the area of placed standard
cells, or of synthesized cells and macros at synthesis. Overflow is the
placer's final overflow at placement and the global router's at routing.
DRC is the detailed router's violation count; the kit's DRC deck has not
run yet. A dash marks a figure that the stage does not produce.

===  ===========  =========  ======  ======  ======  ========  ===  ==========  ===========================
Run  Level        Stage      WNS     TNS     Hold    Overflow  DRC  Area (um2)  Record
===  ===========  =========  ======  ======  ======  ========  ===  ==========  ===========================
01   spgemm_pe    synthesis  --      --      --      --        --   17,114      01_pe_trial_synthesis.rst
02   spgemm_pe    placement  +0.066  0       +0.020  0.099     --   10,243      02_pe_place.rst
03   spgemm_tile  placement  -0.860  -946.6  +0.019  0.099     --   11,995      03_tile_place_first_die.rst
04   spgemm_tile  bench      --      --      --      --        --   --          04_workload_throughput.rst
05   spgemm_pe    placement  +0.040  0       +0.020  --        --   10,257      05_pe_place_head.rst
06   spgemm_tile  placement  -0.215  -36.7   +0.018  --        --   12,927      06_tile_place_new_die.rst
07   spgemm_tile  placement  -0.062  -1.5    +0.016  --        --   12,591      07_tile_place_fences.rst
08   spgemm_tile  placement  +0.001  0       +0.020  --        --   12,505      08_tile_place_met.rst
09   spgemm_pe    route      +0.042  0       +0.030  0         0    10,671      09_pe_cts_route.rst
10   spgemm_pe    sign-off   +0.054  0       +0.005  --        0    10,671      10_pe_first_signoff.rst
11   spgemm_tile  cts        -0.017  -0.017  -0.015  0         --   --          11_tile_cts_attempt.rst
===  ===========  =========  ======  ======  ======  ========  ===  ==========  ===========================
