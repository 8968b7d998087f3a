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

# sign-off of the ECO, with its own checks
ECO_SIGNOFF_CONFIG := signoff/windhover_bha_eco1.toml

.PHONY: eco1-signoff eco1-views

eco1-signoff: eco1-gds eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --record; status=$$?; \
	  $(MAKE) eco1-own-checks || status=1; exit $$status

# Hand-off views of the ECO's layout, made by the view rules of the base
# layout in a build folder of the ECO's, where its final database and GDS
# stand in for the base layout's and are never remade
ECO_VIEW_LAYOUT := $(ECO_DIR)/layout

eco1-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_VIEW_LAYOUT)
	ln -sf ../6_final.odb $(ECO_VIEW_LAYOUT)/6_final.odb
	ln -sf ../6_final.gds $(ECO_VIEW_LAYOUT)/6_final.gds
	$(MAKE) BUILD=$(ECO_DIR) -o $(ECO_VIEW_LAYOUT)/6_final.odb -o $(ECO_VIEW_LAYOUT)/6_final.gds views

# The ECO's configuration on the release 1.2 layout, which must fail: the
# equivalence compares test_scan_out there, and the patched testbench
# checks it on the final netlist
ECO_ON_BASE_DIR := $(BUILD)/eco1_on_base

.PHONY: eco1-fail-on-base

eco1-fail-on-base: eco-sources $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) --only equiv,rtl,gatesim -D layout=$(LAYOUT_DIR) \
	  --out $(ECO_ON_BASE_DIR) -j $(THREADS) > $(ECO_ON_BASE_DIR).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A) |^ +(fail|note)|^SIGNOFF' $(ECO_ON_BASE_DIR).log; \
	  for check in equiv rtl gatesim; do \
	    grep -q "^FAIL  $$check " $(ECO_ON_BASE_DIR).log || { echo "eco1: $$check did not fail on the release 1.2 layout"; exit 1; }; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "eco1: sign-off passed the release 1.2 layout"; exit 1; fi
	@echo "eco1: equiv, rtl and gatesim fail on the release 1.2 layout, as they must"

# test_scan_out slack in shift at every corner, release 1.2 against the ECO,
# each with its own sign-off's parasitics
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco1

.PHONY: eco1-scan-out-slack

eco1-scan-out-slack:
	DEF=$(abspath $(LAYOUT_DIR)/6_final.def) SPEF_DIR=$(abspath $(SIGNOFF_DIR)/parasitics) \
	  MODE_SDC=$(abspath constraints/shift.sdc) PORTS='test_scan_out*' \
	  $(OPENROAD) scripts/report_port_slack.tcl > $(ECO_DIR)/scan_out_slack_base.rpt 2>&1 \
	  || { tail -5 $(ECO_DIR)/scan_out_slack_base.rpt; exit 1; }
	DEF=$(abspath $(ECO_DIR)/6_final.def) SPEF_DIR=$(abspath $(ECO_SIGNOFF_DIR)/parasitics) \
	  MODE_SDC=$(abspath constraints/shift.sdc) PORTS='test_scan_out*' \
	  $(OPENROAD) scripts/report_port_slack.tcl > $(ECO_DIR)/scan_out_slack.rpt 2>&1 \
	  || { tail -5 $(ECO_DIR)/scan_out_slack.rpt; exit 1; }
	@grep -h -A25 '^port slack:' $(ECO_DIR)/scan_out_slack_base.rpt $(ECO_DIR)/scan_out_slack.rpt

# pictures of the ECO's layout, whole and around the new cells
ECO_AREA_UM := 66 1468 116 1497

.PHONY: eco1-pictures

eco1-pictures: $(ECO_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(abspath $(ECO_DIR)/layout.png) \
	  $(OPENROAD) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(abspath $(ECO_DIR)/eco_area.png) AREA_UM="$(ECO_AREA_UM)" \
	  $(OPENROAD) scripts/area_picture.tcl
