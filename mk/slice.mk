# Slice unit test: itm_slice alone with the macro and clock-gate models of tb/cells, run in Verilator and
# in the project's four-state simulator (the make function `simulate` from the tools' make include,
# called with the top module, a file list and a work folder)
SLICE_UNIT := $(BUILD)/slice_unit
SLICE_UNIT_FILES := \
  rtl/common/itm_pkg.sv \
  rtl/common/clock_gate.sv \
  rtl/common/sram_256x128.sv \
  rtl/common/sram_256x34.sv \
  rtl/slice/slice_ingress.sv \
  rtl/slice/cell_buffer.sv \
  rtl/slice/buffer_manager.sv \
  rtl/slice/queue_table.sv \
  rtl/slice/queue_select.sv \
  rtl/slice/frame_builder.sv \
  rtl/slice/slice_regs.sv \
  rtl/slice/itm_slice.sv \
  tb/cells/ICGx1_ASAP7_75t_R.sv \
  tb/cells/fakeram_256x128.sv \
  tb/cells/fakeram7_256x34.sv \
  tests/unit/itm_slice_tb.sv

.PHONY: slice-unit slice-unit-verilator slice-unit-sim

slice-unit: slice-unit-verilator slice-unit-sim

$(SLICE_UNIT)/files.f: $(SLICE_UNIT_FILES) mk/slice.mk
	@mkdir -p $(SLICE_UNIT)
	@printf '%s\n' $(SLICE_UNIT_FILES) > $@

slice-unit-verilator: $(SLICE_UNIT)/files.f
	verilator --binary --timing -j 4 --top-module tb -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(SLICE_UNIT)/verilator -o tb -f $(SLICE_UNIT)/files.f > $(SLICE_UNIT)/verilator.log 2>&1 \
	  || { tail -20 $(SLICE_UNIT)/verilator.log; exit 1; }
	$(SLICE_UNIT)/verilator/tb +verilator+seed+1 | tee $(SLICE_UNIT)/verilator_run.log
	grep -q 'itm_slice unit: pass' $(SLICE_UNIT)/verilator_run.log

slice-unit-sim: $(SLICE_UNIT)/files.f
	@test -n '$(value simulate)' || { echo 'slice-unit-sim: no simulator command (make function simulate) is defined'; exit 1; }
	$(call simulate,tb,$(SLICE_UNIT)/files.f,$(SLICE_UNIT)/sim) | tee $(SLICE_UNIT)/sim_run.log
	grep -q 'itm_slice unit: pass' $(SLICE_UNIT)/sim_run.log
