# Muar-ABE build. Tool commands live in tools/flow.mk and tools/handoff.mk.
# The hand-off views have an include of their own, since the floorplan stamp
# of each level hashes tools/flow.mk.
include tools/flow.mk
include tools/handoff.mk

.PHONY: synth-tile synth-tile-lanes2 place-tile tile-views synth-top place-top equivalence-tile early check-floorplan \
  check-floorplan-tile check-floorplan-top ci

synth-tile: $(TILE)/synth/abe_tile.v

synth-tile-lanes2: $(TILE)-lanes2/synth/abe_tile.v

place-tile: $(TILE)/results/3_place.odb

tile-views: $(TILE)/abstract/abe_tile.lef

synth-top: $(TOP)/synth/abe_top.v

place-top: $(TOP)/results/3_place.odb

equivalence-tile: $(TILE_EQ)/result

# TILE GDS FOR THE TOP'S MERGE
$(TILE)/results/abe_tile_merge.gds: $(TILE)/results/6_final.gds flow/common/tile_gds.py
	python3 flow/common/tile_gds.py $< $@

$(TOP)/results/6_final.gds: $(TILE)/results/abe_tile_merge.gds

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

# FLOORPLAN CHECK
# CI checks the placed tile. The top is checked on its final layout, which
# make signoff builds, and a missing layout fails the check.
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: place-tile
	python3 scripts/check_floorplan.py --level abe_tile --def build/abe_tile/results/3_place.def \
	  --config flow/abe_tile/config.mk

check-floorplan-top:
	python3 scripts/check_floorplan.py --level abe_top --def $(TOP)/results/6_final.def \
	  --config flow/abe_top/config.mk --tile-lef $(TILE)/abstract/abe_tile.lef

ci: place-tile equivalence-tile early check-floorplan-tile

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

# HAND-OFF
# The views of both levels for chip integration, into HANDOFF_DIR.
.PHONY: handoff

# The virus is the bench's virus run on its committed case. Its activity on
# each level's final netlist comes from that level's virus power run, which
# make own-checks builds, and covers the run's steps 1 and 2.
HANDOFF_VIRUS_CASE := $(wildcard tests/cases/virus/*)
HANDOFF_VIRUS := $(HANDOFF_DIR)/virus/abe_tb.sv $(patsubst tests/cases/virus/%,$(HANDOFF_DIR)/virus/case/%,$(HANDOFF_VIRUS_CASE)) \
  $(HANDOFF_DIR)/virus/abe_tile_activity.tsv $(HANDOFF_DIR)/virus/abe_top_activity.tsv

$(HANDOFF_DIR)/virus/abe_tb.sv: tb/abe_tb.sv
	$(handoff_copy)

$(HANDOFF_DIR)/virus/case/%: tests/cases/virus/%
	$(handoff_copy)

$(HANDOFF_DIR)/virus/abe_tile_activity.tsv: $(HANDOFF_SIGNOFF)/abe_tile.virus/report.json scripts/virus_handoff.py
	@mkdir -p $(dir $@)
	python3 scripts/virus_handoff.py --run $(HANDOFF_SIGNOFF)/abe_tile.virus --level abe_tile --out $@

$(HANDOFF_DIR)/virus/abe_top_activity.tsv: $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN).virus/report.json scripts/virus_handoff.py
	@mkdir -p $(dir $@)
	python3 scripts/virus_handoff.py --run $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN).virus --level abe_top --out $@

# The spare list of each level comes from its routed DEF, as make spares
# writes it.
HANDOFF_SPARES := $(HANDOFF_DIR)/abe_tile_spares.tsv $(HANDOFF_DIR)/abe_top_spares.tsv

$(HANDOFF_SPARES): $(HANDOFF_DIR)/%_spares.tsv: $(HANDOFF_BUILD)/%/results/6_final.def scripts/spare_report.py
	@mkdir -p $(dir $@)
	python3 scripts/spare_report.py list --level $* --def $< --out $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_VIRUS) $(HANDOFF_SPARES)
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_VIRUS) $(HANDOFF_SPARES)

# OWN CHECKS
# Each check reads the sign-off command's outputs of both levels and keeps its
# log and exit status in $(CHECKS)/NAME/. Every check runs before the target
# fails, so that each verdict is printed. A missing input fails its check.
.PHONY: own-checks signoff

CHECKS ?= build/checks
OWN_CHECK_RUNS := vt_mix utilization_tile utilization_top flat_timing ir_levels power_ratio scan_shift reset_known mbist \
  spares floorplan
OWN_CHECKS ?= $(OWN_CHECK_RUNS)
.PHONY: $(addprefix own-check-,$(OWN_CHECK_RUNS))
SIGNOFF_TILE := build/signoff/abe_tile
SIGNOFF_TOP := build/signoff/abe_top
FINAL_NETLISTS := $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_TILE)/layout/final.v
TILE_LEF := build/abe_tile/abstract/abe_tile.lef

# Drop and power ratio are judged at virus power, so they read a power and drop
# run of each level on the bench's virus run, each in a folder of its own. The
# virus is windowed over its steps 1 and 2, as the workload is.
VIRUS_TILE := build/signoff/abe_tile.virus
VIRUS_TOP := build/signoff/abe_top.virus
VIRUS_ARGS := -D power_run=test=virus -D power_from=steady_start_ns -D power_to=steady_end_ns

.PHONY: power-virus-tile power-virus-top

# VIRUS POWER RUNS
# These read the layouts as built and build nothing, like the checks. A run
# that fails its own drop limit still writes the files that the checks judge,
# so its status is ignored here and the other checks still run.
# The top counts a tile copy's power only from a run that read the tile's
# GDS, so the tile's virus run takes its LVS as well.
power-virus-tile:
	-signoff run signoff/abe_tile.toml $(VIRUS_ARGS) --only power,ir,lvs -j $(SIGNOFF_THREADS) --out $(VIRUS_TILE)

# Each tile copy counts the power of the tile's virus run.
power-virus-top: $(MACRO_VIEWS) power-virus-tile
	-signoff run signoff/abe_top.toml $(VIRUS_ARGS) -D tile_run=$(VIRUS_TILE) --only power,ir -j $(SIGNOFF_THREADS) \
	  --out $(VIRUS_TOP)

SCAN_CHAINS ?= $(TOP)/results/scan_chains.txt

# Two timer sessions of two threads each.
CHECK_JOBS ?= 2
CHECK_THREADS ?= 2

# One check: $(1) name, $(2) command.
define own_check
	@rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1)
	{ $(2); echo $$? > $(CHECKS)/$(1)/status; } 2>&1 | tee $(CHECKS)/$(1)/check.log
endef

# DROP MAPS IN THE DOCUMENTS
# doc/ir holds the maps and table of the last own drop check, copied by hand
# with this target once that check has passed.
.PHONY: ir-maps

ir-maps:
	grep -q "^ir_levels PASS" $(CHECKS)/ir_levels/check.log
	cp $(CHECKS)/ir_levels/VDD.map.png doc/ir/VDD.png
	cp $(CHECKS)/ir_levels/VSS.map.png doc/ir/VSS.png
	cp $(CHECKS)/ir_levels/tiles.csv doc/ir/tiles.csv

own-check-vt_mix:
	$(call own_check,vt_mix,python3 scripts/check_vt_mix.py --tile $(SIGNOFF_TILE)/layout/final.v \
	  --top $(SIGNOFF_TOP)/layout/final.v)

own-check-utilization_tile:
	$(call own_check,utilization_tile,python3 scripts/check_utilization.py --level abe_tile \
	  --def $(SIGNOFF_TILE)/layout/final.def)

own-check-utilization_top:
	$(call own_check,utilization_top,python3 scripts/check_utilization.py --level abe_top \
	  --def $(SIGNOFF_TOP)/layout/final.def --tile-lef $(TILE_LEF))

own-check-flat_timing:
	$(call own_check,flat_timing,python3 scripts/check_flat_timing.py \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v --tile-netlist $(SIGNOFF_TILE)/layout/final.v \
	  --top-spef '$(SIGNOFF_TOP)/parasitics/{corner}.spef' --tile-spef '$(SIGNOFF_TILE)/parasitics/{corner}.spef' \
	  --jobs $(CHECK_JOBS) --threads $(CHECK_THREADS) --out $(CHECKS)/flat_timing)

own-check-ir_levels: power-virus-tile power-virus-top
	$(call own_check,ir_levels,python3 scripts/check_ir_levels.py --top-ir $(VIRUS_TOP)/ir --tile-ir $(VIRUS_TILE)/ir \
	  --tile-report $(VIRUS_TILE)/report.json --top-def $(SIGNOFF_TOP)/layout/final.def --tile-lef $(TILE_LEF) \
	  --out $(CHECKS)/ir_levels)

# The workload side is the top's whole run, whose power window is the
# workload's steady steps by default.
own-check-power_ratio: power-virus-top
	$(call own_check,power_ratio,python3 scripts/check_power_ratio.py \
	  --virus $(VIRUS_TOP)/power/instances.tsv --virus-activity $(VIRUS_TOP)/activity/activity.tcl \
	  --workload $(SIGNOFF_TOP)/power/instances.tsv --workload-activity $(SIGNOFF_TOP)/activity/activity.tcl)

own-check-scan_shift:
	$(call own_check,scan_shift,python3 scripts/check_scan_shift.py --netlist $(FINAL_NETLISTS) --top abe_top \
	  --chains $(SCAN_CHAINS) --out $(CHECKS)/scan_shift)

own-check-reset_known:
	$(call own_check,reset_known,python3 scripts/check_top_sim.py --check reset --netlist $(FINAL_NETLISTS) \
	  --out $(CHECKS)/reset_known)

own-check-mbist:
	$(call own_check,mbist,python3 scripts/check_top_sim.py --check mbist --netlist $(FINAL_NETLISTS) \
	  --out $(CHECKS)/mbist)

# SPARE CELLS
# The spares are checked on each routed level against the plan and lock
# record that its flow wrote. $(1) is the level.
SPARES ?= build/spares
SPARES_BUILD ?= build
SPARE_LEF_abe_top = --lef $(TILE_LEF)
spare_check = python3 scripts/check_spares.py --level $(1) --def $(SPARES_BUILD)/$(1)/results/6_final.def \
  --netlist $(SPARES_BUILD)/$(1)/results/6_final.v --plan $(SPARES_BUILD)/$(1)/results/spares_plan.tsv \
  --placed $(SPARES_BUILD)/$(1)/results/spares_placed.tsv --config flow/$(1)/config.mk $(SPARE_LEF_$(1))

# Both levels' final layouts, as sign-off read them, against the floorplan
# and scan targets.
own-check-floorplan:
	$(call own_check,floorplan,python3 scripts/check_floorplan.py --level abe_tile --def $(SIGNOFF_TILE)/layout/final.def \
	  --config flow/abe_tile/config.mk; tile=$$?; \
	  python3 scripts/check_floorplan.py --level abe_top --def $(SIGNOFF_TOP)/layout/final.def \
	  --config flow/abe_top/config.mk --tile-lef $(TILE_LEF); test $$tile -eq 0 -a $$? -eq 0)

own-check-spares:
	$(call own_check,spares,$(call spare_check,abe_tile); tile=$$?; $(call spare_check,abe_top); \
	  test $$tile -eq 0 -a $$? -eq 0)

# make spares writes each level's list, its check's log and figures, and a
# summary of both levels in reStructuredText tables into SPARES. Every step
# runs before the target fails.
.PHONY: spares

spares:
	@mkdir -p $(SPARES)
	@status=0; \
	for level in abe_tile abe_top; do \
	  python3 scripts/spare_report.py list --level $$level --def $(SPARES_BUILD)/$$level/results/6_final.def \
	    --out $(SPARES)/$$level.tsv || status=1; \
	done; \
	$(call spare_check,abe_tile) --figures $(SPARES)/abe_tile_figures.tsv > $(SPARES)/abe_tile_check.log 2>&1 || status=1; \
	cat $(SPARES)/abe_tile_check.log; \
	$(call spare_check,abe_top) --figures $(SPARES)/abe_top_figures.tsv > $(SPARES)/abe_top_check.log 2>&1 || status=1; \
	cat $(SPARES)/abe_top_check.log; \
	python3 scripts/spare_report.py summary --tile-list $(SPARES)/abe_tile.tsv --top-list $(SPARES)/abe_top.tsv \
	  --tile-figures $(SPARES)/abe_tile_figures.tsv --top-figures $(SPARES)/abe_top_figures.tsv \
	  --out $(SPARES)/summary.rst || status=1; \
	exit $$status

# A run passes with exit status 0, a verdict line and no FAIL among its
# verdicts. The count is of runs, three of which give two verdicts.
own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	@echo "OWN CHECKS"
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  verdicts=$$(grep -h -E '^[a-z_]+ (PASS|FAIL):' $(CHECKS)/$$check/check.log); \
	  if [ -n "$$verdicts" ]; then echo "$$verdicts"; else echo "$$check FAIL: no verdict, see $(CHECKS)/$$check/check.log"; fi; \
	  if [ "$$(cat $(CHECKS)/$$check/status)" = 0 ] && [ -n "$$verdicts" ] && ! echo "$$verdicts" | grep -q ' FAIL:'; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# REGISTER BANKS
# The banks that hold their value under an enable, with the enable's duty and
# their power over the workload's steady window, from each level's final
# netlist and its sign-off power run. The tables go into build/banks.
.PHONY: register-banks

register-banks:
	mkdir -p build/banks
	python3 scripts/register_banks.py --level abe_tile --netlist $(SIGNOFF_TILE)/layout/final.v \
	  --activity $(SIGNOFF_TILE)/activity/activity.tcl --instances $(SIGNOFF_TILE)/power/instances.tsv \
	  --valid scripts/register_banks_tile.tsv --output build/banks/abe_tile --jobs 4
	python3 scripts/register_banks.py --level abe_top --netlist $(SIGNOFF_TOP)/layout/final.v \
	  --activity $(SIGNOFF_TOP)/activity/activity.tcl --instances $(SIGNOFF_TOP)/power/instances.tsv \
	  $(foreach n,0 1 2 3,--liberty $(SIGNOFF_TOP)/power/macro$(n).lib) \
	  --valid scripts/register_banks_top.tsv --output build/banks/abe_top --jobs 4

# CELL AREA BY CLASS
# Each routed level's cell area split into flops, logic at its synthesized
# size, upsizing, and the buffers of repair, hold, ports and the clock tree,
# against the netlist that synthesis wrote. The tables go into build/area.
.PHONY: cell-area

cell-area: $(TILE)/results/6_final.gds
	mkdir -p build/area
	python3 scripts/cell_area.py --def $(TILE)/results/6_final.def --netlist $(TILE)/results/1_2_yosys.v \
	  --out build/area/abe_tile.txt
	if [ -f $(TOP)/results/6_final.def ]; then \
	  python3 scripts/cell_area.py --def $(TOP)/results/6_final.def --netlist $(TOP)/results/1_2_yosys.v \
	    --out build/area/abe_top.txt; fi

# FULL SIGN-OFF
# Both levels are built to GDS from their sources and signed off whole, the
# tile first, since the top's runs read the tile's verdict, and each run's
# figures go into runs/signoff.csv. The own checks follow. Each step runs even
# when one before it failed, and the target then fails on any of them.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile SIGNOFF_ARGS=--record || status=1; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_ARGS=--record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

