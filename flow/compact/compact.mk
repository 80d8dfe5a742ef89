# Release 2.0, the compact die: release 1.1's netlist in the pad-limited die. The stages are the main
# flow's own rules, run in a make of their own with the layout folder, the netlist and the settings below.
COMPACT_BUILD = build/compact
COMPACT_LAYOUT = $(COMPACT_BUILD)/layout

# floorplan from the pad ring, placement to the free area that the macro columns leave
COMPACT_FLOORPLAN_INPUTS = $(ECO_NETLIST) flow/read_libraries.tcl flow/scan_replace.tcl flow/floorplan.py \
                           flow/compact/plan.py flow/compact/floorplan.tcl flow/compact/pdn.tcl flow/pad_straps.tcl
COMPACT_PLACE_DENSITY = 0.78

# Fill. The I/O cells hold Activ but almost no GatPoly, and their ring takes 45 % of this die, so the
# front-end fill tile trades Activ for GatPoly (Activ 2.8 x 3.4 um, GatPoly 4.8 x 3.7 um on release 1.0's
# 9.8 x 4.5 um pitch, 1.1 um apart, 0.8 um between rows). Metal2 and Metal4 take smaller fill shapes,
# which fit between the wires of the dense middle of the core, and Metal2 comes 0.45 um to other metal.
# The I/O fillers and corners block Metal2 in their LEF views but hold none, so compact-gds fills them in
# the GDS afterwards to bring the die's Metal2 over 35 % (M2.j).
COMPACT_FRONTEND_FILL = 0.0 0.55 2.8 3.95 3.9 0.4 8.7 4.1
COMPACT_FILL_RULES = flow/compact/fill.json
COMPACT_RING_FILL_RULES = flow/compact/fill_ring.json

# Timing as sign-off reads it (runs r15 and r19): the platform's standard-cell Liberty, which sign-off
# reads, and sign-off's extraction, which counts no metal fill and leaves the pads' nets that carry no wire
# to Liberty. Each chain ends on the register behind its shared output.
COMPACT_TIMING = STDCELL_LIB_DIR=$(PLATFORM_DIR)/lib EXTRACT_AS_SIGNOFF=1
COMPACT_SCAN = SCAN_TAIL_FUNCTION=1

COMPACT_SETTINGS = LAYOUT_DIR=$(COMPACT_LAYOUT) NETLIST=$(ECO_NETLIST) $(COMPACT_TIMING) $(COMPACT_SCAN) \
                   FLOORPLAN_SCRIPT=flow/compact/floorplan.tcl \
                   'FLOORPLAN_INPUTS=$(COMPACT_FLOORPLAN_INPUTS)' \
                   PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) 'FRONTEND_FILL=$(COMPACT_FRONTEND_FILL)' \
                   FILL_RULES=$(COMPACT_FILL_RULES) RING_FILL_RULES=$(COMPACT_RING_FILL_RULES)

# Flags for the stage make alone, such as -o with a netlist that must not be rebuilt.
COMPACT_MAKEFLAGS ?=
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_SETTINGS) $(COMPACT_MAKEFLAGS)

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-fill compact-eco compact-gds \
        compact-groute compact-check-floorplan compact-check-final compact-scan-chain-data \
        compact-check-scan-chain-data compact-scan-sim compact-pinout compact-check-pinout compact-views \
        compact-data-paths compact-output-skew compact-density compact-image compact-checks compact-correlate

compact-floorplan:
	$(COMPACT_MAKE) floorplan
compact-place:
	$(COMPACT_MAKE) place
compact-cts:
	$(COMPACT_MAKE) cts
compact-route:
	$(COMPACT_MAKE) route
compact-fill:
	$(COMPACT_MAKE) fill
compact-eco:
	$(COMPACT_MAKE) eco
compact-gds:
	$(COMPACT_MAKE) gds
	$(PYTHON) flow/compact/ring_fill.py $(COMPACT_LAYOUT)/final.gds $(BOND_PAD_CLEARANCE)

# A floorplan is judged at global route: the tree's database routed globally, with the stage's timing,
# a map of the gcells over capacity and a picture of the placement.
compact-groute: compact-cts
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/groute/congestion.png

$(COMPACT_LAYOUT)/groute/congestion.png: $(COMPACT_LAYOUT)/3_cts.odb flow/compact/groute.tcl flow/compact/image.tcl \
                                         flow/compact/congestion_map.py
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/groute.log flow/compact/groute.tcl > /dev/null
	IMAGE_DEF=$(@D)/groute.def IMAGE_PNG=$(@D)/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/compact/image.tcl > $(@D)/image.log 2>&1
	$(PYTHON) flow/compact/congestion_map.py $(@D)/congestion.rpt $(COMPACT_LAYOUT)/floorplan_plan.json $@
	@grep -E 'GRT-90(10|11)|FLW-006' $(@D)/groute.log

# the compact die's own floorplan rules and the chip's scan and wiring targets, on the placed and on the
# final layout
compact-check-floorplan:
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/2_place.odb
	$(PYTHON) flow/compact/check_compact.py $(COMPACT_LAYOUT)/1_floorplan.def $(COMPACT_LAYOUT)/2_place.def

compact-check-final:
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/final.odb
	$(PYTHON) flow/compact/check_compact.py $(COMPACT_LAYOUT)/1_floorplan.def $(COMPACT_LAYOUT)/final.def

# Scan chain lengths of the compact final netlist, which the bench's test-mode run reads for this layout
# (+chains=FILE in its design description), checked against the netlist by compact-check-scan-chain-data.
COMPACT_CHAIN_DATA = tb/scan_chains_compact.txt

# The compact die's design description: release 1.1's, with this layout's chain file.
$(COMPACT_BUILD)/design.json: $(ECO_BUILD)/design.json design.json eco/design.py $(COMPACT_CHAIN_DATA)
	@mkdir -p $(@D)
	$(PYTHON) eco/design.py design.json $(ECO_BUILD) --chains $(COMPACT_CHAIN_DATA) > $@.new && mv $@.new $@

compact-scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(COMPACT_LAYOUT)/final.v $(CHAIN_MODELS) --write $(COMPACT_CHAIN_DATA)

compact-check-scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(COMPACT_LAYOUT)/final.v $(CHAIN_MODELS) --check $(COMPACT_CHAIN_DATA)

compact-scan-sim:
	$(MAKE) scan-sim SCAN_NETLIST=$(COMPACT_LAYOUT)/final.v SCAN_DIR=$(COMPACT_BUILD)/scan

# pinout document and hand-off views
COMPACT_PINOUT_DOC = doc/pinout_compact.rst
COMPACT_PINOUT_INPUTS = --def $(COMPACT_LAYOUT)/final.def --seal $(COMPACT_LAYOUT)/sealring.gds \
                        --rtl rtl/$(DESIGN).sv --lef $(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF)

compact-pinout:
	$(PYTHON) flow/compact/pinout_doc.py write $(COMPACT_PINOUT_DOC) $(COMPACT_PINOUT_INPUTS)

compact-check-pinout:
	$(PYTHON) flow/compact/pinout_doc.py check $(COMPACT_PINOUT_DOC) $(COMPACT_PINOUT_INPUTS)

compact-views:
	$(MAKE) views LAYOUT_DIR=$(COMPACT_LAYOUT) VIEWS_DIR=$(COMPACT_BUILD)/views $(COMPACT_TIMING)

# SRAM read paths on a sign-off run's slow parasitics of the compact layout
COMPACT_SIGNOFF_RUN ?= build/signoff/compact_full

compact-data-paths:
	$(MAKE) data-paths LAYOUT_DIR=$(COMPACT_LAYOUT) DATA_PATHS_DIR=$(COMPACT_BUILD)/data_paths $(COMPACT_TIMING) \
	  DATA_PATHS_SPEF=$(COMPACT_SIGNOFF_RUN)/parasitics/$(word 1,$(SIGNOFF_CORNERS)).spef

# out_data skew against out_clk at each corner, with the output registers' places, and the layers' density
# over the die of the final GDS
compact-output-skew:
	$(COMPACT_MAKE) output-skew OUTPUT_SKEW_DIR=$(COMPACT_BUILD)/output_skew

compact-density:
	@mkdir -p $(COMPACT_BUILD)/density
	$(PYTHON) flow/compact/density.py $(COMPACT_LAYOUT)/final.gds 100 > $(COMPACT_BUILD)/density/density.txt
	@cat $(COMPACT_BUILD)/density/density.txt

compact-image: $(COMPACT_BUILD)/layout.png
$(COMPACT_BUILD)/layout.png: $(COMPACT_LAYOUT)/final.odb flow/image.tcl
	IMAGE_DEF=$(COMPACT_LAYOUT)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(COMPACT_LAYOUT)/logs/image.log 2>&1

# The project's own checks on the compact layout, as on release 1.0: the floorplan rules on the final DEF,
# the chain data, the pinout, the views and a scan shift. The clock and spare-cell reports run in its
# final stage.
compact-checks: compact-gds compact-check-final $(COMPACT_BUILD)/design.json
	$(MAKE) compact-check-scan-chain-data
	$(MAKE) compact-check-pinout
	$(MAKE) compact-views
	$(MAKE) compact-scan-sim
	$(COMPACT_MAKE) fill-timing

# The flow's timing of the final layout against a sign-off run's, on sign-off's 20 worst endpoints of each
# mode with the output ports: setup at the slow corner and hold at the fast one, within 0.05 ns either way.
COMPACT_CORRELATION = $(COMPACT_BUILD)/correlation

compact-correlate:
	@mkdir -p $(COMPACT_CORRELATION)
	@for mode in func bist capture shift; do \
	  $(MAKE) --no-print-directory endpoints $(COMPACT_TIMING) LAYOUT_DIR=$(COMPACT_LAYOUT) \
	    ENDPOINTS_DB=$(COMPACT_LAYOUT)/final.odb ENDPOINTS_SLOW_SPEF=$(COMPACT_LAYOUT)/final_slow.spef \
	    ENDPOINTS_FAST_SPEF=$(COMPACT_LAYOUT)/final_fast.spef ENDPOINTS_SDC=constraints/$$mode.sdc \
	    ENDPOINTS_COUNT=400 ENDPOINTS_OUT=$(COMPACT_CORRELATION)/$$mode.txt || exit 1; \
	  echo "$$mode:"; \
	  $(PYTHON) flow/correlate.py $(COMPACT_SIGNOFF_RUN) $$mode $(COMPACT_CORRELATION)/$$mode.txt --count 20 --ports \
	    --within 0.05 || exit 1; \
	done
