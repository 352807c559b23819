# Tool commands

# The rest of the build calls these names only, so a change of tools stays in
# this folder. LAYOUT_RUN runs one script of OpenROAD commands and exits.
SYNTH_RUN := gatesyn
SYNTH_VERSION := $(shell gatesyn --version)
LAYOUT_RUN := laypnr -no_init -no_splash -exit
SIM_RUN := poppy sim
SIM_VERILATE := poppy verilate
EQUIV_RUN := eqcheck
TOOLS_DIR := tools

# Router settings by stage of the top of release 1.3, which its stages source
AREA_HOOKS := $(TOOLS_DIR)/hooks/dpa_top-area.tcl

# Synthesis
# $(call synth_recipe,LEVEL,FOLDER,PARAMETERS,SDC)
# The run record turns a failed script or SDC command into a nonzero exit. A
# constraint that matches nothing is only a warning, which the log check fails.
define synth_recipe
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_PARAMS='$(3)' SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_LIBS='$(SYNTH_CELL_LIBS) $($(1)_SYNTH_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	SYNTH_BLACKBOXES='$($(1)_SYNTH_BLACKBOXES)' SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_NEED_GATES=$($(1)_SYNTH_NEEDS_GATES) \
	$(SYNTH_RUN) --run-record $(2)/run.json $(TOOLS_DIR)/synth.tcl 2>&1 | tee $(2)/synth.log
	$(TOOLS_DIR)/check_log.sh $(2)/synth.log
endef

# Lint
# $(call lint_recipe,LEVEL,FOLDER)
# The rules are those for hand-written RTL. Kit cells and SRAMs that the RTL
# places are declared from their Liberty views.
define lint_recipe
	mkdir -p $(2)
	STUB_FILE=$(2)/kit_cells.v STUB_LIBS='$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)' \
	STUB_CELLS="$$(grep -ohE '\b(\w+_ASAP7_75t_[A-Z]+|fakeram7?_[0-9x]+)\b' $(RTL_DIR)/*.v | sort -u)" \
	$(SYNTH_RUN) $(TOOLS_DIR)/cell_stubs.tcl 2>&1 | tee $(2)/stubs.log
	$(SYNTH_RUN) lint --top $(1) --rules chip -y $(RTL_DIR) --ours $(2)/kit_cells.v --empty-blackboxes \
		$(RTL_DIR)/$(1).v 2>&1 | tee $(2)/lint.log
endef

# Equivalence of a netlist with the RTL
# $(call equiv_recipe,LEVEL,FOLDER,NETLIST,HINTS)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below, and reads the
# libraries by their real paths. Scan that the layout inserted is compared in
# functional mode: scan_en is held low and the chain outputs leave both designs.
equiv_libs = $(realpath $(SYNTH_CELL_LIBS) $($(1)_SYNTH_MACRO_LIBS))
define equiv_recipe
	rm -rf $(2) && mkdir -p $(2)/inputs
	if grep -qs 'SDFH' $(3); then echo "scan flops found in $(3): compared with scan_en low"; touch $(2)/scan; fi
	$(SYNTH_RUN) ref --top $(1) $(foreach lib,$(equiv_libs),--lib $(lib)) \
		$(foreach box,$($(1)_SYNTH_BLACKBOXES),--blackbox $(box)) \
		$$([ -e $(2)/scan ] && echo --remove-port scan_out) \
		--findings $(2)/inputs/ref.findings -o $(2)/inputs/ref.v -y $(RTL_DIR) $(RTL_DIR)/$(1).v 2>&1 | tee $(2)/ref.log
	if [ -e $(2)/scan ]; then $(TOOLS_DIR)/drop_output.tcl $(1) scan_out $(3) > $(2)/inputs/net.v; else cp $(3) $(2)/inputs/net.v; fi
	$(if $(4),cp -r $(4) $(2)/inputs/stages)
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(equiv_libs)))]"; \
	  echo "mode: replace"; \
	  if grep -Eqs '^(x|undriven|full_case|parallel_case)\b' $(2)/inputs/ref.findings; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$($(1)_CLOCKS))]"; \
	  $(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off";) \
	  if [ -e $(2)/scan ]; then echo "constants: {scan_en: 0}"; fi; \
	  $(if $(4),echo "hints: ['inputs/stages']";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_RUN) --config job.yaml 2>&1 | tee run.log
endef

# Simulation
# The testbench's runner gets the simulator commands from the environment.
# SIM4 is the four-state run of the bench, on one thread so runs repeat.
SIM4 := $(SIM_RUN) --threads 1 --build-threads 1
export SIM_RUN SIM_VERILATE SIM4
