# Top of release 1.3 for make

# Release 1.1's function, built again on the frozen floorplan with planned
# buffering, then put through the leakage recovery as release 1.2 was. Every
# stage runs the top's own scripts on the ECO's synthesized netlist and
# constraints and on the recovered tile's views, with the settings of
# flow/dpa_top-area/settings.tcl and the router's settings by stage in the
# tools folder, and keeps its databases and reports under
# build/dpa_top-area/dpa_top/STAGE. The pins are taken from release 1.1's top,
# since the pin placer orders them by the netlist.
AREA_LEVEL := dpa_top-area
area_root := $(BUILD)/$(AREA_LEVEL)
area_stages := $(area_root)/dpa_top
area_final := $(area_root)/final
area_views := $(area_root)/views
area_keep := $(area_root)/keep.txt
area_settings := flow/dpa_top-area/settings.tcl
area_inputs := $(area_settings) flow/dpa_top-area/port_tree.tcl flow/dpa_top-area/config.mk $(AREA_HOOKS)

# Keys
# Placement reads the top's own layout inputs, this build's settings, the
# ECO's netlist and constraints, the recovered tile's views and release 1.1's
# pins; each later stage adds its scripts, as the top's first build does.
area_place_KEY := $(call content_key,$(call layout_inputs,dpa_top) $(area_inputs),$(eco_synth_KEY) $(eco_source_KEY) \
	$(rec_tile_views_KEY) $(eco_final_KEY) $(LAYOUT_THREADS))
area_clock_KEY := $(call content_key,flow/dpa_top/clock.tcl flow/dpa_top/tree_figures.tcl flow/common/figures.tcl \
	flow/dpa_top/config.mk,$(area_place_KEY) $(dpa_top_REPAIR_CORNERS))
area_route_KEY := $(call content_key,flow/common/route.tcl,$(area_clock_KEY))
area_eco_KEY := $(call content_key,flow/dpa_top/eco.tcl,$(area_route_KEY))
area_layout_KEY := $(call content_key,flow/common/finish.tcl,$(area_eco_KEY))
area_final_KEY := $(call content_key,$(rec_scripts) flow/recovery/flat_top_paths.tcl flow/recovery/dpa_top.mk,$(area_layout_KEY) \
	$(rec_tile_final_KEY) $(rec_tile_views_KEY))
area_views_KEY := $(call content_key,flow/common/views.tcl $(wildcard constraints/dpa_top*.sdc),$(area_final_KEY) \
	$(dpa_top_VIEW_CORNERS))
area_stamp = $(area_stages)/$(1)/done-$(area_$(1)_KEY)
area_layout_stamp := $(area_stages)/final/done-$(area_layout_KEY)
area_final_stamp := $(area_final)/done-$(area_final_KEY)
area_views_stamp := $(area_views)/done-$(area_views_KEY)

# $(call area_step,STAGE,SCRIPT,SETTINGS)
define area_step
	@echo "layout of $(AREA_LEVEL): $(1)"
	rm -rf $(area_stages)/$(1) && mkdir -p $(area_stages)/$(1)
	DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(eco_synth)/dpa_top.v \
	SDC=$(eco_constraints)/dpa_top.sdc REPORT_SDC=$(eco_constraints)/dpa_top.func.sdc TILE_VIEWS=$(rec_tile_views) \
	STAGE_ROOT=$(area_root) LEVEL_SETTINGS=$(area_settings) STAGE_HOOKS=$(AREA_HOOKS) $(3) \
	$(LAYOUT_RUN) $(2) 2>&1 | tee $(area_stages)/$(1)/$(1).log
endef

$(call area_stamp,place): | $(call eco_stamp,synth) $(call eco_stamp,source) $(call eco_stamp,final) \
	$(call rec_stamp,$(REC_TILE),views,tile)
	$(call area_step,floorplan,flow/dpa_top/floorplan.tcl,PIN_DEF=$(eco_final)/dpa_top.def)
	$(call area_step,global_place,flow/common/global_place.tcl)
	$(call area_step,place,flow/common/place.tcl)
	DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) REPORT_SDC=$(eco_constraints)/dpa_top.func.sdc \
	TILE_VIEWS=$(rec_tile_views) STAGE_ROOT=$(area_root) LEVEL_SETTINGS=$(area_settings) \
	$(LAYOUT_RUN) flow/common/report.tcl 2>&1 | tee $(area_stages)/place/report.log
	touch $@

$(call area_stamp,clock): | $(call area_stamp,place)
	$(call area_step,clock,flow/dpa_top/clock.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(call area_stamp,route): | $(call area_stamp,clock)
	$(call area_step,route,flow/common/route.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(call area_stamp,eco): | $(call area_stamp,route)
	$(call area_step,eco,flow/dpa_top/eco.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(area_layout_stamp): | $(call area_stamp,eco)
	$(call area_step,final,flow/common/finish.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

# Leakage recovery, as release 1.2's of the top: swaps on the routed top,
# timed with the recovered tile's views, then flat rounds in each mode that
# times functional paths, with the recovered tile, until no round keeps a new
# cell; then the GDS with the recovered tile's merged in
# $(call area_flat_step,MODE,FILE_STEM)
area_flat_step = DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	TOP_NETLIST=$(area_final)/dpa_top.v TOP_SPEF=$(area_final)/dpa_top.spef \
	BLOCK_NETLIST=$(rec_tile_final)/dpa_tile.v BLOCK_SPEF=$(rec_tile_final)/dpa_tile.spef \
	SDC=$(eco_constraints)/dpa_top.$(1).sdc GUARD_PS=$(dpa_top_FLAT_GUARD_PS) FLAT_LIST=$(2)_tile.txt TOP_FLAT_LIST=$(2).txt \
	$(LAYOUT_RUN) flow/recovery/flat_top_paths.tcl > $(2).log 2>&1
$(area_final_stamp): | $(area_layout_stamp) $(call rec_stamp,$(REC_TILE),views,tile)
	@echo "leakage recovery of $(AREA_LEVEL)"
	mkdir -p $(area_root) && rm -f $(area_keep) $(area_root)/flat_* && touch $(area_keep)
	for round in 1 2 3 4 5 6 7 8; do \
	  echo "leakage recovery of $(AREA_LEVEL): round $$round, $$(wc -l < $(area_keep)) cells kept for flat timing"; \
	  $(call recovery_step,dpa_top,$(area_stages)/final,$(area_final),$(eco_constraints)/dpa_top.sdc,TILE_VIEWS=$(rec_tile_views) KEEP_LIST=$(area_keep)); \
	  for mode in $(rec_top_flat_modes); do \
	    ($(call area_flat_step,$$mode,$(area_root)/flat_$${round}_$${mode})) & \
	  done; \
	  wait; \
	  for mode in $(rec_top_flat_modes); do \
	    grep '^flat_top_paths: worst' $(area_root)/flat_$${round}_$$mode.log || exit 1; \
	  done; \
	  before=$$(wc -l < $(area_keep)); \
	  cat $(area_keep) $(foreach mode,$(rec_top_flat_modes),$(area_root)/flat_$${round}_$(mode).txt) \
	    | sed '/^$$/d' | sort -u > $(area_keep).new; \
	  mv $(area_keep).new $(area_keep); \
	  if [ "$$(wc -l < $(area_keep))" -eq "$$before" ]; then break; fi; \
	  if [ $$round -eq 8 ]; then echo "leakage recovery of $(AREA_LEVEL): flat timing still adds cells"; exit 1; fi; \
	done
	cp $(area_keep) $(area_root)/flat_*.log $(area_final)/
	klayout -zz -rd design=dpa_top -rd def_file=$(area_final)/dpa_top.def \
	  -rd gds_file=$(area_final)/dpa_top.gds -rd tech_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(rec_top_lefs)' -rd cell_gds_files='$(stream_cells) $(rec_tile_views)/dpa_tile.gds' \
	  -rd black_boxes='fakeram_256x128 fakeram_256x64 fakeram7_128x64' \
	  -r flow/common/stream_gds.py 2>&1 | tee $(area_final)/stream.log
	test -s $(area_final)/dpa_top.gds
	touch $@

# Views of the new top, each in a session of its own, from the ECO's
# constraints and the recovered tile's views
$(area_views_stamp): | $(area_final_stamp)
	@echo "$(AREA_LEVEL): views"
	rm -rf $(area_views) && mkdir -p $(area_views)
	$(call rec_view_step,dpa_top,$(area_views),$(eco_constraints)/dpa_top.func.sdc,lef,,TILE_VIEWS=$(rec_tile_views))
	$(call rec_view_step,dpa_top,$(area_views),$(eco_constraints)/dpa_top.func.sdc,netlist,,TILE_VIEWS=$(rec_tile_views))
	for corner in $(dpa_top_VIEW_CORNERS); do \
	  $(call rec_view_step,dpa_top,$(area_views),$(eco_constraints)/dpa_top.func.sdc,spef,$$corner,TILE_VIEWS=$(rec_tile_views)); \
	  $(call rec_view_step,dpa_top,$(area_views),$(eco_constraints)/dpa_top.func.sdc,lib,$$corner,TILE_VIEWS=$(rec_tile_views)); \
	done
	cp $(area_final)/dpa_top.gds $(area_final)/dpa_top.def $(area_views)/
	cp $(eco_constraints)/dpa_top*.sdc $(area_views)/
	touch $@

.PHONY: area-place area-clock area-route area-eco area-layout area-top area-views area-picture
area-place: $(call area_stamp,place)
area-clock: $(call area_stamp,clock)
area-route: $(call area_stamp,route)
area-eco: $(call area_stamp,eco)
area-layout: $(area_layout_stamp)
area-top: $(area_final_stamp)
area-views: $(area_views_stamp)
	@echo "views of $(AREA_LEVEL) are current in $(area_views)"

# Pictures of the placed and final layouts, and of the final threshold flavours
area-picture: | $(area_final_stamp)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) MACRO_LEFS='$(rec_picture_macros)' \
	LAYOUT_DEF=$(area_final)/dpa_top.def PICTURE=$(area_final)/dpa_top.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LAYERS="$(PICTURE_LAYERS)" \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee $(area_final)/picture.log
	test -s $(area_final)/dpa_top.png
	$(call vt_picture,$(area_final)/dpa_top.def,$(area_final)/dpa_top_vt.png,$(rec_picture_macros))
