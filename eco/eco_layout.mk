# Release 1.2, the late-drop alarm as a metal-only change on release 1.0's layout. Releases 2.2 and 3.0
# replace it, so the build no longer includes this file. Its rules run at commit 5611fd3, where eco/eco.mk
# still holds them.
ECO_START = $(LAYOUT_DIR)/final.odb
ECO_VIEWS_DIR = $(ECO_BUILD)/views
ECO_RUN = env ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(PNR_RUN)
export ECO_DIR

.PHONY: eco1-layout eco1-gds eco1-checks

# layout: spares connected, changed nets routed in a scratch copy, wires spliced in, fill cleared where
# the new wires lie, then parasitics, checks and the GDS
ECO_SETTINGS = $(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(DETAILED_ROUTE_ITERATIONS) \
               $(DETAILED_ROUTE_SECONDS) $(THREADS)

$(ECO_DIR)/stamps/edit: $(ECO_START) eco/late_alarm_edit.tcl eco/cut_vias.py FORCE
	$(call stamp,)
$(ECO_DIR)/stamps/route: $(ECO_DIR)/edit.def eco/late_alarm_route.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_DIR)/stamps/finish: $(ECO_DIR)/route.def eco/splice_routes.py eco/late_alarm_finish.tcl $(SDC_FILES) \
                          $(LAYOUT_HOOKS) $(FILL_RULES) eco/fill_rules.py flow/read_corners.tcl flow/parasitics.tcl \
                          flow/stage_report.tcl FORCE
	$(call stamp,$(ECO_SETTINGS) $(FAST_LIBS) $(RC_TCL) $(RCX_RULES) $(MAX_RC_SCALE) $(MIN_RC_SCALE))
$(ECO_DIR)/stamps/gds: $(ECO_DIR)/final.odb flow/stream_gds.py FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(LAYER_MAP) $(CELL_GDS))

$(ECO_DIR)/edit.def: $(ECO_DIR)/stamps/edit
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_RUN) -log $(ECO_DIR)/logs/edit.log eco/late_alarm_edit.tcl > /dev/null
	@grep -h 'ECO-001' $(ECO_DIR)/logs/edit.log
	$(PYTHON) eco/cut_vias.py $(ECO_DIR)/edit_uncut.def $(ECO_DIR)/eco_cuts.txt $@

$(ECO_DIR)/route.def: $(ECO_DIR)/stamps/route
	/usr/bin/time -f '%e s, %M kB' -o $(ECO_DIR)/logs/route.time \
	  $(ECO_RUN) -log $(ECO_DIR)/logs/route.log eco/late_alarm_route.tcl > /dev/null
	@echo "eco route: $$(cat $(ECO_DIR)/logs/route.time)"

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/finish
	$(PYTHON) eco/splice_routes.py $(ECO_DIR)/edit.def $(ECO_DIR)/route.def $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_branches.txt \
	  $(ECO_DIR)/spliced.def
	$(PYTHON) eco/fill_rules.py $(FILL_RULES) Metal1 Metal2 Metal3 > $(ECO_DIR)/fill_rules.json
	/usr/bin/time -f '%e s, %M kB' -o $(ECO_DIR)/logs/finish.time \
	  env ECO_FILL_RULES=$(ECO_DIR)/fill_rules.json $(ECO_RUN) -log $(ECO_DIR)/logs/finish.log eco/late_alarm_finish.tcl \
	  > /dev/null
	@echo "eco finish: $$(cat $(ECO_DIR)/logs/finish.time)"
	@grep -h 'ECO-00[3-9]' $(ECO_DIR)/logs/finish.log
	@for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(ECO_DIR)/final.odb CLOCK_SPEF=$(ECO_DIR)/final \
	    CLOCK_REPORT=$(ECO_DIR)/final_clock_$$corner.rpt \
	    $(PNR_RUN) -log $(ECO_DIR)/logs/final_clock_$$corner.log flow/clock_report.tcl > /dev/null \
	    || { sed -n 1,4p $(ECO_DIR)/final_clock_$$corner.rpt; exit 1; }; \
	  sed -n 2,4p $(ECO_DIR)/final_clock_$$corner.rpt; \
	done
	$(PYTHON) flow/check_spares.py $(ECO_DIR)/final.def
	$(PYTHON) flow/check_clock_routes.py $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/gds
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(ECO_DIR)/final.def); \
	  set -- $$die; \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	    -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 \
	    -rd output=$(ECO_DIR)/sealring.gds > $(ECO_DIR)/logs/sealring.log 2>&1
	klayout -zz -r flow/stream_gds.py -rd design=$(ECO_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd layer_map=$(LAYER_MAP) -rd seal=$(ECO_DIR)/sealring.gds -rd output=$@ > $(ECO_DIR)/logs/gds.log 2>&1

eco1-layout: $(ECO_DIR)/final.odb
eco1-gds: $(ECO_DIR)/final.gds $(ECO_NETLIST)

# density of Metal1 to Metal3 in the windows that the ECO filled again, before the ECO, after the clearing
# and after the new fill
.PHONY: eco1-fill-density
eco1-fill-density: eco1-gds $(LAYOUT_DIR)/final.gds eco/fill_density.py
	klayout -zz -r eco/fill_density.py -rd before=$(LAYOUT_DIR)/final.gds -rd after=$(ECO_DIR)/final.gds \
	  -rd windows=$(ECO_DIR)/eco_fill_windows.txt -rd new_fill=$(ECO_DIR)/eco_fill_new.txt \
	  -rd output=$(ECO_DIR)/fill_density.txt

# Nets whose connections or wires differ from release 1.0, held to the ECO's own list
.PHONY: eco1-rerouted
eco1-rerouted: eco1-layout eco/count_rerouted.py
	$(PYTHON) eco/count_rerouted.py $(LAYOUT_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/eco_nets.txt

# wire, via and fill shapes that the ECO takes out and puts in, by layer
.PHONY: eco1-layers
eco1-layers: eco1-layout eco/layer_changes.py
	$(PYTHON) eco/layer_changes.py $(LAYOUT_DIR)/final.def $(ECO_DIR)/final.def > $(ECO_DIR)/layer_changes.txt
	@cat $(ECO_DIR)/layer_changes.txt

# the project's own checks on the ECO layout, as on release 1.0
eco1-checks: eco1-gds eco1-fill-density eco1-rerouted $(ECO_BUILD)/design.json
	$(PYTHON) flow/check_floorplan.py $(LAYOUT_DIR)/1_floorplan.def $(ECO_DIR)/final.def
	$(MAKE) check-scan-chain-data LAYOUT_DIR=$(ECO_DIR)
	$(MAKE) check-pinout LAYOUT_DIR=$(ECO_DIR)
	$(MAKE) views LAYOUT_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=$(ECO_BUILD)/scan
	$(MAKE) xprop-sim XPROP_RTL_FILES="$(ECO_RTL_FILES)" XPROP_DIR=$(ECO_BUILD)/xprop
	$(MAKE) fill-timing LAYOUT_DIR=$(ECO_DIR)

# Slack through every changed net in each mode, on sign-off's parasitics of the ECO layout and, for the
# nets that release 1.0 has, of the release 1.0 layout, with the flow's own reading beside them
ECO_SLACKS_DIR = $(ECO_BUILD)/slacks
ECO_SIGNOFF_RUN ?= build/signoff/spearmint_eco1
RELEASE_SIGNOFF_RUN ?= build/signoff/spearmint

.PHONY: eco1-slacks
eco1-slacks:
	@mkdir -p $(ECO_SLACKS_DIR)
	@for corner in slow fast; do \
	  name=$$(case $$corner in slow) echo $(word 1,$(SIGNOFF_CORNERS));; fast) echo $(word 3,$(SIGNOFF_CORNERS));; esac); \
	  pids=; \
	  for mode in $(MODES); do \
	    for side in before after; do \
	      if [ $$side = before ]; then odb=$(ECO_START); run=$(RELEASE_SIGNOFF_RUN); \
	      else odb=$(ECO_DIR)/final.odb; run=$(ECO_SIGNOFF_RUN); fi; \
	      [ -f $$run/parasitics/$$name.spef ] || { echo "eco1-slacks: $$run/parasitics/$$name.spef is missing"; exit 1; }; \
	      SLACKS_CORNER=$$corner SLACKS_ODB=$$odb SLACKS_SDC=constraints/$$mode.sdc SLACKS_SPEF=$$run/parasitics/$$name.spef \
	        SLACKS_NETS=$(ECO_DIR)/eco_nets.txt SLACKS_OUT=$(ECO_SLACKS_DIR)/$${side}_$${mode}_$$corner.txt THREADS=1 \
	        $(PNR) -threads 1 -no_splash -exit -log $(ECO_SLACKS_DIR)/$${side}_$${mode}_$$corner.log eco/touched_slacks.tcl \
	        > /dev/null & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "eco1-slacks at the $$corner corner failed"; exit 1; }; done; \
	done
	$(PYTHON) eco/slack_table.py $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_timing.txt $(ECO_SLACKS_DIR) $(MODES) \
	  > $(ECO_SLACKS_DIR)/table.txt
	@head -n 12 $(ECO_SLACKS_DIR)/table.txt

# picture of the ECO region for its run record
ECO_IMAGE ?= $(ECO_BUILD)/eco_region.png
.PHONY: eco1-image
eco1-image: $(ECO_DIR)/final.odb eco/image.tcl
	IMAGE_DEF=$(ECO_DIR)/final.def IMAGE_NETS=$(ECO_DIR)/eco_nets.txt IMAGE_PNG=$(ECO_IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit eco/image.tcl > $(ECO_DIR)/logs/image.log 2>&1
