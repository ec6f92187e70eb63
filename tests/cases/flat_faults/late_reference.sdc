# ----------------------------------------------------------------------------
# late_reference.sdc  Functional constraints from the latest top register
# ----------------------------------------------------------------------------

# Once the flat timing has measured its references, core_clk's is replaced
# by the top register that the tree reaches last.
if {[info exists ::port_reference]} {
  set latest [lindex [lsort -real -stride 2 -index 1 [dict get [arrivals core_clk] $::top]] end-1]
  dict set ::port_reference core_clk $latest
}
source constraints/spgemm_tile_func.sdc
