# ============================================================================
# image.mk : layout pictures committed under doc/img
# ============================================================================

IMAGE_TOP_DEF   ?= build/top/final/scrx.def
IMAGE_LANE_LEF  ?= build/lane/abstract/scrx_lane.lef
IMAGE_LEFS      := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef \
                   $(PLATFORM_LEF)/fakeregfile_128x64.lef $(IMAGE_LANE_LEF)

.PHONY: image

# The picture is drawn offscreen and scaled to 800 pixels for the README.
image:
	mkdir -p build/image doc/img
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(IMAGE_TOP_DEF) \
	  IMAGE_RESOLUTION=0.25 IMAGE_PNG=build/image/scrx.png \
	  openroad -exit -no_init -no_splash scripts/layout_image.tcl
	convert build/image/scrx.png -resize 800x doc/img/scrx.png
