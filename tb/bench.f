model/buckram_model_pkg.sv
tb/buckram_tb_pkg.sv
tb/buckram_dix_tb.sv
