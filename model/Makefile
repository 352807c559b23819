# Reference model check

BUILD := $(abspath $(CURDIR)/../build/model)

.PHONY: check clean

check: $(BUILD)/Vdpa_model_check
	$(BUILD)/Vdpa_model_check

$(BUILD)/Vdpa_model_check: model.f dpa_model_pkg.sv dpa_model_check.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --threads 1 --build-jobs 1 --top-module dpa_model_check \
		--Mdir $(BUILD)/obj -o $@ -F model.f dpa_model_check.sv

clean:
	rm -rf $(BUILD)
