# Hand-off views of every level (make handoff), the checks between the levels that the
# sign-off command leaves out (make level-checks), and the generated sections of the
# integration notes (make integration-tables). The timing sessions run through
# timing_session of the tools' make include.
HANDOFF_LEVELS := itm_slice itm_distributor vervain_itm
HANDOFF_PARTITIONS := itm_slice itm_distributor
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
LEVEL_CHECKS ?= $(BUILD)/level_checks

# Commits for the manifest and the integration notes: the checkout's, unless a level's layout was
# made at another one (HANDOFF_LAYOUT_itm_slice=4b568b7 and so on)
HANDOFF_CHECKOUT := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain 2>/dev/null),-dirty)
$(foreach l,$(HANDOFF_LEVELS),$(eval HANDOFF_LAYOUT_$(l) ?= $(HANDOFF_CHECKOUT)))

HANDOFF_BLOCKS_vervain_itm := FLOW_BLOCKS="$(HANDOFF_PARTITIONS)"
HANDOFF_BLOCK_LIBS_vervain_itm = $(foreach p,$(HANDOFF_PARTITIONS),$(BUILD)/$(p)/$(p)_$(1).lib)
HANDOFF_SDC_FILES := constraints/derates.sdc constraints/electrical.sdc constraints/partition_ports.sdc \
	constraints/top_ports.sdc

.PHONY: handoff level-checks port-timing port-timing-flat port-timing-test budget-match budget-match-test integration-tables \
	integration-tables-check integration-tables-test

# Views of one level: its name, the file in the hand-off folder, where it comes from
# (or "here" for those that the hand-off writes itself), and the rule that makes it
define handoff_views
HANDOFF_VIEWS_$(1) := \
  gds|$(1)/$(1).gds|$(BUILD)/$(1)/final.gds|gds,flow/gds_merge.py \
  lef|$(1)/$(1).lef|$(BUILD)/$(1)/$(1).lef|timing-views,flow/timing_views.tcl \
  $(foreach c,$(HANDOFF_CORNERS),liberty_$(c)|$(1)/$(1)_$(c).lib|$(BUILD)/$(1)/$(1)_$(c).lib|timing-views,flow/timing_views.tcl) \
  netlist|$(1)/$(1).v|$(BUILD)/$(1)/final.v|finish,flow/finish.tcl \
  netlist_physical|$(1)/$(1)_physical.v|here|handoff,flow/handoff_netlist.tcl \
  spef_SS_TT_FF|$(1)/$(1).spef|$(BUILD)/$(1)/$(1).spef|extract,flow/extract.tcl \
  $(foreach m,$(HANDOFF_MODES),sdc_$(m)|$(1)/$(1).$(m).sdc|here|handoff,flow/handoff_sdc.tcl)
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(l))))

view_field = $(word $(2),$(subst |, ,$(1)))
HANDOFF_FILES := $(foreach l,$(HANDOFF_LEVELS),$(foreach v,$(HANDOFF_VIEWS_$(l)),$(HANDOFF_OUT)/$(call view_field,$(v),2))) \
	$(HANDOFF_OUT)/doc/integration.rst $(HANDOFF_OUT)/doc/bus_table.rst

# Copies of the views that the flow's own rules make
define handoff_copy
$(HANDOFF_OUT)/$(call view_field,$(1),2): $(call view_field,$(1),3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach v,$(HANDOFF_VIEWS_$(l)),\
  $(if $(filter here,$(call view_field,$(v),3)),,$(eval $(call handoff_copy,$(v))))))

# The netlist with taps, fill and supply ports, and each mode's constraints as one file
define handoff_level
$(HANDOFF_OUT)/$(1)/$(1)_physical.v: $(BUILD)/$(1)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	$$(call timing_session,flow/handoff_netlist.tcl,$(HANDOFF_OUT)/log/$(1)_netlist.log,\
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) FLOW_OUT=$(HANDOFF_OUT)/$(1) FLOW_THREADS=$(HANDOFF_THREADS))

$(foreach m,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/$(1).$(m).sdc): $(HANDOFF_OUT)/$(1)/$(1).%.sdc: \
  $(BUILD)/$(1)/final.v $(BUILD)/$(1)/$(1).spef constraints/$(1).%.sdc $(HANDOFF_SDC_FILES) \
  flow/handoff_sdc.tcl $(call HANDOFF_BLOCK_LIBS_$(1),SS)
	@mkdir -p $$(@D)
	$$(call timing_session,flow/handoff_sdc.tcl,$(HANDOFF_OUT)/log/$(1)_$$*_sdc.log,\
	  FLOW_LEVEL=$(1) FLOW_MODE=$$* FLOW_BUILD=$(BUILD) FLOW_OUT=$(HANDOFF_OUT)/$(1) \
	  FLOW_THREADS=$(HANDOFF_THREADS) $(HANDOFF_BLOCKS_$(1)))
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

# Pin order of every level's edges, the scan chains and the registers' clock arrival, written into
# the integration notes from the routed DEFs, the placement's chain lists and the clock reports
INTEGRATION_TABLE_ARGS = $(foreach l,$(HANDOFF_LEVELS),--def $(l)=$(BUILD)/$(l)/final.def@$(HANDOFF_LAYOUT_$(l)) \
	--chains $(l)=$(BUILD)/$(l)/scan_chains.tsv --clocks $(l)=$(BUILD)/$(l)/final_clock.rpt@$(HANDOFF_LAYOUT_$(l)))
INTEGRATION_TABLE_INPUTS := $(foreach l,$(HANDOFF_LEVELS),$(BUILD)/$(l)/final.def $(BUILD)/$(l)/final_clock.rpt) \
	scripts/integration_tables.py flow/cts.tcl

# The notes go out with their pin order, scan chains and clock arrival written from the layouts handed off
$(HANDOFF_OUT)/doc/integration.rst: doc/integration.rst $(INTEGRATION_TABLE_INPUTS)
	@mkdir -p $(@D)
	cp $< $@
	cd $(ROOT) && $(PYTHON) scripts/integration_tables.py --notes $@ $(INTEGRATION_TABLE_ARGS)

$(HANDOFF_OUT)/doc/bus_table.rst: doc/bus_table.rst
	@mkdir -p $(@D)
	cp $< $@

# The manifest; it fails when a view is missing or empty
HANDOFF_ENTRIES = $(foreach l,$(HANDOFF_LEVELS),$(foreach v,$(HANDOFF_VIEWS_$(l)),\
	--entry "$(l)|$(call view_field,$(v),1)|$(call view_field,$(v),2)|$(HANDOFF_LAYOUT_$(l))|$(call view_field,$(v),4)")) \
	--entry "doc|integration|doc/integration.rst|$(HANDOFF_CHECKOUT)|copy with its tables written,scripts/integration_tables.py" \
	--entry "doc|bus_table|doc/bus_table.rst|$(HANDOFF_CHECKOUT)|copy,doc/bus_table.rst"

handoff: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_OUT) --checkout $(HANDOFF_CHECKOUT) \
	  $(HANDOFF_ENTRIES) --out $(HANDOFF_OUT)/MANIFEST.txt

# Checks between the levels
level-checks: port-timing port-timing-flat budget-match

# Each level's timing views against its routed netlist and parasitics, corner by corner
define port_timing_rules
$(LEVEL_CHECKS)/port_timing/$(1)_$(2).tsv: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/$(1).spef constraints/$(1).func.sdc \
  $(HANDOFF_SDC_FILES) flow/port_timing.tcl $(call HANDOFF_BLOCK_LIBS_$(1),$(2))
	$$(call timing_session,flow/port_timing.tcl,$(LEVEL_CHECKS)/port_timing/$(1)_$(2).log,\
	  FLOW_LEVEL=$(1) FLOW_CORNER=$(2) FLOW_BUILD=$(BUILD) FLOW_OUT=$(LEVEL_CHECKS)/port_timing \
	  FLOW_THREADS=$(HANDOFF_THREADS) $(HANDOFF_BLOCKS_$(1)))
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call port_timing_rules,$(l),$(c)))))

PORT_TIMING_INPUTS := $(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),\
	$(LEVEL_CHECKS)/port_timing/$(l)_$(c).tsv $(BUILD)/$(l)/$(l)_$(c).lib))

port-timing: $(PORT_TIMING_INPUTS) scripts/port_timing.py constraints/derates.sdc
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/port_timing.py --level $$level \
	    $(foreach c,$(HANDOFF_CORNERS),--corner $(c)=$(BUILD)/$$level/$${level}_$(c).lib,$(LEVEL_CHECKS)/port_timing/$${level}_$(c).tsv) \
	    | tee $(LEVEL_CHECKS)/port_timing/$$level.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# The top's views against flat timing, which reads the partitions' routed netlists and
# parasitics in place of their views; judged on the plane links, whose arcs in the top's
# views rest on the distributor's, and printed for every other port
PORT_TIMING_FLAT_CORNERS := SS FF
PORT_TIMING_FLAT_PORTS := plane*_data* plane*_first plane*_valid

define port_timing_flat_rules
$(LEVEL_CHECKS)/port_timing/vervain_itm_$(1)_flat.tsv: $(BUILD)/vervain_itm/final.v $(BUILD)/vervain_itm/vervain_itm.spef \
  $(foreach p,$(HANDOFF_PARTITIONS),$(BUILD)/$(p)/final.v $(BUILD)/$(p)/$(p).spef) constraints/vervain_itm.func.sdc \
  $(HANDOFF_SDC_FILES) flow/port_timing.tcl
	$$(call timing_session,flow/port_timing.tcl,$(LEVEL_CHECKS)/port_timing/vervain_itm_$(1)_flat.log,\
	  FLOW_LEVEL=vervain_itm FLOW_CORNER=$(1) FLOW_BUILD=$(BUILD) FLOW_OUT=$(LEVEL_CHECKS)/port_timing \
	  FLOW_THREADS=$(HANDOFF_THREADS) FLOW_FLAT=1 $(HANDOFF_BLOCKS_vervain_itm))
endef
$(foreach c,$(PORT_TIMING_FLAT_CORNERS),$(eval $(call port_timing_flat_rules,$(c))))

PORT_TIMING_FLAT_ARGS = $(foreach c,$(PORT_TIMING_FLAT_CORNERS),\
	--corner $(c)=$(BUILD)/vervain_itm/vervain_itm_$(c).lib,$(LEVEL_CHECKS)/port_timing/vervain_itm_$(c)_flat.tsv)

port-timing-flat: $(foreach c,$(PORT_TIMING_FLAT_CORNERS),$(LEVEL_CHECKS)/port_timing/vervain_itm_$(c)_flat.tsv \
  $(BUILD)/vervain_itm/vervain_itm_$(c).lib) scripts/port_timing.py constraints/derates.sdc
	-$(PYTHON) scripts/port_timing.py --level vervain_itm $(PORT_TIMING_FLAT_ARGS) \
	  > $(LEVEL_CHECKS)/port_timing/vervain_itm_flat_all.txt
	tail -6 $(LEVEL_CHECKS)/port_timing/vervain_itm_flat_all.txt
	$(PYTHON) scripts/port_timing.py --level vervain_itm $(PORT_TIMING_FLAT_ARGS) --ports $(PORT_TIMING_FLAT_PORTS) \
	  | tee $(LEVEL_CHECKS)/port_timing/vervain_itm_flat.txt

port-timing-test:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_port_timing.py

# Budgets of every pair of ports that the top joins, against the top's share between them
define boundary_rules
$(LEVEL_CHECKS)/budgets/boundary_$(1).tsv: $(BUILD)/vervain_itm/final.v $(BUILD)/vervain_itm/vervain_itm.spef \
  constraints/vervain_itm.func.sdc $(HANDOFF_SDC_FILES) flow/boundary_wires.tcl $(call HANDOFF_BLOCK_LIBS_vervain_itm,$(1))
	$$(call timing_session,flow/boundary_wires.tcl,$(LEVEL_CHECKS)/budgets/boundary_$(1).log,\
	  FLOW_CORNER=$(1) FLOW_BUILD=$(BUILD) FLOW_OUT=$(LEVEL_CHECKS)/budgets FLOW_THREADS=$(HANDOFF_THREADS))
endef
$(foreach c,SS FF,$(eval $(call boundary_rules,$(c))))

BUDGET_INPUTS := $(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(l)/$(l).$(m).sdc) \
	$(BUILD)/$(l)/final_clock.rpt) $(foreach c,SS FF,$(LEVEL_CHECKS)/budgets/boundary_$(c).tsv)

budget-match: $(BUDGET_INPUTS) scripts/budget_match.py scripts/bus_table.py doc/bus_table.rst
	cd $(ROOT) && $(PYTHON) scripts/budget_match.py \
	  $(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),--sdc $(m):$(l)=$(HANDOFF_OUT)/$(l)/$(l).$(m).sdc) \
	    --clocks $(l)=$(BUILD)/$(l)/final_clock.rpt) \
	  $(foreach c,SS FF,--boundary $(c)=$(LEVEL_CHECKS)/budgets/boundary_$(c).tsv) \
	  | tee $(LEVEL_CHECKS)/budgets/budget_match.txt; exit $${PIPESTATUS[0]}

budget-match-test:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_budget_match.py

integration-tables: $(INTEGRATION_TABLE_INPUTS)
	cd $(ROOT) && $(PYTHON) scripts/integration_tables.py $(INTEGRATION_TABLE_ARGS)

integration-tables-check: $(INTEGRATION_TABLE_INPUTS)
	cd $(ROOT) && $(PYTHON) scripts/integration_tables.py --check $(INTEGRATION_TABLE_ARGS)

integration-tables-test:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_integration_tables.py
