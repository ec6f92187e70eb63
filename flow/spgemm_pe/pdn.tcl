# ----------------------------------------------------------------------------
# pdn.tcl  PE power grid: M1/M2 rails, M5 straps and pins
# ----------------------------------------------------------------------------

# ---- Supply nets ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ----
# The M5 straps are the partition's supply pins; the top drops its via
# stacks onto them.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ---- Queue macros ----
# Their supply pins run across them on M4, under the core's M5 straps.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid queues -layers [list M4 $strap_layer]

pdngen
