# ----------------------------------------------------------------------------
# spgemm_pe_shift.sdc  PE partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's cell libraries.

# ---- Core clock ----
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---- Mode ----
# Scan shift at 100 MHz, with every clock gate held open by scan_en.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ---- On-chip variation ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue macros have a typical view only, which every corner reads, so
# their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---- Port environment ----
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- Port budgets ----
# Half the shift period on each side, from the mean clock arrival at the
# registers, and hold against an outside delay of 0 as in functional mode.
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival core_clk]
set inside   5000
set earliest 0

proc port_budget {ports direction} {
  upvar outside outside inside inside earliest earliest
  set objects [get_ports $ports]
  if {$direction eq "in"} {
    set_input_delay {*}$outside -max $inside   $objects
    set_input_delay {*}$outside -min $earliest $objects
  } else {
    set_output_delay {*}$outside -max $inside   $objects
    set_output_delay {*}$outside -min $earliest $objects
  }
}

# reset and test
port_budget {rst_n scan_in[*]} in
port_budget {scan_out[*]}      out

# job control
port_budget {job_start}                                   in
port_budget {done product_count[*] overflow_count[*]}     out

# row descriptors
port_budget {row_valid row_index[*] row_length[*] row_offset[*] row_last} in
port_budget {row_credit}                                                  out

# read requests
port_budget {req_valid req_kind[*] req_channel[*] req_lane[*] req_run[*] req_index[*] req_length[*]} out
port_budget {req_credit}                                                                             in

# read returns
port_budget {ret_valid ret_kind[*] ret_lane[*] ret_run[*] ret_data[*]} in
port_budget {ret_credit_a ret_credit_lane[*]}                          out

# C writes
port_budget {aw_valid aw_kind aw_offset[*] aw_len[*] w_valid w_data[*] w_half[*] w_last} out
port_budget {aw_credit w_credit}                                                         in
