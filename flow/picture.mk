# ==============================================================================
# flow/picture.mk : layout pictures for the README and runs
# ==============================================================================

# Picture of the signed-off layout, as committed in runs/
$(FLOW_BUILD)/reports/final.png: $(SIGNED_ODB) flow/picture.tcl
	$(ORFS_RUN) RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	    PICTURE_ODB=$(abspath $<) PICTURE_PNG=$(abspath $@)
	convert $@ -resize 640x -colors 64 $(FLOW_BUILD)/reports/layout.png

.PHONY: picture
picture: $(FLOW_BUILD)/reports/final.png
