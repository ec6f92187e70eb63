# ----------------------------------------------------------------------------
# spgemm_tile_func.sdc  Tile top constraints, functional mode
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's cell libraries.

# ---- Clocks ----
create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name ahb_clk  -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_clk}]

# ---- Mode ----
# Scan shift and scan mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Budgets count from the mean clock arrival at the top's own registers, and
# every port keeps its hold check against an outside delay of 0. The flat
# timing of the tile, where the partitions' registers are visible, names the
# reference register of each clock in port_reference, so that its budgets
# count from the same arrival as sign-off's with the partitions as macros.
# Sign-off never sets it.
source /opt/signoff/sdc.tcl
proc budget_reference {clock} {
  if {[info exists ::port_reference]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::port_reference $clock]]]
  }
  return [at_mean_arrival $clock]
}
set core_outside [budget_reference core_clk]
set ahb_outside  [budget_reference ahb_clk]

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

# ---- core_clk: memory ports ----
# The channel controllers abut the south edge.
set memory 530
port_budget $core_outside {mem*_awid[*] mem*_awaddr[*] mem*_awlen[*] mem*_awvalid} out $memory
port_budget $core_outside {mem*_awready}                                          in  $memory
port_budget $core_outside {mem*_wdata[*] mem*_wstrb[*] mem*_wlast mem*_wvalid}    out $memory
port_budget $core_outside {mem*_wready}                                           in  $memory
port_budget $core_outside {mem*_bid[*] mem*_bresp[*] mem*_bvalid}                 in  $memory
port_budget $core_outside {mem*_bready}                                           out $memory
port_budget $core_outside {mem*_arid[*] mem*_araddr[*] mem*_arlen[*] mem*_arvalid} out $memory
port_budget $core_outside {mem*_arready}                                          in  $memory
port_budget $core_outside {mem*_rid[*] mem*_rdata[*] mem*_rresp[*] mem*_rlast mem*_rvalid} in $memory
port_budget $core_outside {mem*_rready}                                           out $memory

# ---- core_clk: pass-through link ----
set link 470
port_budget $core_outside {link_w_in[*] link_e_in[*]}   in  $link
port_budget $core_outside {link_e_out[*] link_w_out[*]} out $link

# ---- core_clk: reset and scan chains 0 to 15 ----
# rst_n is also ARESETn of the memory ports and comes with their budget.
# In functional operation the chain ports are idle: scan_en deselects every
# SI pin, and nothing samples scan_out. The outside keeps a port buffer's
# 100 ps, and the inside the rest of the period, which a chain that ends in
# a partition needs to climb from its pin on the south edge to the port on
# the north edge (run 37).
set idle_scan 100
port_budget $core_outside {rst_n}            in  $memory
port_budget $core_outside {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]
                           scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]
                           scan_in[8]  scan_in[9]  scan_in[10] scan_in[11]
                           scan_in[12] scan_in[13] scan_in[14] scan_in[15]}  in  $idle_scan
port_budget $core_outside {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]
                           scan_out[4]  scan_out[5]  scan_out[6]  scan_out[7]
                           scan_out[8]  scan_out[9]  scan_out[10] scan_out[11]
                           scan_out[12] scan_out[13] scan_out[14] scan_out[15]} out $idle_scan

# ---- ahb_clk: AHB-Lite subordinate ----
set fabric 1000
port_budget $ahb_outside {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} in  $fabric
port_budget $ahb_outside {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}                                        out $fabric

# ---- ahb_clk: reset and scan chain 16 ----
port_budget $ahb_outside {hresetn}      in  $fabric
port_budget $ahb_outside {scan_in[16]}  in  1000
port_budget $ahb_outside {scan_out[16]} out 1000

# ---- Configuration copies ----
# The job configuration changes only while no job runs and holds for the
# three cycles before a job starts, which two assertions in cfg_sync check in
# every bench run. Its copies beside the channels, the fetch stages and the
# dispatcher, across the die from it, therefore take two cycles; hold stays
# on the launch cycle.
# Synthesis reads the constraints before the registers have their netlist
# names, and times these paths as single-cycle ones; on a netlist the
# registers must be found.
set configuration [get_cells -quiet {u_cfg_sync?cfg_*}]
if {[llength $configuration]} {
  set_multicycle_path 2 -setup -from $configuration
  set_multicycle_path 1 -hold  -from $configuration
} elseif {[llength [get_cells -quiet {u_cfg_sync?*}]]} {
  error "no configuration register of u_cfg_sync found for its two-cycle paths"
}

# ---- Clock domain crossings ----
# core_clk and ahb_clk are asynchronous. Data crosses only as words held
# stable behind a four-phase request that passes a two-stage synchronizer,
# so each crossing path is bounded to one core period, clock latency left
# out, which keeps the held word ahead of its synchronized request.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ahb_clk]  -to [get_clocks core_clk]

# Hold between asynchronous clocks has no fixed edge pair to check, and the
# synchronizers absorb any arrival time, so it is not checked across domains.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk]  -to [get_clocks core_clk]
