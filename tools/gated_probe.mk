# Release 2.1's per-group checks against a wrong gate enable, read after flow/gated/gated.mk

# A copy of the gated RTL has the tracking loop's marker slot opened by the update engine's writes alone,
# which is the failing case of the design review. One bench run on that copy must stop on the slot's
# assertion, and the same run on the RTL as it stands must pass. Sign-off runs the bench, here with a
# design description that lists only that run.
GATED_PROBE_DIR ?= build/gated_probe
GATED_PROBE_RUN ?= acquire
GATED_PROBE_JOBS ?= 2
GATED_PROBE_BREAK = s/^\( *assign marker_load = \).*;/\1estimates_load || residual_load || previous_load || marked_load;/
GATED_PROBE_ASSERTION = marker_held

# design description with the one run, its RTL file names moved from one folder to another
GATED_PROBE_DESIGN = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  design["files"] = [path.replace(sys.argv[2], sys.argv[3], 1) for path in design["files"]]; \
  design["bench"]["plusargs"] = ["+test=$(GATED_PROBE_RUN)"]; print(json.dumps(design, indent=1))'

.PHONY: gated-enable-probe
gated-enable-probe: $(GATED_BUILD)/design.json
	rm -rf $(GATED_PROBE_DIR)
	mkdir -p $(GATED_PROBE_DIR)/unbroken $(GATED_PROBE_DIR)/broken
	cp -r $(GATED_RTL_DIR) $(GATED_PROBE_DIR)/rtl
	sed '$(GATED_PROBE_BREAK)' $(GATED_RTL_DIR)/track_loop.sv > $(GATED_PROBE_DIR)/rtl/track_loop.sv
	@if cmp -s $(GATED_RTL_DIR)/track_loop.sv $(GATED_PROBE_DIR)/rtl/track_loop.sv; then \
	  echo "gated-enable-probe: the break changed nothing in track_loop.sv"; exit 1; fi
	diff $(GATED_RTL_DIR)/track_loop.sv $(GATED_PROBE_DIR)/rtl/track_loop.sv || true
	$(GATED_PROBE_DESIGN) $(GATED_BUILD)/design.json $(GATED_RTL_DIR)/ $(GATED_RTL_DIR)/ \
	  > $(GATED_PROBE_DIR)/unbroken/design.json
	$(GATED_PROBE_DESIGN) $(GATED_BUILD)/design.json $(GATED_RTL_DIR)/ $(GATED_PROBE_DIR)/rtl/ \
	  > $(GATED_PROBE_DIR)/broken/design.json
	for variant in unbroken broken; do \
	  sed 's|^design = .*|design = "$(GATED_PROBE_DIR)/'$$variant'/design.json"|' signoff/spearmint_gated.toml \
	    > $(GATED_PROBE_DIR)/$$variant/gated.toml || exit 1; \
	done
	signoff run $(GATED_PROBE_DIR)/unbroken/gated.toml --only bench -j $(GATED_PROBE_JOBS) \
	  --out $(GATED_PROBE_DIR)/unbroken/signoff > $(GATED_PROBE_DIR)/unbroken/signoff.log 2>&1; status=$$?; \
	  log=$(GATED_PROBE_DIR)/unbroken/signoff/bench/run.test=$(GATED_PROBE_RUN).log; \
	  grep -E '^(PASS|FAIL) |SIGNOFF' $(GATED_PROBE_DIR)/unbroken/signoff.log; \
	  [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'Assertion failed' $$log \
	    && echo "unbroken RTL: the $(GATED_PROBE_RUN) run passes"
	signoff run $(GATED_PROBE_DIR)/broken/gated.toml --only bench -j $(GATED_PROBE_JOBS) \
	  --out $(GATED_PROBE_DIR)/broken/signoff > $(GATED_PROBE_DIR)/broken/signoff.log 2>&1; status=$$?; \
	  log=$(GATED_PROBE_DIR)/broken/signoff/bench/run.test=$(GATED_PROBE_RUN).log; \
	  grep -E 'Assertion failed|BENCH (PASS|FAIL)' $$log | head -n 5; \
	  [ $$status -ne 0 ] && grep -Eq 'Assertion failed in [^ ]*\.$(GATED_PROBE_ASSERTION):' $$log \
	    && ! grep -qx 'BENCH PASS' $$log \
	    && echo "broken marker-slot enable: the $(GATED_PROBE_RUN) run fails on $(GATED_PROBE_ASSERTION), as expected"

# The gated final netlist passes the test-mode run with its own chain file and fails with release 2.0's.
.PHONY: gated-chain-file-probe
gated-chain-file-probe: $(GATED_BUILD)/design.json
	$(MAKE) testmode-sim TESTMODE_NETLIST=$(GATED_LAYOUT)/final.v TESTMODE_CHAINS=$(GATED_CHAIN_DATA) \
	  TESTMODE_BENCH=$(GATED_TB_DIR)/spearmint_tb.sv TESTMODE_DIR=build/testmode/gated_own
	$(MAKE) testmode-sim TESTMODE_NETLIST=$(GATED_LAYOUT)/final.v TESTMODE_CHAINS=$(COMPACT_CHAIN_DATA) \
	  TESTMODE_BENCH=$(GATED_TB_DIR)/spearmint_tb.sv TESTMODE_DIR=build/testmode/gated_compact_file TESTMODE_EXPECT=fail
