# Unit tests of queue_select and slice_regs, in Verilator and in the project's four-state simulator
# (the make function `simulate` of the tools' make include, called with the top module, a file list
# and a work folder), and a synthesis of queue_select alone under the slice's functional constraints
SELECT_UNIT := $(BUILD)/select_unit
SELECT_UNITS := queue_select slice_regs
SELECT_SEED ?= 1

.PHONY: select-unit select-lint select-synth $(foreach u,$(SELECT_UNITS),$(u)-verilator $(u)-sim)

select-unit: select-lint $(foreach u,$(SELECT_UNITS),$(u)-verilator $(u)-sim)

select-lint:
	$(foreach u,$(SELECT_UNITS),verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  --top-module $(u) rtl/common/itm_pkg.sv rtl/slice/$(u).sv &&) true

define select_unit_rules
$(SELECT_UNIT)/$(1)/files.f: rtl/common/itm_pkg.sv rtl/slice/$(1).sv tests/unit/$(1)_tb.sv mk/select.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/slice/$(1).sv $(ROOT)/tests/unit/$(1)_tb.sv > $$@

$(1)-verilator: $(SELECT_UNIT)/$(1)/files.f
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module $(1)_tb \
	  -Mdir $(SELECT_UNIT)/$(1)/verilator -o $(1)_tb -f $(SELECT_UNIT)/$(1)/files.f \
	  > $(SELECT_UNIT)/$(1)/verilator.log 2>&1 || { tail -20 $(SELECT_UNIT)/$(1)/verilator.log; exit 1; }
	$(SELECT_UNIT)/$(1)/verilator/$(1)_tb +verilator+seed+$(SELECT_SEED) | tee $(SELECT_UNIT)/$(1)/verilator_run.log
	grep -q '$(1)_tb PASSED' $(SELECT_UNIT)/$(1)/verilator_run.log

$(1)-sim: $(SELECT_UNIT)/$(1)/files.f
	@test -n '$$(value simulate)' || { echo '$(1)-sim: no simulator command (make function simulate) is defined'; exit 1; }
	$$(call simulate,$(1)_tb,$(SELECT_UNIT)/$(1)/files.f,$(SELECT_UNIT)/$(1)/sim) | tee $(SELECT_UNIT)/$(1)/sim_run.log
	grep -q '$(1)_tb PASSED' $(SELECT_UNIT)/$(1)/sim_run.log
endef
$(foreach u,$(SELECT_UNITS),$(eval $(call select_unit_rules,$(u))))

# The slice's constraints also name scan_en and test_mode, which the select does not have, and
# synthesis only warns about those two lines.
select-synth: tools/synth.tcl constraints/itm_slice.func.sdc rtl/common/itm_pkg.sv rtl/slice/queue_select.sv
	@test -n '$(GATESYN)' || { echo 'select-synth: no synthesis command (GATESYN) is defined'; exit 1; }
	@mkdir -p $(SELECT_UNIT)/synth
	THREADS=4 $(GATESYN) tools/synth.tcl queue_select $(SELECT_UNIT)/synth constraints/itm_slice.func.sdc "" \
	  rtl/common/itm_pkg.sv rtl/slice/queue_select.sv > $(SELECT_UNIT)/synth/synth.log 2>&1 \
	  || { tail -30 $(SELECT_UNIT)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040' $(SELECT_UNIT)/synth/synth.log
	head -1 $(SELECT_UNIT)/synth/synth_paths.rpt
	grep -q -E 'FLOW-040.* is met' $(SELECT_UNIT)/synth/synth.log
