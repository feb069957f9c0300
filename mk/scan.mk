# Scan: the shift through every chain of each stitched level and the top's control
# outputs after reset, each with a run on a bad input that must fail
SCAN_OUT := $(BUILD)/scan
# Folder holding the routed levels as LEVEL/final.v and LEVEL/scan_chains.tsv, whose chains
# the clock-tree stage ordered again
SCAN_FROM ?= $(BUILD)
SCAN_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeram_256x128.sv tb/cells/fakeram7_256x34.sv \
  rtl/models/fakeram7_64x256.sv
SCAN_PREPARE := scripts/scan_shift_sim.py $(SCAN_MODELS)
X_PREPARE := scripts/x_after_reset.py $(SCAN_PREPARE) tests/scan/x_after_reset_tb.sv

.PHONY: scan scan-shift scan-shift-top x-after-reset

scan: scan-shift x-after-reset

scan-shift: $(SCAN_OUT)/itm_slice/shift/passed $(SCAN_OUT)/itm_distributor/shift/passed \
  $(SCAN_OUT)/itm_slice/shift_broken/failed

scan-shift-top: $(SCAN_OUT)/vervain_itm/shift/passed

x-after-reset: $(SCAN_OUT)/x_rtl/passed $(SCAN_OUT)/x_netlist/passed $(SCAN_OUT)/x_broken/failed

# The placement sources the stitching after its first global placement, and the clock-tree
# stage orders the chains again
$(foreach l,$(LEVELS),$(eval $(BUILD)/$(l)/place.odb: flow/scan_stitch.tcl))

# Shift: each partition alone, then the top with every partition's netlist
SCAN_CHAINS_itm_slice := --netlist $(SCAN_FROM)/itm_slice/final.v \
  --chains itm_slice=$(SCAN_FROM)/itm_slice/scan_chains.tsv
SCAN_CHAINS_itm_distributor := --netlist $(SCAN_FROM)/itm_distributor/final.v \
  --chains itm_distributor=$(SCAN_FROM)/itm_distributor/scan_chains.tsv
SCAN_CHAINS_vervain_itm := --netlist $(SCAN_FROM)/vervain_itm/final.v \
  --netlist $(SCAN_FROM)/itm_slice/final.v --netlist $(SCAN_FROM)/itm_distributor/final.v \
  --chains vervain_itm=$(SCAN_FROM)/vervain_itm/scan_chains.tsv \
  --chains itm_slice=$(SCAN_FROM)/itm_slice/scan_chains.tsv \
  --chains itm_distributor=$(SCAN_FROM)/itm_distributor/scan_chains.tsv
SCAN_LEVELS_itm_slice := itm_slice
SCAN_LEVELS_itm_distributor := itm_distributor
SCAN_LEVELS_vervain_itm := vervain_itm itm_slice itm_distributor

define scan_shift_rules
$(SCAN_OUT)/$(1)/shift/files.f: $(SCAN_PREPARE) $(foreach l,$(SCAN_LEVELS_$(1)),$(SCAN_FROM)/$(l)/final.odb)
	$(PYTHON) scripts/scan_shift_sim.py --top $(1) $(SCAN_CHAINS_$(1)) --out $$(@D)
endef
$(foreach l,$(LEVELS),$(eval $(call scan_shift_rules,$(l))))

# The bad input: a copy of the slice in which one flop skips its predecessor
$(SCAN_OUT)/itm_slice/shift_broken/files.f: $(SCAN_PREPARE) $(SCAN_FROM)/itm_slice/final.odb
	$(PYTHON) scripts/scan_shift_sim.py --top itm_slice $(SCAN_CHAINS_itm_slice) --break-link --out $(@D)

# Reset: the RTL, the synthesized netlists, and the RTL with one response valid left out of reset
$(SCAN_OUT)/x_rtl/files.f: $(X_PREPARE) $(RTL_vervain_itm)
	$(PYTHON) scripts/x_after_reset.py --rtl $(RTL_vervain_itm) --out $(@D)

$(SCAN_OUT)/x_netlist/files.f: $(X_PREPARE) $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
	$(PYTHON) scripts/x_after_reset.py --netlist $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v) --out $(@D)

$(SCAN_OUT)/x_broken/files.f: $(X_PREPARE) $(RTL_vervain_itm)
	$(PYTHON) scripts/x_after_reset.py --rtl $(RTL_vervain_itm) --break-reset --out $(@D)
