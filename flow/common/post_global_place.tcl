# AFTER GLOBAL PLACEMENT
# The chains are stitched first, and the spare islands are added after them,
# so that no spare joins a chain.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
