# DETECT interrupt ECO trial

# The trial runs on the release 2.2 base layout, at commit cd3d99a, whose
# Makefile includes this file. Later bases are laid out anew and leave it out.

# The trial's RTL copy, synthesis, layout and sign-off stay in a build
# folder of their own. The base layout in $(LAYOUT_DIR) is only read: a
# missing one stops the trial and is never built here, because the base's
# stages run at their own thread count.
ECO_TRIAL_DIR := $(BUILD)/eco_trial
ECO_TRIAL_PATCH := eco/detect_irq.patch
ECO_TRIAL_RTL_FILES := $(addprefix $(ECO_TRIAL_DIR)/,$(RTL_FILES))
ECO_TRIAL_DESIGN := $(ECO_TRIAL_DIR)/design.json
ECO_TRIAL_SYNTH_DIR := $(ECO_TRIAL_DIR)/synth
ECO_TRIAL_NETLIST := $(ECO_TRIAL_SYNTH_DIR)/$(TOP).v
ECO_TRIAL_LAYOUT_DIR := $(ECO_TRIAL_DIR)/layout
ECO_TRIAL_START_DIR := $(ECO_TRIAL_DIR)/start
ECO_TRIAL_SCRIPT := eco/detect_irq.tcl
ECO_TRIAL_CONFIG := signoff/windhover_bha_eco_trial.toml
ECO_TRIAL_THREADS := 4

.PHONY: eco-trial eco-trial-layout eco-trial-base-fail

# Patched copy of the RTL and the design description that names it. The
# patch takes no fuzz and writes no reject file, so that a hunk that no
# longer fits stops the build.
$(ECO_TRIAL_DIR)/rtl.sha256: FORCE
	$(call update_hash,$@,$(ECO_TRIAL_PATCH) $(RTL_FILES) design.json)

$(ECO_TRIAL_RTL_FILES) $(ECO_TRIAL_DESIGN) &: $(ECO_TRIAL_DIR)/rtl.sha256
	@echo "eco-trial: $(ECO_TRIAL_PATCH) on a copy of rtl/"
	@rm -rf $(ECO_TRIAL_DIR)/rtl && mkdir -p $(ECO_TRIAL_DIR)
	cp -r rtl $(ECO_TRIAL_DIR)/rtl
	patch -s -F 0 -r - --no-backup-if-mismatch -d $(ECO_TRIAL_DIR) -p1 < $(ECO_TRIAL_PATCH)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  json.dump(design, sys.stdout, indent=2); print()' $(ECO_TRIAL_DIR) > $(ECO_TRIAL_DESIGN).tmp
	mv -f $(ECO_TRIAL_DESIGN).tmp $(ECO_TRIAL_DESIGN)
	@echo "eco-trial: $(ECO_TRIAL_DESIGN) names $(words $(ECO_TRIAL_RTL_FILES)) files in $(ECO_TRIAL_DIR)/rtl"

# synthesis of the copy
$(ECO_TRIAL_SYNTH_DIR)/inputs.sha256: $(ECO_TRIAL_RTL_FILES) FORCE
	$(call update_hash,$@,$(ECO_TRIAL_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(ECO_TRIAL_NETLIST): override THREADS := $(ECO_TRIAL_THREADS)
$(ECO_TRIAL_NETLIST): $(ECO_TRIAL_SYNTH_DIR)/inputs.sha256
	$(call synth_copy,$(ECO_TRIAL_SYNTH_DIR),$(ECO_TRIAL_RTL_FILES),$(ECO_TRIAL_THREADS))

# Copy the base's final database and DEF, and stop if the base changed
# while they were copied
$(ECO_TRIAL_LAYOUT_DIR)/layout.sha256: $(ECO_TRIAL_NETLIST) FORCE
	@test -f $(LAYOUT_DIR)/6_final.odb -a -f $(LAYOUT_DIR)/6_final.def \
	  || { echo "eco-trial: no final database in $(LAYOUT_DIR); make final builds it"; exit 1; }
	$(call update_hash,$@,$(LAYOUT_DIR)/6_final.odb $(ECO_TRIAL_SYNTH_DIR)/registers.tsv $(LAYOUT_SDC) \
	  $(LAYOUT_SCRIPTS) $(ECO_TRIAL_SCRIPT) $(LAYOUT_HOOK_FILE),$(PNR_RUN))

$(ECO_TRIAL_LAYOUT_DIR)/6_final.odb: override THREADS := $(ECO_TRIAL_THREADS)
$(ECO_TRIAL_LAYOUT_DIR)/6_final.odb: $(ECO_TRIAL_LAYOUT_DIR)/layout.sha256
	@mkdir -p $(ECO_TRIAL_START_DIR) $(ECO_TRIAL_LAYOUT_DIR)
	@before=$$(cat $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def | sha256sum); \
	  cp $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(ECO_TRIAL_START_DIR)/; \
	  after=$$(cat $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def | sha256sum); \
	  copied=$$(cat $(ECO_TRIAL_START_DIR)/6_final.odb $(ECO_TRIAL_START_DIR)/6_final.def | sha256sum); \
	  test "$$before" = "$$after" -a "$$before" = "$$copied" \
	    || { echo "eco-trial: $(LAYOUT_DIR) changed while it was copied, run again"; exit 1; }
	@echo "eco-trial: layout from $(LAYOUT_DIR)/6_final.odb, $(ECO_TRIAL_THREADS) threads"
	OUT_DB=$(abspath $@) IN_DB=$(abspath $(ECO_TRIAL_START_DIR)/6_final.odb) \
	  REGISTERS=$(abspath $(ECO_TRIAL_SYNTH_DIR)/registers.tsv) $(PNR_RUN) $(ECO_TRIAL_SCRIPT) \
	  > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; echo "eco-trial: layout failed"; exit 1; }
	@grep '^eco-trial: ' $(basename $@).log

$(ECO_TRIAL_LAYOUT_DIR)/6_final.def $(ECO_TRIAL_LAYOUT_DIR)/6_final.v: $(ECO_TRIAL_LAYOUT_DIR)/6_final.odb ;

$(ECO_TRIAL_LAYOUT_DIR)/6_final.gds: $(ECO_TRIAL_LAYOUT_DIR)/6_final.def flow/gds.py
	@echo "eco-trial: GDS"
	$(GDS_MERGE) flow/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	  > $(ECO_TRIAL_LAYOUT_DIR)/6_final_gds.log 2>&1 || { tail -20 $(ECO_TRIAL_LAYOUT_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(ECO_TRIAL_LAYOUT_DIR)/6_final_gds.log

eco-trial-layout: $(ECO_TRIAL_LAYOUT_DIR)/6_final.gds $(ECO_TRIAL_DESIGN)

# Sign-off of the trial at 7.692 ns: logic, timing, the layout checks and the
# decks. The bench and gate simulation are left out because the testbench
# model still expects five interrupt bits and ID 0x57480001, and power and
# drop are left out as well, since the trial is not released.
# The frozen check compares with the copy of the base's final DEF that the
# ECO started from, because the base may be rebuilt during the run.
ECO_TRIAL_CHECKS := logic,timing,placement,macros,grid,routing,antenna,decks

eco-trial: eco-trial-layout
	@cmp -s $(ECO_TRIAL_START_DIR)/6_final.def $(LAYOUT_DIR)/6_final.def \
	  || echo "eco-trial: note: $(LAYOUT_DIR)/6_final.def has changed since the ECO ran"
	signoff run $(ECO_TRIAL_CONFIG) --only $(ECO_TRIAL_CHECKS) -D start=$(ECO_TRIAL_START_DIR) \
	  --out $(ECO_TRIAL_DIR)/signoff -j $(ECO_TRIAL_THREADS)

# The trial's configuration on the unchanged base layout, whose netlist
# lacks the DETECT bit and keeps ID 0x57480001: equiv and rtl must fail,
# each on the next state of irq_core among others
eco-trial-base-fail: $(ECO_TRIAL_NETLIST) $(ECO_TRIAL_DESIGN)
	@test -f $(LAYOUT_DIR)/6_final.def || { echo "eco-trial: no $(LAYOUT_DIR)/6_final.def"; exit 1; }
	-signoff run $(ECO_TRIAL_CONFIG) --only equiv,rtl -D layout=$(LAYOUT_DIR) \
	  --out $(ECO_TRIAL_DIR)/base_fail -j $(ECO_TRIAL_THREADS)
	python3 scripts/expect_check_fail.py $(ECO_TRIAL_DIR)/base_fail/report.json --mention 'u_ctrl.irq_core' equiv rtl
