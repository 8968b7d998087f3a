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
