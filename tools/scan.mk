# Scan shift and reset checks in the four-state simulator, through the function
# simulate of tools/sim.mk. mk/scan.mk writes each run's files.f; a run that must
# pass leaves FOLDER/passed, and a run on a bad input, which must fail on its own
# check, leaves FOLDER/failed.

$(BUILD)/scan/%/passed: $(BUILD)/scan/%/files.f
	rm -f $@
	$(call simulate,tb,$<,$(@D)/sim) > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(scan shift|x after reset): pass' $(@D)/run.log
	touch $@

$(BUILD)/scan/%/failed: $(BUILD)/scan/%/files.f
	rm -f $@
	if $(call simulate,tb,$<,$(@D)/sim) > $(@D)/run.log 2>&1; then \
	  tail -5 $(@D)/run.log; echo "$(@D): the bad input passed"; exit 1; fi
	grep -E '(scan shift|x after reset): fail' $(@D)/run.log
	touch $@
