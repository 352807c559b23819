# Project checks beside sign-off

# The specification's limits (ALMADA-DPA plan, sections Timing targets and Clock plan)
SLVT_LIMIT_PCT := 32
INSERTION_LIMIT_PS := 600
TILE_SKEW_LIMIT_PS := 80
BLOCK_SKEW_LIMIT_PS := 100

CHECK_DIR := $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 3

# The simulator starts one thread for each CPU that it may use, so the CPU
# list pins its thread count and keeps the checks within their share.
CHECK_CPUS ?= 0-2
check_sim = taskset -c $(CHECK_CPUS) $(SIM_RUN)

# Layout stages in flow order. A check takes the last one that has a database,
# unless CHECK_STAGE names one.
CHECK_STAGES := place clock route final
CHECK_STAGE ?=
check_stage = $(or $(CHECK_STAGE),$(lastword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1).odb),$(stage)))))
check_database = $(BUILD)/$(1)/$(call check_stage,$(1))/$(1).odb

# Netlist of a level's stage: the flow's own, or one written from its database
check_netlist = $(if $(wildcard $(BUILD)/$(1)/$(call check_stage,$(1))/$(1).v),$(BUILD)/$(1)/$(call check_stage,$(1))/$(1).v,$(CHECK_DIR)/$(1)/$(call check_stage,$(1))/$(1).v)
define write_check_netlist
	if [ ! -s $(BUILD)/$(1)/$(call check_stage,$(1))/$(1).v ]; then \
	  test -n "$(call check_stage,$(1))" || { echo "checks: $(1) has no layout database yet"; exit 1; }; \
	  echo "checks: writing the netlist of $(1) at $(call check_stage,$(1))"; \
	  DATABASE=$(call check_database,$(1)) NETLIST=$(call check_netlist,$(1)) \
	  $(LAYOUT_RUN) scripts/scan_shift/write_netlist.tcl > $(CHECK_DIR)/$(1)_netlist.log 2>&1 \
	    || { tail -n 5 $(CHECK_DIR)/$(1)_netlist.log; exit 1; }; \
	fi
endef

check_srams := fakeram_256x128 fakeram_256x64 fakeram7_128x64

.PHONY: checks check-scan check-four-state check-four-state-clk-first check-vt check-clock check-flat-timing \
	$(addprefix check-scan-,$(LEVELS)) $(addprefix check-vt-,$(LEVELS))

# Every check, each failing while its inputs are missing (make -k runs them all)
checks: $(addprefix check-floorplan-,$(LEVELS)) check-four-state check-scan-dpa_top $(addprefix check-vt-,$(LEVELS)) \
	check-clock check-flat-timing

# Scan shift simulation
# SCAN_NETLIST replaces the netlist of the level that LEVEL names, for a netlist of your own,
# and SCAN_TILE_NETLIST the tile's, in its own trace and in the top's.
SCAN_NETLIST ?=
SCAN_TILE_NETLIST ?=
scan_netlist = $(if $(and $(SCAN_NETLIST),$(filter $(1),$(LEVEL))),$(SCAN_NETLIST),$(call check_netlist,$(1)))
scan_prepare = mkdir -p $(CHECK_DIR); $(if $(and $(SCAN_NETLIST),$(filter $(1),$(LEVEL))),,$(call write_check_netlist,$(1)))
check-scan: check-scan-$(LEVEL)

check-scan-dpa_tile:
	@$(call scan_prepare,dpa_tile)
	TOP=dpa_tile NETLIST=$(or $(SCAN_TILE_NETLIST),$(call scan_netlist,dpa_tile)) OUT=$(CHECK_DIR)/dpa_tile/scan_shift \
	PLATFORM_DIR=$(CHECK_PLATFORM) SHIFT_CLOCKS="clk" SHIFT_HIGH="rst_n test_mode scan_en" \
	LAYOUT_RUN="$(LAYOUT_RUN)" SIM_RUN="$(check_sim)" \
	scripts/scan_shift/scan_shift.sh

# The top's chains run through the tile's, so the tile's trace comes first
check-scan-dpa_top: check-scan-dpa_tile
	@$(call scan_prepare,dpa_top)
	TOP=dpa_top NETLIST=$(call scan_netlist,dpa_top) OUT=$(CHECK_DIR)/dpa_top/scan_shift \
	PLATFORM_DIR=$(CHECK_PLATFORM) SHIFT_CLOCKS="clk pclk" SHIFT_HIGH="rst_n presetn test_mode scan_en" \
	MACRO_LEFS="$(foreach sram,$(check_srams),$(CHECK_PLATFORM)/lef/$(sram).lef) $(tile_views)/dpa_tile.lef" \
	BLOCK_TRACES="dpa_tile=$(CHECK_DIR)/dpa_tile/scan_shift" \
	SIM_MODELS="$(wildcard macros/*.v) $(or $(SCAN_TILE_NETLIST),$(call check_netlist,dpa_tile))" \
	LAYOUT_RUN="$(LAYOUT_RUN)" SIM_RUN="$(check_sim)" \
	scripts/scan_shift/scan_shift.sh

# Four-state simulation of the top's RTL
# FOUR_STATE_REPLACE takes pairs ORIGINAL=COPY, to run a changed copy of an RTL file.
# FOUR_STATE_ORDER picks the power-up order: presetn_first, where rst_n is released
# once presetn has acted, or clk_first, where rst_n is released before.
FOUR_STATE_SEED ?= 1
FOUR_STATE_REPLACE ?=
FOUR_STATE_ORDER ?= presetn_first
FOUR_STATE_OUT ?= $(CHECK_DIR)/dpa_top/four_state$(if $(filter-out presetn_first,$(FOUR_STATE_ORDER)),_$(FOUR_STATE_ORDER))
four_state_rtl = $(foreach file,$(call rtl_closure,dpa_top),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(FOUR_STATE_REPLACE))),$(file)))

check-four-state:
	RTL_FILES="$(four_state_rtl)" MODEL_FILES="$(wildcard macros/*.v)" SEED=$(FOUR_STATE_SEED) \
	ORDER=$(FOUR_STATE_ORDER) OUT=$(FOUR_STATE_OUT) PLATFORM_DIR=$(CHECK_PLATFORM) SIM_RUN="$(check_sim)" \
	taskset -c $(CHECK_CPUS) scripts/four_state/four_state.sh

check-four-state-clk-first:
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=clk_first

# SLVT share of each level
# VT_INPUT replaces the level's layout, for a DEF or netlist of your own.
VT_INPUT ?=
check-vt: check-vt-$(LEVEL)

$(addprefix check-vt-,$(LEVELS)): check-vt-%:
	test -n "$(or $(VT_INPUT),$(call check_stage,$*))" || { echo "vt_share: FAIL, $* has no layout yet"; exit 1; }
	tclsh scripts/vt_share.tcl $(or $(VT_INPUT),$(BUILD)/$*/$(call check_stage,$*)/$*.def) $(SLVT_LIMIT_PCT)

# Clock insertion and skew
# The whole block is timed flat once the top is routed and its sign-off run has
# written the final netlists and parasitics. Until then the tile is timed alone
# from its clock tree database, with parasitics estimated from placement.
# SIGNOFF_TOP and SIGNOFF_TILE name the sign-off runs of the top and the tile,
# and CHECK_CONSTRAINTS the folder of the top's constraints, for another build
# such as the functional ECO or the leakage recovery.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_TOP ?= dpa_top
SIGNOFF_TILE ?= dpa_tile
CHECK_CONSTRAINTS ?= constraints
flat_inputs := $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/parasitics/CORNER.spef \
	$(SIGNOFF_OUT)/$(SIGNOFF_TILE)/layout/final.v $(SIGNOFF_OUT)/$(SIGNOFF_TILE)/parasitics/CORNER.spef
flat_environment = TOP=dpa_top BLOCK=dpa_tile CONSTRAINTS=$(CHECK_CONSTRAINTS) \
	TOP_NETLIST=$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v \
	TOP_SPEF_PATTERN=$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/parasitics/CORNER.spef \
	BLOCK_NETLIST=$(SIGNOFF_OUT)/$(SIGNOFF_TILE)/layout/final.v \
	BLOCK_SPEF_PATTERN=$(SIGNOFF_OUT)/$(SIGNOFF_TILE)/parasitics/CORNER.spef
CLOCK_CORNERS ?= SS FF
# checks-eco and checks-rec set CLOCK_LEVEL=block, so that a missing sign-off
# run fails there instead of timing the tile alone.
CLOCK_LEVEL ?= $(if $(wildcard $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v),block,tile)
clock_limits = INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) TILE_SKEW_LIMIT_PS=$(TILE_SKEW_LIMIT_PS) \
	BLOCK_SKEW_LIMIT_PS=$(BLOCK_SKEW_LIMIT_PS)

check-clock:
ifeq ($(CLOCK_LEVEL),block)
	$(clock_limits) $(flat_environment) INPUTS="$(flat_inputs)" SDC=$(CHECK_CONSTRAINTS)/dpa_top.func.sdc \
	OUT=$(CHECK_DIR)/dpa_top/clock CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	PLATFORM_DIR=$(CHECK_PLATFORM) THREADS=$(CHECK_THREADS) LAYOUT_RUN="$(LAYOUT_RUN)" \
	scripts/clock_report.sh
else
	test -n "$(filter-out place,$(call check_stage,dpa_tile))" \
	  || { echo "clock_report: FAIL, dpa_tile has no clock tree database yet"; exit 1; }
	$(clock_limits) DATABASE=$(call check_database,dpa_tile) INPUTS="$(call check_database,dpa_tile)" \
	SDC=constraints/dpa_tile.func.sdc OUT=$(CHECK_DIR)/dpa_tile/clock CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	PLATFORM_DIR=$(CHECK_PLATFORM) THREADS=$(CHECK_THREADS) LAYOUT_RUN="$(LAYOUT_RUN)" \
	scripts/clock_report.sh
endif

# Flat timing of the whole block
TIMING_MODES ?= func capture shift
TIMING_CORNERS ?= SS FF

check-flat-timing:
	$(flat_environment) TIMING_MODES="$(TIMING_MODES)" TIMING_CORNERS="$(TIMING_CORNERS)" \
	OUT=$(CHECK_DIR)/dpa_top/flat_timing PLATFORM_DIR=$(CHECK_PLATFORM) THREADS=$(CHECK_THREADS) \
	LAYOUT_RUN="$(LAYOUT_RUN)" scripts/flat_timing/flat_timing.sh

# Settling time of scan_en, from the port to its latest load in the flat block
# SETTLE_TOP_NETLIST, SETTLE_TOP_SPEF, SETTLE_TILE_NETLIST and SETTLE_TILE_SPEF
# replace the sign-off runs' files, for a layout that sign-off has not read yet.
# CORNER in a parasitics name stands for the corner.
SETTLE_CORNERS ?= SS FF
SETTLE_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v
SETTLE_TOP_SPEF ?= $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/parasitics/CORNER.spef
SETTLE_TILE_NETLIST ?= $(SIGNOFF_OUT)/$(SIGNOFF_TILE)/layout/final.v
SETTLE_TILE_SPEF ?= $(SIGNOFF_OUT)/$(SIGNOFF_TILE)/parasitics/CORNER.spef

.PHONY: check-scan-en
check-scan-en:
	TOP=dpa_top BLOCK=dpa_tile SDC=$(CHECK_CONSTRAINTS)/dpa_top.shift.sdc \
	TOP_NETLIST=$(SETTLE_TOP_NETLIST) TOP_SPEF_PATTERN=$(SETTLE_TOP_SPEF) \
	BLOCK_NETLIST=$(SETTLE_TILE_NETLIST) BLOCK_SPEF_PATTERN=$(SETTLE_TILE_SPEF) \
	SETTLE_CORNERS="$(SETTLE_CORNERS)" OUT=$(CHECK_DIR)/dpa_top/scan_en PLATFORM_DIR=$(CHECK_PLATFORM) \
	THREADS=$(CHECK_THREADS) LAYOUT_RUN="$(LAYOUT_RUN)" scripts/scan_shift/scan_en_settle.sh

# Paths between clk and pclk in shift, listed by the kind of their ends
# Flat timing judges them among all paths; this lists them for the run record.
.PHONY: check-shift-crossings
check-shift-crossings:
	mkdir -p $(CHECK_DIR)/dpa_top/shift_crossings
	for corner in SS FF; do \
	  $(flat_environment) CORNER=$$corner TOP_SPEF=$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/parasitics/$$corner.spef \
	  BLOCK_SPEF=$(SIGNOFF_OUT)/$(SIGNOFF_TILE)/parasitics/$$corner.spef OUT=$(CHECK_DIR)/dpa_top/shift_crossings \
	  SDC=$(CHECK_CONSTRAINTS)/dpa_top.shift.sdc PLATFORM_DIR=$(CHECK_PLATFORM) THREADS=$(CHECK_THREADS) \
	  $(LAYOUT_RUN) scripts/scan_shift/shift_crossings.tcl > $(CHECK_DIR)/dpa_top/shift_crossings_$$corner.log 2>&1; \
	  grep '^shift_crossings:' $(CHECK_DIR)/dpa_top/shift_crossings_$$corner.log; \
	  grep -q "^shift_crossings: PASS at $$corner" $(CHECK_DIR)/dpa_top/shift_crossings_$$corner.log || exit 1; \
	done

# Ends of the paths from pclk flops into clk, which shift leaves untimed
# The capture constraints time the same paths. Every end must be a pin that
# shift does not use while scan_en is high.
.PHONY: check-shift-exception
check-shift-exception:
	mkdir -p $(CHECK_DIR)/dpa_top
	$(flat_environment) CORNER=SS TOP_SPEF=$(subst CORNER,SS,$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/parasitics/CORNER.spef) \
	BLOCK_SPEF=$(subst CORNER,SS,$(SIGNOFF_OUT)/$(SIGNOFF_TILE)/parasitics/CORNER.spef) \
	SDC=$(CHECK_CONSTRAINTS)/dpa_top.capture.sdc PLATFORM_DIR=$(CHECK_PLATFORM) THREADS=$(CHECK_THREADS) \
	$(LAYOUT_RUN) scripts/scan_shift/shift_exception.tcl 2>&1 | tee $(CHECK_DIR)/dpa_top/shift_exception.log \
	  | grep --line-buffered '^\(load\|shift_exception\):'
	grep -q '^shift_exception: PASS' $(CHECK_DIR)/dpa_top/shift_exception.log

# The same checks on release 1.1's top, the functional ECO on release 1.0's
# Scan, SLVT share, clock and flat timing read the ECO's database and its
# sign-off run, and the four-state check runs the patched RTL in both orders.
ECO_CHECK_DIR := $(BUILD)/checks-eco
eco_rtl_replace = $(foreach file,$(call rtl_closure,dpa_top),$(file)=$(eco_source)/$(file))
eco_check_settings = CHECK_DIR=$(ECO_CHECK_DIR) SIGNOFF_TOP=$(ECO_LEVEL) CHECK_CONSTRAINTS=$(eco_constraints)

.PHONY: checks-eco
checks-eco: $(call eco_stamp,source)
	@$(call steps_begin,checks-eco)
	$(MAKE) --no-print-directory check-scan-dpa_top LEVEL=dpa_top SCAN_NETLIST=$(eco_final)/dpa_top.v \
	  $(eco_check_settings) $(call step_failed,checks-eco,scan)
	$(MAKE) --no-print-directory check-vt-dpa_top VT_INPUT=$(eco_final)/dpa_top.def $(call step_failed,checks-eco,vt-dpa_top)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=presetn_first FOUR_STATE_REPLACE="$(eco_rtl_replace)" \
	  $(eco_check_settings) $(call step_failed,checks-eco,four-state-presetn_first)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=clk_first FOUR_STATE_REPLACE="$(eco_rtl_replace)" \
	  $(eco_check_settings) $(call step_failed,checks-eco,four-state-clk_first)
	$(MAKE) --no-print-directory check-clock CLOCK_LEVEL=block $(eco_check_settings) $(call step_failed,checks-eco,clock)
	$(MAKE) --no-print-directory check-flat-timing $(eco_check_settings) $(call step_failed,checks-eco,flat-timing)
	@$(call steps_end,checks-eco,checks-eco)

# The same checks on release 1.2's top, the leakage recovery of release 1.1's
# Scan, SLVT share, clock and flat timing read the recovered tile and top and
# their sign-off runs, the floorplan check reads the recovered top's DEF, and
# the four-state check runs release 1.1's RTL in both orders, which the
# recovery leaves as it is.
REC_CHECK_DIR := $(BUILD)/checks-rec
rec_check_settings = CHECK_DIR=$(REC_CHECK_DIR) SIGNOFF_TOP=$(REC_TOP) SIGNOFF_TILE=$(REC_TILE) \
	CHECK_CONSTRAINTS=$(eco_constraints)

.PHONY: checks-rec
checks-rec: $(call eco_stamp,source)
	@$(call steps_begin,checks-rec)
	mkdir -p $(REC_CHECK_DIR)/dpa_top
	DESIGN=dpa_top CHECK_STAGE=place CHECK_DEF=$(rec_top_final)/dpa_top.def TILE_VIEWS=$(rec_tile_views) \
	  PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(REC_CHECK_DIR)/dpa_top/floorplan.log \
	  $(call step_failed,checks-rec,floorplan)
	grep -q '^check_floorplan: all checks passed' $(REC_CHECK_DIR)/dpa_top/floorplan.log \
	  $(call step_failed,checks-rec,floorplan-verdict)
	$(MAKE) --no-print-directory check-scan-dpa_top LEVEL=dpa_top SCAN_NETLIST=$(rec_top_final)/dpa_top.v \
	  SCAN_TILE_NETLIST=$(rec_tile_final)/dpa_tile.v $(rec_check_settings) $(call step_failed,checks-rec,scan)
	$(MAKE) --no-print-directory check-vt-dpa_tile VT_INPUT=$(rec_tile_final)/dpa_tile.def $(call step_failed,checks-rec,vt-dpa_tile)
	$(MAKE) --no-print-directory check-vt-dpa_top VT_INPUT=$(rec_top_final)/dpa_top.def $(call step_failed,checks-rec,vt-dpa_top)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=presetn_first FOUR_STATE_REPLACE="$(eco_rtl_replace)" \
	  $(rec_check_settings) $(call step_failed,checks-rec,four-state-presetn_first)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=clk_first FOUR_STATE_REPLACE="$(eco_rtl_replace)" \
	  $(rec_check_settings) $(call step_failed,checks-rec,four-state-clk_first)
	$(MAKE) --no-print-directory check-clock CLOCK_LEVEL=block $(rec_check_settings) $(call step_failed,checks-rec,clock)
	$(MAKE) --no-print-directory check-flat-timing $(rec_check_settings) $(call step_failed,checks-rec,flat-timing)
	@$(call steps_end,checks-rec,checks-rec)

# The same checks on release 1.3's top, release 1.1's function built again
# Scan, SLVT share, clock and flat timing read the new top, the recovered tile
# and their sign-off runs, the floorplan check reads the new top's DEF, the
# frozen floorplan check compares its tiles, SRAMs, pins and power grid with
# release 1.1's, and the four-state check runs release 1.1's RTL in both
# orders, which the new top implements.
AREA_CHECK_DIR := $(BUILD)/checks-area
area_check_settings = CHECK_DIR=$(AREA_CHECK_DIR) SIGNOFF_TOP=$(AREA_LEVEL) SIGNOFF_TILE=$(REC_TILE) \
	CHECK_CONSTRAINTS=$(eco_constraints)

.PHONY: checks-area
checks-area: $(call eco_stamp,source)
	@$(call steps_begin,checks-area)
	mkdir -p $(AREA_CHECK_DIR)/dpa_top
	DESIGN=dpa_top CHECK_STAGE=place CHECK_DEF=$(area_final)/dpa_top.def TILE_VIEWS=$(rec_tile_views) \
	  PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(AREA_CHECK_DIR)/dpa_top/floorplan.log \
	  $(call step_failed,checks-area,floorplan)
	grep -q '^check_floorplan: all checks passed' $(AREA_CHECK_DIR)/dpa_top/floorplan.log \
	  $(call step_failed,checks-area,floorplan-verdict)
	python3 scripts/area/same_floorplan.py $(eco_final)/dpa_top.def $(area_final)/dpa_top.def \
	  | tee $(AREA_CHECK_DIR)/dpa_top/same_floorplan.log $(call step_failed,checks-area,same-floorplan)
	$(MAKE) --no-print-directory check-scan-dpa_top LEVEL=dpa_top SCAN_NETLIST=$(area_final)/dpa_top.v \
	  SCAN_TILE_NETLIST=$(rec_tile_final)/dpa_tile.v $(area_check_settings) $(call step_failed,checks-area,scan)
	$(MAKE) --no-print-directory check-vt-dpa_tile VT_INPUT=$(rec_tile_final)/dpa_tile.def $(call step_failed,checks-area,vt-dpa_tile)
	$(MAKE) --no-print-directory check-vt-dpa_top VT_INPUT=$(area_final)/dpa_top.def $(call step_failed,checks-area,vt-dpa_top)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=presetn_first FOUR_STATE_REPLACE="$(eco_rtl_replace)" \
	  $(area_check_settings) $(call step_failed,checks-area,four-state-presetn_first)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=clk_first FOUR_STATE_REPLACE="$(eco_rtl_replace)" \
	  $(area_check_settings) $(call step_failed,checks-area,four-state-clk_first)
	$(MAKE) --no-print-directory check-clock CLOCK_LEVEL=block $(area_check_settings) $(call step_failed,checks-area,clock)
	$(MAKE) --no-print-directory check-flat-timing $(area_check_settings) $(call step_failed,checks-area,flat-timing)
	@$(call steps_end,checks-area,checks-area)

# Checks of release 1.4's top, beside its sign-off
# The same checks as release 1.3's, on the new top and its patched RTL, and
# two of the shift mode: the ends of the paths that it leaves untimed, and
# the settling time of scan_en, which every mode holds constant.
FIX_CHECK_DIR := $(BUILD)/checks-fix
fix_rtl_replace = $(foreach file,$(call rtl_closure,dpa_top),$(file)=$(fix_source)/$(file))
fix_check_settings = CHECK_DIR=$(FIX_CHECK_DIR) SIGNOFF_TOP=$(FIX_LEVEL) SIGNOFF_TILE=$(REC_TILE) \
	CHECK_CONSTRAINTS=$(fix_constraints)

.PHONY: checks-fix
checks-fix: $(fix_source_stamp)
	@$(call steps_begin,checks-fix)
	mkdir -p $(FIX_CHECK_DIR)/dpa_top
	DESIGN=dpa_top CHECK_STAGE=place CHECK_DEF=$(fix_final)/dpa_top.def TILE_VIEWS=$(rec_tile_views) \
	  PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(FIX_CHECK_DIR)/dpa_top/floorplan.log \
	  $(call step_failed,checks-fix,floorplan)
	grep -q '^check_floorplan: all checks passed' $(FIX_CHECK_DIR)/dpa_top/floorplan.log \
	  $(call step_failed,checks-fix,floorplan-verdict)
	python3 scripts/area/same_floorplan.py $(eco_final)/dpa_top.def $(fix_final)/dpa_top.def \
	  | tee $(FIX_CHECK_DIR)/dpa_top/same_floorplan.log $(call step_failed,checks-fix,same-floorplan)
	$(MAKE) --no-print-directory check-scan-dpa_top LEVEL=dpa_top SCAN_NETLIST=$(fix_final)/dpa_top.v \
	  SCAN_TILE_NETLIST=$(rec_tile_final)/dpa_tile.v $(fix_check_settings) $(call step_failed,checks-fix,scan)
	$(MAKE) --no-print-directory check-vt-dpa_tile VT_INPUT=$(rec_tile_final)/dpa_tile.def $(call step_failed,checks-fix,vt-dpa_tile)
	$(MAKE) --no-print-directory check-vt-dpa_top VT_INPUT=$(fix_final)/dpa_top.def $(call step_failed,checks-fix,vt-dpa_top)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=presetn_first FOUR_STATE_REPLACE="$(fix_rtl_replace)" \
	  $(fix_check_settings) $(call step_failed,checks-fix,four-state-presetn_first)
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_ORDER=clk_first FOUR_STATE_REPLACE="$(fix_rtl_replace)" \
	  $(fix_check_settings) $(call step_failed,checks-fix,four-state-clk_first)
	$(MAKE) --no-print-directory check-clock CLOCK_LEVEL=block $(fix_check_settings) $(call step_failed,checks-fix,clock)
	$(MAKE) --no-print-directory check-flat-timing $(fix_check_settings) $(call step_failed,checks-fix,flat-timing)
	$(MAKE) --no-print-directory check-shift-exception $(fix_check_settings) $(call step_failed,checks-fix,shift-exception)
	$(MAKE) --no-print-directory check-scan-en $(fix_check_settings) $(call step_failed,checks-fix,scan-en)
	@$(call steps_end,checks-fix,checks-fix)
