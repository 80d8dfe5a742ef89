# Release 2.1's tool commands, read after flow/gated/gated.mk

# synthesis of release 2.1's RTL, assembled under its build folder
$(GATED_NETLIST): tools/synth.tcl $(GATED_RTL_DIR)/.assembled $(wildcard constraints/*.sdc)
	mkdir -p $(GATED_BUILD)/synth
	$(SYNTH) tools/synth.tcl $(GATED_BUILD)/synth $(GATED_RTL_FILES) > $(GATED_BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(GATED_BUILD)/synth/synth.log; exit 1; }
	cat $(GATED_BUILD)/synth/cell_count.txt
