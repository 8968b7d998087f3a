# Release 1.3 ECO

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/windhover_bha_eco1.toml
ECO_PATCH := eco/windhover_bha_tb.patch
BENCH_FILE := tb/windhover_bha_tb.sv
ECO_BENCH_FILE := $(ECO_SRC)/$(BENCH_FILE)
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_BENCH_FILES := $(patsubst $(BENCH_FILE),$(ECO_BENCH_FILE),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

.PHONY: eco-sources eco-bench

# patched bench and the design description that names it
$(ECO_SRC)/inputs.sha256: FORCE
	$(call update_hash,$@,$(ECO_PATCH) $(BENCH_FILE) design.json eco/eco.mk)

# Apply the patch with no fuzz and no reject file, so that a hunk that no
# longer fits fails the build instead of landing elsewhere. The copy is
# written to standard output because patch refuses to write through the
# link that build may be.
$(ECO_BENCH_FILE) $(ECO_DESIGN) &: $(ECO_SRC)/inputs.sha256
	@echo "eco: $(ECO_PATCH) on $(BENCH_FILE)"
	@mkdir -p $(dir $(ECO_BENCH_FILE))
	patch -s -F 0 -r - --no-backup-if-mismatch -o - $(BENCH_FILE) $(ECO_PATCH) > $(ECO_BENCH_FILE).tmp
	mv -f $(ECO_BENCH_FILE).tmp $(ECO_BENCH_FILE)
	python3 -c 'import json, sys; design = json.load(open("design.json")); files = design["bench"]["files"]; \
	  files[files.index(sys.argv[1])] = sys.argv[2]; json.dump(design, sys.stdout, indent=2); print()' \
	  $(BENCH_FILE) $(ECO_BENCH_FILE) > $(ECO_DESIGN).tmp
	mv -f $(ECO_DESIGN).tmp $(ECO_DESIGN)
	@echo "eco: $(ECO_DESIGN) names $(ECO_BENCH_FILE)"

eco-sources: $(ECO_BENCH_FILE) $(ECO_DESIGN)

# every bench run on the RTL with the patched bench
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/eco_bench -j $(THREADS)

# the ECO bench on copies of the top RTL with test_scan_out planted non-zero,
# each of which it must fail at the first clk_core edge, before reset
ECO_PLANT_DIR = $(ECO_DIR)/plant
ECO_PLANT_LINE := ^ERROR [0-9.]+ ns edge 1 \[apb\] test_scan_out [0-9a-fA-FxXzZ]+ with test_mode low$$

.PHONY: eco-bench-plant

eco-bench-plant: eco-sources
	@rm -rf $(ECO_PLANT_DIR)
	python3 scripts/plant_scan_out.py --out $(ECO_PLANT_DIR) $(RTL_FILES)
	@test -s $(ECO_PLANT_DIR)/plants.txt || { echo "eco-bench-plant: nothing planted"; exit 1; }
	@status=0; for plant in $$(cat $(ECO_PLANT_DIR)/plants.txt); do \
	  log=$(ECO_PLANT_DIR)/$$plant.log; \
	  $(SIM_RUN) -f tests/scan/kit.f -f $(ECO_PLANT_DIR)/$$plant/files.f $(ECO_BENCH_FILES) --top $(TOP)_tb +test=apb \
	    > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -Eq '$(ECO_PLANT_LINE)' $$log; then \
	    echo "eco-bench-plant: $$plant caught: $$(grep -Em1 '$(ECO_PLANT_LINE)' $$log)"; \
	  else \
	    echo "eco-bench-plant: $$plant not caught at the first edge (simulator exit $$code), see $$log"; status=1; \
	  fi; \
	done; exit $$status
