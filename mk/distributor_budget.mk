# Track and repeater budget of the distributor, from its placement and the global route of it.
# DISTRIBUTOR_BUDGET_RUN may name another run's folder (place.def and groute.guide).
DISTRIBUTOR_BUDGET_RUN ?= $(BUILD)/itm_distributor
DISTRIBUTOR_BUDGET_OUT ?= $(BUILD)/itm_distributor/budget.txt

.PHONY: distributor-budget

distributor-budget: $(DISTRIBUTOR_BUDGET_RUN)/place.def $(DISTRIBUTOR_BUDGET_RUN)/groute.guide flow/distributor_budget.py
	@mkdir -p $(dir $(DISTRIBUTOR_BUDGET_OUT))
	$(PYTHON) flow/distributor_budget.py --def $(DISTRIBUTOR_BUDGET_RUN)/place.def \
	  --guide $(DISTRIBUTOR_BUDGET_RUN)/groute.guide > $(DISTRIBUTOR_BUDGET_OUT) \
	  || { cat $(DISTRIBUTOR_BUDGET_OUT); exit 1; }
	cat $(DISTRIBUTOR_BUDGET_OUT)

# Both inputs are written beside the stages' databases
$(BUILD)/itm_distributor/place.def: $(BUILD)/itm_distributor/place.odb ;
$(BUILD)/itm_distributor/groute.guide: $(BUILD)/itm_distributor/groute.odb ;
