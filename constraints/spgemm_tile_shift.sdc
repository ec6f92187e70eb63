# ----------------------------------------------------------------------------
# spgemm_tile_shift.sdc  Tile top constraints, scan shift mode
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's cell libraries.

# ---- Clocks ----
# Both clocks shift at 100 MHz under their functional names.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ahb_clk  -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_clk}]

# ---- Mode ----
# Scan shift, with every clock gate held open by scan_en.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ---- On-chip variation ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The reorder buffer macros have a typical view only, so they take 10%
# each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---- Port environment ----
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {mem*_awid[*] mem*_awaddr[*] mem*_awlen[*] mem*_awvalid}]
set_load 4 [get_ports {mem*_wdata[*] mem*_wstrb[*] mem*_wlast mem*_wvalid mem*_bready}]
set_load 4 [get_ports {mem*_arid[*] mem*_araddr[*] mem*_arlen[*] mem*_arvalid mem*_rready}]
set_load 4 [get_ports {link_e_out[*] link_w_out[*]}]
set_load 6 [get_ports {scan_out[*]}]
set_load 6 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# ---- Port budgets ----
# Half the shift period on each side of every port, from the mean clock
# arrival at the top's own registers, and hold against an outside delay of
# 0 as in functional mode. The flat timing of the tile names the reference
# registers in port_reference, as in functional mode.
source /opt/signoff/sdc.tcl
proc budget_reference {clock} {
  if {[info exists ::port_reference]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::port_reference $clock]]]
  }
  return [at_mean_arrival $clock]
}
set core_outside [budget_reference core_clk]
set ahb_outside  [budget_reference ahb_clk]
set half_shift   5000

proc port_budget {outside ports direction late} {
  set objects [get_ports $ports]
  if {$direction eq "in"} {
    set_input_delay {*}$outside -max $late $objects
    set_input_delay {*}$outside -min 0     $objects
  } else {
    set_output_delay {*}$outside -max $late $objects
    set_output_delay {*}$outside -min 0     $objects
  }
}

# ---- core_clk: scan chains 0 to 15 and reset ----
port_budget $core_outside {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]
                           scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]
                           scan_in[8]  scan_in[9]  scan_in[10] scan_in[11]
                           scan_in[12] scan_in[13] scan_in[14] scan_in[15]}  in  $half_shift
port_budget $core_outside {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]
                           scan_out[4]  scan_out[5]  scan_out[6]  scan_out[7]
                           scan_out[8]  scan_out[9]  scan_out[10] scan_out[11]
                           scan_out[12] scan_out[13] scan_out[14] scan_out[15]} out $half_shift
port_budget $core_outside {rst_n} in $half_shift

# ---- core_clk: memory ports ----
port_budget $core_outside {mem*_awid[*] mem*_awaddr[*] mem*_awlen[*] mem*_awvalid}         out $half_shift
port_budget $core_outside {mem*_wdata[*] mem*_wstrb[*] mem*_wlast mem*_wvalid mem*_bready} out $half_shift
port_budget $core_outside {mem*_arid[*] mem*_araddr[*] mem*_arlen[*] mem*_arvalid mem*_rready} out $half_shift
port_budget $core_outside {mem*_awready mem*_wready mem*_bid[*] mem*_bresp[*] mem*_bvalid mem*_arready} in $half_shift
port_budget $core_outside {mem*_rid[*] mem*_rdata[*] mem*_rresp[*] mem*_rlast mem*_rvalid}  in  $half_shift

# ---- core_clk: pass-through link ----
port_budget $core_outside {link_w_in[*] link_e_in[*]}   in  $half_shift
port_budget $core_outside {link_e_out[*] link_w_out[*]} out $half_shift

# ---- ahb_clk: scan chain 16, reset and AHB-Lite ----
port_budget $ahb_outside {scan_in[16]}  in  $half_shift
port_budget $ahb_outside {scan_out[16]} out $half_shift
port_budget $ahb_outside {hresetn}      in  $half_shift
port_budget $ahb_outside {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} in  $half_shift
port_budget $ahb_outside {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}                                        out $half_shift

# ---- Clock domain crossings ----
# No chain crosses between the domains, but the functional crossings stay
# in the netlist: each is bounded to one core period, clock latency left
# out, as in functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ahb_clk]  -to [get_clocks core_clk]

# Hold between asynchronous clocks has no fixed edge pair to check, and the
# synchronizers absorb any arrival time, so it is not checked across domains.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk]  -to [get_clocks core_clk]
