# Leakage recovery stages for make

# Release 1.1's routed tile and top stay as they are. The recovery swaps cells
# of copies of their final databases to higher threshold flavours where the
# slack allows it. Placement and wires stay, so only the masters, the GDS and
# the timing views change.
REC_TILE := dpa_tile-rec
REC_TOP := dpa_top-rec
rec_tile_final := $(BUILD)/$(REC_TILE)/final
rec_tile_views := $(BUILD)/$(REC_TILE)/views
rec_top_final := $(BUILD)/$(REC_TOP)/final
rec_top_views := $(BUILD)/$(REC_TOP)/views

# Guard bands and hold loss of each level
include flow/recovery/dpa_tile.mk flow/recovery/dpa_top.mk

# Keys
rec_scripts := flow/recovery/leakage_recovery.tcl flow/recovery/flat_paths.tcl flow/common/figures.tcl \
	flow/common/stream_gds.py flow/recovery/config.mk
rec_tile_final_KEY := $(call content_key,$(rec_scripts) flow/recovery/dpa_tile.mk,$(dpa_tile_final_KEY) $(eco_final_KEY) \
	$(dpa_tile_REPAIR_CORNERS) $(LAYOUT_THREADS))
rec_tile_views_KEY := $(call content_key,flow/common/views.tcl $(wildcard constraints/dpa_tile*.sdc),$(rec_tile_final_KEY) \
	$(dpa_tile_VIEW_CORNERS))
rec_top_final_KEY := $(call content_key,$(rec_scripts) flow/recovery/flat_top_paths.tcl flow/recovery/dpa_top.mk,$(eco_final_KEY) $(rec_tile_views_KEY) \
	$(dpa_top_REPAIR_CORNERS) $(LAYOUT_THREADS))
rec_top_views_KEY := $(call content_key,flow/common/views.tcl $(wildcard constraints/dpa_top*.sdc),$(rec_top_final_KEY) \
	$(dpa_top_VIEW_CORNERS))
rec_stamp = $(BUILD)/$(1)/$(2)/done-$(rec_$(3)_$(2)_KEY)

# $(call recovery_step,LEVEL,START_FOLDER,FINAL_FOLDER,SDC,SETTINGS)
recovery_step = rm -rf $(3) && mkdir -p $(3) && \
	DESIGN=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) CORNERS='$($(1)_REPAIR_CORNERS)' \
	START_DB=$(2)/$(1).odb START_SPEF=$(2)/$(1).spef SDC=$(4) RECOVERY_DIR=$(3) $($(1)_RECOVERY) $(5) \
	$(LAYOUT_RUN) flow/recovery/leakage_recovery.tcl 2>&1 | tee $(3)/recovery.log

# Tile: swaps on release 1.1's routed tile, then its GDS
# The block is then timed flat with the recovered tile in every copy and
# release 1.1's top, and the tile cells on flat paths under the guard band
# keep their masters in the next round, until no round adds one.
rec_keep := $(BUILD)/$(REC_TILE)/keep.txt
rec_flat_step = DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	TOP_NETLIST=$(eco_final)/dpa_top.v TOP_SPEF=$(eco_final)/dpa_top.spef \
	BLOCK_NETLIST=$(rec_tile_final)/dpa_tile.v BLOCK_SPEF=$(rec_tile_final)/dpa_tile.spef \
	SDC=$(eco_constraints)/dpa_top.func.sdc $(dpa_tile_RECOVERY) FLAT_LIST=$(1) \
	$(LAYOUT_RUN) flow/recovery/flat_paths.tcl 2>&1 | tee $(2)
$(call rec_stamp,$(REC_TILE),final,tile): | $(call stage_stamp,dpa_tile,final) $(call eco_stamp,final)
	@echo "leakage recovery of dpa_tile"
	mkdir -p $(BUILD)/$(REC_TILE) && rm -f $(rec_keep) && touch $(rec_keep)
	for round in 1 2 3 4 5 6 7 8; do \
	  echo "leakage recovery of dpa_tile: round $$round, $$(wc -l < $(rec_keep)) cells kept for flat timing"; \
	  $(call recovery_step,dpa_tile,$(BUILD)/dpa_tile/final,$(rec_tile_final),constraints/dpa_tile.sdc,KEEP_LIST=$(rec_keep)); \
	  $(call rec_flat_step,$(BUILD)/$(REC_TILE)/flat_$$round.txt,$(BUILD)/$(REC_TILE)/flat_$$round.log); \
	  grep -q '^flat_paths: worst' $(BUILD)/$(REC_TILE)/flat_$$round.log; \
	  before=$$(wc -l < $(rec_keep)); \
	  cat $(rec_keep) $(BUILD)/$(REC_TILE)/flat_$$round.txt | sed '/^$$/d' | sort -u > $(rec_keep).new; \
	  mv $(rec_keep).new $(rec_keep); \
	  if [ "$$(wc -l < $(rec_keep))" -eq "$$before" ]; then break; fi; \
	  if [ $$round -eq 8 ]; then echo "leakage recovery of dpa_tile: flat timing still adds cells"; exit 1; fi; \
	done
	cp $(rec_keep) $(BUILD)/$(REC_TILE)/flat_*.log $(rec_tile_final)/
	klayout -zz -rd design=dpa_tile -rd def_file=$(rec_tile_final)/dpa_tile.def \
	  -rd gds_file=$(rec_tile_final)/dpa_tile.gds -rd tech_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(stream_lefs)' -rd cell_gds_files='$(stream_cells)' \
	  -r flow/common/stream_gds.py 2>&1 | tee $(rec_tile_final)/stream.log
	test -s $(rec_tile_final)/dpa_tile.gds
	touch $@

# Tile views, each in a session of its own
# The view script reads a stage of the tile's own folder, so the recovered
# database is named from there.
# $(call rec_view_step,LEVEL,FOLDER,SDC,VIEW,CORNER,SETTINGS)
rec_view_step = DESIGN=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC=$(3) \
	VIEW_STAGE=../$(notdir $(patsubst %/,%,$(dir $(2))))/final VIEW_DIR=$(2) VIEW=$(4) $(if $(5),CORNER=$(5)) $(6) \
	$(LAYOUT_RUN) flow/common/views.tcl 2>&1 | tee $(2)/$(4)$(if $(5),_$(5)).log
$(call rec_stamp,$(REC_TILE),views,tile): | $(call rec_stamp,$(REC_TILE),final,tile)
	@echo "leakage recovery of dpa_tile: views"
	rm -rf $(rec_tile_views) && mkdir -p $(rec_tile_views)
	$(call rec_view_step,dpa_tile,$(rec_tile_views),constraints/dpa_tile.func.sdc,lef)
	$(call rec_view_step,dpa_tile,$(rec_tile_views),constraints/dpa_tile.func.sdc,netlist)
	for corner in $(dpa_tile_VIEW_CORNERS); do \
	  $(call rec_view_step,dpa_tile,$(rec_tile_views),constraints/dpa_tile.func.sdc,spef,$$corner); \
	  $(call rec_view_step,dpa_tile,$(rec_tile_views),constraints/dpa_tile.func.sdc,lib,$$corner); \
	done
	cp $(rec_tile_final)/dpa_tile.gds $(rec_tile_final)/dpa_tile.def $(rec_tile_views)/
	cp $(wildcard constraints/dpa_tile*.sdc) $(rec_tile_views)/
	touch $@

# Top: swaps on release 1.1's routed top, timed with the recovered tile's
# views, then its GDS with the recovered tile's merged in
# The block is then timed flat in each mode that times functional paths, with
# the recovered top and tile, and the top cells on flat paths under the flat
# guard band keep their masters in the next round, until no round adds one.
rec_top_lefs = $(stream_lefs) $(addprefix $(LAYOUT_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef \
	fakeram7_128x64.lef) $(abspath $(rec_tile_views)/dpa_tile.lef)
rec_top_keep := $(BUILD)/$(REC_TOP)/keep.txt
rec_top_flat_modes := func capture
# $(call rec_top_flat_step,MODE,FILE_STEM)
rec_top_flat_step = DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	TOP_NETLIST=$(rec_top_final)/dpa_top.v TOP_SPEF=$(rec_top_final)/dpa_top.spef \
	BLOCK_NETLIST=$(rec_tile_final)/dpa_tile.v BLOCK_SPEF=$(rec_tile_final)/dpa_tile.spef \
	SDC=$(eco_constraints)/dpa_top.$(1).sdc GUARD_PS=$(dpa_top_FLAT_GUARD_PS) FLAT_LIST=$(2)_tile.txt TOP_FLAT_LIST=$(2).txt \
	$(LAYOUT_RUN) flow/recovery/flat_top_paths.tcl > $(2).log 2>&1
$(call rec_stamp,$(REC_TOP),final,top): | $(call eco_stamp,final) $(call rec_stamp,$(REC_TILE),views,tile)
	@echo "leakage recovery of dpa_top"
	mkdir -p $(BUILD)/$(REC_TOP) && rm -f $(rec_top_keep) $(BUILD)/$(REC_TOP)/flat_* && touch $(rec_top_keep)
	for round in 1 2 3 4 5 6 7 8; do \
	  echo "leakage recovery of dpa_top: round $$round, $$(wc -l < $(rec_top_keep)) cells kept for flat timing"; \
	  $(call recovery_step,dpa_top,$(eco_final),$(rec_top_final),$(eco_constraints)/dpa_top.sdc,TILE_VIEWS=$(rec_tile_views) KEEP_LIST=$(rec_top_keep)); \
	  for mode in $(rec_top_flat_modes); do \
	    ($(call rec_top_flat_step,$$mode,$(BUILD)/$(REC_TOP)/flat_$${round}_$${mode})) & \
	  done; \
	  wait; \
	  for mode in $(rec_top_flat_modes); do \
	    grep '^flat_top_paths: worst' $(BUILD)/$(REC_TOP)/flat_$${round}_$$mode.log || exit 1; \
	  done; \
	  before=$$(wc -l < $(rec_top_keep)); \
	  cat $(rec_top_keep) $(foreach mode,$(rec_top_flat_modes),$(BUILD)/$(REC_TOP)/flat_$${round}_$(mode).txt) \
	    | sed '/^$$/d' | sort -u > $(rec_top_keep).new; \
	  mv $(rec_top_keep).new $(rec_top_keep); \
	  if [ "$$(wc -l < $(rec_top_keep))" -eq "$$before" ]; then break; fi; \
	  if [ $$round -eq 8 ]; then echo "leakage recovery of dpa_top: flat timing still adds cells"; exit 1; fi; \
	done
	cp $(rec_top_keep) $(BUILD)/$(REC_TOP)/flat_*.log $(rec_top_final)/
	klayout -zz -rd design=dpa_top -rd def_file=$(rec_top_final)/dpa_top.def \
	  -rd gds_file=$(rec_top_final)/dpa_top.gds -rd tech_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(rec_top_lefs)' -rd cell_gds_files='$(stream_cells) $(rec_tile_views)/dpa_tile.gds' \
	  -rd black_boxes='fakeram_256x128 fakeram_256x64 fakeram7_128x64' \
	  -r flow/common/stream_gds.py 2>&1 | tee $(rec_top_final)/stream.log
	test -s $(rec_top_final)/dpa_top.gds
	touch $@

# Top views, from the ECO's constraints and the recovered tile's views
$(call rec_stamp,$(REC_TOP),views,top): | $(call rec_stamp,$(REC_TOP),final,top)
	@echo "leakage recovery of dpa_top: views"
	rm -rf $(rec_top_views) && mkdir -p $(rec_top_views)
	$(call rec_view_step,dpa_top,$(rec_top_views),$(eco_constraints)/dpa_top.func.sdc,lef,,TILE_VIEWS=$(rec_tile_views))
	$(call rec_view_step,dpa_top,$(rec_top_views),$(eco_constraints)/dpa_top.func.sdc,netlist,,TILE_VIEWS=$(rec_tile_views))
	for corner in $(dpa_top_VIEW_CORNERS); do \
	  $(call rec_view_step,dpa_top,$(rec_top_views),$(eco_constraints)/dpa_top.func.sdc,spef,$$corner,TILE_VIEWS=$(rec_tile_views)); \
	  $(call rec_view_step,dpa_top,$(rec_top_views),$(eco_constraints)/dpa_top.func.sdc,lib,$$corner,TILE_VIEWS=$(rec_tile_views)); \
	done
	cp $(rec_top_final)/dpa_top.gds $(rec_top_final)/dpa_top.def $(rec_top_views)/
	cp $(eco_constraints)/dpa_top*.sdc $(rec_top_views)/
	touch $@

.PHONY: rec-tile rec-tile-views rec-top rec-top-views
rec-tile: $(call rec_stamp,$(REC_TILE),final,tile)
rec-tile-views: $(call rec_stamp,$(REC_TILE),views,tile)
	@echo "recovered tile views are current in $(rec_tile_views)"
rec-top: $(call rec_stamp,$(REC_TOP),final,top)
rec-top-views: $(call rec_stamp,$(REC_TOP),views,top)
	@echo "recovered top views are current in $(rec_top_views)"

# Pictures of the threshold flavours of both levels, before and after the recovery
# $(call vt_picture,DEF,PICTURE,MACRO_LEFS)
vt_picture_lefs = $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
vt_picture = $(or $(PYTHON_EXE),python3) scripts/vt_picture.py --def $(1) --picture $(2) --width $(PICTURE_WIDTH) \
	--lef $(vt_picture_lefs) $(3)
rec_picture_macros = $(addprefix $(LAYOUT_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef) \
	$(rec_tile_views)/dpa_tile.lef
.PHONY: rec-picture
rec-picture: | $(call rec_stamp,$(REC_TILE),views,tile) $(call rec_stamp,$(REC_TOP),final,top)
	$(call vt_picture,$(BUILD)/dpa_tile/final/dpa_tile.def,$(rec_tile_final)/dpa_tile_start_vt.png)
	$(call vt_picture,$(rec_tile_final)/dpa_tile.def,$(rec_tile_final)/dpa_tile_vt.png)
	$(call vt_picture,$(eco_final)/dpa_top.def,$(rec_top_final)/dpa_top_start_vt.png,$(rec_picture_macros))
	$(call vt_picture,$(rec_top_final)/dpa_top.def,$(rec_top_final)/dpa_top_vt.png,$(rec_picture_macros))
