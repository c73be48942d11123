tb/models/fakeram_256x128.sv
tb/cse_model_pkg.sv
tb/cse_tb.sv
