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
