# Top functional ECO stages for make

# Release 1.0's RTL, testbench and layout stay as they are. The ECO patches a
# copy of the sources, synthesizes the copy, and brings the difference into
# the routed top of release 1.0.
ECO_LEVEL := dpa_top-eco
eco_root := $(BUILD)/$(ECO_LEVEL)
eco_patches := $(sort $(wildcard eco/*.patch))
eco_design_patches := $(filter-out %_bench.patch,$(eco_patches))
eco_source := $(eco_root)/source
eco_synth := $(eco_root)/synth
eco_patch := $(eco_root)/patch
eco_final := $(eco_root)/final
eco_views := $(eco_root)/views
eco_constraints := $(eco_source)/constraints

# Keys
# The copy's key reads every file that the copy takes.
eco_copied := $(shell find rtl tb tests constraints -type f ! -path '*/__pycache__/*' | sort)
eco_source_KEY := $(call content_key,$(eco_patches) $(eco_copied),)
eco_synth_KEY := $(call content_key,$(eco_design_patches) $(call synth_inputs,dpa_top),$(call synth_settings,dpa_top))

# The tile's Liberty view gives the direction of its pins. This file holds the
# recipes from the netlist patch on, so that stage's key reads it.
eco_macros := fakeram_256x128 fakeram_256x64 fakeram7_128x64 dpa_tile
eco_patch_KEY := $(call content_key,flow/common/netlist_patch.py flow/dpa_top-eco/config.mk,$(eco_synth_KEY) \
	$(dpa_top_SYNTH_KEY) $(dpa_tile_views_KEY) $(eco_macros) $(SYNTH_CELL_LIBS) $(dpa_top_SYNTH_MACRO_LIBS))
eco_final_KEY := $(call content_key,flow/dpa_top-eco/functional_eco.tcl flow/dpa_top-eco/frozen_table.py \
	flow/dpa_top-eco/compare_endpoints.py \
	flow/common/stream_gds.py $(eco_design_patches),$(eco_patch_KEY) \
	$(dpa_top_eco_KEY) $(dpa_top_REPAIR_CORNERS) $(LAYOUT_THREADS))
eco_views_KEY := $(call content_key,flow/common/views.tcl $(wildcard constraints/dpa_top*.sdc),$(eco_final_KEY) \
	$(dpa_top_VIEW_CORNERS))
eco_stamp = $(eco_root)/$(1)/done-$(eco_$(1)_KEY)

# Patched copy of the sources
$(call eco_stamp,source):
	@echo "ECO: patching a copy of the sources"
	rm -rf $(eco_source) && mkdir -p $(eco_source)
	cp -r rtl tb tests constraints $(eco_source)/
	for patch in $(eco_patches); do \
	  echo "ECO: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(eco_source) < $$patch; \
	done
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
# A change of the testbench or its patch alone renews the copy but not the
# netlist.
$(call eco_stamp,synth): RTL_DIR := $(eco_source)/rtl
$(call eco_stamp,synth): | $(call eco_stamp,source)
	@echo "ECO: synthesis of the patched RTL"
	$(call synth_recipe,dpa_top,$(eco_synth),,constraints/dpa_top.func.sdc)
	touch $@

# Patch from release 1.0's netlist to the new one
$(call eco_stamp,patch): | $(call eco_stamp,synth) $(call synth_stamp,dpa_top) $(call stage_stamp,dpa_tile,views)
	@echo "ECO: netlist patch"
	rm -rf $(eco_patch) && mkdir -p $(eco_patch)
	python3 flow/common/netlist_patch.py --old $(call synth_folder,dpa_top)/dpa_top.v --new $(eco_synth)/dpa_top.v \
	  --liberty $(SYNTH_CELL_LIBS) $(dpa_top_SYNTH_MACRO_LIBS) $(tile_views)/dpa_tile_SS.lib --macros $(eco_macros) \
	  --tcl $(eco_patch)/patch.tcl --report $(eco_patch)/patch.rpt 2>&1 | tee $(eco_patch)/patch.log
	grep -q '^netlist_patch: PASS' $(eco_patch)/patch.log
	touch $@

# The patch on release 1.0's routed top, routed, filled and streamed
$(call eco_stamp,final): | $(call eco_stamp,patch) $(call stage_stamp,dpa_top,eco) $(call stage_stamp,dpa_tile,views) \
	$(call eco_stamp,source)
	@echo "ECO: layout of the patch on the routed top"
	rm -rf $(eco_final) && mkdir -p $(eco_final)
	DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) CORNERS='$(dpa_top_REPAIR_CORNERS)' \
	START_SDC=constraints/dpa_top.sdc SDC=$(eco_constraints)/dpa_top.sdc START_DB=$(BUILD)/dpa_top/eco/dpa_top.odb START_SPEF=$(BUILD)/dpa_top/eco/dpa_top.spef \
	PATCH_TCL=$(eco_patch)/patch.tcl ECO_DIR=$(eco_final) \
	$(LAYOUT_RUN) flow/dpa_top-eco/functional_eco.tcl 2>&1 | tee $(eco_final)/functional_eco.log
	python3 flow/dpa_top-eco/frozen_table.py $(eco_final)/removed.txt $(eco_final)/new_flops.txt $(eco_final)/frozen.toml
	python3 flow/dpa_top-eco/compare_endpoints.py $(eco_final)/start/endpoints.txt $(eco_final)/endpoints.txt \
	  $(eco_patch)/patch.rpt 2 | tee $(eco_final)/compare_endpoints.txt
	klayout -zz -rd design=dpa_top -rd def_file=$(eco_final)/dpa_top.def \
	  -rd gds_file=$(eco_final)/dpa_top.gds -rd tech_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files='$(top_stream_lefs)' -rd cell_gds_files='$(stream_cells) $(tile_views)/dpa_tile.gds' \
	  -rd black_boxes='fakeram_256x128 fakeram_256x64 fakeram7_128x64' \
	  -r flow/common/stream_gds.py 2>&1 | tee $(eco_final)/stream.log
	test -s $(eco_final)/dpa_top.gds
	touch $@

# Hand-off views of the patched top, each in a session of its own
# The view script reads a stage of the top's own folder, so the ECO's final
# database is named from there, and the patched constraints are read.
# $(call eco_view_step,VIEW,CORNER)
eco_view_step = DESIGN=dpa_top PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	SDC=$(eco_constraints)/dpa_top.func.sdc VIEW_STAGE=../$(ECO_LEVEL)/final VIEW_DIR=$(eco_views) VIEW=$(1) \
	$(if $(2),CORNER=$(2)) $(LAYOUT_RUN) flow/common/views.tcl 2>&1 | tee $(eco_views)/$(1)$(if $(2),_$(2)).log
$(call eco_stamp,views): | $(call eco_stamp,final)
	@echo "ECO: views"
	rm -rf $(eco_views) && mkdir -p $(eco_views)
	$(call eco_view_step,lef)
	$(call eco_view_step,netlist)
	for corner in $(dpa_top_VIEW_CORNERS); do \
	  $(call eco_view_step,spef,$$corner); \
	  $(call eco_view_step,lib,$$corner); \
	done
	cp $(eco_final)/dpa_top.gds $(eco_final)/dpa_top.def $(eco_views)/
	cp $(eco_constraints)/dpa_top*.sdc $(eco_views)/
	touch $@

.PHONY: eco-source eco-synth eco-patch eco-final eco-frozen eco-views eco-picture
eco-source: $(call eco_stamp,source)
eco-synth: $(call eco_stamp,synth)
eco-patch: $(call eco_stamp,patch)
	@head -n 8 $(eco_patch)/patch.rpt
eco-final: $(call eco_stamp,final)
# Renew the committed frozen table from the ECO's layout; sign-off compares the two
eco-frozen: $(call eco_stamp,final)
	cp $(eco_final)/frozen.toml signoff/dpa_top-eco.frozen.toml

eco-views: $(call eco_stamp,views)
	@echo "ECO views are current in $(eco_views)"

eco-picture: $(call eco_stamp,final)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) MACRO_LEFS='$(layout_macro_lefs)' \
	LAYOUT_DEF=$(eco_final)/dpa_top.def PICTURE=$(eco_final)/dpa_top.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LAYERS="$(PICTURE_LAYERS)" \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee $(eco_final)/picture.log
	test -s $(eco_final)/dpa_top.png
