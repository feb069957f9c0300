# Unit test of the distributor, in Verilator and in the project's four-state simulator (the make
# function `simulate` of the tools' make include)
DISTRIBUTOR_UNIT := $(BUILD)/distributor_unit
DISTRIBUTOR_SEED ?= 1
DISTRIBUTOR_RTL := rtl/distributor/frame_scheduler.sv rtl/distributor/plane_crossbar.sv \
  rtl/distributor/plane_fifo.sv rtl/distributor/link_sender.sv rtl/distributor/status_receiver.sv \
  rtl/distributor/backlog_merge.sv rtl/distributor/distributor_regs.sv rtl/distributor/itm_distributor.sv
DISTRIBUTOR_UNIT_FILES := rtl/common/itm_pkg.sv rtl/common/sram_64x256.sv rtl/common/clock_gate.sv \
  rtl/models/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv $(DISTRIBUTOR_RTL) \
  tests/unit/itm_distributor_tb.sv

.PHONY: distributor-unit distributor-lint distributor-verilator distributor-sim

distributor-unit: distributor-lint distributor-verilator distributor-sim

$(DISTRIBUTOR_UNIT)/files.f: $(DISTRIBUTOR_UNIT_FILES) mk/distributor.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(ROOT)/,$(DISTRIBUTOR_UNIT_FILES)) > $@

distributor-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module itm_distributor \
	  rtl/common/itm_pkg.sv rtl/common/sram_64x256.sv rtl/common/clock_gate.sv \
	  rtl/models/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv $(DISTRIBUTOR_RTL) \
	  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL

distributor-verilator: $(DISTRIBUTOR_UNIT)/files.f
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module tb -Wno-INITIALDLY \
	  -Mdir $(DISTRIBUTOR_UNIT)/verilator -o itm_distributor_tb -f $(DISTRIBUTOR_UNIT)/files.f \
	  > $(DISTRIBUTOR_UNIT)/verilator.log 2>&1 || { tail -20 $(DISTRIBUTOR_UNIT)/verilator.log; exit 1; }
	$(DISTRIBUTOR_UNIT)/verilator/itm_distributor_tb +verilator+seed+$(DISTRIBUTOR_SEED) \
	  | tee $(DISTRIBUTOR_UNIT)/verilator_run.log
	grep -q 'PASS itm_distributor_tb' $(DISTRIBUTOR_UNIT)/verilator_run.log

distributor-sim: $(DISTRIBUTOR_UNIT)/files.f
	@test -n '$(value simulate)' || { echo 'distributor-sim: no simulator command (make function simulate) is defined'; exit 1; }
	$(call simulate,tb,$(DISTRIBUTOR_UNIT)/files.f,$(DISTRIBUTOR_UNIT)/sim) | tee $(DISTRIBUTOR_UNIT)/sim_run.log
	grep -q 'PASS itm_distributor_tb' $(DISTRIBUTOR_UNIT)/sim_run.log
