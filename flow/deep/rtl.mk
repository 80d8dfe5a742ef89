# Release 3.0: release 2.2 with lane buffers of 1,024 hits. The modules that change stand whole in rtl/deep/
# and replace release 2.2's in a copy of its RTL under build/deep; the bench is release 1.1's.
DEEP_BUILD = build/deep
DEEP_RTL_DIR = $(DEEP_BUILD)/rtl
DEEP_TB_DIR = $(DEEP_BUILD)/tb
DEEP_RTL_SOURCES = $(sort $(wildcard rtl/deep/*.sv))
DEEP_RTL_FILES = $(DEEP_RTL_DIR)/spearmint_pkg.sv $(filter-out %/spearmint_pkg.sv,$(sort $(patsubst rtl/%,$(DEEP_RTL_DIR)/%,$(wildcard rtl/*.sv)) \
                 $(patsubst rtl/deep/%,$(DEEP_RTL_DIR)/%,$(DEEP_RTL_SOURCES))))
DEEP_CHAIN_DATA = tb/scan_chains_deep.txt
DEEP_NETLIST = $(DEEP_BUILD)/synth/spearmint_chip.v

# The bench takes the sizes that rtl/deep/spearmint_chip.sv sets on the core, so both must change together.
DEEP_LANE_DEPTH = 1024
DEEP_HISTORY = 16
DEEP_MARK_SPACING = 16
DEEP_BENCH_SIZES = +lane_depth=$(DEEP_LANE_DEPTH) +history=$(DEEP_HISTORY) +mark_spacing=$(DEEP_MARK_SPACING)

# Bench runs of the deep build alone, after release 1.0's, separated by semicolons, and runs of release 1.0
# that the deep build replaces. The bench takes twelve runs at most, and release 1.0 has twelve, so the long
# lag run, which covers the lag run's cases as well as the deep lag, the lagging stop, the lagging
# acquisition and the reset behind a lag, stands in place of the lag run. Each run also takes the sizes.
DEEP_BENCH_RUNS =
DEEP_BENCH_REPLACED = +test=lag=+test=long_lag

.PHONY: deep-sources

# release 2.2's RTL with the deep modules in place of its own
deep-sources: $(DEEP_BUILD)/design.json
$(DEEP_BUILD)/stamps/rtl: $(GATED_BUILD)/stamps/rtl $(DEEP_RTL_SOURCES) FORCE
	$(call stamp,)
$(DEEP_RTL_DIR)/.assembled: $(DEEP_BUILD)/stamps/rtl $(GATED_RTL_DIR)/.assembled
	rm -rf $(DEEP_RTL_DIR)
	cp -r $(GATED_RTL_DIR) $(DEEP_RTL_DIR)
	rm -f $(DEEP_RTL_DIR)/.assembled
	cp $(DEEP_RTL_SOURCES) $(DEEP_RTL_DIR)/
	touch $@
$(DEEP_BUILD)/stamps/bench: $(ECO_BUILD)/design.json design.json tb/spearmint_tb.sv eco/bench.patch flow/deep/design.py \
                           $(DEEP_CHAIN_DATA) constraints/deep/func.sdc FORCE
	$(call stamp,$(DEEP_BENCH_SIZES) $(DEEP_BENCH_RUNS) $(DEEP_BENCH_REPLACED) $(DEEP_RTL_SOURCES))
$(DEEP_BUILD)/design.json: $(DEEP_BUILD)/stamps/bench $(DEEP_RTL_DIR)/.assembled
	rm -rf $(DEEP_TB_DIR)
	cp -r $(ECO_TB_DIR) $(DEEP_TB_DIR)
	$(PYTHON) flow/deep/design.py design.json $(DEEP_BUILD) --sources $(DEEP_RTL_SOURCES) --chains $(DEEP_CHAIN_DATA) --sdc constraints/deep/func.sdc \
	  --macro RM_IHPSG13_1P_512x64_c2_bm_bist=RM_IHPSG13_1P_1024x64_c2_bm_bist \
	  --plusargs '$(DEEP_BENCH_SIZES)' --runs '$(DEEP_BENCH_RUNS)' \
	  $(foreach pair,$(DEEP_BENCH_REPLACED),--replace '$(pair)') > $@.new && mv $@.new $@

# Control: the long lag run on release 2.2's RTL, with release 2.2's sizes, which must fail. Sign-off runs
# the bench with a design description that lists only that run, and the log keeps what each phase found.
DEEP_CONTROL_DIR ?= build/deep_control
DEEP_CONTROL_JOBS ?= 2

.PHONY: deep-control
deep-control: $(GATED_BUILD)/design.json
	rm -rf $(DEEP_CONTROL_DIR)
	mkdir -p $(DEEP_CONTROL_DIR)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = ["+test=long_lag"]; print(json.dumps(design, indent=1))' \
	  $(GATED_BUILD)/design.json > $(DEEP_CONTROL_DIR)/design.json
	sed 's|^design = .*|design = "$(DEEP_CONTROL_DIR)/design.json"|' signoff/spearmint_gated.toml > $(DEEP_CONTROL_DIR)/gated.toml
	signoff run $(DEEP_CONTROL_DIR)/gated.toml --only bench -j $(DEEP_CONTROL_JOBS) --out $(DEEP_CONTROL_DIR)/signoff \
	  > $(DEEP_CONTROL_DIR)/signoff.log 2>&1; status=$$?; \
	  log=$(DEEP_CONTROL_DIR)/signoff/bench/run.test=long_lag.log; \
	  grep -E 'FIGURE|Error|error|BENCH (PASS|FAIL)' $$log | head -n 30; \
	  [ $$status -ne 0 ] && grep -qx 'BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log \
	    && echo "release 2.2's RTL fails the long lag run, as it must"

# continuous integration: lock, design and bench checks with mutants and coverage
.PHONY: bench-signoff-deep
bench-signoff-deep: $(DEEP_BUILD)/design.json
	signoff run signoff/spearmint_deep.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_deep_bench
