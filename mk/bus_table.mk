# Top-level bus table against the RTL and the placed or routed DEFs, and the tests of that check
PYTHON ?= python3
BUS_TABLE_OUT := $(BUILD)/bus_table
BUS_TABLE_REQUIRE ?=

.PHONY: bus-table bus-table-check bus-table-layout bus-table-test bus-table-repeaters

# The table is written by hand, so this target checks it against whatever exists.
bus-table: bus-table-check bus-table-layout

bus-table-check:
	@mkdir -p $(BUS_TABLE_OUT)
	cd $(ROOT) && $(PYTHON) scripts/bus_table.py rtl | tee $(BUS_TABLE_OUT)/rtl.txt; exit $${PIPESTATUS[0]}

# Only the top's DEF is read for LEVEL=vervain_itm, together with the partitions' own DEFs.
# BUS_TABLE_REQUIRE=1 makes a missing routed DEF a failure.
bus-table-layout:
	@mkdir -p $(BUS_TABLE_OUT)
	@test "$(or $(LEVEL),vervain_itm)" = vervain_itm || { echo "bus-table-layout: LEVEL must be vervain_itm"; exit 1; }
	cd $(ROOT) && $(PYTHON) scripts/bus_table.py layout --level vervain_itm --build $(BUILD) \
	  $(if $(BUS_TABLE_REQUIRE),--require) | tee $(BUS_TABLE_OUT)/layout.txt; exit $${PIPESTATUS[0]}

bus-table-test:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_bus_table.py

# The Repeaters column, from the counts that the layout check read in the routed top
bus-table-repeaters:
	cd $(ROOT) && $(PYTHON) scripts/bus_table_repeaters.py --report $(BUS_TABLE_OUT)/layout.txt
