# Top layout stages for make

# Corners loaded together for repair, and those that get a timing view
dpa_top_REPAIR_CORNERS := SS FF
dpa_top_VIEW_CORNERS := SS FF TT

# Keys
# The tile's views enter the top's placement key, so the final stage, which
# merges the tile's GDS, has them too. This file holds the recipes from the
# clock tree on and is read by that stage's key.
dpa_top_clock_KEY := $(call content_key,flow/dpa_top/clock.tcl flow/dpa_top/tree_figures.tcl flow/common/figures.tcl \
	flow/dpa_top/config.mk,$(dpa_top_LAYOUT_KEY) \
	$(dpa_top_REPAIR_CORNERS))
dpa_top_route_KEY := $(call content_key,flow/common/route.tcl,$(dpa_top_clock_KEY))
dpa_top_eco_KEY := $(call content_key,flow/dpa_top/eco.tcl flow/dpa_top/tree_figures.tcl,$(dpa_top_route_KEY))
dpa_top_final_KEY := $(call content_key,flow/common/finish.tcl flow/common/stream_gds.py,$(dpa_top_eco_KEY))
dpa_top_views_KEY := $(call content_key,flow/common/views.tcl $(wildcard constraints/dpa_top*.sdc),$(dpa_top_final_KEY) \
	$(dpa_top_VIEW_CORNERS))

# Clock tree, routing and ECO
$(call stage_stamp,dpa_top,clock): | $(call layout_stamp,dpa_top,place)
	$(call layout_step,dpa_top,clock,flow/dpa_top/clock.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(call stage_stamp,dpa_top,route): | $(call stage_stamp,dpa_top,clock)
	$(call layout_step,dpa_top,route,flow/common/route.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(call stage_stamp,dpa_top,eco): | $(call stage_stamp,dpa_top,route)
	$(call layout_step,dpa_top,eco,flow/dpa_top/eco.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

# Final database and GDS, with the tile's own GDS merged in
# The SRAMs have no layout in the kit and stay as empty cells. KLayout reads a
# relative LEF path from the DEF's folder, so the tile's LEF is named in full:
# not found, it became an empty macro, and each flipped tile was streamed over
# the band.
top_stream_lefs = $(stream_lefs) $(addprefix $(LAYOUT_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef \
	fakeram7_128x64.lef) $(abspath $(tile_views)/dpa_tile.lef)
$(call stage_stamp,dpa_top,final): | $(call stage_stamp,dpa_top,eco) $(call stage_stamp,dpa_tile,views)
	$(call layout_step,dpa_top,final,flow/common/finish.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	klayout -zz -rd design=dpa_top -rd def_file=$(BUILD)/dpa_top/final/dpa_top.def \
	  -rd gds_file=$(BUILD)/dpa_top/final/dpa_top.gds -rd tech_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(top_stream_lefs)' -rd cell_gds_files='$(stream_cells) $(tile_views)/dpa_tile.gds' \
	  -rd black_boxes='fakeram_256x128 fakeram_256x64 fakeram7_128x64' \
	  -r flow/common/stream_gds.py 2>&1 | tee $(BUILD)/dpa_top/final/stream.log
	test -s $(BUILD)/dpa_top/final/dpa_top.gds
	touch $@

# Hand-off views, each in a session of its own
# Every corner's SPEF comes before its Liberty view, which reads it.
top_views := $(BUILD)/dpa_top/views
$(call stage_stamp,dpa_top,views): | $(call stage_stamp,dpa_top,final)
	@echo "layout of dpa_top: views"
	rm -rf $(top_views) && mkdir -p $(top_views)
	$(call view_step,dpa_top,final,$(top_views),lef)
	$(call view_step,dpa_top,final,$(top_views),netlist)
	for corner in $(dpa_top_VIEW_CORNERS); do \
	  $(call view_step,dpa_top,final,$(top_views),spef,$$corner); \
	  $(call view_step,dpa_top,final,$(top_views),lib,$$corner); \
	done
	cp $(BUILD)/dpa_top/final/dpa_top.gds $(BUILD)/dpa_top/final/dpa_top.def $(top_views)/
	cp $(wildcard constraints/dpa_top*.sdc) $(top_views)/
	touch $@

.PHONY: top-clock top-route top-eco top-final top-views top-picture
top-clock: $(call stage_stamp,dpa_top,clock)
top-route: $(call stage_stamp,dpa_top,route)
top-eco: $(call stage_stamp,dpa_top,eco)
top-final: $(call stage_stamp,dpa_top,final)
top-views: $(call stage_stamp,dpa_top,views)
	@echo "top views are current in $(top_views)"
	@ls $(top_views)

top-picture: $(call stage_stamp,dpa_top,final)
	$(call layout_picture,dpa_top,final)
