# The hand-off's abstract and timing views of every level, committed under views/: the
# LEF and the SS, TT and FF Liberty that flow/timing_views.tcl writes from the routed
# layout. make views copies them from the build folder after a layout changes, and each
# level's sign-off configuration lists them under [[rebuilt]], so that every sign-off run
# compares the committed views with the ones it has just built.
VIEW_LEVELS := itm_slice itm_distributor vervain_itm
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(foreach l,$(VIEW_LEVELS),views/$(l)/$(l).lef $(foreach c,$(VIEW_CORNERS),views/$(l)/$(l)_$(c).lib))

.PHONY: views views-diff

views: $(VIEW_FILES)

define view_copy
views/$(1)/$(2): $(BUILD)/$(1)/$(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach l,$(VIEW_LEVELS),$(eval $(call view_copy,$(l),$(l).lef)) \
  $(foreach c,$(VIEW_CORNERS),$(eval $(call view_copy,$(l),$(l)_$(c).lib))))

# Which committed views differ byte for byte from the build folder's (the sign-off's
# rebuilt check is the judge; this only says which files to look at)
views-diff:
	@status=0; \
	for f in $(VIEW_FILES); do \
	  cmp -s $$f $(BUILD)/$${f#views/} || { echo "differs: $$f"; status=1; }; \
	done; \
	exit $$status
