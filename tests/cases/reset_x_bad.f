tests/cases/reset_x_bad.sv
