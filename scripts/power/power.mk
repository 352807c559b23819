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

# Static drop of the top over the registrations of its bump grids
# Each rail's grid moves over one pitch cell, at IR_SWEEP_STEP_UM and then at
# IR_SWEEP_FINE_UM within IR_SWEEP_SPAN_UM of its worst. IR_SWEEP_RUN is a
# sign-off run of the same layout, whose power table and ir check the sweep
# takes, and the tile's own run gives the power of each tile. The layout is
# not a prerequisite, so that the sweep never starts a layout build, and
# make ir-sweep starts afresh.
IR_SWEEP_DIR ?= $(BUILD)/ir-sweep
IR_SWEEP_DEF ?= $(BUILD)/dpa_top-fix/final/dpa_top.def
IR_SWEEP_RUN ?= $(BUILD)/signoff/dpa_top-fix
IR_SWEEP_TILE_RUN ?= $(BUILD)/signoff/dpa_tile-rec
IR_SWEEP_LIMITS ?= signoff/dpa_top.limits.toml
IR_SWEEP_BUMPS ?= signoff/dpa_top-fix.bumps.toml
IR_SWEEP_JOBS ?= 6
IR_SWEEP_STEP_UM ?= 12
IR_SWEEP_FINE_UM ?= 3
IR_SWEEP_SPAN_UM ?= 6
IR_SWEEP_LIMIT_PCT ?= 2
IR_SWEEP_SUPPLY_V ?= 0.63
# The sign-off command feeds each point over a square as wide as an M9 strap.
IR_SWEEP_SOURCE_UM ?= 1.9
IR_SWEEP_TIMEOUT_S ?= 3600
# The sweep runs in OpenROAD, whose drop equals the sign-off command's within
# 0.01 mV. The layout tool loads the tiles differently, read up to 1.75 mV
# apart from sign-off and ranked the registrations otherwise (runs/ir-1.rst);
# the script holds OpenROAD commands only, so IR_SWEEP_RUNNER='$(LAYOUT_RUN)'
# still runs it there.
IR_SWEEP_RUNNER ?= openroad -no_init -no_splash -threads 1 -exit
ir_sweep_parts := $(shell seq 0 $$(( $(IR_SWEEP_JOBS) - 1 )))
ir_sweep_script := python3 scripts/power/ir_sweep.py

# Each instance's power from the sign-off run, the tiles' from their own run
$(IR_SWEEP_DIR)/power.tsv: scripts/power/ir_sweep.py
	@test -s $(IR_SWEEP_RUN)/power/instances.tsv || { echo "ir-sweep: no power table in $(IR_SWEEP_RUN)"; exit 1; }
	mkdir -p $(dir $@)
	$(ir_sweep_script) power --run $(IR_SWEEP_RUN) --def $(IR_SWEEP_DEF) --limits $(IR_SWEEP_LIMITS) \
	  --block dpa_tile $(IR_SWEEP_TILE_RUN) --out $@

# Feed points of every registration, dealt out to the parts
$(IR_SWEEP_DIR)/coarse/jobs.tsv: flow/dpa_top/bump_points.py scripts/power/ir_sweep.py
	@test -s $(IR_SWEEP_DEF) || { echo "ir-sweep: no layout $(IR_SWEEP_DEF)"; exit 1; }
	rm -rf $(dir $@)
	$(ir_sweep_script) plan --def $(IR_SWEEP_DEF) --out $(dir $@) --parts $(IR_SWEEP_JOBS) \
	  --step $(IR_SWEEP_STEP_UM) --size $(IR_SWEEP_SOURCE_UM) --supply $(IR_SWEEP_SUPPLY_V)
$(IR_SWEEP_DIR)/fine/jobs.tsv: $(IR_SWEEP_DIR)/coarse.tsv
	rm -rf $(dir $@)
	$(ir_sweep_script) plan --def $(IR_SWEEP_DEF) --out $(dir $@) --parts $(IR_SWEEP_JOBS) \
	  --step $(IR_SWEEP_FINE_UM) --size $(IR_SWEEP_SOURCE_UM) --supply $(IR_SWEEP_SUPPLY_V) \
	  --around $< --span $(IR_SWEEP_SPAN_UM) --skip $<

# One layout session for each part, on one thread
# A session writes its part's table only when every registration has run.
define ir_sweep_part
	@echo "ir-sweep: $(1) part $(2)"
	@LAYOUT_THREADS=1 SUPPLY_V=$(IR_SWEEP_SUPPLY_V) LEFS='$(rec_top_lefs)' \
	DEF=$(IR_SWEEP_DEF) POWER=$(IR_SWEEP_DIR)/power.tsv JOBS=$(IR_SWEEP_DIR)/$(1)/part_$(2).jobs \
	RESULT=$(IR_SWEEP_DIR)/$(1)/part_$(2).tsv \
	timeout $(IR_SWEEP_TIMEOUT_S) $(IR_SWEEP_RUNNER) scripts/power/ir_sweep.tcl \
	  > $(IR_SWEEP_DIR)/$(1)/part_$(2).log 2>&1 || { tail -n 5 $(IR_SWEEP_DIR)/$(1)/part_$(2).log; exit 1; }
	grep -q '^ir-sweep: part_$(2) done' $(IR_SWEEP_DIR)/$(1)/part_$(2).log
endef
ir_sweep_inputs := $(IR_SWEEP_DIR)/power.tsv scripts/power/ir_sweep.tcl
$(foreach part,$(ir_sweep_parts),$(IR_SWEEP_DIR)/coarse/part_$(part).tsv): $(IR_SWEEP_DIR)/coarse/part_%.tsv: \
  $(IR_SWEEP_DIR)/coarse/jobs.tsv $(ir_sweep_inputs)
	$(call ir_sweep_part,coarse,$*)
$(foreach part,$(ir_sweep_parts),$(IR_SWEEP_DIR)/fine/part_$(part).tsv): $(IR_SWEEP_DIR)/fine/part_%.tsv: \
  $(IR_SWEEP_DIR)/fine/jobs.tsv $(ir_sweep_inputs)
	$(call ir_sweep_part,fine,$*)

# Tables of the coarse grid, and of all registrations with the verdict
# The verdict is written only when every rail's worst is within the limit, so
# a failed sweep is never taken as done.
$(IR_SWEEP_DIR)/coarse.tsv: $(foreach part,$(ir_sweep_parts),$(IR_SWEEP_DIR)/coarse/part_$(part).tsv)
	$(ir_sweep_script) collect $(IR_SWEEP_DIR)/coarse --table $@ --supply $(IR_SWEEP_SUPPLY_V)
$(IR_SWEEP_DIR)/verdict: $(IR_SWEEP_DIR)/coarse.tsv $(foreach part,$(ir_sweep_parts),$(IR_SWEEP_DIR)/fine/part_$(part).tsv)
	$(ir_sweep_script) collect $(IR_SWEEP_DIR)/coarse $(IR_SWEEP_DIR)/fine --table $(IR_SWEEP_DIR)/table.tsv \
	  --supply $(IR_SWEEP_SUPPLY_V) --limit-pct $(IR_SWEEP_LIMIT_PCT) --signoff $(IR_SWEEP_RUN) | tee $@.tmp
	mv $@.tmp $@

.PHONY: ir-sweep ir-sweep-coarse ir-bumps
ir-sweep:
	rm -rf $(IR_SWEEP_DIR)/coarse $(IR_SWEEP_DIR)/fine $(IR_SWEEP_DIR)/power.tsv \
	  $(IR_SWEEP_DIR)/coarse.tsv $(IR_SWEEP_DIR)/table.tsv $(IR_SWEEP_DIR)/verdict
	$(MAKE) -j $(IR_SWEEP_JOBS) $(IR_SWEEP_DIR)/verdict

# The coarse grid alone, without a verdict
ir-sweep-coarse:
	rm -rf $(IR_SWEEP_DIR)/coarse $(IR_SWEEP_DIR)/power.tsv $(IR_SWEEP_DIR)/coarse.tsv
	$(MAKE) -j $(IR_SWEEP_JOBS) $(IR_SWEEP_DIR)/coarse.tsv

# Sources of each rail's worst registration for the sign-off configuration
# The table is written once every registration has its figure, over the
# limit too, so that the sign-off command's own check can judge it.
ir-bumps:
	@test -s $(IR_SWEEP_DIR)/table.tsv || { echo "ir-bumps: no complete sweep in $(IR_SWEEP_DIR)"; exit 1; }
	$(ir_sweep_script) bumps --table $(IR_SWEEP_DIR)/table.tsv --def $(IR_SWEEP_DEF) --out $(IR_SWEEP_BUMPS)
