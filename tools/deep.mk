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
