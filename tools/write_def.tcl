# ABE_ODB=IN.odb ABE_DEF=OUT.def laypnr -exit write_def.tcl
read_db $::env(ABE_ODB)
write_def $::env(ABE_DEF)
