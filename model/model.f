dpa_model_pkg.sv
