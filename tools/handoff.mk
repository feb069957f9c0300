# Timing sessions of the hand-off and of the checks between levels. The router's timer
# (laypnr) runs one flow script a session; mk/handoff.mk holds the rules.
#
# $(call timing_session,SCRIPT,LOG,SETTINGS) runs a flow script with the given variables,
# and fails on an SDC line that names nothing, which the timer only warns about.
define timing_session
	@mkdir -p $(dir $(2))
	cd $(ROOT) && $(3) $(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*not found' $(2); then \
	  echo "$(1): a constraint names an object that does not exist"; exit 1; fi
endef
