# LIBERTY VIEW OF ONE CORNER
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output. The constraints come
# without their driving cells, which name a library of the slow corner alone.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ABE_ODB)
read_sdc $::env(ABE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ABE_SPEF)

write_timing_model -library_name $::env(ABE_LIBRARY) $::env(ABE_LIB)
