# Power of one level at the workload, split by kind of cell and by SRAM pin, from the inputs of a
# sign-off run's power check: make power-split LEVEL=itm_slice [POWER_FROM=build/signoff/itm_slice]
OPENROAD ?= openroad
PYTHON ?= python3
POWER_LEVEL = $(or $(LEVEL),itm_slice)
POWER_FROM ?= $(BUILD)/signoff/$(POWER_LEVEL)
POWER_SPLIT_OUT = $(BUILD)/power_split/$(POWER_LEVEL)

.PHONY: power-split

power-split:
	@test -f $(POWER_FROM)/power/power.tcl || { echo "power-split: $(POWER_FROM) holds no power check"; exit 1; }
	@mkdir -p $(POWER_SPLIT_OUT)
	POWER_DIR=$(abspath $(POWER_FROM))/power POWER_SPLIT_OUT=$(POWER_SPLIT_OUT)/split.tsv \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/power_split.tcl > $(POWER_SPLIT_OUT)/split.log 2>&1 \
	  || { tail -20 $(POWER_SPLIT_OUT)/split.log; exit 1; }
	grep -q '^POWER SPLIT' $(POWER_SPLIT_OUT)/split.log || { tail -20 $(POWER_SPLIT_OUT)/split.log; exit 1; }
	$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OUT)/split.tsv --signoff $(POWER_FROM) \
	  --limits signoff/$(POWER_LEVEL).limits.toml > $(POWER_SPLIT_OUT)/split.txt; \
	  status=$$?; cat $(POWER_SPLIT_OUT)/split.txt; exit $$status
