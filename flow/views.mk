# Hand-off views of the final layout, each read back by the tool that takes it and held to the pinout.
# The targets read build/layout and never build it. check-views checks the views of VIEWS_DIR again.
VIEWS_DIR ?= build/views
VIEWS_THREADS = 4
# the folder of the mode constraints, another build's where it has its own
VIEW_SDC_DIR ?= constraints
VIEW_MODEL_SDC = $(patsubst constraints/%,%,$(VIEW_SDC_DIR)/func.sdc)
VIEWS_RUN = THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC_DIR=$(VIEW_SDC_DIR) VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) $(PNR) -threads $(VIEWS_THREADS) -no_splash -exit
VIEW_MODES = func bist capture shift
VIEW_CORNERS = slow typ fast
VIEWS_FROM = $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.v final.gds final.spef final_slow.spef final_fast.spef)

# one session of the router: log name, settings, script
define view_session
	$(2) $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/$(1).log $(3) > /dev/null \
	  || { tail -n 4 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed"; exit 1; }
endef

# read-back of every view, then the comparisons with the pinout and the DEF
define view_checks
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/check
	$(call view_session,check_lvs_netlist,VIEW_CHECK=netlist VIEW_CORNER=slow \
	  VIEW_FILE=$(VIEWS_DIR)/$(DESIGN)_lvs.v VIEW_REPORT=$(VIEWS_DIR)/check/lvs_netlist.txt,flow/views_check.tcl)
	$(call view_session,check_netlist,VIEW_CHECK=netlist VIEW_CORNER=slow \
	  VIEW_FILE=$(VIEWS_DIR)/$(DESIGN).v VIEW_REPORT=$(VIEWS_DIR)/check/netlist.txt,flow/views_check.tcl)
	@for mode in $(VIEW_MODES); do \
	  $(call view_session,check_sdc_$$mode,VIEW_CHECK=sdc VIEW_CORNER=slow VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	    VIEW_FILE=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc VIEW_CLOCKS=$(VIEWS_DIR)/check/$${mode}_clocks.txt \
	    VIEW_REPORT=$(VIEWS_DIR)/check/sdc_$$mode.txt,flow/views_check.tcl); \
	done
	$(call view_session,check_lef,VIEW_CHECK=lef VIEW_FILE=$(VIEWS_DIR)/$(DESIGN).lef \
	  VIEW_REPORT=$(VIEWS_DIR)/check/lef.txt,flow/views_check.tcl)
	@for corner in $(VIEW_CORNERS); do \
	  $(call view_session,check_liberty_$$corner,VIEW_CHECK=liberty VIEW_FILE=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    VIEW_REPORT=$(VIEWS_DIR)/check/liberty_$$corner.txt,flow/views_check.tcl); \
	done
	$(PYTHON) flow/check_views.py $(VIEWS_DIR) $(LAYOUT_DIR)/final.def rtl/$(DESIGN).sv
endef

.PHONY: views check-views
views:
	@for file in $(VIEWS_FROM); do [ -f $$file ] || { echo "views: $$file is missing, make gds builds it"; exit 1; }; done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/check $(VIEWS_DIR)/sdc
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(LAYOUT_DIR)/final_slow.spef $(VIEWS_DIR)/$(DESIGN)_slow.spef
	cp $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN)_typ.spef
	cp $(LAYOUT_DIR)/final_fast.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef

	$(call view_session,netlists,VIEW_CORNER=slow,flow/views.tcl)
	@for mode in $(VIEW_MODES); do \
	  $(call view_session,sdc_$$mode,VIEW_CORNER=slow VIEW_MODE=$$mode,flow/views_sdc.tcl); \
	done

# The timing models read the functional constraints without the board's driving cell, which the model
# would otherwise count into every input arc.
	cp constraints/*.sdc $(VIEWS_DIR)/sdc/
	$(if $(filter-out constraints,$(VIEW_SDC_DIR)),mkdir -p $(VIEWS_DIR)/sdc/$(notdir $(VIEW_SDC_DIR)) \
	  && cp $(VIEW_SDC_DIR)/*.sdc $(VIEWS_DIR)/sdc/$(notdir $(VIEW_SDC_DIR))/)
	sed -i '/^ *set_driving_cell /d' $(VIEWS_DIR)/sdc/ports.sdc
	@if grep -n set_driving_cell $(VIEWS_DIR)/sdc/*.sdc; then echo "views: a driving cell is left in the models' SDC"; exit 1; fi
	@for corner in $(VIEW_CORNERS); do \
	  $(call view_session,model_$$corner,VIEW_CORNER=$$corner,flow/views_model.tcl); \
	done

	$(view_checks)

check-views:
	$(view_checks)
