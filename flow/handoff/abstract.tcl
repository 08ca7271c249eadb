# ABSTRACT OF THE ROUTED LEVEL
# Every layer that the level uses is blocked over its whole outline. The pins,
# supply pins included, are written as the database holds them.
read_db $::env(ABE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABE_LEF)
