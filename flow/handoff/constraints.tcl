# CONSTRAINTS OF ONE MODE
# The mode's constraints are read on the routed level with its parasitics and
# written out whole, with the included files and the port budgets' reference
# pins resolved.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ABE_ODB)
read_spef $::env(ABE_SPEF)

# The port budgets count from the registers' mean clock arrival only once the
# tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(ABE_MODE_SDC)
write_sdc $::env(ABE_SDC)
