# Release 3.0's two-cycle read against two wrong lane buffers, read after flow/deep/rtl.mk

# One copy of the deep RTL reads a lane buffer again in the cycle after a read, and one loads the head on
# the first edge after the read. One bench run on each copy must stop on its assertion, and the same run on
# the RTL as it stands must pass. Sign-off runs the bench, here with a design description that lists only
# that run.
DEEP_PROBE_DIR ?= build/deep_probe
DEEP_PROBE_RUN ?= drain
DEEP_PROBE_JOBS ?= 3
DEEP_PROBE_BREAK_read = s/^\( *assign do_read = .*\)& ~read_in_flight \(.*\)$$/\1\& ~read_data_next_q \2/
DEEP_PROBE_ASSERTION_read = read_after_read
DEEP_PROBE_BREAK_edge = s/^\( *assign head_load_read = \)read_data_next_q;/\1read_issued_q;/
DEEP_PROBE_ASSERTION_edge = head_read_edge

# design description with the one run, its RTL file names moved from one folder to another
DEEP_PROBE_DESIGN = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  design["files"] = [path.replace(sys.argv[2], sys.argv[3], 1) for path in design["files"]]; \
  design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=$(DEEP_PROBE_RUN)"]; \
  assert len(design["bench"]["plusargs"]) == 1, "no single run +test=$(DEEP_PROBE_RUN)"; \
  print(json.dumps(design, indent=1))'

define deep_probe_run
	sed 's|^design = .*|design = "$(DEEP_PROBE_DIR)/$(1)/design.json"|' signoff/spearmint_deep.toml \
	  > $(DEEP_PROBE_DIR)/$(1)/deep.toml
	signoff run $(DEEP_PROBE_DIR)/$(1)/deep.toml --only bench -j $(DEEP_PROBE_JOBS) \
	  --out $(DEEP_PROBE_DIR)/$(1)/signoff > $(DEEP_PROBE_DIR)/$(1)/signoff.log 2>&1; echo $$? > $(DEEP_PROBE_DIR)/$(1)/status
endef

.PHONY: deep-read-probe
deep-read-probe: $(DEEP_BUILD)/design.json
	rm -rf $(DEEP_PROBE_DIR)
	mkdir -p $(DEEP_PROBE_DIR)/unbroken
	$(DEEP_PROBE_DESIGN) $(DEEP_BUILD)/design.json $(DEEP_RTL_DIR)/ $(DEEP_RTL_DIR)/ > $(DEEP_PROBE_DIR)/unbroken/design.json
	$(call deep_probe_run,unbroken)
	@log=$$(ls $(DEEP_PROBE_DIR)/unbroken/signoff/bench/run.*.log); \
	  [ "$$(cat $(DEEP_PROBE_DIR)/unbroken/status)" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'Assertion failed' $$log \
	  || { echo "deep-read-probe: the $(DEEP_PROBE_RUN) run fails on the deep RTL as it stands"; exit 1; }
	@echo "unbroken RTL: the $(DEEP_PROBE_RUN) run passes"
	@for variant in read edge; do \
	  mkdir -p $(DEEP_PROBE_DIR)/$$variant; \
	  cp -r $(DEEP_RTL_DIR) $(DEEP_PROBE_DIR)/$$variant/rtl; \
	done
	sed '$(DEEP_PROBE_BREAK_read)' $(DEEP_RTL_DIR)/lane_buf.sv > $(DEEP_PROBE_DIR)/read/rtl/lane_buf.sv
	sed '$(DEEP_PROBE_BREAK_edge)' $(DEEP_RTL_DIR)/lane_buf.sv > $(DEEP_PROBE_DIR)/edge/rtl/lane_buf.sv
	@for variant in read edge; do \
	  if cmp -s $(DEEP_RTL_DIR)/lane_buf.sv $(DEEP_PROBE_DIR)/$$variant/rtl/lane_buf.sv; then \
	    echo "deep-read-probe: the $$variant break changed nothing in lane_buf.sv"; exit 1; fi; \
	  diff $(DEEP_RTL_DIR)/lane_buf.sv $(DEEP_PROBE_DIR)/$$variant/rtl/lane_buf.sv; \
	  $(DEEP_PROBE_DESIGN) $(DEEP_BUILD)/design.json $(DEEP_RTL_DIR)/ $(DEEP_PROBE_DIR)/$$variant/rtl/ \
	    > $(DEEP_PROBE_DIR)/$$variant/design.json || exit 1; \
	done; true
	$(call deep_probe_run,read)
	$(call deep_probe_run,edge)
	@for variant in read edge; do \
	  assertion=$$(case $$variant in read) echo $(DEEP_PROBE_ASSERTION_read);; edge) echo $(DEEP_PROBE_ASSERTION_edge);; esac); \
	  log=$$(ls $(DEEP_PROBE_DIR)/$$variant/signoff/bench/run.*.log); \
	  grep -E 'Assertion failed|BENCH (PASS|FAIL)' $$log | head -n 3; \
	  [ "$$(cat $(DEEP_PROBE_DIR)/$$variant/status)" != 0 ] && grep -Eq "Assertion failed in [^ ]*\.$$assertion:" $$log \
	    && ! grep -qx 'BENCH PASS' $$log \
	    || { echo "deep-read-probe: the $$variant break did not stop on $$assertion"; exit 1; }; \
	  echo "$$variant break: the $(DEEP_PROBE_RUN) run fails on $$assertion, as expected"; \
	done
