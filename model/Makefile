# Reference model check

BUILD := $(abspath $(CURDIR)/../build/model)

# The model is rebuilt when its sources, this file or the simulator change
MODEL_KEY := $(shell { sha256sum Makefile model.f dpa_model_pkg.sv dpa_model_check.sv 2>&1; verilator --version; } \
	| sha256sum | cut -c1-16)

.PHONY: check clean

check: $(BUILD)/done-$(MODEL_KEY)
	$(BUILD)/Vdpa_model_check

$(BUILD)/done-$(MODEL_KEY):
	rm -rf $(BUILD) && mkdir -p $(BUILD)
	verilator --binary --timing --threads 1 --build-jobs 1 --top-module dpa_model_check \
		--Mdir $(BUILD)/obj -o $(BUILD)/Vdpa_model_check -F model.f dpa_model_check.sv
	touch $@

clean:
	rm -rf $(BUILD)
