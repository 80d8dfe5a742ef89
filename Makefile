# Spearmint-TSA build
include tools/tools.mk

DESIGN = spearmint_chip
NETLIST ?= build/synth/spearmint_chip.v
SDC ?= constraints/func.sdc
SDC_FILES = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
LAYOUT_DIR ?= build/layout
PYTHON ?= python3
THREADS = 8

# kit views, with LEFs from the flow's platform and Liberty from the kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PAD_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# routing
MIN_ROUTING_LAYER = Metal1
MAX_ROUTING_LAYER = Metal5
ROUTING_ADJUSTMENT = 0.3

# placement
PLACE_DENSITY = 0.62
SCAN_CHAINS = 3
DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# clock tree and timing repair
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_MAX_SKEW = 0.3
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.05
SRAM_HOLD_MARGIN = 0.1

# spare cells, a share of the standard-cell area within reach of every flop (um)
SPARE_CELLS = sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_mux2_2 sg13g2_dfrbp_1
SPARE_SHARE = 0.022
SPARE_REACH = 170

export DESIGN NETLIST SDC LAYOUT_DIR PYTHON THREADS TECH_LEF CELL_LEF PAD_LEF BONDPAD_LEF SRAM_LEFS SLOW_LIBS \
       FAST_LIBS RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT PLACE_DENSITY SCAN_CHAINS DONT_USE \
       CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN \
       SPARE_CELLS SPARE_SHARE SPARE_REACH

PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

.PHONY: layout floorplan place cts route final gds check-floorplan check-constraints clock-report check-spares \
        image clean-layout FORCE

layout: $(LAYOUT_DIR)/2_place.odb check-floorplan check-constraints
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb

# Each stage depends on a stamp that holds the checksums of its inputs and settings. The stamp is rewritten
# only when they change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_INPUTS = $(NETLIST) flow/read_libraries.tcl flow/scan_replace.tcl flow/floorplan.py \
                   flow/floorplan.tcl flow/pdn.tcl flow/pad_straps.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/1_floorplan.odb $(SDC_FILES) flow/read_libraries.tcl flow/scan_stitch.tcl \
               flow/scan_enable.tcl flow/place.tcl

$(LAYOUT_DIR)/stamps/1_floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(LAYOUT_DIR)/stamps/2_place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(RC_TCL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(PLACE_DENSITY) $(SCAN_CHAINS) $(DONT_USE))

CTS_INPUTS = $(LAYOUT_DIR)/2_place.odb $(SDC_FILES) flow/read_corners.tcl flow/scan_lockup.tcl flow/cts.tcl \
             flow/spares.tcl flow/spares.py flow/check_supplies.tcl flow/stage_report.tcl

$(LAYOUT_DIR)/stamps/3_cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(FAST_LIBS) $(RC_TCL) $(DONT_USE) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
	  $(CTS_MAX_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(SPARE_CELLS) $(SPARE_SHARE) $(SPARE_REACH))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/stamps/1_floorplan
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/1_floorplan.time \
	  $(PNR_RUN) -log $(LAYOUT_DIR)/logs/1_floorplan.log flow/floorplan.tcl > /dev/null
	@echo "floorplan: $$(cat $(LAYOUT_DIR)/logs/1_floorplan.time)"

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/stamps/2_place
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/2_place.time \
	  $(PNR_RUN) -log $(LAYOUT_DIR)/logs/2_place.log flow/place.tcl > /dev/null
	@echo "place: $$(cat $(LAYOUT_DIR)/logs/2_place.time)"

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/stamps/3_cts
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/3_cts.time \
	  $(PNR_RUN) -log $(LAYOUT_DIR)/logs/3_cts.log flow/cts.tcl > /dev/null
	@echo "cts: $$(cat $(LAYOUT_DIR)/logs/3_cts.time)"

check-floorplan: $(LAYOUT_DIR)/2_place.odb
	$(PYTHON) flow/check_floorplan.py $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/2_place.def

# The placed netlist leaves no endpoint untimed, and every constraint names something that exists.
check-constraints: $(LAYOUT_DIR)/2_place.odb
	@if [ -s $(LAYOUT_DIR)/2_place_untimed.rpt ]; then \
	  echo "untimed endpoints:"; cat $(LAYOUT_DIR)/2_place_untimed.rpt; exit 1; fi
	@if grep -E "^\[WARNING STA-[0-9]+\] .*not found" $(LAYOUT_DIR)/logs/2_place.log; then exit 1; fi
	@echo "constraints: every endpoint timed, every object found"

# picture of the placed chip, by OpenROAD itself, which reads the router's DEF but not its database
image: doc/layout.png
doc/layout.png: $(LAYOUT_DIR)/2_place.odb flow/image.tcl
	IMAGE_DEF=$(LAYOUT_DIR)/2_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1

# Continuous integration: the bench and its mutants, the model's tests, the flow through global placement
# with its own checks, equivalence of the placed netlist (scan held off) and the early sign-off check.
SIGNOFF_JOBS ?= 8

.PHONY: ci bench-signoff model-test eqcheck-placed early
ci: bench-signoff model-test layout eqcheck-placed early

bench-signoff:
	signoff run signoff/spearmint.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

model-test:
	$(PYTHON) -m pytest -q tests

eqcheck-placed: $(LAYOUT_DIR)/2_place.odb
	$(MAKE) eqcheck EQCHECK_NETLIST=$(LAYOUT_DIR)/2_place.v EQCHECK_CONSTANTS='{scan_en: 0, test_mode: 0}'

early: $(LAYOUT_DIR)/2_place.odb
	signoff run signoff/spearmint.toml --early $(LAYOUT_DIR)/2_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

clean-layout:
	rm -rf $(LAYOUT_DIR)
