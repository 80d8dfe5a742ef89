# Release 3.0's tool commands, read after flow/deep/rtl.mk

# Synthesis of release 3.0's assembled RTL by release 1.0's script, with the 1024x64 lane buffer macro and
# the deep build's functional constraints, which carry the lane buffers' two-cycle reads.
DEEP_SYNTH_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

$(DEEP_NETLIST): tools/synth.tcl $(DEEP_RTL_DIR)/.assembled $(wildcard constraints/*.sdc) \
                 $(wildcard constraints/deep/*.sdc)
	mkdir -p $(DEEP_BUILD)/synth
	SYNTH_SRAMS='$(DEEP_SYNTH_SRAMS)' SYNTH_SDC=constraints/deep/func.sdc \
	  $(SYNTH) tools/synth.tcl $(DEEP_BUILD)/synth $(DEEP_RTL_FILES) \
	  > $(DEEP_BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(DEEP_BUILD)/synth/synth.log; exit 1; }
	cat $(DEEP_BUILD)/synth/cell_count.txt

# Equivalence of the deep build's placed netlist with its RTL, scan held off, in a folder of its own
DEEP_EQCHECK_DIR := $(shell realpath -m build)/deep_eqcheck

.PHONY: deep-equivalence-placed
deep-equivalence-placed: deep-place
	$(MAKE) --no-print-directory eqcheck EQCHECK_SYNTH_DIR=$(DEEP_BUILD)/synth EQCHECK_DIR=$(DEEP_EQCHECK_DIR) \
	  EQCHECK_NETLIST=$(DEEP_LAYOUT)/2_place.v EQCHECK_CONSTANTS='{scan_en: 0, test_mode: 0}' \
	  EQCHECK_JOB_EDITS="-e 's|RM_IHPSG13_1P_512x64_c2_bm_bist|RM_IHPSG13_1P_1024x64_c2_bm_bist|'"

# Scan shift through every chain of the deep final netlist, with the deep lane buffer's model
.PHONY: deep-scan-sim deep-chain-file-probe
deep-scan-sim:
	$(MAKE) scan-sim SCAN_NETLIST=$(DEEP_LAYOUT)/final.v SCAN_DIR=$(DEEP_BUILD)/scan 'SIM_SRAMS=$(DEEP_SRAMS)'

# The deep final netlist passes the bench's test-mode run with its own chain file and fails with release
# 2.1's. Its chains are longer than release 2.1's, so the bench stops because the pattern does not come out
# in time, which testmode-sim's expected failure (a pattern out too early) does not cover. That run is
# therefore judged here, by its log.
DEEP_TESTMODE_DIR = build/testmode/deep
deep-chain-file-probe: $(DEEP_BUILD)/design.json
	$(MAKE) testmode-sim TESTMODE_NETLIST=$(DEEP_LAYOUT)/final.v TESTMODE_CHAINS=$(DEEP_CHAIN_DATA) \
	  TESTMODE_BENCH=$(DEEP_TB_DIR)/spearmint_tb.sv TESTMODE_DIR=$(DEEP_TESTMODE_DIR)_own 'SIM_SRAMS=$(DEEP_SRAMS)'
	rm -f $(DEEP_TESTMODE_DIR)_gated_file/sim.log
	-$(MAKE) testmode-sim TESTMODE_NETLIST=$(DEEP_LAYOUT)/final.v TESTMODE_CHAINS=$(GATED_CHAIN_DATA) \
	  TESTMODE_BENCH=$(DEEP_TB_DIR)/spearmint_tb.sv TESTMODE_DIR=$(DEEP_TESTMODE_DIR)_gated_file 'SIM_SRAMS=$(DEEP_SRAMS)'
	@log=$(DEEP_TESTMODE_DIR)_gated_file/sim.log; \
	  grep -Eq 'ERROR scan chain [0-9]+: (out after|the shifted pattern does not come out)' $$log \
	    && grep -qx 'BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log \
	    && echo "failed on a chain length with release 2.1's chain file, as expected"
