# Pinout document from the final layout. Neither target builds the layout.
PINOUT_DOC = doc/pinout.rst
PINOUT_INPUTS = --def $(LAYOUT_DIR)/final.def --seal $(LAYOUT_DIR)/sealring.gds --rtl rtl/$(DESIGN).sv \
                --lef $(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF)

.PHONY: pinout check-pinout
pinout:
	$(PYTHON) flow/pinout.py write $(PINOUT_DOC) $(PINOUT_INPUTS)

check-pinout:
	$(PYTHON) flow/pinout.py check $(PINOUT_DOC) $(PINOUT_INPUTS)
