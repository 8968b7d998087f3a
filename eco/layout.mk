# Scan output gating ECO on the release 1.2 layout

ECO_DIR := $(BUILD)/eco1
ECO_SCRIPT := eco/scan_out_gating.tcl
SIGNOFF_SPEF_DIR := $(SIGNOFF_DIR)/parasitics
SIGNOFF_SPEFS := $(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef $(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef

.PHONY: eco1 eco1-gds

# edit, routing and fill on the final database, timed from the sign-off's parasitics
$(ECO_DIR)/layout.sha256: $(LAYOUT_DIR)/6_final.odb FORCE
	$(call update_hash,$@,$(LAYOUT_DIR)/6_final.odb $(SIGNOFF_SPEFS) $(LAYOUT_SDC) $(LAYOUT_SCRIPTS) $(ECO_SCRIPT) $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/layout.sha256
	$(call run_stage,$(ECO_SCRIPT),scan output gating ECO,IN_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) SIGNOFF_SPEF_DIR=$(abspath $(SIGNOFF_SPEF_DIR)))
	@grep '^eco1: ' $(basename $@).log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/gds.sha256: $(ECO_DIR)/6_final.def FORCE
	$(call update_hash,$@,$(ECO_DIR)/6_final.def flow/gds.py,$(GDS_MERGE))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/gds.sha256
	@echo "eco1: GDS"
	$(GDS_MERGE) flow/gds.py -rd def_file=$(abspath $(ECO_DIR)/6_final.def) -rd gds_file=$(abspath $@) \
	  > $(ECO_DIR)/6_final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(ECO_DIR)/6_final_gds.log

eco1: $(ECO_DIR)/6_final.odb
eco1-gds: $(ECO_DIR)/6_final.gds
