# Layout through placement

LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= $(THREADS)
LAYOUT_STAGES := floorplan global_place place
PICTURE_WIDTH ?= 800
layout_macro_lefs := $(addprefix $(LAYOUT_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef) \
	$(BUILD)/dpa_tile/abstract/dpa_tile.lef

# Keys
# A level's layout is redone when its netlist, constraints or scripts change.
# The top also follows the tile, whose abstract it reads.
layout_inputs = $(wildcard flow/common/*.tcl flow/$(1)/*.tcl constraints/$(1).sdc constraints/$(1).func.sdc) \
	flow/layout.mk $(TOOLS_DIR)/tools.mk
dpa_tile_LAYOUT_KEY := $(call content_key,$(call layout_inputs,dpa_tile),$(dpa_tile_SYNTH_KEY) $(LAYOUT_THREADS))
dpa_top_LAYOUT_KEY := $(call content_key,$(call layout_inputs,dpa_top),$(dpa_top_SYNTH_KEY) $(dpa_tile_LAYOUT_KEY) \
	$(LAYOUT_THREADS))
layout_stamp = $(BUILD)/$(1)/$(2)/done-$($(1)_LAYOUT_KEY)

# $(call layout_step,LEVEL,STAGE,SCRIPT,SETTINGS)
define layout_step
	@echo "layout of $(1): $(2)"
	rm -rf $(BUILD)/$(1)/$(2) && mkdir -p $(BUILD)/$(1)/$(2)
	DESIGN=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(call synth_folder,$(1))/$(1).v SDC=constraints/$(1).sdc REPORT_SDC=constraints/$(1).func.sdc $(4) \
	$(LAYOUT_RUN) $(3) 2>&1 | tee $(BUILD)/$(1)/$(2)/$(2).log
endef

define layout_rules
$(call layout_stamp,$(1),floorplan): $(call synth_stamp,$(1)) $(2)
	$(call layout_step,$(1),floorplan,flow/$(1)/floorplan.tcl)
	touch $$@

$(call layout_stamp,$(1),global_place): $(call layout_stamp,$(1),floorplan)
	$(call layout_step,$(1),global_place,flow/common/global_place.tcl)
	touch $$@

$(call layout_stamp,$(1),place): $(call layout_stamp,$(1),global_place)
	$(call layout_step,$(1),place,flow/common/place.tcl)
	DESIGN=$(1) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	REPORT_SDC=constraints/$(1).func.sdc $(LAYOUT_RUN) flow/common/report.tcl 2>&1 | tee $(BUILD)/$(1)/place/report.log
	touch $$@
endef
$(eval $(call layout_rules,dpa_tile))
$(eval $(call layout_rules,dpa_top,$(call layout_stamp,dpa_tile,abstract)))

# Tile abstract, one session for the LEF and one for each corner's timing view
$(call layout_stamp,dpa_tile,abstract): $(call layout_stamp,dpa_tile,place)
	$(call layout_step,dpa_tile,abstract,flow/dpa_tile/abstract.tcl,ABSTRACT_VIEW=lef)
	for corner in SS FF; do \
	  DESIGN=dpa_tile PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC=constraints/dpa_tile.func.sdc \
	  ABSTRACT_VIEW=lib CORNER=$$corner $(LAYOUT_RUN) flow/dpa_tile/abstract.tcl 2>&1 \
	  | tee $(BUILD)/dpa_tile/abstract/$$corner.log; \
	done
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

# Picture of the placed layout
# $(call layout_picture,LEVEL)
define layout_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) MACRO_LEFS='$(if $(filter dpa_top,$(1)),$(layout_macro_lefs))' \
	LAYOUT_DEF=$(BUILD)/$(1)/place/$(1).def PICTURE=$(BUILD)/$(1)/place/$(1).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/$(1)/place/picture.log
	test -s $(BUILD)/$(1)/place/$(1).png
endef

.PHONY: floorplan place abstract check-floorplan picture layout-ci
floorplan: $(call layout_stamp,$(LEVEL),floorplan)
place: $(call layout_stamp,$(LEVEL),place)
abstract: $(call layout_stamp,dpa_tile,abstract)

check-floorplan: $(call layout_stamp,$(LEVEL),place)
	$(call check_floorplan,$(LEVEL))

picture: $(call layout_stamp,$(LEVEL),place)
	$(call layout_picture,$(LEVEL))

# The tile through placement with scan, its checks and the early sign-off
layout-ci: $(call layout_stamp,dpa_tile,place)
	$(call check_floorplan,dpa_tile)
	signoff run signoff/dpa_tile.toml --early $(BUILD)/dpa_tile/place/dpa_tile.def
