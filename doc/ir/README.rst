Drop maps
=========

``VDD.png``, ``VSS.png`` and ``tiles.csv`` are written by the own drop check
(``scripts/check_ir_levels.py``, ``make own-check-ir_levels``) and copied here
by ``make ir-maps``. They show the static drop of the top and the tile added
at 1.25 times virus power, from green at no drop to red at the 3% limit,
with a bar on the right ticked at each percent. The files here come from
sign-off run 8, the release 1.0 run.
