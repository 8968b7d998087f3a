# Mutant equivalence

# A mutant of tests/mutants is applied to a copy of the RTL, the copy is
# synthesized, and the netlist is proved against the design's own RTL at
# every output from reset. A pass shows that no port can ever see the
# mutant in operation.
MUTANT ?= 91
MUTANT_PATCH = tests/mutants/$(MUTANT).patch
MUTANT_DIR = $(REAL_BUILD)/mutants/$(MUTANT)
MUTANT_WALL_S ?= 900
MUTANT_THREADS ?= 4

.PHONY: mutant-eqcheck mutant-equivalence

mutant-equivalence: mutant-eqcheck

mutant-eqcheck:
	@test -n "$(REAL_BUILD)" || { echo "mutant-eqcheck: $(BUILD) is no folder"; exit 1; }
	@test -f $(MUTANT_PATCH) || { echo "mutant-eqcheck: no $(MUTANT_PATCH)"; exit 1; }
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/copy
	cp -r rtl $(MUTANT_DIR)/copy/
	patch -d $(MUTANT_DIR)/copy -p1 < $(MUTANT_PATCH)
	@echo "mutant-eqcheck: reference from $(words $(RTL_FILES)) RTL files"
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port test_scan_out \
	  --findings $(MUTANT_DIR)/in/ref.findings -o $(MUTANT_DIR)/in/ref.v $(RTL_FILES) \
	  > $(MUTANT_DIR)/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/ref.log; exit 1; }
	@echo "mutant-eqcheck: mutant $(MUTANT) synthesized from the patched copy"
	cd $(MUTANT_DIR)/copy && THREADS=$(MUTANT_THREADS) gatesyn $(abspath $(SYNTH_SCRIPT)) $(MUTANT_DIR)/synth \
	  $(abspath $(FLOW_SDC)) $(TOP) $(RTL_FILES) > $(MUTANT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(MUTANT_DIR)/synth.log
	python3 tools/remove_ports.py $(MUTANT_DIR)/synth/$(TOP).v $(MUTANT_DIR)/in/net.v test_scan_out
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|' \
	  -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(MUTANT_WALL_S)|' -e 's|@THREADS@|$(MUTANT_THREADS)|' \
	  tools/eqcheck_mutant.yaml > $(MUTANT_DIR)/job.yaml
	@echo "mutant-eqcheck: proving, at most $(MUTANT_WALL_S) s"
	cd $(MUTANT_DIR) && start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log | sed 's/^.*\] //'; \
	  echo "mutant-eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "mutant-eqcheck: exit $$status, not proved"; exit 1; fi
	@echo "mutant-eqcheck: mutant $(MUTANT) proved invisible at every output"
