# Layout

LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= $(THREADS)
LAYOUT_STAGES := floorplan global_place place clock route eco final
include flow/dpa_tile/config.mk
PICTURE_WIDTH ?= 800
PICTURE_LAYERS ?=
layout_macro_lefs := $(addprefix $(LAYOUT_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef) \
	$(BUILD)/dpa_tile/views/dpa_tile.lef

# Keys
# A level's placement is redone when its netlist, constraints or scripts
# change. Each stage after placement adds its own scripts to the key of the
# stage before it, so that a change there redoes that stage and the later ones
# only. The top also follows the routed tile's views.
late_scripts := flow/common/figures.tcl flow/common/route.tcl flow/common/finish.tcl flow/common/views.tcl \
	flow/common/stream_gds.py flow/dpa_top/tree_figures.tcl \
	$(foreach level,$(LEVELS),flow/$(level)/clock.tcl flow/$(level)/eco.tcl)
layout_inputs = $(filter-out $(late_scripts),$(wildcard flow/common/*.tcl flow/$(1)/*.tcl)) \
	$(wildcard constraints/$(1).sdc constraints/$(1).func.sdc) flow/layout.mk $(TOOLS_DIR)/tools.mk
dpa_tile_LAYOUT_KEY := $(call content_key,$(call layout_inputs,dpa_tile),$(dpa_tile_SYNTH_KEY) $(LAYOUT_THREADS))
dpa_tile_abstract_KEY := $(call content_key,flow/common/views.tcl flow/common/figures.tcl,$(dpa_tile_LAYOUT_KEY) \
	$(dpa_tile_VIEW_CORNERS))
dpa_tile_clock_KEY := $(call content_key,flow/dpa_tile/clock.tcl flow/common/figures.tcl,$(dpa_tile_LAYOUT_KEY) \
	$(dpa_tile_REPAIR_CORNERS))
dpa_tile_route_KEY := $(call content_key,flow/common/route.tcl,$(dpa_tile_clock_KEY))
dpa_tile_eco_KEY := $(call content_key,flow/dpa_tile/eco.tcl,$(dpa_tile_route_KEY))
dpa_tile_final_KEY := $(call content_key,flow/common/finish.tcl flow/common/stream_gds.py,$(dpa_tile_eco_KEY))
dpa_tile_views_KEY := $(call content_key,flow/common/views.tcl $(wildcard constraints/dpa_tile*.sdc),$(dpa_tile_final_KEY) \
	$(dpa_tile_VIEW_CORNERS))
dpa_top_LAYOUT_KEY := $(call content_key,$(call layout_inputs,dpa_top),$(dpa_top_SYNTH_KEY) $(dpa_tile_views_KEY) \
	$(LAYOUT_THREADS))
layout_stamp = $(BUILD)/$(1)/$(2)/done-$($(1)_LAYOUT_KEY)
stage_stamp = $(BUILD)/$(1)/$(2)/done-$($(1)_$(2)_KEY)

# $(call layout_step,LEVEL,STAGE,SCRIPT,SETTINGS)
define layout_step
	@echo "layout of $(1): $(2)"
	rm -rf $(BUILD)/$(1)/$(2) && mkdir -p $(BUILD)/$(1)/$(2)
	DESIGN=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(call synth_folder,$(1))/$(1).v SDC=constraints/$(1).sdc REPORT_SDC=constraints/$(1).func.sdc $(4) \
	$(LAYOUT_RUN) $(3) 2>&1 | tee $(BUILD)/$(1)/$(2)/$(2).log
endef

define layout_rules
$(call layout_stamp,$(1),floorplan): | $(call synth_stamp,$(1)) $(2)
	$(call layout_step,$(1),floorplan,flow/$(1)/floorplan.tcl)
	touch $$@

$(call layout_stamp,$(1),global_place): | $(call layout_stamp,$(1),floorplan)
	$(call layout_step,$(1),global_place,flow/common/global_place.tcl)
	touch $$@

$(call layout_stamp,$(1),place): | $(call layout_stamp,$(1),global_place)
	$(call layout_step,$(1),place,flow/common/place.tcl)
	DESIGN=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	REPORT_SDC=constraints/$(1).func.sdc $(LAYOUT_RUN) flow/common/report.tcl 2>&1 | tee $(BUILD)/$(1)/place/report.log
	touch $$@
endef
$(eval $(call layout_rules,dpa_tile))
$(eval $(call layout_rules,dpa_top,$(call stage_stamp,dpa_tile,views)))

# $(call view_step,LEVEL,STAGE,FOLDER,VIEW,CORNER)
view_step = DESIGN=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC=constraints/$(1).func.sdc \
	VIEW_STAGE=$(2) VIEW_DIR=$(3) VIEW=$(4) $(if $(5),CORNER=$(5)) $(LAYOUT_RUN) flow/common/views.tcl 2>&1 \
	| tee $(3)/$(4)$(if $(5),_$(5)).log

# Tile abstract from placement, for the top's early runs
$(call stage_stamp,dpa_tile,abstract): | $(call layout_stamp,dpa_tile,place)
	@echo "layout of dpa_tile: abstract"
	rm -rf $(BUILD)/dpa_tile/abstract && mkdir -p $(BUILD)/dpa_tile/abstract
	$(call view_step,dpa_tile,place,$(BUILD)/dpa_tile/abstract,lef)
	for corner in $(dpa_tile_VIEW_CORNERS); do \
	  $(call view_step,dpa_tile,place,$(BUILD)/dpa_tile/abstract,lib,$$corner); \
	done
	touch $@

# Tile clock tree, routing, ECO and final database
$(call stage_stamp,dpa_tile,clock): | $(call layout_stamp,dpa_tile,place)
	$(call layout_step,dpa_tile,clock,flow/dpa_tile/clock.tcl,CORNERS='$(dpa_tile_REPAIR_CORNERS)')
	touch $@

$(call stage_stamp,dpa_tile,route): | $(call stage_stamp,dpa_tile,clock)
	$(call layout_step,dpa_tile,route,flow/common/route.tcl,CORNERS='$(dpa_tile_REPAIR_CORNERS)')
	touch $@

$(call stage_stamp,dpa_tile,eco): | $(call stage_stamp,dpa_tile,route)
	$(call layout_step,dpa_tile,eco,flow/dpa_tile/eco.tcl,CORNERS='$(dpa_tile_REPAIR_CORNERS)')
	touch $@

# The GDS merges the kit's cell layouts into the routed DEF
stream_lefs = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
stream_cells = $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(call stage_stamp,dpa_tile,final): | $(call stage_stamp,dpa_tile,eco)
	$(call layout_step,dpa_tile,final,flow/common/finish.tcl,CORNERS='$(dpa_tile_REPAIR_CORNERS)')
	klayout -zz -rd design=dpa_tile -rd def_file=$(BUILD)/dpa_tile/final/dpa_tile.def \
	  -rd gds_file=$(BUILD)/dpa_tile/final/dpa_tile.gds -rd tech_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(stream_lefs)' -rd cell_gds_files='$(stream_cells)' \
	  -r flow/common/stream_gds.py 2>&1 | tee $(BUILD)/dpa_tile/final/stream.log
	test -s $(BUILD)/dpa_tile/final/dpa_tile.gds
	touch $@

# Tile hand-off views, each in a session of its own
# Every corner's SPEF comes before its Liberty view, which reads it.
tile_views := $(BUILD)/dpa_tile/views
$(call stage_stamp,dpa_tile,views): | $(call stage_stamp,dpa_tile,final)
	@echo "layout of dpa_tile: views"
	rm -rf $(tile_views) && mkdir -p $(tile_views)
	$(call view_step,dpa_tile,final,$(tile_views),lef)
	$(call view_step,dpa_tile,final,$(tile_views),netlist)
	for corner in $(dpa_tile_VIEW_CORNERS); do \
	  $(call view_step,dpa_tile,final,$(tile_views),spef,$$corner); \
	  $(call view_step,dpa_tile,final,$(tile_views),lib,$$corner); \
	done
	cp $(BUILD)/dpa_tile/final/dpa_tile.gds $(BUILD)/dpa_tile/final/dpa_tile.def $(tile_views)/
	cp $(wildcard constraints/dpa_tile*.sdc) $(tile_views)/
	touch $@

# Checks of the floorplan, pins, macros and scan chains
# $(call check_floorplan,LEVEL)
define check_floorplan
	for stage in floorplan place; do \
	  DESIGN=$(1) CHECK_STAGE=$$stage PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/place/check_$$stage.log; \
	  grep -q '^check_floorplan: all checks passed' $(BUILD)/$(1)/place/check_$$stage.log; \
	done
endef

# Picture of a stage's layout
# $(call layout_picture,LEVEL,STAGE)
define layout_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) MACRO_LEFS='$(if $(filter dpa_top,$(1)),$(layout_macro_lefs))' \
	LAYOUT_DEF=$(BUILD)/$(1)/$(2)/$(1).def PICTURE=$(BUILD)/$(1)/$(2)/$(1).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LAYERS="$(PICTURE_LAYERS)" \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/$(1)/$(2)/picture.log
	test -s $(BUILD)/$(1)/$(2)/$(1).png
endef

.PHONY: floorplan place abstract check-floorplan picture layout-ci layout-ci-top $(addprefix check-floorplan-,$(LEVELS))
.PHONY: tile-clock tile-route tile-eco tile-final tile-views tile-picture
floorplan: $(call layout_stamp,$(LEVEL),floorplan)
place: $(call layout_stamp,$(LEVEL),place)
abstract: $(call stage_stamp,dpa_tile,abstract)
tile-clock: $(call stage_stamp,dpa_tile,clock)
tile-route: $(call stage_stamp,dpa_tile,route)
tile-eco: $(call stage_stamp,dpa_tile,eco)
tile-final: $(call stage_stamp,dpa_tile,final)
tile-views: $(call stage_stamp,dpa_tile,views)
	@echo "tile views are current in $(tile_views)"
	@ls $(tile_views)

tile-picture: $(call stage_stamp,dpa_tile,final)
	$(call layout_picture,dpa_tile,final)

check-floorplan: $(call layout_stamp,$(LEVEL),place)
	$(call check_floorplan,$(LEVEL))

# The same checks on a level's present layout, without building it
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	$(call check_floorplan,$*)

picture: $(call layout_stamp,$(LEVEL),place)
	$(call layout_picture,$(LEVEL),place)

# The tile through placement with scan, its checks and the early sign-off
layout-ci: $(call layout_stamp,dpa_tile,place)
	$(call check_floorplan,dpa_tile)
	signoff run signoff/dpa_tile.toml --early $(BUILD)/dpa_tile/place/dpa_tile.def

# The top's floorplan on the tile's abstract from placement, and its checks
top_trial := $(BUILD)/dpa_top-trial
layout-ci-top: $(call stage_stamp,dpa_tile,abstract) $(call synth_stamp,dpa_top)
	@echo "layout of dpa_top: floorplan on the placed tile's abstract"
	rm -rf $(top_trial) && mkdir -p $(top_trial)/dpa_top/floorplan
	DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(call synth_folder,dpa_top)/dpa_top.v SDC=constraints/dpa_top.sdc TILE_VIEWS=$(BUILD)/dpa_tile/abstract \
	STAGE_ROOT=$(top_trial) $(LAYOUT_RUN) flow/dpa_top/floorplan.tcl 2>&1 | tee $(top_trial)/dpa_top/floorplan/floorplan.log
	DESIGN=dpa_top CHECK_STAGE=floorplan CHECK_DEF=$(top_trial)/dpa_top/floorplan/dpa_top.def \
	TILE_VIEWS=$(BUILD)/dpa_tile/abstract PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(top_trial)/dpa_top/floorplan/check.log
	grep -q '^check_floorplan: all checks passed' $(top_trial)/dpa_top/floorplan/check.log

# The top's stages after placement
include flow/dpa_top/config.mk
