# Synthesis and layout of the error-count ECO: gatesyn synthesizes the patched
# copy, and laypnr edits release 1.2's routed top. The project's Makefile
# includes this file after it has named the ECO's folders.

ECO_BUILD := $(BUILD)/eco/$(ECO_NAME)
# Read when a recipe runs, since the copy is made by then.
ECO_RTL = $(filter-out $(ECO_SRC)/rtl/macros/%,$(call design_files,$(ECO_SRC)/design.json))

# ECO SYNTHESIS
# The patched top, synthesized as the top is, against the same tile view.
$(ECO_BUILD)/stamps/synth: FORCE $(ECO_SRC)/design.json $(TILE)/abstract/abe_tile.lef
	$(call stamp,$(ECO_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(TILE)/abstract/abe_tile_slow.lib,threads $(FLOW_THREADS))

$(ECO_BUILD)/synth/abe_top.v: $(ECO_BUILD)/stamps/synth
	rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	printf '%s\n' $(addprefix $(CURDIR)/,$(ECO_RTL)) > $(ECO_BUILD)/synth/files.txt
	ABE_FREE_TEST_INPUTS=1 ABE_TILE_LIB=$(TILE)/abstract/abe_tile_slow.lib \
	  gatesyn tools/synth.tcl abe_top $(ECO_BUILD)/synth constraints/abe_top_func.sdc \
	  $(ECO_BUILD)/synth/files.txt abe_tile > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(ECO_BUILD)/synth/synth.log

# One flow call on the ECO's folders: $(1) targets.
define orfs_eco
	cd $(ECO_BUILD) && env PROJECT_ROOT=$(CURDIR) ABE_BUILD=$(BUILD) \
	  ABE_ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl \
	  ABE_ECO_EDITS=$(ECO_BUILD)/results/edits.tcl ABE_ECO_BESIDE='$(ECO_BESIDE)' \
	  ABE_ECO_START_CHAINS=$(TOP)/results/scan_chains.txt \
	  $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/abe_top/config.mk \
	  WORK_HOME=$(ECO_BUILD) RESULTS_DIR=$(ECO_BUILD)/results LOG_DIR=$(ECO_BUILD)/logs \
	  REPORTS_DIR=$(ECO_BUILD)/reports OBJECTS_DIR=$(ECO_BUILD)/objects \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE) $(DONT_USE_abe_top)' \
	  $(1)
endef

# CONE COPY
# The edits that copy the changed registers' cones from the patched netlist
# into release 1.2's routed top.
ECO_LIBS = $(foreach vt,L R SL,$(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*))) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_256x256.lib fakeram7_128x64.lib) \
  $(TILE)/abstract/abe_tile_slow.lib

$(ECO_BUILD)/stamps/edits: FORCE $(ECO_BUILD)/synth/abe_top.v $(TOP)/results/6_final.gds
	$(call stamp,$(ECO_BUILD)/synth/abe_top.v $(TOP)/results/6_final.v scripts/eco_cones.py,$(ECO_BESIDE))

$(ECO_BUILD)/results/edits.tcl: $(ECO_BUILD)/stamps/edits
	rm -rf $(ECO_BUILD)/results $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	mkdir -p $(ECO_BUILD)/results $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	python3 scripts/eco_cones.py --new $(ECO_BUILD)/synth/abe_top.v --start $(TOP)/results/6_final.v \
	  --liberty $(ECO_LIBS) --prefix eco_$(ECO_NAME)_ --beside '$(ECO_BESIDE)' --clock core_clk \
	  --scan-enable scan_en --out $@.new --report $(ECO_BUILD)/reports/eco_cones.txt
	mv $@.new $@

# LAYOUT
# The ECO's own stage edits the routed database and writes it where the
# flow's final stage reads it, which then writes the final views and the GDS.
$(ECO_BUILD)/stamps/layout: FORCE $(ECO_BUILD)/stamps/edits
	$(call stamp,$(ECO_BUILD)/stamps/edits eco/$(ECO_NAME)/layout.tcl tools/eco_repair.tcl,)

$(ECO_BUILD)/results/6_1_fill.odb: $(ECO_BUILD)/stamps/layout $(ECO_BUILD)/results/edits.tcl
	cp $(TOP)/results/6_final.odb $(ECO_BUILD)/results/6_start.odb
	cp $(TOP)/results/6_final.sdc $(ECO_BUILD)/results/6_start.sdc
	cp $(TOP)/results/6_final.sdc $(ECO_BUILD)/results/5_route.sdc
	cp $(TOP)/results/6_final.sdc $(ECO_BUILD)/results/6_1_fill.sdc
	cp $(TOP)/results/*.tcl $(ECO_BUILD)/results/
	rm -f $@
	start=$$(date +%s); \
	$(call orfs_eco,run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)/layout.tcl RUN_LOG_NAME_STEM=6_0_eco) || exit 1; \
	echo "eco layout: $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/logs/6_0_eco.time
	test -f $@

$(ECO_BUILD)/results/6_final.gds: $(ECO_BUILD)/results/6_1_fill.odb $(TILE)/results/abe_tile_merge.gds
	start=$$(date +%s); \
	$(call orfs_eco,do-6_final.sdc do-6_report do-gds) || exit 1; \
	echo "eco final stage and GDS: $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/logs/6_report.time

# LAYOUT PICTURE
# Since release 1.3 the top's picture is the ECO'd top's.
.PHONY: picture-eco

picture-eco: $(ECO_BUILD)/results/6_final.gds flow/common/picture.tcl
	mkdir -p doc/images
	cd $(ECO_BUILD) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ABE_DEF=results/6_final.def \
	  ABE_IMAGE=$(CURDIR)/doc/images/abe_top.png ABE_WIDTH=800 \
	  ABE_LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram7_256x256.lef fakeram7_128x64.lef) $(TILE)/abstract/abe_tile.lef" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/common/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
