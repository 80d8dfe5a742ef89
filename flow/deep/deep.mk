# Release 3.0, deep lane buffers: release 2.2's netlist with 1,024-word lane buffers, laid out on release
# 1.0's die, pad ring, core and grid. The stages are the main flow's rules, run in a make of their own with
# the layout folder, the netlist and the settings below. That make reads this file too, for the deep
# build's own timing targets, and the guard keeps it from being read twice where the Makefile includes it.
ifndef DEEP_LAYOUT_RULES
DEEP_LAYOUT_RULES = 1

DEEP_BUILD ?= build/deep
DEEP_NETLIST ?= $(DEEP_BUILD)/synth/spearmint_chip.v
DEEP_LAYOUT ?= $(DEEP_BUILD)/layout
# the netlist that the layout takes, the deep build's own unless another is given
DEEP_LAYOUT_NETLIST ?= $(DEEP_NETLIST)

# macros: the deep lane buffer beside release 2.2's edge buffers and output banks
DEEP_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
DEEP_SRAM_LEFS = $(foreach m,$(DEEP_SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)

# Floorplan: release 1.0's die, ring, core and macro slots, read from its floorplan database. That database
# is frozen and read where it stands. Only where it is missing, as in a clean checkout, is it built first, by
# release 1.0's own rule, because a newer synthesis script alone would start release 1.0's synthesis again.
DEEP_REFERENCE_ODB = build/layout/1_floorplan.odb
DEEP_REFERENCE = $(DEEP_LAYOUT)/reference.json
DEEP_FLOORPLAN_INPUTS = $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE) flow/read_libraries.tcl flow/scan_replace.tcl \
                        flow/floorplan.py flow/deep/plan.py flow/deep/floorplan.tcl flow/pdn.tcl flow/pad_straps.tcl

# timing as sign-off reads it and chains that end on the registers behind their outputs (release 2.2's),
# with routed repair to release 2.2's setup margin, which leaves room for the metal fill
DEEP_SDC = constraints/deep/func.sdc
DEEP_EXTRA_MODE_SDCS = constraints/deep/bist.sdc

# The compact die's fill: its front-end tile, which adds GatPoly where release 1.0's fill added only Activ,
# and its smaller Metal1 and Metal2 shapes, because the deep lane buffers take 0.46 mm2 more of the die as
# black boxes that hold neither layer and left the die short of the least global GatPoly and Metal2 densities.
# The same Metal2 fill over the pad ring's fillers and corners follows the GDS.
DEEP_FILL = 'FRONTEND_FILL=$(COMPACT_FRONTEND_FILL)' FILL_RULES=$(COMPACT_FILL_RULES) RING_FILL_RULES=$(COMPACT_RING_FILL_RULES)

# The ECO stage also repairs hold in the scan modes, whose core-to-readout paths no other mode times for
# hold, and routes clock nets over an SRAM again.
DEEP_ECO_SCRIPT = flow/deep/eco.tcl

DEEP_SETTINGS = LAYOUT_DIR=$(DEEP_LAYOUT) NETLIST=$(DEEP_LAYOUT_NETLIST) 'SRAMS=$(DEEP_SRAMS)' \
                SDC=$(DEEP_SDC) EXTRA_MODE_SDCS=$(DEEP_EXTRA_MODE_SDCS) $(COMPACT_TIMING) $(COMPACT_SCAN) \
                ROUTED_SETUP_MARGIN=$(GATED_ROUTED_SETUP_MARGIN) $(DEEP_FILL) \
                FLOORPLAN_SCRIPT=flow/deep/floorplan.tcl 'FLOORPLAN_INPUTS=$(DEEP_FLOORPLAN_INPUTS)' \
                ECO_STAGE_SCRIPT=$(DEEP_ECO_SCRIPT) ECO_FILL_AWARE=1 DEEP_REFERENCE=$(DEEP_REFERENCE)
# The stage make never rebuilds the netlist, which synthesis owns and this make brings up to date first.
DEEP_MAKEFLAGS ?=
DEEP_MAKE = $(MAKE) --no-print-directory -f Makefile -f flow/deep/deep.mk $(DEEP_SETTINGS) -o $(DEEP_LAYOUT_NETLIST) \
            $(DEEP_MAKEFLAGS)

.PHONY: deep-floorplan deep-place deep-cts deep-route deep-fill deep-eco deep-gds deep-place-map deep-groute

$(DEEP_REFERENCE): flow/deep/reference.tcl $(if $(wildcard $(DEEP_REFERENCE_ODB)),,$(DEEP_REFERENCE_ODB))
	@mkdir -p $(@D)/logs
	REFERENCE_ODB=$(DEEP_REFERENCE_ODB) REFERENCE_JSON=$@ \
	  REFERENCE_SRAM_LEFS="$(SRAM_LEFS)" \
	  $(PNR) -threads 1 -no_splash -exit -log $(@D)/logs/reference.log flow/deep/reference.tcl > /dev/null

deep-floorplan: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) floorplan
deep-place: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) place
deep-cts: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) cts
deep-route: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) route
deep-fill: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) fill
deep-eco: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) eco
deep-gds: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) gds
	$(PYTHON) flow/compact/ring_fill.py $(DEEP_LAYOUT)/final.gds $(BOND_PAD_CLEARANCE)

# The first placement is judged by the cell density and the placement stage's congestion in each strip
# between the macro rows, a map of the congested gcells and a picture.
deep-place-map: deep-place
	@mkdir -p $(DEEP_LAYOUT)/place_map
	$(PYTHON) flow/deep/strips.py $(DEEP_LAYOUT)/floorplan_plan.json $(DEEP_LAYOUT)/2_place.def \
	  $(DEEP_LAYOUT)/2_place_congestion.rpt $(CELL_LEF) | tee $(DEEP_LAYOUT)/place_map/strips.txt
	$(PYTHON) flow/compact/congestion_map.py $(DEEP_LAYOUT)/2_place_congestion.rpt $(DEEP_LAYOUT)/floorplan_plan.json \
	  $(DEEP_LAYOUT)/place_map/congestion.png
	SRAM_LEFS="$(DEEP_SRAM_LEFS)" IMAGE_DEF=$(DEEP_LAYOUT)/2_place.def IMAGE_PNG=$(DEEP_LAYOUT)/place_map/placement.png \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/compact/image.tcl > $(DEEP_LAYOUT)/place_map/image.log 2>&1

# The layout is judged again at global route of the tree's database, before detailed routing.
deep-groute: deep-cts
	$(DEEP_MAKE) $(DEEP_LAYOUT)/groute/congestion.png COMPACT_LAYOUT=$(DEEP_LAYOUT)
	$(PYTHON) flow/deep/strips.py $(DEEP_LAYOUT)/floorplan_plan.json $(DEEP_LAYOUT)/groute/groute.def \
	  $(DEEP_LAYOUT)/groute/congestion.rpt $(CELL_LEF) | tee $(DEEP_LAYOUT)/groute/strips.txt

# Timing of every mode at the slow and fast corners with the deep build's constraints, on the final
# database: deep-mode-timing on its own extraction, which is sign-off's, and deep-fill-timing on an
# extraction that counts the metal fill. Either fails on any setup or hold miss.
DEEP_TIMING_MODES = func bist capture shift
DEEP_TIMING_RUN = THREADS=2 MODE_TIMING_ODB=$(LAYOUT_DIR)/final.odb $(PNR) -threads 2 -no_splash -exit

define deep_mode_timing
	@for corner in slow fast; do \
	  pids=; \
	  for mode in $(DEEP_TIMING_MODES); do \
	    MODE_TIMING_DIR=$(1) MODE_TIMING_MODE=$$mode MODE_TIMING_CORNER=$$corner MODE_TIMING_SPEF=$(2)_$$corner.spef \
	      $(DEEP_TIMING_RUN) -log $(1)/logs/$${mode}_$$corner.log flow/deep/mode_timing.tcl > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "mode timing at the $$corner corner failed"; exit 1; }; done; \
	done
	@cat $(1)/*_slow.txt $(1)/*_fast.txt | sort > $(1)/timing.txt
	@cat $(1)/timing.txt
	@awk '$$4 < 0 {missed = 1} END {exit missed}' $(1)/timing.txt \
	  || { echo "timing missed in $(1)"; exit 1; }
	@echo "timing met in every mode at the slow and fast corners"
endef

.PHONY: deep-mode-timing deep-fill-timing deep-mode-timing-run deep-fill-timing-run
deep-mode-timing:
	$(DEEP_MAKE) deep-mode-timing-run
deep-fill-timing:
	$(DEEP_MAKE) deep-fill-timing-run

deep-mode-timing-run:
	@[ -f $(LAYOUT_DIR)/final.odb ] || { echo "deep-mode-timing: $(LAYOUT_DIR)/final.odb is missing"; exit 1; }
	rm -rf $(LAYOUT_DIR)/mode_timing
	mkdir -p $(LAYOUT_DIR)/mode_timing/logs
	$(call deep_mode_timing,$(LAYOUT_DIR)/mode_timing,$(LAYOUT_DIR)/final)

deep-fill-timing-run:
	@[ -f $(LAYOUT_DIR)/final.odb ] || { echo "deep-fill-timing: $(LAYOUT_DIR)/final.odb is missing"; exit 1; }
	rm -rf $(LAYOUT_DIR)/fill_timing
	mkdir -p $(LAYOUT_DIR)/fill_timing/logs
	FILL_TIMING_STEP=extract FILL_TIMING_ODB=$(LAYOUT_DIR)/final.odb FILL_TIMING_DIR=$(LAYOUT_DIR)/fill_timing \
	  $(PNR) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/fill_timing/logs/extract.log flow/fill_timing.tcl \
	  > /dev/null || { tail -n 4 $(LAYOUT_DIR)/fill_timing/logs/extract.log; exit 1; }
	$(call deep_mode_timing,$(LAYOUT_DIR)/fill_timing,$(LAYOUT_DIR)/fill_timing/filled)

# release 1.0's die, ring and macro slots, the floorplan rule's least strips, scan and wiring, on the placed and
# on the final layout
.PHONY: deep-check-floorplan deep-check-final deep-check-run deep-final-checks-run deep-image deep-checks
deep-check-floorplan: deep-place
	$(DEEP_MAKE) deep-check-run DEEP_CHECK_DEF=$(DEEP_LAYOUT)/2_place.def
deep-check-final: deep-eco
	$(DEEP_MAKE) deep-check-run DEEP_CHECK_DEF=$(DEEP_LAYOUT)/final.def
deep-check-run:
	$(PYTHON) flow/deep/check_deep.py $(LAYOUT_DIR)/1_floorplan.def $(DEEP_CHECK_DEF) $(DEEP_REFERENCE_ODB:.odb=.def)

# The final stage's own spare-cell and clock-route checks once more, because a database that the stage wrote
# before one of them failed counts as made on the next call.
deep-final-checks-run:
	$(PYTHON) flow/check_spares.py $(LAYOUT_DIR)/final.def
	$(PYTHON) flow/check_clock_routes.py $(LAYOUT_DIR)/final.def

# Scan chain lengths of the deep final netlist, which the bench's test-mode run reads for this layout, written
# and checked like release 2.2's. Neither target builds the netlist.
DEEP_CHAIN_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                    $(foreach m,$(DEEP_SRAMS),$(KIT_DIR)/sg13g2_sram/verilog/$(m).v) views/bondpad_70x70.v

.PHONY: deep-scan-chain-data deep-check-scan-chain-data deep-check-pinout deep-views deep-gate-check deep-early
deep-scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(DEEP_LAYOUT)/final.v $(DEEP_CHAIN_MODELS) --write $(DEEP_CHAIN_DATA)

deep-check-scan-chain-data:
	$(PYTHON) tests/scan/scan_chains.py $(DEEP_LAYOUT)/final.v $(DEEP_CHAIN_MODELS) --check $(DEEP_CHAIN_DATA)

# Release 1.0's pinout document against this layout, whose pinout and pad ring are release 1.0's
deep-check-pinout:
	$(PYTHON) flow/pinout.py check $(PINOUT_DOC) --def $(DEEP_LAYOUT)/final.def --seal $(DEEP_LAYOUT)/sealring.gds \
	  --rtl rtl/deep/$(DESIGN).sv --lef $(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF)

# Hand-off views, with the deep lane buffer's views and the deep build's constraints, which carry the
# two-cycle lane buffer reads
deep-views:
	$(MAKE) views LAYOUT_DIR=$(DEEP_LAYOUT) VIEWS_DIR=$(DEEP_BUILD)/views $(COMPACT_TIMING) 'SRAMS=$(DEEP_SRAMS)' \
	  VIEW_SDC_DIR=constraints/deep

# clock-gating check of release 2.2 on the deep database
deep-gate-check: $(DEEP_LAYOUT_NETLIST) $(DEEP_REFERENCE)
	$(DEEP_MAKE) $(DEEP_LAYOUT)/$(GATE_CHECK_STAGE).odb
	GATE_CHECK_ODB=$(DEEP_LAYOUT)/$(GATE_CHECK_STAGE).odb GATE_CHECK_OUT=$(DEEP_LAYOUT)/gate_check_$(GATE_CHECK_STAGE).txt \
	  $(DEEP_MAKE) gate-check-run

# picture of the routed deep die
deep-image: $(DEEP_BUILD)/layout.png
$(DEEP_BUILD)/layout.png: $(DEEP_LAYOUT)/final.odb flow/image.tcl
	SRAM_LEFS="$(DEEP_SRAM_LEFS)" IMAGE_DEF=$(DEEP_LAYOUT)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(DEEP_LAYOUT)/logs/image.log 2>&1

# continuous integration: the flow through global placement with its floorplan, constraint and early checks,
# which read the design description
deep-early: deep-check-floorplan $(DEEP_BUILD)/design.json
	$(DEEP_MAKE) check-constraints
	signoff run signoff/spearmint_deep.toml --early $(DEEP_LAYOUT)/2_place.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_deep_early

# The layout's own checks: GDS, the floorplan rules on the final layout, the final stage's spare-cell and
# clock-route checks, the constraints on the placed layout, chain data, pinout, views, a scan shift, the
# clock-gating check, every mode's timing as sign-off extracts and with the fill counted, the lane buffers'
# read paths, the chain-file probe, the read probe and the control on release 2.2's RTL. The clock reports
# run in the final stage.
deep-checks: deep-gds deep-check-final $(DEEP_BUILD)/design.json
	$(DEEP_MAKE) deep-final-checks-run
	$(DEEP_MAKE) check-constraints
	$(MAKE) deep-check-scan-chain-data
	$(MAKE) deep-check-pinout
	$(MAKE) deep-views
	$(MAKE) deep-scan-sim
	$(MAKE) deep-gate-check
	$(MAKE) deep-mode-timing
	$(MAKE) deep-fill-timing
	$(MAKE) deep-read-paths
	$(MAKE) deep-chain-file-probe
	$(MAKE) deep-read-probe
	$(MAKE) deep-control

# The lane buffers' read paths on the final layout's own extraction at the slow corner, with the deep
# build's constraints and with release 2.2's, which time the reads in one cycle
.PHONY: deep-read-paths deep-read-paths-run
deep-read-paths:
	$(DEEP_MAKE) deep-read-paths-run
deep-read-paths-run:
	@mkdir -p $(LAYOUT_DIR)/read_paths/logs
	@for sdc in constraints/deep/func.sdc constraints/deep/bist.sdc constraints/func.sdc constraints/bist.sdc; do \
	  name=$$(echo $$sdc | tr / _ | sed 's/\.sdc$$//'); \
	  targets=$$(case $$sdc in *func.sdc) echo head;; *) echo bist;; esac); \
	  THREADS=2 READ_PATHS_TARGETS=$$targets READ_PATHS_ODB=$(LAYOUT_DIR)/final.odb READ_PATHS_SDC=$$sdc READ_PATHS_SPEF=$(LAYOUT_DIR)/final_slow.spef \
	    READ_PATHS_OUT=$(LAYOUT_DIR)/read_paths/$$name.txt $(PNR) -threads 2 -no_splash -exit \
	    -log $(LAYOUT_DIR)/read_paths/logs/$$name.log flow/deep/read_paths.tcl > /dev/null \
	    || { tail -n 3 $(LAYOUT_DIR)/read_paths/logs/$$name.log; exit 1; }; \
	  cat $(LAYOUT_DIR)/read_paths/$$name.txt; \
	done

# excerpts of a sign-off run of release 3.0 for its run record, with the deep settings
DEEP_EXCERPTS_RUN ?= build/signoff/spearmint_deep
DEEP_EXCERPTS_NAME ?= deep_release
.PHONY: deep-excerpts
deep-excerpts:
	$(DEEP_MAKE) excerpts EXCERPTS_RUN=$(DEEP_EXCERPTS_RUN) EXCERPTS_NAME=$(DEEP_EXCERPTS_NAME) \
	  EXCERPTS_LOG=$(DEEP_EXCERPTS_RUN).log PORT_SLACKS_DIR=$(DEEP_BUILD)/port_slacks

endif
