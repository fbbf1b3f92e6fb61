# the credit read register loads at every clk_core edge, so its assertion
# must stop the top bench
s/assign read_load = read_edge | test_mode;/assign read_load = 1'b1;/
