# BARRED CELLS
# The flow's timing repair after placement starts from the database, which
# keeps no barred cells, so they are named again before it.
set_dont_use $::env(DONT_USE_CELLS)
