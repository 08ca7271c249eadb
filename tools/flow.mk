# Synthesis runs gatesyn, layout runs the OpenROAD flow scripts on laypnr, and
# equivalence runs eqcheck. The project's Makefile includes this file.

FLOW_THREADS ?= 8
BUILD := $(CURDIR)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_EXE := /usr/local/bin/laypnr

TILE := $(BUILD)/abe_tile
TOP := $(BUILD)/abe_top
# The RTL of each level is the file list of its design description. The
# macros' behavioural models stay out, since synthesis takes their Liberty.
design_files = $(filter-out rtl/macros/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
TILE_RTL := $(call design_files,designs/abe_tile.json)
TOP_RTL := $(call design_files,design.json)
TILE_SDC_FILES := constraints/abe_tile_func.sdc constraints/abe_derates.tcl constraints/abe_tile_ports.tcl
TOP_SDC_FILES := constraints/abe_top_func.sdc constraints/abe_derates.tcl constraints/abe_top_ports.tcl
PLACE_TCL := flow/common/post_global_place.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/spare_mix.tsv \
  flow/common/spare_lock.tcl flow/common/port_buffers.tcl flow/common/dont_use.tcl flow/common/checks.tcl
FLOORPLAN_TCL := $(filter-out $(PLACE_TCL),$(sort $(wildcard flow/common/*.tcl)))

# Cells with no scan twin stay out of repair as well as synthesis. The top's
# repair buffers stay out of SLVT, which they would otherwise carry past the
# specification's 28% of cells (run top-placement).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
DONT_USE_abe_top := BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL

.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a newer date alone.
# The floorplan hashes the netlist itself, so a synthesis that gives the same
# netlist again leaves the layout as it is.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# One flow call for a level: $(1) level, $(2) targets.
define orfs
	cd $(BUILD)/$(1) && env ABE_FREE_TEST_INPUTS=1 PROJECT_ROOT=$(CURDIR) ABE_BUILD=$(BUILD) \
	  ABE_ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl \
	  $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
	  REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE) $(DONT_USE_$(1))' \
	  $(2)
endef

# An SDC line that names nothing is only a warning to the timer, so the logs are searched for it.
define no_unmatched
	@if grep -E 'STA-(0366|0367|0368|0369|0370|0371|0372|0373)|not found' $(1); then \
	  echo "a constraint matches nothing"; exit 1; fi
endef

# SYNTHESIS
$(TILE)/stamps/synth: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC_FILES) tools/synth.tcl,threads $(FLOW_THREADS))

$(TILE)/synth/abe_tile.v: $(TILE)/stamps/synth
	rm -rf $(TILE)/synth && mkdir -p $(TILE)/synth
	printf '%s\n' $(addprefix $(CURDIR)/,$(TILE_RTL)) > $(TILE)/synth/files.txt
	ABE_FREE_TEST_INPUTS=1 gatesyn tools/synth.tcl abe_tile $(TILE)/synth constraints/abe_tile_func.sdc \
	  $(TILE)/synth/files.txt > $(TILE)/synth/synth.log 2>&1 || (tail -20 $(TILE)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(TILE)/synth/synth.log

# The alternative lane count builds from a copy of the package under build/.
$(TILE)-lanes2/synth/abe_tile.v: $(TILE)/stamps/synth
	rm -rf $(TILE)-lanes2 && mkdir -p $(TILE)-lanes2/synth $(TILE)-lanes2/rtl
	sed -E 's/(localparam int LANES = )[0-9]+;/\12;/' rtl/abe_pkg.sv > $(TILE)-lanes2/rtl/abe_pkg.sv
	printf '%s\n' $(TILE)-lanes2/rtl/abe_pkg.sv $(addprefix $(CURDIR)/,$(filter-out rtl/abe_pkg.sv,$(TILE_RTL))) \
	  > $(TILE)-lanes2/synth/files.txt
	ABE_FREE_TEST_INPUTS=1 gatesyn tools/synth.tcl abe_tile $(TILE)-lanes2/synth constraints/abe_tile_func.sdc \
	  $(TILE)-lanes2/synth/files.txt > $(TILE)-lanes2/synth/synth.log 2>&1 || (tail -20 $(TILE)-lanes2/synth/synth.log; exit 1)
	grep -E 'FLOW-040' $(TILE)-lanes2/synth/synth.log

TILE_VIEWS := $(TILE)/abstract/abe_tile.lef $(TILE)/abstract/abe_tile_slow.lib \
  $(TILE)/abstract/abe_tile_typical.lib $(TILE)/abstract/abe_tile_fast.lib

$(TOP)/stamps/synth: FORCE $(TILE)/abstract/abe_tile.lef
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(TILE)/abstract/abe_tile_slow.lib,threads $(FLOW_THREADS))

# The top reads the routed tile's slow view in place of its RTL.
$(TOP)/synth/abe_top.v: $(TOP)/stamps/synth
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	printf '%s\n' $(addprefix $(CURDIR)/,$(TOP_RTL)) > $(TOP)/synth/files.txt
	ABE_FREE_TEST_INPUTS=1 ABE_TILE_LIB=$(TILE)/abstract/abe_tile_slow.lib \
	  gatesyn tools/synth.tcl abe_top $(TOP)/synth constraints/abe_top_func.sdc \
	  $(TOP)/synth/files.txt abe_tile > $(TOP)/synth/synth.log 2>&1 || (tail -20 $(TOP)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(TOP)/synth/synth.log

# FLOORPLAN
# The netlist and the constraints go where the flow's first step reads them, with
# the constraint includes beside them.
define floorplan_recipe
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(BUILD)/$(1)/results
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/results/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(BUILD)/$(1)/results/1_2_yosys.sdc
	cp constraints/*.tcl $(BUILD)/$(1)/results/
	$(call orfs,$(1),do-1_synth do-floorplan)
	$(call no_unmatched,$(BUILD)/$(1)/logs/1_synth.log $(BUILD)/$(1)/logs/2_1_floorplan.log)
endef

# Placement ends with a timing repair and a second legalization, and the
# checks run on that result.
define place_recipe
	$(call orfs,$(1),do-place do-3_6_place_repair_timing)
	cp $(BUILD)/$(1)/results/3_6_place_repair_timing.odb $(BUILD)/$(1)/results/3_place.odb
	$(call no_unmatched,$(BUILD)/$(1)/logs/3_3_place_gp.log $(BUILD)/$(1)/logs/3_6_place_repair_timing.log)
	cd $(BUILD)/$(1) && ABE_ODB=results/3_place.odb ABE_DEF=results/3_place.def \
	  $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/tools/write_def.tcl > logs/3_place_def.log 2>&1
endef

$(TILE)/stamps/floorplan: FORCE $(TILE)/synth/abe_tile.v
	$(call stamp,$(TILE)/synth/abe_tile.v $(TILE_SDC_FILES) flow/abe_tile/config.mk $(FLOORPLAN_TCL) tools/flow.mk,)

$(TILE)/stamps/place: FORCE $(TILE)/stamps/floorplan
	$(call stamp,$(TILE)/stamps/floorplan $(PLACE_TCL),)

$(TILE)/results/2_floorplan.odb: $(TILE)/stamps/floorplan
	$(call floorplan_recipe,abe_tile)

$(TILE)/results/3_place.odb: $(TILE)/stamps/place $(TILE)/results/2_floorplan.odb
	$(call place_recipe,abe_tile)

$(TOP)/stamps/floorplan: FORCE $(TOP)/synth/abe_top.v $(TILE)/abstract/abe_tile.lef
	$(call stamp,$(TOP)/synth/abe_top.v $(TOP_SDC_FILES) flow/abe_top/config.mk $(FLOORPLAN_TCL) tools/flow.mk $(TILE_VIEWS),)

$(TOP)/stamps/place: FORCE $(TOP)/stamps/floorplan
	$(call stamp,$(TOP)/stamps/floorplan $(PLACE_TCL),)

$(TOP)/results/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call floorplan_recipe,abe_top)

$(TOP)/results/3_place.odb: $(TOP)/stamps/place $(TOP)/results/2_floorplan.odb
	$(call place_recipe,abe_top)

# EQUIVALENCE
# The reference is the RTL without scan_out, which the RTL ties low and the
# layout drives from the chains. The placed netlist loses the same port and the
# tap cells in a copy one folder below the check's folder.
TILE_EQ := $(TILE)/equivalence
$(TILE_EQ)/result: $(TILE)/results/3_place.odb
	rm -rf $(TILE_EQ) && mkdir -p $(TILE_EQ)/in
	gatesyn ref --top abe_tile --lib $(ICG_LIB) --remove-port scan_out --findings $(TILE_EQ)/in/ref.findings \
	  -o $(TILE_EQ)/in/ref.v $(TILE_RTL) > $(TILE_EQ)/ref.log 2>&1 || (tail $(TILE_EQ)/ref.log; exit 1)
	cd $(TILE) && ABE_ODB=results/3_place.odb ABE_NETLIST=$(TILE_EQ)/in/net.v \
	  $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/tools/eqcheck_netlist.tcl > $(TILE_EQ)/netlist.log 2>&1 || (tail $(TILE_EQ)/netlist.log; exit 1)
	cp -r $(TILE)/synth/stages $(TILE_EQ)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  tools/eqcheck_tile.yaml > $(TILE_EQ)/job.yaml
	cd $(TILE_EQ) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  echo $$status > result; test $$status -eq 0

ICG_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
comma := ,
space := $(empty) $(empty)
EQ_LIBS = $(foreach vt,L R SL,$(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))

# BACK END
# Each level's clock tree, routes and final stage, each from the database of
# the stage before. A stage's stamp adds its own scripts to the stamp before it.
CTS_TCL := flow/common/cts.tcl flow/common/post_cts.tcl flow/common/scan_restitch.tcl flow/common/timing_report.tcl
ROUTE_TCL := flow/common/route_report.tcl flow/common/route_again.tcl flow/common/vt_swap.tcl flow/common/final_rc.tcl \
  flow/common/final_timing.tcl tools/routed_repair.tcl
# The back end's scripts stay out of the floorplan's stamp.
FLOORPLAN_TCL := $(filter-out $(CTS_TCL) $(ROUTE_TCL) flow/common/views.tcl flow/common/picture.tcl,$(FLOORPLAN_TCL))

define back_end
$(BUILD)/$(1)/stamps/cts: FORCE $(BUILD)/$(1)/stamps/place
	$$(call stamp,$(BUILD)/$(1)/stamps/place $(CTS_TCL),)

$(BUILD)/$(1)/stamps/route: FORCE $(BUILD)/$(1)/stamps/cts
	$$(call stamp,$(BUILD)/$(1)/stamps/cts $(ROUTE_TCL),)

$(BUILD)/$(1)/results/4_cts.odb: $(BUILD)/$(1)/stamps/cts $(BUILD)/$(1)/results/3_place.odb
	$$(call orfs,$(1),do-cts)

# Global routing stops on overflow, so detailed routing starts only without it.
$(BUILD)/$(1)/results/5_1_grt.odb: $(BUILD)/$(1)/stamps/route $(BUILD)/$(1)/results/4_cts.odb
	$$(call orfs,$(1),do-5_1_grt)

$(BUILD)/$(1)/results/5_route.odb: $(BUILD)/$(1)/results/5_1_grt.odb
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(BUILD)/$(1)/results/6_final.gds: $(BUILD)/$(1)/results/5_route.odb
	$$(call orfs,$(1),do-finish do-gds)
endef

$(eval $(call back_end,abe_tile))
$(eval $(call back_end,abe_top))

# The top's final stage merges the routed tile.
$(TOP)/results/6_final.gds: $(TILE)/results/6_final.gds

# TILE VIEWS
# The top reads the routed tile. Each corner's view is written in a session of
# its own, from the final constraints without the driving cells, which would
# count into every arc.
$(TILE)/abstract/abe_tile.lef: $(TILE)/results/6_final.gds flow/common/views.tcl
	rm -rf $(TILE)/abstract && mkdir -p $(TILE)/abstract
	grep -v set_driving_cell $(TILE)/results/6_final.sdc > $(TILE)/abstract/abe_tile.sdc
	for corner in slow typical fast; do \
	  cd $(TILE) && ABE_CORNER=$$corner ABE_VIEWS=$(TILE)/abstract PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/common/views.tcl \
	    > $(TILE)/abstract/$$corner.log 2>&1 || { tail -20 $(TILE)/abstract/$$corner.log; exit 1; }; \
	done

$(TILE)/abstract/abe_tile_slow.lib $(TILE)/abstract/abe_tile_typical.lib $(TILE)/abstract/abe_tile_fast.lib: $(TILE)/abstract/abe_tile.lef

# LAYOUT PICTURES
doc/images/abe_tile.png: $(TILE)/results/6_final.gds flow/common/picture.tcl
	mkdir -p doc/images
	cd $(TILE) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ABE_DEF=results/6_final.def \
	  ABE_IMAGE=$(CURDIR)/$@ ABE_WIDTH=540 ABE_LEFS= \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/common/picture.tcl > $(TILE)/logs/picture.log 2>&1

doc/images/abe_top.png: $(TOP)/results/6_final.gds flow/common/picture.tcl
	mkdir -p doc/images
	cd $(TOP) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ABE_DEF=results/6_final.def \
	  ABE_IMAGE=$(CURDIR)/$@ ABE_WIDTH=800 \
	  ABE_LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram7_256x256.lef fakeram7_128x64.lef) $(TILE)/abstract/abe_tile.lef" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1
