# Release 1.1's function, the late-drop alarm: the RTL and bench patches apply to copies under build/eco1,
# which releases 2.2 and 3.0 build on. The metal-only change of release 1.2 is in eco/eco_layout.mk.
ECO_BUILD = build/eco1
ECO_DIR = $(ECO_BUILD)/layout
ECO_RTL_DIR = $(ECO_BUILD)/rtl
ECO_TB_DIR = $(ECO_BUILD)/tb
ECO_RTL_FILES = $(ECO_RTL_DIR)/spearmint_pkg.sv $(filter-out %/spearmint_pkg.sv,$(sort $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/*.sv))))
ECO_NETLIST = $(ECO_BUILD)/synth/spearmint_chip.v

.PHONY: eco1-sources

# patched copies of the RTL and the bench, and the design description that points at them
ECO_RTL_DONE = $(ECO_RTL_DIR)/.patched
eco1-sources: $(ECO_BUILD)/design.json
$(ECO_BUILD)/stamps/rtl: $(wildcard rtl/*.sv) eco/rtl.patch FORCE
	$(call stamp,)
$(ECO_BUILD)/stamps/bench: tb/spearmint_tb.sv design.json eco/bench.patch eco/design.py FORCE
	$(call stamp,)
$(ECO_RTL_DONE): $(ECO_BUILD)/stamps/rtl
	rm -rf $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	patch -s -p1 -d $(ECO_BUILD) < eco/rtl.patch
	touch $@
$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/bench $(ECO_RTL_DONE)
	rm -rf $(ECO_TB_DIR)
	mkdir -p $(ECO_TB_DIR)
	cp tb/spearmint_tb.sv $(ECO_TB_DIR)/
	sed 's#^\(---\|+++\) \([ab]\)/tb/#\1 \2/#' eco/bench.patch | patch -s -p1 -d $(ECO_TB_DIR)
	$(PYTHON) eco/design.py design.json $(ECO_BUILD) > $@
