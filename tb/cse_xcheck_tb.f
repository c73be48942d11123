tb/models/fakeram_256x128.sv
tb/cse_xcheck_tb.sv
