# Own checks on the ECO's layout

ECO_TEST_DIR := $(ECO_DIR)/tests
ECO_IR_DIR ?= $(BUILD)/signoff/$(TOP)_eco1/ir
ECO_CHECKS := eco1-layout-check eco1-clock-check eco1-xcheck-netlist eco1-scan-shift eco1-current-density eco1-cell-count

.PHONY: eco1-own-checks eco1-own-checks-fail $(ECO_CHECKS)

# The checks read the ECO's outputs as they stand and never rebuild them,
# because the ECO's stage hash holds the sign-off's parasitics, which a
# build folder without a base sign-off lacks. make eco1 writes them.
define eco_input
	@test -f $(1) || { echo "$@: cannot read $(1) (make eco1 writes the ECO's layout)"; exit 1; }
endef

# Apply an ECO patch to a copy of a bench. The copy goes through standard
# output, because patch refuses to write through the symbolic link that
# build may be.
define patch_bench
	@mkdir -p $(dir $@)
	patch --quiet --forward --reject-file=- --output=- $< $(1) > $@
endef

# bench copies
$(ECO_TEST_DIR)/scan_shift_tb.sv: tests/scan/scan_shift_tb.sv eco/scan_shift_capture.patch
	$(call patch_bench,eco/scan_shift_capture.patch)

$(ECO_TEST_DIR)/xcheck_tb.sv: tests/xcheck/xcheck_tb.sv eco/xcheck_scan_out.patch
	$(call patch_bench,eco/xcheck_scan_out.patch)

$(ECO_TEST_DIR)/xcheck.f: tests/xcheck/xcheck.f
	@mkdir -p $(dir $@)
	sed 's|^tests/xcheck/xcheck_tb.sv$$|$(ECO_TEST_DIR)/xcheck_tb.sv|' $< > $@
	@grep -qx '$(ECO_TEST_DIR)/xcheck_tb.sv' $@ || { echo "$@: no line tests/xcheck/xcheck_tb.sv in $<"; exit 1; }

# floorplan and scan chains, through the test_mode gates
ECO_PLACE_DEF ?= $(ECO_DIR)/6_final.def

eco1-layout-check: $(LAYOUT_DIR)/1_floorplan.def
	$(call eco_input,$(ECO_PLACE_DEF))
	FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/1_floorplan.def) PLACE_DEF=$(abspath $(ECO_PLACE_DEF)) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# clk_core insertion delay and skew
eco1-clock-check:
	$(call eco_input,$(ECO_DIR)/6_final.def)
	DEF=$(abspath $(ECO_DIR)/6_final.def) $(OPENROAD) scripts/check_clock_tree.tcl

# four-state reset check with test_scan_out judged on the netlist
ECO_XCHECK_NETLIST ?= $(ECO_DIR)/6_final.v
ECO_XCHECK_DIR ?= $(ECO_DIR)/xcheck_netlist

eco1-xcheck-netlist: $(ECO_TEST_DIR)/xcheck.f $(ECO_TEST_DIR)/xcheck_tb.sv
	$(call eco_input,$(ECO_XCHECK_NETLIST))
	python3 scripts/run_cases.py tests/xcheck/netlist_cases.txt --out $(ECO_XCHECK_DIR) --jobs 2 -- \
	  $(SIM_RUN) -f $(ECO_TEST_DIR)/xcheck.f $(ECO_XCHECK_NETLIST) --top xcheck_tb

# scan shift through every chain, then scan enable lowered with the clocks stopped
ECO_SCAN_NETLIST ?= $(ECO_DIR)/6_final.v
ECO_SCAN_DIR ?= $(ECO_DIR)/scan

eco1-scan-shift: $(ECO_TEST_DIR)/scan_shift_tb.sv
	$(call eco_input,$(ECO_SCAN_NETLIST))
	@mkdir -p $(ECO_SCAN_DIR)
	@echo "eco1-scan-shift: $(ECO_SCAN_NETLIST), $$(grep -c sg13g2_sdf $(ECO_SCAN_NETLIST)) scan flops"
	$(SIM_RUN) $< $(ECO_SCAN_NETLIST) -f tests/scan/kit.f --top tb \
	  > $(ECO_SCAN_DIR)/shift.log 2>&1; echo "simulator exit $$?" >> $(ECO_SCAN_DIR)/shift.log
	python3 scripts/check_scan_shift.py $(ECO_SCAN_DIR)/shift.log $(LAYOUT_DIR)/scan_chains.txt

# grid current density from the ECO sign-off's static analysis
eco1-current-density:
	$(call eco_input,$(ECO_DIR)/6_final.def)
	python3 scripts/check_current_density.py $(ECO_IR_DIR)/VDD.current.csv $(ECO_IR_DIR)/VSS.current.csv \
	  --def $(ECO_DIR)/6_final.def $(addprefix --lef ,$(PLATFORM_LEFS) $(MACRO_LEFS)) --scale $(CURRENT_SCALE)

# placed cells by origin, the ECO's own cells in a row of their own
ECO_COUNT_DB ?= $(ECO_DIR)/6_final.odb
ECO_COUNT_REPORT ?= $(ECO_DIR)/cell_origins.rpt

eco1-cell-count: $(SYNTH_NETLIST)
	$(call eco_input,$(ECO_COUNT_DB))
	IN_DB=$(abspath $(ECO_COUNT_DB)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  REPORT=$(abspath $(ECO_COUNT_REPORT)) $(PNR_RUN) scripts/count_cells.tcl

# Run every check, so that one failure does not hide another
eco1-own-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  echo "eco1-own-checks: $$check ended after $$(($$(date +%s) - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco1-own-checks: all $(words $(ECO_CHECKS)) checks passed"

# each ECO check on a bad input, which it must fail
eco1-own-checks-fail: $(LAYOUT_DIR)/6_final.v
	PNR_RUN="$(PNR_RUN)" MAKE="$(MAKE)" python3 eco/checks_fail.py --out $(ECO_DIR)/own_checks_fail \
	  --def $(ECO_DIR)/6_final.def --netlist $(ECO_DIR)/6_final.v --db $(ECO_DIR)/6_final.odb \
	  --base-netlist $(LAYOUT_DIR)/6_final.v --ir-dir $(ECO_IR_DIR)
