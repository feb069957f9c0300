# Layout pictures show the macros, partitions, placement rows and pin edges, with the signal
# routing left out. PICTURE_DIR can point elsewhere to draw them for review.
PICTURE_DIR ?= doc/images

# The README's layout picture, drawn from the top's routed DEF with the partitions' LEF views
README_PICTURE := $(PICTURE_DIR)/vervain_itm.png

.PHONY: readme-picture

readme-picture: $(BUILD)/vervain_itm/final.def flow/picture.tcl
	@mkdir -p $(dir $(README_PICTURE))
	cd $(ROOT) && FLOW_BLOCK_LEFS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)" \
	  FLOW_DEF=$(BUILD)/vervain_itm/final.def FLOW_IMAGE=$(README_PICTURE) FLOW_IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/readme_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/readme_picture.log; exit 1; }

# Pictures of the routed partitions beside the top's, each partition over its die, 800 pixels
# along the longer side. The router markers left in the finished layout are drawn over them
# in red while any stay.
LAYOUT_PICTURE_SIZE := 800

.PHONY: layout-pictures

layout-pictures: readme-picture $(foreach p,$(PARTITIONS),layout-picture-$(p))

define layout_picture_rules
.PHONY: layout-picture-$(1)
layout-picture-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final_drc.rpt flow/picture.tcl flow/picture_markers.py
	@mkdir -p $(PICTURE_DIR)
	cd $(ROOT) && FLOW_DEF=$(BUILD)/$(1)/final.def FLOW_IMAGE=$(BUILD)/$(1)/layout.png \
	  FLOW_IMAGE_SIZE=$(LAYOUT_PICTURE_SIZE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/layout_picture.log; exit 1; }
	$(PYTHON_EXE) flow/picture_markers.py --def $(BUILD)/$(1)/final.def --drc $(BUILD)/$(1)/final_drc.rpt \
	  --image $(BUILD)/$(1)/layout.png --out $(PICTURE_DIR)/$(1).png
endef
$(foreach p,$(PARTITIONS),$(eval $(call layout_picture_rules,$(p))))
