# Floorplan and scan rules of the placed levels, and the tests of that check
PYTHON ?= python3
FLOORPLAN_LEVELS := itm_slice itm_distributor vervain_itm
FLOORPLAN_OUT := $(BUILD)/floorplan_check
FLOORPLAN_CHECK_FLAGS ?=

.PHONY: floorplan-check floorplan-check-test

# LEVEL=name checks that level. Without LEVEL the slice is always checked, and the
# other levels only once their placed DEF exists.
floorplan-check:
	@mkdir -p $(FLOORPLAN_OUT)
	@cd $(ROOT); status=0; \
	for level in $(if $(LEVEL),$(LEVEL),$(FLOORPLAN_LEVELS)); do \
	  if [ -z "$(LEVEL)" ] && [ $$level != itm_slice ] && [ ! -f $(BUILD)/$$level/place.def ]; then \
	    echo "$$level: not checked, no placed DEF in $(BUILD)/$$level"; continue; \
	  fi; \
	  $(PYTHON) scripts/check_floorplan.py --level $$level --build $(BUILD) $(FLOORPLAN_CHECK_FLAGS) \
	    | tee $(FLOORPLAN_OUT)/$$level.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

floorplan-check-test:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_floorplan.py
