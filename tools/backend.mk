# Clock tree, routing, ECO, fill, extraction, timing views, GDS and flat timing of every
# level. The router (laypnr) runs the flow/*.tcl stages through layout_stage of flow.mk;
# KLayout's Python ($(PYTHON_EXE)) streams the GDS.
# This file sorts ahead of flow.mk, so its rules use only deferred references to it.

BACKEND_LEVELS := itm_slice itm_distributor vervain_itm
BACKEND_PARTITIONS := itm_slice itm_distributor
BACKEND_THREADS ?= 8
PYTHON_EXE ?= python3
ASAP7 = $(FLOW_HOME)/platforms/asap7

# The stages call the router's own commands only through the procedures of this file
ROUTER_HOOKS := tools/router_hooks.tcl
HOOKS := FLOW_HOOKS=$(ROUTER_HOOKS)

BACKEND_SDC = constraints/derates.sdc constraints/electrical.sdc constraints/partition_ports.sdc \
	constraints/top_ports.sdc
CORNER_VIEWS = $(foreach p,$(BACKEND_PARTITIONS),$(foreach c,SS TT FF,$(BUILD)/$(p)/$(p)_$(c).lib))

# The top reads each partition's routed views at every corner, and its clock report for
# the mean insertion of its tree
BLOCKS_vervain_itm := FLOW_BLOCKS="$(BACKEND_PARTITIONS)"
VIEWS_vervain_itm = $(CORNER_VIEWS) $(foreach p,$(BACKEND_PARTITIONS),$(BUILD)/$(p)/final_clock.rpt)

# Cell layouts and abstracts for the GDS; the kit's SRAMs have no layout and stay empty
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach m,fakeram_256x128 fakeram7_256x34 fakeram7_64x256,$(ASAP7)/lef/$(m).lef)
GDS_CELLS = $(foreach flavour,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_BLOCKS_vervain_itm = $(foreach p,$(BACKEND_PARTITIONS),--lef $(BUILD)/$(p)/$(p).lef --block $(p)=$(BUILD)/$(p)/final.gds)
GDS_DEPS_vervain_itm = $(foreach p,$(BACKEND_PARTITIONS),$(BUILD)/$(p)/final.gds $(BUILD)/$(p)/$(p)_SS.lib)

.PHONY: cts route eco finish extract timing-views gds clock-report hold-report port-hold flat-timing backend

cts: $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/cts.odb)
route: $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/route.odb)
eco: $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/eco.odb)
finish: $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/final.odb)
extract: $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/$(l).spef)
timing-views: $(foreach l,$(BACKEND_LEVELS),$(foreach c,SS TT FF,$(BUILD)/$(l)/$(l)_$(c).lib))
gds: $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/final.gds)
clock-report: $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/final_clock.rpt)
hold-report: $(foreach l,$(BACKEND_PARTITIONS),$(BUILD)/$(l)/cts_hold.rpt) $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/final_hold.rpt)
port-hold: $(foreach l,$(BACKEND_PARTITIONS),$(BUILD)/$(l)/final_port_hold.rpt)
flat-timing: $(BUILD)/vervain_itm/flat_timing.rpt
backend: gds timing-views clock-report flat-timing

# Rules of one level
define backend_rules
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb flow/cts.tcl flow/scan_restitch.tcl flow/scan_order.py flow/corners.tcl flow/padding.tcl constraints/$(1).func.sdc $(wildcard constraints/$(1).ports.sdc) $(BACKEND_SDC) $$(VIEWS_$(1)) $(ROUTER_HOOKS)
	$$(call layout_stage,$(1),cts,FLOW_THREADS=$(BACKEND_THREADS) $(HOOKS) $(BLOCKS_$(1)))
	grep -E 'MET|VIOLATED|tns' $(BUILD)/$(1)/cts_timing.rpt

$(BUILD)/$(1)/cts_hold.rpt: $(BUILD)/$(1)/cts.odb flow/hold_buffers.tcl
	$$(call layout_stage,$(1),hold_buffers,FLOW_FROM=cts)
	cat $$@

$(BUILD)/$(1)/final_hold.rpt: $(BUILD)/$(1)/final.odb flow/hold_buffers.tcl
	$$(call layout_stage,$(1),hold_buffers,FLOW_FROM=final)
	cat $$@

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/cts.odb flow/route.tcl flow/corners.tcl flow/padding.tcl constraints/$(1).func.sdc $(wildcard constraints/$(1).ports.sdc) $(BACKEND_SDC) $(ROUTER_HOOKS)
	$$(call layout_stage,$(1),route,FLOW_THREADS=$(BACKEND_THREADS) $(HOOKS) $(BLOCKS_$(1)))
	grep -E 'MET|VIOLATED|tns' $(BUILD)/$(1)/route_timing.rpt

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route.odb flow/eco.tcl flow/vt_recover.tcl flow/corners.tcl flow/padding.tcl constraints/$(1).func.sdc $(wildcard constraints/$(1).ports.sdc) $(BACKEND_SDC) $(ROUTER_HOOKS)
	$$(call layout_stage,$(1),eco,FLOW_THREADS=$(BACKEND_THREADS) $(HOOKS) $(BLOCKS_$(1)))
	head -3 $(BUILD)/$(1)/eco.rpt

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/eco.odb flow/finish.tcl $(ROUTER_HOOKS)
	$$(call layout_stage,$(1),finish,FLOW_THREADS=$(BACKEND_THREADS) $(HOOKS))
	cat $(BUILD)/$(1)/final_checks.rpt

$(BUILD)/$(1)/$(1).spef: $(BUILD)/$(1)/final.odb flow/extract.tcl flow/corners.tcl $(ROUTER_HOOKS)
	$$(call layout_stage,$(1),extract,FLOW_THREADS=$(BACKEND_THREADS) $(HOOKS) $(BLOCKS_$(1)))
	grep -E 'MET|VIOLATED|tns' $(BUILD)/$(1)/final_timing.rpt

$(BUILD)/$(1)/final_port_hold.rpt: $(BUILD)/$(1)/$(1).spef flow/port_hold.tcl flow/corners.tcl constraints/$(1).func.sdc \
	  $(wildcard constraints/$(1).ports.sdc) $(BACKEND_SDC)
	$$(call layout_stage,$(1),port_hold,FLOW_THREADS=$(BACKEND_THREADS))
	cat $$@

$(BUILD)/$(1)/final_clock.rpt: $(BUILD)/$(1)/$(1).spef flow/clock_report.tcl flow/corners.tcl
	$$(call layout_stage,$(1),clock_report,FLOW_THREADS=$(BACKEND_THREADS) FLOW_FROM=final $(BLOCKS_$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds_merge.py $$(GDS_DEPS_$(1))
	$(PYTHON_EXE) flow/gds_merge.py --def $(BUILD)/$(1)/final.def --top $(1) \
	  --tech $$(ASAP7)/KLayout/asap7.lyt $$(foreach f,$$(GDS_LEFS),--lef $$(f)) $$(foreach f,$$(GDS_CELLS),--gds $$(f)) \
	  $$(GDS_BLOCKS_$(1)) --allow-empty 'fakeram.*' --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	tail -1 $(BUILD)/$(1)/gds.log
endef
$(foreach l,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(l))))

# One timing view a corner, each in a session of its own; the SS session also
# writes the abstract LEF, which the top's floorplan and sign-off read. The router
# stamps its name and version on the first line of each view; the views are handed off
# and committed under views/, so that line is taken out here, and the committed and
# the built views stay equal byte for byte.
define corner_view_rules
$(BUILD)/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),$(BUILD)/$(1)/$(1).lef) &: $(BUILD)/$(1)/$(1).spef flow/timing_views.tcl $$(VIEWS_$(1))
	cd $(ROOT) && FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_THREADS=$(BACKEND_THREADS) FLOW_CORNER=$(2) $(BLOCKS_$(1)) \
	  $$(LAYPNR) -exit flow/timing_views.tcl > $(BUILD)/$(1)/timing_views_$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/timing_views_$(2).log; exit 1; }
	sed -i '1{/generated-by: laypnr/d}' $(BUILD)/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),$(BUILD)/$(1)/$(1).lef)
endef
$(foreach l,$(BACKEND_LEVELS),$(foreach c,SS TT FF,$(eval $(call corner_view_rules,$(l),$(c)))))

# Flat timing across the levels: the top's netlist with each partition instance's
# routed netlist and parasitics
FLAT_INPUTS = $(foreach l,$(BACKEND_LEVELS),$(BUILD)/$(l)/final.v $(BUILD)/$(l)/$(l).spef)

$(BUILD)/vervain_itm/flat_timing.rpt: $(FLAT_INPUTS) flow/flat_timing.tcl constraints/vervain_itm.func.sdc $(BACKEND_SDC)
	cd $(ROOT) && FLOW_OUT=$(BUILD)/vervain_itm FLOW_BUILD=$(BUILD) FLOW_THREADS=$(BACKEND_THREADS) \
	  $(LAYPNR) -exit flow/flat_timing.tcl > $(BUILD)/vervain_itm/flat_timing.log 2>&1 \
	  || { tail -30 $(BUILD)/vervain_itm/flat_timing.log; exit 1; }
	cat $@
