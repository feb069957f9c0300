# Synthesis (gatesyn), place and route (laypnr), pictures (openroad) and the
# equivalence check (eqcheck) of every level. Outputs go to build/<level>/.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

FLOW_THREADS ?= 8
FLOW_DENSITY ?= 0.55

# The distributor's starting utilization, kept apart so that a trial can set another
DISTRIBUTOR_UTILIZATION ?= 0.52

LEVELS := itm_slice itm_distributor vervain_itm

# The router's result changes with its thread count. The distributor's kept layout was
# placed and routed at 6 threads, and only closed that far there, so its stages keep 6.
# Its clock tree is built to 54 ps of slew at SS, not 60: at 60 a crossbar leaf of 32
# registers reached 41.3 ps at TT, where 1.0 had 38.2 ps; at 54 the worst is 35.8 ps.
SETTINGS_itm_distributor := FLOW_THREADS=6 FLOW_CLOCK_SLEW=54

# The slice's global route overflowed at a placement density of 0.55 once the scan chains
# follow the clock tree and each SRAM's clock gate stands at its pin; at 0.50 it closed
# (first overflow 43,421 tracks, none left).
SETTINGS_itm_slice := FLOW_DENSITY=0.50
PARTITIONS := itm_slice itm_distributor

COMMON_RTL := rtl/common/itm_pkg.sv $(sort $(filter-out rtl/common/itm_pkg.sv,$(wildcard rtl/common/*.sv)))
RTL_itm_slice ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
RTL_itm_distributor ?= $(COMMON_RTL) $(sort $(wildcard rtl/distributor/*.sv))
RTL_vervain_itm ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv rtl/distributor/*.sv rtl/top/*.sv))
BOXES_vervain_itm := itm_slice itm_distributor

SHARED_SDC := constraints/derates.sdc constraints/electrical.sdc constraints/partition_ports.sdc
FLOORPLAN_TCL := flow/floorplan.tcl flow/common.tcl flow/pins.tcl
POWER_TCL_itm_slice := flow/power_partition.tcl
POWER_TCL_itm_distributor := flow/power_partition.tcl
POWER_TCL_vervain_itm := flow/power_top.tcl
SIZES := $(BUILD)/flow/sizes.tcl

# A stage of the router: flow/STAGE.tcl on LEVEL, log in build/LEVEL/STAGE.log.
# An SDC line that names nothing is only a warning there, so the log is searched.
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	cd $(ROOT) && FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_SIZES=$(SIZES) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_DENSITY=$(FLOW_DENSITY) FLOW_CHECK_SETUP=stop $(3) $(SETTINGS_$(1)) \
	  $(LAYPNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*not found' $(BUILD)/$(1)/$(2).log; then \
	  echo "$(1) $(2): a constraint names an object that does not exist"; exit 1; fi
endef

# The top reads the routed partitions as blocks: their abstracts and SS views from
# the timing-views rule of tools/backend.mk. Its check_setup only reports, because
# the asynchronous reset pins have a setup bound and no hold check.
TOP_BLOCKS := FLOW_BLOCK_LEFS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)" \
	FLOW_BLOCK_LIBS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_SS.lib)" FLOW_CHECK_SETUP=report
TOP_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_SS.lib)

comma := ,
space := $(subst x,,x x)

.PHONY: synth floorplan place groute pictures ci-flow ci-equivalence

synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/floorplan.odb)
place: $(foreach l,$(LEVELS),$(BUILD)/$(l)/place.odb)
groute: $(foreach l,$(LEVELS),$(BUILD)/$(l)/groute.odb)
pictures: $(foreach l,$(LEVELS),$(BUILD)/$(l)/place.png)

# Rules of one level
define level_rules
$(BUILD)/$(1)/synth.v: tools/synth.tcl constraints/$(1).func.sdc $(wildcard constraints/$(1).ports.sdc) $(SHARED_SDC) $(RTL_$(1))
	@mkdir -p $(BUILD)/$(1)
	rm -rf $(BUILD)/$(1)/stages
	THREADS=$(FLOW_THREADS) $(GATESYN) tools/synth.tcl $(1) $(BUILD)/$(1) constraints/$(1).func.sdc \
	  "$(BOXES_$(1))" $(RTL_$(1)) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/$(1)/synth.log || true
	$(PYTHON) flow/cells.py $$@ | tee $(BUILD)/$(1)/synth_cells.txt

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v $(SIZES) $(FLOORPLAN_TCL) $(POWER_TCL_$(1)) flow/$(1).tcl $(if $(filter vervain_itm,$(1)),$(TOP_VIEWS))
	$$(call layout_stage,$(1),floorplan,$(if $(filter vervain_itm,$(1)),$(TOP_BLOCKS)))

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/floorplan.odb flow/scan_swap.tcl
	$$(call layout_stage,$(1),scan_swap,$(if $(filter vervain_itm,$(1)),$(TOP_BLOCKS)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/scan.odb flow/place.tcl flow/padding.tcl flow/scan_stitch.tcl constraints/$(1).func.sdc $(wildcard constraints/$(1).ports.sdc) $(SHARED_SDC)
	$$(call layout_stage,$(1),place,$(if $(filter vervain_itm,$(1)),$(TOP_BLOCKS)))
	head -3 $(BUILD)/$(1)/place_timing.rpt
	$(PYTHON) flow/cells.py $(BUILD)/$(1)/place.v | tee $(BUILD)/$(1)/place_cells.txt

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/place.odb flow/groute.tcl
	$$(call layout_stage,$(1),groute,$(if $(filter vervain_itm,$(1)),$(TOP_BLOCKS)))

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/picture.tcl
	cd $(ROOT) && $(if $(filter vervain_itm,$(1)),FLOW_BLOCK_LEFS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)") \
	  FLOW_DEF=$(BUILD)/$(1)/place.def FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# The utilization is kept in a file, rewritten as the make files are read and only
# when its value changes, so that an edit elsewhere in this file rebuilds no layout
SIZES_SETTING := $(BUILD)/flow/distributor_utilization
$(shell mkdir -p $(BUILD)/flow && { echo $(DISTRIBUTOR_UTILIZATION) | cmp -s - $(SIZES_SETTING) || \
  echo $(DISTRIBUTOR_UTILIZATION) > $(SIZES_SETTING); })

$(SIZES): flow/sizes.py flow/cells.py $(SIZES_SETTING) $(BUILD)/itm_slice/synth.v $(BUILD)/itm_distributor/synth.v
	@mkdir -p $(@D)
	$(PYTHON) flow/sizes.py --slice $(BUILD)/itm_slice/synth.v --distributor $(BUILD)/itm_distributor/synth.v \
	  --distributor-utilization $$(cat $(SIZES_SETTING)) -o $@

# Check for every landing: the slice through placement, then its placed netlist
# proved equal to the RTL. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real build folder with its inputs one level down.
EQ_DIR = $(realpath $(BUILD))/itm_slice/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach m,fakeram_256x128 fakeram7_256x34 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

ci-flow: $(BUILD)/itm_slice/place.odb

ci-equivalence: $(BUILD)/itm_slice/place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(ROOT) && FLOW_LEVEL=itm_slice FLOW_OUT=$(BUILD)/itm_slice FLOW_FROM=place FLOW_NETLIST=$(EQ_DIR)/in/place.v \
	  $(LAYPNR) -exit flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	$(GATESYN) ref --top itm_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL_itm_slice) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp -r $(realpath $(BUILD))/itm_slice/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/place.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: itm_slice"; \
	  echo "verilog_design2_top: itm_slice"; \
	  echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQ_LIBS)))']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "itm_slice: equivalence not proved (exit $$status)"; exit 1; fi
