# Continuous integration: function, the slice flow through placement, equivalence of its netlist,
# the floorplan rules, and every level's constraints before routing
CI_OUT := $(BUILD)/ci
CI_STEPS := ci-function ci-model ci-flow ci-equivalence ci-floorplan ci-early
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci $(CI_STEPS) ci-early-slice ci-early-distributor ci-early-top

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step pass" >> $(CI_OUT)/results.txt; \
	  else echo "$$step fail" >> $(CI_OUT)/results.txt; fi; \
	done
	@cat $(CI_OUT)/results.txt
	@passed=$$(grep -c ' pass$$' $(CI_OUT)/results.txt || true); \
	 failed=$$(grep -c ' fail$$' $(CI_OUT)/results.txt || true); \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# bench and design rules on the RTL of the whole subsystem
ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/vervain_itm.toml --only $(CI_CHECKS) --out $(CI_OUT)/function

# reference model, the project's own checks and the distributor's unit testbench
ci-model:
	$(MAKE) --no-print-directory model-test floorplan-check-test bus-table-test bus-table-check \
	  port-timing-test budget-match-test flat-timing-check-test integration-tables-test latency \
	  distributor-unit

ci-floorplan: $(BUILD)/itm_slice/place.odb
	$(MAKE) --no-print-directory floorplan-check LEVEL=itm_slice

# constraints of every level before routing: the placed slice, and the others as synthesized
ci-early: ci-early-slice ci-early-distributor ci-early-top

ci-early-slice: $(BUILD)/itm_slice/place.odb
	$(SIGNOFF) run signoff/itm_slice.toml --early $(BUILD)/itm_slice/place.def --out $(CI_OUT)/early_itm_slice

ci-early-distributor: $(BUILD)/itm_distributor/synth.v
	$(SIGNOFF) run signoff/itm_distributor.toml --early $< --out $(CI_OUT)/early_itm_distributor

ci-early-top: $(BUILD)/vervain_itm/synth.v
	$(SIGNOFF) run signoff/vervain_itm.toml --early $< --out $(CI_OUT)/early_vervain_itm
