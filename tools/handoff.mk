# HAND-OFF VIEWS
# The views for chip integration are written into HANDOFF_DIR from each
# level's routed database and sign-off outputs as they stand. Nothing is
# rebuilt here, so a missing input stops the target. HANDOFF_BUILD and
# HANDOFF_SIGNOFF point the target at another copy of those folders.
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOP_RUN ?= abe_top
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

TILE_LIBS := $(addprefix $(HANDOFF_DIR)/abe_tile_,slow.lib typical.lib fast.lib)
TOP_LIBS := $(addprefix $(HANDOFF_DIR)/abe_top_,slow.lib typical.lib fast.lib)
TILE_SDC := $(addprefix $(HANDOFF_DIR)/abe_tile_,func.sdc shift.sdc)
TOP_SDC := $(addprefix $(HANDOFF_DIR)/abe_top_,func.sdc shift.sdc mbist.sdc)
HANDOFF_VIEWS := $(foreach level,abe_tile abe_top,$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v _slow.spef _fast.spef)) \
  $(TILE_LIBS) $(TOP_LIBS) $(TILE_SDC) $(TOP_SDC)

TILE_ROUTED := $(HANDOFF_BUILD)/abe_tile/results
TOP_ROUTED := $(HANDOFF_BUILD)/abe_top/results
TILE_ABSTRACT := $(HANDOFF_BUILD)/abe_tile/abstract
TOP_MACRO_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_256x256.lib fakeram7_128x64.lib)
HANDOFF_TCL := flow/handoff/libraries.tcl

# One layout session: $(1) log name, $(2) script, $(3) settings. The
# constraints are read as sign-off reads them, so the flow's free test inputs
# are taken out of the environment.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	env -u ABE_FREE_TEST_INPUTS PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/$(2) \
	  > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

define handoff_copy
	@mkdir -p $(dir $@)
	cp $< $@
endef

# LAYOUT
# The top's final stage merges the tile's GDS. The fakerams have no GDS and
# stay empty cells.
$(HANDOFF_DIR)/abe_tile.gds: $(TILE_ROUTED)/6_final.gds
	$(handoff_copy)

$(HANDOFF_DIR)/abe_top.gds: $(TOP_ROUTED)/6_final.gds
	$(handoff_copy)

# The top reads the tile's abstract as built.
$(HANDOFF_DIR)/abe_tile.lef: $(TILE_ABSTRACT)/abe_tile.lef
	$(handoff_copy)

$(HANDOFF_DIR)/abe_top.lef: $(TOP_ROUTED)/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_session,abe_top_lef,abstract.tcl,ABE_ODB=$< ABE_LEF=$@)

# NETLISTS AND PARASITICS
# The sign-off command's netlists hold the stitched chains and leave out the
# cells without signal pins. Its extraction corners share one rule model.
$(HANDOFF_DIR)/abe_tile.v: $(HANDOFF_SIGNOFF)/abe_tile/layout/final.v
	$(handoff_copy)

$(HANDOFF_DIR)/abe_top.v: $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/layout/final.v
	$(handoff_copy)

$(HANDOFF_DIR)/abe_tile_slow.spef: $(HANDOFF_SIGNOFF)/abe_tile/parasitics/SS.spef
	$(handoff_copy)

$(HANDOFF_DIR)/abe_top_slow.spef: $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/SS.spef
	$(handoff_copy)

$(HANDOFF_DIR)/abe_tile_fast.spef: $(HANDOFF_SIGNOFF)/abe_tile/parasitics/FF.spef
	$(handoff_copy)

$(HANDOFF_DIR)/abe_top_fast.spef: $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/FF.spef
	$(handoff_copy)

# LIBERTY
# The tile's views are those that the top was built and signed off with. The
# top's are written the same way, one corner a session, from its final
# constraints without the driving cells and with the tile's view of the same
# corner.
$(TILE_LIBS): $(HANDOFF_DIR)/abe_tile_%.lib: $(TILE_ABSTRACT)/abe_tile_%.lib
	$(handoff_copy)

# Since release 1.3 the views read sign-off's extraction of their corner,
# which the hand-off ships, and not the flow's, which read the core clock's
# tree paths 6 to 10 ps shorter.
$(HANDOFF_LOGS)/abe_top_views.sdc: $(TOP_ROUTED)/6_final.sdc
	@mkdir -p $(HANDOFF_LOGS)
	grep -v set_driving_cell $< > $@

VIEW_SPEF_slow := SS
VIEW_SPEF_typical := TT
VIEW_SPEF_fast := FF

$(TOP_LIBS): $(HANDOFF_DIR)/abe_top_%.lib: $(TILE_ABSTRACT)/abe_tile_%.lib $(HANDOFF_LOGS)/abe_top_views.sdc \
    $(TOP_ROUTED)/6_final.odb $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/SS.spef flow/handoff/liberty.tcl $(HANDOFF_TCL)
	$(call handoff_session,abe_top_$*_lib,liberty.tcl,ABE_CORNER=$* ABE_MACRO_LIBS="$(TOP_MACRO_LIBS) $<" \
	  ABE_ODB=$(TOP_ROUTED)/6_final.odb ABE_SPEF=$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/$(VIEW_SPEF_$*).spef \
	  ABE_SDC=$(HANDOFF_LOGS)/abe_top_views.sdc ABE_LIBRARY=abe_top_$* ABE_LIB=$@)

# CONSTRAINTS BY MODE
# Each mode's committed constraints, resolved on the routed level at SS.
$(TILE_SDC): $(HANDOFF_DIR)/abe_tile_%.sdc: constraints/abe_tile_%.sdc constraints/abe_tile_ports.tcl constraints/abe_derates.tcl \
    $(TILE_ROUTED)/6_final.odb $(TILE_ROUTED)/6_final.spef flow/handoff/constraints.tcl $(HANDOFF_TCL)
	$(call handoff_session,abe_tile_$*_sdc,constraints.tcl,ABE_CORNER=slow ABE_MACRO_LIBS= \
	  ABE_ODB=$(TILE_ROUTED)/6_final.odb ABE_SPEF=$(TILE_ROUTED)/6_final.spef ABE_MODE_SDC=$< ABE_SDC=$@)

$(TOP_SDC): $(HANDOFF_DIR)/abe_top_%.sdc: constraints/abe_top_%.sdc constraints/abe_top_ports.tcl constraints/abe_derates.tcl \
    $(TILE_ABSTRACT)/abe_tile_slow.lib $(TOP_ROUTED)/6_final.odb $(TOP_ROUTED)/6_final.spef \
    flow/handoff/constraints.tcl $(HANDOFF_TCL)
	$(call handoff_session,abe_top_$*_sdc,constraints.tcl,ABE_CORNER=slow \
	  ABE_MACRO_LIBS="$(TOP_MACRO_LIBS) $(TILE_ABSTRACT)/abe_tile_slow.lib" \
	  ABE_ODB=$(TOP_ROUTED)/6_final.odb ABE_SPEF=$(TOP_ROUTED)/6_final.spef ABE_MODE_SDC=$< ABE_SDC=$@)
