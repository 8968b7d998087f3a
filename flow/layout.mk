# Layout stages

LAYOUT_SCRIPTS := flow/settings.tcl flow/buffer_tree.tcl flow/spares.tcl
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
	$(call update_hash,$@,$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/place.sha256
	$(call run_stage,flow/place.tcl,placement,IN_DB=$(abspath $(LAYOUT_DIR)/2_pdn.odb))
	@cat $(LAYOUT_DIR)/place_timing.rpt

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

# floorplan and scan targets on the placed layout
layout-check: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/3_place.def
	FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/1_floorplan.def) PLACE_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# cell density under the TopMetal1 straps on the placed layout
.PHONY: strap-density
strap-density: $(LAYOUT_DIR)/3_place.odb
	IN_DB=$(abspath $<) $(PNR_RUN) scripts/report_strap_density.tcl > $(LAYOUT_DIR)/strap_density.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/strap_density.log; exit 1; }
	@grep '^strap density:' $(LAYOUT_DIR)/strap_density.log

# picture of the latest layout for the README
LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/3_place.def

layout-picture: $(LAYOUT_PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(abspath $(LAYOUT_DIR)/layout.png) \
	  $(OPENROAD) scripts/layout_picture.tcl

# clock trees and timing repair
$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/cts.tcl $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/cts.sha256
	$(call run_stage,flow/cts.tcl,clock trees,IN_DB=$(abspath $(LAYOUT_DIR)/3_place.odb))
	@cat $(LAYOUT_DIR)/cts_timing.rpt

# global route, repair on its wires and antenna diodes
$(LAYOUT_DIR)/groute.sha256: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/route.tcl $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(LAYOUT_DIR)/5_groute.odb: $(LAYOUT_DIR)/groute.sha256
	$(call run_stage,flow/route.tcl,global route,IN_DB=$(abspath $(LAYOUT_DIR)/4_cts.odb) ROUTE_STEP=global)
	@cat $(LAYOUT_DIR)/groute_timing.rpt

# detailed route
$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/5_groute.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/5_groute.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/route.tcl $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/route.sha256
	$(call run_stage,flow/route.tcl,detailed route,IN_DB=$(abspath $(LAYOUT_DIR)/5_groute.odb) ROUTE_STEP=detailed)
	@cat $(LAYOUT_DIR)/route_timing.rpt

# repair of the last violations on the routed layout
$(LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/5_route.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/5_route.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/eco.tcl $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(LAYOUT_DIR)/5_eco.odb: $(LAYOUT_DIR)/eco.sha256
	$(call run_stage,flow/eco.tcl,routed repair,IN_DB=$(abspath $(LAYOUT_DIR)/5_route.odb))
	@cat $(LAYOUT_DIR)/eco_timing.rpt

# fill, final database, DEF and netlist
$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/5_eco.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/5_eco.odb $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) flow/finish.tcl $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/final.sha256
	$(call run_stage,flow/finish.tcl,final,IN_DB=$(abspath $(LAYOUT_DIR)/5_eco.odb))
	@cat $(LAYOUT_DIR)/final_timing.rpt

$(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb ;

# GDS from the final DEF and the kit's cell and SRAM layouts
GDS_MERGE ?= klayout -zz -r

$(LAYOUT_DIR)/gds.sha256: $(LAYOUT_DIR)/6_final.def FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/6_final.def flow/gds.py,$(GDS_MERGE))

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/gds.sha256
	@echo "layout: GDS"
	$(GDS_MERGE) flow/gds.py -rd def_file=$(abspath $(LAYOUT_DIR)/6_final.def) -rd gds_file=$(abspath $@) \
	  > $(LAYOUT_DIR)/6_final_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(LAYOUT_DIR)/6_final_gds.log

.PHONY: cts groute route eco final gds clock-check

cts: $(LAYOUT_DIR)/4_cts.odb
groute: $(LAYOUT_DIR)/5_groute.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_eco.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds

# clk_core insertion delay and skew at every corner
CLOCK_CHECK_DEF ?= $(LAYOUT_DIR)/6_final.def

clock-check: $(CLOCK_CHECK_DEF)
	DEF=$(abspath $<) $(OPENROAD) scripts/check_clock_tree.tcl

# hand-off views for chip integration
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDC := $(VIEW_DIR)/func_115.sdc $(VIEW_DIR)/func_130.sdc $(VIEW_DIR)/shift.sdc
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(VIEW_SPEFS:.spef=.lib)
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(TOP).,gds lef v) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDC) $(VIEW_DIR)/$(TOP)_spares.csv
MODEL_SDC := $(VIEW_DIR)/work/func_model.sdc
CLOSED_LEF := $(VIEW_DIR)/work/$(TOP)_closed.lef
TECH_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: views views-readback views-clock

# abstract, netlist and parasitics of every corner
$(VIEW_DIR)/views.sha256: $(LAYOUT_DIR)/6_final.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/6_final.odb $(LAYOUT_SCRIPTS) flow/views.tcl,$(PNR_RUN) $(VIEW_CORNERS))

$(CLOSED_LEF) $(VIEW_DIR)/$(TOP).v $(VIEW_SPEFS) &: $(VIEW_DIR)/views.sha256
	@echo "views: abstract, netlist and parasitics"
	IN_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views.log 2>&1 \
	  || { tail -30 $(VIEW_DIR)/views.log; echo "views: abstract, netlist and parasitics failed"; exit 1; }
	@grep '^views:' $(VIEW_DIR)/views.log

# abstract with the pin layers' obstructions cut back around the pins
$(VIEW_DIR)/$(TOP).lef: $(CLOSED_LEF) $(TECH_LEF) scripts/cut_abstract_obstructions.py scripts/check_abstract_pins.py
	python3 scripts/cut_abstract_obstructions.py $(TECH_LEF) $< $@

# Take the input drivers out of the constraints for the timing models,
# because a model would count the driving cell into every arc from an input
$(MODEL_SDC): constraints/func.sdc
	@mkdir -p $(dir $@)
	{ echo "set CLK_CORE_PERIOD $(FLOW_PERIOD)"; grep -v '^set_driving_cell' $<; } > $@
	@if grep -q set_driving_cell $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

$(VIEW_DIR)/model.sha256: $(LAYOUT_DIR)/6_final.odb $(MODEL_SDC) FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/6_final.odb $(MODEL_SDC) $(LAYOUT_SCRIPTS) flow/views_corner.tcl,$(PNR_RUN))

# timing model, one corner a session
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/model.sha256
	@echo "views: timing model $*"
	CORNER=$* IN_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) SPEF=$(abspath $<) SDC_FILE=$(abspath $(MODEL_SDC)) \
	  OUT_LIB=$(abspath $@) $(PNR_RUN) flow/views_corner.tcl > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; echo "views: timing model $* failed"; exit 1; }
	@grep '^views:' $(basename $@).log

$(VIEW_DIR)/$(TOP).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# Spare cells and revision ties for a metal ECO: cluster, instance, cell and place
$(VIEW_DIR)/$(TOP)_spares.csv: $(LAYOUT_DIR)/6_final.def scripts/spare_map.py
	@mkdir -p $(dir $@)
	python3 scripts/spare_map.py $< $@

# Hand-off constraints of each mode and grade: the mode's SDC with every
# clock reference written out for the final layout, so that chip
# integration reads it without the sign-off command's procedures
HANDOFF_SCRIPT := flow/handoff_sdc.tcl

$(VIEW_DIR)/handoff.sha256: $(LAYOUT_DIR)/6_final.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/6_final.odb constraints/func.sdc constraints/shift.sdc $(LAYOUT_SCRIPTS) $(HANDOFF_SCRIPT),$(PNR_RUN) $(PERIOD_115) $(PERIOD_130))

define write_handoff_sdc
	@echo "views: hand-off constraints $(notdir $(2))"
	$(3) MODE_SDC=$(abspath $(1)) OUT_SDC=$(abspath $(2)) IN_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) \
	  SPEFS="$(abspath $(VIEW_SPEFS))" $(PNR_RUN) $(HANDOFF_SCRIPT) > $(basename $(2)).log 2>&1 \
	  || { tail -30 $(basename $(2)).log; echo "views: hand-off constraints $(notdir $(2)) failed"; exit 1; }
	@grep '^handoff sdc:' $(basename $(2)).log
endef

$(VIEW_DIR)/shift.sdc: $(VIEW_DIR)/handoff.sha256 $(VIEW_SPEFS)
	$(call write_handoff_sdc,constraints/shift.sdc,$@,)

$(VIEW_DIR)/func_%.sdc: $(VIEW_DIR)/handoff.sha256 $(VIEW_SPEFS)
	@test -n "$(PERIOD_$*)" || { echo "views: no clk_core period for grade $*"; exit 1; }
	$(call write_handoff_sdc,constraints/func.sdc,$@,PERIOD=$(PERIOD_$*))

# Read each hand-off SDC with the final netlist alone, where nothing may be
# sourced, and require a budget from a reference pin at every port
HANDOFF_SDCS ?= $(VIEW_SDC)
HANDOFF_NETLIST ?= $(VIEW_DIR)/$(TOP).v

.PHONY: handoff-sdc-check

handoff-sdc-check:
	@mkdir -p $(VIEW_DIR)/work
	@status=0; for sdc in $(HANDOFF_SDCS); do \
	  log=$(VIEW_DIR)/work/check_$$(basename $$sdc .sdc).log; \
	  HANDOFF_SDC=$$sdc NETLIST=$(abspath $(HANDOFF_NETLIST)) WORK_DIR=$(abspath $(VIEW_DIR)/work) \
	    $(PNR_RUN) scripts/check_handoff_sdc.tcl > $$log 2>&1; code=$$?; \
	  grep '^handoff sdc check:' $$log || tail -20 $$log; \
	  if [ $$code -ne 0 ] || ! grep -q '^handoff sdc check: pass' $$log; then \
	    echo "views: hand-off constraints $$sdc failed their check"; status=1; fi; \
	done; exit $$status

# Compare each model's clock tree paths with the block's own register
# arrivals at that corner, and list the derated and driven arrivals beside them
define check_model_clocks
	@for corner in $(VIEW_CORNERS); do \
	  log=$(VIEW_DIR)/$(TOP)_$${corner}_clock.log; \
	  CORNER=$$corner IN_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) SPEF=$(abspath $(VIEW_DIR)/$(TOP)_$$corner.spef) \
	    SDC_FILE=$(abspath $(MODEL_SDC)) MODEL_LIB=$(abspath $(VIEW_DIR)/$(TOP)_$$corner.lib) \
	    $(PNR_RUN) scripts/check_model_clock.tcl > $$log 2>&1; status=$$?; \
	  grep '^model clock:' $$log || tail -20 $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^model clock: pass' $$log; then \
	    echo "views: model clock check failed at $$corner"; exit 1; fi; \
	done
endef

views: $(VIEW_FILES)
	@for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	  printf 'views: %12d bytes  %s\n' $$(wc -c < $$view) $$view; \
	done
	python3 scripts/check_abstract_pins.py $(VIEW_DIR)/$(TOP).lef
	$(check_model_clocks)
	$(MAKE) --no-print-directory handoff-sdc-check

views-clock: $(VIEW_LIBS)
	$(check_model_clocks)

# abstract read back by the router, pins and obstructions by layer
views-readback: $(VIEW_DIR)/$(TOP).lef
	ABSTRACT_LEF=$(abspath $<) $(PNR_RUN) scripts/report_abstract.tcl > $(VIEW_DIR)/readback.log 2>&1 \
	  || { tail -30 $(VIEW_DIR)/readback.log; echo "views: abstract readback failed"; exit 1; }
	@grep '^abstract readback:' $(VIEW_DIR)/readback.log
	@if grep -q 'FAIL' $(VIEW_DIR)/readback.log; then exit 1; fi

# placed cells by origin
.PHONY: cell-count

cell-count: $(LAYOUT_DIR)/6_final.odb $(SYNTH_NETLIST)
	IN_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  REPORT=$(abspath $(LAYOUT_DIR)/cell_origins.rpt) $(PNR_RUN) scripts/count_cells.tcl

# Port path slack with each hand-off SDC on the hand-off netlist, against
# the block's own constraints on the final DEF, one corner a session
.PHONY: handoff-sdc-compare

handoff-sdc-compare: $(VIEW_SDC) $(VIEW_DIR)/$(TOP).v $(VIEW_SPEFS) $(LAYOUT_DIR)/6_final.def
	OPENROAD="$(OPENROAD)" python3 scripts/compare_handoff_timing.py --views $(VIEW_DIR) \
	  --def $(LAYOUT_DIR)/6_final.def --out $(VIEW_DIR)/work/compare --jobs 4 \
	  --view func_115:constraints/func.sdc:$(PERIOD_115) --view func_130:constraints/func.sdc:$(PERIOD_130) \
	  --view shift:constraints/shift.sdc: $(addprefix --corner ,$(VIEW_CORNERS))
