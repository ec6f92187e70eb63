# ----------------------------------------------------------------------------
# all_registers.sdc  Functional constraints without the top's own reference
# ----------------------------------------------------------------------------

# The reference that the flat timing measures is dropped, so that the port
# budgets count from the mean over every register, the partitions' included.
unset -nocomplain ::port_reference
source constraints/spgemm_tile_func.sdc
