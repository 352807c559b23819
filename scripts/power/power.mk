# Power record of the routed levels

POWER_DIR ?= $(BUILD)/power
# POWER_SIGNOFF holds the sign-off runs of dpa_tile and dpa_top-eco that the tables read
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_CORNERS := SS TT FF
POWER_JOBS ?= 4
power_database_dpa_tile := $(BUILD)/dpa_tile/final/dpa_tile
power_database_dpa_top := $(BUILD)/dpa_top-eco/final/dpa_top
power_sdc_dpa_tile := constraints/dpa_tile.sdc
power_sdc_dpa_top := $(BUILD)/dpa_top-eco/source/constraints/dpa_top.sdc

# One session for each level and corner, each on one thread
# The slow corner also writes the nets and the setup slacks, the fast one the hold slacks.
power_sessions := $(foreach level,$(LEVELS),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(level)/done_$(corner)))
$(power_sessions): $(POWER_DIR)/%: scripts/power/session.tcl
	@echo "power: session $*"
	mkdir -p $(dir $@)
	DESIGN=$(notdir $(patsubst %/,%,$(dir $@))) CORNER=$(subst done_,,$(notdir $@)) \
	PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_THREADS=1 OUT_DIR=$(dir $@) \
	DATABASE=$(power_database_$(notdir $(patsubst %/,%,$(dir $@)))).odb \
	SPEF=$(power_database_$(notdir $(patsubst %/,%,$(dir $@)))).spef \
	$(if $(filter done_TT,$(notdir $@)),,SDC=$(power_sdc_$(notdir $(patsubst %/,%,$(dir $@))))) \
	$(if $(filter done_SS,$(notdir $@)),NETS=1) \
	$(LAYOUT_RUN) scripts/power/session.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }
	grep -q '^power: session done' $(basename $@).log
	touch $@

.PHONY: power-sessions power-record
power-sessions:
	$(MAKE) -j $(POWER_JOBS) $(power_sessions)

# Tables of the run record from the sessions, the sign-off runs and the stage databases
power-record: power-sessions
	python3 scripts/power/tables.py --build $(BUILD) --sessions $(POWER_DIR) --signoff $(POWER_SIGNOFF) \
	  --out runs/power-1-tables.rst

# Before-and-after tables of the leakage recovery
# RECOVERY_BEFORE holds release 1.1's sign-off runs of dpa_tile and dpa_top-eco,
# and RECOVERY_AFTER the recovery's runs of dpa_tile-rec and dpa_top-rec.
RECOVERY_BEFORE ?= $(BUILD)/signoff
RECOVERY_AFTER ?= $(BUILD)/signoff
RECOVERY_TABLES ?= runs/release-4-tables.rst
.PHONY: recovery-record
recovery-record: power-sessions
	python3 scripts/power/recovery_tables.py --build $(BUILD) --before $(RECOVERY_BEFORE) --after $(RECOVERY_AFTER) \
	  --clocks $(POWER_DIR) --out $(RECOVERY_TABLES)

# The top's leakage goal of release 1.2 from release 1.1's sign-off run of the
# top: the SRAMs' leakage plus 60% of the standard cells'
LEAKAGE_BEFORE ?= $(RECOVERY_BEFORE)/dpa_top-eco
.PHONY: leakage-goal
leakage-goal:
	python3 scripts/power/leakage_goal.py --run $(LEAKAGE_BEFORE)
