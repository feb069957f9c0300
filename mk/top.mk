# Top unit test: the register path of vervain_itm with partition stand-ins, run in Verilator and in the
# project's four-state simulator (its command comes from the tools' make include as the function `simulate`,
# called with the top module, a file list and a work folder)
TOP_UNIT := $(BUILD)/top_unit
TOP_UNIT_FILES := \
  rtl/common/itm_pkg.sv \
  rtl/common/reset_sync.sv \
  rtl/top/reset_station.sv \
  rtl/top/register_station.sv \
  rtl/top/axi_lite_slave.sv \
  rtl/top/top_regs.sv \
  rtl/top/register_hub.sv \
  rtl/top/vervain_itm.sv \
  tests/unit/stand_in/partition_register_model.sv \
  tests/unit/stand_in/itm_slice.sv \
  tests/unit/stand_in/itm_distributor.sv \
  tests/unit/vervain_itm_regs_tb.sv

.PHONY: top-unit top-unit-verilator top-unit-sim

top-unit: top-unit-verilator top-unit-sim

$(TOP_UNIT)/files.f: $(TOP_UNIT_FILES) mk/top.mk
	@mkdir -p $(TOP_UNIT)
	@printf '%s\n' $(TOP_UNIT_FILES) > $@

top-unit-verilator: $(TOP_UNIT)/files.f
	verilator --binary --timing -j 4 --top-module tb --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(TOP_UNIT)/verilator -o tb -f $(TOP_UNIT)/files.f > $(TOP_UNIT)/verilator.log 2>&1 \
	  || { tail -20 $(TOP_UNIT)/verilator.log; exit 1; }
	$(TOP_UNIT)/verilator/tb | tee $(TOP_UNIT)/verilator_run.log
	grep -q 'register path: pass' $(TOP_UNIT)/verilator_run.log

top-unit-sim: $(TOP_UNIT)/files.f
	@test -n '$(value simulate)' || { echo 'top-unit-sim: no simulator command (make function simulate) is defined'; exit 1; }
	$(call simulate,tb,$(TOP_UNIT)/files.f,$(TOP_UNIT)/sim) | tee $(TOP_UNIT)/sim_run.log
	grep -q 'register path: pass' $(TOP_UNIT)/sim_run.log
