# Cells of each routed level by origin: synthesis, clock tree, hold, repeaters and the rest
.PHONY: routed-cells

routed-cells: $(foreach l,$(LEVELS),routed-cells-$(l))

define routed_cells_rules
.PHONY: routed-cells-$(1)
routed-cells-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/synth.v flow/routed_cells.py flow/cells.py
	$(PYTHON) flow/routed_cells.py --def $(BUILD)/$(1)/final.def --synth $(BUILD)/$(1)/synth.v \
	  > $(BUILD)/$(1)/routed_cells.txt || { cat $(BUILD)/$(1)/routed_cells.txt; exit 1; }
	cat $(BUILD)/$(1)/routed_cells.txt
endef
$(foreach l,$(LEVELS),$(eval $(call routed_cells_rules,$(l))))
