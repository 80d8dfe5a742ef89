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

# Cells and flops by unit, from a second synthesis that keeps every module, compared with the flat count.
# It writes no netlist.
SYNTH_UNITS_DIR ?= build/synth_units

.PHONY: synth-units
synth-units: $(SYNTH_UNITS_DIR)/units.txt

$(SYNTH_UNITS_DIR)/units.txt: tools/synth_units.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_UNITS_DIR)
	$(SYNTH) tools/synth_units.tcl $(SYNTH_UNITS_DIR) $(SYNTH_DIR)/cell_count.txt > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	sed -n '1,/^kept borders/p' $@

# Equivalence of a netlist with the RTL, against the reference that synthesis writes from its own reading
# of the RTL. The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real build folder with its inputs one level below. A netlist with scan chains is compared in
# functional mode: EQCHECK_CONSTANTS='{scan_en: 0, test_mode: 0}'.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_CONSTANTS ?=
# the synthesis folder that holds the reference, another build's where it is compared
EQCHECK_SYNTH_DIR ?= $(SYNTH_DIR)
# sed edits of the job, such as another build's macros
EQCHECK_JOB_EDITS ?=
EQCHECK_DIR := $(shell realpath -m build)/eqcheck

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST) $(EQCHECK_SYNTH_DIR)/spearmint_chip.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(EQCHECK_SYNTH_DIR)/reference.v $(EQCHECK_SYNTH_DIR)/reference.v.boxes $(EQCHECK_DIR)/in/
	cp -r $(EQCHECK_SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/spearmint_chip.v
	cp tools/eqcheck/pad_models.v $(EQCHECK_DIR)/in/
	sed -e 's|@KIT@|$(KIT_REF)|' $(EQCHECK_JOB_EDITS) tools/eqcheck/spearmint_chip.yaml > $(EQCHECK_DIR)/job.yaml
	$(if $(EQCHECK_CONSTANTS),echo 'constants: $(EQCHECK_CONSTANTS)' >> $(EQCHECK_DIR)/job.yaml)
	cd $(EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict' $(EQCHECK_DIR)/run.log; exit $$status

# the tool-neutral names of the two runs, on the synthesized and on the placed netlist
.PHONY: equivalence equivalence-placed
equivalence: eqcheck

equivalence-placed: $(LAYOUT_DIR)/2_place.odb
	$(MAKE) eqcheck EQCHECK_NETLIST=$(LAYOUT_DIR)/2_place.v EQCHECK_CONSTANTS='{scan_en: 0, test_mode: 0}'

# Scan shift and four-state simulation
# Both runs need the pass line of their testbench as well as a zero exit, so a run that stops early fails.
SIM_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SIM_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
             $(foreach m,$(SIM_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_CELLS) \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_OPTIONS := -nospecify +define+FUNCTIONAL --threads 2 --build-threads 2

.PHONY: scan-sim xprop-sim

# scan shift through every chain of the placed netlist
SCAN_NETLIST ?= build/layout/2_place.v
SCAN_SEED ?= 1
SCAN_DIR := build/scan
SCAN_BENCH := views/bondpad_70x70.v tests/scan/scan_tb.sv

scan-sim: $(SCAN_NETLIST) tests/scan/scan_chains.py $(SCAN_BENCH) $(SIM_MODELS)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) $(SIM_CELLS) views/bondpad_70x70.v > $(SCAN_DIR)/chains.args
	$(SIM) sim $(SIM_OPTIONS) --cache $(SCAN_DIR)/cache $(SIM_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) \
	  --top scan_tb --seed $(SCAN_SEED) $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^(shifting|chain|[0-9]+ bits|SCAN)|FAIL|Error|error:|not found' $(SCAN_DIR)/sim.log | head -n 40; \
	  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/sim.log

# The bench's test-mode run on a final netlist with a chain file. With TESTMODE_EXPECT = fail the file is
# another layout's, and the run must fail on a chain length.
TESTMODE_NETLIST ?= build/layout/final.v
TESTMODE_CHAINS ?= tb/scan_chains.txt
TESTMODE_BENCH ?= tb/spearmint_tb.sv
TESTMODE_EXPECT ?= pass
TESTMODE_DIR ?= build/testmode

.PHONY: testmode-sim chain-file-probe
testmode-sim: $(TESTMODE_NETLIST) $(TESTMODE_CHAINS) $(TESTMODE_BENCH) $(SIM_MODELS)
	@mkdir -p $(TESTMODE_DIR)
	$(SIM) sim $(SIM_OPTIONS) --cache $(TESTMODE_DIR)/cache $(SIM_MODELS) views/bondpad_70x70.v $(TESTMODE_NETLIST) \
	  $(TESTMODE_BENCH) --top spearmint_tb --seed 1 +test=testmode +chains=$(TESTMODE_CHAINS) \
	  > $(TESTMODE_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E 'scan chain|chain file|ERROR|BENCH' $(TESTMODE_DIR)/sim.log | head -n 20; \
	  if [ "$(TESTMODE_EXPECT)" = fail ]; then \
	    grep -q 'scan chain [0-9]*: out after' $(TESTMODE_DIR)/sim.log && grep -qx 'BENCH FAIL' $(TESTMODE_DIR)/sim.log \
	      && ! grep -qx 'BENCH PASS' $(TESTMODE_DIR)/sim.log && echo "failed on a chain length, as expected"; \
	  else \
	    [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(TESTMODE_DIR)/sim.log && ! grep -qx 'BENCH FAIL' $(TESTMODE_DIR)/sim.log; \
	  fi

# Each final netlist passes with its own chain file and fails with the other layout's.
chain-file-probe:
	$(MAKE) testmode-sim TESTMODE_NETLIST=$(LAYOUT_DIR)/final.v TESTMODE_CHAINS=$(CHAIN_DATA) \
	  TESTMODE_DIR=build/testmode/release_own
	$(MAKE) testmode-sim TESTMODE_NETLIST=$(LAYOUT_DIR)/final.v TESTMODE_CHAINS=$(COMPACT_CHAIN_DATA) \
	  TESTMODE_DIR=build/testmode/release_compact_file TESTMODE_EXPECT=fail
	$(MAKE) testmode-sim TESTMODE_NETLIST=$(COMPACT_LAYOUT)/final.v TESTMODE_CHAINS=$(COMPACT_CHAIN_DATA) \
	  TESTMODE_BENCH=$(ECO_TB_DIR)/spearmint_tb.sv TESTMODE_DIR=build/testmode/compact_own
	$(MAKE) testmode-sim TESTMODE_NETLIST=$(COMPACT_LAYOUT)/final.v TESTMODE_CHAINS=$(CHAIN_DATA) \
	  TESTMODE_BENCH=$(ECO_TB_DIR)/spearmint_tb.sv TESTMODE_DIR=build/testmode/compact_release_file TESTMODE_EXPECT=fail

# four-state RTL after reset, in functional and in test mode
XPROP_RTL_FILES ?= $(RTL_FILES)
XPROP_SEED ?= 1
XPROP_DIR := build/xprop

xprop-sim: $(XPROP_RTL_FILES) tests/xprop/xprop_tb.sv $(SIM_MODELS)
	@mkdir -p $(XPROP_DIR)
	@failed=0; \
	for mode in functional test_mode; do \
	  $(SIM) sim $(SIM_OPTIONS) --cache $(XPROP_DIR)/cache $(SIM_MODELS) $(XPROP_RTL_FILES) tests/xprop/xprop_tb.sv \
	    --top xprop_tb --seed $(XPROP_SEED) +$$mode > $(XPROP_DIR)/$$mode.log 2>&1; status=$$?; \
	  echo "$$mode:"; \
	  grep -E 'reset released|unknown|ID read|samples|XPROP|Error|error:|not found' $(XPROP_DIR)/$$mode.log | head -n 30; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(XPROP_DIR)/$$mode.log; then failed=1; fi; \
	done; \
	exit $$failed

# synthesis of the release 1.1 RTL, patched under the ECO's build folder
$(ECO_NETLIST): tools/synth.tcl $(ECO_RTL_DONE) $(wildcard constraints/*.sdc)
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTH) tools/synth.tcl $(ECO_BUILD)/synth $(ECO_RTL_FILES) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	cat $(ECO_BUILD)/synth/cell_count.txt
