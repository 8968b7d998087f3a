# Layout stages

LAYOUT_SCRIPTS := flow/settings.tcl
LAYOUT_SDC := $(wildcard constraints/*.sdc)
OPENROAD ?= openroad -no_init -exit

# Run a stage script and keep its log beside the database
define run_stage
	@echo "layout: $(2)"
	@mkdir -p $(LAYOUT_DIR)
	OUT_DB=$(abspath $@) $(3) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; echo "layout: $(2) failed"; exit 1; }
endef

.PHONY: layout-check layout-picture

# floorplan, pins, macros and scan flops
$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call update_hash,$@,$(SYNTH_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	$(call run_stage,flow/floorplan.tcl,floorplan,NETLIST=$(abspath $(SYNTH_NETLIST)))
	@cat $(LAYOUT_DIR)/floorplan_area.rpt

# power grid
$(LAYOUT_DIR)/pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SCRIPTS) flow/pdn.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/pdn.sha256
	$(call run_stage,flow/pdn.tcl,power grid,IN_DB=$(abspath $(LAYOUT_DIR)/1_floorplan.odb))
	@grep -E '^tap ' $(basename $@).log

# placement and scan stitching
$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/place.sha256
	$(call run_stage,flow/place.tcl,placement,IN_DB=$(abspath $(LAYOUT_DIR)/2_pdn.odb))
	@cat $(LAYOUT_DIR)/place_timing.rpt

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

# floorplan and scan targets on the placed layout
layout-check: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/3_place.def
	FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/1_floorplan.def) PLACE_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# picture of the latest layout for the README
LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/3_place.def

layout-picture: $(LAYOUT_PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(abspath $(LAYOUT_DIR)/layout.png) \
	  $(OPENROAD) scripts/layout_picture.tcl
