# Windhover-BHA build

TOP := windhover_bha
BUILD := build
# Pin the thread count: placement and routing repeat exactly only at one
# count, and every stage's input hash holds it.
override THREADS := 8
export THREADS

# design sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(FLOW_SDC) constraints/func.sdc constraints/shift.sdc
SIGNOFF_CONFIG := signoff/windhover_bha.toml
SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)

# The one layout closes at the faster grade, whose clk_core period the flow
# constraints set. The project's own checks that read the functional
# constraints directly (clock tree, views) take that period too; each
# sign-off configuration's mode sets its own.
FLOW_PERIOD := $(shell sed -n 's/^ *set ::CLK_CORE_PERIOD \([0-9.]*\)$$/\1/p' $(FLOW_SDC))
ifeq ($(FLOW_PERIOD),)
$(error no clk_core period in $(FLOW_SDC))
endif
export CLK_CORE_PERIOD := $(FLOW_PERIOD)

# clk_core period of each grade, as its configuration's func mode sets it
PERIOD_115 := 8.695
PERIOD_130 := 7.692

# the 130 MHz grade: its configuration, and design.json at its period
SIGNOFF_130_CONFIG := signoff/windhover_bha_130.toml
SIGNOFF_130_DIR := $(BUILD)/signoff/$(TOP)_130
GRADE_130_DESIGN := $(BUILD)/grade130/design.json

# correlator unit and its release 1.0 form, for the compare bench
CORRELATOR_RTL := rtl/whb_clock_gate.sv rtl/whb_freq_estimator.sv rtl/whb_correlator_segment.sv rtl/whb_correlator.sv
CORRELATOR_R10 := $(addprefix tests/unit/r10/,whb_freq_estimator_r10.sv whb_correlator_segment_r10.sv whb_correlator_r10.sv)

# kit views at the slow corner
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
STDCELL_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# stage outputs
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := $(BUILD)/layout
export SDC_FILE := $(abspath $(FLOW_SDC))

comma := ,
space := $(subst ,, )

# Rewrite the hash file $(1) of the files $(2) and the words $(3) only when
# it changes, so that a stage reruns on new content and never on a new date.
# Each call writes a temporary file of its own, so that two makes in one
# build folder do not take each other's.
define update_hash
	@mkdir -p $(dir $(1))
	@tmp=$$(mktemp $(1).XXXXXX) && { echo '$(3)'; sha256sum $(2); } > $$tmp \
	 && if cmp -s $$tmp $(1); then rm -f $$tmp; \
	 else mv -f $$tmp $(1); echo "make: inputs of $(1) changed"; fi
endef

include tools/tools.mk
include tools/mutants.mk
include flow/layout.mk

.PHONY: all synth area-breakdown floorplan pdn place equivalence early early-synth bench check test signoff own-checks own-checks-fail window-activity current-density spare-check clean FORCE

all: place

.DELETE_ON_ERROR:

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_hash,$@,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

synth: $(SYNTH_NETLIST)

# layout
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb

# cells and area by unit and correlator sub-block, from whatever netlist
# build/synth holds, so that a synthesis of other RTL can be measured as is
AREA_UNITS := u_logger u_ctrl u_events

area-breakdown:
	@test -f $(SYNTH_NETLIST) || { echo "area-breakdown: no $(SYNTH_NETLIST), run make synth"; exit 1; }
	python3 scripts/area_breakdown.py --netlist $(SYNTH_NETLIST) --registers $(SYNTH_DIR)/registers.tsv \
	  $(addprefix --liberty ,$(STDCELL_LIB) $(MACRO_LIBS)) $(addprefix --unit ,$(AREA_UNITS)) \
	  > $(SYNTH_DIR)/area_breakdown.txt
	@cat $(SYNTH_DIR)/area_breakdown.txt

# sign-off checks before routing
early: $(LAYOUT_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def -j $(THREADS)

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/early_synth -j $(THREADS)

BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(THREADS)

# design.json of the 130 MHz grade, rewritten on every call and replaced
# only when its content changes
.PHONY: grade-design bench-130
grade-design:
	python3 scripts/grade_design.py --period-ns $(PERIOD_130) --out $(GRADE_130_DESIGN) design.json

# the grade's bench runs on the RTL; its coverage and mutants run in make signoff
bench-130: grade-design
	signoff run $(SIGNOFF_130_CONFIG) --only lock,design,bench --out $(BUILD)/bench130 -j $(THREADS)

check: layout-check

# the scan shift checker on logs written by its own tests
.PHONY: scan-check-tests
scan-check-tests:
	python3 tests/scan/test_check_scan_shift.py

# continuous integration
test: bench bench-130 bist-exit scan-out-plant ref-wait-plant scan-check-tests unit-compare unit-compare-plant place equivalence early check bist-faults xcheck

# grid current density at 1.25 times the workload's power, from the sign-off
# command's static analysis
IR_DIR := $(BUILD)/signoff/$(TOP)/ir
PLATFORM_LEFS := $(shell python3 -c 'import os, tomllib; print(" ".join(os.path.expandvars(lef) for lef in tomllib.load(open("signoff/windhover_bha_common.toml", "rb"))["platform"]["lef"]))')
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
CURRENT_SCALE := 1.25

current-density:
	python3 scripts/check_current_density.py $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv \
	  --def $(LAYOUT_DIR)/6_final.def $(addprefix --lef ,$(PLATFORM_LEFS) $(MACRO_LEFS)) --scale $(CURRENT_SCALE)

# spare cells and metal revision ties of the final layout, against the cells
# and reach that the planned metal ECO needs
SPARE_PLAN := scripts/spare_plan.toml

spare-check:
	python3 scripts/check_spares.py --place-def $(LAYOUT_DIR)/3_place.def --final-def $(LAYOUT_DIR)/6_final.def \
	  --final-netlist $(LAYOUT_DIR)/6_final.v $(addprefix --lef ,$(PLATFORM_LEFS) $(MACRO_LEFS)) --plan $(SPARE_PLAN)

# full sign-off: the layout to GDS, the sign-off command, then the project's
# own checks of what the command does not measure
own-checks: check clock-check xcheck xcheck-netlist scan-shift bist-faults current-density window-activity spare-check

# each own check on a bad input, which it must fail
own-checks-fail: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/3_place.def $(CLOCK_CHECK_DEF) $(LAYOUT_DIR)/6_final.v
	OPENROAD="$(OPENROAD)" MAKE="$(MAKE)" python3 scripts/own_checks_fail.py --out $(BUILD)/own_checks_fail \
	  --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --place-def $(LAYOUT_DIR)/3_place.def \
	  --final-def $(CLOCK_CHECK_DEF) --final-netlist $(LAYOUT_DIR)/6_final.v --signoff $(SIGNOFF_DIR) --ir-dir $(IR_DIR) \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(MACRO_LEFS)) --spare-plan $(SPARE_PLAN) $(RTL_FILES)

# activity and power of the workload in the power window of the last
# sign-off run, where the release needs 95% of the delay-line bits to
# toggle in every cycle
MIN_DELAY_LINE_SHARE := 95

window-activity:
	python3 scripts/window_activity.py --signoff $(SIGNOFF_DIR) --netlist $(LAYOUT_DIR)/6_final.v \
	  --def $(LAYOUT_DIR)/6_final.def --config $(SIGNOFF_CONFIG) --min-delay-line-share $(MIN_DELAY_LINE_SHARE) \
	  --groups scripts/register_groups.toml --csv $(BUILD)/window_activity.csv

# windhover_bha_130 compares test_scan_out with test_mode held low: its
# equivalence and RTL checks must fail on a copy of the final layout whose
# chain 3 reaches test_scan_out[3] without its test_mode gate
GATE_REMOVED_DIR := $(BUILD)/gate_removed
.PHONY: equiv-130-fail
equiv-130-fail: $(LAYOUT_DIR)/6_final.odb grade-design
	@rm -rf $(GATE_REMOVED_DIR) $(BUILD)/signoff_gate_removed
	@mkdir -p $(GATE_REMOVED_DIR)
	IN_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CHAIN=3 OUT_DEF=$(abspath $(GATE_REMOVED_DIR))/6_final.def \
	  $(PNR_RUN) scripts/remove_scan_out_gate.tcl > $(GATE_REMOVED_DIR)/remove.log 2>&1 \
	  || { tail -20 $(GATE_REMOVED_DIR)/remove.log; exit 1; }
	@grep '^remove gate:' $(GATE_REMOVED_DIR)/remove.log
	-signoff run $(SIGNOFF_130_CONFIG) --only equiv,rtl -D layout=$(GATE_REMOVED_DIR) \
	  --out $(BUILD)/signoff_gate_removed -j $(THREADS)
	python3 scripts/expect_check_fail.py $(BUILD)/signoff_gate_removed/report.json --mention 'test_scan_out[3]' equiv rtl

# The REF readback's worst setup and hold paths at each grade's period,
# from the two-cycle path's start to its end, on the final DEF with the
# grade's sign-off parasitics (after make signoff)
PATH_FROM ?= u_ctrl.ref_addr[*
PATH_TO ?= u_ctrl.reg_rdata[*
.PHONY: ref-readback-slack
ref-readback-slack:
	@for grade in 115 130; do \
	  dir=$(BUILD)/signoff/$(TOP)$$( [ $$grade = 115 ] || echo _$$grade ); \
	  period=$$( [ $$grade = 115 ] && echo $(PERIOD_115) || echo $(PERIOD_130) ); \
	  DEF=$(abspath $(LAYOUT_DIR)/6_final.def) SPEF_DIR=$(abspath $$dir)/parasitics PERIOD=$$period \
	    FROM='$(PATH_FROM)' TO='$(PATH_TO)' REPORT=$(abspath $(BUILD))/ref_readback_$$grade.rpt \
	    $(OPENROAD) scripts/report_path_slack.tcl > $(BUILD)/ref_readback_$$grade.log 2>&1 \
	    || { tail -20 $(BUILD)/ref_readback_$$grade.log; exit 1; }; \
	  grep '^path slack:' $(BUILD)/ref_readback_$$grade.log; \
	done

# window activity and grid current density of the 130 MHz grade's workload
.PHONY: own-checks-130 window-activity-130 current-density-130
IR_130_DIR := $(SIGNOFF_130_DIR)/ir

window-activity-130: grade-design
	python3 scripts/window_activity.py --signoff $(SIGNOFF_130_DIR) --netlist $(LAYOUT_DIR)/6_final.v \
	  --def $(LAYOUT_DIR)/6_final.def --config $(SIGNOFF_130_CONFIG) --design $(GRADE_130_DESIGN) \
	  --min-delay-line-share $(MIN_DELAY_LINE_SHARE) --groups scripts/register_groups.toml \
	  --csv $(BUILD)/window_activity_130.csv

current-density-130:
	$(MAKE) --no-print-directory current-density IR_DIR=$(IR_130_DIR)

# Power and drop of the 130 MHz grade for each stimulus of the workload run,
# on the layout in build/layout. Each configuration is the grade's own with
# the stimulus plusarg added to its workload line, in a folder of its own so
# that it keeps the grade's name.
STIMULI := release20 virus random
STIMULUS_DIR := $(BUILD)/stimulus
STIMULUS_THREADS := 4
.PHONY: stimulus-power $(addprefix stimulus-power-,$(STIMULI))

stimulus-power: $(addprefix stimulus-power-,$(STIMULI))

$(addprefix stimulus-power-,$(STIMULI)): stimulus-power-%: grade-design
	@mkdir -p $(STIMULUS_DIR)/$*/config
	sed 's/^workload = "test=workload,[^"]*"$$/workload = "+test=workload +stimulus=$*"/' $(SIGNOFF_130_CONFIG) \
	  > $(STIMULUS_DIR)/$*/config/$(TOP)_130.toml
	@grep -q '^workload = "+test=workload +stimulus=$*"$$' $(STIMULUS_DIR)/$*/config/$(TOP)_130.toml \
	  || { echo "stimulus-power: no workload line in $(SIGNOFF_130_CONFIG)"; exit 1; }
	signoff run $(STIMULUS_DIR)/$*/config/$(TOP)_130.toml --only power,ir --out $(STIMULUS_DIR)/$*/signoff \
	  -j $(STIMULUS_THREADS)

own-checks-130: window-activity-130 current-density-130

# Both grades judge the one layout. The own checks and the cell count run
# whatever the sign-off command decides; any failure fails the target
signoff: gds grade-design
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record; status=$$?; \
	  $(MAKE) own-checks cell-count || status=1; \
	  signoff run $(SIGNOFF_130_CONFIG) -j $(THREADS) --record || status=1; \
	  $(MAKE) own-checks-130 || status=1; exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/views $(BUILD)/equivalence $(BUILD)/early_synth $(BUILD)/signoff \
	  $(BUILD)/scan_out_plant $(BUILD)/ref_wait_plant $(BUILD)/grade130 $(BUILD)/bench130
