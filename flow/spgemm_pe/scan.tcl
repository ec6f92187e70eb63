# ----------------------------------------------------------------------------
# scan.tcl  PE scan flops, their twins and the chain ports
# ----------------------------------------------------------------------------

# ---- Twins ----
# Plain flop, then its scan twin and the output pin that the twin's QN takes
# over. Synthesis bars the Q-output flops, which are listed for safety only.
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

# ---- Enable tree ----
# Spare flops hang on their cluster's tie cell. Nets of the scan_en tree
# drive at most this many pins.
set scan_enable_exempt {spare_*}
set scan_enable_fanout 64

# ---- Chains ----
# Four chains, one for each PE chain of the top; bands of 20 rows.
set scan_chains       4
set scan_exempt       {}
set scan_band         5.4
