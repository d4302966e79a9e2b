# ==============================================================================
# flow/picture.mk : layout pictures for the README and runs
# ==============================================================================

# Picture of the signed-off layout, as committed in runs/
$(FLOW_BUILD)/reports/final.png: $(SIGNED_ODB) flow/picture.tcl
	$(ORFS_RUN) RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	    PICTURE_ODB=$(abspath $<) PICTURE_PNG=$(abspath $@)
	convert $@ -resize 640x -colors 64 $(FLOW_BUILD)/reports/layout.png
	cp $(FLOW_BUILD)/reports/layout.png runs/$(if $(filter btrx40,$(PRODUCT)),btrx40_layout,layout).png

.PHONY: picture
picture: $(FLOW_BUILD)/reports/final.png

# Floorplan of the placed block without wires: cells as a density tint,
# macros by unit and the pins of each interface. FLOORPLAN_ODB may name the
# signed-off database instead, whose wires and fillers are left out too.
FLOORPLAN_ODB ?= $(FLOW_BUILD)/place.odb
FLOORPLAN_MVG  = $(FLOW_BUILD)/reports/floorplan.mvg
# The wider outline of the derivative needs a wider picture for its labels.
FLOORPLAN_WIDTH = $(if $(filter btrx40,$(PRODUCT)),840,800)

FLOORPLAN_PNG  = runs/$(if $(filter btrx40,$(PRODUCT)),btrx40_floorplan,floorplan).png

$(FLOORPLAN_PNG): $(FLOORPLAN_ODB) flow/floorplan_picture.tcl
	mkdir -p $(dir $(FLOORPLAN_MVG))
	PICTURE_WIDTH=$(FLOORPLAN_WIDTH) PICTURE_NAME=$(PRODUCT) PICTURE_ODB=$(abspath $<) PICTURE_MVG=$(abspath $(FLOORPLAN_MVG)) \
	    openroad -no_init -no_splash -threads 1 -exit flow/floorplan_picture.tcl
	convert MVG:$(FLOORPLAN_MVG) +dither -colors 64 PNG8:$@

picture: $(FLOORPLAN_PNG)
