yosys read_liberty -ignore_miss_func $::env(CELL_LIB)
yosys read_verilog flow/eco/split_proof.v
yosys flatten
yosys opt_clean
yosys miter -equiv -make_assert -flatten split_gold split_gate split_miter
yosys hierarchy -top split_miter
yosys sat -verify -prove-asserts -show-ports split_miter
