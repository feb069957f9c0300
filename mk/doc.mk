# The README's layout picture, drawn from the top's routed DEF with the partitions' LEF views
README_PICTURE := doc/images/vervain_itm.png

.PHONY: readme-picture

readme-picture: $(BUILD)/vervain_itm/final.def flow/picture.tcl
	@mkdir -p $(dir $(README_PICTURE))
	cd $(ROOT) && FLOW_BLOCK_LEFS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)" \
	  FLOW_DEF=$(BUILD)/vervain_itm/final.def FLOW_IMAGE=$(README_PICTURE) FLOW_IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/readme_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/readme_picture.log; exit 1; }
