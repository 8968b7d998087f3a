# Tool commands

# version
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(FLOW_SDC)"
	@rm -rf $(SYNTH_DIR)/stages
	THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(TOP) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Synthesis of a patched copy of the RTL into a folder of its own, with the
# block's script and flow constraints: $(call synth_copy,FOLDER,RTL FILES,THREADS)
define synth_copy
	@echo "synth: $(words $(2)) RTL files into $(1), $(FLOW_SDC)"
	@rm -rf $(1)/stages && mkdir -p $(1)
	THREADS=$(3) $(SYNTH_RUN) $(1) $(FLOW_SDC) $(TOP) $(2) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@grep '^synth:' $(1)/synth.log
endef

# place and route; the layout rules call $(PNR_RUN) SCRIPT with IN_DB and OUT_DB set
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# router options beyond OpenROAD's, sourced by the layout stages
LAYOUT_HOOK_FILE := tools/layout_hook.tcl
export LAYOUT_HOOK := $(abspath $(LAYOUT_HOOK_FILE))

# equivalence of the placed, stitched netlist with the RTL
REAL_BUILD = $(realpath $(BUILD))
EQUIV_DIR = $(REAL_BUILD)/equivalence
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_NETLIST ?= $(LAYOUT_DIR)/3_place.odb
EQUIV_WALL_S ?= 1800
EQUIV_LIBS = $(STDCELL_LIB) $(MACRO_LIBS)

.PHONY: eqcheck

equivalence: eqcheck

eqcheck: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(REAL_BUILD)" || { echo "eqcheck: $(BUILD) is no folder"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_INPUTS)
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files"
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port test_scan_out \
	  --findings $(EQUIV_INPUTS)/ref.findings -o $(EQUIV_INPUTS)/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "eqcheck: netlist from $(EQUIV_NETLIST)"
ifeq ($(suffix $(EQUIV_NETLIST)),.odb)
	IN_DB=$(abspath $(EQUIV_NETLIST)) OUT_NETLIST=$(EQUIV_INPUTS)/full.v \
	  $(PNR_RUN) tools/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
else
	cp $(EQUIV_NETLIST) $(EQUIV_INPUTS)/full.v
endif
	python3 tools/remove_ports.py $(EQUIV_INPUTS)/full.v $(EQUIV_INPUTS)/net.v test_scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|' \
	  -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	@echo "eqcheck: proving, at most $(EQUIV_WALL_S) s"
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
	@echo "eqcheck: proved"

# Equivalence of one unit with its form at an earlier commit, register by
# register, for an RTL change that keeps every register. The unit is
# synthesized alone from the present RTL, and each input that the earlier
# form lacks is tied as UNIT_TIES says.
UNIT ?= whb_events
UNIT_BASE ?= a18273e
UNIT_TIES ?= test_scan_en=0
UNIT_CLOCKS ?= clk
UNIT_CONSTANTS ?=
UNIT_REGISTERS ?= paired
UNIT_THREADS ?= 4
UNIT_DIR = $(REAL_BUILD)/eqcheck_unit/$(UNIT)

.PHONY: eqcheck-unit

equivalence-unit: eqcheck-unit

eqcheck-unit:
	@test -n "$(REAL_BUILD)" || { echo "eqcheck-unit: $(BUILD) is no folder"; exit 1; }
	@case "$(UNIT_REGISTERS)" in paired|free) ;; \
	  *) echo "eqcheck-unit: UNIT_REGISTERS is paired or free, not $(UNIT_REGISTERS)"; exit 1;; esac
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)/in $(UNIT_DIR)/base
	@echo "eqcheck-unit: reference $(UNIT) from commit $(UNIT_BASE)"
	git archive $(UNIT_BASE) rtl design.json | tar -x -C $(UNIT_DIR)/base
	cd $(UNIT_DIR)/base && gatesyn ref --top $(UNIT) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings ../in/ref.findings -o ../in/ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > ../ref.log 2>&1 || { tail -20 ../ref.log; exit 1; }
	@echo "eqcheck-unit: $(UNIT) synthesized alone from the present RTL"
	THREADS=$(UNIT_THREADS) $(SYNTH_RUN) $(UNIT_DIR)/synth constraints/unit.sdc $(UNIT) $(RTL_FILES) \
	  > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(UNIT_DIR)/synth.log
ifeq ($(strip $(UNIT_TIES)),)
	cp $(UNIT_DIR)/synth/$(UNIT).v $(UNIT_DIR)/in/net.v
else
	python3 tools/remove_ports.py $(UNIT_DIR)/synth/$(UNIT).v $(UNIT_DIR)/in/net.v $(UNIT_TIES)
endif
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|' \
	  -e 's|@TOP@|$(UNIT)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(UNIT_THREADS)|' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(UNIT_CLOCKS)))|' \
	  tools/eqcheck_unit.yaml > $(UNIT_DIR)/job.yaml
ifneq ($(word 2,$(UNIT_CLOCKS)),)
	echo 'control_rule: off' >> $(UNIT_DIR)/job.yaml
endif
ifeq ($(UNIT_REGISTERS),free)
	sed -i '/^registers:/d' $(UNIT_DIR)/job.yaml
	printf 'mode: replace\nunset_registers: chosen_after_reset\nreset: {rst_n: 0}\nreset_cycles: 8\n' >> $(UNIT_DIR)/job.yaml
endif
ifneq ($(strip $(UNIT_CONSTANTS)),)
	echo 'constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(UNIT_CONSTANTS))))}' >> $(UNIT_DIR)/job.yaml
endif
	@echo "eqcheck-unit: proving with $(UNIT_REGISTERS) registers, at most $(EQUIV_WALL_S) s"
	cd $(UNIT_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "eqcheck-unit: exit $$status, not proved"; exit 1; fi
	@echo "eqcheck-unit: $(UNIT) proved equal to its form at $(UNIT_BASE)"

# equivalence of the correlator unit with its release 1.0 form; the golden
# is the extracted release RTL, the candidate a unit synthesis of the RTL
# given in UNIT_EQUIV_RTL. UNIT_EQUIV_GOLDEN and UNIT_EQUIV_GOLDEN_TOP name
# another golden, such as the RTL of an earlier commit.
UNIT_EQUIV_DIR = $(REAL_BUILD)/unit_equivalence
UNIT_EQUIV_RTL ?= $(CORRELATOR_RTL)
UNIT_EQUIV_GOLDEN ?= rtl/whb_clock_gate.sv $(CORRELATOR_R10)
UNIT_EQUIV_GOLDEN_TOP ?= whb_correlator_r10
UNIT_EQUIV_SDC ?= constraints/correlator_unit.sdc
UNIT_EQUIV_WALL_S ?= 900
# One thread: with four, the same job proved in a minute once and found no
# relation in 14 minutes the next time
UNIT_EQUIV_THREADS ?= 1
STDCELL_LEF = $(KIT_DIR)/sg13g2_stdcell/lef

.PHONY: correlator-eqcheck correlator-equivalence

correlator-equivalence: correlator-eqcheck

correlator-eqcheck:
	@test -n "$(REAL_BUILD)" || { echo "correlator-eqcheck: $(BUILD) is no folder"; exit 1; }
	@rm -rf $(UNIT_EQUIV_DIR) && mkdir -p $(UNIT_EQUIV_DIR)/in
	@echo "correlator-eqcheck: golden $(UNIT_EQUIV_GOLDEN_TOP) from $(UNIT_EQUIV_GOLDEN)"
	gatesyn ref --top $(UNIT_EQUIV_GOLDEN_TOP) --lib $(STDCELL_LIB) \
	  --findings $(UNIT_EQUIV_DIR)/in/ref.findings -o $(UNIT_EQUIV_DIR)/in/ref.v $(UNIT_EQUIV_GOLDEN) \
	  > $(UNIT_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(UNIT_EQUIV_DIR)/ref.log; exit 1; }
	@echo "correlator-eqcheck: candidate from $(UNIT_EQUIV_RTL)"
	gatesyn --top whb_correlator --lib $(STDCELL_LIB) --lef $(STDCELL_LEF)/sg13g2_tech.lef \
	  --lef $(STDCELL_LEF)/sg13g2_stdcell.lef --sdc $(UNIT_EQUIV_SDC) --threads $(UNIT_EQUIV_THREADS) \
	  --same-polarity --stages $(UNIT_EQUIV_DIR)/in/stages -o $(UNIT_EQUIV_DIR)/in/net.v $(UNIT_EQUIV_RTL) \
	  > $(UNIT_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_EQUIV_DIR)/synth.log; exit 1; }
	sed -e 's|@LIB@|$(STDCELL_LIB)|' -e 's|@GOLDEN_TOP@|$(UNIT_EQUIV_GOLDEN_TOP)|' \
	  -e 's|@WALL@|$(UNIT_EQUIV_WALL_S)|' -e 's|@THREADS@|$(UNIT_EQUIV_THREADS)|' \
	  tools/eqcheck_correlator.yaml > $(UNIT_EQUIV_DIR)/job.yaml
	@echo "correlator-eqcheck: proving, at most $(UNIT_EQUIV_WALL_S) s"
	cd $(UNIT_EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "correlator-eqcheck: exit $$status, not proved"; exit 1; fi
	@echo "correlator-eqcheck: proved"

# simulation
SIM_RUN = poppy sim --seed 1 --threads 1 -nospecify

.PHONY: bist-faults xcheck xcheck-netlist scan-shift

bist-faults:
	python3 scripts/run_cases.py tests/bist/cases.txt --out $(BUILD)/bist_faults --jobs $(THREADS) -- \
	  $(SIM_RUN) -f tests/bist/bist.f $(RTL_FILES) --top bist_fault_tb

# memory test exit cases of the top-level bench, run outside the sign-off's
# twelve bench runs, which have no room for 2 million more cycles
BIST_EXIT_DIR ?= $(BUILD)/bist_exit

.PHONY: bist-exit

bist-exit:
	python3 scripts/run_cases.py tests/bist/exit_cases.txt --out $(BIST_EXIT_DIR) --jobs 2 -- \
	  $(SIM_RUN) -f tests/scan/kit.f $(RTL_FILES) $(BENCH_FILES) --top $(TOP)_tb

XCHECK_DIR ?= $(BUILD)/xcheck

xcheck:
	python3 scripts/run_cases.py tests/xcheck/cases.txt --out $(XCHECK_DIR) --jobs 2 -- \
	  $(SIM_RUN) -f tests/xcheck/xcheck.f $(RTL_FILES) --top xcheck_tb

# correlator against its release 1.0 form, cycle by cycle, and the same
# bench on copies with a planted difference, which it must report
UNIT_COMPARE_DIR = $(BUILD)/unit_compare

.PHONY: unit-compare unit-compare-plant

unit-compare:
	python3 scripts/run_cases.py tests/unit/compare_cases.txt --out $(UNIT_COMPARE_DIR) --jobs 4 -- \
	  $(SIM_RUN) -f tests/unit/compare.f $(CORRELATOR_RTL) --top correlator_compare_tb

unit-compare-plant:
	python3 scripts/plant_compare.py --out $(UNIT_COMPARE_DIR)/plant/rtl $(CORRELATOR_RTL)
	python3 scripts/run_cases.py tests/unit/compare_plant_cases.txt --out $(UNIT_COMPARE_DIR)/plant --jobs 3 -- \
	  $(SIM_RUN) -f tests/unit/compare.f -f $(UNIT_COMPARE_DIR)/plant/rtl/files.f --top correlator_compare_tb

# the held bench on copies of the top RTL with test_scan_out planted
# non-zero, each of which it must fail at the first clk_core edge
SCAN_OUT_PLANT_DIR = $(BUILD)/scan_out_plant
SCAN_OUT_PLANT_LINE := ^ERROR [0-9.]+ ns edge 1 \[apb\] test_scan_out [0-9a-fA-FxXzZ]+ with test_mode low$$
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: scan-out-plant

scan-out-plant:
	@rm -rf $(SCAN_OUT_PLANT_DIR)
	python3 scripts/plant_scan_out.py --out $(SCAN_OUT_PLANT_DIR) $(RTL_FILES)
	@test -s $(SCAN_OUT_PLANT_DIR)/plants.txt || { echo "scan-out-plant: nothing planted"; exit 1; }
	@status=0; for plant in $$(cat $(SCAN_OUT_PLANT_DIR)/plants.txt); do \
	  log=$(SCAN_OUT_PLANT_DIR)/$$plant.log; \
	  $(SIM_RUN) -f tests/scan/kit.f -f $(SCAN_OUT_PLANT_DIR)/$$plant/files.f $(BENCH_FILES) --top $(TOP)_tb +test=apb \
	    > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -Eq '$(SCAN_OUT_PLANT_LINE)' $$log; then \
	    echo "scan-out-plant: $$plant caught: $$(grep -Em1 '$(SCAN_OUT_PLANT_LINE)' $$log)"; \
	  else \
	    echo "scan-out-plant: $$plant not caught at the first edge (simulator exit $$code), see $$log"; status=1; \
	  fi; \
	done; exit $$status

# the held bench on a copy of the register map without REF_WAIT, which the
# two-cycle REF readback assertion must stop
REF_WAIT_PLANT_DIR = $(BUILD)/ref_wait_plant
REF_WAIT_PLANT_LINE := ^FATAL: .*whb_ctrl: reg_rdata takes REF data one edge after ref_addr changed$$

.PHONY: ref-wait-plant

ref-wait-plant:
	@rm -rf $(REF_WAIT_PLANT_DIR)
	python3 scripts/plant_ref_wait.py --out $(REF_WAIT_PLANT_DIR) $(RTL_FILES)
	@$(SIM_RUN) -f tests/scan/kit.f -f $(REF_WAIT_PLANT_DIR)/files.f $(BENCH_FILES) --top $(TOP)_tb +test=apb \
	  > $(REF_WAIT_PLANT_DIR)/apb.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -Eq '$(REF_WAIT_PLANT_LINE)' $(REF_WAIT_PLANT_DIR)/apb.log; then \
	  echo "ref-wait-plant: caught: $$(grep -Em1 '$(REF_WAIT_PLANT_LINE)' $(REF_WAIT_PLANT_DIR)/apb.log)"; \
	else \
	  echo "ref-wait-plant: not caught (simulator exit $$code), see $(REF_WAIT_PLANT_DIR)/apb.log"; exit 1; \
	fi

# four-state reset check of the final netlist
XCHECK_NETLIST ?= $(LAYOUT_DIR)/6_final.v

XCHECK_NETLIST_DIR ?= $(BUILD)/xcheck_netlist

xcheck-netlist: $(XCHECK_NETLIST)
	python3 scripts/run_cases.py tests/xcheck/netlist_cases.txt --out $(XCHECK_NETLIST_DIR) --jobs 2 -- \
	  $(SIM_RUN) -f tests/xcheck/xcheck.f $(XCHECK_NETLIST) --top xcheck_tb

# scan shift through every chain of the final netlist; give SCAN_NETLIST a
# database (.odb) to write and shift an earlier stage instead
SCAN_DIR = $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_CHAINS = $(LAYOUT_DIR)/scan_chains.txt
# ones loaded at the end of the shift: the longest chain and a margin
SCAN_ONES_MARGIN = 64

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
ifeq ($(suffix $(SCAN_NETLIST)),.odb)
	IN_DB=$(abspath $(SCAN_NETLIST)) OUT_NETLIST=$(abspath $(SCAN_DIR))/windhover_bha.v \
	  $(PNR_RUN) tools/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
else
	cp $(SCAN_NETLIST) $(SCAN_DIR)/windhover_bha.v
endif
	@echo "scan-shift: $(SCAN_NETLIST), $$(grep -c sg13g2_sdf $(SCAN_DIR)/windhover_bha.v) scan flops"
	@longest=$$(awk '!/^#/ && NF == 7 { if ($$3 > n) n = $$3 } END { print n + 0 }' $(SCAN_CHAINS)); \
	  test $$longest -gt 0 || { echo "scan-shift: no chain lengths in $(SCAN_CHAINS)"; exit 1; }; \
	  ones=$$((longest + $(SCAN_ONES_MARGIN))); echo "scan-shift: longest chain $$longest, $$ones ones at the end"; \
	  $(SIM_RUN) tests/scan/scan_shift_tb.sv $(SCAN_DIR)/windhover_bha.v -f tests/scan/kit.f --top tb +ones_cycles=$$ones \
	    > $(SCAN_DIR)/shift.log 2>&1; echo "simulator exit $$?" >> $(SCAN_DIR)/shift.log
	python3 scripts/check_scan_shift.py $(SCAN_DIR)/shift.log $(SCAN_CHAINS)
