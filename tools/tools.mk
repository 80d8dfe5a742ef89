# Tool commands for the flow. Only this folder names the tools.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES := rtl/spearmint_pkg.sv $(filter-out rtl/spearmint_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/spearmint_chip.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_count.txt

# Equivalence of a netlist with the RTL, against the reference that synthesis writes from its own reading
# of the RTL. The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real build folder with its inputs one level below. A netlist with scan chains is compared in
# functional mode: EQCHECK_CONSTANTS='{scan_en: 0, test_mode: 0}'.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_CONSTANTS ?=
EQCHECK_DIR := $(shell realpath -m build)/eqcheck

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/spearmint_chip.v
	sed 's|@KIT@|$(KIT_REF)|' tools/eqcheck/spearmint_chip.yaml > $(EQCHECK_DIR)/job.yaml
	$(if $(EQCHECK_CONSTANTS),echo 'constants: $(EQCHECK_CONSTANTS)' >> $(EQCHECK_DIR)/job.yaml)
	cd $(EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' $(EQCHECK_DIR)/run.log; exit $$status
