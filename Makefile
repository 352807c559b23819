# ALMADA-DPA build

LEVELS := dpa_tile dpa_top
LEVEL ?= dpa_tile
THREADS ?= 8
RTL_DIR ?= rtl
BUILD := build
SIGNOFF_SDC_DIR := /opt/signoff
EQUIV_BUDGET_S ?= 3600

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

empty :=
space := $(empty) $(empty)
comma := ,

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# Content keys
# The checkout is laid anew in every session, so file dates say nothing. A
# stage leaves a stamp named by the key of its inputs, and is redone when the
# key changes: a hash over the names and bytes of the files and the settings.
# Each key holds the keys of the stages before it, so earlier stamps are
# order-only prerequisites. They are built when missing, and a file's date
# never decides.
# $(call content_key,FILES,SETTINGS)
content_key = $(shell { sha256sum $(sort $(1)) 2>&1; printf '%s\n' $(2); } | sha256sum | cut -c1-16)

# Runs of several steps that go on after a failure, as make -k does
# GNU make runs a recipe line that holds $(MAKE) even under make -n, and the
# whole line with it. So a step that runs a sign-off, a check or a build never
# shares a line with $(MAKE): each step stands on a line of its own, a step
# that fails writes its name to the run's list, and the last line fails when
# the list is not empty. make -n then prints every step, and runs only the
# calls of make, which print theirs.
# $(call steps_begin,LIST) on the first line, $(call step_failed,LIST,NAME) at
# the end of each step's line and $(call steps_end,LIST,RUN) on the last.
steps_list = $(BUILD)/steps/$(1).failed
steps_begin = mkdir -p $(BUILD)/steps && rm -f $(call steps_list,$(1))
step_failed = || echo "$(2)" >> $(call steps_list,$(1))
steps_end = if [ -s $(call steps_list,$(1)) ]; then echo "$(2): failed: $$(tr '\n' ' ' < $(call steps_list,$(1)))"; exit 1; fi; \
	echo "$(2): every step passed"

include tools/tools.mk
include flow/synth/settings.mk

# RTL files of a level: its own file, then every file of the RTL folder whose
# module name a file already taken mentions
rtl_closure = $(shell files="$(RTL_DIR)/$(1).v"; todo="$$files"; \
	while [ -n "$$todo" ]; do found=""; \
	  for name in $(basename $(notdir $(wildcard $(RTL_DIR)/*.v))); do \
	    echo " $$files " | grep -qF " $(RTL_DIR)/$$name.v " && continue; \
	    if grep -qw "$$name" $$todo 2>/dev/null; then files="$$files $(RTL_DIR)/$$name.v"; found="$$found $(RTL_DIR)/$$name.v"; fi; \
	  done; todo="$$found"; \
	done; echo $$files)
dpa_tile_CLOCKS := clk
dpa_top_CLOCKS := clk pclk

.PHONY: all synth synth-all lint $(addprefix lint-,$(LEVELS)) sim sim-eco sim4 sim-tile equiv signoff signoff-1.1 signoff-1.2 signoff-1.3 views views-1.1 views-1.2 views-1.3 \
	ci model-check docs
all: synth-all

# Synthesis
# PARAMETERS (NAME=VALUE, for a trial count such as LANES=3) go to the
# synthesis run alone and to a folder of their own.
PARAMETERS ?=
synth_folder = $(BUILD)/$(1)/synth$(if $(PARAMETERS),-$(subst $(space),-,$(subst =,,$(PARAMETERS))))
synth_inputs = $(call rtl_closure,$(1)) $(wildcard constraints/$(1)*.sdc) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	$(TOOLS_DIR)/check_log.sh flow/synth/settings.mk
synth_settings = $(1) $(PARAMETERS) $(notdir $(SYNTH_CELL_LIBS) $($(1)_SYNTH_MACRO_LIBS)) $(SYNTH_VERSION)
$(foreach level,$(LEVELS),$(eval $(level)_SYNTH_KEY := $(call content_key,$(call synth_inputs,$(level)),$(call synth_settings,$(level)))))
synth_stamp = $(call synth_folder,$(1))/done-$($(1)_SYNTH_KEY)

define synth_rule
$(call synth_stamp,$(1)):
	@echo "synthesis of $(1): inputs changed, key $($(1)_SYNTH_KEY)"
	$(call synth_recipe,$(1),$(call synth_folder,$(1)),$(PARAMETERS),constraints/$(1).func.sdc)
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

synth: $(call synth_stamp,$(LEVEL))
	@echo "synthesis of $(LEVEL) is current: $(call synth_folder,$(LEVEL))/$(LEVEL).v"
	@cat $(call synth_folder,$(LEVEL))/counts.txt

synth-all: $(foreach level,$(LEVELS),$(call synth_stamp,$(level)))

# Lint, every level
lint: $(addprefix lint-,$(LEVELS))
$(addprefix lint-,$(LEVELS)): lint-%:
	$(call lint_recipe,$*,$(BUILD)/$*/lint)

# Simulation, by the testbench's own runner
sim:
	python3 tb/run.py

# The same runs on the patched copy of release 1.1
sim-eco: eco-source
	python3 tb/run.py --design eco/dpa_top.json --signoff signoff/dpa_top-eco.toml --out build/tb-eco

# The same runs in the four-state simulator
sim4:
	python3 tb/run.py --four-state

# The tile's own bench, which drives dpa_tile alone
sim-tile:
	python3 tb/run.py --design designs/dpa_tile.json --signoff signoff/dpa_tile.toml --extra-bench --out build/tb-tile

# Equivalence of a netlist with the RTL
# NETLIST defaults to the synthesized netlist, whose stages guide the proof.
NETLIST ?= $(call synth_folder,$(LEVEL))/$(LEVEL).v
EQUIV_HINTS ?= $(call synth_folder,$(LEVEL))/stages
equiv: $(NETLIST)
	$(call equiv_recipe,$(LEVEL),$(BUILD)/$(LEVEL)/equiv,$(NETLIST),$(wildcard $(EQUIV_HINTS)))

$(call synth_folder,$(LEVEL))/$(LEVEL).v: | $(call synth_stamp,$(LEVEL))

# Layout
include $(wildcard flow/layout.mk)
include flow/dpa_top-eco/config.mk
include flow/recovery/config.mk
include flow/dpa_top-area/config.mk
include flow/dpa_top-fix/config.mk
include scripts/area/area.mk
include scripts/checks.mk
include scripts/power/power.mk

# Sign-off of release 1.4, every level in order
# Both layouts, release 1.0's top, the functional ECO on it, the leakage
# recovery of release 1.1's tile and the new top are rebuilt from this
# checkout first. Both configurations and the project's checks of the new top
# run even when one fails, and the target fails if any did.
# SIGNOFF_FLAGS passes options to every run, such as --release or --record.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff: tile-views eco-views rec-tile-views fix-views
	@$(call steps_begin,signoff)
	signoff run signoff/dpa_tile-rec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff,dpa_tile-rec)
	signoff run signoff/dpa_top-fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff,dpa_top-fix)
	$(MAKE) -k checks-fix $(call step_failed,signoff,checks-fix)
	@$(call steps_end,signoff,signoff)

# Sign-off of release 1.3, the top built again on release 1.2's recovered tile
signoff-1.3: tile-views eco-views rec-tile-views area-views
	@$(call steps_begin,signoff-1.3)
	signoff run signoff/dpa_tile-rec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff-1.3,dpa_tile-rec)
	signoff run signoff/dpa_top-area.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff-1.3,dpa_top-area)
	$(MAKE) -k checks-area $(call step_failed,signoff-1.3,checks-area)
	@$(call steps_end,signoff-1.3,signoff-1.3)

# Sign-off of release 1.2, the leakage recovery of release 1.1's tile and top
signoff-1.2: tile-views top-views eco-views rec-tile-views rec-top-views
	@$(call steps_begin,signoff-1.2)
	signoff run signoff/dpa_tile-rec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff-1.2,dpa_tile-rec)
	signoff run signoff/dpa_top-rec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff-1.2,dpa_top-rec)
	$(MAKE) -k checks-rec $(call step_failed,signoff-1.2,checks-rec)
	@$(call steps_end,signoff-1.2,signoff-1.2)

# Sign-off of release 1.1 and release 1.0's top, as that release ran it
signoff-1.1: tile-views top-views eco-views
	@$(call steps_begin,signoff-1.1)
	signoff run signoff/dpa_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff-1.1,dpa_tile)
	signoff run signoff/dpa_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff-1.1,dpa_top)
	signoff run signoff/dpa_top-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call step_failed,signoff-1.1,dpa_top-eco)
	$(MAKE) -k checks $(call step_failed,signoff-1.1,checks)
	$(MAKE) -k checks-eco $(call step_failed,signoff-1.1,checks-eco)
	@$(call steps_end,signoff-1.1,signoff-1.1)

# Reference model self-check
model-check:
	$(MAKE) -C model check

# Documents render without warnings
docs:
	mkdir -p $(BUILD)/doc
	for page in doc/*.rst README.rst; do \
	  python3 -m docutils --report=2 --halt=2 $$page $(BUILD)/doc/$$(basename $$page .rst).html; \
	done

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

# Hand-off set of both levels, with stand-alone constraints and the block's clock report
# The tile is release 1.2's recovered tile and the top release 1.4's.
HANDOFF_DIR := $(BUILD)/handoff
handoff_KEY := $(call content_key,scripts/handoff.sh scripts/compare_sdc.sh scripts/clock_report.sh \
	scripts/clock_report.tcl,$(rec_tile_views_KEY) $(fix_views_KEY) $(clock_limits))
handoff_stamp := $(HANDOFF_DIR)/done-$(handoff_KEY)

$(handoff_stamp): | $(call rec_stamp,$(REC_TILE),views,tile) $(fix_views_stamp)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	BUILD=$(BUILD) OUT=$(HANDOFF_DIR) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" \
	TILE_VIEWS=$(rec_tile_views) TILE_FINAL=$(rec_tile_final) TILE_STAGE=../$(REC_TILE)/final \
	TOP_VIEWS=$(fix_views) TOP_FINAL=$(fix_final) TOP_STAGE=../$(FIX_LEVEL)/final TOP_CONSTRAINTS=$(fix_constraints) \
	THREADS=$(CHECK_THREADS) JOBS=4 $(clock_limits) scripts/handoff.sh
	touch $@

views: $(handoff_stamp)
	@echo "hand-off set is current in $(HANDOFF_DIR)"

# The hand-off set of release 1.3, the top built again on release 1.2's recovered tile
views-1.3: | $(call rec_stamp,$(REC_TILE),views,tile) $(area_views_stamp)
	rm -rf $(HANDOFF_DIR)-1.3 && mkdir -p $(HANDOFF_DIR)-1.3
	BUILD=$(BUILD) OUT=$(HANDOFF_DIR)-1.3 PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" \
	TILE_VIEWS=$(rec_tile_views) TILE_FINAL=$(rec_tile_final) TILE_STAGE=../$(REC_TILE)/final \
	TOP_VIEWS=$(area_views) TOP_FINAL=$(area_final) TOP_STAGE=../$(AREA_LEVEL)/final TOP_CONSTRAINTS=$(eco_constraints) \
	THREADS=$(CHECK_THREADS) JOBS=4 $(clock_limits) scripts/handoff.sh

# The hand-off set of release 1.2, the leakage recovery of release 1.1's tile and top
views-1.2: | $(call rec_stamp,$(REC_TILE),views,tile) $(call rec_stamp,$(REC_TOP),views,top)
	rm -rf $(HANDOFF_DIR)-1.2 && mkdir -p $(HANDOFF_DIR)-1.2
	BUILD=$(BUILD) OUT=$(HANDOFF_DIR)-1.2 PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" \
	TILE_VIEWS=$(rec_tile_views) TILE_FINAL=$(rec_tile_final) TILE_STAGE=../$(REC_TILE)/final \
	TOP_VIEWS=$(rec_top_views) TOP_FINAL=$(rec_top_final) TOP_STAGE=../$(REC_TOP)/final TOP_CONSTRAINTS=$(eco_constraints) \
	THREADS=$(CHECK_THREADS) JOBS=4 $(clock_limits) scripts/handoff.sh

# The hand-off set of release 1.1, the functional ECO's top on release 1.0's tile
views-1.1: tile-views eco-views
	rm -rf $(HANDOFF_DIR)-1.1 && mkdir -p $(HANDOFF_DIR)-1.1
	BUILD=$(BUILD) OUT=$(HANDOFF_DIR)-1.1 PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_RUN="$(LAYOUT_RUN)" \
	TOP_VIEWS=$(eco_views) TOP_FINAL=$(eco_final) TOP_STAGE=../$(ECO_LEVEL)/final TOP_CONSTRAINTS=$(eco_constraints) \
	THREADS=$(CHECK_THREADS) JOBS=4 $(clock_limits) scripts/handoff.sh
