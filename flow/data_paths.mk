# SRAM read paths of the final layout, timed in func at the slow corner on sign-off's parasitics. The target
# reads build/layout and a sign-off run and builds neither.
DATA_PATHS_DIR ?= build/data_paths
DATA_PATHS_SPEF ?= $(EXCERPTS_RUN)/parasitics/$(word 1,$(SIGNOFF_CORNERS)).spef
DATA_PATHS_THREADS ?= 2

.PHONY: data-paths
data-paths:
	@for file in $(LAYOUT_DIR)/final.odb $(DATA_PATHS_SPEF); do \
	  [ -f $$file ] || { echo "data paths: $$file is missing"; exit 1; }; done
	@mkdir -p $(DATA_PATHS_DIR)
	@rm -f $(DATA_PATHS_DIR)/paths.tsv $(DATA_PATHS_DIR)/table.rst
	THREADS=$(DATA_PATHS_THREADS) DATA_PATHS_ODB=$(LAYOUT_DIR)/final.odb DATA_PATHS_SDC=constraints/func.sdc \
	  DATA_PATHS_SPEF=$(DATA_PATHS_SPEF) DATA_PATHS_OUT=$(DATA_PATHS_DIR)/paths.tsv \
	  $(PNR) -threads $(DATA_PATHS_THREADS) -no_splash -exit -log $(DATA_PATHS_DIR)/paths.log flow/data_paths.tcl \
	  > /dev/null || { grep '^data paths' $(DATA_PATHS_DIR)/paths.log; tail -n 3 $(DATA_PATHS_DIR)/paths.log; exit 1; }
	$(PYTHON) flow/data_paths.py $(DATA_PATHS_DIR)/paths.tsv $(DATA_PATHS_DIR)/table.rst

# Output registers and out_data skew against out_clk in func, one router session per corner with that
# corner's Liberty and parasitics. The typical corner reads the unscaled extraction.
OUTPUT_SKEW_DIR ?= build/output_skew
OUTPUT_SKEW_SPEF_SLOW ?= $(LAYOUT_DIR)/final_slow.spef
OUTPUT_SKEW_SPEF_TYP ?= $(LAYOUT_DIR)/final.spef
OUTPUT_SKEW_SPEF_FAST ?= $(LAYOUT_DIR)/final_fast.spef

.PHONY: output-skew
output-skew:
	@for file in $(LAYOUT_DIR)/final.odb $(OUTPUT_SKEW_SPEF_SLOW) $(OUTPUT_SKEW_SPEF_TYP) $(OUTPUT_SKEW_SPEF_FAST); do \
	  [ -f $$file ] || { echo "output skew: $$file is missing"; exit 1; }; done
	@mkdir -p $(OUTPUT_SKEW_DIR)
	@rm -f $(OUTPUT_SKEW_DIR)/*.txt
	@pids=; \
	for corner in slow typ fast; do \
	  case $$corner in slow) spef=$(OUTPUT_SKEW_SPEF_SLOW);; typ) spef=$(OUTPUT_SKEW_SPEF_TYP);; \
	    fast) spef=$(OUTPUT_SKEW_SPEF_FAST);; esac; \
	  THREADS=1 OUTPUT_SKEW_CORNER=$$corner OUTPUT_SKEW_ODB=$(LAYOUT_DIR)/final.odb OUTPUT_SKEW_SDC=constraints/func.sdc \
	    OUTPUT_SKEW_SPEF=$$spef OUTPUT_SKEW_OUT=$(OUTPUT_SKEW_DIR)/$$corner.txt \
	    $(PNR) -threads 1 -no_splash -exit -log $(OUTPUT_SKEW_DIR)/$$corner.log flow/output_skew.tcl > /dev/null & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow typ fast; do \
	  [ -f $(OUTPUT_SKEW_DIR)/$$corner.txt ] || { echo "output skew at the $$corner corner failed"; \
	    grep '^output skew' $(OUTPUT_SKEW_DIR)/$$corner.log; tail -n 3 $(OUTPUT_SKEW_DIR)/$$corner.log; failed=1; }; \
	done; \
	[ $$failed = 0 ]
	cat $(OUTPUT_SKEW_DIR)/slow.txt $(OUTPUT_SKEW_DIR)/typ.txt $(OUTPUT_SKEW_DIR)/fast.txt > $(OUTPUT_SKEW_DIR)/table.txt
	@cat $(OUTPUT_SKEW_DIR)/table.txt
