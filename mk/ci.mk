# Continuous integration: function, early constraints, the slice flow through global placement,
# equivalence of its netlist, and the floorplan rules
CI_OUT := $(BUILD)/ci
CI_STEPS := ci-function ci-model ci-early ci-flow ci-equivalence ci-floorplan

.PHONY: ci $(CI_STEPS)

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
