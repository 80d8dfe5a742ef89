# Release 2.2: release 2.0 with its registers clock-gated and the errata of releases 1.0 to 2.1 mended. The
# modules that change stand whole in rtl/gated/ and replace release 2.0's in a copy of its RTL under
# build/gated; the bench is release 1.1's.
GATED_BUILD ?= build/gated
GATED_RTL_DIR = $(GATED_BUILD)/rtl
GATED_TB_DIR = $(GATED_BUILD)/tb
GATED_RTL_SOURCES ?= $(sort $(wildcard rtl/gated/*.sv))
GATED_RTL_FILES = $(GATED_RTL_DIR)/spearmint_pkg.sv $(filter-out %/spearmint_pkg.sv,$(sort $(patsubst rtl/%,$(GATED_RTL_DIR)/%,$(wildcard rtl/*.sv))))
GATED_CHAIN_DATA ?= tb/scan_chains_gated.txt
GATED_NETLIST = $(GATED_BUILD)/synth/spearmint_chip.v
GATED_LAYOUT = $(GATED_BUILD)/layout

.PHONY: gated-sources

# release 2.0's RTL with the gated modules in place of its own
gated-sources: $(GATED_BUILD)/design.json
$(GATED_BUILD)/stamps/rtl: $(ECO_BUILD)/stamps/rtl $(GATED_RTL_SOURCES) FORCE
	$(call stamp,)
$(GATED_RTL_DIR)/.assembled: $(GATED_BUILD)/stamps/rtl $(ECO_RTL_DONE)
	rm -rf $(GATED_RTL_DIR)
	cp -r $(ECO_RTL_DIR) $(GATED_RTL_DIR)
	rm -f $(GATED_RTL_DIR)/.patched
	cp $(GATED_RTL_SOURCES) $(GATED_RTL_DIR)/
	touch $@
$(GATED_BUILD)/design.json: $(GATED_RTL_DIR)/.assembled $(ECO_BUILD)/design.json design.json eco/design.py $(GATED_CHAIN_DATA)
	rm -rf $(GATED_TB_DIR)
	cp -r $(ECO_TB_DIR) $(GATED_TB_DIR)
	$(PYTHON) eco/design.py design.json $(GATED_BUILD) --chains $(GATED_CHAIN_DATA) > $@.new && mv $@.new $@

# Layout: release 2.0's floorplan, grid, pad ring, macro places, fill and settings on the gated netlist
GATED_FLOORPLAN_INPUTS = $(GATED_NETLIST) $(filter-out $(ECO_NETLIST),$(COMPACT_FLOORPLAN_INPUTS))
# Routed repair holds 0.35 ns of setup in sign-off's reading, because the metal fill took 0.30 ns from
# the first gated layout's worst path (run r24), against 0.05 to 0.17 ns on release 2.0's.
GATED_ROUTED_SETUP_MARGIN = 0.35
# The ECO stage is release 3.0's, which also repairs hold in the scan modes and routes again a clock net
# that crosses an SRAM it does not reach, as layout g4's first ECO stage left one.
GATED_ECO_SCRIPT = flow/deep/eco.tcl
# The resizer stopped layout g4's routed repair 0.11 ns short of the routed margin, and the ECO rounds at
# -0.023 ns on a lane buffer's write pointer, because by its own measure the area of a further step cost
# more than the slack that it gained. A third of the rows are free, so it may spend more; at 20 and at 100
# the route stage still ended 0.10 ns short, and the ECO stage at +0.004 and +0.020 ns (run r30).
GATED_AREA_PER_PERIOD = 100
# The ECO stage judges the layout with the fill counted, on which g4 missed by 0.251 ns (run r31).
GATED_SETTINGS = LAYOUT_DIR=$(GATED_LAYOUT) NETLIST=$(GATED_NETLIST) $(COMPACT_TIMING) $(COMPACT_SCAN) \
                 ROUTED_SETUP_MARGIN=$(GATED_ROUTED_SETUP_MARGIN) ECO_STAGE_SCRIPT=$(GATED_ECO_SCRIPT) ECO_FILL_AWARE=1 \
                 RESIZE_AREA_PER_PERIOD=$(GATED_AREA_PER_PERIOD) \
                 FLOORPLAN_SCRIPT=flow/compact/floorplan.tcl \
                 'FLOORPLAN_INPUTS=$(GATED_FLOORPLAN_INPUTS)' \
                 PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) 'FRONTEND_FILL=$(COMPACT_FRONTEND_FILL)' \
                 FILL_RULES=$(COMPACT_FILL_RULES) RING_FILL_RULES=$(COMPACT_RING_FILL_RULES)
GATED_MAKEFLAGS ?=
GATED_MAKE = $(MAKE) --no-print-directory $(GATED_SETTINGS) $(GATED_MAKEFLAGS)

.PHONY: gated-floorplan gated-place gated-cts gated-route gated-fill gated-eco gated-gds gated-groute \
        gated-check-floorplan gated-check-final gated-scan-chain-data gated-check-scan-chain-data \
        gated-scan-sim gated-views gated-fill-timing gated-image

gated-floorplan: $(GATED_NETLIST)
	$(GATED_MAKE) floorplan
gated-place: $(GATED_NETLIST)
	$(GATED_MAKE) place
gated-cts: $(GATED_NETLIST)
	$(GATED_MAKE) cts
gated-route: $(GATED_NETLIST)
	$(GATED_MAKE) route
gated-fill: $(GATED_NETLIST)
	$(GATED_MAKE) fill
gated-eco: $(GATED_NETLIST)
	$(GATED_MAKE) eco
gated-gds: $(GATED_NETLIST)
	$(GATED_MAKE) gds
	$(PYTHON) flow/compact/ring_fill.py $(GATED_LAYOUT)/final.gds $(BOND_PAD_CLEARANCE)

gated-groute: gated-cts
	$(GATED_MAKE) $(GATED_LAYOUT)/groute/congestion.png COMPACT_LAYOUT=$(GATED_LAYOUT)

gated-check-floorplan: $(GATED_NETLIST)
	$(GATED_MAKE) $(GATED_LAYOUT)/2_place.odb
	$(PYTHON) flow/compact/check_compact.py $(GATED_LAYOUT)/1_floorplan.def $(GATED_LAYOUT)/2_place.def

gated-check-final:
	$(GATED_MAKE) $(GATED_LAYOUT)/final.odb
	$(PYTHON) flow/compact/check_compact.py $(GATED_LAYOUT)/1_floorplan.def $(GATED_LAYOUT)/final.def

gated-scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(GATED_LAYOUT)/final.v $(CHAIN_MODELS) --write $(GATED_CHAIN_DATA)

gated-check-scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(GATED_LAYOUT)/final.v $(CHAIN_MODELS) --check $(GATED_CHAIN_DATA)

gated-scan-sim:
	$(MAKE) scan-sim SCAN_NETLIST=$(GATED_LAYOUT)/final.v SCAN_DIR=$(GATED_BUILD)/scan

gated-views:
	$(MAKE) views LAYOUT_DIR=$(GATED_LAYOUT) VIEWS_DIR=$(GATED_BUILD)/views $(COMPACT_TIMING)

gated-fill-timing:
	$(GATED_MAKE) fill-timing

# picture of the routed gated die, drawn as release 2.0's (doc/layout_gated.png is a copy)
gated-image: $(GATED_BUILD)/layout.png
$(GATED_BUILD)/layout.png: $(GATED_LAYOUT)/final.odb flow/image.tcl
	IMAGE_DEF=$(GATED_LAYOUT)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(GATED_LAYOUT)/logs/image.log 2>&1

# Clock-gating check: every gate's enable slack, flops and taps, on the placed and on the built database
GATE_CHECK_STAGE ?= 3_cts
gated-gate-check: $(GATED_NETLIST)
	$(GATED_MAKE) $(GATED_LAYOUT)/$(GATE_CHECK_STAGE).odb
	GATE_CHECK_ODB=$(GATED_LAYOUT)/$(GATE_CHECK_STAGE).odb GATE_CHECK_OUT=$(GATED_LAYOUT)/gate_check_$(GATE_CHECK_STAGE).txt \
	  $(GATED_MAKE) gate-check-run
gate-check-run:
	$(PNR_RUN) -log $(LAYOUT_DIR)/logs/gate_check_$(notdir $(basename $(GATE_CHECK_ODB))).log flow/gated/gate_check.tcl > /dev/null
	@grep -h 'FLW-0091' $(LAYOUT_DIR)/logs/gate_check_$(notdir $(basename $(GATE_CHECK_ODB))).log

# continuous integration: lock, design and bench checks, and the flow through global placement with its
# floorplan, constraint and early checks
.PHONY: bench-signoff-gated gated-early gated-gate-check gate-check-run
bench-signoff-gated: $(GATED_BUILD)/design.json
	signoff run signoff/spearmint_gated.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_gated_bench

gated-early: gated-check-floorplan
	$(GATED_MAKE) check-constraints
	signoff run signoff/spearmint_gated.toml --early $(GATED_LAYOUT)/2_place.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_gated_early

# release 2.0's pinout document, which release 2.2 keeps, against this layout
gated-check-pinout:
	$(PYTHON) flow/compact/pinout_doc.py check $(COMPACT_PINOUT_DOC) $(subst $(COMPACT_LAYOUT)/,$(GATED_LAYOUT)/,$(COMPACT_PINOUT_INPUTS))

# The project's own checks on the gated layout: the floorplan rules, chain data, pinout, views, a scan
# shift, the clock-gating check, the fill-aware timing, the wrong-enable probe and the chain-file probe.
# The clock and spare-cell reports run in its final stage.
.PHONY: gated-check-pinout gated-checks
gated-checks: gated-gds gated-check-final $(GATED_BUILD)/design.json
	$(MAKE) gated-check-scan-chain-data
	$(MAKE) gated-check-pinout
	$(MAKE) gated-views
	$(MAKE) gated-scan-sim
	$(MAKE) gated-gate-check
	$(GATED_MAKE) fill-timing
	$(MAKE) gated-enable-probe
	$(MAKE) gated-chain-file-probe
