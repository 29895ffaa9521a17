# Floorplan pictures for the documents

PICTURE_BUILD ?= build/pictures
FLOORPLAN_SCRIPT := flow/lib/floorplan_picture.tcl

.PHONY: floorplan-images

# Draw one level: level, placed DEF, block views, picture name
# The GUI returns status 0 even after a failure, so the picture is drawn in
# the build folder and copied to doc/images only once it exists.
define draw_floorplan
	@for file in $(2) $(3); do \
	  test -f $$file || { echo "floorplan-images: $$file is missing, so that level must be placed first"; exit 1; }; \
	done
	rm -f $(PICTURE_BUILD)/$(4).png
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$(2) BLOCK_LEFS="$(3)" PNG=$(PICTURE_BUILD)/$(4).png \
	  timeout 300 openroad -gui -no_splash -threads 2 $(FLOORPLAN_SCRIPT) > $(PICTURE_BUILD)/$(4).log 2>&1 \
	  || (tail -20 $(PICTURE_BUILD)/$(4).log; exit 1)
	grep 'floorplan picture' $(PICTURE_BUILD)/$(4).log
	@test -s $(PICTURE_BUILD)/$(4).png || (echo "floorplan-images: $(4).png was not drawn, see $(PICTURE_BUILD)/$(4).log"; exit 1)
	cp $(PICTURE_BUILD)/$(4).png doc/images/$(4).png
endef

# Both levels from their placed DEFs
# The DEFs are not prerequisites, because make would rebuild both layouts
# whenever a source or a flow script is newer than them.
floorplan-images: $(FLOORPLAN_SCRIPT) flow/platform.tcl
	mkdir -p $(PICTURE_BUILD) doc/images
	$(call draw_floorplan,engine,$(ENGINE_BUILD)/3_place.def,$(PARTITION_LEF),engine_floorplan)
	$(call draw_floorplan,partition,$(PARTITION_BUILD)/3_place.def,,partition_floorplan)
