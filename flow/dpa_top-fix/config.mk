# Top of release 1.4 for make

# Release 1.3's top with three faults mended, built again by release 1.3's
# stages and settings. The RTL and constraints are release 1.1's patched copy
# with the patches of eco/release-1.4 on top: A buffers close when their last
# beat leaves the fill port's head, and scan shift times clk and pclk as one
# clock. Stages keep their databases and reports under
# build/dpa_top-fix/dpa_top/STAGE, and the pins are release 1.1's, as in
# release 1.3.
FIX_LEVEL := dpa_top-fix
fix_root := $(BUILD)/$(FIX_LEVEL)
fix_patches := $(sort $(wildcard eco/release-1.4/*.patch))
fix_design_patches := $(filter-out %_bench.patch,$(fix_patches))
fix_source := $(fix_root)/source
fix_synth := $(fix_root)/synth
fix_stages := $(fix_root)/dpa_top
fix_final := $(fix_root)/final
fix_views := $(fix_root)/views
fix_keep := $(fix_root)/keep.txt
fix_constraints := $(fix_source)/constraints
fix_inputs := $(area_inputs) flow/dpa_top-fix/config.mk

# Keys
# The copy reads release 1.1's patches and this release's. The synthesis key
# reads the patches of RTL and constraints, so the layout, which reads release
# 1.3's inputs with this netlist and these constraints, follows it and not a
# change of the testbench.
fix_source_KEY := $(call content_key,$(eco_patches) $(fix_patches) $(eco_copied),)
fix_synth_KEY := $(call content_key,$(eco_design_patches) $(fix_design_patches) $(call synth_inputs,dpa_top),\
	$(call synth_settings,dpa_top))
fix_place_KEY := $(call content_key,$(call layout_inputs,dpa_top) $(fix_inputs),$(fix_synth_KEY) \
	$(rec_tile_views_KEY) $(eco_final_KEY) $(LAYOUT_THREADS))
fix_clock_KEY := $(call content_key,flow/dpa_top/clock.tcl flow/dpa_top/tree_figures.tcl flow/common/figures.tcl \
	flow/dpa_top/config.mk,$(fix_place_KEY) $(dpa_top_REPAIR_CORNERS))
fix_route_KEY := $(call content_key,flow/common/route.tcl,$(fix_clock_KEY))
fix_eco_KEY := $(call content_key,flow/dpa_top/eco.tcl,$(fix_route_KEY))
fix_layout_KEY := $(call content_key,flow/common/finish.tcl,$(fix_eco_KEY))
fix_final_KEY := $(call content_key,$(rec_scripts) flow/recovery/flat_top_paths.tcl flow/recovery/dpa_top.mk,$(fix_layout_KEY) \
	$(rec_tile_final_KEY) $(rec_tile_views_KEY))
fix_views_KEY := $(call content_key,flow/common/views.tcl,$(fix_final_KEY) $(dpa_top_VIEW_CORNERS))
fix_stamp = $(fix_stages)/$(1)/done-$(fix_$(1)_KEY)
fix_source_stamp := $(fix_source)/done-$(fix_source_KEY)
fix_synth_stamp := $(fix_synth)/done-$(fix_synth_KEY)
fix_layout_stamp := $(fix_stages)/final/done-$(fix_layout_KEY)
fix_final_stamp := $(fix_final)/done-$(fix_final_KEY)
fix_views_stamp := $(fix_views)/done-$(fix_views_KEY)

# Patched copy of the sources
$(fix_source_stamp):
	@echo "$(FIX_LEVEL): patching a copy of the sources"
	rm -rf $(fix_source) && mkdir -p $(fix_source)
	cp -r rtl tb tests constraints $(fix_source)/
	for patch in $(eco_patches) $(fix_patches); do \
	  echo "$(FIX_LEVEL): applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(fix_source) < $$patch; \
	done
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
$(fix_synth_stamp): RTL_DIR := $(fix_source)/rtl
$(fix_synth_stamp): | $(fix_source_stamp)
	@echo "$(FIX_LEVEL): synthesis of the patched RTL"
	$(call synth_recipe,dpa_top,$(fix_synth),,constraints/dpa_top.func.sdc)
	touch $@

# $(call fix_step,STAGE,SCRIPT,SETTINGS)
define fix_step
	@echo "layout of $(FIX_LEVEL): $(1)"
	rm -rf $(fix_stages)/$(1) && mkdir -p $(fix_stages)/$(1)
	DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(fix_synth)/dpa_top.v \
	SDC=$(fix_constraints)/dpa_top.sdc REPORT_SDC=$(fix_constraints)/dpa_top.func.sdc TILE_VIEWS=$(rec_tile_views) \
	STAGE_ROOT=$(fix_root) LEVEL_SETTINGS=$(area_settings) STAGE_HOOKS=$(AREA_HOOKS) $(3) \
	$(LAYOUT_RUN) $(2) 2>&1 | tee $(fix_stages)/$(1)/$(1).log
endef

$(call fix_stamp,place): | $(fix_synth_stamp) $(fix_source_stamp) $(call eco_stamp,final) \
	$(call rec_stamp,$(REC_TILE),views,tile)
	$(call fix_step,floorplan,flow/dpa_top/floorplan.tcl,PIN_DEF=$(eco_final)/dpa_top.def)
	$(call fix_step,global_place,flow/common/global_place.tcl)
	$(call fix_step,place,flow/common/place.tcl)
	DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) REPORT_SDC=$(fix_constraints)/dpa_top.func.sdc \
	TILE_VIEWS=$(rec_tile_views) STAGE_ROOT=$(fix_root) LEVEL_SETTINGS=$(area_settings) \
	$(LAYOUT_RUN) flow/common/report.tcl 2>&1 | tee $(fix_stages)/place/report.log
	touch $@

$(call fix_stamp,clock): | $(call fix_stamp,place)
	$(call fix_step,clock,flow/dpa_top/clock.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(call fix_stamp,route): | $(call fix_stamp,clock)
	$(call fix_step,route,flow/common/route.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(call fix_stamp,eco): | $(call fix_stamp,route)
	$(call fix_step,eco,flow/dpa_top/eco.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

$(fix_layout_stamp): | $(call fix_stamp,eco)
	$(call fix_step,final,flow/common/finish.tcl,CORNERS='$(dpa_top_REPAIR_CORNERS)')
	touch $@

# Leakage recovery, as release 1.3's
# $(call fix_flat_step,MODE,FILE_STEM)
fix_flat_step = DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	TOP_NETLIST=$(fix_final)/dpa_top.v TOP_SPEF=$(fix_final)/dpa_top.spef \
	BLOCK_NETLIST=$(rec_tile_final)/dpa_tile.v BLOCK_SPEF=$(rec_tile_final)/dpa_tile.spef \
	SDC=$(fix_constraints)/dpa_top.$(1).sdc GUARD_PS=$(dpa_top_FLAT_GUARD_PS) FLAT_LIST=$(2)_tile.txt TOP_FLAT_LIST=$(2).txt \
	$(LAYOUT_RUN) flow/recovery/flat_top_paths.tcl > $(2).log 2>&1
$(fix_final_stamp): | $(fix_layout_stamp) $(call rec_stamp,$(REC_TILE),views,tile)
	@echo "leakage recovery of $(FIX_LEVEL)"
	mkdir -p $(fix_root) && rm -f $(fix_keep) $(fix_root)/flat_* && touch $(fix_keep)
	for round in 1 2 3 4 5 6 7 8; do \
	  echo "leakage recovery of $(FIX_LEVEL): round $$round, $$(wc -l < $(fix_keep)) cells kept for flat timing"; \
	  $(call recovery_step,dpa_top,$(fix_stages)/final,$(fix_final),$(fix_constraints)/dpa_top.sdc,TILE_VIEWS=$(rec_tile_views) KEEP_LIST=$(fix_keep)); \
	  for mode in $(rec_top_flat_modes); do \
	    ($(call fix_flat_step,$$mode,$(fix_root)/flat_$${round}_$${mode})) & \
	  done; \
	  wait; \
	  for mode in $(rec_top_flat_modes); do \
	    grep '^flat_top_paths: worst' $(fix_root)/flat_$${round}_$$mode.log || exit 1; \
	  done; \
	  before=$$(wc -l < $(fix_keep)); \
	  cat $(fix_keep) $(foreach mode,$(rec_top_flat_modes),$(fix_root)/flat_$${round}_$(mode).txt) \
	    | sed '/^$$/d' | sort -u > $(fix_keep).new; \
	  mv $(fix_keep).new $(fix_keep); \
	  if [ "$$(wc -l < $(fix_keep))" -eq "$$before" ]; then break; fi; \
	  if [ $$round -eq 8 ]; then echo "leakage recovery of $(FIX_LEVEL): flat timing still adds cells"; exit 1; fi; \
	done
	cp $(fix_keep) $(fix_root)/flat_*.log $(fix_final)/
	klayout -zz -rd design=dpa_top -rd def_file=$(fix_final)/dpa_top.def \
	  -rd gds_file=$(fix_final)/dpa_top.gds -rd tech_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(rec_top_lefs)' -rd cell_gds_files='$(stream_cells) $(rec_tile_views)/dpa_tile.gds' \
	  -rd black_boxes='fakeram_256x128 fakeram_256x64 fakeram7_128x64' \
	  -r flow/common/stream_gds.py 2>&1 | tee $(fix_final)/stream.log
	test -s $(fix_final)/dpa_top.gds
	touch $@

# Views, each in a session of its own, from the patched constraints and the
# recovered tile's views
$(fix_views_stamp): | $(fix_final_stamp)
	@echo "$(FIX_LEVEL): views"
	rm -rf $(fix_views) && mkdir -p $(fix_views)
	$(call rec_view_step,dpa_top,$(fix_views),$(fix_constraints)/dpa_top.func.sdc,lef,,TILE_VIEWS=$(rec_tile_views))
	$(call rec_view_step,dpa_top,$(fix_views),$(fix_constraints)/dpa_top.func.sdc,netlist,,TILE_VIEWS=$(rec_tile_views))
	for corner in $(dpa_top_VIEW_CORNERS); do \
	  $(call rec_view_step,dpa_top,$(fix_views),$(fix_constraints)/dpa_top.func.sdc,spef,$$corner,TILE_VIEWS=$(rec_tile_views)); \
	  $(call rec_view_step,dpa_top,$(fix_views),$(fix_constraints)/dpa_top.func.sdc,lib,$$corner,TILE_VIEWS=$(rec_tile_views)); \
	done
	cp $(fix_final)/dpa_top.gds $(fix_final)/dpa_top.def $(fix_views)/
	cp $(fix_constraints)/dpa_top*.sdc $(fix_views)/
	touch $@

.PHONY: fix-source fix-synth fix-place fix-clock fix-route fix-eco fix-layout fix-top fix-views fix-picture sim-fix
fix-source: $(fix_source_stamp)
fix-synth: $(fix_synth_stamp)
	@cat $(fix_synth)/counts.txt
fix-place: $(call fix_stamp,place)
fix-clock: $(call fix_stamp,clock)
fix-route: $(call fix_stamp,route)
fix-eco: $(call fix_stamp,eco)
fix-layout: $(fix_layout_stamp)
fix-top: $(fix_final_stamp)
fix-views: $(fix_views_stamp)
	@echo "views of $(FIX_LEVEL) are current in $(fix_views)"

# The testbench's runs on the patched copy
sim-fix: $(fix_source_stamp)
	python3 tb/run.py --design eco/release-1.4/dpa_top.json --signoff signoff/dpa_top-fix.toml --out build/tb-fix

# Pictures of the final layout and of its threshold flavours
fix-picture: | $(fix_final_stamp)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) MACRO_LEFS='$(rec_picture_macros)' \
	LAYOUT_DEF=$(fix_final)/dpa_top.def PICTURE=$(fix_final)/dpa_top.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LAYERS="$(PICTURE_LAYERS)" \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee $(fix_final)/picture.log
	test -s $(fix_final)/dpa_top.png
	$(call vt_picture,$(fix_final)/dpa_top.def,$(fix_final)/dpa_top_vt.png,$(rec_picture_macros))
