# Muar-ABE build. Tool commands live in tools/flow.mk.
include tools/flow.mk

.PHONY: synth-tile synth-tile-lanes2 place-tile tile-views synth-top place-top eqcheck-tile early check-floorplan ci

synth-tile: $(TILE)/synth/abe_tile.v

synth-tile-lanes2: $(TILE)-lanes2/synth/abe_tile.v

place-tile: $(TILE)/results/3_place.odb

tile-views: $(TILE)/abstract/abe_tile.lef

synth-top: $(TOP)/synth/abe_top.v

place-top: $(TOP)/results/3_place.odb

eqcheck-tile: $(TILE)/eqcheck/result

# MACRO VIEWS FOR SIGN-OFF
# Sign-off adds each macro's specified power to its Liberty's own, so it reads
# a copy of each fakeram view without internal power.
MACRO_VIEWS := $(addprefix build/views/,fakeram7_64x256.lib fakeram7_256x256.lib fakeram7_128x64.lib)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p build/views
	awk '/internal_power *\(/ { skip = 1; depth = 0 } \
	  skip { opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed; \
	         if (depth <= 0 && opened + closed > 0) skip = 0; next } { print }' $< > $@

# EARLY SIGN-OFF
# The tile is judged on its placed layout, the top on its synthesized netlist.
early: place-tile synth-top $(MACRO_VIEWS)
	signoff run signoff/abe_tile.toml -j $(FLOW_THREADS) --out build/signoff/abe_tile.early \
	  --early build/abe_tile/results/3_place.def
	signoff run signoff/abe_top.toml -j $(FLOW_THREADS) --out build/signoff/abe_top.early \
	  --early build/abe_top/synth/abe_top.v

check-floorplan: place-tile
	python3 scripts/check_floorplan.py --level abe_tile --def build/abe_tile/results/3_place.def \
	  --config flow/abe_tile/config.mk
	if [ -f build/abe_top/results/3_place.def ]; then \
	  python3 scripts/check_floorplan.py --level abe_top --def build/abe_top/results/3_place.def \
	    --config flow/abe_top/config.mk; fi

ci: place-tile eqcheck-tile early check-floorplan

# BACK END
.PHONY: cts-tile route-tile gds-tile views-tile picture-tile signoff-tile model test-checks
.PHONY: cts-top route-top gds-top picture-top signoff-top

cts-tile: $(TILE)/results/4_cts.odb

route-tile: $(TILE)/results/5_route.odb

gds-tile: $(TILE)/results/6_final.gds

views-tile: $(TILE)/abstract/abe_tile.lef

picture-tile: doc/images/abe_tile.png

cts-top: $(TOP)/results/4_cts.odb

route-top: $(TOP)/results/5_route.odb

gds-top: $(TOP)/results/6_final.gds

picture-top: doc/images/abe_top.png

# The top's sign-off reads all eight tiles, so it runs on fewer threads.
SIGNOFF_THREADS ?= 4

# SIGNOFF_ARGS takes --record or --only for a run between layouts.
signoff-tile: gds-tile
	signoff run signoff/abe_tile.toml -j $(FLOW_THREADS) --out build/signoff/abe_tile $(SIGNOFF_ARGS)

signoff-top: gds-top $(MACRO_VIEWS)
	signoff run signoff/abe_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/abe_top $(SIGNOFF_ARGS)

model:
	sh scripts/install_model_tools.sh && $(MAKE) -C murphi

test-checks:
	python3 -m pytest -q -p no:cacheprovider tests/test_checks.py
