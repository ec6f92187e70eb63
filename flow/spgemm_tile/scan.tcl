# ----------------------------------------------------------------------------
# scan.tcl  Tile top scan flops, chains and lockup latches
# ----------------------------------------------------------------------------

# ---- Twins ----
# Plain flop, then its scan twin and the output pin that the twin's QN takes
# over.
set scan_twins {}
foreach vt {R L} {
  foreach size {1 2 3} {
    dict set scan_twins DFFHQNx${size}_ASAP7_75t_$vt [list SDFHx${size}_ASAP7_75t_$vt QN]
    dict set scan_twins DFFLQNx${size}_ASAP7_75t_$vt [list SDFLx${size}_ASAP7_75t_$vt QN]
  }
  dict set scan_twins DFFHQx4_ASAP7_75t_$vt [list SDFHx4_ASAP7_75t_$vt Q]
  dict set scan_twins DFFLQx4_ASAP7_75t_$vt [list SDFLx4_ASAP7_75t_$vt Q]
}

# ---- Ports and cells ----
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_flop_pattern SDF*
set scan_gate_pattern ICG*
set scan_inverter     INVx2_ASAP7_75t_R
set scan_lockup       DLLx1_ASAP7_75t_R

# ---- Enable tree ----
# Spare flops hang on their cluster's tie cell. Nets of the scan_en tree
# drive at most this many pins, half the partition's figure: with 64, pins
# at the ends of the widest leaf nets broke the slew limit on the trial
# routes (run 32).
set scan_enable_exempt {spare_*}
set scan_enable_fanout 32

# ---- Chains ----
# Chain i, for i below 16, runs through a segment of top core flops, a
# lockup latch and then chain i mod 4 of PE i/4; chain 16 holds the
# ahb_clk flops. The synchronizer stages stay plain flops.
set scan_chains       17
set scan_core_chains  16
set scan_pe_chains    4
set scan_core_clock   clk
set scan_ahb_clock    hclk
set scan_exempt       {*u_sync_*stage1* *u_sync_*stage2*}
set scan_band         5.4
