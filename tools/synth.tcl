# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

# The make include passes every input through the environment (SYNTH_*).
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)
set stages   $::env(SYNTH_STAGES)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ---- Libraries ----
# Standard cells first, since the first library sets the time unit (ps);
# the macros' views, in ns, come last.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBERTY) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef -library $lef
}

# Fractional cells crowd the M1 pins, scan cells come from the layout, and
# the Q-output flops have no scan twin in the kit. Of the clock gates only
# the one that synthesis infers may be used.
set clock_gate $::env(SYNTH_CLOCK_GATE)
set_dont_use $::env(SYNTH_DONT_USE)
if {$clock_gate ne ""} {
  unset_dont_use $clock_gate
}
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# ---- Registers and hierarchy ----
# Registers keep their source names and stay even where constant or equal,
# so that the register-level checks of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_reset_inputs $::env(SYNTH_RESETS)

# ---- Clock gates ----
# Register groups with a common enable get a clock gate in place of their
# hold multiplexers. The gate's test enable is tied low here; the scan stage
# of the layout moves it onto scan_en.
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate
}

# ---- Design ----
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top -unit_per_file {*}$parameters {*}$::env(SYNTH_RTL)

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# Aim 5% beyond the layout's own derate for what placement loses.
set_layout_estimate -figures {derate 0.05}

# ---- Build ----
# The stages and the hints on gated registers guide the equivalence check.
synthesize -stages $stages
write_hints $stages

# ---- Results ----
write_netlist -flat -paths $out
report_results                > $reports/results.txt
report_cell_usage -flat       > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20  > $reports/paths.txt
report_check_types            > $reports/electrical.txt
report_self_check             > $reports/self_check.txt
