# Spearmint-TSA build

DESIGN = spearmint_chip
NETLIST ?= build/synth/spearmint_chip.v
SDC ?= constraints/func.sdc
SDC_FILES = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
LAYOUT_DIR ?= build/layout
PYTHON ?= python3
THREADS = 8

# kit views, with LEFs from the flow's platform and Liberty from the kit. STDCELL_LIB_DIR holds the
# standard cells' Liberty, which another configuration may take from the platform.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_DIR ?= $(KIT_DIR)/sg13g2_stdcell/lib
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PAD_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
TYP_LIBS = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
           $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# routing
MIN_ROUTING_LAYER = Metal1
MAX_ROUTING_LAYER = Metal5
ROUTING_ADJUSTMENT = 0.3

# placement
PLACE_DENSITY = 0.62
SCAN_CHAINS = 3
# With SCAN_TAIL_FUNCTION = 1 each chain ends on the register that drives its shared output in function,
# where that is a scan flop, so that the output shows the same register in test mode and in function. The
# release layouts keep 0: their chains end where the placement takes them.
SCAN_TAIL_FUNCTION ?= 0
DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# layout steps that take the router's own options
LAYOUT_HOOKS = tools/layout_hooks.tcl

# floorplan and ECO stage scripts, which another configuration of the chip may replace
FLOORPLAN_SCRIPT = flow/floorplan.tcl
ECO_STAGE_SCRIPT = flow/eco.tcl

# clock tree stage: trees, reset trees, the specification's clock limits and the repair margins (ns)
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_MAX_SKEW = 0.3
RESET_TREE_BUFFER = sg13g2_buf_8
RESET_TREE_ROOT_BUFFER = sg13g2_buf_16
CLOCK_MAX_INSERTION = 3.5
CLOCK_MAX_SKEW = 0.6
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.05
SRAM_HOLD_MARGIN = 0.1
EXTRA_MODE_SDCS = constraints/bist.sdc

# routing stage, with global-route adjustments by layer that keep Metal2 and Metal3 free for detailed
# routing, and the setup miss at global route (ns) from which detailed routing may start
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
GRT_ADJUSTMENTS = Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
DIODE_CELL = sg13g2_antennanp
ANTENNA_MARGIN = 30
DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
GROUTE_SETUP_MISS = 0.1

# Routed repair and ECO: sign-off's parasitic corners scale the extracted capacitance by 1.12 at the slow
# corner (maximum RC) and 0.88 at the fast one (minimum RC), and the flow reads the same. Rounds of repair
# on routed wires go on until the routed setup and hold margins (ns) and the slew and load limits are met,
# and design repair keeps the slew and load margins (percent of each limit). On sign-off's 200 worst
# endpoints of run r09 the flow read setup 0.04 to 0.54 ns worse than sign-off, and hold up to 0.015 ns
# better, which the hold margin covers.
MAX_RC_SCALE = 1.12
MIN_RC_SCALE = 0.88
# With EXTRACT_AS_SIGNOFF = 1 the flow extracts as sign-off does, by the open EXTRACTOR from the layout's
# DEF (runs r15 and r19): no metal fill, no parasitics on the nets that carry no wire (pads to bond pads
# and ports), and 2.6 % less capacitance than the router's own extractor. The release layouts keep 0.
EXTRACT_AS_SIGNOFF ?= 0
EXTRACTOR = openroad
EXTRACT_INPUTS = $(if $(filter 1,$(EXTRACT_AS_SIGNOFF)),flow/extract_def.tcl)
ROUTED_SETUP_MARGIN = 0.05
ROUTED_HOLD_MARGIN = 0.03
SLEW_MARGIN = 10
CAP_MARGIN = 10
ROUTED_REPAIR_ROUNDS = 2
ECO_ROUNDS = 2
# SRAM inputs over this slew (ns), three quarters of their limit of 0.595 ns at the slow corner, get a
# buffer beside the pin in each routed round, because design repair left one at 0.710 ns (run r31).
BLOCK_INPUT_SLEW = 0.45
BLOCK_INPUT_BUFFER = sg13g2_buf_4
# The ECO stage may judge its rounds on the extraction with the metal fill counted, to its own margin (ns).
ECO_FILL_AWARE ?= 0
ECO_SETUP_MARGIN = 0.1
# Area that the routed repair may spend for a period's worth of slack, empty for the resizer's own default
RESIZE_AREA_PER_PERIOD =
DETAILED_ROUTE_ITERATIONS = 64
DETAILED_ROUTE_SECONDS = 2700

# final views: metal fill rules, the clearances of fill from the die edge and the bond pads (um), the
# layouts merged into the GDS, and the front-end fill tile where a configuration gives one
FRONTEND_FILL =
FILL_RULES = flow/fill.json
RING_FILL_RULES = flow/fill_ring.json
SEAL_CLEARANCE = 60
BOND_PAD_CLEARANCE = 8
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
CELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_io/gds/sg13g2_io.gds \
           $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# spare cells, a share of the standard-cell area within reach of every flop (um)
SPARE_CELLS = sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_mux2_2 sg13g2_dfrbp_1
SPARE_SHARE = 0.022
SPARE_REACH = 170
SPARE_MIN_SHARE = 0.02
SPARE_MAX_REACH = 200

export DESIGN NETLIST SDC LAYOUT_DIR PYTHON THREADS TECH_LEF CELL_LEF PAD_LEF BONDPAD_LEF SRAM_LEFS SLOW_LIBS \
       FAST_LIBS TYP_LIBS RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT PLACE_DENSITY SCAN_CHAINS SCAN_TAIL_FUNCTION \
       DONT_USE CLOCK_MAX_INSERTION CLOCK_MAX_SKEW RESET_TREE_BUFFER RESET_TREE_ROOT_BUFFER EXTRA_MODE_SDCS \
       CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN \
       SPARE_CELLS SPARE_SHARE SPARE_REACH SPARE_MIN_SHARE SPARE_MAX_REACH RCX_RULES GRT_ADJUSTMENTS \
       DIODE_CELL ANTENNA_MARGIN DECAP_CELLS FILL_CELLS DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_SECONDS \
       FILL_RULES RING_FILL_RULES SEAL_CLEARANCE BOND_PAD_CLEARANCE LAYOUT_HOOKS GROUTE_SETUP_MISS \
       MAX_RC_SCALE MIN_RC_SCALE EXTRACT_AS_SIGNOFF EXTRACTOR ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN ROUTED_REPAIR_ROUNDS ECO_ROUNDS \
       RESIZE_AREA_PER_PERIOD BLOCK_INPUT_SLEW BLOCK_INPUT_BUFFER ECO_FILL_AWARE ECO_SETUP_MARGIN

include eco/eco.mk
include tools/tools.mk
include flow/pinout.mk
include flow/views.mk
include flow/data_paths.mk
include flow/compact/compact.mk
include flow/gated/gated.mk
include tools/gated.mk
include tools/gated_probe.mk
include flow/deep/rtl.mk
include flow/deep/deep.mk
include tools/deep.mk
include tools/deep_probe.mk

PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

.PHONY: layout floorplan place cts route fill eco final gds check-floorplan check-constraints clock-report check-spares \
        image clean-layout FORCE

layout: $(LAYOUT_DIR)/2_place.odb check-floorplan check-constraints
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
fill: $(LAYOUT_DIR)/5_fill.odb
eco: $(LAYOUT_DIR)/final.odb
final: eco
gds: $(LAYOUT_DIR)/final.gds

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
	$(call stamp,$(RC_TCL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(PLACE_DENSITY) $(SCAN_CHAINS) $(DONT_USE)$(if $(filter 1,$(SCAN_TAIL_FUNCTION)), scan-tail-function))

CTS_INPUTS = $(LAYOUT_DIR)/2_place.odb $(SDC_FILES) $(LAYOUT_HOOKS) flow/read_corners.tcl flow/scan_lockup.tcl \
             flow/reset_tree.tcl flow/cts.tcl flow/extra_modes.tcl flow/spares.tcl flow/spares.py \
             flow/check_supplies.tcl flow/stage_report.tcl flow/clock_report.tcl

# Insertion delay and skew of clk_core at the three corners, held to the specification's limits after each stage
# from the tree on. The stage fails when either is missed.
define clock_report
	@for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(LAYOUT_DIR)/$(1).odb CLOCK_SPEF=$(2) \
	    CLOCK_REPORT=$(LAYOUT_DIR)/$(1)_clock_$$corner.rpt \
	    $(PNR_RUN) -log $(LAYOUT_DIR)/logs/$(1)_clock_$$corner.log flow/clock_report.tcl > /dev/null \
	    || { sed -n 1,4p $(LAYOUT_DIR)/$(1)_clock_$$corner.rpt; exit 1; }; \
	  sed -n 2,4p $(LAYOUT_DIR)/$(1)_clock_$$corner.rpt; \
	done
endef

$(LAYOUT_DIR)/stamps/3_cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(FAST_LIBS) $(RC_TCL) $(DONT_USE) $(RESET_TREE_BUFFER) $(RESET_TREE_ROOT_BUFFER) $(EXTRA_MODE_SDCS) \
	  $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN) \
	  $(SRAM_HOLD_MARGIN) $(SPARE_CELLS) $(SPARE_SHARE) $(SPARE_REACH))

ROUTE_INPUTS = $(LAYOUT_DIR)/3_cts.odb $(SDC_FILES) $(LAYOUT_HOOKS) flow/read_corners.tcl flow/macro_antennas.tcl \
               flow/route.tcl flow/decap.tcl flow/extra_modes.tcl flow/check_supplies.tcl flow/stage_report.tcl \
               flow/clock_report.tcl flow/parasitics.tcl flow/routed_repair.tcl $(EXTRACT_INPUTS)
ROUTED_SETTINGS = $(MAX_RC_SCALE) $(MIN_RC_SCALE) $(ROUTED_SETUP_MARGIN) $(ROUTED_HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN)$(if $(filter 1,$(EXTRACT_AS_SIGNOFF)), signoff-extraction)$(if $(RESIZE_AREA_PER_PERIOD), area-$(RESIZE_AREA_PER_PERIOD)) \
                  $(BLOCK_INPUT_SLEW) $(BLOCK_INPUT_BUFFER)

$(LAYOUT_DIR)/stamps/4_route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(FAST_LIBS) $(RC_TCL) $(RCX_RULES) $(DONT_USE) $(GRT_ADJUSTMENTS) $(DIODE_CELL) $(ANTENNA_MARGIN) \
	  $(DECAP_CELLS) $(FILL_CELLS) $(DETAILED_ROUTE_ITERATIONS) $(DETAILED_ROUTE_SECONDS) $(SETUP_MARGIN) $(HOLD_MARGIN) \
	  $(SRAM_HOLD_MARGIN) $(EXTRA_MODE_SDCS) $(GROUTE_SETUP_MISS) $(ROUTED_SETTINGS) $(ROUTED_REPAIR_ROUNDS))

FILL_INPUTS = $(LAYOUT_DIR)/4_route.odb $(SDC_FILES) $(LAYOUT_HOOKS) $(FILL_RULES) $(RING_FILL_RULES) \
              flow/read_corners.tcl flow/fill.tcl flow/metal_fill.tcl flow/parasitics.tcl flow/stage_report.tcl $(EXTRACT_INPUTS)
ECO_INPUTS = $(LAYOUT_DIR)/5_fill.odb $(SDC_FILES) $(LAYOUT_HOOKS) $(FILL_RULES) $(RING_FILL_RULES) \
             flow/read_corners.tcl $(ECO_STAGE_SCRIPT) flow/metal_fill.tcl flow/parasitics.tcl flow/routed_repair.tcl \
             flow/decap.tcl flow/extra_modes.tcl flow/check_supplies.tcl flow/stage_report.tcl flow/clock_report.tcl \
             flow/check_spares.py flow/check_clock_routes.py flow/spef_opens.py $(EXTRACT_INPUTS)
GDS_INPUTS = $(LAYOUT_DIR)/final.odb flow/stream_gds.py

$(LAYOUT_DIR)/stamps/5_fill: $(FILL_INPUTS) FORCE
	$(call stamp,$(FAST_LIBS) $(RC_TCL) $(RCX_RULES) $(SEAL_CLEARANCE) $(BOND_PAD_CLEARANCE) $(MAX_RC_SCALE) $(MIN_RC_SCALE)$(if $(filter 1,$(EXTRACT_AS_SIGNOFF)), signoff-extraction))

$(LAYOUT_DIR)/stamps/6_eco: $(ECO_INPUTS) FORCE
	$(call stamp,$(FAST_LIBS) $(RC_TCL) $(RCX_RULES) $(DONT_USE) $(GRT_ADJUSTMENTS) $(DIODE_CELL) $(ANTENNA_MARGIN) \
	  $(DECAP_CELLS) $(FILL_CELLS) $(DETAILED_ROUTE_ITERATIONS) $(DETAILED_ROUTE_SECONDS) $(HOLD_MARGIN) $(EXTRA_MODE_SDCS) \
	  $(SEAL_CLEARANCE) $(BOND_PAD_CLEARANCE) $(ROUTED_SETTINGS) $(ECO_ROUNDS) $(ECO_FILL_AWARE) $(ECO_SETUP_MARGIN))

$(LAYOUT_DIR)/stamps/5_gds: $(GDS_INPUTS) FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(LAYER_MAP) $(CELL_GDS)$(if $(FRONTEND_FILL), $(FRONTEND_FILL)))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/stamps/1_floorplan
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/1_floorplan.time \
	  $(PNR_RUN) -log $(LAYOUT_DIR)/logs/1_floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null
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
	$(call clock_report,3_cts,)

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/stamps/4_route
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/4_route.time \
	  $(PNR_RUN) -log $(LAYOUT_DIR)/logs/4_route.log flow/route.tcl > /dev/null
	@echo "route: $$(cat $(LAYOUT_DIR)/logs/4_route.time)"
	$(call clock_report,4_route,$(LAYOUT_DIR)/4_route)

$(LAYOUT_DIR)/5_fill.odb: $(LAYOUT_DIR)/stamps/5_fill
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/5_fill.time \
	  $(PNR_RUN) -log $(LAYOUT_DIR)/logs/5_fill.log flow/fill.tcl > /dev/null
	@echo "fill: $$(cat $(LAYOUT_DIR)/logs/5_fill.time)"

# The release 1.2 ECO's folder has its own last two stages (eco/eco.mk), so these rules stand aside when
# a target there is made with LAYOUT_DIR set to it.
ifneq ($(LAYOUT_DIR),$(ECO_DIR))
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/stamps/6_eco
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/6_eco.time \
	  $(PNR_RUN) -log $(LAYOUT_DIR)/logs/6_eco.log $(ECO_STAGE_SCRIPT) > /dev/null
	@echo "eco: $$(cat $(LAYOUT_DIR)/logs/6_eco.time)"
	$(call clock_report,final,$(LAYOUT_DIR)/final)
	$(PYTHON) flow/check_spares.py $(LAYOUT_DIR)/final.def
	$(PYTHON) flow/check_clock_routes.py $(LAYOUT_DIR)/final.def

# The seal ring comes from the kit's own generator, sized to the die.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/stamps/5_gds
	@mkdir -p $(LAYOUT_DIR)/logs
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(LAYOUT_DIR)/final.def); \
	  set -- $$die; \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	    -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 \
	    -rd output=$(LAYOUT_DIR)/sealring.gds > $(LAYOUT_DIR)/logs/5_sealring.log 2>&1
	/usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/logs/5_gds.time \
	  klayout -zz -r flow/stream_gds.py -rd design=$(LAYOUT_DIR)/final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd layer_map=$(LAYER_MAP) -rd seal=$(LAYOUT_DIR)/sealring.gds -rd output=$@$(if $(FRONTEND_FILL), -rd frontend_fill="$(FRONTEND_FILL)") \
	    > $(LAYOUT_DIR)/logs/5_gds.log 2>&1
	@echo "gds: $$(cat $(LAYOUT_DIR)/logs/5_gds.time)"
endif

check-floorplan: $(LAYOUT_DIR)/2_place.odb
	$(PYTHON) flow/check_floorplan.py $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/2_place.def

# The placed netlist leaves no endpoint untimed, and every constraint names something that exists.
check-constraints: $(LAYOUT_DIR)/2_place.odb
	@if [ -s $(LAYOUT_DIR)/2_place_untimed.rpt ]; then \
	  echo "untimed endpoints:"; cat $(LAYOUT_DIR)/2_place_untimed.rpt; exit 1; fi
	@if grep -E "^\[WARNING STA-[0-9]+\] .*not found" $(LAYOUT_DIR)/logs/2_place.log; then exit 1; fi
	@echo "constraints: every endpoint timed, every object found"

# Worst endpoints of a mode on given parasitics, setup at the slow corner and hold at the fast one, for the
# correlation of the flow's timing with sign-off's
ENDPOINTS_DB ?= $(LAYOUT_DIR)/final.odb
ENDPOINTS_SDC ?= $(SDC)
ENDPOINTS_SLOW_SPEF ?= $(LAYOUT_DIR)/final_slow.spef
ENDPOINTS_FAST_SPEF ?= $(LAYOUT_DIR)/final_fast.spef
ENDPOINTS_COUNT ?= 2000
ENDPOINTS_OUT ?= $(LAYOUT_DIR)/endpoints.txt
ENDPOINTS_THREADS ?= 4
export ENDPOINTS_DB ENDPOINTS_SDC ENDPOINTS_SLOW_SPEF ENDPOINTS_FAST_SPEF ENDPOINTS_COUNT ENDPOINTS_OUT

.PHONY: endpoints
endpoints:
	$(PNR) -threads $(ENDPOINTS_THREADS) -no_splash -exit -log $(ENDPOINTS_OUT:.txt=.log) flow/endpoints.tcl > /dev/null

# Timing of the filled final layout with the fill counted: the router's extraction of the final database,
# scaled to sign-off's parasitic corners, every mode at the slow and fast corners, one session each with a
# single corner loaded, and the constraints' uncertainty and derating. Fails on any setup or hold miss.
# fill-timing-signoff puts a sign-off run's worst paths beside it.
FILL_TIMING_ODB ?= $(LAYOUT_DIR)/final.odb
FILL_TIMING_DIR ?= $(LAYOUT_DIR)/fill_timing
FILL_TIMING_SIGNOFF_RUN ?= build/signoff/spearmint
FILL_TIMING_RUN = FILL_TIMING_ODB=$(FILL_TIMING_ODB) FILL_TIMING_DIR=$(FILL_TIMING_DIR) $(PNR) -no_splash -exit

.PHONY: fill-timing fill-timing-signoff
fill-timing:
	@[ -f $(FILL_TIMING_ODB) ] || { echo "fill-timing: $(FILL_TIMING_ODB) is missing"; exit 1; }
	rm -rf $(FILL_TIMING_DIR)
	mkdir -p $(FILL_TIMING_DIR)/logs
	FILL_TIMING_STEP=extract $(FILL_TIMING_RUN) -threads $(THREADS) -log $(FILL_TIMING_DIR)/logs/extract.log \
	  flow/fill_timing.tcl > /dev/null || { tail -n 4 $(FILL_TIMING_DIR)/logs/extract.log; exit 1; }
	@for corner in slow fast; do \
	  pids=; \
	  for mode in $(MODES); do \
	    FILL_TIMING_STEP=time FILL_TIMING_MODE=$$mode FILL_TIMING_CORNER=$$corner THREADS=2 \
	      FILL_TIMING_SPEF=$(FILL_TIMING_DIR)/filled_$$corner.spef \
	      $(FILL_TIMING_RUN) -threads 2 -log $(FILL_TIMING_DIR)/logs/$${mode}_$$corner.log flow/fill_timing.tcl \
	      > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "fill-aware timing at the $$corner corner failed"; exit 1; }; done; \
	done
	$(PYTHON) flow/fill_timing.py $(FILL_TIMING_DIR)

fill-timing-signoff:
	$(PYTHON) flow/fill_timing.py $(FILL_TIMING_DIR) --signoff $(FILL_TIMING_SIGNOFF_RUN) > /dev/null
	@cat $(FILL_TIMING_DIR)/fill_timing_signoff.txt

# picture of the routed chip, by OpenROAD itself, which reads the router's DEF but not its database
image: doc/layout.png
doc/layout.png: $(LAYOUT_DIR)/final.odb flow/image.tcl
	IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1

# Continuous integration: the lock, design and bench checks of releases 2.2 and 3.0, with mutants and
# coverage on release 3.0's RTL, the model's tests, and the flows of both through global placement, each
# with its floorplan check and early check, and the equivalence proof of release 3.0's placed netlist.
SIGNOFF_JOBS ?= 8
SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: ci model-test
ci: bench-signoff-gated bench-signoff-deep model-test gated-early deep-early deep-equivalence-placed
# The deep build's mutants take most of CI's time, so CI gives the sign-off command 14 jobs.
ci: SIGNOFF_JOBS = 14

model-test:
	$(PYTHON) -m pytest -q tests

# Scan chain lengths that the bench's test-mode run expects, written from the final netlist and checked
# against it. Neither target builds the netlist.
CHAIN_DATA = tb/scan_chains.txt
CHAIN_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
               $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/verilog/$(m).v) views/bondpad_70x70.v

.PHONY: scan-chain-data check-scan-chain-data
scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(LAYOUT_DIR)/final.v $(CHAIN_MODELS) --write $(CHAIN_DATA)

check-scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(LAYOUT_DIR)/final.v $(CHAIN_MODELS) --check $(CHAIN_DATA)

# Sign-off of the two releases that the repository delivers, release 2.2 on the compact die and release
# 3.0 on release 1.0's die: each to GDS with its project checks (chain lengths, pinout, hand-off views,
# scan shift, clock-gating check, timing with the fill counted, chain-file probes, and for release 3.0 its
# read paths, read probe and control), the four-state reset simulation of each RTL, then the sign-off
# command's whole run of both side by side on half the jobs each, and the fill-aware timing beside
# sign-off's. Two runs side by side peaked at 40.9 of the machine's 48 GB in r26 on release 1.0's die.
define signoff_run
{ signoff run signoff/$(1).toml -j $(3) $(2) --out build/signoff/$(1) $(SIGNOFF_FLAGS) \
	  > build/signoff/$(1).log 2>&1; echo $$? > build/signoff/$(1).status; }
endef
SIGNOFF_WAVE_JOBS = $(shell echo $$(( $(SIGNOFF_JOBS) / 2 > 0 ? $(SIGNOFF_JOBS) / 2 : 1 )))
SIGNOFF_NAMES = spearmint_gated spearmint_deep

.PHONY: signoff
signoff:
	$(MAKE) gated-checks
	$(MAKE) deep-checks
	$(MAKE) xprop-sim XPROP_RTL_FILES="$(GATED_RTL_FILES)" XPROP_DIR=$(GATED_BUILD)/xprop
	$(MAKE) xprop-sim XPROP_RTL_FILES="$(DEEP_RTL_FILES)" XPROP_DIR=$(DEEP_BUILD)/xprop 'SIM_SRAMS=$(DEEP_SRAMS)'
	@mkdir -p build/signoff
	$(call signoff_run,spearmint_gated,-D layout=$(GATED_LAYOUT),$(SIGNOFF_WAVE_JOBS)) & \
	  $(call signoff_run,spearmint_deep,-D layout=$(DEEP_LAYOUT),$(SIGNOFF_WAVE_JOBS)) & \
	  wait
	@for name in $(SIGNOFF_NAMES); do \
	  tail -n 1 build/signoff/$$name.log; \
	  [ "$$(cat build/signoff/$$name.status)" = 0 ] || { echo "sign-off of $$name failed"; exit 1; }; \
	done
	$(MAKE) fill-timing-signoff LAYOUT_DIR=$(GATED_LAYOUT) FILL_TIMING_SIGNOFF_RUN=build/signoff/spearmint_gated
	$(MAKE) fill-timing-signoff LAYOUT_DIR=$(DEEP_LAYOUT) FILL_TIMING_SIGNOFF_RUN=build/signoff/spearmint_deep

# Excerpts of a sign-off run's reports for its run record, with each port's worst slack timed on the run's own
# parasitics in every mode at the slow and fast corners
EXCERPTS_RUN ?= build/signoff/spearmint
EXCERPTS_NAME ?= release
EXCERPTS_LOG ?= build/signoff/spearmint.log
EXCERPTS_OUT ?= runs/$(EXCERPTS_NAME)
PORT_SLACKS_DIR = build/port_slacks
MODES = func bist capture shift

.PHONY: excerpts
excerpts:
	@mkdir -p $(PORT_SLACKS_DIR) $(EXCERPTS_OUT)
	@for corner in slow fast; do \
	  name=$$(case $$corner in slow) echo $(word 1,$(SIGNOFF_CORNERS));; fast) echo $(word 3,$(SIGNOFF_CORNERS));; esac); \
	  pids=; \
	  for mode in $(MODES); do \
	    PORTS_CORNER=$$corner PORTS_ODB=$(LAYOUT_DIR)/final.odb PORTS_SDC=constraints/$$mode.sdc \
	      PORTS_SPEF=$(EXCERPTS_RUN)/parasitics/$$name.spef PORTS_OUT=$(PORT_SLACKS_DIR)/$${mode}_$$corner.txt THREADS=2 \
	      $(PNR) -threads 2 -no_splash -exit -log $(PORT_SLACKS_DIR)/$${mode}_$$corner.log flow/port_slacks.tcl \
	      > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "port slacks at the $$corner corner failed"; exit 1; }; done; \
	done
	$(PYTHON) flow/check_spares.py $(LAYOUT_DIR)/final.def > $(PORT_SLACKS_DIR)/spares.txt
	$(PYTHON) flow/release_excerpts.py $(EXCERPTS_RUN) $(EXCERPTS_NAME) $(EXCERPTS_OUT) $(EXCERPTS_LOG) \
	  $(PORT_SLACKS_DIR) $(LAYOUT_DIR)

clean-layout:
	rm -rf $(LAYOUT_DIR)
